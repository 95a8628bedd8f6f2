# Final timing on extracted parasitics

set reports $::env(STAGE_REPORTS)
file mkdir $reports

# Read both corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_DB)

# Read the extracted wires
# The kit has one set of extraction rules, so each corner reads the same file.
read_spef -corner slow $::env(STAGE_SPEF)
read_spef -corner fast $::env(STAGE_SPEF)

# Read the constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# Summary figures
set summary [open $reports/final_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [worst_slack -max -corner slow]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max -corner slow]]"
puts $summary "hold_wns_slow_ps [format %.1f [worst_slack -min -corner slow]]"
puts $summary "hold_wns_fast_ps [format %.1f [worst_slack -min -corner fast]]"
puts $summary "hold_tns_fast_ps [format %.1f [total_negative_slack -min -corner fast]]"
close $summary
set summary [open $reports/final_summary.txt]
puts "final_report: [join [split [string trim [read $summary]] \n] {, }]"
close $summary

# Worst paths at each corner
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/setup_paths_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/hold_paths_$corner.txt
  report_clock_skew -corner $corner -digits 1 > $reports/clock_skew_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
puts "final_report: reports in $reports, parasitics from $::env(STAGE_SPEF)"
