# Slice partition
include = "signoff/slice.limits.toml"
design = "designs/slice.json"
patience = 3

[files]
synth = "build/slice/synth/qldpc_slice.v"
def = "build/slice/layout/final.def"
gds = "build/slice/layout/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Scan is stitched after the first global placement. The RTL declares the
# ports and ties the outputs low, so the final netlist is compared with the
# shift enable held off.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# The slice has no test multiplexer: its clock comes through the top's core
# mux and its clock gates take scan_en, so test_mode has no load inside it.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the port is part of the slice's port list, and every test multiplexer sits at the top"

[[mode]]
name = "func"
sdc = ["constraints/slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/slice.sdc"]

# Port budgets by interface in func mode, as the specification derives them
# (Slice port budgets). For each key the first entry that matches binds, so
# the interfaces come first and every other port and mode falls to "*".
[[timing.port]]
name = "lmin_*"
modes = ["func"]
input_pct = [0.0, 60.0]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "hd_*"
modes = ["func"]
input_pct = [0.0, 60.0]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The bench runs the whole decoder, so the PLL model is needed here too
[[macro]]
name = "core_pll"
lef = "views/core_pll.lef"
lib = { slow = "views/core_pll_slow.lib", typical = "views/core_pll_typical.lib", fast = "views/core_pll_fast.lib" }
model = ["tb/models/core_pll_model_pkg.sv", "tb/models/core_pll.sv"]
