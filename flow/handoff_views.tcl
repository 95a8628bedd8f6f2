# Hand-off netlist and abstract

read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# Write the netlist
# Tap, fill and decap cells have no function and are left out.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(STAGE_NETLIST)
puts "handoff_views: netlist $::env(STAGE_NETLIST)"

# Turn the M8 straps into supply pins
# The abstract blocks each layer that holds any shape over the whole die. This session, which is never saved,
# takes the M8 and M9 supply shapes and their vias out of the special wiring and adds the M8 straps to the
# supply pins beside the M9 straps, so that the top sees pins on M8 and M9 and obstruction on M1 to M7 only.
set upper_layers {M8 M9}
foreach supply {VDD VSS} {
  set bpin [lindex [[$block findBTerm $supply] getBPins] 0]
  set pin_shapes 0
  set removed 0
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [lmap shape [$via getBoxes] {[$shape getTechLayer] getName}]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      set upper 0
      foreach layer $layers {
        if {$layer in $upper_layers} { set upper 1 }
      }
      if {!$upper} continue
      if {$layers eq "M8"} {
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr pin_shapes
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  if {!$pin_shapes} { error "handoff_views: $supply has no M8 strap" }
  puts "handoff_views: $supply gets $pin_shapes M8 pin shapes; $removed M8 and M9 shapes leave the special wiring"
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $::env(STAGE_LEF)
puts "handoff_views: abstract $::env(STAGE_LEF)"
