# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock estimate is about 2.7 times M5's resistance, and the tree is routed on M5 and M6.
set_wire_rc -clock -layer M5

# Rules for the clock wires
# ASAP7's width tables allow no double width on M5 and M6: the next widths above the minimum are 0.12 um on M5
# and 0.16 um on M6, which need 0.072 um of spacing. The trunk and branches take those widths, and the leaf nets,
# which reach thousands of pins, keep the minimum width at double spacing.
create_ndr -name clock_wide -width {M5 0.12 M6 0.16} -spacing {M5 0.072 M6 0.072}
create_ndr -name clock_spaced -spacing {M5:M6 *2}

# Take the SRAM clock pins off the clock
# The tree builder would put the macros on a tree of their own, clocked apart from their registers.
# Each pin is hung on its registers' leaf net once the tree is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "cts_prepare: [$inst getName]/clk is not connected" }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
if {[llength $::sram_clock_pins] != 15} { error "cts_prepare: [llength $::sram_clock_pins] SRAM clock pins, not 15" }
puts "cts_prepare: 15 SRAM clock pins taken off [lsort -unique [lmap pin $::sram_clock_pins { lindex $pin 1 }]]"
