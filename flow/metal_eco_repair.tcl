# Metal-only timing repair

set reports $::env(STAGE_REPORTS)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
file mkdir $reports
set log [open $reports/metal_eco_repair.txt w]
proc note {text} {
  puts $::log $text
  flush $::log
  puts "metal_eco_repair: $text"
}

# Read both corners, the patched layout and its extracted wires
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
set units [$block getDbUnitsPerMicron]

# Judge the layout against the margins
# A metal-only change can't size, move or add a cell, so its only remedies are rewiring and the spare
# buffers and inverters that are still unused. A setup miss stops the stage, since no spare makes a path
# faster here. A hold miss takes an unused spare buffer in front of the failing pin.
set setup [worst_slack -max -corner slow]
set hold_slow [worst_slack -min -corner slow]
set hold_fast [worst_slack -min -corner fast]
note "margins: setup $setup_margin ps at SS, hold $hold_margin ps at SS and FF"
note "before: setup [format %.2f $setup] ps at SS, hold [format %.2f $hold_slow] ps at SS and [format %.2f $hold_fast] ps at FF"
if {$setup < $setup_margin} {
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 20] {
    note "setup [format %.2f [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]]"
  }
  close $log
  error "metal_eco_repair: setup misses the margin, and a metal-only change has no remedy for it"
}
set failing {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set failing [get_full_name $pin] [get_property $path slack]
  }
}
if {[dict size $failing] == 0} {
  note "changed: nothing, every endpoint meets the margins"
  close $log
  set flag [open $reports/metal_eco_changed w]
  puts $flag 0
  close $flag
  exit
}

# Find the unused spare buffers: those whose input is still on their group's tie net
set free_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUFx4f_* [[$inst getMaster] getName]]} continue
  set input [$inst findITerm A]
  set net [$input getNet]
  if {$net eq "NULL" || [[$inst findITerm Y] getNet] ne "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
  }
  if {$driver ne "" && [string match TIELO* [$driver getName]]} { lappend free_buffers $inst }
}
note "spare buffers unused: [llength $free_buffers]"

# Put the nearest unused spare buffer in front of each failing pin
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
global_route -start_incremental
set touched {}
dict for {name slack} $failing {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} { error "metal_eco_repair: no pin $name" }
  lassign [centre [$iterm getInst]] x y
  set best ""
  set best_distance 0
  foreach inst $free_buffers {
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "metal_eco_repair: no unused spare buffer is left for $name" }
  set free_buffers [lsearch -all -inline -not -exact $free_buffers $best]
  set net [$iterm getNet]
  set tie [[$best findITerm A] getNet]
  set delayed [odb::dbNet_create $block "eco_hold_[$best getName]"]
  $best setDoNotTouch 0
  [$best findITerm A] disconnect
  [$best findITerm A] connect $net
  [$best findITerm Y] connect $delayed
  $iterm disconnect
  $iterm connect $delayed
  foreach changed [list $net $tie $delayed] { dict set touched [$changed getName] $changed }
  note "hold [format %.2f $slack] ps at $name: [$best getName] [format %.1f [expr {double($best_distance) / $units}]] um away"
}

# Reroute the touched nets
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "rerouted [dict size $touched] nets"
global_route -end_incremental
detailed_route -output_drc $reports/metal_eco_repair_drc.rpt -verbose 1
write_db $::env(STAGE_ECO_DB)
set flag [open $reports/metal_eco_changed w]
puts $flag 1
close $flag
close $log
