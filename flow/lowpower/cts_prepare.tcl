# Clock tree preparation with RAM clock gates

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Rules for the clock wires
# The same rules as release 1.4's: the next legal widths for the trunk and branches, double spacing for leaves.
create_ndr -name clock_wide -width {M5 0.12 M6 0.16} -spacing {M5 0.072 M6 0.072}
create_ndr -name clock_spaced -spacing {M5:M6 *2}

# Take the RAM clock gates off the clock
# Left on, the tree builder would hang each gate and its macro on a branch of their own, apart from the
# wrapper's registers. Each gate is hung on its registers' tree once it is built.
set ::sram_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} { error "cts_prepare: [$inst getName]/clk is not connected" }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts_prepare: [$inst getName]/clk is not driven by a clock gate"
  }
  set clock_pin [$gate findITerm CLK]
  set root [$clock_pin getNet]
  if {$root eq "NULL"} { error "cts_prepare: [$gate getName]/CLK is not connected" }
  lappend ::sram_clock_gates [list [$inst getName] [$gate getName] [$root getName]]
  $clock_pin disconnect
}
if {[llength $::sram_clock_gates] != 15} { error "cts_prepare: [llength $::sram_clock_gates] RAM clock gates, not 15" }
puts "cts_prepare: 15 RAM clock gates taken off [lsort -unique [lmap entry $::sram_clock_gates { lindex $entry 2 }]]"
