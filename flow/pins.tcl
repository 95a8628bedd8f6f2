# Pin placement by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_west [expr {[$die xMin] / double($dbu)}]
set die_south [expr {[$die yMin] / double($dbu)}]
set die_east [expr {[$die xMax] / double($dbu)}]
set die_north [expr {[$die yMax] / double($dbu)}]
set middle [expr {($die_south + $die_north) / 2.0}]

# Pins of an earlier release
# A grade that takes the slot of an earlier release places every signal pin where that release has it, from the
# table in PIN_TABLE, and leaves no pin to the placer.
if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
  set table [open $::env(PIN_TABLE)]
  set count 0
  foreach line [split [read $table] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} { error "pins: $::env(PIN_TABLE) names $name, which is no port" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr count
  }
  close $table
  set signals [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1} }]]
  if {$count != $signals} { error "pins: $::env(PIN_TABLE) places $count of $signals signal ports" }
  puts "pins: $count pins placed from $::env(PIN_TABLE)"
  return
}

# Room per pin along an edge, ten tracks of M4 or M5
set pin_room 0.48

# Collect ports by name pattern
proc ports {args} {
  set names {}
  foreach pattern $args {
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

# Observation input, core clock and reset
# The clock enters at the west edge's middle, with the observation bus around it.
set west_pins [concat [ports obs_i*] [ports obs_valid clk rst_n] [ports obs_q*]]
set span [expr {[llength $west_pins] * $pin_room}]
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$middle - $span / 2}]-[expr {$middle + $span / 2}]
set_io_pin_constraint -pin_names $west_pins -group -order
puts "pins: [llength $west_pins] on the west edge around y [format %.2f $middle]"

# Corrected output
set east_pins [concat [ports cor_i*] [ports cor_valid] [ports cor_q*]]
set span [expr {[llength $east_pins] * $pin_room}]
set_io_pin_constraint -pin_names $east_pins -region right:[expr {$middle - $span / 2}]-[expr {$middle + $span / 2}]
set_io_pin_constraint -pin_names $east_pins -group -order
puts "pins: [llength $east_pins] on the east edge around y [format %.2f $middle]"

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

# Reference input
# The reference pins enter the north edge over the reference capture logic, between the two north-east SRAM columns.
set from [lindex [macro_box u_cap_ref2] 2]
set to [lindex [macro_box u_cap_ref0] 0]
set north_pins [concat [ports ref_i*] [ports ref_valid] [ports ref_q*]]
if {$to - $from < [llength $north_pins] * $pin_room / 2} { error "pins: the reference channel is too narrow for its pins" }
set_io_pin_constraint -pin_names $north_pins -region top:$from-$to
set_io_pin_constraint -pin_names $north_pins -group -order
puts "pins: [llength $north_pins] on the north edge from x [format %.2f $from] to [format %.2f $to]"

# APB, interrupt and scan
# These pins use the south edge between the west SRAM column and the correlation SRAMs, where no macro stands on the edge.
set from [lindex [macro_box u_cap_obs0] 2]
set to [lindex [macro_box u_corr_ref] 0]
set south_pins [ports pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr irq scan_en test_mode scan_in* scan_out*]
if {$to - $from < [llength $south_pins] * $pin_room / 2} { error "pins: the south edge is too short for its pins" }
set_io_pin_constraint -pin_names $south_pins -region bottom:$from-$to
puts "pins: [llength $south_pins] on the south edge from x [format %.2f $from] to [format %.2f $to]"

# Check that every signal port has an edge
set signals [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1} }]]
set placed [llength [concat $west_pins $east_pins $north_pins $south_pins]]
if {$placed != $signals} { error "pins: $placed of $signals signal ports have an edge" }
