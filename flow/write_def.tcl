# Stage database to DEF

read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
puts "write_def: $::env(STAGE_DEF)"
if {[info exists ::env(STAGE_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(STAGE_NETLIST)
  puts "write_def: $::env(STAGE_NETLIST)"
}
