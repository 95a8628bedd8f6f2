# Placed density by region of the compact plan

# Read the placed design and the plan
set failures {}
if {![file exists $::env(STAGE_DB)]} { error "density_plan: no placed database $::env(STAGE_DB)" }
read_db $::env(STAGE_DB)
source $::env(PLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_south [um [$core yMin]]
set core_east [um [$core xMax]]
set core_north [um [$core yMax]]

# Find the SRAMs by wrapper
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {^(u_[a-z_]+[0-9]*)[./]u_macro$} [$inst getName] -> wrapper]} {
    set box [$inst getBBox]
    dict set boxes $wrapper [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
puts "density_plan: [dict size $boxes] SRAMs in $::env(STAGE_DB)"

# Regions of each tier
# A tier is as tall as its deepest column. A channel spans the tier between the columns on either side, and the
# rows that an inner column leaves at the tier's outer edge form a region of their own.
set regions {}
foreach {side tier} [list north $::plan_north south $::plan_south] {
  set tier_height 0.0
  foreach item $tier {
    lassign $item kind what
    if {$kind ne "column"} continue
    set depth [expr {$::plan_column_gap * ([llength $what] - 1)}]
    foreach wrapper $what {
      if {![dict exists $boxes $wrapper]} {
        lappend failures "the plan's $wrapper has no macro in the database"
        continue
      }
      lassign [dict get $boxes $wrapper] x0 y0 x1 y1
      set depth [expr {$depth + $y1 - $y0}]
    }
    set tier_height [expr {max($tier_height, $depth)}]
  }
  if {$side eq "north"} {
    set bottom [expr {$core_north - $tier_height}]
    set top $core_north
    set north_floor $bottom
  } else {
    set bottom $core_south
    set top [expr {$core_south + $tier_height}]
    set south_ceiling $top
  }
  set west $core_west
  set channel ""
  foreach item $tier {
    lassign $item kind what label where
    if {$kind eq "channel"} {
      set channel $label
      continue
    }
    if {$kind ne "column"} continue
    set first [lindex $what 0]
    if {![dict exists $boxes $first]} {
      if {$channel ne ""} { lappend failures "channel $channel has no macro column to its east" }
      set channel ""
      continue
    }
    lassign [dict get $boxes $first] x0 y0 x1 y1
    if {$channel ne ""} {
      lappend regions "$channel channel" [list $west $bottom $x0 $top]
      set channel ""
    }
    if {$where eq "inner"} {
      set column_bottom [tcl::mathfunc::min {*}[lmap wrapper $what { lindex [dict get $boxes $wrapper] 1 }]]
      set column_top [tcl::mathfunc::max {*}[lmap wrapper $what { lindex [dict get $boxes $wrapper] 3 }]]
      if {$side eq "south"} {
        lappend regions "under [string range $first 2 end]" [list $x0 $core_south $x1 $column_bottom]
      } else {
        lappend regions "over [string range $first 2 end]" [list $x0 $column_top $x1 $core_north]
      }
    }
    set west $x1
  }
  if {$channel ne ""} { lappend regions "$channel channel" [list $west $bottom $core_east $top] }
}
if {[info exists north_floor] && [info exists south_ceiling]} {
  lappend regions "stream band" [list $core_west $south_ceiling $core_east $north_floor]
}

# Require a region for every channel and the band
foreach tier [list $::plan_north $::plan_south] {
  foreach item $tier {
    lassign $item kind what label
    if {$kind eq "channel" && ![dict exists $regions "$label channel"]} { lappend failures "channel $label has no region" }
  }
}
if {![dict exists $regions "stream band"]} { lappend failures "the stream band has no region" }

# Area of rows and of placed cells in each region
# Fill, decap and tap cells are left out, as in the floorplan check.
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}
set row_area [dict map {name box} $regions { expr 0.0 }]
set cell_area $row_area
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  dict for {name box} $regions { dict set row_area $name [expr {[dict get $row_area $name] + [overlap $row_box $box]}] }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] ne "CORE" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  set cell_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  dict for {name box} $regions {
    set area [overlap $cell_box $box]
    if {$area > 0} { dict set cell_area $name [expr {[dict get $cell_area $name] + $area}] }
  }
}
dict for {name area} $row_area {
  if {$area <= 0} { lappend failures "region $name has no rows" }
}

# Stop on a missing region
if {[llength $failures]} {
  foreach text $failures { puts "density_plan: FAIL $text" }
  error "density_plan: [llength $failures] regions or macros missing"
}

# Write the table
set report [open $::env(STAGE_REPORT) w]
puts $report "reports/density.txt of the placement stage uses release 1.1's regions and does not apply to the compact floorplan."
puts $report "Cell density by region of the compact plan after placement: cell area over the region's row area, plan limit [dict get $::plan_density placed]%"
puts $report [format "%-36s %-28s %10s %10s %8s" region "box (um)" "cells um2" "rows um2" density]
dict for {name box} $regions {
  set density [expr {100.0 * [dict get $cell_area $name] / [dict get $row_area $name]}]
  puts $report [format "%-36s %-28s %10.0f %10.0f %7.1f%%" $name [format "%.1f %.1f %.1f %.1f" {*}$box] \
    [dict get $cell_area $name] [dict get $row_area $name] $density]
}
close $report
puts "density_plan: [dict size $regions] regions written to $::env(STAGE_REPORT)"
