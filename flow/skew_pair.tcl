# Clock paths of the latest and the earliest clock sink

# Check the inputs
set corner [expr {[info exists ::env(STAGE_CORNER)] ? $::env(STAGE_CORNER) : "slow"}]
foreach name {STAGE_DB STAGE_SDC STAGE_SPEF STAGE_REPORTS STAGE_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "skew_pair: $name is not set" }
}
foreach file [concat $::env(STAGE_DB) $::env(STAGE_SDC) $::env(STAGE_SPEF) $::env(STAGE_LIBS)] {
  if {![file isfile $file]} { error "skew_pair: $file is missing" }
}
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# Read the layout with its extracted parasitics
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
read_spef $::env(STAGE_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set out [open $reports/skew_pair_$corner.txt w]
proc say {text} {
  puts $::out $text
  puts "skew_pair: $text"
}
proc late {pin} { return [get_property [get_pins $pin] arrival_max_rise] }
proc known {value} { return [expr {[string is double -strict $value] && ![string match -nocase *inf* $value]}] }

# Find the sinks as the clock report counts them
# Sinks are the flops and the SRAM clock pins of clk, ranked by the late arrival of the rising edge.
set sinks {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set master [get_property [get_property $pin instance] ref_name]
  if {![string match fakeram* $master] && ![string match SDFH* $master]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![known $arrival]} { error "skew_pair: [get_full_name $pin] has no clock arrival" }
  lappend sinks [list $arrival [get_full_name $pin]]
}
if {![llength $sinks]} { error "skew_pair: clk reaches no flop or SRAM clock pin" }
set sinks [lsort -real -index 0 $sinks]
lassign [lindex $sinks end] latest_arrival latest_pin
lassign [lindex $sinks 0] earliest_arrival earliest_pin

# Find the cells hung after the tree
# The clock tree hook hangs a cell in front of each SRAM clock pin on a net of the built tree: a RAM clock gate
# in release 1.5, an SRAM buffer in release 1.4. Such a cell drives the macro's clock pin alone.
set hung {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} { error "skew_pair: [$inst getName]/clk is not connected" }
  if {[llength [$net getITerms]] != 2} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set hung [[$iterm getInst] getName] [$inst getName] }
  }
}

# Read a net's capacitance from the timer
proc net_caps {name} {
  with_output_to_variable text { report_net -digits 2 $name }
  if {![regexp {Pin capacitance: *([0-9.]+)(?:-([0-9.]+))?} $text - low_cap high_cap] || ![regexp {Wire capacitance: *([0-9.]+)} $text - wire_cap]} {
    error "skew_pair: no capacitance in the report of net $name"
  }
  return [list [expr {$high_cap ne "" ? $high_cap : $low_cap}] $wire_cap]
}

# Describe the net that a cell drives
# Fanout, routed length, the capacitance that the timer sees and the cells hung on it after the tree.
proc net_facts {net} {
  set loads 0
  set hung_here {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[dict exists $::hung [[$iterm getInst] getName]]} { lappend hung_here [[$iterm getInst] getName] }
  }
  set length 0.0
  set wire [$net getWire]
  if {$wire ne "NULL"} { set length [expr {[$wire getLength] / $::dbu}] }
  return [concat $loads $length [net_caps [$net getName]] [list $hung_here]]
}

# Trace a sink's clock back to the clk port
# Each stage is the cell that drives the previous stage's clock input, with its input and output arrivals.
proc trace {sink_pin} {
  set inst_name [string map {\\ {}} [file dirname $sink_pin]]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "skew_pair: no instance $inst_name" }
  set iterm [$inst findITerm [file tail $sink_pin]]
  set stages {}
  while {[llength $stages] < 64} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "skew_pair: [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]]} { break }
      error "skew_pair: net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set inputs {}
    foreach other [$cell getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs $other }
    }
    if {[llength $inputs] > 1} {
      set inputs [lmap other $inputs { expr {[[$other getMTerm] getName] eq "CLK" ? $other : [continue]} }]
    }
    if {[llength $inputs] != 1} { error "skew_pair: no single clock input on [$cell getName]" }
    set in_pin [$cell getName]/[[[lindex $inputs 0] getMTerm] getName]
    set out_pin [$cell getName]/[[$driver getMTerm] getName]
    set x [expr {([[$cell getBBox] xMin] + [[$cell getBBox] xMax]) / 2.0 / $::dbu}]
    set y [expr {([[$cell getBBox] yMin] + [[$cell getBBox] yMax]) / 2.0 / $::dbu}]
    set stages [linsert $stages 0 [list [$cell getName] [[$cell getMaster] getName] $x $y \
      [late $in_pin] [late $out_pin] [get_property [get_pins $out_pin] slew_max_rise] [net_facts $net]]]
    set iterm [lindex $inputs 0]
    set inst $cell
  }
  if {[llength $stages] >= 64} { error "skew_pair: the clock of $sink_pin does not reach a port in 64 stages" }
  return $stages
}

set latest_path [trace $latest_pin]
set earliest_path [trace $earliest_pin]

# Find the common point
set common -1
foreach a $latest_path b $earliest_path {
  if {$a eq "" || $b eq "" || [lindex $a 0] ne [lindex $b 0]} break
  incr common
}

say "Clock paths of the latest and the earliest clk sink at the $corner corner, from [file tail $::env(STAGE_DB)] with [file tail $::env(STAGE_SPEF)]"
say "and [file tail $::env(STAGE_SDC)], written by flow/skew_pair.tcl. Sinks are the flops and the SRAM clock pins, as the clock report counts them."
say "Arrivals, cell delays, slews and net delays (output to the next input) are late values of the rising edge in ps,
derates included; a net's fanout, routed length and capacitance (pin at its upper bound plus wire) are those of the net the cell drives."
say ""
say [format "%d sinks; latest %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps" [llength $sinks] \
  $latest_arrival $latest_pin $earliest_arrival $earliest_pin [expr {$latest_arrival - $earliest_arrival}]]
if {$common < 0} {
  say "The two paths share no cell: they part at the clk port."
} else {
  say "The paths part after level $common, [lindex $latest_path $common 0] ([lindex $latest_path $common 1]), output at [format %.1f [lindex $latest_path $common 5]] ps."
}

# Report each path and its part after the common point
foreach {label path sink arrival} [list latest $latest_path $latest_pin $latest_arrival earliest $earliest_path $earliest_pin $earliest_arrival] {
  say ""
  say "$label sink $sink, [llength $path] stages from clk"
  set ins [concat [lrange [lmap stage $path { lindex $stage 4 }] 1 end] $arrival]
  set port_wire [lindex $path 0 4]
  say [format "  %-3s %-24s %-20s %13s %7s %7s %6s %6s %6s %4s %6s %6s %s" lvl "cell" "master" "at (um)" "in" "out" "cell" "slew" "net" "fo" "len um" "cap fF" "hung after the tree on its net"]
  say [format "  %-3s %-24s %-20s %13s %7s %7.1f %6s %6s %6.1f" - "clk port" - - - 0.0 - - $port_wire]
  set level 0
  set cells 0.0
  set wires 0.0
  set length 0.0
  foreach stage $path next_in $ins {
    lassign $stage name master x y in_late out_late slew facts
    lassign $facts loads wire_length pin_cap wire_cap gates
    set cap [expr {$pin_cap + $wire_cap}]
    set wire [expr {$next_in - $out_late}]
    if {$level > $common} {
      set cells [expr {$cells + $out_late - $in_late}]
    }
    if {$level >= $common} {
      set wires [expr {$wires + $wire}]
      set length [expr {$length + $wire_length}]
    }
    say [format "  %-3d %-24s %-20s %6.1f,%6.1f %7.1f %7.1f %6.1f %6.1f %6.1f %4d %6.1f %6.1f %s" $level $name [string map {_ASAP7_75t {}} $master] \
      $x $y $in_late $out_late [expr {$out_late - $in_late}] $slew $wire $loads $wire_length $cap [join $gates ", "]]
    incr level
  }
  say [format "  sink %-62s %7.1f (early %.1f)" $sink $arrival [get_property [get_pins $sink] arrival_min_rise]]
  say [format "  after the common point: %d stages, cells %.1f ps, nets %.1f ps (the common cell's output net included), routed length %.1f um" \
    [expr {[llength $path] - $common - 1}] $cells $wires $length]
}

if {![dict size $hung]} {
  say ""
  say "No SRAM clock pin is driven alone by a cell hung after the tree: the hung cells' table and the experiments are left out."
} else {
  # Report each cell hung after the tree
  # The net it hangs on, that net's driver with its delay and output slew, and the pins on the net.
  say ""
  say "[dict size $hung] cells hung after the tree, each on the net of a leaf buffer's input"
  say [format "  %-36s %-14s %5s %7s  %-24s %-12s %6s %6s %4s %5s %7s" "hung cell" "master" "in fF" "arrival" "net driver" "master" "cell" "slew" "fo" "hung" "pin fF"]
  set hung_nets {}
  foreach name [lsort [dict keys $hung]] {
    set cell [$block findInst $name]
    set input ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set input $iterm }
    }
    if {$input eq ""} { error "skew_pair: $name has no clock input" }
    set pin_name [[$input getMTerm] getName]
    set net [$input getNet]
    dict lappend hung_nets [$net getName] "$name/$pin_name"
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "skew_pair: the net of $name/$pin_name has no driver cell" }
    set driver_cell [[$driver getInst] getName]
    set driver_in ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set driver_in $driver_cell/[[$iterm getMTerm] getName] }
    }
    set driver_out $driver_cell/[[$driver getMTerm] getName]
    lassign [net_facts $net] loads - pin_cap - hung_here
    set lib_pin [lindex [get_lib_pins */[[$cell getMaster] getName]/$pin_name] 0]
    say [format "  %-36s %-14s %5.2f %7.1f  %-24s %-12s %6.1f %6.1f %4d %5d %7.1f" $name [string map {_ASAP7_75t_SL {}} [[$cell getMaster] getName]] \
      [get_property $lib_pin capacitance] [late $name/$pin_name] $driver_cell [string map {_ASAP7_75t_SL {}} [[[$driver getInst] getMaster] getName]] \
      [expr {[late $driver_out] - [late $driver_in]}] [get_property [get_pins $driver_out] slew_max_rise] $loads [llength $hung_here] $pin_cap]
  }

  # Time the flops again without the hung cells
  # An experiment in the timer alone, nothing is written: each hung cell's clock input comes off its net, so that
  # the nets load as the tree builder saw them, and the flops' arrivals are measured again. The SRAM clock pins
  # lose their clock and are left out of both counts.
  proc flop_spread {} {
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
      if {![string match SDFH* [get_property [get_property $pin instance] ref_name]]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {![known $arrival]} { error "skew_pair: [get_full_name $pin] has no clock arrival" }
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
    return [lsort -real -index 0 $arrivals]
  }
  proc spread_line {label arrivals} {
    lassign [lindex $arrivals end] last last_pin
    lassign [lindex $arrivals 0] first first_pin
    return [format "  %-26s %4d flops, latest %6.1f ps at %s, earliest %6.1f ps at %s, skew %5.1f ps" $label [llength $arrivals] \
      $last $last_pin $first $first_pin [expr {$last - $first}]]
  }
  set before [flop_spread]
  set pair_before [list [late $latest_pin] [late $earliest_pin]]
  dict for {net pins} $hung_nets {
    foreach pin $pins { disconnect_pin $net $pin }
  }
  set after [flop_spread]
  set pair_after [list [late $latest_pin] [late $earliest_pin]]

  # Time the flops again with the hung cells' drivers upsized
  # The same experiment with the hung cells on their nets again and each of those nets' drivers below BUFx12f made one.
  dict for {net pins} $hung_nets {
    foreach pin $pins { connect_pin $net $pin }
  }
  set again [flop_spread]
  if {[llength $again] != [llength $before] || abs([lindex $again end 0] - [lindex $before end 0]) > 0.05 || abs([lindex $again 0 0] - [lindex $before 0 0]) > 0.05} {
    error "skew_pair: the timer does not return to the built arrivals after the hung cells are connected again"
  }
  set drivers {}
  dict for {net pins} $hung_nets {
    foreach iterm [[$block findNet $net] getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [[$iterm getInst] getName] }
    }
  }
  foreach driver $drivers {
    if {[regexp {^BUFx([0-9]+)} [[[$block findInst $driver] getMaster] getName] - drive] && $drive < 12} { replace_cell $driver BUFx12f_ASAP7_75t_SL }
  }
  set upsized [flop_spread]
  set pair_upsized [list [late $latest_pin] [late $earliest_pin]]

  say ""
  say "Flops in two experiments of the timer, nothing written; the SRAM clock pins are left out of every count"
  say "(without the hung cells: their clock inputs taken off [dict size $hung_nets] nets; upsized: the cells hung again and those nets' drivers below BUFx12f made one)"
  say [spread_line "as built" $before]
  say [spread_line "without the hung cells" $after]
  say [spread_line "upsized drivers" $upsized]
  foreach label {latest earliest} pin [list $latest_pin $earliest_pin] was $pair_before now $pair_after big $pair_upsized {
    set now [expr {[known $now] ? [format "%.1f ps" $now] : "unclocked"}]
    set big [expr {[known $big] ? [format "%.1f ps" $big] : "unclocked"}]
    say [format "  the %-8s sink %s: %.1f ps as built, %s without the hung cells, %s upsized" $label $pin $was $now $big]
  }
}

close $out
