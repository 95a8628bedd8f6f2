# Power estimate of a placed or routed layout

# Read the layout at the slow corner
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $::env(STAGE_RC)
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Set the workload's activity
# Data ports toggle at a tenth of the clock rate and the rest follows from the logic. Each RAM gate passes an
# edge in the share of cycles in which the bench's workload accesses its RAM (specification, section Low-power
# build); a macro clocked without a gate sees every edge.
set_power_activity -input -activity 0.1 -duty 0.5
set access_share {
  u_cap_ref0 0.0199 u_cap_ref1 0.0199 u_cap_ref2 0.0199 u_cap_ref3 0.0199
  u_cap_obs0 0.0199 u_cap_obs1 0.0199 u_cap_obs2 0.0199 u_cap_obs3 0.0199
  u_spec_ref0 0.4773 u_spec_obs0 0.4773 u_spec_ref1 0.4707 u_spec_obs1 0.4707
  u_corr_pow 0.1127 u_corr_ref 0.1127 u_weight 0.0133
}
set block [ord::get_db_block]
set gates 0
foreach {wrapper share} $access_share {
  set macro [$block findInst $wrapper.u_macro]
  if {$macro eq "NULL"} { error "power_estimate: no macro in $wrapper" }
  foreach iterm [[[$macro findITerm clk] getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![string match ICG* [[$driver getMaster] getName]]} continue
    set_power_activity -pins [get_pins [$driver getName]/GCLK] -activity [expr {2.0 * $share}] -duty [expr {$share / 2.0}] -clock clk
    incr gates
  }
}

# Report the groups
set reports $::env(STAGE_REPORTS)
file mkdir $reports
with_output_to_variable text { report_power -digits 3 }
set out [open $reports/power_estimate.txt w]
puts $out "Flow power estimate of [file tail $::env(STAGE_DB)] at SS with placement parasitics, $gates RAM clock gates given the workload's access share, written by flow/power_estimate.tcl"
puts $out "The sign-off's figure adds 3 mW for each SRAM and takes its activity from a simulation of the workload; this one steers only."
puts $out $text
close $out
puts $text
puts "power_estimate: $gates RAM clock gates, report in $reports/power_estimate.txt"
