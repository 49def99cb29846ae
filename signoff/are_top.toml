# Chip top: sign-off configuration of the implementation
include = "signoff/are_top.limits.toml"
design = "designs/are_top.json"
patience = 4

[files]
synth = "build/are_top/1_synth.v"
def = "build/are_top/final.def"
gds = "build/are_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/are_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/are_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "are_slice"
lef = "build/are_slice/views/are_slice.lef"
gds = "build/are_slice/final.gds"
lib = { slow = "build/are_slice/views/are_slice_slow.lib", fast = "build/are_slice/views/are_slice_fast.lib", typical = "build/are_slice/views/are_slice_typical.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is an outside pin, synchronized into clk before use"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
modes = ["func"]
reason = "the time reference reset is an outside pin, synchronized into ref_clk and into clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "s*_scan_in*", "s*_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port driver and load, scan ports, and the budgets in shift mode, which the
# specification gives for the functional mode only.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "*scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "s*_in_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "s*_out_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "nack_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
