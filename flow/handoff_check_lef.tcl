# Hand-off abstract check

source [file join [file dirname [info script]] handoff_ports.tcl]
set top $::env(STAGE_TOP)
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

# Count the misses
set failures 0
set out [open $::env(STAGE_REPORT) w]
proc say {text} {
  puts $::out $text
  puts "handoff_check_lef: $text"
}
proc miss {text} {
  incr ::failures
  say "FAIL $text"
}
say "Abstract [file tail $::env(STAGE_LEF)] against [file tail $::env(STAGE_DEF)] and [file tail $::env(STAGE_NETLIST)], written by flow/handoff_check_lef.tcl"

# Read the die from the layout
set def [open $::env(STAGE_DEF)]
set die {}
while {[gets $def line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {($x1 - $x0) / double($def_units)}] [expr {($y1 - $y0) / double($def_units)}]]
    break
  }
}
close $def
if {![llength $die]} { error "handoff_check_lef: no DIEAREA in $::env(STAGE_DEF)" }

# Read the abstract
read_lef $::env(STAGE_TECH_LEF)
read_lef $::env(STAGE_LEF)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { error "handoff_check_lef: $top is not in $::env(STAGE_LEF)" }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Compare the outline
if {![$master isBlock]} { miss "$top is of class [$master getType], not BLOCK" }
if {abs($width - [lindex $die 0]) > 0.0005 || abs($height - [lindex $die 1]) > 0.0005} {
  miss "size $width x $height um, die [lindex $die 0] x [lindex $die 1] um"
} else {
  say "size $width x $height um, equal to the die"
}

# Layers of a pin's shapes and whether one touches the outline
proc pin_layers {mterm} {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}
proc on_edge {mterm} {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= [$::master getWidth] || [$box yMax] >= [$::master getHeight]} {
        return 1
      }
    }
  }
  return 0
}

# Compare the signal pins with the netlist's ports
set ports [port_bits [netlist_ports $::env(STAGE_NETLIST) $top]]
set directions {input INPUT output OUTPUT inout INOUT}
set checked 0
dict for {port direction} $ports {
  set mterm [$master findMTerm $port]
  if {$mterm eq "NULL"} {
    miss "port $port has no pin"
    continue
  }
  incr checked
  if {[$mterm getIoType] ne [dict get $directions $direction]} { miss "pin $port is [$mterm getIoType], the netlist has $direction" }
  set layers [pin_layers $mterm]
  if {![llength $layers]} { miss "pin $port has no shape" }
  foreach layer $layers {
    if {$layer ni $signal_layers} { miss "pin $port has a shape on $layer" }
  }
  if {![on_edge $mterm]} { miss "pin $port lies inside the outline" }
}
say "[dict size $ports] ports in the netlist, $checked with a pin"
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $ports [$mterm getName]]} { miss "pin [$mterm getName] is no port of the netlist" }
}

# Check the supply pins
foreach {supply use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $supply]
  if {$mterm eq "NULL"} {
    miss "no $supply pin"
    continue
  }
  if {[$mterm getSigType] ne $use} { miss "$supply is [$mterm getSigType], not $use" }
  set layers [pin_layers $mterm]
  if {$layers ne $supply_layers} {
    miss "$supply has shapes on [join $layers {, }], not on [join $supply_layers { and }]"
  } else {
    say "$supply pin of use $use on [join $layers { and }]"
  }
}

# Check the obstructions
# Each signal layer must be blocked over the whole outline, and the supply layers left to the pins.
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend blocked $layer
  }
  if {$layer in $supply_layers} { miss "obstruction on $layer" }
}
set covered {}
foreach layer $signal_layers {
  if {$layer in $blocked} {
    lappend covered $layer
  } else {
    miss "$layer is not blocked over the whole outline"
  }
}
say "obstruction over the whole outline on [join $covered {, }]"

close $out
if {$failures} { error "handoff_check_lef: $failures misses" }
puts "handoff_check_lef: PASS"
