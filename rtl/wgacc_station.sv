// Bus station: registers the eastward bus once at the west edge of a partition
module wgacc_station
  import wgacc_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,

  // bus from the west
  input  logic                    bus_in_reset,
  input  logic                    bus_in_acc_valid,
  input  logic                    bus_in_acc_bank,
  input  logic [ROW_BITS-1:0]     bus_in_acc_row,
  input  logic [15:0]             bus_in_delta,
  input  logic [ACT_BITS-1:0]     bus_in_act,
  input  logic                    bus_in_drain_valid,
  input  logic                    bus_in_drain_bank,
  input  logic [ROW_BITS-1:0]     bus_in_drain_row,
  input  logic [PARTS-1:0]        bus_in_drain_select,

  // registered bus
  output logic                    station_reset,
  output logic                    station_acc_valid,
  output logic                    station_acc_bank,
  output logic [ROW_BITS-1:0]     station_acc_row,
  output logic [15:0]             station_delta,
  output logic [ACT_BITS-1:0]     station_act,
  output logic                    station_drain_valid,
  output logic                    station_drain_bank,
  output logic [ROW_BITS-1:0]     station_drain_row,
  output logic [PARTS-1:0]        station_drain_select
);

  logic [SLICE_BITS-1:0]   act_slice;
  logic [FORWARD_BITS-1:0] act_forward;
  logic acc_enable;
  logic drain_enable;
  logic acc_clk;
  logic forward_clk;
  logic drain_clk;

  // free-running control
  always_ff @(posedge clk) begin
    station_reset <= bus_in_reset;
  end

  always_ff @(posedge clk) begin
    if (station_reset) begin
      station_acc_valid <= 1'b0;
      station_drain_valid <= 1'b0;
    end else begin
      station_acc_valid <= bus_in_acc_valid;
      station_drain_valid <= bus_in_drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    station_drain_select <= bus_in_drain_select;
  end

  // gated operation fields
  assign acc_enable = bus_in_acc_valid | station_reset;
  assign drain_enable = bus_in_drain_valid | station_reset;

  wgacc_clock_gate u_acc_gate (
    .clk        (clk),
    .enable     (acc_enable),
    .test_enable(scan_en),
    .gated_clk  (acc_clk)
  );

  wgacc_clock_gate u_forward_gate (
    .clk        (clk),
    .enable     (acc_enable),
    .test_enable(scan_en),
    .gated_clk  (forward_clk)
  );

  wgacc_clock_gate u_drain_gate (
    .clk        (clk),
    .enable     (drain_enable),
    .test_enable(scan_en),
    .gated_clk  (drain_clk)
  );

  always_ff @(posedge acc_clk) begin
    station_acc_bank <= bus_in_acc_bank;
    station_acc_row <= bus_in_acc_row;
    station_delta <= bus_in_delta;
    act_slice <= bus_in_act[SLICE_BITS-1:0];
  end

  // The forwarded activations sit under a gate of their own because they spread
  // along the whole partition towards the east edge.
  always_ff @(posedge forward_clk) begin
    act_forward <= bus_in_act[ACT_BITS-1:SLICE_BITS];
  end

  assign station_act = {act_forward, act_slice};

  always_ff @(posedge drain_clk) begin
    station_drain_bank <= bus_in_drain_bank;
    station_drain_row <= bus_in_drain_row;
  end

endmodule
