# Ports and port timing of the hand-off checks

# Clocked ports by clock
set clocked_inputs {
  clk {obs_valid obs_i[*] obs_q[*] ref_valid ref_i[*] ref_q[*]}
  pclk {psel penable pwrite paddr[*] pwdata[*]}
}
set clocked_outputs {
  clk {cor_valid cor_i[*] cor_q[*]}
  pclk {prdata[*] pready pslverr irq}
}

# Read the port declarations of a netlist's module
# Each comes back as {direction msb lsb name}, with msb and lsb empty for a single bit.
proc netlist_ports {file module} {
  set in [open $file]
  set declarations {}
  set state outside
  while {[gets $in line] >= 0} {
    switch $state {
      outside {
        if {[regexp "^module $module\[ (\]" $line]} { set state header }
        if {$state eq "header" && [string match {*);} [string trim $line]]} { set state body }
      }
      header {
        if {[string match {*);} [string trim $line]]} { set state body }
      }
      body {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction msb lsb name]} {
          lappend declarations [list $direction $msb $lsb $name]
        } elseif {[llength $declarations]} {
          break
        }
      }
    }
  }
  close $in
  if {![llength $declarations]} { error "netlist_ports: no port of $module in $file" }
  return $declarations
}

# Expand declarations into {bit direction} pairs
proc port_bits {declarations} {
  set bits {}
  foreach declaration $declarations {
    lassign $declaration direction msb lsb name
    if {$msb eq ""} {
      lappend bits $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend bits "$name\[$bit\]" $direction
    }
  }
  return $bits
}

# Put every clocked port at its clock
proc apply_boundary {} {
  set_clock_uncertainty 0 [all_clocks]
  dict for {clock ports} $::clocked_inputs {
    set_input_delay 0 -clock $clock [get_ports $ports]
  }
  dict for {clock ports} $::clocked_outputs {
    set_output_delay 0 -clock $clock [get_ports $ports]
  }
  set_propagated_clock [all_clocks]
}

# Worst slack of the paths through a port, or none
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {![llength $paths]} { return none }
  return [get_property [lindex $paths 0] slack]
}
proc less {period slack} { expr {$slack eq "none" ? "none" : $period - $slack} }
proc negated {slack} { expr {$slack eq "none" ? "none" : -$slack} }

# Measure each clocked port
# An input gives its setup and hold time, an output its latest and earliest clock-to-output time.
proc measure_ports {} {
  set figures {}
  dict for {clock ports} $::clocked_inputs {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $ports] {
      set setup [less $period [worst_slack -from $port -path_delay max]]
      set hold [negated [worst_slack -from $port -path_delay min]]
      dict set figures [get_full_name $port] [list input $clock $setup $hold]
    }
  }
  dict for {clock ports} $::clocked_outputs {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $ports] {
      set latest [less $period [worst_slack -to $port -path_delay max]]
      set earliest [worst_slack -to $port -path_delay min]
      dict set figures [get_full_name $port] [list output $clock $latest $earliest]
    }
  }
  return $figures
}
