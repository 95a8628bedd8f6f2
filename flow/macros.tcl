# SRAM placement

# The flow sources this file inside a procedure, so shared values live in the global namespace.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_west [expr {[$core xMin] / double($::dbu)}]
set ::core_south [expr {[$core yMin] / double($::dbu)}]
set ::core_east [expr {[$core xMax] / double($::dbu)}]
set ::core_north [expr {[$core yMax] / double($::dbu)}]
# The macros' M4 pins lie on the M4 tracks when a macro's y is a whole number of M4 pitches.
set ::pin_pitch [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / double($::dbu)}]
puts "macros: core [format %.2f [expr {$::core_east - $::core_west}]] x [format %.2f [expr {$::core_north - $::core_south}]] um"

# Find the wrappers' macros
# Each SRAM wrapper holds one macro named u_macro, of the master that its contents need.
set expected {
  u_cap_obs0 fakeram_256x64 u_cap_obs1 fakeram_256x64 u_cap_obs2 fakeram_256x64 u_cap_obs3 fakeram_256x64
  u_cap_ref0 fakeram_256x64 u_cap_ref1 fakeram_256x64 u_cap_ref2 fakeram_256x64 u_cap_ref3 fakeram_256x64
  u_spec_ref0 fakeram7_256x34 u_spec_ref1 fakeram7_256x34 u_spec_obs0 fakeram7_256x34 u_spec_obs1 fakeram7_256x34
  u_corr_pow fakeram_256x128 u_corr_ref fakeram_256x128 u_weight fakeram_256x64
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {^(u_[a-z_]+[0-9]*)[./]u_macro$} $name -> wrapper] || ![dict exists $expected $wrapper]} {
    error "macros: $name is no SRAM of the floorplan"
  }
  if {[[$inst getMaster] getName] ne [dict get $expected $wrapper]} {
    error "macros: $name is a [[$inst getMaster] getName], not a [dict get $expected $wrapper]"
  }
  set ::macro($wrapper) $inst
}
foreach wrapper [dict keys $expected] {
  if {![info exists ::macro($wrapper)]} { error "macros: the netlist has no $wrapper" }
}

proc width_of {wrapper} {
  return [expr {[[$::macro($wrapper) getMaster] getWidth] / double($::dbu)}]
}
proc height_of {wrapper} {
  return [expr {[[$::macro($wrapper) getMaster] getHeight] / double($::dbu)}]
}

# Tiers and columns
# A fakeram has its pins on its west edge in R0, so a column is R0 where its logic lies to the west and MY where it lies to the east.
# Each tier runs from the west edge to the east edge as columns of macros and channels of logic.
# A channel's number is its width in the plan's 147.5 um core; the free width of the real core is shared out in these proportions.
# Within a column the first macro lies on the tier's outer edge and the next one 2 um inside it.
set ::column_gap 2.0
set north_tier {
  {column {u_cap_obs3 u_cap_obs2} MY}
  {channel 13.3 "observation capture"}
  {column {u_spec_ref1 u_spec_ref0} MY}
  {channel 41.0 "FFT engine"}
  {column {u_spec_obs1 u_spec_obs0} R0}
  {channel 7.0 "spare"}
  {column {u_cap_ref3 u_cap_ref2} MY}
  {channel 18.1 "reference capture"}
  {column {u_cap_ref1 u_cap_ref0} R0}
}
set south_tier {
  {column {u_cap_obs0 u_cap_obs1} MY}
  {channel 13.3 "observation capture"}
  {column {u_weight} MY inner}
  {channel 37.3 "solver"}
  {column {u_corr_ref} MY}
  {channel 30.1 "cross-spectrum accumulator"}
  {column {u_corr_pow} R0}
}

proc place_tier {tier side} {
  # Measure the columns and the plan's channels
  set macro_width 0.0
  set plan_width 0.0
  set tier_height 0.0
  foreach item $tier {
    lassign $item kind what
    if {$kind eq "channel"} {
      set plan_width [expr {$plan_width + $what}]
      continue
    }
    set macro_width [expr {$macro_width + [width_of [lindex $what 0]]}]
    set depth [expr {$::column_gap * ([llength $what] - 1)}]
    foreach wrapper $what {
      set depth [expr {$depth + [height_of $wrapper]}]
    }
    set tier_height [expr {max($tier_height, $depth)}]
  }

  # Share the free width among the channels
  set scale [expr {($::core_east - $::core_west - $macro_width) / $plan_width}]
  if {$scale <= 0} { error "macros: the $side tier has no room for logic" }

  # Place the columns from west to east
  set x $::core_west
  foreach item $tier {
    lassign $item kind what orientation where
    if {$kind eq "channel"} {
      set x [expr {$x + $what * $scale}]
      continue
    }
    # An inner column hangs from the tier's inner edge, next to the stream band.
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
      set offset [expr {$offset + $height + $::column_gap}]
    }
    set x [expr {$x + [width_of [lindex $what 0]]}]
  }
}

place_tier $north_tier north
place_tier $south_tier south

# Fix the macros
foreach wrapper [dict keys $expected] {
  $::macro($wrapper) setPlacementStatus FIRM
}

# Keep general logic off the pin faces
# Soft blockages in front of each pin face keep the placer's other cells away, and leave the room to the hold buffers of the macro's inputs, which repair adds later.
# Their depth holds five buffers for each input at 70% density, beyond the halo that tapcell cuts.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($::dbu * $::dbu)}]
set halo $::env(MACRO_ROWS_HALO_X)
foreach wrapper [dict keys $expected] {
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
  puts "macros: $wrapper pin face kept clear for [format %.2f $depth] um"
}
