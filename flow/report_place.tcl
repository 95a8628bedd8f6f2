# Placed timing at SS

# Read the placed design at the slow corner
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $::env(STAGE_RC)
estimate_parasitics -placement
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# Summary figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set flops 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
  if {[string match SDFH* [$master getName]]} { incr flops }
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set summary [open $reports/place_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "cells $cells"
puts $summary "scan_flops $flops"
puts $summary "slvt_share_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
close $summary
set summary [open $reports/place_summary.txt]
puts "report_place: [join [split [string trim [read $summary]] \n] {, }]"
close $summary

# Worst paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Worst path by unit
# Paths are sorted by the unit of their endpoint register.
set units [open $reports/unit_paths.txt w]
puts $units "Worst setup path ending in each unit, at SS with ideal clocks after placement"
foreach unit {u_capture u_fft u_xspec u_solver u_fir u_regs u_sequencer} {
  set ends [get_cells -quiet "$unit.*"]
  if {![llength $ends]} {
    puts $units "\n$unit: no cells"
    continue
  }
  with_output_to_variable text { report_checks -path_delay max -from [all_clocks] -to $ends -format full -digits 1 }
  puts $units "\n$unit"
  puts $units $text
}
close $units
puts "report_place: reports in $reports"

# Density by region
# Regions follow the macros: the logic channels of each tier and the stream band between the tiers.
proc macro_box {wrapper} {
  set inst [[ord::get_db_block] findInst "$wrapper.u_macro"]
  if {$inst eq "NULL"} { error "report_place: no macro in $wrapper" }
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]
set south_top [lindex [macro_box u_cap_obs1] 3]
set north_bottom [lindex [macro_box u_cap_obs2] 1]
set regions [list \
  "observation capture, south" [list [lindex [macro_box u_cap_obs0] 2] [lindex $core_box 1] [lindex [macro_box u_weight] 0] $south_top] \
  "solver" [list [lindex [macro_box u_weight] 2] [lindex $core_box 1] [lindex [macro_box u_corr_ref] 0] $south_top] \
  "cross-spectrum accumulator" [list [lindex [macro_box u_corr_ref] 2] [lindex $core_box 1] [lindex [macro_box u_corr_pow] 0] $south_top] \
  "stream band" [list [lindex $core_box 0] $south_top [lindex $core_box 2] $north_bottom] \
  "observation capture, north" [list [lindex [macro_box u_cap_obs2] 2] $north_bottom [lindex [macro_box u_spec_ref0] 0] [lindex $core_box 3]] \
  "FFT engine" [list [lindex [macro_box u_spec_ref0] 2] $north_bottom [lindex [macro_box u_spec_obs0] 0] [lindex $core_box 3]] \
  "reference capture" [list [lindex [macro_box u_cap_ref2] 2] $north_bottom [lindex [macro_box u_cap_ref0] 0] [lindex $core_box 3]] \
]
set density [open $reports/density.txt w]
puts $density "Cell density by region after placement: cell area over the region's row area, written by flow/report_place.tcl"
puts $density [format "%-28s %-28s %10s %10s %8s" region "box (um)" "cells um2" "rows um2" density]
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set cells 0.0
  set rows 0.0
  foreach row [$block getRows] {
    set rect [$row getBBox]
    set rx0 [expr {max([$rect xMin] / double($dbu), $x0)}]
    set rx1 [expr {min([$rect xMax] / double($dbu), $x1)}]
    set ry0 [expr {max([$rect yMin] / double($dbu), $y0)}]
    set ry1 [expr {min([$rect yMax] / double($dbu), $y1)}]
    if {$rx1 > $rx0 && $ry1 > $ry0} { set rows [expr {$rows + ($rx1 - $rx0) * ($ry1 - $ry0)}] }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set rect [$inst getBBox]
    set cx [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $dbu}]
    set cy [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $dbu}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      set cells [expr {$cells + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set share [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
  set line [format "%-28s %-28s %10.0f %10.0f %7.1f%%" $name [format "%.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1] $cells $rows $share]
  puts $density $line
  puts "report_place: $line"
}
close $density
