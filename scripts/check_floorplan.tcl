# Floorplan and scan check

# Count the misses
set failures 0
proc fail {text} {
  incr ::failures
  puts "check_floorplan: FAIL $text"
}
proc pass {text} {
  puts "check_floorplan: ok   $text"
}
proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} { pass $text } else { fail $text }
}

# Read the design
foreach lef $::env(STAGE_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# Read the flow settings
# A grade's settings file comes after the base settings and replaces what it names.
set settings {}
foreach path $::env(STAGE_CONFIG) {
  set in [open $path]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*(?:export|override)\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
  }
  close $in
}
proc setting {name} {
  if {![dict exists $::settings $name]} {
    fail "the flow settings have no $name"
    return ""
  }
  return [dict get $::settings $name]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_south [um [$core yMin]]
set core_east [um [$core xMax]]
set core_north [um [$core yMax]]
set width [expr {$core_east - $core_west}]
set height [expr {$core_north - $core_south}]
puts "check_floorplan: core [format %.2f $width] x [format %.2f $height] um"
check {abs($height / $width - 1.5) < 0.02} "core aspect [format %.3f [expr {$height / $width}]], north-south long side at 1.5:1"
if {[dict exists $settings DIE_AREA] && [dict get $settings DIE_AREA] ne ""} {
  set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.3f [um $value] }]
  set asked [lmap value [setting DIE_AREA] { format %.3f $value }]
  check {$outline eq $asked} "the die is the earlier release's outline ([join $outline { }] um)"
  check {[setting CORE_UTILIZATION] eq ""} "no utilization sizes the core"
} else {
  check {[setting CORE_UTILIZATION] == 54} "the core is sized at 54% utilization of the synthesized netlist"
}
check {[setting CORE_ASPECT_RATIO] == 1.5} "the flow asks for a 1.5 aspect ratio"

# Utilization of the placed design
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} { incr unplaced }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts "check_floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, utilization [format %.1f $utilization]%"
check {$unplaced == 0} "every instance is placed ($unplaced unplaced)"
check {$utilization >= 53.0 && $utilization <= 75.0} "placed utilization [format %.1f $utilization]% lies between the sizing and 75%"

# Macros
# Orientation and tier of each SRAM, from the plan's floorplan; pins face the logic that they serve.
set plan {
  u_cap_obs0 {MY south west} u_cap_obs1 {MY south west} u_cap_obs2 {MY north west} u_cap_obs3 {MY north west}
  u_spec_ref0 {MY north -} u_spec_ref1 {MY north -} u_spec_obs0 {R0 north -} u_spec_obs1 {R0 north -}
  u_cap_ref2 {MY north -} u_cap_ref3 {MY north -} u_cap_ref0 {R0 north east} u_cap_ref1 {R0 north east}
  u_weight {MY south -} u_corr_ref {MY south -} u_corr_pow {R0 south east}
}
set tier_height 86.0
set pitch [um [[[[ord::get_db] getTech] findLayer M4] getPitch]]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^(u_[a-z_]+[0-9]*)[./]u_macro$} [$inst getName] -> wrapper] || ![dict exists $plan $wrapper]} {
    fail "[$inst getName] is no SRAM of the plan"
    continue
  }
  lassign [dict get $plan $wrapper] orientation tier edge
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  dict set boxes $wrapper [list $x0 $y0 $x1 $y1]
  check {[$inst getOrient] eq $orientation} "$wrapper is $orientation ([$inst getOrient])"
  check {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} "$wrapper is fixed"
  check {$x0 >= $core_west - 0.001 && $x1 <= $core_east + 0.001 && $y0 >= $core_south - 0.001 && $y1 <= $core_north + 0.001} "$wrapper lies inside the core"
  if {$tier eq "north"} {
    check {$y0 >= $core_north - $tier_height - 0.1} "$wrapper lies in the north tier"
  } else {
    check {$y1 <= $core_south + $tier_height + 0.1} "$wrapper lies in the south tier"
  }
  if {$edge eq "west"} { check {abs($x0 - $core_west) < 0.001} "$wrapper is flush with the west edge" }
  if {$edge eq "east"} { check {abs($x1 - $core_east) < 0.001} "$wrapper is flush with the east edge" }
}
check {[dict size $boxes] == 15} "all 15 SRAMs are found ([dict size $boxes])"

# Outer macros flush with the north and south edges, and 2 um apart in a column
foreach {outer inner} {u_cap_obs0 u_cap_obs1 u_cap_obs3 u_cap_obs2 u_spec_ref1 u_spec_ref0 u_spec_obs1 u_spec_obs0
                       u_cap_ref3 u_cap_ref2 u_cap_ref1 u_cap_ref0} {
  if {![dict exists $boxes $outer] || ![dict exists $boxes $inner]} continue
  lassign [dict get $boxes $outer] ox0 oy0 ox1 oy1
  lassign [dict get $boxes $inner] ix0 iy0 ix1 iy1
  if {$oy0 < $iy0} {
    check {$oy0 - $core_south < $pitch} "$outer is flush with the south edge"
    set gap [expr {$iy0 - $oy1}]
  } else {
    check {$core_north - $oy1 < $pitch} "$outer is flush with the north edge"
    set gap [expr {$oy0 - $iy1}]
  }
  check {abs($gap - 2.0) < 0.05} "$outer and $inner stand [format %.3f $gap] um apart"
  check {abs($ox0 - $ix0) < 0.001} "$outer and $inner share a column"
}
foreach wrapper {u_corr_ref u_corr_pow} {
  if {[dict exists $boxes $wrapper]} { check {[lindex [dict get $boxes $wrapper] 1] - $core_south < $pitch} "$wrapper is flush with the south edge" }
}

# No macros overlap
set names [dict keys $boxes]
set overlaps 0
foreach a $names {
  foreach b $names {
    if {[string compare $a $b] >= 0} continue
    lassign [dict get $boxes $a] ax0 ay0 ax1 ay1
    lassign [dict get $boxes $b] bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} { incr overlaps }
  }
}
check {$overlaps == 0} "no two SRAMs overlap"

# Keep-outs
# A soft blockage stands in front of each pin face, and no cell lies within the halo of a macro.
set halo [setting MACRO_ROWS_HALO_X]
check {$halo ne "" && $halo > 0} "macros have a halo of $halo um"
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
dict for {wrapper box} $boxes {
  lassign $box x0 y0 x1 y1
  set found 0
  foreach area $soft {
    if {[um [$area yMin]] > $y0 + 0.01 || [um [$area yMax]] < $y1 - 0.01} continue
    if {[lindex [dict get $plan $wrapper] 0] eq "R0"} {
      if {abs([um [$area xMax]] - ($x0 - $halo)) < 0.01} { set found 1 }
    } elseif {abs([um [$area xMin]] - ($x1 + $halo)) < 0.01} {
      set found 1
    }
  }
  check {$found} "$wrapper has a soft blockage in front of its pins"
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set cx0 [um [$box xMin]]
  set cy0 [um [$box yMin]]
  set cx1 [um [$box xMax]]
  set cy1 [um [$box yMax]]
  dict for {wrapper macro} $boxes {
    lassign $macro x0 y0 x1 y1
    if {$cx0 < $x1 + $halo - 0.001 && $cx1 > $x0 - $halo + 0.001 && $cy0 < $y1 + $halo - 0.001 && $cy1 > $y0 - $halo + 0.001} {
      if {[incr intruders] <= 5} { puts "check_floorplan: [$inst getName] lies within the halo of $wrapper" }
    }
  }
}
check {$intruders == 0} "no cell lies within a macro's halo ($intruders do)"

# Pin sides
# West: observation, clk and rst_n around mid-height. North: reference, over the reference capture logic.
# East: corrected output around mid-height. South: APB, interrupt and scan.
set middle [expr {([um [$die yMin]] + [um [$die yMax]]) / 2}]
set die_west [um [$die xMin]]
set die_east [um [$die xMax]]
set die_south [um [$die yMin]]
set die_north [um [$die yMax]]
set reference_from [expr {[dict exists $boxes u_cap_ref2] ? [lindex [dict get $boxes u_cap_ref2] 2] : 0}]
set reference_to [expr {[dict exists $boxes u_cap_ref0] ? [lindex [dict get $boxes u_cap_ref0] 0] : 0}]
set top_layer [setting MAX_ROUTING_LAYER]
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  incr pins
  set shape [lindex [$bterm getBPins] 0]
  if {$shape eq "" || [llength [$shape getBoxes]] == 0} {
    fail "$name has no pin shape"
    continue
  }
  set rect [lindex [$shape getBoxes] 0]
  set x [expr {([um [$rect xMin]] + [um [$rect xMax]]) / 2}]
  set y [expr {([um [$rect yMin]] + [um [$rect yMax]]) / 2}]
  set layer [[$rect getTechLayer] getName]
  if {[lsearch $layers $layer] > [lsearch $layers $top_layer]} {
    fail "$name is on $layer, above $top_layer"
  }
  if {[regexp {^(obs_|clk$|rst_n$)} $name]} {
    set ok [expr {abs($x - $die_west) < 0.5 && abs($y - $middle) < 15.0}]
    set where "the west edge's middle"
  } elseif {[regexp {^cor_} $name]} {
    set ok [expr {abs($x - $die_east) < 0.5 && abs($y - $middle) < 15.0}]
    set where "the east edge's middle"
  } elseif {[regexp {^ref_} $name]} {
    set ok [expr {abs($y - $die_north) < 0.5 && $x >= $reference_from && $x <= $reference_to}]
    set where "the north edge over the reference capture logic"
  } else {
    set ok [expr {abs($y - $die_south) < 0.5}]
    set where "the south edge"
  }
  if {!$ok} {
    if {[incr misplaced] <= 5} { puts "check_floorplan: $name at ([format %.2f $x], [format %.2f $y]) is not on $where" }
  }
}
check {$misplaced == 0} "all $pins signal pins are on their edges ($misplaced are not)"

# Routing layers
# Signals use M1 to M7; M8 and M9 carry power only.
check {$top_layer eq "M7"} "signals route up to M7 ($top_layer)"
check {[setting MIN_ROUTING_LAYER] in {M1 M2}} "signals route from M1 or M2 ([setting MIN_ROUTING_LAYER])"
set upper_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[[$wire getTechLayer] getName] in {M8 M9}} { incr upper_signal }
    }
  }
}
check {$upper_signal == 0} "no signal net has a shape on M8 or M9"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { dict set supply_layers [[$wire getTechLayer] getName] 1 }
    }
  }
}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
  check {[dict exists $supply_layers $layer]} "the power grid has straps or rails on $layer"
}

# Scan chains
# Follow each chain from scan_in through scan flops to the AND gate before scan_out. Repair may put buffers or
# pairs of inverters (clock inverters among them) on the way, so the loads of a net are followed through them
# with the count of inversions.
proc loads {net {inverted 0} {depth 0}} {
  set found {}
  if {$depth > 32} { return $found }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      set output [$inst findITerm Y]
      set flip [expr {[regexp {^(INV|CKINV)} $cell] ? !$inverted : $inverted}]
      if {[$output getNet] ne "NULL"} { lappend found {*}[loads [$output getNet] $flip [expr {$depth + 1}]] }
    } else {
      lappend found [list $iterm $inverted]
    }
  }
  return $found
}
proc driver_port {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [expr {$inverted ? "" : [$bterm getName]}] }
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
      if {[regexp {^(INV|CKINV)} $cell]} { set inverted [expr {!$inverted}] }
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
  return ""
}
proc reaches_port {net name {depth 0}} {
  if {$net eq "NULL" || $depth > 32} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} { return 1 }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $name [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDFH* $cell]} { dict set scan_flops [$inst getName] 0 }
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $cell]} { incr plain_flops }
}
check {$plain_flops == 0} "every flop is a scan flop ($plain_flops are not)"
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [expr {$chain < 7 ? "clk" : "pclk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set wrong_clock 0
  set last ""
  set end ""
  while 1 {
    set scan_inputs {}
    set gates {}
    foreach load [loads $net] {
      lassign $load iterm inverted
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin ni {SI A} || ($pin eq "A" && ![string match scan_end_gate* [$inst getName]])} continue
      if {$inverted} {
        fail "chain $chain reaches [$inst getName] inverted"
      } elseif {$pin eq "SI"} {
        lappend scan_inputs $inst
      } else {
        lappend gates $inst
      }
    }
    if {[llength $scan_inputs] + [llength $gates] != 1} {
      fail "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : $last}]"
      break
    }
    if {[llength $gates]} {
      set end [[lindex $gates 0] getName]
      break
    }
    set inst [lindex $scan_inputs 0]
    set last [$inst getName]
    if {![dict exists $scan_flops $last] || [dict get $scan_flops $last]} {
      fail "chain $chain meets $last twice or off the list of scan flops"
      break
    }
    dict set scan_flops $last 1
    incr length
    if {[driver_port [$inst findITerm CLK]] ne $clock} { incr wrong_clock }
    if {[driver_port [$inst findITerm SE]] ne "scan_en"} { fail "$last has no scan enable from scan_en" }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain ends open at $last"
      break
    }
  }
  if {$end eq ""} continue
  set gate [$block findInst $end]
  set test_input [driver_port [$gate findITerm B]]
  set reaches [reaches_port [[$gate findITerm Y] getNet] "scan_out\[$chain\]"]
  puts "check_floorplan: chain $chain has $length flops on $clock and ends at $last"
  check {$wrong_clock == 0} "chain $chain stays on $clock ($wrong_clock flops do not)"
  check {![regexp {(^|[./])(u_)?stage0([./$\\[]|$)} $last]} "chain $chain does not end on a synchronizer's first stage"
  check {$test_input eq "test_mode" && $reaches} "chain $chain reaches scan_out\[$chain\] through an AND with test_mode"
}
set stray [llength [lmap {name seen} $scan_flops { expr {$seen ? [continue] : $name} }]]
check {$stray == 0} "every scan flop is on a chain ($stray are not)"

# Verdict
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: all checks passed"
