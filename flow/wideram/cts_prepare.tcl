# Clock tree preparation with the eight RAM clock gates

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Rules for the clock wires
# The same rules as release 1.4's: the next legal widths for the trunk and branches, double spacing for leaves.
create_ndr -name clock_wide -width {M5 0.12 M6 0.16} -spacing {M5 0.072 M6 0.072}
create_ndr -name clock_spaced -spacing {M5:M6 *2}

# Make each RAM clock gate a sink of the tree
# The gates stay on clk, so that the tree builder counts each gate's clock pin among the loads of the leaf that
# it joins; release 1.5 hung them on the tree afterwards, where their load slowed the nets that took them. The
# macros' clock pins come off the gates' outputs until the tree is built, or the builder would give each macro
# a tree of its own. Each gate becomes an ICGx8DC, whose delay and slew into the macro's clock pin are those of
# release 1.4's BUFx12f, and stands beside that pin, so that the builder reaches it where it will stay.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
if {$gate_master eq "NULL"} { error "cts_prepare: the library has no ICGx8DC_ASAP7_75t_SL" }
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} { error "cts_prepare: [$inst getName]/clk is not connected" }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts_prepare: [$inst getName]/clk is not driven by a clock gate"
  }
  if {[[$gate findITerm CLK] getNet] eq "NULL"} { error "cts_prepare: [$gate getName]/CLK is not connected" }
  $gate swapMaster $gate_master
  set box [$clock_pin getBBox]
  $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $gate setPlacementStatus PLACED
  lappend ::sram_clock_gates [list [$inst getName] [$gate getName] [$net getName]]
  $clock_pin disconnect
}
if {[llength $::sram_clock_gates] != 8} { error "cts_prepare: [llength $::sram_clock_gates] RAM clock gates, not 8" }
puts "cts_prepare: 8 RAM clock gates left on the clock as sinks, beside their macros' clock pins"
