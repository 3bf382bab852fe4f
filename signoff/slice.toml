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

[[mode]]
name = "func"
sdc = ["constraints/slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/slice.sdc"]
