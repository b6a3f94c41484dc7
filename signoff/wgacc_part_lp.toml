# wgacc_part_lp: the hardened partition of the 900 MHz block with gated SRAM clocks, signed off alone before its top
include = "signoff/wgacc_part_lp.limits.toml"
design = "designs/wgacc_part_lp.json"

[files]
synth = "build/wgacc_part_lp/synth.v"
def = "build/wgacc_part_lp/final.def"
gds = "build/wgacc_part_lp/final.gds"

# The released partition's outline, pins and pin order, so that the revision fits its slots.
[frozen]
start = "build/wgacc_part/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the revision keeps the released partition's footprint and pin places"

[[mode]]
name = "func"
sdc = ["constraints/wgacc_part_lp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wgacc_part_lp_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# The bench tests the partition where it stands, so the top's store macro needs its model too.
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

# Port budgets at 900 MHz, one set for all four positions: an output is valid at the pin by 40%
# of the period and an input is captured within 45%, each less the setup uncertainty. A bus or
# drain input holds until 30 ps after the mean clock arrival, and every output as long.
[[timing.port]]
name = "bus_in_*"
modes = ["func"]
input_ns = [0.030, 0.576]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "drain_in_*"
modes = ["func"]
input_ns = [0.030, 0.576]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "bus_out_*"
modes = ["func"]
output_ns = [-0.030, 0.632]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "drain_out_*"
modes = ["func"]
output_ns = [-0.030, 0.632]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan ports are held by case analysis in func; they carry the shift budget there too.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# In shift the bus and the drain chain keep the functional minimum delays.
[[timing.port]]
name = "bus_in_*"
modes = ["shift"]
input_ns = [0.030, 3.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "drain_in_*"
modes = ["shift"]
input_ns = [0.030, 3.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "bus_out_*"
modes = ["shift"]
output_ns = [-0.030, 3.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "drain_out_*"
modes = ["shift"]
output_ns = [-0.030, 3.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.000]
output_ns = [0.0, 3.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Probes on the bank and store macros, the clock gates and the partition's bus ports, with the top's RTL
# around the partition as in the design's own bench.
[[extra_bench]]
top = "wgacc_probe_tb"
files = [
  "build/wgacc_lp/src/rtl/wgacc.sv",
  "build/wgacc_lp/src/rtl/wgacc_reset_control.sv",
  "build/wgacc_lp/src/rtl/wgacc_reset_sync.sv",
  "build/wgacc_lp/src/rtl/wgacc_control.sv",
  "build/wgacc_lp/src/rtl/wgacc_ahb_slave.sv",
  "build/wgacc_lp/src/rtl/wgacc_command_crossing.sv",
  "build/wgacc_lp/src/rtl/wgacc_status_crossing.sv",
  "build/wgacc_lp/src/rtl/wgacc_sync.sv",
  "build/wgacc_lp/src/rtl/wgacc_ingress.sv",
  "build/wgacc_lp/src/rtl/wgacc_delta_queue.sv",
  "build/wgacc_lp/src/rtl/wgacc_activation_loader.sv",
  "build/wgacc_lp/src/rtl/wgacc_activation_store.sv",
  "build/wgacc_lp/src/rtl/wgacc_ram_256x128.sv",
  "build/wgacc_lp/src/rtl/wgacc_sequencer.sv",
  "build/wgacc_lp/src/rtl/wgacc_bus_launch.sv",
  "build/wgacc_lp/src/rtl/wgacc_core_control.sv",
  "build/wgacc_lp/src/rtl/wgacc_drain_scheduler.sv",
  "build/wgacc_lp/src/rtl/wgacc_egress_buffer.sv",
  "build/wgacc_lp/src/rtl/wgacc_egress_register.sv",
  "build/wgacc_lp/src/rtl/wgacc_drain_monitor.sv",
  "build/wgacc_lp/src/tb/wgacc_tb_pkg.sv",
  "build/wgacc_lp/src/tb/probe/wgacc_probe_tb.sv",
]
plusargs = ["+test=workload", "+test=core_reset"]

# Gate test: each SRAM's clock edges against its accesses and the core reset, with the top's RTL
# around the partition
[[extra_bench]]
top = "wgacc_gate_tb"
files = [
  "build/wgacc_lp/src/rtl/wgacc.sv",
  "build/wgacc_lp/src/rtl/wgacc_reset_control.sv",
  "build/wgacc_lp/src/rtl/wgacc_reset_sync.sv",
  "build/wgacc_lp/src/rtl/wgacc_control.sv",
  "build/wgacc_lp/src/rtl/wgacc_ahb_slave.sv",
  "build/wgacc_lp/src/rtl/wgacc_command_crossing.sv",
  "build/wgacc_lp/src/rtl/wgacc_status_crossing.sv",
  "build/wgacc_lp/src/rtl/wgacc_sync.sv",
  "build/wgacc_lp/src/rtl/wgacc_ingress.sv",
  "build/wgacc_lp/src/rtl/wgacc_delta_queue.sv",
  "build/wgacc_lp/src/rtl/wgacc_activation_loader.sv",
  "build/wgacc_lp/src/rtl/wgacc_activation_store.sv",
  "build/wgacc_lp/src/rtl/wgacc_ram_256x128.sv",
  "build/wgacc_lp/src/rtl/wgacc_sequencer.sv",
  "build/wgacc_lp/src/rtl/wgacc_bus_launch.sv",
  "build/wgacc_lp/src/rtl/wgacc_core_control.sv",
  "build/wgacc_lp/src/rtl/wgacc_drain_scheduler.sv",
  "build/wgacc_lp/src/rtl/wgacc_egress_buffer.sv",
  "build/wgacc_lp/src/rtl/wgacc_egress_register.sv",
  "build/wgacc_lp/src/rtl/wgacc_drain_monitor.sv",
  "lp/tests/gates/wgacc_gate_tb.sv",
]
plusargs = ["+test=workload", "+test=core_reset"]
