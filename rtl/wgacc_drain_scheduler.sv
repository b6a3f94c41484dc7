// Drain scheduler: reads the rows of a closed bank out through the partitions
//
// Every bank row takes one 16-cycle frame, in which the read for u_part k is sent at offset 2k. The
// round trip grows by two cycles per partition, so the 16 words of a row reach the top back to back
// and in column order. A frame starts only when 16 credits of the egress buffer are free, counting the
// words still on their way, so a stalled egress link pauses the drain and loses nothing.
module wgacc_drain_scheduler
  import wgacc_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset,

  // from core control
  input  logic                start,
  input  logic                start_bank,
  input  logic [1:0][7:0]     bank_rows,
  input  logic [1:0][7:0]     bank_groups,
  output logic                done,

  // egress buffer credits
  input  logic                credit_return,

  // drain fields of the bus
  output logic                drain_valid,
  output logic                drain_bank,
  output logic [ROW_BITS-1:0] drain_row,
  output logic [PARTS-1:0]    drain_select
);

  localparam int BUFFER_WORDS = 24;
  localparam int ROW_WORDS = LANES * PARTS;
  localparam int CREDIT_BITS = $clog2(BUFFER_WORDS + 1);
  localparam logic [3:0] LAST_PHASE = 4'd15;
  localparam logic [3:0] LAST_ISSUE_PHASE = 4'(2 * (PARTS - 1));

  logic                   active;
  logic                   bank;
  logic                   rows_done;
  logic                   frame_busy;
  logic [3:0]             phase;
  logic [ROW_BITS-1:0]    row;
  logic [ROW_BITS-1:0]    group_count;
  logic [ROW_BITS-1:0]    tile_row_count;
  logic [ROW_BITS-1:0]    last_group;
  logic [ROW_BITS-1:0]    last_tile_row;
  logic [CREDIT_BITS-1:0] credits;
  logic [7:0]             start_rows;
  logic [7:0]             start_groups;
  logic                   frame_end;
  logic                   frame_start;
  logic                   frame_issue;
  logic                   row_advance;
  logic                   row_last;

  assign frame_end = frame_busy && phase == LAST_PHASE;
  assign frame_start = active && !rows_done && (!frame_busy || frame_end) && credits >= CREDIT_BITS'(ROW_WORDS);
  assign frame_issue = frame_busy && !phase[3] && !phase[0];
  assign row_advance = frame_busy && phase == LAST_ISSUE_PHASE;
  assign row_last = group_count == last_group && tile_row_count == last_tile_row;
  assign done = active && rows_done && frame_end;

  // tile walk
  // Rows run from 0 to R x G - 1, and we count groups and tile rows beside them to find the last one.
  // R or G of 128 has its low seven bits zero, and the last index in seven bits is still right.
  assign start_rows = bank_rows[start_bank];
  assign start_groups = bank_groups[start_bank];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      active <= 1'b0;
      rows_done <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      rows_done <= 1'b0;
    end else begin
      if (done) begin
        active <= 1'b0;
      end
      if (row_advance && row_last) begin
        rows_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bank <= start_bank;
      row <= '0;
      group_count <= '0;
      tile_row_count <= '0;
      last_group <= start_groups[ROW_BITS-1:0] - 1'b1;
      last_tile_row <= start_rows[ROW_BITS-1:0] - 1'b1;
    end else if (row_advance && !row_last) begin
      row <= row + 1'b1;
      if (group_count == last_group) begin
        group_count <= '0;
        tile_row_count <= tile_row_count + 1'b1;
      end else begin
        group_count <= group_count + 1'b1;
      end
    end
  end

  // frames
  always_ff @(posedge clk) begin
    if (core_reset) begin
      frame_busy <= 1'b0;
      phase <= '0;
    end else if (frame_start) begin
      frame_busy <= 1'b1;
      phase <= '0;
    end else if (frame_busy) begin
      frame_busy <= !frame_end;
      phase <= phase + 1'b1;
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits <= CREDIT_BITS'(BUFFER_WORDS);
    end else begin
      credits <= credits - (frame_start ? CREDIT_BITS'(ROW_WORDS) : '0) + CREDIT_BITS'(credit_return);
    end
  end

  // drain fields
  always_ff @(posedge clk) begin
    if (core_reset) begin
      drain_valid <= 1'b0;
      drain_select <= '0;
    end else begin
      drain_valid <= frame_issue;
      drain_select <= frame_issue ? PARTS'(1) << phase[2:1] : '0;
    end
  end

  always_ff @(posedge clk) begin
    drain_bank <= bank;
    drain_row <= row;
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

  // credits never exceed the buffer
  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset) begin
      assert (credits <= CREDIT_BITS'(BUFFER_WORDS));
      assert (!(start && active));
    end
  end

endmodule
