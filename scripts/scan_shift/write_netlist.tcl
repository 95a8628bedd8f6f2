# Netlist of a layout for simulation

read_db $::env(STAGE_DB)

# Write every cell but the physical-only ones
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(STAGE_NETLIST)
puts "write_netlist: $::env(STAGE_NETLIST) from $::env(STAGE_DB)"
