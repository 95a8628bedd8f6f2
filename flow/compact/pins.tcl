# Pin placement of the compact floorplan

source [file join $::env(PROJECT_DIR) flow compact plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# Room per pin along an edge, ten tracks of M4 or M5
set pin_room 0.48

# Collect ports by name pattern
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {![llength $found]} { error "pins: no port matches $pattern" }
    lappend names {*}$found
  }
  return $names
}

# Find a macro's box in microns
proc macro_box {wrapper} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }
  }
  error "pins: no macro in $wrapper"
}

# Observation input, core clock and reset at the west edge's middle
set west_pins [ports [dict get $::plan_pins west]]
set span [expr {[llength $west_pins] * $pin_room}]
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$middle - $span / 2}]-[expr {$middle + $span / 2}]
set_io_pin_constraint -pin_names $west_pins -group -order
puts "pins: [llength $west_pins] on the west edge around y [format %.2f $middle]"

# Corrected output at the east edge's middle
set east_pins [ports [dict get $::plan_pins east]]
set span [expr {[llength $east_pins] * $pin_room}]
set_io_pin_constraint -pin_names $east_pins -region right:[expr {$middle - $span / 2}]-[expr {$middle + $span / 2}]
set_io_pin_constraint -pin_names $east_pins -group -order
puts "pins: [llength $east_pins] on the east edge around y [format %.2f $middle]"

# Reference input over the reference capture channel
set from [lindex [macro_box u_cap_ref2] 2]
set to [lindex [macro_box u_cap_ref0] 0]
set north_pins [ports [dict get $::plan_pins north]]
if {$to - $from < [llength $north_pins] * $pin_room / 2} { error "pins: the reference channel is too narrow for its pins" }
set_io_pin_constraint -pin_names $north_pins -region top:$from-$to
set_io_pin_constraint -pin_names $north_pins -group -order
puts "pins: [llength $north_pins] on the north edge from x [format %.2f $from] to [format %.2f $to]"

# APB, interrupt and scan on the south edge, west of corr_ref, where no macro stands on the edge
set from [expr {[$core xMin] / double($dbu)}]
set to [lindex [macro_box u_corr_ref] 0]
set south_pins [ports [dict get $::plan_pins south]]
if {$to - $from < [llength $south_pins] * $pin_room / 2} { error "pins: the south edge is too short for its pins" }
set_io_pin_constraint -pin_names $south_pins -region bottom:$from-$to
puts "pins: [llength $south_pins] on the south edge from x [format %.2f $from] to [format %.2f $to]"

# Check that every signal port has an edge
set signals [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1} }]]
set placed [llength [concat $west_pins $east_pins $north_pins $south_pins]]
if {$placed != $signals} { error "pins: $placed of $signals signal ports have an edge" }
