# Regions of the reference input registers

# Read the plan
# The reference pins stand over cap_ref, so their registers can reach them only from the top of the reference
# capture channel, beside the macro's north-west corner. Before the global placement that follows the pins, the
# registers of each group of pins get a region there, sized so that every point of it lies within the plan's
# reach of the group's farthest pin, less a micron for the register's own size. The groups split the pins in
# order along the edge, the eastern group nearest the corner. The flow sources this file inside a procedure.
source [file join $::env(PROJECT_DIR) flow wideram plan.tcl]
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# Find the reference pins, in order from west to east
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![llength [lmap pattern [dict get $::plan_pins north] { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "reference_region: $name is not placed" }
  lappend pins [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $bterm]
}
set pins [lsort -real -index 0 $pins]
if {![llength $pins]} { error "reference_region: no reference pin" }

# Find the registers that each pin reaches through buffers and at most one gate
proc first_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match *DFF* [$master getName]] || [string match SDFH* [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
      continue
    }
    set level [expr {[regexp {^(BUF|HB)} [$master getName]] ? $depth : $depth + 1}]
    if {[$master isBlock] || $level > 1} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[first_registers [$output getNet] $level] }
    }
  }
  return [lsort -unique $found]
}

# Measure the corner
# The channel's rows end at the macro's halo: their east end is the face that the registers stand against.
set macro [$block findInst "$::plan_reference_macro.u_macro"]
if {$macro eq "NULL"} { error "reference_region: no macro in $::plan_reference_macro" }
set site [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_north [um [$core yMax]]
set macro_west [um [[$macro getBBox] xMin]]
set macro_north [um [[$macro getBBox] yMax]]
set face 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] < $macro_north - 20.0 || [um [$box xMax]] > $macro_west} continue
  set face [expr {max($face, [um [$box xMax]])}]
}
if {$face == 0.0} { error "reference_region: no row ends west of $::plan_reference_macro" }
set register [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set register_width [um [$register getWidth]]
set register_area [expr {$register_width * [um [$register getHeight]]}]
set reach [expr {$::plan_reference_reach - 1.0}]
set group_count 2
set per_group [expr {int(ceil([llength $pins] / double($group_count)))}]
set groups {}
for {set first 0} {$first < [llength $pins]} {incr first $per_group} {
  lappend groups [lrange $pins $first [expr {$first + $per_group - 1}]]
}

# Size the boxes
# For each height in rows, every box runs from the core's north edge down, and its west side is as far west as
# the group's farthest pin allows. The height that gives the lowest register density in the fuller box is taken.
set best ""
for {set rows 4} {$rows <= 60} {incr rows} {
  set bottom [expr {$core_north - $rows * $row_height}]
  set east $face
  set boxes {}
  set worst 0.0
  foreach group [lreverse $groups] {
    lassign [lindex $group end] pin_x pin_y
    set rise [expr {$pin_y - $bottom - $row_height / 2}]
    if {$rise >= $reach} { set boxes ""; break }
    set west [expr {$pin_x - sqrt($reach * $reach - $rise * $rise) - $register_width / 2}]
    set west [expr {$core_west + ceil(($west - $core_west) / $site) * $site}]
    if {$east - $west < $register_width} { set boxes ""; break }
    set density [expr {[llength $group] * $register_area / (($east - $west) * $rows * $row_height)}]
    set worst [expr {max($worst, $density)}]
    lappend boxes [list $west $bottom $east $core_north]
    set east $west
  }
  if {$boxes ne "" && ($best eq "" || $worst < [lindex $best 0])} { set best [list $worst $rows [lreverse $boxes]] }
}
if {$best eq ""} { error "reference_region: no box within $reach um of the reference pins fits a register" }
lassign $best worst rows boxes
if {$worst > 0.6} { error "reference_region: the reference input registers would fill [format %.0f [expr {100 * $worst}]]% of their boxes" }

# Keep the pin face's keep-out below the regions
# The placer finds no free rows for a region under a soft blockage, so cap_ref's keep-out now ends where the
# regions begin; the registers take the top of the face, in front of the macro's address and control pins.
set region_bottom [lindex $boxes 0 1]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] || [um [$box xMin]] > $macro_west || [um [$box xMax]] < [lindex $boxes 0 0] || [um [$box yMax]] <= $region_bottom} continue
  set corners [list [$box xMin] [$box yMin] [$box xMax] [expr {round($region_bottom * $::dbu)}]]
  odb::dbBlockage_destroy $blockage
  [odb::dbBlockage_create $block {*}$corners] setSoft
  puts "reference_region: the keep-out in front of $::plan_reference_macro now ends at y [format %.2f $region_bottom]"
}

# Create a region for each group
set index 0
foreach group $groups box $boxes {
  set members {}
  foreach pin $group {
    set registers [first_registers [[lindex $pin 2] getNet] 0]
    if {![llength $registers]} { error "reference_region: [[lindex $pin 2] getName] reaches no register" }
    lappend members {*}$registers
  }
  set region [odb::dbRegion_create $block "reference_inputs_$index"]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  set cluster [odb::dbGroup_create $region "reference_inputs_$index"]
  foreach member $members { $cluster addInst $member }
  puts "reference_region: [llength $members] registers of [[lindex $group 0 2] getName] to [[lindex $group end 2] getName] in\
    ([format %.2f $x0], [format %.2f $y0]) to ([format %.2f $x1], [format %.2f $y1]) um, [format %.0f [expr {100.0 * [llength $members] * $register_area / (($x1 - $x0) * ($y1 - $y0))}]]% full"
  incr index
}
