# Functional ECO on the routed database

set reports $::env(STAGE_REPORTS)
file mkdir $reports
set log [open $reports/functional_eco.txt w]
proc note {text} {
  puts $::log $text
  flush $::log
  puts "functional_eco: $text"
}

# Read both corners, the routed layout, its extracted wires and the cones of the patched netlist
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
source $::env(STAGE_RC)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set file [open $::env(STAGE_CONES)]
gets $file
set cones [read $file]
close $file
set units [$block getDbUnitsPerMicron]

# Names as the layout writes them, with escaped brackets
proc layout_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Name of a new gate or net, in the unit of the patched netlist's gate
proc new_name {name kind} {
  set dot [string last . $name]
  set path [string range $name 0 $dot]
  set base [string trim [string range $name [expr {$dot + 1}] end] {_$}]
  return [layout_name "${path}eco_${kind}${base}"]
}

proc is_input {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] eq "INPUT"}]
}
proc is_output {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Record the start: every cell's master, place and status
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
note "start: [dict size $start_cells] cells in [file tail $::env(STAGE_DB)]"

# Find cells that already drive nothing, so that the sweep leaves them as found
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![is_output $iterm] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach other [$net getITerms] {
      if {$other ne $iterm && [is_input $other]} { return 0 }
    }
  }
  return [expr {$outputs > 0}]
}
# Flops, clock gates and macros stay, whatever they drive.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]] || [$inst isDoNotTouch]} { return 0 }
  return [drives_nothing $inst]
}
set dead_before {}
foreach inst [$block getInsts] {
  if {[sweepable $inst]} { dict set dead_before [$inst getName] 1 }
}
note "start: [dict size $dead_before] cells drive nothing and are left as found"

# Take the fill out and open incremental routing
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} { dict set fill_masters [$master getName] 1 }
}
set fill_masters [dict keys $fill_masters]
remove_fillers
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental

# Track the nets whose pins change
set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] 1 }
}
proc attach {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
}

# Nets of the layout at which the cones start
# A port's net leads through the input buffer that the flow put at the port, if it has one.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "functional_eco: no port $name" }
  set net [$bterm getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1} {
    set inst [[lindex $sinks 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} { return [[$inst findITerm Y] getNet] }
  }
  return $net
}

# Create the new registers as scan flops
set new_registers {}
set added {}
dict for {name entry} [dict get $cones registers] {
  if {[dict get $entry status] ne "new"} continue
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [dict get $entry master] -> drive threshold]} {
    error "functional_eco: $name is a [dict get $entry master], which has no scan twin"
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  if {[$block findInst $name] ne "NULL"} { error "functional_eco: $name is already in the layout" }
  set inst [odb::dbInst_create $block $master [layout_name $name]]
  dict set new_registers $name $inst
  lappend added $inst
  note "added register [layout_name $name] [$master getName]"
}

# Map the patched netlist's nets onto the layout
set net_map {}
proc layout_net {name} {
  if {[dict exists $::net_map $name]} { return [dict get $::net_map $name] }
  if {[dict exists $::cones leaves $name]} {
    set leaf [dict get $::cones leaves $name]
    if {[dict get $leaf kind] eq "port"} {
      set net [port_net [dict get $leaf name]]
    } elseif {[dict exists $::new_registers [dict get $leaf name]]} {
      set inst [dict get $::new_registers [dict get $leaf name]]
      set net [odb::dbNet_create $::block [new_name $name net_]]
      if {$net eq "NULL"} { error "functional_eco: net [new_name $name net_] is already in the layout" }
      [$inst findITerm [dict get $leaf pin]] connect $net
    } else {
      set inst [$::block findInst [dict get $leaf name]]
      if {$inst eq "NULL"} { error "functional_eco: the cone starts at [dict get $leaf name], which the layout lacks" }
      set net [[$inst findITerm [dict get $leaf pin]] getNet]
      if {$net eq "NULL"} { error "functional_eco: [dict get $leaf name] [dict get $leaf pin] has no net" }
    }
  } else {
    set net [odb::dbNet_create $::block [new_name $name net_]]
    if {$net eq "NULL"} { error "functional_eco: net [new_name $name net_] is already in the layout" }
  }
  dict set ::net_map $name $net
  return $net
}

# Copy the cones' gates
dict for {name entry} [dict get $cones gates] {
  set master [$db findMaster [dict get $entry master]]
  if {$master eq "NULL"} { error "functional_eco: no master [dict get $entry master]" }
  set inst [odb::dbInst_create $block $master [new_name $name ""]]
  if {$inst eq "NULL"} { error "functional_eco: [new_name $name {}] is already in the layout" }
  dict for {pin net} [dict get $entry pins] {
    [$inst findITerm $pin] connect [layout_net $net]
  }
  lappend added $inst
  puts $log "added [$inst getName] [$master getName]"
}
note "added [llength [dict keys [dict get $cones gates]]] gates of the cones"

# Join the registers to their new cones
dict for {name entry} [dict get $cones registers] {
  set net [layout_net [dict get $entry pins D]]
  if {[dict get $entry status] eq "new"} {
    [[dict get $new_registers $name] findITerm D] connect $net
    touch $net
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "functional_eco: changed register $name is not in the layout" }
    attach [$inst findITerm D] $net
    note "rewired [$inst getName] D"
  }
}
dict for {name inst} $new_registers {
  if {[[$inst findITerm QN] getNet] eq "NULL"} {
    set net [odb::dbNet_create $block [layout_name "${name}_QN"]]
    [$inst findITerm QN] connect $net
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
global_connect

# Flops behind a clock gate, through the buffers of the tree
proc clock_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![is_input $iterm]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      } elseif {[regexp {^(BUF|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}
# Place the new flops beside the other bits of their registers
# A register with no other bits goes to the centre of the flops behind its clock gate.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}
proc register_bits {name} {
  regsub {\[[0-9]+\].*$} [plain_name $name] {} base
  set bits {}
  if {$base eq [plain_name $name]} { return $bits }
  foreach inst [$::block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && [regexp "^[string map {. \\.} $base]\\\[\[0-9\]+\\\]" [plain_name [$inst getName]]]} {
      lappend bits $inst
    }
  }
  return $bits
}
proc cells_centre {cells} {
  set x 0
  set y 0
  foreach cell $cells {
    lassign [centre $cell] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}
set placed {}
dict for {name inst} $new_registers {
  set beside [lsearch -all -inline -not -exact [register_bits $name] $inst]
  if {[llength $beside] == 0} {
    set gate [$block findInst [dict get $cones registers $name clock_gate]]
    set beside [clock_sinks [[$gate findITerm GCLK] getNet]]
  }
  dict set placed $inst [cells_centre $beside]
  note "placed [$inst getName] first at the centre of [llength $beside] flops beside it"
}

# Place the new gates at the centre of what they connect to
# Gates that touch only other new gates take their centre, and a few rounds let them settle.
proc neighbours_centre {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $placed $cell]} continue
      lassign [dict get $placed $cell] cx cy
      incr x $cx
      incr y $cy
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { dict set placed $inst [centre $inst] }
}
for {set round 0} {$round < 4} {incr round} {
  set locations {}
  foreach inst $added {
    if {[lsearch -exact [dict values $new_registers] $inst] >= 0} continue
    set location [neighbours_centre $inst $placed]
    if {$location ne ""} { dict set locations $inst $location }
  }
  dict for {inst location} $locations { dict set placed $inst $location }
}
foreach inst $added {
  if {![dict exists $placed $inst]} { error "functional_eco: [$inst getName] connects to nothing placed" }
  lassign [dict get $placed $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells into free sites, with every start cell locked
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} { $inst setPlacementStatus [lindex [dict get $start_cells $name] 3] }
}
check_placement -verbose
set displacement 0
foreach inst $added {
  lassign [dict get $placed $inst] x y
  lassign [centre $inst] cx cy
  set displacement [expr {max($displacement, abs($cx - $x) + abs($cy - $y))}]
}
note "placed [llength $added] new cells in free sites, at most [format %.2f [expr {double($displacement) / $units}]] um from their first places"

# Clock and scan enable of each new flop
# A new flop takes the clock net and scan-enable net of the nearest flop behind the same clock gate.
proc nearest {inst candidates} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    if {$other eq $inst} continue
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
dict for {name inst} $new_registers {
  set gate [$block findInst [dict get $cones registers $name clock_gate]]
  if {$gate eq "NULL"} { error "functional_eco: no clock gate [dict get $cones registers $name clock_gate] in the layout" }
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  if {[llength $sinks] == 0} { error "functional_eco: [$gate getName] clocks no flop" }
  set beside [nearest $inst $sinks]
  attach [$inst findITerm CLK] [[$beside findITerm CLK] getNet]
  attach [$inst findITerm SE] [[$beside findITerm SE] getNet]
  note "clocked [$inst getName] from [[[$beside findITerm CLK] getNet] getName] beside [$beside getName], behind [$gate getName]"
}

# Trace the scan chains
# A link runs from a flop's QN, through any buffers and inverter pairs that repair put in, to the next
# flop's SI or to the chain's end gate.
proc scan_successor {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![is_input $iterm]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $iterm
      } elseif {[string match scan_end_gate_* [$inst getName]] && $pin eq "A"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} { error "functional_eco: a scan link from [$net getName] reaches [llength $found] scan inputs" }
  return [lindex $found 0]
}
proc trace_chain {chain} {
  set links {}
  set iterm [scan_successor [port_net "scan_in\[$chain\]"]]
  while {![string match scan_end_gate_* [[$iterm getInst] getName]]} {
    set flop [$iterm getInst]
    set iterm [scan_successor [[$flop findITerm QN] getNet]]
    lappend links [list $flop $iterm]
    if {[llength $links] > 100000} { error "functional_eco: chain $chain does not end" }
  }
  return $links
}
proc first_stage {inst} {
  return [regexp {(^|[./])(u_)?stage0([./$\\[]|$)} [$inst getName]]
}

# Stitch each new flop into the nearest chain on clk
# The new flop follows the nearest flop of chains 0 to 6 that is no synchronizer's first stage, and takes
# over the scan input of the element that came next.
for {set chain 0} {$chain < 8} {incr chain} {
  set length($chain) [llength [trace_chain $chain]]
}
note "chains before: [join [lmap chain {0 1 2 3 4 5 6 7} { set length($chain) }] {, }] flops"
set stitched {}
dict for {name inst} $new_registers {
  set candidates {}
  set link_of {}
  for {set chain 0} {$chain < 7} {incr chain} {
    foreach link [trace_chain $chain] {
      lassign $link flop next
      if {[first_stage $flop]} continue
      lappend candidates $flop
      dict set link_of $flop [list $chain $next]
    }
  }
  set before [nearest $inst $candidates]
  lassign [dict get $link_of $before] chain next
  set link_net [$next getNet]
  attach $next [[$inst findITerm QN] getNet]
  attach [$inst findITerm SI] $link_net
  dict set stitched $chain 1
  note "stitched [$inst getName] into chain $chain after [$before getName], ahead of [[$next getInst] getName] [[$next getMTerm] getName]"
}
for {set chain 0} {$chain < 8} {incr chain} {
  set new_length [llength [trace_chain $chain]]
  if {$new_length != $length($chain)} {
    note "chain $chain: $length($chain) flops before, $new_length after"
  }
  set length($chain) $new_length
}
note "chains after: [join [lmap chain {0 1 2 3 4 5 6 7} { set length($chain) }] {, }] flops"

# Sweep the gates that drive nothing now
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $dead_before $name] || ![sweepable $inst]} continue
    set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
    lappend removed [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      } else {
        touch $net
      }
    }
    set sweeping 1
  }
}
foreach entry $removed {
  note "removed [lindex $entry 0] [lindex $entry 1]"
}
note "removed [llength $removed] gates that no longer drive anything"

# Reroute the touched nets
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $log "rerouted net $name"
  incr rerouted
}
note "rerouted $rerouted nets"
global_route -end_incremental
detailed_route -output_drc $reports/functional_eco_route_drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $reports/functional_eco_route_drc.rpt -verbose 1
  incr antenna_rounds
}

# Fill the gaps again and join the supplies
filler_placement $fill_masters
global_connect
check_placement -verbose

# Check that no start cell but the swept gates and the fill moved, changed or went
set moved 0
set resized 0
set gone 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [string match FILLER_* $name]} continue
  lassign [dict get $start_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {[list $x $y] ne [$inst getLocation]} { incr moved }
}
set swept [dict create {*}[concat {*}[lmap entry $removed { list [lindex $entry 0] 1 }]]]
dict for {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL" && ![dict exists $swept $name] && ![string match FILLER_* $name]} { incr gone }
}
set diodes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && [lsearch -exact $added $inst] < 0 && ![string match FILLER_* $name]} {
    note "added by antenna repair $name [[$inst getMaster] getName]"
    incr diodes
  }
}
note "start cells: $moved moved, $resized resized, $gone gone other than the swept gates and the fill"
if {$moved || $resized || $gone} { error "functional_eco: start cells moved, changed or went" }

# Summary
set summary [open $reports/functional_eco_summary.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "registers_added [dict size $new_registers]"
puts $summary "gates_added [expr {[llength $added] - [dict size $new_registers]}]"
puts $summary "antenna_cells_added $diodes"
puts $summary "cells_removed [llength $removed]"
puts $summary "cells_resized $resized"
puts $summary "nets_rerouted $rerouted"
puts $summary "chains [join [lmap chain {0 1 2 3 4 5 6 7} { set length($chain) }] ,]"
puts $summary "chains_stitched [join [lsort -integer [dict keys $stitched]] ,]"
close $summary
write_db $::env(STAGE_ECO_DB)
note "wrote $::env(STAGE_ECO_DB)"
close $log
