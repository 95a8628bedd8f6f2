# Post-route repair of setup and hold

set reports $::env(STAGE_REPORTS)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
file mkdir $reports
set log [open $reports/eco_changes.txt w]
proc note {text} {
  puts $::log $text
  puts "eco: $text"
}

# Read both corners, the routed layout and its extracted wires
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

# Time both modes in one pass
# The flow's constraints leave scan_en and test_mode free, so they hold the functional paths and the shift paths alike.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# Judge the layout against the margins
proc worst {} {
  list [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]
}
lassign [worst] setup_before hold_slow_before hold_fast_before
set hold_before [expr {min($hold_slow_before, $hold_fast_before)}]
note "margins: setup $setup_margin ps at SS, hold $hold_margin ps at SS and FF"
note "before: setup [format %.2f $setup_before] ps at SS, hold [format %.2f $hold_slow_before] ps at SS and [format %.2f $hold_fast_before] ps at FF"
set repair_setup [expr {$setup_before < $setup_margin}]
set repair_hold [expr {$hold_before < $hold_margin}]
if {!$repair_setup && !$repair_hold} {
  note "changed: nothing, every endpoint meets the margins"
  close $log
  set flag [open $reports/eco_changed w]
  puts $flag 0
  close $flag
  exit
}

# Record the cells and their places
set block [ord::get_db_block]
proc cell_table {} {
  set table {}
  foreach inst [$::block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $table
}
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set fill_masters [$master getName] 1
  }
}
set fill_masters [dict keys $fill_masters]
remove_fillers
set cells_before [cell_table]

# Repair on the routed layout, with the cells that the flow bars kept out
set_dont_use $::env(STAGE_DONT_USE)
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental
if {$repair_setup} {
  repair_timing -setup -setup_margin $setup_margin -verbose
}
if {$repair_hold} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# Legalize, with the start cells locked where the stage must keep their places
# A locked cell that the repair resized is freed, since it may no longer fit.
set lock_cells [expr {[info exists ::env(ECO_LOCK_CELLS)] && $::env(ECO_LOCK_CELLS) eq "1"}]
set lock_status {}
if {$lock_cells} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      dict set lock_status $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  note "locked [dict size $lock_status] start cells around legalization"
}
detailed_placement
if {$lock_cells} {
  dict for {name status} $lock_status {
    [$block findInst $name] setPlacementStatus $status
  }
}
check_placement -verbose

# Find what changed
set cells_after [cell_table]
set touched {}
set added 0
set resized 0
set moved 0
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name]} {
    note "added $name [lindex $entry 0]"
    incr added
    lappend touched $name
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $entry 0]} {
    note "resized $name [lindex [dict get $cells_before $name] 0] to [lindex $entry 0]"
    incr resized
    lappend touched $name
  } elseif {[dict get $cells_before $name] ne $entry} {
    incr moved
    lappend touched $name
  }
}
set removed 0
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name]} {
    note "removed $name [lindex $entry 0]"
    incr removed
  }
}
note "changed: $added cells added, $resized resized, $removed removed, $moved moved by legalization"

# Reroute the nets of the changed cells
set nets {}
foreach name $touched {
  foreach term [[$block findInst $name] getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
note "rerouted: $rerouted nets"
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  incr antenna_rounds
}

# Fill the gaps again and join the supplies
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $::env(STAGE_ECO_DB)
set flag [open $reports/eco_changed w]
puts $flag 1
close $flag
close $log
