# wgacc_1g_eco2: the spare top after ECO 2, whose change every level's RTL now carries
include = "signoff/wgacc_1g_eco2.limits.toml"
design = "designs/wgacc_1g_eco2.json"

[files]
synth = "build/wgacc_1g_eco2/synth.v"
def = "build/wgacc_1g_eco2/final.def"
gds = "build/wgacc_1g_eco2/final.gds"

# A drop-in part: the release 1.0 top's ports, pins, pin order and outline, and its M8/M9 grid.
# The layout is the spare top's, copied by make; the sign-off refuses a [frozen] start that is the
# final layout itself.
[frozen]
start = "build/wgacc/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "ECO 2's change is part of the spare top's RTL, so its layout is the spare top's, in the released top's slot"

[[mode]]
name = "func"
sdc = ["constraints/wgacc_1g_eco2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wgacc_1g_eco2_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "wgacc_part"
lef = "build/wgacc_part_1g_spare/abstract/wgacc_part_1g_spare.lef"
gds = "build/wgacc_part_1g_spare/final.gds"
lib = { slow = "build/wgacc_part_1g_spare/abstract/wgacc_part_1g_spare_slow.lib", typical = "build/wgacc_part_1g_spare/abstract/wgacc_part_1g_spare_typical.lib", fast = "build/wgacc_part_1g_spare/abstract/wgacc_part_1g_spare_fast.lib" }

# Scan ports are held by case analysis in func; hresetn is released on hclk like an AHB input.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.300]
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
scheme = "synchroniser"
from = ["u_drain_monitor.drained_toggle"]
reason = "tile drained toggle; hclk takes it through u_drained_sync and an edge detect"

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


# The core's bumps: one of each net in every 40 um square, VDD every 40 um from x = 12 um and VSS
# 20 um east of each, in rows at y = 8, 48 and 88 um. Each bump is a 16 um pad over two M9 straps
# of its net, which it feeds at points 4 um apart along the pad.
[power]
# written by scripts/bump_sources.py from the M9 straps of the layout
sources.VDD = [
  ["M9", 8.000, 2.0], ["M9", 8.000, 6.0], ["M9", 8.000, 10.0], ["M9", 8.000, 14.0],
  ["M9", 16.000, 2.0], ["M9", 16.000, 6.0], ["M9", 16.000, 10.0], ["M9", 16.000, 14.0],
  ["M9", 8.000, 42.0], ["M9", 8.000, 46.0], ["M9", 8.000, 50.0], ["M9", 8.000, 54.0],
  ["M9", 16.000, 42.0], ["M9", 16.000, 46.0], ["M9", 16.000, 50.0], ["M9", 16.000, 54.0],
  ["M9", 8.000, 82.0], ["M9", 8.000, 86.0], ["M9", 8.000, 90.0], ["M9", 8.000, 94.0],
  ["M9", 16.000, 82.0], ["M9", 16.000, 86.0], ["M9", 16.000, 90.0], ["M9", 16.000, 94.0],
  ["M9", 48.000, 2.0], ["M9", 48.000, 6.0], ["M9", 48.000, 10.0], ["M9", 48.000, 14.0],
  ["M9", 56.000, 2.0], ["M9", 56.000, 6.0], ["M9", 56.000, 10.0], ["M9", 56.000, 14.0],
  ["M9", 48.000, 42.0], ["M9", 48.000, 46.0], ["M9", 48.000, 50.0], ["M9", 48.000, 54.0],
  ["M9", 56.000, 42.0], ["M9", 56.000, 46.0], ["M9", 56.000, 50.0], ["M9", 56.000, 54.0],
  ["M9", 48.000, 82.0], ["M9", 48.000, 86.0], ["M9", 48.000, 90.0], ["M9", 48.000, 94.0],
  ["M9", 56.000, 82.0], ["M9", 56.000, 86.0], ["M9", 56.000, 90.0], ["M9", 56.000, 94.0],
  ["M9", 88.000, 2.0], ["M9", 88.000, 6.0], ["M9", 88.000, 10.0], ["M9", 88.000, 14.0],
  ["M9", 96.000, 2.0], ["M9", 96.000, 6.0], ["M9", 96.000, 10.0], ["M9", 96.000, 14.0],
  ["M9", 88.000, 42.0], ["M9", 88.000, 46.0], ["M9", 88.000, 50.0], ["M9", 88.000, 54.0],
  ["M9", 96.000, 42.0], ["M9", 96.000, 46.0], ["M9", 96.000, 50.0], ["M9", 96.000, 54.0],
  ["M9", 88.000, 82.0], ["M9", 88.000, 86.0], ["M9", 88.000, 90.0], ["M9", 88.000, 94.0],
  ["M9", 96.000, 82.0], ["M9", 96.000, 86.0], ["M9", 96.000, 90.0], ["M9", 96.000, 94.0],
  ["M9", 128.000, 2.0], ["M9", 128.000, 6.0], ["M9", 128.000, 10.0], ["M9", 128.000, 14.0],
  ["M9", 136.000, 2.0], ["M9", 136.000, 6.0], ["M9", 136.000, 10.0], ["M9", 136.000, 14.0],
  ["M9", 128.000, 42.0], ["M9", 128.000, 46.0], ["M9", 128.000, 50.0], ["M9", 128.000, 54.0],
  ["M9", 136.000, 42.0], ["M9", 136.000, 46.0], ["M9", 136.000, 50.0], ["M9", 136.000, 54.0],
  ["M9", 128.000, 82.0], ["M9", 128.000, 86.0], ["M9", 128.000, 90.0], ["M9", 128.000, 94.0],
  ["M9", 136.000, 82.0], ["M9", 136.000, 86.0], ["M9", 136.000, 90.0], ["M9", 136.000, 94.0],
  ["M9", 168.000, 2.0], ["M9", 168.000, 6.0], ["M9", 168.000, 10.0], ["M9", 168.000, 14.0],
  ["M9", 176.000, 2.0], ["M9", 176.000, 6.0], ["M9", 176.000, 10.0], ["M9", 176.000, 14.0],
  ["M9", 168.000, 42.0], ["M9", 168.000, 46.0], ["M9", 168.000, 50.0], ["M9", 168.000, 54.0],
  ["M9", 176.000, 42.0], ["M9", 176.000, 46.0], ["M9", 176.000, 50.0], ["M9", 176.000, 54.0],
  ["M9", 168.000, 82.0], ["M9", 168.000, 86.0], ["M9", 168.000, 90.0], ["M9", 168.000, 94.0],
  ["M9", 176.000, 82.0], ["M9", 176.000, 86.0], ["M9", 176.000, 90.0], ["M9", 176.000, 94.0],
  ["M9", 208.000, 2.0], ["M9", 208.000, 6.0], ["M9", 208.000, 10.0], ["M9", 208.000, 14.0],
  ["M9", 216.000, 2.0], ["M9", 216.000, 6.0], ["M9", 216.000, 10.0], ["M9", 216.000, 14.0],
  ["M9", 208.000, 42.0], ["M9", 208.000, 46.0], ["M9", 208.000, 50.0], ["M9", 208.000, 54.0],
  ["M9", 216.000, 42.0], ["M9", 216.000, 46.0], ["M9", 216.000, 50.0], ["M9", 216.000, 54.0],
  ["M9", 208.000, 82.0], ["M9", 208.000, 86.0], ["M9", 208.000, 90.0], ["M9", 208.000, 94.0],
  ["M9", 216.000, 82.0], ["M9", 216.000, 86.0], ["M9", 216.000, 90.0], ["M9", 216.000, 94.0],
  ["M9", 248.000, 2.0], ["M9", 248.000, 6.0], ["M9", 248.000, 10.0], ["M9", 248.000, 14.0],
  ["M9", 256.000, 2.0], ["M9", 256.000, 6.0], ["M9", 256.000, 10.0], ["M9", 256.000, 14.0],
  ["M9", 248.000, 42.0], ["M9", 248.000, 46.0], ["M9", 248.000, 50.0], ["M9", 248.000, 54.0],
  ["M9", 256.000, 42.0], ["M9", 256.000, 46.0], ["M9", 256.000, 50.0], ["M9", 256.000, 54.0],
  ["M9", 248.000, 82.0], ["M9", 248.000, 86.0], ["M9", 248.000, 90.0], ["M9", 248.000, 94.0],
  ["M9", 256.000, 82.0], ["M9", 256.000, 86.0], ["M9", 256.000, 90.0], ["M9", 256.000, 94.0],
  ["M9", 288.000, 2.0], ["M9", 288.000, 6.0], ["M9", 288.000, 10.0], ["M9", 288.000, 14.0],
  ["M9", 296.000, 2.0], ["M9", 296.000, 6.0], ["M9", 296.000, 10.0], ["M9", 296.000, 14.0],
  ["M9", 288.000, 42.0], ["M9", 288.000, 46.0], ["M9", 288.000, 50.0], ["M9", 288.000, 54.0],
  ["M9", 296.000, 42.0], ["M9", 296.000, 46.0], ["M9", 296.000, 50.0], ["M9", 296.000, 54.0],
  ["M9", 288.000, 82.0], ["M9", 288.000, 86.0], ["M9", 288.000, 90.0], ["M9", 288.000, 94.0],
  ["M9", 296.000, 82.0], ["M9", 296.000, 86.0], ["M9", 296.000, 90.0], ["M9", 296.000, 94.0],
  ["M9", 328.000, 2.0], ["M9", 328.000, 6.0], ["M9", 328.000, 10.0], ["M9", 328.000, 14.0],
  ["M9", 336.000, 2.0], ["M9", 336.000, 6.0], ["M9", 336.000, 10.0], ["M9", 336.000, 14.0],
  ["M9", 328.000, 42.0], ["M9", 328.000, 46.0], ["M9", 328.000, 50.0], ["M9", 328.000, 54.0],
  ["M9", 336.000, 42.0], ["M9", 336.000, 46.0], ["M9", 336.000, 50.0], ["M9", 336.000, 54.0],
  ["M9", 328.000, 82.0], ["M9", 328.000, 86.0], ["M9", 328.000, 90.0], ["M9", 328.000, 94.0],
  ["M9", 336.000, 82.0], ["M9", 336.000, 86.0], ["M9", 336.000, 90.0], ["M9", 336.000, 94.0],
  ["M9", 368.000, 2.0], ["M9", 368.000, 6.0], ["M9", 368.000, 10.0], ["M9", 368.000, 14.0],
  ["M9", 376.000, 2.0], ["M9", 376.000, 6.0], ["M9", 376.000, 10.0], ["M9", 376.000, 14.0],
  ["M9", 368.000, 42.0], ["M9", 368.000, 46.0], ["M9", 368.000, 50.0], ["M9", 368.000, 54.0],
  ["M9", 376.000, 42.0], ["M9", 376.000, 46.0], ["M9", 376.000, 50.0], ["M9", 376.000, 54.0],
  ["M9", 368.000, 82.0], ["M9", 368.000, 86.0], ["M9", 368.000, 90.0], ["M9", 368.000, 94.0],
  ["M9", 376.000, 82.0], ["M9", 376.000, 86.0], ["M9", 376.000, 90.0], ["M9", 376.000, 94.0],
]
sources.VSS = [
  ["M9", 28.000, 2.0], ["M9", 28.000, 6.0], ["M9", 28.000, 10.0], ["M9", 28.000, 14.0],
  ["M9", 36.000, 2.0], ["M9", 36.000, 6.0], ["M9", 36.000, 10.0], ["M9", 36.000, 14.0],
  ["M9", 28.000, 42.0], ["M9", 28.000, 46.0], ["M9", 28.000, 50.0], ["M9", 28.000, 54.0],
  ["M9", 36.000, 42.0], ["M9", 36.000, 46.0], ["M9", 36.000, 50.0], ["M9", 36.000, 54.0],
  ["M9", 28.000, 82.0], ["M9", 28.000, 86.0], ["M9", 28.000, 90.0], ["M9", 28.000, 94.0],
  ["M9", 36.000, 82.0], ["M9", 36.000, 86.0], ["M9", 36.000, 90.0], ["M9", 36.000, 94.0],
  ["M9", 68.000, 2.0], ["M9", 68.000, 6.0], ["M9", 68.000, 10.0], ["M9", 68.000, 14.0],
  ["M9", 76.000, 2.0], ["M9", 76.000, 6.0], ["M9", 76.000, 10.0], ["M9", 76.000, 14.0],
  ["M9", 68.000, 42.0], ["M9", 68.000, 46.0], ["M9", 68.000, 50.0], ["M9", 68.000, 54.0],
  ["M9", 76.000, 42.0], ["M9", 76.000, 46.0], ["M9", 76.000, 50.0], ["M9", 76.000, 54.0],
  ["M9", 68.000, 82.0], ["M9", 68.000, 86.0], ["M9", 68.000, 90.0], ["M9", 68.000, 94.0],
  ["M9", 76.000, 82.0], ["M9", 76.000, 86.0], ["M9", 76.000, 90.0], ["M9", 76.000, 94.0],
  ["M9", 108.000, 2.0], ["M9", 108.000, 6.0], ["M9", 108.000, 10.0], ["M9", 108.000, 14.0],
  ["M9", 116.000, 2.0], ["M9", 116.000, 6.0], ["M9", 116.000, 10.0], ["M9", 116.000, 14.0],
  ["M9", 108.000, 42.0], ["M9", 108.000, 46.0], ["M9", 108.000, 50.0], ["M9", 108.000, 54.0],
  ["M9", 116.000, 42.0], ["M9", 116.000, 46.0], ["M9", 116.000, 50.0], ["M9", 116.000, 54.0],
  ["M9", 108.000, 82.0], ["M9", 108.000, 86.0], ["M9", 108.000, 90.0], ["M9", 108.000, 94.0],
  ["M9", 116.000, 82.0], ["M9", 116.000, 86.0], ["M9", 116.000, 90.0], ["M9", 116.000, 94.0],
  ["M9", 148.000, 2.0], ["M9", 148.000, 6.0], ["M9", 148.000, 10.0], ["M9", 148.000, 14.0],
  ["M9", 156.000, 2.0], ["M9", 156.000, 6.0], ["M9", 156.000, 10.0], ["M9", 156.000, 14.0],
  ["M9", 148.000, 42.0], ["M9", 148.000, 46.0], ["M9", 148.000, 50.0], ["M9", 148.000, 54.0],
  ["M9", 156.000, 42.0], ["M9", 156.000, 46.0], ["M9", 156.000, 50.0], ["M9", 156.000, 54.0],
  ["M9", 148.000, 82.0], ["M9", 148.000, 86.0], ["M9", 148.000, 90.0], ["M9", 148.000, 94.0],
  ["M9", 156.000, 82.0], ["M9", 156.000, 86.0], ["M9", 156.000, 90.0], ["M9", 156.000, 94.0],
  ["M9", 188.000, 2.0], ["M9", 188.000, 6.0], ["M9", 188.000, 10.0], ["M9", 188.000, 14.0],
  ["M9", 196.000, 2.0], ["M9", 196.000, 6.0], ["M9", 196.000, 10.0], ["M9", 196.000, 14.0],
  ["M9", 188.000, 42.0], ["M9", 188.000, 46.0], ["M9", 188.000, 50.0], ["M9", 188.000, 54.0],
  ["M9", 196.000, 42.0], ["M9", 196.000, 46.0], ["M9", 196.000, 50.0], ["M9", 196.000, 54.0],
  ["M9", 188.000, 82.0], ["M9", 188.000, 86.0], ["M9", 188.000, 90.0], ["M9", 188.000, 94.0],
  ["M9", 196.000, 82.0], ["M9", 196.000, 86.0], ["M9", 196.000, 90.0], ["M9", 196.000, 94.0],
  ["M9", 228.000, 2.0], ["M9", 228.000, 6.0], ["M9", 228.000, 10.0], ["M9", 228.000, 14.0],
  ["M9", 236.000, 2.0], ["M9", 236.000, 6.0], ["M9", 236.000, 10.0], ["M9", 236.000, 14.0],
  ["M9", 228.000, 42.0], ["M9", 228.000, 46.0], ["M9", 228.000, 50.0], ["M9", 228.000, 54.0],
  ["M9", 236.000, 42.0], ["M9", 236.000, 46.0], ["M9", 236.000, 50.0], ["M9", 236.000, 54.0],
  ["M9", 228.000, 82.0], ["M9", 228.000, 86.0], ["M9", 228.000, 90.0], ["M9", 228.000, 94.0],
  ["M9", 236.000, 82.0], ["M9", 236.000, 86.0], ["M9", 236.000, 90.0], ["M9", 236.000, 94.0],
  ["M9", 268.000, 2.0], ["M9", 268.000, 6.0], ["M9", 268.000, 10.0], ["M9", 268.000, 14.0],
  ["M9", 276.000, 2.0], ["M9", 276.000, 6.0], ["M9", 276.000, 10.0], ["M9", 276.000, 14.0],
  ["M9", 268.000, 42.0], ["M9", 268.000, 46.0], ["M9", 268.000, 50.0], ["M9", 268.000, 54.0],
  ["M9", 276.000, 42.0], ["M9", 276.000, 46.0], ["M9", 276.000, 50.0], ["M9", 276.000, 54.0],
  ["M9", 268.000, 82.0], ["M9", 268.000, 86.0], ["M9", 268.000, 90.0], ["M9", 268.000, 94.0],
  ["M9", 276.000, 82.0], ["M9", 276.000, 86.0], ["M9", 276.000, 90.0], ["M9", 276.000, 94.0],
  ["M9", 308.000, 2.0], ["M9", 308.000, 6.0], ["M9", 308.000, 10.0], ["M9", 308.000, 14.0],
  ["M9", 316.000, 2.0], ["M9", 316.000, 6.0], ["M9", 316.000, 10.0], ["M9", 316.000, 14.0],
  ["M9", 308.000, 42.0], ["M9", 308.000, 46.0], ["M9", 308.000, 50.0], ["M9", 308.000, 54.0],
  ["M9", 316.000, 42.0], ["M9", 316.000, 46.0], ["M9", 316.000, 50.0], ["M9", 316.000, 54.0],
  ["M9", 308.000, 82.0], ["M9", 308.000, 86.0], ["M9", 308.000, 90.0], ["M9", 308.000, 94.0],
  ["M9", 316.000, 82.0], ["M9", 316.000, 86.0], ["M9", 316.000, 90.0], ["M9", 316.000, 94.0],
  ["M9", 348.000, 2.0], ["M9", 348.000, 6.0], ["M9", 348.000, 10.0], ["M9", 348.000, 14.0],
  ["M9", 356.000, 2.0], ["M9", 356.000, 6.0], ["M9", 356.000, 10.0], ["M9", 356.000, 14.0],
  ["M9", 348.000, 42.0], ["M9", 348.000, 46.0], ["M9", 348.000, 50.0], ["M9", 348.000, 54.0],
  ["M9", 356.000, 42.0], ["M9", 356.000, 46.0], ["M9", 356.000, 50.0], ["M9", 356.000, 54.0],
  ["M9", 348.000, 82.0], ["M9", 348.000, 86.0], ["M9", 348.000, 90.0], ["M9", 348.000, 94.0],
  ["M9", 356.000, 82.0], ["M9", 356.000, 86.0], ["M9", 356.000, 90.0], ["M9", 356.000, 94.0],
  ["M9", 388.000, 2.0], ["M9", 388.000, 6.0], ["M9", 388.000, 10.0], ["M9", 388.000, 14.0],
  ["M9", 388.000, 42.0], ["M9", 388.000, 46.0], ["M9", 388.000, 50.0], ["M9", 388.000, 54.0],
  ["M9", 388.000, 82.0], ["M9", 388.000, 86.0], ["M9", 388.000, 90.0], ["M9", 388.000, 94.0],
]

# Probes on the bank and store macros, the clock gates and the partitions' bus ports
[[extra_bench]]
top = "wgacc_probe_tb"
files = ["build/wgacc_1g_eco2/src/tb/wgacc_tb_pkg.sv", "build/wgacc_1g_eco2/src/tb/probe/wgacc_probe_tb.sv"]
plusargs = ["+test=workload +hclk_period_ns=2.222", "+test=core_reset +hclk_period_ns=2.222"]

# Same-row bursts at every distance from 1 to 12, timed at the tile bank macro pins
[[extra_bench]]
top = "wgacc_same_row_tb"
files = ["build/wgacc_1g_eco2/src/tb/wgacc_tb_pkg.sv", "build/wgacc_1g_eco2/src/tb/same_row/wgacc_same_row_tb.sv"]
plusargs = ["+seed=1 +hclk_period_ns=2.222"]
