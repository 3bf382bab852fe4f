# Decoder top level
include = "signoff/decoder.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/decoder/synth/qldpc_decoder.v"
def = "build/decoder/layout/final.def"
gds = "build/decoder/layout/final.gds"

# Slice memories (kit macros with our own simulation models)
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

# PLL black box
[[macro]]
name = "core_pll"
lef = "views/core_pll.lef"
lib = { slow = "views/core_pll_slow.lib", typical = "views/core_pll_typical.lib", fast = "views/core_pll_fast.lib" }
model = ["tb/models/core_pll_model_pkg.sv", "tb/models/core_pll.sv"]

# Hardened slice
[[macro]]
name = "qldpc_slice"
lef = "build/slice/views/qldpc_slice.lef"
gds = "build/slice/layout/final.gds"
lib = { slow = "build/slice/views/qldpc_slice_slow.lib", typical = "build/slice/views/qldpc_slice_typical.lib", fast = "build/slice/views/qldpc_slice_fast.lib" }

# Scan is stitched after the first global placement. The RTL declares the
# ports and ties the outputs low, so the final netlist is compared with the
# shift enable and the test mode held off.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[mode]]
name = "func"
sdc = ["constraints/decoder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/decoder.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/decoder.sdc"]
