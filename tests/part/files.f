../../rtl/wgacc_pkg.sv
../../sim/cells/ICGx1_ASAP7_75t_R.sv
../../sim/macros/fakeregfile_128x64.sv
../../rtl/wgacc_clock_gate.sv
../../rtl/wgacc_rf_128x64.sv
../../rtl/wgacc_station.sv
../../rtl/wgacc_bf16_multiply.sv
../../rtl/wgacc_fp32_add.sv
../../rtl/wgacc_lane.sv
../../rtl/wgacc_bank_control.sv
../../rtl/wgacc_drain_port.sv
../../rtl/wgacc_part.sv
wgacc_part_tb.sv
