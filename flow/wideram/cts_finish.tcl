# Clock tree completion with the eight RAM clock gates, and timing repair

set block [ord::get_db_block]

# Clock the macros again
foreach entry $::sram_clock_gates {
  lassign $entry name gate_name net_name
  [[$block findInst $name] findITerm clk] connect [$block findNet $net_name]
  [$block findNet $net_name] setSigType CLOCK
}

# Time the tree as the builder left it
# The constraints are read with the tree built, so that the port budgets count from the registers' mean clock
# arrival, and read again after the changes below.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival at the outputs of the leaf buffers that a branch net drives
proc leaf_arrival {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend arrivals [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Move each gate up one level
# On its leaf the gate would clock its macro one gate delay (about 33 ps at SS) after the registers beside it,
# which costs hold margin at every macro input. So each gate moves to the net that drives its leaf buffer, where
# the macro arrives with the registers, as in release 1.5. The tree builder sized that net without the gate, so
# a net takes at most gates_per_branch of them, and its driver is sized again below. A gate whose branch is full
# stays on its leaf. The macros with the most inputs go first, since a late macro costs margin at each input.
set gates_per_branch 3
set order {}
foreach entry $::sram_clock_gates {
  set inputs 0
  foreach mterm [[[$block findInst [lindex $entry 0]] getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
  }
  lappend order [list $inputs {*}$entry]
}
set taken {}
set before {}
foreach entry [lsort -integer -decreasing -index 0 [lsort -index 2 $order]] {
  lassign $entry inputs name gate_name
  set gate [$block findInst $gate_name]
  set leaf_net [[$gate findITerm CLK] getNet]
  set leaf [driver_of $leaf_net]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    puts "cts_finish: $gate_name stays on [$leaf_net getName], which no tree buffer drives"
    continue
  }
  set branch [[$leaf findITerm A] getNet]
  if {[dict exists $taken [$branch getName]] && [llength [dict get $taken [$branch getName]]] >= $gates_per_branch} {
    puts "cts_finish: $gate_name stays on [$leaf_net getName]: [$branch getName] already takes [join [dict get $taken [$branch getName]] {, }]"
    continue
  }
  if {![dict exists $before [$branch getName]]} { dict set before [$branch getName] [leaf_arrival $branch] }
  dict lappend taken [$branch getName] $gate_name
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $branch
  puts "cts_finish: $gate_name moves from [$leaf_net getName] to [$branch getName], the input of [$leaf getName]"
}

# Size each branch's driver for its gates
# Each gate loads its branch with about 6 fF of clock pin, which slowed a BUFx4f's leaves by 31 ps in release 1.5.
# The driver takes the size of the tree's buffer list that brings its leaves' mean arrival closest to where the
# builder left it.
estimate_parasitics -placement
set sizes [lmap name {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f} { [ord::get_db] findMaster ${name}_ASAP7_75t_SL }]
dict for {branch_name target} $before {
  set branch [$block findNet $branch_name]
  set driver [driver_of $branch]
  set start [[$driver getMaster] getName]
  if {[lsearch [lmap master $sizes { $master getName }] $start] < 0} {
    puts "cts_finish: $branch_name is driven by $start, which is not a tree buffer, and keeps it"
    continue
  }
  set loaded [leaf_arrival $branch]
  set best ""
  foreach master $sizes {
    $driver swapMaster $master
    set error [expr {abs([leaf_arrival $branch] - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $master] }
  }
  $driver swapMaster [lindex $best 1]
  puts [format "cts_finish: %s leaves at %.1f ps as built, %.1f ps with %s, %.1f ps with the driver %s instead of %s" $branch_name \
    $target $loaded [join [dict get $taken $branch_name] { and }] [leaf_arrival $branch] [[lindex $best 1] getName] $start]
}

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

# Time the changed tree
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -corner slow -digits 1
report_clock_latency -corner slow -digits 1

# Report the net of each gate
# A driver slow to switch under the gates that it takes shows here first.
foreach entry [lsort -index 1 $::sram_clock_gates] {
  lassign $entry name gate_name
  set gate [$block findInst $gate_name]
  set net [[$gate findITerm CLK] getNet]
  set driver [driver_of $net]
  set gates [llength [lmap iterm [$net getITerms] { expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? 1 : [continue]} }]]
  set output [get_pins [$driver getName]/Y]
  set delay [expr {[get_property $output arrival_max_rise] - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
  puts [format "cts_finish: %-36s on %-24s %d pins, %d gates, driver %s %.1f ps, slew %.1f ps, macro at %.1f ps" $gate_name [$net getName] \
    [llength [$net getITerms]] $gates [[$driver getMaster] getName] $delay [get_property $output slew_max] \
    [get_property [get_pins $name/clk] arrival_max_rise]]
}

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
