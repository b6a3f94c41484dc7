// Bus launch: station 0 of the eastward broadcast bus, feeding u_part0
module wgacc_bus_launch
  import wgacc_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset,

  // accumulate, from the store read stage
  input  logic                read_valid,
  input  logic                read_bank,
  input  logic [ROW_BITS-1:0] read_row,
  input  logic [15:0]         read_delta,
  input  logic [ACT_BITS-1:0] store_data,

  // drain, from the drain scheduler
  input  logic                drain_valid,
  input  logic                drain_bank,
  input  logic [ROW_BITS-1:0] drain_row,
  input  logic [PARTS-1:0]    drain_select,

  // launch register
  output logic                bus_reset,
  output logic                bus_acc_valid,
  output logic                bus_acc_bank,
  output logic [ROW_BITS-1:0] bus_acc_row,
  output logic [15:0]         bus_delta,
  output logic [ACT_BITS-1:0] bus_act,
  output logic                bus_drain_valid,
  output logic                bus_drain_bank,
  output logic [ROW_BITS-1:0] bus_drain_row,
  output logic [PARTS-1:0]    bus_drain_select
);

  // The core reset travels east as a bus field, so this flop has no reset of its own.
  always_ff @(posedge clk) begin
    bus_reset <= core_reset;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bus_acc_valid <= 1'b0;
      bus_drain_valid <= 1'b0;
      bus_drain_select <= '0;
    end else begin
      bus_acc_valid <= read_valid;
      bus_drain_valid <= drain_valid;
      bus_drain_select <= drain_select;
    end
  end

  always_ff @(posedge clk) begin
    bus_acc_bank <= read_bank;
    bus_acc_row <= read_row;
    bus_delta <= read_delta;
    bus_act <= store_data;
    bus_drain_bank <= drain_bank;
    bus_drain_row <= drain_row;
  end

endmodule
