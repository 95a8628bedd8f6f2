kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 3.0, fakeram7_256x34 = 3.0, fakeram7_256x256 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["obs_*"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["cor_*"]
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_update_cycles"
max = 48000

[[goal]]
figure = "bench_stream_latency_cycles"
max = 10

[[goal]]
figure = "bench_stream_rate_pct"
min = 100

[[goal]]
figure = "die_area_um2"
max = 28900

[[goal]]
figure = "power_mw"
max = 72
