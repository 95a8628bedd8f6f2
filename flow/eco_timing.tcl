# Timing of a routed layout in one mode

set reports $::env(STAGE_REPORTS)
set mode $::env(STAGE_MODE)
set tag $::env(STAGE_TAG)
file mkdir $reports

# Read both corners and the extracted wires
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_DB)
read_spef -corner slow $::env(STAGE_SPEF)
read_spef -corner fast $::env(STAGE_SPEF)

# Read the mode's sign-off constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# Summary figures, in ps
set summary [open $reports/${tag}_${mode}.txt w]
foreach {name value} [list \
    setup_slow [worst_slack -max -corner slow] \
    setup_fast [worst_slack -max -corner fast] \
    hold_slow [worst_slack -min -corner slow] \
    hold_fast [worst_slack -min -corner fast] \
    setup_tns_slow [total_negative_slack -max -corner slow] \
    hold_tns_fast [total_negative_slack -min -corner fast]] {
  puts $summary "$name [format %.2f $value]"
  puts "eco_timing: $tag $mode $name [format %.2f $value] ps"
}
close $summary

# Endpoints near the margins
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -format end \
  -slack_max $::env(STAGE_SETUP_WINDOW) > $reports/${tag}_${mode}_setup_endpoints.txt
report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -format end \
  -slack_max $::env(STAGE_HOLD_WINDOW) > $reports/${tag}_${mode}_hold_endpoints.txt

# Worst paths
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${tag}_${mode}_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${tag}_${mode}_hold_paths.txt
puts "eco_timing: $tag $mode reports in $reports"
