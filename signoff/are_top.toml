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
scheme = "synchroniser"
from = ["u_timebase.ref_toggle"]
reason = "the timebase toggle is the one ref_clk register that clk reads, through a two-stage synchroniser"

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

[[allow]]
what = "unread_input"
names = ["cfg_data[43]", "cfg_data[44]", "cfg_data[45]", "cfg_data[46]", "cfg_data[47]", "cfg_data[48]", "cfg_data[49]", "cfg_data[50]", "cfg_data[51]", "cfg_data[52]", "cfg_data[53]", "cfg_data[54]", "cfg_data[55]"]
reason = "bits 55:43 of a configuration beat carry no field (Interface, Configuration port), so the decoder never reads them"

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

# Bump sites of the M8 and M9 mesh, as the power grid stage places them: each net's bumps
# on a square array at a quarter of the slice pitch, moved onto the nearest M9 strap.
[power]
sources.VDD = [
  ["M9", 18.080, 18.866],
  ["M9", 68.080, 18.866],
  ["M9", 108.080, 18.866],
  ["M9", 158.080, 18.866],
  ["M9", 198.080, 18.866],
  ["M9", 238.080, 18.866],
  ["M9", 288.080, 18.866],
  ["M9", 328.080, 18.866],
  ["M9", 368.080, 18.866],
  ["M9", 418.080, 18.866],
  ["M9", 458.080, 18.866],
  ["M9", 498.080, 18.866],
  ["M9", 548.080, 18.866],
  ["M9", 588.080, 18.866],
  ["M9", 628.080, 18.866],
  ["M9", 678.080, 18.866],
  ["M9", 18.080, 61.931],
  ["M9", 68.080, 61.931],
  ["M9", 108.080, 61.931],
  ["M9", 158.080, 61.931],
  ["M9", 198.080, 61.931],
  ["M9", 238.080, 61.931],
  ["M9", 288.080, 61.931],
  ["M9", 328.080, 61.931],
  ["M9", 368.080, 61.931],
  ["M9", 418.080, 61.931],
  ["M9", 458.080, 61.931],
  ["M9", 498.080, 61.931],
  ["M9", 548.080, 61.931],
  ["M9", 588.080, 61.931],
  ["M9", 628.080, 61.931],
  ["M9", 678.080, 61.931],
  ["M9", 18.080, 104.996],
  ["M9", 68.080, 104.996],
  ["M9", 108.080, 104.996],
  ["M9", 158.080, 104.996],
  ["M9", 198.080, 104.996],
  ["M9", 238.080, 104.996],
  ["M9", 288.080, 104.996],
  ["M9", 328.080, 104.996],
  ["M9", 368.080, 104.996],
  ["M9", 418.080, 104.996],
  ["M9", 458.080, 104.996],
  ["M9", 498.080, 104.996],
  ["M9", 548.080, 104.996],
  ["M9", 588.080, 104.996],
  ["M9", 628.080, 104.996],
  ["M9", 678.080, 104.996],
  ["M9", 18.080, 148.061],
  ["M9", 68.080, 148.061],
  ["M9", 108.080, 148.061],
  ["M9", 158.080, 148.061],
  ["M9", 198.080, 148.061],
  ["M9", 238.080, 148.061],
  ["M9", 288.080, 148.061],
  ["M9", 328.080, 148.061],
  ["M9", 368.080, 148.061],
  ["M9", 418.080, 148.061],
  ["M9", 458.080, 148.061],
  ["M9", 498.080, 148.061],
  ["M9", 548.080, 148.061],
  ["M9", 588.080, 148.061],
  ["M9", 628.080, 148.061],
  ["M9", 678.080, 148.061],
  ["M9", 18.080, 191.126],
  ["M9", 68.080, 191.126],
  ["M9", 108.080, 191.126],
  ["M9", 158.080, 191.126],
  ["M9", 198.080, 191.126],
  ["M9", 238.080, 191.126],
  ["M9", 288.080, 191.126],
  ["M9", 328.080, 191.126],
  ["M9", 368.080, 191.126],
  ["M9", 418.080, 191.126],
  ["M9", 458.080, 191.126],
  ["M9", 498.080, 191.126],
  ["M9", 548.080, 191.126],
  ["M9", 588.080, 191.126],
  ["M9", 628.080, 191.126],
  ["M9", 678.080, 191.126],
  ["M9", 18.080, 234.191],
  ["M9", 68.080, 234.191],
  ["M9", 108.080, 234.191],
  ["M9", 158.080, 234.191],
  ["M9", 198.080, 234.191],
  ["M9", 238.080, 234.191],
  ["M9", 288.080, 234.191],
  ["M9", 328.080, 234.191],
  ["M9", 368.080, 234.191],
  ["M9", 418.080, 234.191],
  ["M9", 458.080, 234.191],
  ["M9", 498.080, 234.191],
  ["M9", 548.080, 234.191],
  ["M9", 588.080, 234.191],
  ["M9", 628.080, 234.191],
  ["M9", 678.080, 234.191],
  ["M9", 18.080, 277.256],
  ["M9", 68.080, 277.256],
  ["M9", 108.080, 277.256],
  ["M9", 158.080, 277.256],
  ["M9", 198.080, 277.256],
  ["M9", 238.080, 277.256],
  ["M9", 288.080, 277.256],
  ["M9", 328.080, 277.256],
  ["M9", 368.080, 277.256],
  ["M9", 418.080, 277.256],
  ["M9", 458.080, 277.256],
  ["M9", 498.080, 277.256],
  ["M9", 548.080, 277.256],
  ["M9", 588.080, 277.256],
  ["M9", 628.080, 277.256],
  ["M9", 678.080, 277.256],
  ["M9", 18.080, 320.321],
  ["M9", 68.080, 320.321],
  ["M9", 108.080, 320.321],
  ["M9", 158.080, 320.321],
  ["M9", 198.080, 320.321],
  ["M9", 238.080, 320.321],
  ["M9", 288.080, 320.321],
  ["M9", 328.080, 320.321],
  ["M9", 368.080, 320.321],
  ["M9", 418.080, 320.321],
  ["M9", 458.080, 320.321],
  ["M9", 498.080, 320.321],
  ["M9", 548.080, 320.321],
  ["M9", 588.080, 320.321],
  ["M9", 628.080, 320.321],
  ["M9", 678.080, 320.321],
]
sources.VSS = [
  ["M9", 3.080, 40.399],
  ["M9", 43.080, 40.399],
  ["M9", 83.080, 40.399],
  ["M9", 133.080, 40.399],
  ["M9", 173.080, 40.399],
  ["M9", 223.080, 40.399],
  ["M9", 263.080, 40.399],
  ["M9", 303.080, 40.399],
  ["M9", 353.080, 40.399],
  ["M9", 393.080, 40.399],
  ["M9", 433.080, 40.399],
  ["M9", 483.080, 40.399],
  ["M9", 523.080, 40.399],
  ["M9", 563.080, 40.399],
  ["M9", 613.080, 40.399],
  ["M9", 653.080, 40.399],
  ["M9", 693.080, 40.399],
  ["M9", 3.080, 83.464],
  ["M9", 43.080, 83.464],
  ["M9", 83.080, 83.464],
  ["M9", 133.080, 83.464],
  ["M9", 173.080, 83.464],
  ["M9", 223.080, 83.464],
  ["M9", 263.080, 83.464],
  ["M9", 303.080, 83.464],
  ["M9", 353.080, 83.464],
  ["M9", 393.080, 83.464],
  ["M9", 433.080, 83.464],
  ["M9", 483.080, 83.464],
  ["M9", 523.080, 83.464],
  ["M9", 563.080, 83.464],
  ["M9", 613.080, 83.464],
  ["M9", 653.080, 83.464],
  ["M9", 693.080, 83.464],
  ["M9", 3.080, 126.529],
  ["M9", 43.080, 126.529],
  ["M9", 83.080, 126.529],
  ["M9", 133.080, 126.529],
  ["M9", 173.080, 126.529],
  ["M9", 223.080, 126.529],
  ["M9", 263.080, 126.529],
  ["M9", 303.080, 126.529],
  ["M9", 353.080, 126.529],
  ["M9", 393.080, 126.529],
  ["M9", 433.080, 126.529],
  ["M9", 483.080, 126.529],
  ["M9", 523.080, 126.529],
  ["M9", 563.080, 126.529],
  ["M9", 613.080, 126.529],
  ["M9", 653.080, 126.529],
  ["M9", 693.080, 126.529],
  ["M9", 3.080, 169.594],
  ["M9", 43.080, 169.594],
  ["M9", 83.080, 169.594],
  ["M9", 133.080, 169.594],
  ["M9", 173.080, 169.594],
  ["M9", 223.080, 169.594],
  ["M9", 263.080, 169.594],
  ["M9", 303.080, 169.594],
  ["M9", 353.080, 169.594],
  ["M9", 393.080, 169.594],
  ["M9", 433.080, 169.594],
  ["M9", 483.080, 169.594],
  ["M9", 523.080, 169.594],
  ["M9", 563.080, 169.594],
  ["M9", 613.080, 169.594],
  ["M9", 653.080, 169.594],
  ["M9", 693.080, 169.594],
  ["M9", 3.080, 212.659],
  ["M9", 43.080, 212.659],
  ["M9", 83.080, 212.659],
  ["M9", 133.080, 212.659],
  ["M9", 173.080, 212.659],
  ["M9", 223.080, 212.659],
  ["M9", 263.080, 212.659],
  ["M9", 303.080, 212.659],
  ["M9", 353.080, 212.659],
  ["M9", 393.080, 212.659],
  ["M9", 433.080, 212.659],
  ["M9", 483.080, 212.659],
  ["M9", 523.080, 212.659],
  ["M9", 563.080, 212.659],
  ["M9", 613.080, 212.659],
  ["M9", 653.080, 212.659],
  ["M9", 693.080, 212.659],
  ["M9", 3.080, 255.724],
  ["M9", 43.080, 255.724],
  ["M9", 83.080, 255.724],
  ["M9", 133.080, 255.724],
  ["M9", 173.080, 255.724],
  ["M9", 223.080, 255.724],
  ["M9", 263.080, 255.724],
  ["M9", 303.080, 255.724],
  ["M9", 353.080, 255.724],
  ["M9", 393.080, 255.724],
  ["M9", 433.080, 255.724],
  ["M9", 483.080, 255.724],
  ["M9", 523.080, 255.724],
  ["M9", 563.080, 255.724],
  ["M9", 613.080, 255.724],
  ["M9", 653.080, 255.724],
  ["M9", 693.080, 255.724],
  ["M9", 3.080, 298.789],
  ["M9", 43.080, 298.789],
  ["M9", 83.080, 298.789],
  ["M9", 133.080, 298.789],
  ["M9", 173.080, 298.789],
  ["M9", 223.080, 298.789],
  ["M9", 263.080, 298.789],
  ["M9", 303.080, 298.789],
  ["M9", 353.080, 298.789],
  ["M9", 393.080, 298.789],
  ["M9", 433.080, 298.789],
  ["M9", 483.080, 298.789],
  ["M9", 523.080, 298.789],
  ["M9", 563.080, 298.789],
  ["M9", 613.080, 298.789],
  ["M9", 653.080, 298.789],
  ["M9", 693.080, 298.789],
  ["M9", 3.080, 341.854],
  ["M9", 43.080, 341.854],
  ["M9", 83.080, 341.854],
  ["M9", 133.080, 341.854],
  ["M9", 173.080, 341.854],
  ["M9", 223.080, 341.854],
  ["M9", 263.080, 341.854],
  ["M9", 303.080, 341.854],
  ["M9", 353.080, 341.854],
  ["M9", 393.080, 341.854],
  ["M9", 433.080, 341.854],
  ["M9", 483.080, 341.854],
  ["M9", 523.080, 341.854],
  ["M9", 563.080, 341.854],
  ["M9", 613.080, 341.854],
  ["M9", 653.080, 341.854],
  ["M9", 693.080, 341.854],
]
