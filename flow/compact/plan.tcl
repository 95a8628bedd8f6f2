# Compact floorplan plan

# Tiers
# Each tier runs from the west edge to the east edge. A column holds macros of one orientation, the first on the
# tier's outer edge; an inner column hangs from the tier's inner edge instead. A fakeram has its pins on its west
# edge in R0, so R0 faces the logic to its west and MY the logic to its east. A channel's number is its share of
# the free width, in microns of this core. A gap is a fixed width between two macro backs. Spectra RAM B
# (spec_ref1, spec_obs1), which the accumulator reads and tap extraction loads from, takes the southern place of
# its stack, next to the band.
set ::plan_north {
  {column {u_cap_obs3 u_cap_obs2} MY}
  {channel 10.6 "observation capture"}
  {column {u_cap_obs1 u_cap_obs0} R0}
  {gap 2.16}
  {column {u_spec_ref0 u_spec_ref1} MY}
  {channel 24.8 "FFT engine"}
  {column {u_spec_obs0 u_spec_obs1} R0}
  {gap 2.16}
  {column {u_cap_ref3 u_cap_ref2} MY}
  {channel 10.6 "reference capture"}
  {column {u_cap_ref1 u_cap_ref0} R0}
}
set ::plan_south {
  {column {u_weight} MY inner}
  {channel 47.4 "solver"}
  {column {u_corr_ref} MY}
  {channel 37.4 "cross-spectrum accumulator"}
  {column {u_corr_pow} R0}
}

# Macros in a column stand this far apart
set ::plan_column_gap 2.0

# Pin edges
# West and east groups stand around the die's mid-height, the reference group over the reference capture channel,
# and the APB, interrupt and scan group on the south edge from the core's west edge to corr_ref.
set ::plan_pins {
  west {obs_i* obs_valid clk rst_n obs_q*}
  east {cor_i* cor_valid cor_q*}
  north {ref_i* ref_valid ref_q*}
  south {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr irq scan_en test_mode scan_in* scan_out*}
}

# Utilization of the core, cells and macros, in percent
# The outline holds the synthesized netlist at 64%. Scan, spares, the tree and repair add to it.
set ::plan_utilization {start 64.0 placed_max 74.0}

# Standard-cell density of each channel and of the band, in percent of their rows
# Placement must leave room for the tree and repair, which add about three points of the core.
set ::plan_density {placed 70.0 final 80.0}
