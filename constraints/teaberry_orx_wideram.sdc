# TEABERRY-ORX release 1.6 SRAM derate

# The 256 x 256 macros have a typical view only, as the other SRAMs, so they get twice the derate of the cells.
# Each mode's constraints and the layout's read this file after their own.
set wide_sram_cells [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay $wide_sram_cells
set_timing_derate -late 1.10 -cell_delay $wide_sram_cells
