# Scan chain stitching by clock domain

set block [ord::get_db_block]
set db [ord::get_db]

# Trace a clock pin back to its port
# Buffers, inverters and clock gates are passed through; the chains must not mix clocks.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set iterm [$inst findITerm A]
    } else {
      error "scan_stitch: the clock of [[$iterm getInst] getName] comes from [$inst getName], a $cell"
    }
  }
  error "scan_stitch: the clock of [[$iterm getInst] getName] runs through more than 64 cells"
}

# Trace a clock pin back to its domain
# A domain is the clock port, for flops on the free tree, or the clock gate that the pin's branch hangs from.
proc clock_domain {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set iterm [$driver findITerm A]
  }
  error "scan_stitch: the clock of [[$iterm getInst] getName] runs through more than 64 cells"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops north along one half of a strip and south along the other
# Bands of 2 um are walked in alternate directions, so that neighbours in the chain stay close.
proc serpentine {flops direction band} {
  set rows {}
  foreach flop $flops {
    lassign [location $flop] x y
    dict lappend rows [expr {$y / $band}] [list $x $y $flop]
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$direction eq "south"} { set keys [lreverse $keys] }
  set order {}
  set flip 0
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {$flip} { set row [lreverse $row] }
    set flip [expr {!$flip}]
    foreach entry $row { lappend order [lindex $entry 2] }
  }
  return $order
}

# Sort the scan flops by clock
# Chains 0 to 6 hold the flops on clk and chain 7 those on pclk, so that no chain crosses a clock.
set flops(clk) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} { error "scan_stitch: [$inst getName] is not placed" }
  set source [clock_source [$inst findITerm CLK]]
  if {![info exists flops($source)]} { error "scan_stitch: [$inst getName] is clocked from '$source'" }
  lappend flops($source) $inst
}
puts "scan_stitch: [llength $flops(clk)] flops on clk, [llength $flops(pclk)] on pclk"

# Walk a half strip domain by domain
# A hop between two clock domains parts at the root of the tree, so that its hold check carries the on-chip
# variation of both whole branches: such hops take most of the hold buffers on the chains and can miss hold at FF
# after routing. Each half strip therefore visits its flops one domain after another, in the order of the
# domains' mean height, serpentine within each.
proc domain_walk {flops direction band} {
  set domains {}
  foreach flop $flops {
    dict lappend domains [clock_domain [$flop findITerm CLK]] $flop
  }
  set ranked {}
  dict for {domain members} $domains {
    set height [expr {[tcl::mathop::+ {*}[lmap flop $members { lindex [location $flop] 1 }]] / double([llength $members])}]
    lappend ranked [list $height $domain]
  }
  set ranked [lsort -real -index 0 [lsort -index 1 $ranked]]
  if {$direction eq "south"} { set ranked [lreverse $ranked] }
  set order {}
  foreach entry $ranked {
    lappend order {*}[serpentine [dict get $domains [lindex $entry 1]] $direction $band]
  }
  return $order
}

# Share the clk flops into strips
# Seven strips from west to east, one a chain. Each chain runs north through the west half of its strip and back
# south through the east half, so that both of its ends lie near the scan pins on the south edge.
set band [expr {2 * [$block getDbUnitsPerMicron]}]
set by_x [lsort -integer -index 0 [lmap flop $flops(clk) { list [lindex [location $flop] 0] $flop }]]
set strips 7
set count [llength $by_x]
for {set chain 0} {$chain < $strips} {incr chain} {
  set strip [lmap entry [lrange $by_x [expr {$chain * $count / $strips}] [expr {($chain + 1) * $count / $strips - 1}]] { lindex $entry 1 }]
  set half [expr {[llength $strip] / 2}]
  set order($chain) [concat [domain_walk [lrange $strip 0 [expr {$half - 1}]] north $band] [domain_walk [lrange $strip $half end] south $band]]
}

# Order the pclk flops
set by_x [lsort -integer -index 0 [lmap flop $flops(pclk) { list [lindex [location $flop] 0] $flop }]]
set strip [lmap entry $by_x { lindex $entry 1 }]
set half [expr {[llength $strip] / 2}]
set order(7) [concat [domain_walk [lrange $strip 0 [expr {$half - 1}]] north $band] [domain_walk [lrange $strip $half end] south $band]]

# Count the hops between domains
set crossings 0
for {set chain 0} {$chain < 8} {incr chain} {
  set previous ""
  foreach flop $order($chain) {
    set domain [clock_domain [$flop findITerm CLK]]
    if {$previous ne "" && $domain ne $previous} { incr crossings }
    set previous $domain
  }
}
puts "scan_stitch: $crossings hops between clock domains"

# Keep synchronizer first stages off the chain ends
# A first stage that drove scan_out would feed more than its second stage.
proc first_stage {inst} {
  return [regexp {(^|[./])(u_)?stage0([./$\\[]|$)} [$inst getName]]
}
for {set chain 0} {$chain < 8} {incr chain} {
  set last [expr {[llength $order($chain)] - 1}]
  if {$last < 1} { error "scan_stitch: chain $chain has [expr {$last + 1}] flops" }
  for {set other $last} {$other >= 0 && [first_stage [lindex $order($chain) $other]]} {incr other -1} {}
  if {$other < 0} { error "scan_stitch: chain $chain holds only synchronizer first stages" }
  if {$other != $last} {
    set end [lindex $order($chain) $other]
    set order($chain) [concat [lreplace $order($chain) $other $other] [list $end]]
  }
}

# Connect each chain
set test_mode [[$block findBTerm test_mode] getNet]
if {$test_mode eq "NULL"} { error "scan_stitch: test_mode drives nothing" }
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
for {set chain 0} {$chain < 8} {incr chain} {

  # Start at scan_in
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }

  # Link each flop's scan input to the output of the one before
  foreach flop $order($chain) {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$flop getName]"]
      $output connect $net
    }
  }

  # End through the test_mode gate
  # The AND holds scan_out low in functional mode. The RTL's tie cell on scan_out is removed.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIELO* [[$inst getMaster] getName]]} { error "scan_stitch: scan_out\[$chain\] is driven by [$inst getName]" }
    odb::dbInst_destroy $inst
  }
  set gate [odb::dbInst_create $block $gate_master "scan_end_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $out_net
  lassign [location [lindex $order($chain) end]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "scan_stitch: chain $chain has [llength $order($chain)] flops and ends at [[lindex $order($chain) end] getName]"
}

# Join the new gates to the supplies
global_connect
