# Wide-memory floorplan and scan check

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

# Read the plan
source [file join [file dirname [file normalize [info script]]] plan.tcl]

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
# The die holds the die area limit at 1.5:1, and the settings give the outline instead of a utilization.
set die [$block getDieArea]
set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_south [um [$core yMin]]
set core_east [um [$core xMax]]
set core_north [um [$core yMax]]
set width [expr {$core_east - $core_west}]
set height [expr {$core_north - $core_south}]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
puts "check_floorplan: core [format %.2f $width] x [format %.2f $height] um, die [format %.1f $die_area] um2"
check {abs($height / $width - 1.5) < 0.005} "core aspect [format %.3f [expr {$height / $width}]], north-south long side at 1.5:1"
check {$die_area <= 28900.0} "die area [format %.1f $die_area] um2 is at most 28,900 um2"
set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.3f [um $value] }]
set asked [lmap value [setting DIE_AREA] { format %.3f $value }]
check {$outline eq $asked} "the die is the planned outline ([join $outline { }] um)"
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { format %.3f [um $value] }]
set asked [lmap value [setting CORE_AREA] { format %.3f $value }]
check {$core_box eq $asked} "the core is the planned core ([join $core_box { }] um)"
check {[setting CORE_UTILIZATION] eq ""} "no utilization sizes the core"

# Utilization of the placed design
# Fill and decap cells are physical only and left out.
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} { incr unplaced }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
set start [dict get $::plan_utilization start]
set most [dict get $::plan_utilization placed_max]
puts "check_floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, utilization [format %.1f $utilization]%"
check {$unplaced == 0} "every instance is placed ($unplaced unplaced)"
check {$utilization >= $start - 1.0 && $utilization <= $most} "placed utilization [format %.1f $utilization]% lies between the start of $start% and $most%"

# Macros
# Each column of the plan, in order from west to east: orientation, tier, stacking and the width of the channel
# before it. Outer macros are flush with the core, and the first and last columns with its west and east edges.
set pitch [um [[[[ord::get_db] getTech] findLayer M4] getPitch]]
set site [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set boxes {}
set orientation_of {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^(u_[a-z_]+[0-9]*)[./]u_macro$} [$inst getName] -> wrapper]} {
    fail "[$inst getName] is no SRAM wrapper's macro"
    continue
  }
  set box [$inst getBBox]
  dict set boxes $wrapper [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  dict set orientation_of $wrapper [$inst getOrient]
  check {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} "$wrapper is fixed"
}
check {[dict size $boxes] == 8} "all 8 SRAMs are found ([dict size $boxes])"
set planned_orientation {}
foreach {side tier} [list north $::plan_north south $::plan_south] {
  set tier_height 0.0
  foreach item $tier {
    if {[lindex $item 0] ne "column"} continue
    set depth [expr {$::plan_column_gap * ([llength [lindex $item 1]] - 1)}]
    foreach wrapper [lindex $item 1] {
      if {[dict exists $boxes $wrapper]} { set depth [expr {$depth + [lindex [dict get $boxes $wrapper] 3] - [lindex [dict get $boxes $wrapper] 1]}] }
    }
    set tier_height [expr {max($tier_height, $depth)}]
  }
  set share_total 0.0
  set fixed 0.0
  foreach item $tier {
    lassign $item kind what
    if {$kind eq "channel"} { set share_total [expr {$share_total + $what}] }
    if {$kind eq "gap"} { set fixed [expr {$fixed + $what}] }
    if {$kind eq "column" && [dict exists $boxes [lindex $what 0]]} {
      lassign [dict get $boxes [lindex $what 0]] x0 y0 x1 y1
      set fixed [expr {$fixed + $x1 - $x0}]
    }
  }
  set scale [expr {($width - $fixed) / $share_total}]
  set edge $core_west
  set expected_gap 0.0
  set last_column [lindex [lmap item $tier { expr {[lindex $item 0] eq "column" ? $item : [continue]} }] end]
  foreach item $tier {
    lassign $item kind what orientation where
    if {$kind eq "channel"} {
      set expected_gap [expr {$expected_gap + $what * $scale}]
      continue
    }
    if {$kind eq "gap"} {
      set expected_gap [expr {$expected_gap + $what}]
      continue
    }
    set first [lindex $what 0]
    if {![dict exists $boxes $first]} {
      fail "the plan's $first has no macro"
      continue
    }
    lassign [dict get $boxes $first] x0 y0 x1 y1
    set gap [expr {$x0 - $edge}]
    check {abs($gap - $expected_gap) <= $site + 0.06} "$side column $first starts [format %.2f $gap] um after the one before (plan [format %.2f $expected_gap])"
    if {$item eq $last_column} { check {abs($x1 - $core_east) < 0.001} "$side column $first is flush with the east edge" }
    set offset [expr {$where eq "inner" ? $tier_height - ($y1 - $y0) : 0.0}]
    set previous ""
    foreach wrapper $what {
      if {![dict exists $boxes $wrapper]} {
        fail "the plan's $wrapper has no macro"
        continue
      }
      lassign [dict get $boxes $wrapper] wx0 wy0 wx1 wy1
      dict set planned_orientation $wrapper $orientation
      check {[dict get $orientation_of $wrapper] eq $orientation} "$wrapper is $orientation ([dict get $orientation_of $wrapper])"
      check {abs($wx0 - $x0) < 0.001} "$wrapper stands in the column of $first"
      if {$side eq "north"} {
        set want [expr {$core_north - $offset - ($wy1 - $wy0)}]
        check {$wy0 >= $core_north - $tier_height - 0.01} "$wrapper lies in the north tier"
      } else {
        set want [expr {$core_south + $offset}]
        check {$wy1 <= $core_south + $tier_height + 0.01} "$wrapper lies in the south tier"
      }
      check {abs($wy0 - $want) < $pitch} "$wrapper stands at y [format %.2f $wy0] (plan [format %.2f $want])"
      set offset [expr {$offset + ($wy1 - $wy0) + $::plan_column_gap}]
    }
    set edge $x1
    set expected_gap 0.0
  }
  puts "check_floorplan: $side tier [format %.2f $tier_height] um high"
  if {$side eq "north"} { set north_floor [expr {$core_north - $tier_height}] } else { set south_ceiling [expr {$core_south + $tier_height}] }
}
check {[dict size $planned_orientation] == [dict size $boxes]} "the plan places every SRAM ([dict size $planned_orientation] of [dict size $boxes])"
set plan $planned_orientation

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

# Density by region
# Each channel of the plan and the band, over the rows inside it, against the plan's limit for the stage.
set stage [expr {[info exists ::env(STAGE_KIND)] ? $::env(STAGE_KIND) : "placed"}]
set density_limit [dict get $::plan_density $stage]
set regions {}
foreach {side tier} [list north $::plan_north south $::plan_south] {
  set west $core_west
  set name ""
  foreach item $tier {
    lassign $item kind what label
    if {$kind eq "channel"} {
      set name $label
      continue
    }
    if {$kind ne "column" || ![dict exists $boxes [lindex $what 0]]} continue
    lassign [dict get $boxes [lindex $what 0]] x0 y0 x1 y1
    if {$name ne ""} {
      if {$side eq "north"} { set box [list $west $north_floor $x0 $core_north] } else { set box [list $west $core_south $x0 $south_ceiling] }
      lappend regions $name $box
      set name ""
    }
    set west $x1
  }
}
lappend regions "stream band" [list $core_west $south_ceiling $core_east $north_floor]
if {[dict exists $boxes u_weight]} {
  lassign [dict get $boxes u_weight] x0 y0 x1 y1
  lappend regions "under weight" [list $core_west $core_south $x1 $y0]
}
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}
foreach {name box} $regions {
  set row_area 0.0
  foreach row $row_boxes { set row_area [expr {$row_area + [overlap $row $box]}] }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] ne "CORE" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set cell [$inst getBBox]
    set used [expr {$used + [overlap [list [um [$cell xMin]] [um [$cell yMin]] [um [$cell xMax]] [um [$cell yMax]]] $box]}]
  }
  set density [expr {$row_area > 0 ? 100.0 * $used / $row_area : 100.0}]
  check {$density <= $density_limit} "[format %-28s $name] [format %6.0f $used] of [format %6.0f $row_area] um2 of rows, [format %.1f $density]% (at most $density_limit% $stage)"
}

# Keep-outs
# A soft blockage stands in front of each pin face, and no cell lies within the halo of a macro.
set halo [setting MACRO_ROWS_HALO_X]
check {$halo ne "" && $halo > 0} "macros have a halo of $halo um"
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { lappend region_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }
}
dict for {wrapper box} $boxes {
  lassign $box x0 y0 x1 y1
  # The reference input registers' regions take the top of cap_ref's pin face, where the keep-out ends.
  set top $y1
  if {$wrapper eq $::plan_reference_macro} {
    foreach region $region_boxes {
      lassign $region rx0 ry0 rx1 ry1
      if {$rx1 <= $x0 && $rx1 >= $x0 - $halo - 3.0 && $ry1 >= $y1 - 0.5} { set top [expr {min($top, $ry0)}] }
    }
  }
  set found 0
  foreach area $soft {
    if {[um [$area yMin]] > $y0 + 0.01 || [um [$area yMax]] < $top - 0.01} continue
    if {[dict exists $plan $wrapper] && [dict get $plan $wrapper] eq "R0"} {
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
set spares_in_keepouts 0
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr spare_count
  set box [$inst getBBox]
  foreach area $soft {
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      if {[incr spares_in_keepouts] <= 5} { puts "check_floorplan: [$inst getName] lies in a pin face's keep-out" }
    }
  }
}
check {$spare_count > 0 && $spares_in_keepouts == 0} "no spare cell lies in a pin face's keep-out ($spare_count spares, $spares_in_keepouts do)"

# Pin sides
# West and east groups around mid-height and the south group west of corr, as in release 1.4. The reference
# group is this build's exception: its pins stand on the north edge over cap_ref, and each reference input's
# registers lie within the plan's reach of its pin, in the reference capture channel west of the macro.
set middle [expr {([um [$die yMin]] + [um [$die yMax]]) / 2}]
set die_west [um [$die xMin]]
set die_east [um [$die xMax]]
set die_south [um [$die yMin]]
set die_north [um [$die yMax]]
set reference_macro $::plan_reference_macro
set reference_from [expr {[dict exists $boxes $reference_macro] ? [lindex [dict get $boxes $reference_macro] 0] : 0}]
set reference_to [expr {[dict exists $boxes $reference_macro] ? [lindex [dict get $boxes $reference_macro] 2] : 0}]
set south_to [expr {[dict exists $boxes $::plan_south_limit] ? [lindex [dict get $boxes $::plan_south_limit] 0] : 0}]
set top_layer [setting MAX_ROUTING_LAYER]
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
proc side_of {name} {
  dict for {side patterns} $::plan_pins {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $side }
    }
  }
  return ""
}

# Find the registers that a port reaches
# A port's first registers are found through buffers and at most one gate (the valid input meets the reset in
# a gate), as the placement's regions find them; an empty name stands for a path that goes further or ends
# elsewhere.
proc port_registers {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[string match SDFH* $cell]} {
      lappend found [expr {[[$iterm getMTerm] getName] eq "D" ? $inst : ""}]
      continue
    }
    set level [expr {[regexp {^(BUF|HB)} $cell] ? $depth : $depth + 1}]
    if {[$master isBlock] || $level > 1 || $depth > 32} {
      lappend found ""
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[port_registers [$output getNet] $level] }
    }
  }
  return $found
}

set misplaced 0
set pins 0
set reference_pins 0
set reference_off 0
set unregistered 0
set far 0
set farthest 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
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
  set side [side_of $name]

  # Hold the reference pins to the exception
  if {$side eq "north"} {
    incr reference_pins
    if {!(abs($y - $die_north) < 0.5 && $x >= $reference_from && $x <= $reference_to)} {
      if {[incr reference_off] <= 5} { puts "check_floorplan: $name at ([format %.2f $x], [format %.2f $y]) is not on the north edge over $reference_macro" }
    }
    set registers [port_registers [$bterm getNet]]
    if {![llength $registers] || "" in $registers} {
      if {[incr unregistered] <= 5} { puts "check_floorplan: $name reaches logic other than a register's D through buffers" }
      continue
    }
    foreach register $registers {
      set box [$register getBBox]
      set distance [expr {hypot(([um [$box xMin]] + [um [$box xMax]]) / 2 - $x, ([um [$box yMin]] + [um [$box yMax]]) / 2 - $y)}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $::plan_reference_reach} {
        if {[incr far] <= 5} { puts "check_floorplan: [$register getName] stands [format %.1f $distance] um from $name" }
      }
    }
    continue
  }

  incr pins
  switch $side {
    west {
      set ok [expr {abs($x - $die_west) < 0.5 && abs($y - $middle) < 15.0}]
      set where "the west edge's middle"
    }
    east {
      set ok [expr {abs($x - $die_east) < 0.5 && abs($y - $middle) < 15.0}]
      set where "the east edge's middle"
    }
    south {
      set ok [expr {abs($y - $die_south) < 0.5 && $x >= $core_west && $x <= $south_to}]
      set where "the south edge west of $::plan_south_limit"
    }
    default {
      set ok 0
      set where "any edge of the plan"
    }
  }
  if {!$ok} {
    if {[incr misplaced] <= 5} { puts "check_floorplan: $name at ([format %.2f $x], [format %.2f $y]) is not on $where" }
  }
}
check {$misplaced == 0} "all $pins signal pins but the reference group are on their edges ($misplaced are not)"
check {$reference_pins > 0 && $reference_off == 0} "$reference_off of $reference_pins reference pins stand off $reference_macro's span (x [format %.2f $reference_from] to [format %.2f $reference_to] on the north edge)"
check {$reference_pins > 0 && $unregistered == 0} "every reference pin reaches its registers through buffers and at most one gate ($unregistered do not)"
check {$reference_pins > 0 && $far == 0} "every reference input register's centre lies within $::plan_reference_reach um of its pin in a straight line (farthest [format %.1f $farthest] um, $far beyond)"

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

# Upper mesh
# M8 and M9 carry 2 um straps at 6.0 um a net.
foreach layer {M8 M9} {
  set centres {}
  set net [$block findNet VDD]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
      set along_x [expr {[$wire getDX] > [$wire getDY]}]
      set thickness [um [expr {$along_x ? [$wire getDY] : [$wire getDX]}]]
      if {abs($thickness - 2.0) > 0.01} continue
      lappend centres [expr {$along_x ? [um [expr {([$wire yMin] + [$wire yMax]) / 2}]] : [um [expr {([$wire xMin] + [$wire xMax]) / 2}]]}]
    }
  }
  set centres [lsort -real -unique $centres]
  set steps {}
  for {set index 1} {$index < [llength $centres]} {incr index} {
    lappend steps [format %.2f [expr {[lindex $centres $index] - [lindex $centres [expr {$index - 1}]]}]]
  }
  set steps [lsort -unique $steps]
  check {[llength $centres] > 1 && $steps eq "6.00"} "VDD straps on $layer are 2 um wide at 6.0 um ([llength $centres] straps, steps $steps)"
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
