# Mean clock arrival of the routed block at one mode and corner

set mode $::env(STAGE_MODE)
set corner $::env(STAGE_CORNER)

# Read the routed block at this corner
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_spef $::env(STAGE_SPEF)

# Read the mode's constraints without their port budgets, behind the built tree
# The port driver, the load and the derates stay, since the project's constraints measure the arrival with them.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# Measure each clock's registers
# The mean runs over the rising-edge registers, clock gates left out, of each register's midpoint between its
# early and late arrival. The SRAM clock pins count among the registers: the timer's is_macro is false for the
# kit's SRAMs, so the macro test below leaves none out. Counting them moves the clk mean by 0.03 ps at most
# against the flops alone (TEABERRY-ORX integration notes, section Hand-off views). The project's constraints
# count the budgets from the clock pin of the register nearest that mean, late for a launch outside and early
# for a capture outside, so that register and its two arrivals are written too.
set out [open $::env(STAGE_ARRIVAL) w]
foreach clock {clk pclk} {
  set clock_object [get_clocks $clock]

  # Read the clock's rising edge
  with_output_to_variable text [list report_clock_properties $clock_object]
  if {![regexp -line [format {^%s\s+\S+\s+(\S+)\s+\S+\s*$} $clock] $text -> edge]} { error "handoff_arrival: no waveform of $clock" }

  # Collect the arrivals
  set registers {}
  foreach pin [all_registers -rise_clock $clock_object -edge_triggered -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[get_property $instance is_macro]} continue
    if {[get_property [get_lib_cells -of_objects $instance] is_clock_gate]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { error "handoff_arrival: [get_full_name $pin] has no arrival of $clock" }

    # Skip a clock pin that the mode's case analysis stops
    # In shift, release 1.5's RAM gates hold their macros' clocks off, and the timer gives those pins no
    # finite arrival.
    if {$early eq "INF" && $late eq "-INF"} {
      incr stopped($clock)
      continue
    }
    lappend registers [list [get_full_name $pin] [expr {$early - $edge}] [expr {$late - $edge}] [expr {($early + $late) / 2.0 - $edge}]]
  }
  if {![llength $registers]} { error "handoff_arrival: $clock reaches no register" }
  set mean [expr {[tcl::mathop::+ {*}[lmap register $registers {lindex $register 3}]] / [llength $registers]}]

  # Pick the register nearest the mean, the first by name among equals
  set ranked [lmap register [lsort -index 0 $registers] {
    list [expr {abs([lindex $register 3] - $mean)}] {*}$register
  }]
  lassign [lindex [lsort -real -index 0 $ranked] 0] offset name early late

  # Write the figures
  puts $out [list clock $clock registers [llength $registers] mean [format %.4f $mean] \
    early [format %.4f $early] late [format %.4f $late] reference $name]
  puts "handoff_arrival: $mode $corner $clock mean [format %.2f $mean] ps over [llength $registers] registers,\
    nearest $name at [format %.2f $early] to [format %.2f $late] ps"
  if {[info exists stopped($clock)]} { puts "handoff_arrival: $mode $corner $clock stopped at $stopped($clock) clock pins" }
}
close $out
