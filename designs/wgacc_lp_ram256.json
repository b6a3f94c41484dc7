{
 "top": "wgacc",
 "files": [
  "build/wgacc_lp_ram256/src/rtl/wgacc_pkg.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_part.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_station.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_bank_control.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_lane.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_bf16_multiply.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_fp32_add.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_drain_port.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_clock_gate.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_rf_128x64.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_activation_loader.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_activation_store.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_ahb_slave.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_bus_launch.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_command_crossing.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_control.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_core_control.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_delta_queue.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_drain_scheduler.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_egress_buffer.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_egress_register.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_ingress.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_ram_256x256.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_reset_control.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_reset_sync.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_sequencer.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_status_crossing.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_sync.sv",
  "build/wgacc_lp_ram256/src/rtl/wgacc_drain_monitor.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "hclk",
   "period_ns": 2.222,
   "target_ns": 2.222
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "wgacc_tb",
  "files": [
   "build/wgacc_lp_ram256/src/tb/wgacc_tb_pkg.sv",
   "build/wgacc_lp_ram256/src/tb/wgacc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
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
  "fakeram7_256x256",
  "fakeregfile_128x64",
  "wgacc_part"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/wgacc_lp_ram256_func.sdc"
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
