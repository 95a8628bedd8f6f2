# Clock tree completion with RAM clock gates, and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang each RAM clock gate on its registers' tree
# A wrapper's registers sit in front of its macro's pins. The gate takes the place of release 1.4's SRAM buffer:
# it is driven from the same net as the leaf buffer of those registers that lies nearest and placed beside the
# macro's clock pin, so that the macro is clocked with the registers that it talks to. The RTL names the kit's
# smallest gate, which would drive the pin's 25 fF at about 80 ps of slew, so the gate becomes an ICGx8DC, whose
# delay and slew into that load are close to those of the BUFx12f that it replaces.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
if {$gate_master eq "NULL"} { error "cts_finish: the library has no ICGx8DC_ASAP7_75t_SL" }
foreach entry $::sram_clock_gates {
  lassign $entry name gate_name
  set inst [$block findInst $name]
  set gate [$block findInst $gate_name]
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

  # Size the gate, connect it and move it beside the macro's clock pin
  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect [[$leaf findITerm A] getNet]
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  puts "cts_finish: $gate_name in front of $name/clk, driven like [$leaf getName] [format %.1f [expr {$best_distance / double($dbu)}]] um away"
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
