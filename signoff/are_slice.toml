# Slice partition: sign-off configuration of the implementation
include = "signoff/are_slice.limits.toml"
design = "designs/are_slice.json"
patience = 3

[files]
synth = "build/are_slice/1_synth.v"
def = "build/are_slice/final.def"
gds = "build/are_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/are_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/are_slice.shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
