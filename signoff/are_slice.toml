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

# Slice port budgets: the top's port budgets plus its port buffer and strip wire
# (30 ps) outside the slice, and half of the link cycle for the registered links.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "out_*"
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = "jt_*"
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]

[[timing.port]]
name = "nack_*"
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]

[[timing.port]]
name = "tick"
input_ns = [0.0, 0.485]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.485]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
