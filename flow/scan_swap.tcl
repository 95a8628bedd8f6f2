# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_swap: scan_en drives nothing" }

# Find the flops
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive threshold]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$threshold]
  } elseif {[$master isSequential] && ![string match ICG* $name] && ![$master isBlock]} {
    error "scan_swap: [$inst getName] is a $name, which has no scan twin"
  }
}
puts "scan_swap: [llength $flops] flops"

# Replace each flop
# Each DFFHQN becomes the SDFH of the same drive and threshold voltage, with its scan enable on scan_en.
# The scan input stays open until the chains are stitched after the first global placement.
set swapped 0
foreach flop $flops {
  lassign $flop inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} { error "scan_swap: no master $scan_name" }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$dont_touch} { $scan setDoNotTouch 1 }
  incr swapped
}
puts "scan_swap: $swapped flops are now scan flops"
