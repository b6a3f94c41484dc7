// Delta queue: 16 entries of bank, bank base address and delta, readable the cycle after the write
module wgacc_delta_queue
  import wgacc_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  // write side
  input  logic                  push,
  input  logic                  push_bank,
  input  logic [ROW_BITS-1:0]   push_offset,
  input  logic [15:0]           push_delta,
  input  logic [1:0][7:0]       bank_groups,

  // read side
  input  logic                  pop,
  output logic                  head_valid,
  output logic                  head_bank,
  output logic [ROW_BITS-1:0]   head_base,
  output logic [15:0]           head_delta,

  // status
  output logic                  full,
  output logic                  empty,
  output logic [1:0]            bank_queued
);

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS = 1 + ROW_BITS + 16;

  logic [7:0]                        push_groups;
  logic [ROW_BITS-1:0]               push_base;
  logic [ENTRY_BITS-1:0]             push_entry;
  logic [DEPTH-1:0][ENTRY_BITS-1:0]  entries;
  logic [ENTRY_BITS-1:0]             head_entry;
  logic [POINTER_BITS-1:0]           write_pointer;
  logic [POINTER_BITS-1:0]           read_pointer;
  logic [POINTER_BITS:0]             count;
  logic [1:0][POINTER_BITS:0]        bank_count;

  // bank base address
  // The product is below R x G <= 128, so the low seven bits of offset x G are exact.
  assign push_groups = bank_groups[push_bank];
  assign push_base = push_offset * push_groups[ROW_BITS-1:0];
  assign push_entry = {push_bank, push_base, push_delta};

  // storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_enable;
    logic [ENTRY_BITS-1:0] value;

    assign entry_enable = (push && write_pointer == POINTER_BITS'(i)) || core_reset;

    wgacc_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_entry;
    end

    assign entries[i] = value;
  end

  // head
  assign head_entry = entries[read_pointer];
  assign head_valid = !empty;
  assign head_bank = head_entry[ENTRY_BITS-1];
  assign head_base = head_entry[16 +: ROW_BITS];
  assign head_delta = head_entry[15:0];

  // pointers and counts
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      bank_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};
      for (int b = 0; b < 2; b++) begin
        bank_count[b] <= bank_count[b] + {{POINTER_BITS{1'b0}}, push && push_bank == b[0]}
                                       - {{POINTER_BITS{1'b0}}, pop && head_bank == b[0]};
      end
    end
  end

  assign full = count[POINTER_BITS];
  assign empty = count == '0;
  assign bank_queued[0] = bank_count[0] != '0;
  assign bank_queued[1] = bank_count[1] != '0;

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

  // overflow and underflow
  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset) begin
      assert (!(push && full));
      assert (!(pop && empty));
    end
  end

endmodule
