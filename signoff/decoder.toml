# Decoder top level
include = ["signoff/decoder.limits.toml", "signoff/decoder.power.toml"]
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
# shift enable and the test mode held off. The stitch also drives each
# slice's scan_in pins from the top's chains, where the RTL ties them low.
# With scan_en low a slice never reads them, so they are held low for the
# comparison.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement, and they also drive the slices' scan_in pins, which a slice reads only while scan_en is high"

# The port takes whole 32-bit words and ignores address bits 1:0, as the
# interface specification states.
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "byte offsets within a 32-bit word, which an AXI4-Lite port of whole words ignores"

# Clock-domain crossings, all between the AXI domain and the core domain
# (core_clk in func mode, test_clk in the test modes)
[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.core_rst", "u_load_fifo.ack", "u_load_fifo.rd_closed", "u_load_fifo.rd_gray", "u_load_fifo.request", "u_load_fifo.wr_gray", "u_pll.locked"]
reason = "two-stage synchronizer wrappers: the load FIFO's Gray pointers and its clear handshake, the core-in-reset flag into the AXI domain, and the PLL lock into both domains"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clocking.u_core_reset_sync.stage"]
reason = "the asynchronous core reset enters only its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
to = ["u_clocking.u_axi_reset_sync.stage"]
reason = "the asynchronous AXI reset enters only its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_load_fifo.g_entry[*].entry"]
reason = "load FIFO words, read in the core domain only below the synchronized write pointer"

[[mode]]
name = "func"
sdc = ["constraints/decoder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/decoder.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/decoder.sdc"]
