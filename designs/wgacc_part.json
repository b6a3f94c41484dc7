{
 "top": "wgacc_part",
 "files": [
  "rtl/wgacc_pkg.sv",
  "rtl/wgacc_part.sv",
  "rtl/wgacc_station.sv",
  "rtl/wgacc_bank_control.sv",
  "rtl/wgacc_lane.sv",
  "rtl/wgacc_bf16_multiply.sv",
  "rtl/wgacc_fp32_add.sv",
  "rtl/wgacc_drain_port.sv",
  "rtl/wgacc_clock_gate.sv",
  "rtl/wgacc_rf_128x64.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  }
 ],
 "reset": {
  "port": "bus_in_reset",
  "active": "high",
  "sync": true
 },
 "bench": {
  "top": "wgacc_tb",
  "files": [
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
   "tb/wgacc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_part0",
  "plusargs": [
   "+test=workload",
   "+test=geometry",
   "+test=backpressure",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=load_order",
   "+test=tile_switch",
   "+test=reset_drain",
   "+test=registers",
   "+test=special_values",
   "+test=random +seed=1",
   "+test=crossing"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/block.py",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/wgacc_part_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Hardware implementation of mapper for faster-than-Nyquist signaling transmitter, section II.B"
  ]
 }
}
