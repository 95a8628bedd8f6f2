# Clock tree report at one corner

# The specification's targets at SS, in ps
set insertion_limit 350.0
set skew_limit 80.0

# SRAMs of the layout: 15, or the count that STAGE_SRAM_COUNT gives for a build with fewer
set macro_count [expr {[info exists ::env(STAGE_SRAM_COUNT)] ? $::env(STAGE_SRAM_COUNT) : 15}]

set corner $::env(STAGE_CORNER)
set judged [expr {$corner eq "slow"}]
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# Read the layout at this corner
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
  set parasitics "extracted parasitics from [file tail $::env(STAGE_SPEF)]"
} else {
  source $::env(STAGE_RC)
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
set_propagated_clock [all_clocks]

# Count the misses
set failures 0
set out [open $reports/clock_$corner.txt w]
proc say {text} {
  puts $::out $text
  puts "clock_report: $text"
}
proc miss {text} {
  incr ::failures
  say "FAIL $text"
}

say "Clock tree at the $corner corner, $parasitics, written by flow/clock_report.tcl"
say "Insertion is the late arrival of the rising edge at each sink, derates included; skew is the spread of those arrivals."
if {$judged} {
  say "Targets: insertion at most $insertion_limit ps, skew at most $skew_limit ps over every flop and SRAM clock pin."
} else {
  say "The targets hold at SS; this corner is reported and not judged."
}

# Measure each clock's sinks
# Sinks are the flops and the SRAMs; clock gates are part of the tree, not sinks.
foreach clock {clk pclk} {
  set arrivals {}
  set macros {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    set master [get_property $inst ref_name]
    set is_macro [string match fakeram* $master]
    if {!$is_macro && ![string match SDFH* $master]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      miss "$clock: [get_full_name $pin] has no clock arrival"
      continue
    }
    lappend arrivals [list $late $early [get_full_name $pin]]
    if {$is_macro} { lappend macros [list [get_full_name $pin] $late $early] }
  }
  if {![llength $arrivals]} {
    miss "$clock reaches no flop"
    continue
  }

  # Insertion and skew
  set by_late [lsort -real -index 0 $arrivals]
  lassign [lindex $by_late 0] first_late - first_pin
  lassign [lindex $by_late end] last_late - last_pin
  set early_values [lsort -real [lmap entry $arrivals { lindex $entry 1 }]]
  set skew [expr {$last_late - $first_late}]
  say ""
  say "$clock: [llength $arrivals] sinks, [llength $macros] of them SRAM clock pins"
  say [format "  insertion  %6.1f ps at %s (latest)" $last_late $last_pin]
  say [format "  earliest   %6.1f ps at %s" $first_late $first_pin]
  say [format "  skew       %6.1f ps (spread of early arrivals %.1f ps)" $skew [expr {[lindex $early_values end] - [lindex $early_values 0]}]]
  if {$judged && $last_late > $insertion_limit} { miss [format "%s insertion %.1f ps over %.0f" $clock $last_late $insertion_limit] }
  if {$judged && $skew > $skew_limit} { miss [format "%s skew %.1f ps over %.0f" $clock $skew $skew_limit] }

  # Arrival at each macro
  if {$clock eq "clk"} {
    if {[llength $macros] != $macro_count} { miss "clk reaches [llength $macros] SRAM clock pins, not $macro_count" }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 0 }]] / double([llength $arrivals])}]
    say [format "  mean arrival %.1f ps" $mean]
    say [format "  %-28s %10s %10s %14s" "SRAM clock pin" "late (ps)" "early (ps)" "from mean (ps)"]
    foreach entry [lsort -index 0 $macros] {
      lassign $entry name late early
      say [format "  %-28s %10.1f %10.1f %+14.1f" $name $late $early [expr {$late - $mean}]]
    }

    # Arrival at each RAM clock gate
    # A gate in front of a macro's clock pin is reported with the pin's own arrival; where the build gates
    # every RAM clock (STAGE_SRAM_GATES), a macro clocked without a gate is a miss.
    set gated_build [expr {[info exists ::env(STAGE_SRAM_GATES)] && $::env(STAGE_SRAM_GATES)}]
    set gate_lines {}
    foreach entry [lsort -index 0 $macros] {
      lassign $entry name late
      set macro [[ord::get_db_block] findInst [string map {\\ {}} [file dirname $name]]]
      set driver ""
      if {$macro ne "NULL"} {
        foreach iterm [[[$macro findITerm clk] getNet] getITerms] {
          if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
      }
      if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
        if {$gated_build} { miss "$name is not driven by a clock gate" }
        continue
      }
      set gate_pin [get_pins -quiet "[$driver getName]/CLK"]
      set gate_late [get_property $gate_pin arrival_max_rise]
      set gate_early [get_property $gate_pin arrival_min_rise]
      if {![string is double -strict $gate_late] || ![string is double -strict $gate_early]} {
        miss "[$driver getName]/CLK has no clock arrival"
        continue
      }
      lappend gate_lines [format "  %-36s %-22s %10.1f %10.1f %10.1f" [$driver getName]/CLK [[$driver getMaster] getName] \
        $gate_late $gate_early [expr {$late - $gate_late}]]
    }
    if {[llength $gate_lines]} {
      say ""
      say "  [llength $gate_lines] RAM clock gates"
      say [format "  %-36s %-22s %10s %10s %10s" "gate clock pin" "cell" "late (ps)" "early (ps)" "to SRAM (ps)"]
      foreach line $gate_lines { say $line }
    } elseif {$gated_build} {
      miss "no RAM clock gate found"
    }
  }
}

# Verdict
say ""
if {$failures} {
  say "$failures misses"
  close $out
  error "clock_report: $failures misses at the $corner corner"
}
say [expr {$judged ? "all targets met" : "reported"}]
close $out
