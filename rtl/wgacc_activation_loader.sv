// Activation loader: packs eight activation wavelets into one store line
//
// Each activation wavelet fills the next 32-bit slot of the line buffer. The wavelet in slot 7
// completes the line, which is written into both store macros at the load pointer in the next cycle,
// and the pointer then advances by one group. LOAD_POINTER sets the pointer and empties the buffer.
module wgacc_activation_loader
  import wgacc_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,

  // activation wavelets from the classify stage
  input  logic                    take,
  input  logic [WAVELET_BITS-1:0] take_data,

  // LOAD_POINTER command
  input  logic                    pointer_set,
  input  logic [GROUP_BITS-1:0]   pointer_value,

  // line state
  output logic                    last_slot,
  output logic                    partial,
  output logic [GROUP_BITS-1:0]   load_pointer,

  // store write
  output logic                    line_write,
  output logic [ACT_BITS-1:0]     line_data
);

  localparam int SLOTS = ACT_BITS / WAVELET_BITS;
  localparam int SLOT_BITS = $clog2(SLOTS);

  logic [SLOT_BITS-1:0] count;
  logic [SLOT_BITS-1:0] slot;

  // A wavelet taken together with LOAD_POINTER counts as the first of the new line.
  assign slot = pointer_set ? '0 : count;
  assign last_slot = count == SLOT_BITS'(SLOTS - 1);
  assign partial = count != '0;

  // line buffer, one clock gate per slot
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clk;
    logic slot_enable;
    logic [WAVELET_BITS-1:0] value;

    assign slot_enable = (take && slot == SLOT_BITS'(i)) || core_reset;

    wgacc_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (slot_enable),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= take_data;
    end

    assign line_data[i*WAVELET_BITS +: WAVELET_BITS] = value;
  end

  // slot count, write strobe and load pointer
  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= '0;
      line_write <= 1'b0;
      load_pointer <= '0;
    end else begin
      if (pointer_set || take) begin
        count <= slot + SLOT_BITS'(take);
      end
      line_write <= take && last_slot && !pointer_set;
      if (pointer_set) begin
        load_pointer <= pointer_value;
      end else if (line_write) begin
        load_pointer <= load_pointer + 1'b1;
      end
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

  // LOAD_POINTER never meets a completed line
  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset) begin
      assert (!(pointer_set && (line_write || (take && last_slot))));
    end
  end

endmodule
