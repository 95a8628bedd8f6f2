# Setup paths of a routed layout by class

set reports $::env(STAGE_REPORTS)
set tag $::env(STAGE_TAG)
file mkdir $reports

# Read the slow corner and the extracted wires
define_corners slow
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(STAGE_DB)
read_spef -corner slow $::env(STAGE_SPEF)

# Read the functional constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
puts "path_classes: $tag clk period [format %.1f $period] ps, worst setup [format %.2f [worst_slack -max]] ps"

# Registers and macros of each class
set ::all_registers [lmap cell [all_registers -cells] { expr {[string match fakeram* [get_property $cell ref_name]] ? [continue] : $cell} }]
proc registers {args} {
  set found {}
  foreach cell $::all_registers {
    set name [get_full_name $cell]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend found $cell
        break
      }
    }
  }
  return $found
}
set macros [lmap cell [get_cells *] { expr {[string match fakeram* [get_property $cell ref_name]] ? $cell : [continue]} }]
proc macros_of {pattern} {
  return [lmap cell $::macros { expr {[string match $pattern [get_full_name $cell]] ? $cell : [continue]} }]
}
set products [registers u_xspec.product_*]
set accumulator [lmap cell [registers u_xspec.*] { expr {[lsearch -exact $products $cell] >= 0 ? [continue] : $cell} }]
set classes [list \
  cross_spectrum_multiply [list -to $products] \
  correlation_read_modify_write [list -to [concat $accumulator [macros_of u_corr_*]]] \
  fft_loop [list -to [concat [registers u_fft.* u_spec_*] [macros_of u_spec_*]]] \
  fir [list -to [registers u_fir.*]] \
  solver [list -to [concat [registers u_solver.* u_weight.*] [macros_of u_weight*]]] \
  capture_sequencer_registers [list -to [concat [registers u_capture.* u_cap_* u_sequencer.* u_regs.* u_reset_sync.*] [macros_of u_cap_*]]] \
  observation_input [list -from [get_ports {obs_valid obs_i[*] obs_q[*]}]] \
  reference_input [list -from [get_ports {ref_valid ref_i[*] ref_q[*]}]] \
  corrected_output [list -to [get_ports {cor_valid cor_i[*] cor_q[*]}]] \
  apb [list -from [get_ports {psel penable pwrite paddr[*] pwdata[*]}]] \
  sram_setup [list -to $macros] \
  sram_clock_to_output [list -from $macros] \
]

# Worst path and failing endpoints of each class
# Cells are counted on the data path, from the launching register's output to the capturing pin.
set out [open $reports/${tag}_classes.txt w]
puts $out "# class endpoints_failing worst_slack_ps cells start end"
foreach {name filter} $classes {
  if {![llength [lindex $filter 1]]} { error "path_classes: class $name has no register" }
  set failing [llength [find_timing_paths -path_delay max {*}$filter -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
  set worst ""
  foreach path [find_timing_paths -path_delay max {*}$filter -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  if {$worst eq ""} { error "path_classes: class $name has no timed path" }
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  set cells {}
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell]} continue
    if {[llength $cell] && [get_full_name $cell] ne [file dirname $start]} { lappend cells [get_full_name $cell] }
  }
  set line "$name $failing [format %.1f [get_property $worst slack]] [llength [lsort -unique $cells]] $start $end"
  puts $out $line
  puts "path_classes: $line"
}

# Macros against the clock entry
set clock_pin [get_ports clk]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set entry [[[$block findBTerm clk] getBBox] xMin]
set entry_y [[[$block findBTerm clk] getBBox] yMin]
foreach cell [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} $macros] {
  set inst [$block findInst [get_full_name $cell]]
  set box [[$inst findITerm clk] getBBox]
  set distance [expr {(abs([$box xMin] - $entry) + abs([$box yMin] - $entry_y)) / double($dbu)}]
  puts $out "macro [get_full_name $cell] [format %.1f $distance] um from the clock pin"
}
close $out
puts "path_classes: $tag classes in $reports/${tag}_classes.txt"
