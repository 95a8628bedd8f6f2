# Clock tree completion and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang each SRAM on its registers' tree
# A wrapper's registers sit in front of its macro's pins. The macro gets a buffer of its own, driven from the
# same net as the leaf buffer of those registers that lies nearest, so that the macro is clocked with the
# registers that it talks to. The macro's clock pin loads 25 fF, so its buffer is a BUFx12f: driven from the
# leaf net itself the macros came about 30 ps late, and behind a buffer of the leaf's own size about 20 ps.
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
foreach entry $::sram_clock_pins {
  lassign $entry name root
  set inst [$block findInst $name]
  set wrapper [regsub {[./]u_macro$} $name {}]
  lassign [centre [[$inst findITerm clk] getBBox]] pin_x pin_y
  set leaf ""
  set best_distance 0
  foreach other [$block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]]} continue
    if {![string match "$wrapper.*" [$other getName]]} continue
    foreach iterm [[[$other findITerm CLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [centre [[$iterm getInst] getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$leaf eq "" || $distance < $best_distance} {
        set leaf [$iterm getInst]
        set best_distance $distance
      }
    }
  }
  if {$leaf eq ""} { error "cts_finish: no register of $wrapper is on a clock tree" }
  if {![string match BUF* [[$leaf getMaster] getName]]} { error "cts_finish: the leaf of $wrapper is driven by a [[$leaf getMaster] getName]" }

  # Add the macro's buffer beside its clock pin
  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$wrapper"]
  set net [odb::dbNet_create $block "clknet_sram_$wrapper"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts_finish: $name/clk on its own buffer, driven like [$leaf getName] [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}
global_connect
detailed_placement

# Give the clock nets their rules
# Nets that reach registers or SRAMs are leaves; the rest are the trunk and branches.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([string match SDFH* [[[$iterm getInst] getMaster] getName]] || [[[$iterm getInst] getMaster] isBlock])} {
      set leaf 1
      break
    }
  }
  assign_ndr -ndr [expr {$leaf ? "clock_spaced" : "clock_wide"}] -net [$net getName]
  incr rules([expr {$leaf ? "leaf" : "trunk"}])
}
puts "cts_finish: $rules(trunk) trunk and branch nets take clock_wide, $rules(leaf) leaf nets clock_spaced"

# Time the built tree
# The constraints are read again so that the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -corner slow -digits 1
report_clock_latency -corner slow -digits 1

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
