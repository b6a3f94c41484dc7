// Core reset: synchronized release, stretched reset and bank-clear window
module wgacc_reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_reset,
  output logic core_busy,
  output logic link_open,
  output logic reset_early_n
);

  localparam int STRETCH_CYCLES = 16;
  localparam int CLEAR_CYCLES = 136;
  localparam int COUNT_BITS = $clog2(STRETCH_CYCLES + CLEAR_CYCLES + 1);

  logic                  reset_n_async;
  logic                  reset_n_flop;
  logic                  reset_n_sync;
  logic [COUNT_BITS-1:0] count;

  wgacc_reset_sync u_reset_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (reset_n_async),
    .flop_rst_n (reset_n_flop)
  );

  // The fabric side takes the early reset straight through its own synchronizer. It comes from
  // the flop, not from the test-mode bypass, so that in test too it leaves a clk register.
  assign reset_early_n = reset_n_flop;

  // The counter's flops have synchronous resets, so the asynchronous fall of the reset is
  // taken through two more flops before it reaches their data inputs.
  wgacc_sync u_release_sync (
    .clk     (clk),
    .async_in(reset_n_async),
    .sync_out(reset_n_sync)
  );

  // The links close at the edge at which the released reset falls, one edge before the units
  // take it, and open again when the stretch ends. Both terms are flops, so the gate changes
  // only on clk edges, and it is known from the second edge of a power-up reset.
  assign link_open = reset_n_sync && !core_reset;

  // stretch and bank-clear count
  always_ff @(posedge clk) begin
    if (!reset_n_sync) begin
      count <= '0;
      core_reset <= 1'b1;
      core_busy <= 1'b1;
    end else begin
      if (core_busy) begin
        count <= count + 1'b1;
      end
      if (count == COUNT_BITS'(STRETCH_CYCLES - 1)) begin
        core_reset <= 1'b0;
      end
      if (count == COUNT_BITS'(STRETCH_CYCLES + CLEAR_CYCLES - 1)) begin
        core_busy <= 1'b0;
      end
    end
  end

endmodule
