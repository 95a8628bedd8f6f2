# Metal-only ECO from spare cells

set reports $::env(STAGE_REPORTS)
file mkdir $reports
set log [open $reports/metal_eco.txt w]
proc note {text} {
  puts $::log $text
  flush $::log
  puts "metal_eco: $text"
}

# Read both corners, the routed layout of release 1.2 and its extracted wires
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_DB)
# A run on the placed grade only chooses and connects the spares, for a check before routing.
set select_only [expr {[info exists ::env(STAGE_SELECT_ONLY)] && $::env(STAGE_SELECT_ONLY) eq "1"}]
if {!$select_only} {
  read_spef -corner slow $::env(STAGE_SPEF)
  read_spef -corner fast $::env(STAGE_SPEF)
}
source $::env(STAGE_RC)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $::env(STAGE_TAPS)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc microns {value} {
  return [format %.1f [expr {double($value) / $::units}]]
}

# Record the start: every cell's master, place, orientation and status
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
note "start: [dict size $start_cells] cells in [file tail $::env(STAGE_DB)]"

# Find the unused spare cells
# A spare group is a tie cell and the gates and flop whose inputs it holds low. A spare is unused while every
# input but a flop's clock, scan enable and scan input is on its group's tie net.
set spare_roles {inv INVx2 nand NAND2x1 nor NOR2x1 aoi AOI21x1 oai OAI21x1 buf BUFx4f xor XOR2x1 flop SDFHx1}
set free_spares {}
set groups 0
foreach tie [$block getInsts] {
  if {![string match TIELO* [[$tie getMaster] getName]]} continue
  set tie_net NULL
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { set tie_net [$iterm getNet] }
  }
  if {$tie_net eq "NULL"} continue
  set members {}
  foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $tie && [lsearch -exact $members $inst] < 0} { lappend members $inst }
  }
  if {[llength $members] == 0} continue
  incr groups
  foreach inst $members {
    set master [[$inst getMaster] getName]
    set role ""
    dict for {name prefix} $spare_roles {
      if {[string match ${prefix}_* $master]} { set role $name }
    }
    if {$role eq ""} continue
    set unused 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$role eq "flop" && $pin in {CLK SE SI}} continue
      if {[$iterm getNet] ne $tie_net} { set unused 0 }
    }
    if {$role ne "flop"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set unused 0 }
      }
    }
    if {$unused} { dict lappend free_spares $role $inst }
  }
}
note "spares: $groups groups, unused: [join [lmap role [dict keys $spare_roles] { expr {[dict exists $free_spares $role] ? "[llength [dict get $free_spares $role]] $role" : "0 $role"} }] {, }]"

# Circuit of the change
# Each gate: name, spare role, output signal, and its input pins with their signals. A signal is a new net (its
# gate's output), a register pin (reg:NAME:PIN), a tap found by function (tap:NAME, with :n for the inverted
# polarity), the net that a register's D pin had at the start (old:NAME) or a new flop's pin (new:FLOP:PIN).
set flops {
  obs_headroom    {near {obs_valid_q obs_i_q[15] obs_i_q[14] obs_q_q[15] obs_q_q[14]}}
  headroom_status {near {u_regs.u_core.irq_status[4] u_regs.u_core.response_rdata[5] u_regs.u_core.core_irq u_regs.u_core.access_wdata[5]}}
  headroom_enable {near {u_regs.u_core.irq_enable[4] u_regs.u_core.response_rdata[5] u_regs.u_core.core_irq u_regs.u_core.access_wdata[5]}}
}
set gates {
  headroom_i       xor  {A reg:obs_i_q[15]:QN B reg:obs_i_q[14]:QN}
  headroom_q       xor  {A reg:obs_q_q[15]:QN B reg:obs_q_q[14]:QN}
  headroom_none    nor  {A headroom_i B headroom_q}
  headroom_next    nor  {A reg:obs_valid_q:QN B headroom_none}
  status           inv  {A new:headroom_status:QN}
  status_keep_n    oai  {A1 tap:irq_status_write:n A2 reg:u_regs.u_core.access_wdata[5]:QN B status}
  status_next      aoi  {A1 new:obs_headroom:QN A2 status_keep_n B tap:core_reset}
  enable_write_n   nand {A tap:register_write B tap:irq_enable_address}
  enable_write     inv  {A enable_write_n}
  enable           inv  {A new:headroom_enable:QN}
  enable_hold_n    oai  {A1 enable_write A2 enable B tap:core_reset:n}
  enable_next      aoi  {A1 enable_write A2 reg:u_regs.u_core.access_wdata[5]:QN B enable_hold_n}
  irq_headroom     nor  {A new:headroom_status:QN B new:headroom_enable:QN}
  irq_next_n       aoi  {A1 irq_headroom A2 tap:core_reset:n B old:u_regs.u_core.core_irq}
  irq_next         inv  {A irq_next_n}
  read_access      nor  {A reg:u_regs.u_core.access_valid:QN B tap:register_write}
  read_access_n    inv  {A read_access}
  enable_read      nor  {A tap:irq_enable_address:n B new:headroom_enable:QN}
  headroom_read_n  aoi  {A1 tap:irq_status_address A2 status B enable_read}
  rdata5_old_n     inv  {A old:u_regs.u_core.response_rdata[5]}
  rdata5_next      oai  {A1 read_access_n A2 headroom_read_n B rdata5_old_n}
  rdata8_old_n     inv  {A old:u_regs.u_core.response_rdata[8]}
  rdata8_next      oai  {A1 read_access_n A2 tap:id_read:n B rdata8_old_n}
}
set gate_table $gates
set gates {}
foreach {name role pins} $gate_table {
  dict set gates $name [list $role $pins]
}
set flop_inputs {
  obs_headroom    headroom_next
  headroom_status status_next
  headroom_enable enable_next
}
set rewired {
  u_regs.u_core.core_irq          irq_next
  u_regs.u_core.response_rdata[5] rdata5_next
  u_regs.u_core.response_rdata[8] rdata8_next
}

# Registers by name, without the suffix that synthesis gives
# The layout writes brackets escaped.
proc register {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  foreach suffix {{$_DFF_P_} {$_DFFE_PP_}} {
    set inst [$::block findInst "$escaped$suffix"]
    if {$inst ne "NULL"} { return $inst }
  }
  error "metal_eco: no register $name"
}

# Choose the spare flops nearest the registers that each one joins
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
proc take_spare {role x y} {
  set best ""
  set best_distance 0
  foreach inst [dict get $::free_spares $role] {
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "metal_eco: no unused spare $role is left" }
  dict set ::free_spares $role [lsearch -all -inline -not -exact [dict get $::free_spares $role] $best]
  return $best
}
set chosen {}
dict for {name entry} $flops {
  lassign [cells_centre [lmap register [dict get $entry near] { register $register }]] x y
  set inst [take_spare flop $x $y]
  dict set chosen $name $inst
  lassign [centre $inst] cx cy
  note "flop $name: [$inst getName] at ([microns $cx], [microns $cy]) um, [microns [expr {abs($cx - $x) + abs($cy - $y)}]] um from its registers' centre"
}

# Cells at the far ends of a signal that exist at the start
proc signal_cells {signal} {
  set parts [split $signal :]
  switch -- [lindex $parts 0] {
    reg { return [list [register [lindex $parts 1]]] }
    old {
      set net [[[register [lindex $parts 1]] findITerm D] getNet]
      return [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    }
    new { return [list [dict get $::chosen [lindex $parts 1]]] }
    tap { return {} }
    default {
      if {[dict exists $::chosen $signal]} { return [list [dict get $::chosen $signal]] }
      return {}
    }
  }
}

# Choose each gate's spare nearest the cells that it connects
# A gate is taken once at least one of its neighbours has a place: registers, the new flops, the rewired
# registers, and gates already chosen. Taps found by function have many copies, so they don't pull.
set pending [dict keys $gates]
while {[llength $pending] > 0} {
  set best ""
  set best_count 0
  foreach name $pending {
    lassign [dict get $gates $name] role pins
    set cells {}
    foreach {pin signal} $pins { lappend cells {*}[signal_cells $signal] }
    foreach {other entry} $gates {
      if {[dict exists $chosen $other] && [lsearch -exact [lindex $entry 1] $name] >= 0} { lappend cells [dict get $chosen $other] }
    }
    dict for {register output} $rewired {
      if {$output eq $name} { lappend cells [register $register] }
    }
    dict for {flop output} $flop_inputs {
      if {$output eq $name} { lappend cells [dict get $chosen $flop] }
    }
    if {[llength $cells] > $best_count} {
      set best $name
      set best_count [llength $cells]
      set best_cells $cells
    }
  }
  if {$best eq ""} { error "metal_eco: gates [join $pending {, }] connect to nothing placed" }
  lassign [cells_centre $best_cells] x y
  set inst [take_spare [lindex [dict get $gates $best] 0] $x $y]
  dict set chosen $best $inst
  lassign [centre $inst] cx cy
  note "gate $best: [$inst getName] at ([microns $cx], [microns $cy]) um, [microns [expr {abs($cx - $x) + abs($cy - $y)}]] um from the centre of [llength $best_cells] cells"
  set pending [lsearch -all -inline -not -exact $pending $best]
}

# Resolve the taps: of the nets that carry a tap's function, the one nearest the gate that reads it
proc net_distance {net x y} {
  set best -1
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best < 0 || $distance < $best} { set best $distance }
  }
  return $best
}
proc tap_net {name polarity reader} {
  if {![dict exists $::tap_nets $name]} { error "metal_eco: the tap list has no $name" }
  lassign [centre $reader] x y
  set best ""
  set best_distance 0
  foreach candidate [dict get $::tap_nets $name] {
    lassign $candidate net_name net_polarity
    if {$net_polarity ne $polarity} continue
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { error "metal_eco: tap net $net_name is not in the layout" }
    set distance [net_distance $net $x $y]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "metal_eco: no net carries $name with polarity $polarity" }
  return $best
}

# Net of each signal
set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}
set old_nets {}
dict for {register output} $rewired {
  dict set old_nets $register [[[register $register] findITerm D] getNet]
}
set new_nets {}
proc signal_net {signal reader} {
  set parts [split $signal :]
  switch -- [lindex $parts 0] {
    reg { return [[[register [lindex $parts 1]] findITerm [lindex $parts 2]] getNet] }
    old { return [dict get $::old_nets [lindex $parts 1]] }
    new { return [[[dict get $::chosen [lindex $parts 1]] findITerm [lindex $parts 2]] getNet] }
    tap {
      set polarity [expr {[lindex $parts 2] eq "n" ? "inverted" : "true"}]
      return [tap_net [lindex $parts 1] $polarity $reader]
    }
    default {
      if {![dict exists $::new_nets $signal]} {
        set net [odb::dbNet_create $::block "eco_headroom_$signal"]
        if {$net eq "NULL"} { error "metal_eco: net eco_headroom_$signal is already in the layout" }
        dict set ::new_nets $signal $net
      }
      return [dict get $::new_nets $signal]
    }
  }
}

# Take the chosen spares off their tie nets and connect them
# Flops keep their clock, scan enable and scan input, so the chains stay as they were.
proc connect {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
}
if {!$select_only} { global_route -start_incremental }
set inputs_connected 0
dict for {name entry} $gates {
  lassign $entry role pins
  set inst [dict get $chosen $name]
  $inst setDoNotTouch 0
  foreach {pin signal} $pins {
    connect [$inst findITerm $pin] [signal_net $signal $inst]
    incr inputs_connected
  }
  connect [$inst findITerm Y] [signal_net $name $inst]
}
dict for {flop output} $flop_inputs {
  set inst [dict get $chosen $flop]
  connect [$inst findITerm D] [signal_net $output $inst]
  touch [[$inst findITerm QN] getNet]
}
dict for {register output} $rewired {
  set inst [register $register]
  connect [$inst findITerm D] [signal_net $output $inst]
  note "rewired [$inst getName] D from [[dict get $old_nets $register] getName] to [[signal_net $output $inst] getName]"
}
note "connected [dict size $gates] gates and [dict size $flops] flops: $inputs_connected gate inputs, [dict size $new_nets] new nets"

# Report the wiring of the change
foreach name [dict keys $chosen] {
  set inst [dict get $chosen $name]
  set pins [lmap iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    list [[$iterm getMTerm] getName] [[$iterm getNet] getName]
  }]
  puts $log "cell $name [$inst getName] [[$inst getMaster] getName] [join $pins { }]"
}
dict for {name net} $touched {
  set lengths {}
  lassign {-1 -1 -1 -1} x0 y0 x1 y1
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] cx cy
    if {$x0 < 0 || $cx < $x0} { set x0 $cx }
    if {$y0 < 0 || $cy < $y0} { set y0 $cy }
    if {$cx > $x1} { set x1 $cx }
    if {$cy > $y1} { set y1 $cy }
  }
  puts $log "net $name pins [llength [$net getITerms]] span [microns [expr {$x1 - $x0 + $y1 - $y0}]] um"
}

# Check that the design has no floating input
foreach name [dict keys $chosen] {
  foreach iterm [[dict get $chosen $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { error "metal_eco: [[dict get $chosen $name] getName] [[$iterm getMTerm] getName] is open" }
  }
}

if {$select_only} {
  note "chose and connected the spares of [file tail $::env(STAGE_DB)]; [dict size $touched] nets would be rerouted"
  close $log
  exit
}

# Reroute the touched nets
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $log "rerouted net $name"
  incr rerouted
}
note "rerouted $rerouted nets"
global_route -end_incremental
detailed_route -output_drc $reports/metal_eco_route_drc.rpt -verbose 1
set antennas [check_antennas]
note "antenna check after the route: [expr {$antennas ? "violations" : "clean"}]"

# Check that every cell kept its master, place and orientation
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    note "added $name [[$inst getMaster] getName]"
    incr changed
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    note "changed $name"
    incr changed
  }
}
if {[dict size $start_cells] != [llength [$block getInsts]]} { incr changed }
note "cells: $changed added, removed, moved or resized"
if {$changed} { error "metal_eco: the change touched the base layers" }

# Summary
set summary [open $reports/metal_eco_summary.txt w]
puts $summary "gates_used [dict size $gates]"
puts $summary "flops_used [dict size $flops]"
puts $summary "nets_created [dict size $new_nets]"
puts $summary "nets_rerouted $rerouted"
puts $summary "antenna_violations $antennas"
close $summary
write_db $::env(STAGE_ECO_DB)
note "wrote $::env(STAGE_ECO_DB)"
close $log
