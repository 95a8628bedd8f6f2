// RAM clock counter on the 256 x 128 wrappers
bind orx_sram_256x128 ram_clock_counter u_ram_clock (
  .clk       (clk),
  .macro_clk (u_macro.clk),
  .macro_ce  (u_macro.ce_in)
);
