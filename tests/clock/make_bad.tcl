# Bad input for the clock report

# Clock one SRAM straight from the clock port
# u_spec_ref1's clock pin leaves its leaf net for the port's net, so it is clocked at the root of the tree.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set iterm [[$block findInst u_spec_ref1.u_macro] findITerm clk]
set root [[$block findBTerm clk] getNet]
$iterm disconnect
$iterm connect $root
write_db $::env(BAD_DB)
puts "make_bad: u_spec_ref1.u_macro/clk moved to [$root getName] in $::env(BAD_DB)"
