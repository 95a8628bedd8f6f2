# TEABERRY-ORX layout constraints

# Functional core period in ps
# A speed grade sets CORE_PERIOD in the environment; releases 1.0 and 1.1 run at 889 ps.
set core_period 889
if {[info exists ::env(CORE_PERIOD)]} { set core_period $::env(CORE_PERIOD) }

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have typical views only, so they get twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Observation input
set observation [get_ports {obs_valid obs_i[*] obs_q[*]}]
set_input_delay {*}$core_edge -max 445 $observation
set_input_delay {*}$core_edge -min 0 $observation

# Reference input
set reference [get_ports {ref_valid ref_i[*] ref_q[*]}]
set_input_delay {*}$core_edge -max 400 $reference
set_input_delay {*}$core_edge -min 0 $reference

# Corrected output
set corrected [get_ports {cor_valid cor_i[*] cor_q[*]}]
set_output_delay {*}$core_edge -max 355 $corrected
set_output_delay {*}$core_edge -min 0 $corrected

# APB and interrupt
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Test controls and scan chains
# scan_en and test_mode stay free here, so that the shift paths get hold repair at the functional clock. Their setup, and that of the chains, is cut because sign-off times those paths at 10 ns in shift mode.
set test_controls [get_ports {scan_en test_mode}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 4000 $test_controls
set_input_delay {*}$core_edge -min 0 $test_controls
set_input_delay {*}$apb_edge -max 4000 -add_delay $test_controls
set_input_delay {*}$apb_edge -min 0 -add_delay $test_controls
set_input_delay {*}$core_edge -max 4000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 4000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$apb_edge -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[7]}]
set_false_path -setup -from [get_ports {scan_en test_mode scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Asynchronous resets
# rst_n and presetn are asserted at any time. With test_mode free they also reach the flops through the reset bypass, so they get the shift mode's bound here, without clock latency, and no hold check.
set_max_delay 4000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock-domain crossings
# clk and pclk are asynchronous and meet only in the register bridge, through synchronizers and through data held stable while the request is up. Bound those paths to one core period, without clock latency, and check no hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
