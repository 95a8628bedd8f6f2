# Stand-alone constraints check at one mode and corner

# The routed block is timed once with the project's constraints and once with the stand-alone copy, by
# flow/handoff_sdc_slacks.tcl, and every port's slack must agree on the side whose arrivals the copy carries.
set mode $::env(STAGE_MODE)
set corner $::env(STAGE_CORNER)

# Side compared at each corner, and the largest difference in ps
set tolerance 1.0
set bound_side [dict get {ss setup ff hold} $corner]
set other_side [dict get {setup hold hold setup} $bound_side]

# Count the misses
set failures 0
set out [open $::env(STAGE_REPORT) w]
proc say {text} {
  puts $::out $text
  puts "handoff_check_sdc: $text"
}
proc miss {text} {
  incr ::failures
  say "FAIL $text"
}
say "Stand-alone constraints [file tail $::env(STAGE_SDC)] against the project's in $mode at $corner, written by flow/handoff_check_sdc.tcl"
say "The copy carries the $corner arrivals on its [expr {$bound_side eq "setup" ? "-max" : "-min"}] delays, so $bound_side slacks are compared, within $tolerance ps"

# Read both sets of slacks
proc read_slacks {path} {
  set slacks {}
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] ne "port" || [llength $line] != 10 || [lindex $line 2] ne "setup" || [lindex $line 6] ne "hold"} {
      error "handoff_check_sdc: unread line in $path: $line"
    }
    lassign $line - port - setup setup_credit setup_alone - hold hold_credit hold_alone
    dict set slacks $port [dict create setup [list $setup $setup_credit $setup_alone] hold [list $hold $hold_credit $hold_alone]]
  }
  close $in
  if {![dict size $slacks]} { error "handoff_check_sdc: no port in $path" }
  return $slacks
}
set project [read_slacks $::env(STAGE_REFERENCE)]
set alone [read_slacks $::env(STAGE_CANDIDATE)]
proc ps {value} { expr {$value eq "none" ? "none" : [format %.1f [expr {abs($value) < 0.05 ? 0.0 : $value}]]} }

# Compare without the common-path credit
# A number in the copy can't earn the credit that the project's reference pin does, so the slacks are compared
# with the credit off. With it on, the copy must never come out the more optimistic.
set compared 0
set unconstrained 0
set worst 0.0
set credits {}
set others {}
dict for {port figures} $project {
  if {![dict exists $alone $port]} {
    miss "port $port is not timed with the stand-alone constraints"
    continue
  }
  lassign [dict get $figures $bound_side] project_slack project_credit project_alone
  lassign [dict get $alone $port $bound_side] alone_slack alone_credit alone_alone
  if {$project_alone eq "none" || $alone_alone eq "none"} {
    if {$project_alone ne $alone_alone} {
      miss "$port $bound_side: project [ps $project_alone], stand-alone [ps $alone_alone] (ps)"
    } else {
      incr unconstrained
    }
    continue
  }
  incr compared
  set difference [expr {$alone_alone - $project_alone}]
  if {abs($difference) > $tolerance} {
    miss "$port $bound_side: project [ps $project_alone], stand-alone [ps $alone_alone] (ps)"
  } else {
    set worst [expr {max($worst, abs($difference))}]
  }

  # Check that the copy is never the more optimistic with the credit taken
  set credit [expr {$project_slack - $alone_slack}]
  if {$credit < -$tolerance} {
    miss "$port $bound_side with common-path credit: project [ps $project_slack], stand-alone [ps $alone_slack] (ps)"
  }
  lappend credits $credit

  # Note the other side, which the copy times with another corner's arrivals
  lassign [dict get $figures $other_side] - - project_other
  lassign [dict get $alone $port $other_side] - - alone_other
  if {$project_other ne "none" && $alone_other ne "none"} { lappend others [expr {$alone_other - $project_other}] }
}
dict for {port figures} $alone {
  if {![dict exists $project $port]} { miss "port $port is not timed with the project's constraints" }
}
if {!$compared} { miss "no port has a $bound_side path" }
say "$compared ports compared, largest difference [format %.2f $worst] ps; $unconstrained without a $bound_side path in both"

# Report what the comparison leaves out
if {[llength $credits]} {
  say "With common-path pessimism removal the project's constraints credit the ports [ps [tcl::mathfunc::min {*}$credits]]\
    to [ps [tcl::mathfunc::max {*}$credits]] ps of $bound_side slack,"
  say "  the clock path that a port's register shares with the reference register, which the copy never takes"
}
if {[llength $others]} {
  say "Not compared: $other_side slack at $corner, where the copy's [expr {$other_side eq "setup" ? "-max" : "-min"}] delays carry\
    another corner's arrivals; stand-alone less project [ps [tcl::mathfunc::min {*}$others]] to\
    [ps [tcl::mathfunc::max {*}$others]] ps"
}

close $out
if {$failures} { error "handoff_check_sdc: $failures misses" }
puts "handoff_check_sdc: PASS"
