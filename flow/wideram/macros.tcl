# SRAM placement of the wide-memory floorplan

# The flow sources this file inside a procedure, so shared values live in the global namespace.
source [file join $::env(PROJECT_DIR) flow wideram plan.tcl]
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_west [expr {[$core xMin] / double($::dbu)}]
set ::core_south [expr {[$core yMin] / double($::dbu)}]
set ::core_east [expr {[$core xMax] / double($::dbu)}]
set ::core_north [expr {[$core yMax] / double($::dbu)}]
# The macros' M4 pins lie on the M4 tracks when a macro's y is a whole number of M4 pitches.
set ::pin_pitch [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / double($::dbu)}]
set ::site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($::dbu)}]
puts "macros: core [format %.2f [expr {$::core_east - $::core_west}]] x [format %.2f [expr {$::core_north - $::core_south}]] um"

# Find the wrappers' macros
# Each SRAM wrapper holds one macro named u_macro. The plan names every wrapper once.
set planned {}
foreach item [concat $::plan_north $::plan_south] {
  if {[lindex $item 0] eq "column"} { lappend planned {*}[lindex $item 1] }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {^(u_[a-z_]+[0-9]*)[./]u_macro$} $name -> wrapper] || $wrapper ni $planned} {
    error "macros: $name is no SRAM of the plan"
  }
  set ::macro($wrapper) $inst
}
foreach wrapper $planned {
  if {![info exists ::macro($wrapper)]} { error "macros: the netlist has no $wrapper" }
}

proc width_of {wrapper} {
  return [expr {[[$::macro($wrapper) getMaster] getWidth] / double($::dbu)}]
}
proc height_of {wrapper} {
  return [expr {[[$::macro($wrapper) getMaster] getHeight] / double($::dbu)}]
}

proc place_tier {tier side} {
  # Measure the columns and channel shares
  set fixed_width 0.0
  set share_total 0.0
  set tier_height 0.0
  set last_column ""
  foreach item $tier {
    lassign $item kind what
    switch $kind {
      channel { set share_total [expr {$share_total + $what}] }
      gap { set fixed_width [expr {$fixed_width + $what}] }
      column {
        set fixed_width [expr {$fixed_width + [width_of [lindex $what 0]]}]
        set depth [expr {$::plan_column_gap * ([llength $what] - 1)}]
        foreach wrapper $what {
          set depth [expr {$depth + [height_of $wrapper]}]
        }
        set tier_height [expr {max($tier_height, $depth)}]
        set last_column $item
      }
    }
  }

  # Share the free width among the channels
  set scale [expr {($::core_east - $::core_west - $fixed_width) / $share_total}]
  if {$scale <= 0} { error "macros: the $side tier has no room for logic" }
  puts "macros: $side tier [format %.2f $tier_height] um high, channels at [format %.3f $scale] of their shares"

  # Place the columns from west to east on the site grid, the last one flush with the east edge
  set x $::core_west
  foreach item $tier {
    lassign $item kind what orientation where
    if {$kind eq "channel"} {
      puts "macros: $side channel \"$orientation\" from x [format %.2f $x], [format %.2f [expr {$what * $scale}]] um wide"
      set x [expr {$x + $what * $scale}]
      continue
    }
    if {$kind eq "gap"} {
      set x [expr {$x + $what}]
      continue
    }
    set width [width_of [lindex $what 0]]
    if {$item eq $last_column} {
      set x [expr {$::core_east - $width}]
    } else {
      set x [expr {$::core_west + round(($x - $::core_west) / $::site_width) * $::site_width}]
    }
    set offset [expr {$where eq "inner" ? $tier_height - [height_of [lindex $what 0]] : 0.0}]
    foreach wrapper $what {
      set height [height_of $wrapper]
      if {$side eq "south"} {
        set y [expr {ceil(($::core_south + $offset) / $::pin_pitch) * $::pin_pitch}]
      } else {
        set y [expr {floor(($::core_north - $offset - $height) / $::pin_pitch) * $::pin_pitch}]
      }
      place_macro -macro_name [$::macro($wrapper) getName] -location [list $x $y] -orientation $orientation -exact
      puts "macros: $wrapper at ([format %.2f $x], [format %.2f $y]) $orientation"
      set offset [expr {$offset + $height + $::plan_column_gap}]
    }
    set x [expr {$x + $width}]
  }
}

place_tier $::plan_north north
place_tier $::plan_south south

# Fix the macros
foreach wrapper $planned {
  $::macro($wrapper) setPlacementStatus FIRM
}

# Keep general logic off the pin faces
# A soft blockage in front of each pin face leaves room for the hold buffers that repair adds at the macro's
# inputs: five buffers an input at 70% density, beyond the halo that tapcell cuts.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($::dbu * $::dbu)}]
set halo $::env(MACRO_ROWS_HALO_X)
foreach wrapper $planned {
  set inst $::macro($wrapper)
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
  }
  set box [$inst getBBox]
  set height [expr {[$box dy] / double($::dbu)}]
  set depth [expr {5 * $inputs * $buffer_area / $height / 0.7}]
  set depth_dbu [expr {round(($halo + $depth) * $::dbu)}]
  set halo_dbu [expr {round($halo * $::dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $depth_dbu}] [$box yMin] [expr {[$box xMin] - $halo_dbu}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMax] + $halo_dbu}] [$box yMin] [expr {[$box xMax] + $depth_dbu}] [$box yMax]]
  }
  $blockage setSoft
  puts "macros: $wrapper pin face kept clear for [format %.2f $depth] um, $inputs inputs"
}
