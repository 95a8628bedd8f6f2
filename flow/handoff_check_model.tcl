# Hand-off timing view check at one mode and corner

# The view is timed in a wrapper with the netlist's ports and compared with the routed block's own port timing
# at the same mode and corner, which flow/handoff_block_timing.tcl writes.
source [file join [file dirname [info script]] handoff_ports.tcl]
set mode $::env(STAGE_MODE)
set corner $::env(STAGE_CORNER)
set top $::env(STAGE_TOP)

# Largest difference between the block and its view, in ps
# The view's tables hold two decimals and are interpolated between load points.
set tolerance 1.0

# Count the misses
set failures 0
set out [open $::env(STAGE_REPORT) w]
proc say {text} {
  puts $::out $text
  puts "handoff_check_model: $text"
}
proc miss {text} {
  incr ::failures
  say "FAIL $text"
}
say "Timing view [file tail $::env(STAGE_MODEL)] against the routed block in $mode at $corner, written by flow/handoff_check_model.tcl"
say "Zero port delays and no clock uncertainty, with the $mode constraints' derates, within $tolerance ps"

# State how the test controls are treated
switch $mode {
  func {
    say "scan_en and test_mode are held at 0 by case analysis, as in functional operation, and scan_in with them;"
    say "  they and the constant scan_out are pins without arcs, so the top must hold scan_en and test_mode at 0 too"
  }
  shift {
    say "scan_en and test_mode are left free, not held at 1, so that the top can time them against clk and pclk"
    say "  where it switches them (scan_en between shift and capture, test_mode on entering test); every arc of the"
    say "  view was found with both free, and holding them at 1 at the top removes only their own arcs"
  }
  default { error "handoff_check_model: unknown mode $mode" }
}

# Read the block's figures
set block_figures {}
set block_latency {}
set in [open $::env(STAGE_FIGURES)]
while {[gets $in line] >= 0} {
  switch [lindex $line 0] {
    port { dict set block_figures [lrange $line 1 2] [lrange $line 3 end] }
    latency { dict set block_latency [lindex $line 1] [lrange $line 2 end] }
    default { error "handoff_check_model: unread line in $::env(STAGE_FIGURES): $line" }
  }
}
close $in
if {![dict size $block_figures] || [dict size $block_latency] != 2} { error "handoff_check_model: $::env(STAGE_FIGURES) is incomplete" }

# Read the view in a wrapper with the netlist's ports
# The SRAM views are read too, so that the constraints' derates on them find their cells.
read_liberty $::env(STAGE_MODEL)
foreach lib $::env(STAGE_SRAM_LIBS) {
  read_liberty $lib
}
set declarations [netlist_ports $::env(STAGE_NETLIST) $top]
set wrapper [open $::env(STAGE_WRAPPER) w]
puts $wrapper "module ${top}_wrapper ([join [lmap declaration $declarations {lindex $declaration 3}] {, }]);"
foreach declaration $declarations {
  lassign $declaration direction msb lsb name
  puts $wrapper "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
}
puts $wrapper "  $top u_block ([join [lmap declaration $declarations {format {.%1$s(%1$s)} [lindex $declaration 3]}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(STAGE_WRAPPER)
link_design ${top}_wrapper

# Read the pins that the view declares, with the clock of each arc
# The timer fills in missing bits of a bus from the pin names, so the pins are read from the file itself.
set view_pins {}
set view_arcs {}
set pin ""
set in [open $::env(STAGE_MODEL)]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    dict set view_arcs $pin {}
    continue
  }
  if {$pin eq ""} continue
  if {![dict exists $view_pins $pin] && [regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
    dict set view_pins $pin $direction
  }
  if {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    dict lappend view_arcs $pin $related
  }
}
close $in

# Compare the view's pins with the netlist's ports
set ports [port_bits $declarations]
set found 0
dict for {port direction} $ports {
  if {![dict exists $view_pins $port]} {
    miss "port $port has no pin in the view"
    continue
  }
  incr found
  if {[dict get $view_pins $port] ne $direction} { miss "pin $port is [dict get $view_pins $port], the netlist has $direction" }
}
dict for {pin direction} $view_pins {
  if {![dict exists $ports $pin]} { miss "pin $pin of the view is no port of the netlist" }
}
say "[dict size $ports] ports in the netlist, $found with a pin in the view"

# Check the arcs of the test controls
proc matching_pins {pattern} {
  set names {}
  set pattern [string map {[ \\[ ] \\]} $pattern]
  foreach pin [dict keys $::view_arcs] {
    if {[string match $pattern $pin]} { lappend names $pin }
  }
  return $names
}
foreach pattern [dict get $held_ports $mode] {
  set names [matching_pins $pattern]
  if {![llength $names]} { miss "no pin $pattern in the view" }
  foreach name $names {
    if {[llength [dict get $view_arcs $name]]} { miss "held pin $name has arcs against [join [lsort -unique [dict get $view_arcs $name]] {, }]" }
  }
}
if {[llength [dict get $held_ports $mode]]} { say "held pins without arcs: [join [dict get $held_ports $mode] {, }]" }
foreach name [dict get $free_ports $mode] {
  set clocks [expr {[dict exists $view_arcs $name] ? [lsort -unique [dict get $view_arcs $name]] : {}}]
  if {$clocks ne {clk pclk}} {
    miss "free pin $name has arcs against [expr {[llength $clocks] ? [join $clocks {, }] : "nothing"}], not clk and pclk"
  } else {
    say "free pin $name has arcs against clk and pclk"
  }
}

# Time the view
read_sdc $::env(STAGE_SDC)
apply_boundary $mode
set figures [measure_ports $mode]

# Compare the port figures
# Ports that reach no register, such as unused address bits, must have no arc in the view either. A free test
# control must reach registers of both clocks.
proc differs {a b} {
  if {$a eq "none" || $b eq "none"} { return [expr {$a ne $b}] }
  expr {abs($a - $b) > $::tolerance}
}
proc ps {value} { expr {$value eq "none" ? "none" : [format %.1f $value]} }
set worst 0.0
set unconnected {}
dict for {key figure} $block_figures {
  lassign $key port clock
  if {![dict exists $figures $key]} {
    miss "$port at $clock is not timed in the view"
    continue
  }
  lassign $figure kind block_a block_b
  lassign [dict get $figures $key] - model_a model_b
  if {$block_a eq "none" && $block_b eq "none" && $model_a eq "none" && $model_b eq "none"} {
    if {$port in [dict get $free_ports $mode]} { miss "free $port reaches no register of $clock" }
    lappend unconnected $port
    continue
  }
  set names [expr {$kind eq "input" ? {setup hold} : {latest earliest}}]
  foreach name $names block [list $block_a $block_b] model [list $model_a $model_b] {
    if {[differs $block $model]} {
      miss "$port $name at $clock: block [ps $block], view [ps $model] (ps)"
    } elseif {$block ne "none"} {
      set worst [expr {max($worst, abs($block - $model))}]
    }
  }
}
say "[dict size $block_figures] clocked port and clock pairs compared, largest difference [format %.2f $worst] ps"
if {[llength $unconnected]} { say "reaching no register in block and view alike: [join [lsort -unique $unconnected] {, }]" }

# Summarize each interface
# Setup, hold and the latest output are the largest over the interface's ports, the earliest output the
# smallest.
proc interface_of {port} {
  foreach prefix {obs ref cor scan_in scan_out} {
    if {[string match ${prefix}* $port]} { return ${prefix}* }
  }
  if {$port in {scan_en test_mode}} { return $port }
  return apb
}
set summary {}
dict for {key figure} $block_figures {
  lassign $key port clock
  lassign $figure kind block_a block_b
  if {![dict exists $figures $key]} continue
  lassign [dict get $figures $key] - model_a model_b
  if {"none" in [list $block_a $block_b $model_a $model_b]} continue
  set group [list [interface_of $port] $kind $clock]
  if {![dict exists $summary $group]} {
    dict set summary $group [list $block_a $model_a $block_b $model_b]
    continue
  }
  lassign [dict get $summary $group] worst_block_a worst_model_a worst_block_b worst_model_b
  set pick_b [expr {$kind eq "input" ? "max" : "min"}]
  dict set summary $group [list [expr {max($worst_block_a, $block_a)}] [expr {max($worst_model_a, $model_a)}] \
    [tcl::mathfunc::$pick_b $worst_block_b $block_b] [tcl::mathfunc::$pick_b $worst_model_b $model_b]]
}
say [format "%-24s %-44s %-44s" interface "block (ps)" "view (ps)"]
dict for {group values} $summary {
  lassign $group interface kind clock
  lassign $values block_a model_a block_b model_b
  if {$kind eq "input"} {
    set block_text "setup [ps $block_a], hold [ps $block_b]"
    set model_text "setup [ps $model_a], hold [ps $model_b]"
  } else {
    set block_text "clock-to-output [ps $block_b] to [ps $block_a]"
    set model_text "clock-to-output [ps $model_b] to [ps $model_a]"
  }
  say [format "%-24s %-44s %-44s" "$interface $kind $clock" $block_text $model_text]
}

# Compare the clock latency
foreach clock {clk pclk} {
  with_output_to_variable text [list report_clock_latency -include_internal_latency -clock $clock -digits 3]
  if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+) internal clock latency} $text -> model_early model_late]} {
    miss "$clock has no internal clock latency in the view"
    continue
  }
  lassign [dict get $block_latency $clock] block_early block_late
  if {[differs $block_early $model_early] || [differs $block_late $model_late]} {
    miss "$clock latency: block [ps $block_early] to [ps $block_late] ps, view [ps $model_early] to [ps $model_late] ps"
  } else {
    say "$clock latency without derates: block [ps $block_early] to [ps $block_late] ps, view [ps $model_early] to [ps $model_late] ps"
  }
}

close $out
if {$failures} { error "handoff_check_model: $failures misses" }
puts "handoff_check_model: PASS"
