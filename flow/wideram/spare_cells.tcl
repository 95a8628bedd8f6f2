# Spare cells and scan chains of the wide-memory floorplan

# Spare groups for later metal-only ECOs are spread over the standard-cell rows after the first global placement,
# and the scan chains are stitched after them, so that each spare flop sits on a chain. The flow sources this
# file inside a procedure, so what the procedures below share lives in the global namespace.
set block [ord::get_db_block]
set db [ord::get_db]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu
set share $::env(SPARE_AREA_PCT)

# Cells of one group
# The tie cell comes first and holds every input of the group low. The flop is clocked from clk, so that it is
# timed and on the tree like any other, and its scan input joins a chain.
set group_cells {
  tie TIELOx1_ASAP7_75t_L inv INVx2_ASAP7_75t_L nand NAND2x1_ASAP7_75t_L nor NOR2x1_ASAP7_75t_L
  aoi AOI21x1_ASAP7_75t_L oai OAI21x1_ASAP7_75t_L buf BUFx4f_ASAP7_75t_L xor XOR2x1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set group_width 0
set group_area 0.0
dict for {role name} $group_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "spare_cells: no master $name" }
  dict set masters $role $master
  incr group_width [$master getWidth]
  set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Size the spares from the standard-cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set groups [expr {int(ceil($cell_area * $share / 100.0 / $group_area))}]
puts "spare_cells: [format %.0f $cell_area] um2 of standard cells, $groups groups of [format %.2f $group_area] um2 for $share%"

# Find the fixed cells and hard blockages in each row
# Spares are fixed where they are placed, so they must keep off taps, macros, blockages and each other.
set ::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getSite] [$row getOrient]]
}
set ::rows [lsort -integer -index 0 $::rows]
set ::taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc free {x0 y0 x1 y1} {
  foreach box $::taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 0 }
  }
  return 1
}

# Find a free run of sites in the row nearest a point
proc find_span {x y width} {
  set candidates [lsort -integer -index 0 [lmap row $::rows { list [expr {abs(([lindex $row 0] + [lindex $row 1]) / 2 - $y)}] $row }]]
  foreach candidate [lrange $candidates 0 5] {
    lassign [lindex $candidate 1] y0 y1 row_x0 row_x1 site orientation
    set step [$site getWidth]
    set start [expr {$row_x0 + (($x - $row_x0) / $step) * $step}]
    for {set offset 0} {$offset < 40 * $::dbu} {incr offset $step} {
      foreach left [list [expr {$start + $offset}] [expr {$start - $offset}]] {
        if {$left < $row_x0 || $left + $width > $row_x1} continue
        if {[free $left $y0 [expr {$left + $width}] $y1]} { return [list $left $y0 $y1 $orientation] }
      }
    }
  }
  return ""
}

# Spread the groups over the core
# The groups stand on a grid of points over the core that has the core's own aspect ratio. A point inside a
# macro column takes the nearest free row beside it, which lies in a channel, the band or a back-to-back gap's
# neighbour, since every column is narrower than the 40 um that the search covers.
set core [$block getCoreArea]
set columns [expr {max(1, int(round(sqrt($groups * double([$core dx]) / [$core dy]))))}]
set lines [expr {int(ceil($groups / double($columns)))}]
set scan_enable [[$block findBTerm scan_en] getNet]
set clock [[$block findBTerm clk] getNet]
set placed 0
for {set index 0} {$index < $groups} {incr index} {
  set column [expr {$index % $columns}]
  set line [expr {$index / $columns}]
  set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
  set y [expr {[$core yMin] + ($line + 0.5) * [$core dy] / $lines}]
  set span [find_span [expr {int($x)}] [expr {int($y)}] $group_width]
  if {$span eq ""} { error "spare_cells: no free row near ([expr {$x / $dbu}], [expr {$y / $dbu}]) um" }
  lassign $span left y0 y1 orientation
  lappend ::taken [list $left $y0 [expr {$left + $group_width}] $y1]

  # Place the group's cells side by side
  set tie_net [odb::dbNet_create $block "spare_${index}_low"]
  set cursor $left
  dict for {role master} $masters {
    set inst [odb::dbInst_create $block $master "spare_${index}_$role"]
    $inst setOrient $orientation
    $inst setLocation $cursor $y0
    $inst setPlacementStatus FIRM
    incr cursor [$master getWidth]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      if {$role eq "tie"} {
        if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
      } elseif {$role eq "flop" && $pin eq "CLK"} {
        $iterm connect $clock
      } elseif {$role eq "flop" && $pin eq "SE"} {
        $iterm connect $scan_enable
      } elseif {[$iterm isInputSignal] && !($role eq "flop" && $pin eq "SI")} {
        $iterm connect $tie_net
      }
    }
    if {$role ne "flop"} { $inst setDoNotTouch 1 }
    incr placed
  }
}
global_connect
puts "spare_cells: $placed cells in $groups groups of [dict size $masters] on a $columns by $lines grid"

# Stitch the chains, spare flops included
# The chains keep each clock domain's flops together (flow/wideram/scan_stitch.tcl).
source $::env(PROJECT_DIR)/flow/wideram/scan_stitch.tcl
