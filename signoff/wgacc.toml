# wgacc: the top level with four instances of the hardened partition
include = "signoff/wgacc.limits.toml"
design = "designs/wgacc.json"

[files]
synth = "build/wgacc/synth.v"
def = "build/wgacc/final.def"
gds = "build/wgacc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wgacc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wgacc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "wgacc_part"
lef = "build/wgacc_part/abstract/wgacc_part.lef"
gds = "build/wgacc_part/final.gds"
lib = { slow = "build/wgacc_part/abstract/wgacc_part_slow.lib", typical = "build/wgacc_part/abstract/wgacc_part_typical.lib", fast = "build/wgacc_part/abstract/wgacc_part_fast.lib" }

# Scan ports are held by case analysis in func; hresetn is released on hclk like an AHB input.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset into the reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
