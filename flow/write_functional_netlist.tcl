# Placed netlist without the scan outputs

read_db $::env(STAGE_DB)

# Take off the scan outputs
# The RTL ties them low, and the equivalence job holds scan_en at 0.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != 8} { error "write_functional_netlist: $removed scan outputs found, not 8" }
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(STAGE_NETLIST)
puts "write_functional_netlist: $::env(STAGE_NETLIST) without its 8 scan outputs"
