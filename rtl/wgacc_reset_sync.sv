// Reset synchronizer: asynchronous assertion, synchronous release
module wgacc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n,
  output logic flop_rst_n
);

  logic stage1;
  logic stage2;

  // These two flops are the only ones with an asynchronous reset and stay out of the scan chains.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // test mode bypass
  assign sync_rst_n = test_mode ? async_rst_n : stage2;

  // the synchronizer's own output, also in test mode
  assign flop_rst_n = stage2;

endmodule
