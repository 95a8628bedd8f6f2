# Port timing of the routed block at one mode and corner

# The timing view of the mode and corner must repeat these figures. Zero delay and no clock uncertainty at every
# clocked port make each figure the port's own setup, hold or clock-to-output time at the clock port.
source [file join [file dirname [info script]] handoff_ports.tcl]
set mode $::env(STAGE_MODE)
set corner $::env(STAGE_CORNER)

# Read the routed block at this corner
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
apply_boundary $mode
set figures [measure_ports $mode]

# Measure the clock latency without derates
# The view gives each clock port's earliest and latest arrival at the registers, without on-chip variation.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set latency {}
foreach clock {clk pclk} {
  set earliest {}
  set latest {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    lappend earliest [get_property $pin arrival_min_rise]
    lappend latest [get_property $pin arrival_max_rise]
  }
  dict set latency $clock [list [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]]
}

# Write the figures
set out [open $::env(STAGE_FIGURES) w]
dict for {key figure} $figures {
  puts $out [list port {*}$key {*}$figure]
}
dict for {clock range} $latency {
  puts $out [list latency $clock {*}$range]
}
close $out
puts "handoff_block_timing: $mode $corner figures of [dict size $figures] port clocks in $::env(STAGE_FIGURES)"
