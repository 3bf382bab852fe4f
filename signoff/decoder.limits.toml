# Decoder top level (qldpc_decoder): the specification's limits
kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.core_pll = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.4815

[[timing.clock]]
name = "axi_clk"
modes = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = "test_clk"
modes = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.022]

# The streams are timed against their forwarded clocks (synd_clk, corr_clk)
# at the block's pins.
[[timing.port]]
name = "synd_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]
against = "pin"

[[timing.port]]
name = "corr_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
against = "pin"

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "iteration_cycles_at_64_lanes"
value = "bench_iteration_cycles * bench_lanes / 64"
max = 450

# Outline fixed at RTL freeze: 390.798 x 919.620 um
[[goal]]
figure = "die_width_um"
max = 390.80

[[goal]]
figure = "die_height_um"
max = 919.63

[[goal]]
figure = "die_area_um2"
max = 359390
