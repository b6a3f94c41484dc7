# wgacc_part: the hardened partition, signed off alone before the top
include = "signoff/wgacc_part.limits.toml"
design = "designs/wgacc_part.json"

[files]
synth = "build/wgacc_part/synth.v"
def = "build/wgacc_part/final.def"
gds = "build/wgacc_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wgacc_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wgacc_part_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# The bench tests the partition where it stands, so the top's store macro needs its model too.
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

# Port budgets, one set for all four positions: an output is valid at the pin by 40% of the
# period and an input is captured within 45%, each less the setup uncertainty.
[[timing.port]]
name = "bus_in_*"
modes = ["func"]
input_ns = [0.0, 0.576]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "drain_in_*"
modes = ["func"]
input_ns = [0.0, 0.576]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "bus_out_*"
modes = ["func"]
output_ns = [0.0, 0.632]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "drain_out_*"
modes = ["func"]
output_ns = [0.0, 0.632]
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
  "rtl/wgacc.sv",
  "rtl/wgacc_reset_control.sv",
  "rtl/wgacc_reset_sync.sv",
  "rtl/wgacc_control.sv",
  "rtl/wgacc_ahb_slave.sv",
  "rtl/wgacc_command_crossing.sv",
  "rtl/wgacc_status_crossing.sv",
  "rtl/wgacc_sync.sv",
  "rtl/wgacc_ingress.sv",
  "rtl/wgacc_delta_queue.sv",
  "rtl/wgacc_activation_loader.sv",
  "rtl/wgacc_activation_store.sv",
  "rtl/wgacc_ram_256x128.sv",
  "rtl/wgacc_sequencer.sv",
  "rtl/wgacc_bus_launch.sv",
  "rtl/wgacc_core_control.sv",
  "rtl/wgacc_drain_scheduler.sv",
  "rtl/wgacc_egress_buffer.sv",
  "rtl/wgacc_egress_register.sv",
  "tb/wgacc_tb_pkg.sv",
  "tb/probe/wgacc_probe_tb.sv",
]
plusargs = ["+test=workload", "+test=core_reset"]
