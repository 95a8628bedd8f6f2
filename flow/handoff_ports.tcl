# Ports and port timing of the hand-off checks

# Clocked ports by mode and clock
# In shift the timing views leave scan_en and test_mode free, and both reach registers of each clock.
set clocked_inputs {
  func {
    clk {obs_valid obs_i[*] obs_q[*] ref_valid ref_i[*] ref_q[*]}
    pclk {psel penable pwrite paddr[*] pwdata[*]}
  }
  shift {
    clk {obs_valid obs_i[*] obs_q[*] ref_valid ref_i[*] ref_q[*]
      scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}
    pclk {psel penable pwrite paddr[*] pwdata[*] scan_in[7] scan_en test_mode}
  }
}
set clocked_outputs {
  func {
    clk {cor_valid cor_i[*] cor_q[*]}
    pclk {prdata[*] pready pslverr irq}
  }
  shift {
    clk {cor_valid cor_i[*] cor_q[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
    pclk {prdata[*] pready pslverr irq scan_out[7]}
  }
}

# Test ports by mode
# In func the views hold scan_en, test_mode and scan_in at 0 and scan_out is constant, so none has an arc. In
# shift scan_en and test_mode are left free and must have arcs.
set held_ports {
  func {scan_en test_mode scan_in[*] scan_out[*]}
  shift {}
}
set free_ports {
  func {}
  shift {scan_en test_mode}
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

# Inputs of a mode that belong to more than one clock
proc shared_inputs {mode} {
  set shared {}
  set clk_inputs [dict get $::clocked_inputs $mode clk]
  foreach port [dict get $::clocked_inputs $mode pclk] {
    if {$port in $clk_inputs} { lappend shared $port }
  }
  return $shared
}

# Put every clocked port at its clock
# An input of two clocks is put at one of them at a time, by measure_ports.
proc apply_boundary {mode} {
  set_clock_uncertainty 0 [all_clocks]
  set shared [shared_inputs $mode]
  dict for {clock ports} [dict get $::clocked_inputs $mode] {
    set single {}
    foreach port $ports {
      if {$port ni $shared} { lappend single $port }
    }
    set_input_delay 0 -clock $clock [get_ports $single]
  }
  dict for {clock ports} [dict get $::clocked_outputs $mode] {
    set_output_delay 0 -clock $clock [get_ports $ports]
  }
  set_propagated_clock [all_clocks]
}

# Worst slack of the paths through a port, or none
# The timer gives the worst path of each path group, so the least slack over them is taken.
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {![llength $paths]} { return none }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}
proc less {period slack} { expr {$slack eq "none" ? "none" : $period - $slack} }
proc negated {slack} { expr {$slack eq "none" ? "none" : -$slack} }

# Measure each clocked port against each of its clocks
# An input gives its setup and hold time, an output its latest and earliest clock-to-output time. Only paths
# that start and end on the clock are counted, so the bounds between clk and pclk don't enter.
proc measure_ports {mode} {
  set figures {}
  set shared [shared_inputs $mode]
  set previous ""
  foreach clock {clk pclk} {
    set clock_object [get_clocks $clock]
    set period [get_property $clock_object period]
    if {[llength $shared]} {
      if {$previous ne ""} { unset_input_delay -clock $previous [get_ports $shared] }
      set_input_delay 0 -clock $clock [get_ports $shared]
      set previous $clock
    }
    foreach port [get_ports [dict get $::clocked_inputs $mode $clock]] {
      set setup [less $period [worst_slack -from $port -to $clock_object -path_delay max]]
      set hold [negated [worst_slack -from $port -to $clock_object -path_delay min]]
      dict set figures [list [get_full_name $port] $clock] [list input $setup $hold]
    }
    foreach port [get_ports [dict get $::clocked_outputs $mode $clock]] {
      set latest [less $period [worst_slack -from $clock_object -to $port -path_delay max]]
      set earliest [worst_slack -from $clock_object -to $port -path_delay min]
      dict set figures [list [get_full_name $port] $clock] [list output $latest $earliest]
    }
  }
  return $figures
}
