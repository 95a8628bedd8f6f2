# Static IR drop of the floorplan's grid

# The grid is judged before placement, at the estimated current at SS. The logic draws 3 W/mm2 spread evenly
# over the rows, shown by fill cells in every free site, and each SRAM draws 3 mW. Each rail is fed from its own
# 50 um bump array of 16 um pads, as the integration notes give it, with the VSS array half a pitch off the VDD
# array in both directions. Where the arrays fall on the block is not known yet, so the VDD array's origin is
# stepped over a pitch in both directions and the worst case is taken.
set supply 0.63
set logic_density 3.0e-6
set sram_power 3.0e-3
set bump_pitch 50.0
set pad_size 16.0
set limit_pct 2.0
set target_pct 1.6

# Read the floorplan at the slow corner
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# Wire resistances
source $::env(STAGE_RC)
source [file join [file dirname [info script]] upper_layers_rc.tcl]

# Fill the free sites with current
# The cells are not placed yet; this session drops them and is not saved.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dropped 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "grid_analysis: $dropped unplaced cells left out"
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set fill_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
    incr sram_count
  } elseif {[string match FILLER* [$master getName]]} {
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$logic_density * $area}]
    set fill_area [expr {$fill_area + $area}]
  }
}
set total [expr {$logic_density * $fill_area + $sram_count * $sram_power}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set density [expr {$total / ($die_width * $die_height) * 1e6}]
puts "grid_analysis: [format %.0f $fill_area] um2 of rows at 3 W/mm2 and $sram_count SRAMs at 3 mW, [format %.1f [expr {$total * 1e3}]] mW, [format %.2f $density] W/mm2 over the die"

# Write the pads of each rail
# The arrays run on beyond the block, so a pad counts wherever it covers part of the die.
proc write_pads {file first_x first_y pitch size volts width height} {
  set out [open $file w]
  set count 0
  set reach [expr {$size / 2}]
  for {set x [expr {fmod($first_x, $pitch) - $pitch}]} {$x < $width + $reach} {set x [expr {$x + $pitch}]} {
    if {$x <= -$reach} continue
    for {set y [expr {fmod($first_y, $pitch) - $pitch}]} {$y < $height + $reach} {set y [expr {$y + $pitch}]} {
      if {$y <= -$reach} continue
      puts $out "$x, $y, $size, $volts"
      incr count
    }
  }
  close $out
  return $count
}

# Check the grid's connections
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/$net.connection.rpt
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Worst drop of each rail
proc worst_drop {file supply} {
  set in [open $file]
  gets $in
  set worst 0.0
  set where ""
  set count 0
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 3} { error "grid_analysis: $file has a line that can't be read: $line" }
    set volts [lindex $fields end]
    if {![string is double -strict $volts]} { error "grid_analysis: $file has a voltage that can't be read: $line" }
    set drop [expr {abs($volts - $supply)}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 0 end-1]
    }
    incr count
  }
  close $in
  if {$count == 0} { error "grid_analysis: $file holds no voltages" }
  return [list $worst $where $count]
}
# Solve each rail for each place of the arrays
set steps {0.0 12.5 25.0 37.5}
set result [open $reports/ir_drop.txt w]
puts $result "Static IR drop of the floorplan's grid at SS, written by flow/grid_analysis.tcl"
puts $result "load [format %.1f [expr {$total * 1e3}]] mW ([format %.2f $density] W/mm2 over the die), supply $supply V"
puts $result "pads: $pad_size um on a $bump_pitch um array per rail, VSS half a pitch off VDD"
puts $result ""
puts $result [format "%-18s %-12s %-12s" "VDD array origin" "VDD drop mV" "VSS drop mV"]
set worst {VDD {0 {}} VSS {0 {}}}
foreach x0 $steps {
  foreach y0 $steps {
    set origin "($x0, $y0)"
    set row [format "%-18s" $origin]
    foreach {net level origin_x origin_y} [list VDD $supply $x0 $y0 VSS 0.0 [expr {$x0 + $bump_pitch / 2}] [expr {$y0 + $bump_pitch / 2}]] {
      set count [write_pads $reports/$net.pads.csv $origin_x $origin_y $bump_pitch $pad_size $level $die_width $die_height]
      analyze_power_grid -net $net -vsrc $reports/$net.pads.csv -voltage_file $reports/$net.voltage.csv
      lassign [worst_drop $reports/$net.voltage.csv $level] drop where pins
      append row [format " %-12s" [format %.2f [expr {$drop * 1e3}]]]
      if {$drop > [lindex [dict get $worst $net] 0]} { dict set worst $net [list $drop "$where, with $net pads from ($origin_x, $origin_y), $count pads"] }
    }
    puts $result $row
    puts "grid_analysis: VDD pads from $origin: [string trim [string range $row 18 end]] mV"
  }
}
puts $result ""
set failed 0
foreach net {VDD VSS} {
  lassign [dict get $worst $net] drop where
  set pct [expr {100.0 * $drop / $supply}]
  set verdict [expr {$pct <= $target_pct ? "meets the target of $target_pct%" : ($pct <= $limit_pct ? "meets the limit, misses the target of $target_pct%" : "misses the limit")}]
  if {$pct > $limit_pct} { set failed 1 }
  set line "$net: worst drop [format %.2f [expr {$drop * 1e3}]] mV ([format %.2f $pct]%) at $where; $verdict (limit $limit_pct%, [format %.1f [expr {$supply * $limit_pct * 10}]] mV)"
  puts $result $line
  puts "grid_analysis: $line"
}
close $result
if {$failed} { error "grid_analysis: the drop misses the limit" }
