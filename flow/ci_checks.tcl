# Checks of the placed design for CI

# Count the misses
set failures 0
proc fail {text} {
  incr ::failures
  puts "ci_checks: FAIL $text"
}
proc pass {text} {
  puts "ci_checks: ok   $text"
}

# Read the placed design at the slow corner
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $::env(STAGE_RC)
estimate_parasitics -placement
set block [ord::get_db_block]

# Constraints that match nothing
# Every object query of the SDC is run again here, and each must find something.
set in [open $::env(STAGE_SDC)]
set text [read $in]
close $in
set queries 0
set empty 0
foreach {query} [regexp -all -inline {\[get_(?:ports|pins|cells|nets|clocks|lib_cells)\s[^\[\]]*\]} $text] {
  incr queries
  set command [string range $query 1 end-1]
  if {[catch {llength [eval $command]} found] || $found == 0} {
    fail "$command matches nothing"
    incr empty
  }
}
if {$queries == 0} { fail "no object query found in $::env(STAGE_SDC)" }
if {$empty == 0} { pass "all $queries object queries of the SDC match" }

# Unconstrained endpoints and clocks
# The timer's list of unconstrained endpoints also holds the first stages of the reset synchronizers, which the
# set_max_delay from rst_n and presetn bounds; an endpoint counts as constrained where a path to it has a slack.
foreach {option what} {-unconstrained_endpoints "unconstrained endpoints" -no_clock "registers without a clock"
                       -multiple_clock "registers with several clocks" -loops "combinational loops"
                       -generated_clocks "generated clocks that don't reach their master"} {
  with_output_to_variable report { check_setup -verbose $option }
  set listed [lsearch -all -inline -not -regexp [split [string trim $report] \n] {^\s*$|^Warning: }]
  set found [llength [lsearch -all -regexp [split $report \n] {^Warning: }]]
  if {$option eq "-unconstrained_endpoints"} {
    set open {}
    foreach endpoint $listed {
      set pins [get_pins -quiet [string trim $endpoint]]
      if {![llength $pins]} { set pins [get_ports -quiet [string trim $endpoint]] }
      with_output_to_variable path { report_checks -path_delay max -to $pins -format end }
      if {![regexp {(MET|VIOLATED)} $path]} { lappend open [string trim $endpoint] }
    }
    set bounded [expr {[llength $listed] - [llength $open]}]
    if {[llength $open] || ($found && ![llength $listed])} {
      fail "$what: [llength $open] ([join [lrange $open 0 4] {, }])"
    } else {
      pass "no $what ($bounded bounded by set_max_delay alone)"
    }
  } elseif {$found} {
    fail "$what: [join [lrange $listed 0 4] {, }]"
  } else {
    pass "no $what"
  }
}

# Placement
with_output_to_variable report { check_placement -verbose }
if {[regexp -nocase {violation|fail} $report]} {
  fail "the placement is not legal"
  puts $report
} else {
  pass "the placement is legal"
}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  if {[$inst getOrient] ni {R0 MY}} { fail "[$inst getName] is turned [$inst getOrient]" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { fail "[$inst getName] is not fixed" }
}
# A build with fewer SRAMs gives their count in STAGE_SRAM_COUNT.
set macro_count [expr {[info exists ::env(STAGE_SRAM_COUNT)] ? $::env(STAGE_SRAM_COUNT) : 15}]
if {$macros != $macro_count} { fail "$macros macros, not $macro_count" } else { pass "$macro_count macros, fixed, in R0 or MY" }

# Supplies
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open_pins] <= 5} { puts "ci_checks:   [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
if {$open_pins} { fail "$open_pins supply pins are not connected" } else { pass "every supply pin is connected" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} why]} {
    fail "the $net grid is not connected: $why"
  } else {
    pass "the $net grid is connected"
  }
}

# Verdict
if {$failures} { error "ci_checks: $failures checks failed" }
puts "ci_checks: all checks passed"
