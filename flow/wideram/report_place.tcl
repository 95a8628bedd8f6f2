# Placed timing at SS of the wide-memory floorplan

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

