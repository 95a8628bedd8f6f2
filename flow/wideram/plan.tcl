# Wide-memory floorplan plan

# Tiers
# Release 1.4's tiers and band, with each capture stack of two facing columns replaced by one 256 x 256 macro
# turned to its channel. The spectra stacks and the FFT channel keep their places. The last column of each tier
# stands flush with the core's east edge. A channel's number is its share of the free width, in microns of this
# core.
set ::plan_north {
  {column {u_cap_obs} MY}
  {channel 13.0 "observation capture"}
  {column {u_spec_ref0 u_spec_ref1} MY}
  {channel 24.8 "FFT engine"}
  {column {u_spec_obs0 u_spec_obs1} R0}
  {channel 12.9 "reference capture"}
  {column {u_cap_ref} R0}
}
set ::plan_south {
  {column {u_weight} MY inner}
  {channel 85.0 "solver and accumulator"}
  {column {u_corr} R0}
}

# Macros in a column stand this far apart
set ::plan_column_gap 2.0

# Pin edges
# The pins are release 1.4's. The reference group stands over cap_ref, whose channel lies west of it: that is
# this build's written exception to release 1.4's rule. The input registers get regions at the channel's top
# (flow/wideram/reference_region.tcl), and the floorplan check holds each within plan_reference_reach of its
# pin, in a straight line.
set ::plan_pins {
  west {obs_i* obs_valid clk rst_n obs_q*}
  east {cor_i* cor_valid cor_q*}
  north {ref_i* ref_valid ref_q*}
  south {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr irq scan_en test_mode scan_in* scan_out*}
}
set ::plan_reference_macro u_cap_ref
set ::plan_reference_reach 20.0
set ::plan_south_limit u_corr

# Utilization of the core, cells and macros, in percent
set ::plan_utilization {start 64.0 placed_max 74.0}

# Standard-cell density of each channel and of the band, in percent of their rows
set ::plan_density {placed 70.0 final 80.0}
