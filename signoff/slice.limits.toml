# Slice partition (qldpc_slice): the specification's limits
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 1

[routing]
top_layer = "M6"

# The specification's SRAM power for this analysis. The command adds these
# figures to the memories' Liberty power, so the slice's own drop is judged
# on more than the specification's power.
[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 1.8
macro_mw.fakeram7_128x64 = 1.0
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeregfile_64x64 = 1.0
macro_mw.fakeregfile_128x64 = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407

[[timing.clock]]
name = "test_clk"
modes = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.022]

# Outline fixed at RTL freeze: 134.298 x 272.430 um
[[goal]]
figure = "die_width_um"
max = 134.30

[[goal]]
figure = "die_height_um"
max = 272.44

[[goal]]
figure = "die_area_um2"
max = 36590
