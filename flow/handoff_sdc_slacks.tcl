# Port slacks of the routed block under one set of constraints

set corner $::env(STAGE_CORNER)

# Read the routed block at this corner
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# Worst slack and its common-path credit at each port, or none
# The timer gives the worst path of each path group, so the least slack over them is taken.
proc worst {args} {
  set worst_slack none
  set credit 0.0
  foreach path [find_timing_paths {*}$args] {
    set slack [get_property $path slack]
    if {$worst_slack eq "none" || $slack < $worst_slack} {
      set worst_slack $slack
      set credit [expr {[$path crpr] * 1e12}]
    }
  }
  return [list $worst_slack $credit]
}
proc measure {} {
  set figures {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    dict set figures [get_full_name $port] [list {*}[worst $through $port -path_delay max] {*}[worst $through $port -path_delay min]]
  }
  return $figures
}

# Measure with and without common-path pessimism removal
# A reference pin in a port budget lets the timer credit the clock path that the port's register shares with
# the reference register. A budget given as a number earns no such credit.
set with_credit [measure]
set sta_crpr_enabled 0
set without_credit [measure]

# Write the slacks
set out [open $::env(STAGE_SLACKS) w]
dict for {port figure} $with_credit {
  lassign $figure setup setup_credit hold hold_credit
  lassign [dict get $without_credit $port] setup_alone - hold_alone -
  puts $out [list port $port setup $setup $setup_credit $setup_alone hold $hold $hold_credit $hold_alone]
}
close $out
puts "handoff_sdc_slacks: $corner slacks of [dict size $with_credit] ports under [file tail $::env(STAGE_SDC)] in $::env(STAGE_SLACKS)"
