// Accumulator partition: one bus station, LANES multiply-accumulate lanes, two tile banks and the drain port.
// Every update reads its bank row one cycle after the station and writes the sum back five cycles later,
// so a row updated again within that window takes its operand from the lanes. The partition never stalls,
// because the top keeps same-row updates three cycles apart and leaves our drain words free chain slots.
module wgacc_part
  import wgacc_pkg::*;
(
  input  logic                    clk,

  // scan
  input  logic                    scan_en,
  input  logic [PART_CHAINS-1:0]  scan_in,
  output logic [PART_CHAINS-1:0]  scan_out,

  // eastward broadcast bus, west edge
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

  // eastward broadcast bus, east edge
  output logic                    bus_out_reset,
  output logic                    bus_out_acc_valid,
  output logic                    bus_out_acc_bank,
  output logic [ROW_BITS-1:0]     bus_out_acc_row,
  output logic [15:0]             bus_out_delta,
  output logic [FORWARD_BITS-1:0] bus_out_act,
  output logic                    bus_out_drain_valid,
  output logic                    bus_out_drain_bank,
  output logic [ROW_BITS-1:0]     bus_out_drain_row,
  output logic [PARTS-1:0]        bus_out_drain_select,

  // westward drain chain
  input  logic                    drain_in_valid,
  input  logic [31:0]             drain_in_data,
  output logic                    drain_out_valid,
  output logic [31:0]             drain_out_data
);

  // station
  logic                  station_reset;
  logic                  station_acc_valid;
  logic                  station_acc_bank;
  logic [ROW_BITS-1:0]   station_acc_row;
  logic [15:0]           station_delta;
  logic [ACT_BITS-1:0]   station_act;
  logic                  station_drain_valid;
  logic                  station_drain_bank;
  logic [ROW_BITS-1:0]   station_drain_row;
  logic [PARTS-1:0]      station_drain_select;

  wgacc_station u_station (
    .clk                 (clk),
    .scan_en             (scan_en),
    .bus_in_reset        (bus_in_reset),
    .bus_in_acc_valid    (bus_in_acc_valid),
    .bus_in_acc_bank     (bus_in_acc_bank),
    .bus_in_acc_row      (bus_in_acc_row),
    .bus_in_delta        (bus_in_delta),
    .bus_in_act          (bus_in_act),
    .bus_in_drain_valid  (bus_in_drain_valid),
    .bus_in_drain_bank   (bus_in_drain_bank),
    .bus_in_drain_row    (bus_in_drain_row),
    .bus_in_drain_select (bus_in_drain_select),
    .station_reset       (station_reset),
    .station_acc_valid   (station_acc_valid),
    .station_acc_bank    (station_acc_bank),
    .station_acc_row     (station_acc_row),
    .station_delta       (station_delta),
    .station_act         (station_act),
    .station_drain_valid (station_drain_valid),
    .station_drain_bank  (station_drain_bank),
    .station_drain_row   (station_drain_row),
    .station_drain_select(station_drain_select)
  );

  // bus to the east
  assign bus_out_reset = station_reset;
  assign bus_out_acc_valid = station_acc_valid;
  assign bus_out_acc_bank = station_acc_bank;
  assign bus_out_acc_row = station_acc_row;
  assign bus_out_delta = station_delta;
  assign bus_out_act = station_act[ACT_BITS-1:SLICE_BITS];
  assign bus_out_drain_valid = station_drain_valid;
  assign bus_out_drain_bank = station_drain_bank;
  assign bus_out_drain_row = station_drain_row;

  // The select is rotated so that the next partition finds its own bit at 0.
  assign bus_out_drain_select = {station_drain_select[0], station_drain_select[PARTS-1:1]};

  // bank control
  logic                      own_drain;
  logic [5:0]                stage_valid;
  logic                      read_bank;
  logic                      forward_result_match;
  logic                      forward_history_match;
  logic                      forward_operand_match;
  logic [LANES-1:0][31:0]    lane_result;
  logic                      drain_word_valid;
  logic                      drain_word_bank;
  logic [3:0]                macro_read_enable;
  logic [3:0][ROW_BITS-1:0]  macro_read_address;
  logic [3:0][63:0]          macro_read_data;
  logic [3:0]                macro_write_enable;
  logic [3:0][ROW_BITS-1:0]  macro_write_address;
  logic [3:0][63:0]          macro_write_data;

  assign own_drain = station_drain_valid && station_drain_select[0];

  wgacc_bank_control u_control (
    .clk                  (clk),
    .reset                (station_reset),
    .acc_valid            (station_acc_valid),
    .acc_bank             (station_acc_bank),
    .acc_row              (station_acc_row),
    .drain_valid          (own_drain),
    .drain_bank           (station_drain_bank),
    .drain_row            (station_drain_row),
    .stage_valid          (stage_valid),
    .read_bank            (read_bank),
    .forward_result_match (forward_result_match),
    .forward_history_match(forward_history_match),
    .forward_operand_match(forward_operand_match),
    .lane_result          (lane_result),
    .drain_word_valid     (drain_word_valid),
    .drain_word_bank      (drain_word_bank),
    .macro_read_enable    (macro_read_enable),
    .macro_read_address   (macro_read_address),
    .macro_write_enable   (macro_write_enable),
    .macro_write_address  (macro_write_address),
    .macro_write_data     (macro_write_data)
  );

  // bank macros
  for (genvar macro = 0; macro < 4; macro++) begin : g_bank
    wgacc_rf_128x64 u_macro (
      .clk          (clk),
      .read_enable  (macro_read_enable[macro]),
      .read_address (macro_read_address[macro]),
      .read_data    (macro_read_data[macro]),
      .write_enable (macro_write_enable[macro]),
      .write_address(macro_write_address[macro]),
      .write_data   (macro_write_data[macro]),
      .write_mask   ({64{1'b1}})
    );
  end

  // lanes, two to a macro
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] bank_word;

    assign bank_word = macro_read_data[{read_bank, 1'(lane / 2)}][32*(lane%2) +: 32];

    wgacc_lane u_lane (
      .clk                  (clk),
      .scan_en              (scan_en),
      .reset                (station_reset),
      .stage_valid          (stage_valid),
      .delta                (station_delta),
      .activation           (station_act[16*lane +: 16]),
      .bank_word            (bank_word),
      .forward_result_match (forward_result_match),
      .forward_history_match(forward_history_match),
      .forward_operand_match(forward_operand_match),
      .result               (lane_result[lane])
    );
  end

  // drain
  logic [127:0] drain_row_data;

  assign drain_row_data = drain_word_bank ? {macro_read_data[3], macro_read_data[2]} : {macro_read_data[1], macro_read_data[0]};

  wgacc_drain_port u_drain (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset          (station_reset),
    .word_valid     (drain_word_valid),
    .row_data       (drain_row_data),
    .drain_in_valid (drain_in_valid),
    .drain_in_data  (drain_in_data),
    .drain_out_valid(drain_out_valid),
    .drain_out_data (drain_out_data)
  );

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
