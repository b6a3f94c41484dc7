// Egress buffer: top drain register and 24 words of fall-through storage
//
// Words from the drain chain are caught in the drain register and always written into the storage.
// When the storage is empty the drain register is also the buffer's output, so a word can move to the
// egress register in the next edge, and its entry is then freed in the same cycle. The drain
// scheduler's credits keep the storage from overflowing.
module wgacc_egress_buffer
  import wgacc_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // drain chain from u_part0
  input  logic        chain_valid,
  input  logic [31:0] chain_data,

  // to the egress register
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_take
);

  localparam int DEPTH = 24;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic                           arrival_valid;
  logic [31:0]                    arrival_data;
  logic [DEPTH-1:0][31:0]         entries;
  logic [POINTER_BITS-1:0]        write_pointer;
  logic [POINTER_BITS-1:0]        read_pointer;
  logic [POINTER_BITS:0]          count;
  logic                           stored;
  logic [31:0]                    stored_data;

  // top drain register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= chain_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_data <= chain_data;
  end

  // storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_enable;
    logic [31:0] value;

    assign entry_enable = (arrival_valid && write_pointer == POINTER_BITS'(i)) || core_reset;

    wgacc_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= arrival_data;
    end

    assign entries[i] = value;
  end

  // fall-through output
  assign stored = count != '0;
  assign out_valid = stored || arrival_valid;
  assign out_data = stored ? stored_data : arrival_data;

  // The depth is no power of two, so the read is an AND-OR over the entries and never out of range.
  always_comb begin
    stored_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored_data = stored_data | (entries[i] & {32{read_pointer == POINTER_BITS'(i)}});
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (arrival_valid) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (out_take) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + {{POINTER_BITS{1'b0}}, arrival_valid} - {{POINTER_BITS{1'b0}}, out_take};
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

  // no egress overflow
  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset) begin
      assert (!(arrival_valid && count == (POINTER_BITS + 1)'(DEPTH)));
    end
  end

endmodule
