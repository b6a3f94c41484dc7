// Core control: tile banks, commands, channel copies and the core status word
//
// Each bank steps through clear, open, closing, finishing and draining, and keeps the geometry that
// its START latched. Commands from the fabric side are taken here once their rule allows, and a
// DRAIN first closes the ingress until every wavelet taken before it has been classified. A finishing
// bank is handed to the drain scheduler when its last group has been issued and the writes behind it
// have landed in every partition.
module wgacc_core_control
  import wgacc_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_reset,
  input  logic                       core_busy,

  // command slot
  input  logic                       command_valid,
  input  logic [1:0]                 command_op,
  input  logic [39:0]                command_payload,
  output logic                       command_take,
  output logic                       command_refused,
  output logic [31:0]                core_status,

  // ingress
  output logic                       ingress_open,
  output logic [TAG_BITS-1:0]        activation_channel,
  output logic [TAG_BITS-1:0]        delta_channel,
  output logic [TAG_BITS-1:0]        egress_channel,
  output logic                       tile_open,
  output logic                       tile_bank,
  output logic [15:0]                tile_row_base,
  output logic [7:0]                 tile_rows,
  input  logic                       ingress_flushed,
  input  logic                       line_waiting,
  input  logic                       drop_other,
  input  logic                       drop_outside,

  // activation loader
  input  logic                       line_write,
  input  logic                       line_partial,
  input  logic [GROUP_BITS-1:0]      load_pointer,
  output logic                       pointer_set,
  output logic [GROUP_BITS-1:0]      pointer_value,

  // delta queue and sequencer
  input  logic                       queue_empty,
  input  logic [1:0]                 bank_queued,
  input  logic                       issue_valid,
  input  logic                       issue_bank,

  // drain scheduler
  output logic                       drain_start,
  output logic                       drain_bank,
  input  logic                       drain_done,

  // latched geometry of both banks
  output logic [1:0][7:0]            bank_rows,
  output logic [1:0][7:0]            bank_groups,
  output logic [1:0][GROUP_BITS-1:0] bank_group_base
);

  // command codes
  localparam logic [1:0] OP_CHANNELS = 2'd0;
  localparam logic [1:0] OP_LOAD_POINTER = 2'd1;
  localparam logic [1:0] OP_START = 2'd2;
  localparam logic [1:0] OP_DRAIN = 2'd3;

  // bank states
  localparam logic [2:0] BANK_CLEAR = 3'd0;
  localparam logic [2:0] BANK_OPEN = 3'd1;
  localparam logic [2:0] BANK_CLOSING = 3'd2;
  localparam logic [2:0] BANK_FINISHING = 3'd3;
  localparam logic [2:0] BANK_DRAINING = 3'd4;

  // The last write of a bank lands in u_part k 9 + k cycles after its issue, and a drain read reaches
  // u_part k 6 + 3k cycles after drain_start. Eight idle cycles keep every read behind the last write.
  localparam int QUIET_CYCLES = 8;
  localparam int QUIET_BITS = $clog2(QUIET_CYCLES + 1);

  logic [1:0][2:0]            bank_state;
  logic [1:0][2:0]            bank_state_next;
  logic [1:0]                 bank_clear;
  logic [1:0]                 bank_accepting;
  logic [1:0]                 bank_accepting_next;
  logic [1:0]                 bank_is_open;
  logic [1:0]                 bank_is_closing;
  logic [1:0]                 bank_ready_to_drain;
  logic [1:0][QUIET_BITS-1:0] quiet_count;
  logic                       any_open;
  logic                       any_closing;
  logic                       open_bank;
  logic                       start_bank;
  logic                       command_allowed;
  logic                       command_refusal;
  logic                       channels_taken;
  logic                       start_taken;
  logic                       drain_taken;
  logic                       configured;
  logic                       configured_next;
  logic                       closing_next;
  logic [7:0]                 other_count;
  logic [7:0]                 outside_count;

  // bank summary
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_clear[b] = bank_state[b] == BANK_CLEAR;
    assign bank_is_open[b] = bank_state[b] == BANK_OPEN;
    assign bank_is_closing[b] = bank_state[b] == BANK_CLOSING;
    assign bank_accepting[b] = bank_is_open[b] || bank_is_closing[b];
    assign bank_accepting_next[b] = bank_state_next[b] == BANK_OPEN || bank_state_next[b] == BANK_CLOSING;
    assign bank_ready_to_drain[b] = bank_state[b] == BANK_FINISHING && quiet_count[b] == QUIET_BITS'(QUIET_CYCLES);
  end

  assign any_open = |bank_is_open;
  assign any_closing = |bank_is_closing;
  assign open_bank = bank_is_open[1];
  assign start_bank = !bank_clear[0];

  // command rules
  always_comb begin
    command_allowed = 1'b0;
    command_refusal = 1'b0;
    case (command_op)
      OP_CHANNELS: begin
        command_allowed = 1'b1;
      end
      OP_LOAD_POINTER: begin
        command_allowed = !line_waiting && !line_write;
      end
      OP_START: begin
        command_allowed = any_open || (!any_closing && |bank_clear);
        command_refusal = any_open;
      end
      OP_DRAIN: begin
        command_allowed = !any_open || bank_clear[!open_bank];
        command_refusal = !any_open;
      end
    endcase
  end

  assign command_take = command_valid && !core_busy && command_allowed;
  assign command_refused = command_take && command_refusal;
  assign channels_taken = command_take && command_op == OP_CHANNELS;
  assign pointer_set = command_take && command_op == OP_LOAD_POINTER;
  assign pointer_value = command_payload[GROUP_BITS-1:0];
  assign start_taken = command_take && command_op == OP_START && !command_refusal;
  assign drain_taken = command_take && command_op == OP_DRAIN && !command_refusal;

  // bank state machines
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_state_next[b] = bank_state[b];
      case (bank_state[b])
        BANK_CLEAR: begin
          if (start_taken && start_bank == b[0]) begin
            bank_state_next[b] = BANK_OPEN;
          end
        end
        BANK_OPEN: begin
          if (drain_taken) begin
            bank_state_next[b] = BANK_CLOSING;
          end
        end
        BANK_CLOSING: begin
          if (ingress_flushed) begin
            bank_state_next[b] = BANK_FINISHING;
          end
        end
        BANK_FINISHING: begin
          if (bank_ready_to_drain[b]) begin
            bank_state_next[b] = BANK_DRAINING;
          end
        end
        BANK_DRAINING: begin
          if (drain_done) begin
            bank_state_next[b] = BANK_CLEAR;
          end
        end
        default: begin
          bank_state_next[b] = BANK_CLEAR;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_state <= {BANK_CLEAR, BANK_CLEAR};
    end else begin
      bank_state <= bank_state_next;
    end
  end

  // Only one bank can be finishing, because DRAIN waits for the other bank to be clear.
  assign drain_start = |bank_ready_to_drain;
  assign drain_bank = bank_ready_to_drain[1];

  // idle cycles since the last issue of each bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (core_reset) begin
        quiet_count[b] <= QUIET_BITS'(QUIET_CYCLES);
      end else if (bank_queued[b] || (issue_valid && issue_bank == b[0])) begin
        quiet_count[b] <= '0;
      end else if (quiet_count[b] != QUIET_BITS'(QUIET_CYCLES)) begin
        quiet_count[b] <= quiet_count[b] + 1'b1;
      end
    end
  end

  // geometry latched by START
  always_ff @(posedge clk) begin
    if (start_taken) begin
      bank_rows[start_bank] <= command_payload[7:0];
      bank_groups[start_bank] <= command_payload[15:8];
      bank_group_base[start_bank] <= command_payload[39:32];
    end
  end

  // tile taking deltas
  // The ingress gets its own copy of the open tile's geometry, so the row offset starts at a flop.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tile_open <= 1'b0;
    end else begin
      tile_open <= bank_accepting_next != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (start_taken) begin
      tile_bank <= start_bank;
      tile_row_base <= command_payload[31:16];
      tile_rows <= command_payload[7:0];
    end
  end

  // channel copies
  always_ff @(posedge clk) begin
    if (core_reset) begin
      activation_channel <= TAG_BITS'(0);
      delta_channel <= TAG_BITS'(1);
      egress_channel <= TAG_BITS'(2);
    end else if (channels_taken) begin
      activation_channel <= command_payload[4:0];
      delta_channel <= command_payload[12:8];
      egress_channel <= command_payload[20:16];
    end
  end

  // ingress admission
  // The core takes no wavelet before its first CHANNELS command, nor while a DRAIN flushes the ingress.
  assign configured_next = configured || channels_taken;
  assign closing_next = bank_state_next[0] == BANK_CLOSING || bank_state_next[1] == BANK_CLOSING;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      configured <= 1'b0;
      ingress_open <= 1'b0;
    end else begin
      configured <= configured_next;
      ingress_open <= !core_busy && configured_next && !closing_next;
    end
  end

  // drop counts, saturating
  always_ff @(posedge clk) begin
    if (core_reset) begin
      other_count <= '0;
      outside_count <= '0;
    end else begin
      if (drop_other && other_count != 8'hff) begin
        other_count <= other_count + 1'b1;
      end
      if (drop_outside && outside_count != 8'hff) begin
        outside_count <= outside_count + 1'b1;
      end
    end
  end

  // CORE_STATUS word
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_status <= '0;
    end else begin
      core_status <= {outside_count, other_count, load_pointer, line_partial, queue_empty, bank_state[1], bank_state[0]};
    end
  end

  // Checks start after a reset of at least eight cycles, because a simulation may start in any
  // state, and the first cycles of such a start can look like a short reset.
  logic [3:0] reset_cycles = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  // bank rules
  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset) begin
      assert (!(start_taken && !bank_clear[start_bank]));
      assert (!(bank_is_open[0] && bank_is_open[1]));
      assert (!(bank_ready_to_drain[0] && bank_ready_to_drain[1]));
      assert (tile_open == (bank_accepting != 2'b00));
      assert (!tile_open || bank_accepting[tile_bank]);
    end
  end

endmodule
