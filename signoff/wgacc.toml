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

# test_mode bypasses the reset synchronizer, so in shift rst_n is a static test input.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode selects rst_n around the reset synchronizer; it is held during shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_command_crossing.acknowledge", "u_control.u_command_crossing.request", "u_control.u_status_crossing.acknowledge", "u_control.u_status_crossing.request", "u_reset_control.core_busy", "u_reset_control.u_reset_sync.stage2"]
reason = "four-phase request and acknowledge levels of the command and status handshakes, the core's busy flag, and the reset synchronizer's output seen early on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_command_crossing.held_op", "u_control.u_command_crossing.held_payload"]
reason = "command operands held from the request until the acknowledge; the core samples them while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_command_crossing.refused"]
reason = "held with the acknowledge; hclk records it when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_status_crossing.snapshot"]
reason = "snapshot held from its capture until the request falls; hclk takes it when the synchronized acknowledge rises"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "word registers of at most 24 bits: byte lanes, SEQ against NONSEQ, bursts and protection do not change a transfer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"


# The core's bumps, on the M9 straps of the grid (VDD at 8.28 um and VSS at 5.08 um from the
# west edge, every 40 um) and every 40 um along them
[power]
sources.VDD = [
  ["M9", 8.28, 8.0], ["M9", 8.28, 48.0], ["M9", 8.28, 88.0],
  ["M9", 48.28, 8.0], ["M9", 48.28, 48.0], ["M9", 48.28, 88.0],
  ["M9", 88.28, 8.0], ["M9", 88.28, 48.0], ["M9", 88.28, 88.0],
  ["M9", 128.28, 8.0], ["M9", 128.28, 48.0], ["M9", 128.28, 88.0],
  ["M9", 168.28, 8.0], ["M9", 168.28, 48.0], ["M9", 168.28, 88.0],
  ["M9", 208.28, 8.0], ["M9", 208.28, 48.0], ["M9", 208.28, 88.0],
  ["M9", 248.28, 8.0], ["M9", 248.28, 48.0], ["M9", 248.28, 88.0],
  ["M9", 288.28, 8.0], ["M9", 288.28, 48.0], ["M9", 288.28, 88.0],
  ["M9", 328.28, 8.0], ["M9", 328.28, 48.0], ["M9", 328.28, 88.0],
  ["M9", 368.28, 8.0], ["M9", 368.28, 48.0], ["M9", 368.28, 88.0],
]
sources.VSS = [
  ["M9", 5.08, 8.0], ["M9", 5.08, 48.0], ["M9", 5.08, 88.0],
  ["M9", 45.08, 8.0], ["M9", 45.08, 48.0], ["M9", 45.08, 88.0],
  ["M9", 85.08, 8.0], ["M9", 85.08, 48.0], ["M9", 85.08, 88.0],
  ["M9", 125.08, 8.0], ["M9", 125.08, 48.0], ["M9", 125.08, 88.0],
  ["M9", 165.08, 8.0], ["M9", 165.08, 48.0], ["M9", 165.08, 88.0],
  ["M9", 205.08, 8.0], ["M9", 205.08, 48.0], ["M9", 205.08, 88.0],
  ["M9", 245.08, 8.0], ["M9", 245.08, 48.0], ["M9", 245.08, 88.0],
  ["M9", 285.08, 8.0], ["M9", 285.08, 48.0], ["M9", 285.08, 88.0],
  ["M9", 325.08, 8.0], ["M9", 325.08, 48.0], ["M9", 325.08, 88.0],
  ["M9", 365.08, 8.0], ["M9", 365.08, 48.0], ["M9", 365.08, 88.0],
]
