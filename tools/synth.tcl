# Synthesis of teaberry_orx

# Read the run's settings
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "synth.tcl needs $name" }
  return [string trim $::env($name)]
}
set out [setting SYNTH_OUT]
set top [setting SYNTH_TOP]
file mkdir $out
puts "synth: $top into $out"

# Libraries at the slow corner
set_thread_count [setting SYNTH_THREADS]
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_design_rules -keep_tap_names

# Read the RTL
set include_args {}
foreach folder [expr {[info exists ::env(SYNTH_INCLUDES)] ? $::env(SYNTH_INCLUDES) : {}}] { lappend include_args -include $folder }
read_rtl -top $top -ignore_assertions {*}$include_args {*}[setting SYNTH_FILES]

# Keep every register of the source
# Registers that are constant or equal from reset on would otherwise be joined or dropped, which the register-by-register checks of sign-off cannot follow.
set_register_policy keep
set_keep_registers

# Name cells by their unit
# Logic is still optimized across the module borders; the cells only keep the path of the module they end up in.
set_keep_hierarchy -all -across

# Keep the clock gates of the RTL and infer none
set_clock_gating -off

# Wires of the process
read_lef [setting SYNTH_TECH_LEF]
read_lef [setting SYNTH_CELL_LEF]
flow_source [setting SYNTH_WIRE_RC]

# Constraints of the layout
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Build the netlist
puts "synth: building"
synthesize -effort [setting SYNTH_EFFORT] -stages $out/stages

# Write the netlist and reports
puts "synth: writing"
write_netlist -flat -paths $out/$top.v
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_results > $out/results.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
report_memories > $out/memories.txt
puts "synth: done"
