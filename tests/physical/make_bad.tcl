# Bad input for the physical report

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Turn every cell with an SLVT twin to SLVT
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$inst isDoNotTouch]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr swapped
}

# Put a clock inverter on a data path
set inverter ""
foreach inst [$block getInsts] {
  if {[string match INVx2_ASAP7_75t_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    set inverter $inst
    break
  }
}
if {$inverter eq ""} { error "make_bad: no INVx2 to swap" }
$inverter swapMaster [$db findMaster CKINVDCx5p33_ASAP7_75t_SL]

# Move cor_valid to the west edge
set bterm [$block findBTerm cor_valid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set south [$box yMin]
set north [$box yMax]
set west [[$block getDieArea] xMin]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $west $south [expr {$west + $width}] $north
$pin setPlacementStatus PLACED

write_db $::env(BAD_DB)
puts "make_bad: $swapped cells turned to SLVT, [$inverter getName] made a clock inverter and cor_valid moved to the west edge in $::env(BAD_DB)"
