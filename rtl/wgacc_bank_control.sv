// Bank control: the update tag pipeline, the forwarding compares and the ports of the four bank macros.
// An update reads its row one cycle after the station and writes it back five cycles later, so an
// update at distance 3, 4 or 5 behind another to the same row must take the newer result from a lane.
// The drain reads a row of the other bank and clears it on the next cycle. After reset every row of
// every macro is written with zero, one row per cycle.
module wgacc_bank_control
  import wgacc_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // station
  input  logic                        acc_valid,
  input  logic                        acc_bank,
  input  logic [ROW_BITS-1:0]         acc_row,
  input  logic                        drain_valid,
  input  logic                        drain_bank,
  input  logic [ROW_BITS-1:0]         drain_row,

  // lanes
  output logic [5:0]                  stage_valid,
  output logic                        read_bank,
  output logic                        forward_result_match,
  output logic                        forward_history_match,
  output logic                        forward_operand_match,
  input  logic [LANES-1:0][31:0]      lane_result,

  // drain port
  output logic                        drain_word_valid,
  output logic                        drain_word_bank,

  // bank macros, 0 and 1 for bank 0
  output logic [3:0]                  macro_read_enable,
  output logic [3:0][ROW_BITS-1:0]    macro_read_address,
  output logic [3:0]                  macro_write_enable,
  output logic [3:0][ROW_BITS-1:0]    macro_write_address,
  output logic [3:0][63:0]            macro_write_data
);

  localparam int ADDRESS_BITS = ROW_BITS + 1;

  // update tags
  logic [ADDRESS_BITS-1:0]      acc_address;
  logic [5:1]                   update_valid;
  logic [5:1][ADDRESS_BITS-1:0] stage_address;

  assign acc_address = {acc_bank, acc_row};

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= '0;
    end else begin
      update_valid <= stage_valid[4:0];
    end
  end

  assign stage_valid = {update_valid, acc_valid};

  always_ff @(posedge clk) begin
    stage_address <= {stage_address[4:1], acc_address};
  end

  assign read_bank = stage_address[1][ROW_BITS];

  // forwarding compares
  assign forward_result_match = acc_valid && stage_valid[4] && acc_address == stage_address[4];
  assign forward_history_match = acc_valid && stage_valid[5] && acc_address == stage_address[5];
  assign forward_operand_match = stage_valid[1] && stage_valid[4] && stage_address[1] == stage_address[4];

  // drain read stage
  logic [ROW_BITS-1:0] drain_word_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_word_valid <= 1'b0;
    end else begin
      drain_word_valid <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_word_bank <= drain_bank;
    drain_word_row <= drain_row;
  end

  // bank clear after reset
  logic                clear_active;
  logic [ROW_BITS-1:0] clear_row;
  logic                clear_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active <= 1'b1;
      clear_row <= '0;
    end else if (clear_active) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == ROW_BITS'(BANK_ROWS - 1)) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign clear_write = clear_active && !reset;

  // macro ports
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    localparam logic BANK = 1'(macro / 2);
    localparam int HALF = macro % 2;

    logic acc_read;
    logic drain_read;
    logic acc_write;
    logic drain_clear;

    assign acc_read = acc_valid && acc_bank == BANK;
    assign drain_read = drain_valid && drain_bank == BANK;
    assign macro_read_enable[macro] = acc_read || drain_read;
    assign macro_read_address[macro] = acc_read ? acc_row : drain_row;

    assign acc_write = stage_valid[5] && stage_address[5][ROW_BITS] == BANK;
    assign drain_clear = drain_word_valid && drain_word_bank == BANK;
    assign macro_write_enable[macro] = acc_write || drain_clear || clear_write;

    always_comb begin
      if (acc_write) begin
        macro_write_address[macro] = stage_address[5][ROW_BITS-1:0];
        macro_write_data[macro] = {lane_result[2*HALF+1], lane_result[2*HALF]};
      end else if (drain_clear) begin
        macro_write_address[macro] = drain_word_row;
        macro_write_data[macro] = '0;
      end else begin
        macro_write_address[macro] = clear_row;
        macro_write_data[macro] = '0;
      end
    end
  end

  // assumptions of the schedule
  logic [2:1] near_update;

  assign near_update[1] = acc_valid && stage_valid[1] && acc_address == stage_address[1];
  assign near_update[2] = acc_valid && stage_valid[2] && acc_address == stage_address[2];

  // Checks start after a reset of at least eight cycles, because a simulation may start in any
  // state, and the first cycles of such a start can look like a short reset.
  logic [3:0] reset_cycles = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (near_update == 2'b00)
        else $error("updates to one bank row less than three cycles apart");
      assert (!(acc_valid && drain_valid && acc_bank == drain_bank))
        else $error("update and drain read the same bank");
      assert (!(acc_valid && clear_active))
        else $error("update during the bank clear");
    end
  end

endmodule
