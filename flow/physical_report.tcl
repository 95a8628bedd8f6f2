# Physical report of the final layout

# The specification's limits
set hold_share_limit 10.0
set slvt_share_limit 32.0

set reports $::env(STAGE_REPORTS)
file mkdir $reports
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the misses
set failures 0
set out [open $reports/physical.txt w]
proc say {text} {
  puts $::out $text
  puts "physical_report: $text"
}
proc miss {text} {
  incr ::failures
  say "FAIL $text"
}
proc area_of {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}
say "Physical figures of [file tail $::env(STAGE_DB)], written by flow/physical_report.tcl"

# Sort the instances
# Fill, decap and tap cells are physical only. Hold buffers are the cells that hold repair inserts,
# which it names hold followed by a number.
set cells 0
set cell_area 0.0
set slvt 0
set hold_cells 0
set hold_area 0.0
set tap_area 0.0
set macro_area 0.0
set spare_cells 0
set spare_area 0.0
set spare_groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + [area_of $master]}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  incr cells
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    incr spare_cells
    set spare_area [expr {$spare_area + [area_of $master]}]
    dict lappend spare_groups $group "[$inst getName] $name"
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + [area_of $master]}]
  }
}
if {$cells == 0} {
  miss "the layout holds no standard cells"
  set cells 1
}

# Hold buffers
set hold_share [expr {100.0 * $hold_area / $cell_area}]
say [format "standard cells        %d, %.1f um2 without fill, decap and taps" $cells $cell_area]
say [format "hold buffers          %d, %.1f um2, %.2f%% of the standard-cell area (limit under %.0f%%)" $hold_cells $hold_area $hold_share $hold_share_limit]
if {$hold_share >= $hold_share_limit} { miss [format "hold buffers take %.2f%% of the standard-cell area" $hold_share] }

# Clock-class cells
# The clock tree is built from buffers, so a clock inverter or clock buffer can only sit on a data or scan path.
# Where STAGE_NO_CLOCK_CELLS is 1 any such cell is a miss; elsewhere the cells are listed.
set clock_class {}
foreach inst [$block getInsts] {
  if {[regexp {^(CKINV|CKBUF)} [[$inst getMaster] getName]]} { lappend clock_class "[$inst getName] [[$inst getMaster] getName]" }
}
say "clock-class cells     [llength $clock_class][expr {[llength $clock_class] ? ": [join [lrange $clock_class 0 4] {, }]" : ""}]"
if {[llength $clock_class] && [info exists ::env(STAGE_NO_CLOCK_CELLS)] && $::env(STAGE_NO_CLOCK_CELLS)} {
  miss "[llength $clock_class] clock-class cells lie off the clock tree"
}

# Threshold voltages
set slvt_share [expr {100.0 * $slvt / $cells}]
say [format "SLVT cells            %d, %.2f%% of the standard cells (limit %.0f%%)" $slvt $slvt_share $slvt_share_limit]
if {$slvt_share > $slvt_share_limit} { miss [format "SLVT cells are %.2f%% of the standard cells" $slvt_share] }

# Spare cells
# A grade for production carries spare groups, named spare_GROUP_ROLE, for later metal-only ECOs. Each group's
# place and cells are listed in spare_cells.txt, each cell marked used or free. A spare is free while every
# input but a flop's clock, scan enable and scan input is on its group's tie net and a gate's output is open.
proc spare_state {inst tie_net} {
  set flop [string match SDF* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && !($flop && $pin in {CLK SE SI}) && [$iterm getNet] ne $tie_net} { return used }
    if {!$flop && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return used }
  }
  return free
}
if {$spare_cells} {
  say [format "spare cells           %d in %d groups, %.1f um2, %.2f%% of the standard-cell area" $spare_cells \
    [dict size $spare_groups] $spare_area [expr {100.0 * $spare_area / $cell_area}]]
  set list [open $reports/spare_cells.txt w]
  puts $list "# Spare cells of [file tail $::env(STAGE_DB)]: group, x and y of its first cell (um), cells used, then each cell, master and state"
  set used_roles {}
  set free_roles {}
  dict for {group members} $spare_groups {
    set first [$block findInst [lindex [lindex $members 0] 0]]
    set tie [$block findInst spare_${group}_tie]
    if {$tie eq "NULL"} {
      miss "spare group $group has no tie cell"
      continue
    }
    set tie_net NULL
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { set tie_net [$iterm getNet] }
    }
    set entries {}
    set used 0
    foreach member $members {
      lassign $member name master
      regexp {^spare_[0-9]+_(.*)$} $name -> role
      if {$role eq "tie"} {
        lappend entries "$name $master tie"
        continue
      }
      set state [spare_state [$block findInst $name] $tie_net]
      if {$state eq "used"} {
        incr used
        dict incr used_roles $role
      } else {
        dict incr free_roles $role
      }
      lappend entries "$name $master $state"
    }
    lassign [$first getLocation] x y
    puts $list [format "%s %.3f %.3f %d %s" $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $used [join $entries {, }]]
  }
  close $list
  say "spare cells used      [expr [join [concat 0 [dict values $used_roles]] +]]: [join [lmap {role count} $used_roles { list $count $role }] {, }]"
  say "spare cells free      [expr [join [concat 0 [dict values $free_roles]] +]]: [join [lmap {role count} $free_roles { list $count $role }] {, }]"
} else {
  say "spare cells           none"
}

# Utilization
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
say [format "core                  %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
say [format "utilization           %.1f%% (cells, taps and macros over the core); standard cells alone %.1f%% of the core" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / $core_area}]]

# Starting utilization
# Where STAGE_START_AREA gives the synthesized netlist's area and instance count, its cells and macros over the
# same core.
if {[info exists ::env(STAGE_START_AREA)] && $::env(STAGE_START_AREA) ne ""} {
  lassign $::env(STAGE_START_AREA) start_area start_cells
  if {![string is double -strict $start_area] || ![string is integer -strict $start_cells] || $start_cells == 0} {
    miss "the starting area '$::env(STAGE_START_AREA)' can't be read"
  } else {
    say [format "starting utilization  %.1f%% (%d cells and macros of the synthesized netlist, %.0f um2, over the core)" \
      [expr {100.0 * $start_area / $core_area}] $start_cells $start_area]
  }
}

# Pin sides
# Each port must lie on the die edge of its interface.
set die [$block getDieArea]
set sides {
  west  {obs_valid obs_i* obs_q* clk rst_n}
  north {ref_valid ref_i* ref_q*}
  east  {cor_valid cor_i* cor_q*}
  south {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr irq scan_en test_mode scan_in* scan_out*}
}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set expected $side }
    }
  }
  if {$expected eq ""} {
    miss "$name belongs to no interface"
    continue
  }
  set found {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { lappend found west }
      if {[$box xMax] >= [$die xMax]} { lappend found east }
      if {[$box yMin] <= [$die yMin]} { lappend found south }
      if {[$box yMax] >= [$die yMax]} { lappend found north }
    }
  }
  if {$expected ni $found} {
    miss "$name lies on [expr {[llength $found] ? [join [lsort -unique $found] { and }] : {no edge}}], not on the $expected edge"
  }
  incr checked
}
say "pin sides             $checked ports checked against their edges"

# Verdict
if {$failures} {
  say "$failures misses"
  close $out
  error "physical_report: $failures misses"
}
say "all limits met"
close $out
