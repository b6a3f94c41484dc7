// Drain port: sends the four words of a drained row down the westward chain.
// Word 0 goes from the macro output straight into the chain register, and words 1 to 3
// wait in a holding register for the next three cycles. Words arriving from the east
// always take the chain register, and the schedule keeps them apart from our own.
module wgacc_drain_port (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,

  // row read from the draining bank
  input  logic         word_valid,
  input  logic [127:0] row_data,

  // chain
  input  logic         drain_in_valid,
  input  logic [31:0]  drain_in_data,
  output logic         drain_out_valid,
  output logic [31:0]  drain_out_data
);

  // words 1 to 3
  logic        hold_enable;
  logic        hold_clk;
  logic [95:0] hold;
  logic [2:0]  pending;

  assign hold_enable = word_valid | reset;

  wgacc_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (hold_enable),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= row_data[127:32];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      pending <= {pending[1:0], word_valid};
    end
  end

  // own word
  logic        own_valid;
  logic [31:0] own_word;

  assign own_valid = word_valid || pending != 3'd0;

  always_comb begin
    if (word_valid) begin
      own_word = row_data[31:0];
    end else if (pending[0]) begin
      own_word = hold[31:0];
    end else if (pending[1]) begin
      own_word = hold[63:32];
    end else begin
      own_word = hold[95:64];
    end
  end

  // chain register
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_out_valid <= 1'b0;
    end else begin
      drain_out_valid <= drain_in_valid || own_valid;
    end
  end

  // drain_in crosses the partition late in the cycle, so it only drives the final mux.
  always_ff @(posedge clk) begin
    if (drain_in_valid) begin
      drain_out_data <= drain_in_data;
    end else if (own_valid) begin
      drain_out_data <= own_word;
    end
  end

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

  // assumptions of the schedule
  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(drain_in_valid && own_valid))
        else $error("drain chain word from the east meets an own word");
      assert (!(word_valid && pending != 3'd0))
        else $error("drain row read before the last row has left");
    end
  end

endmodule
