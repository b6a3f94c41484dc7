// Testbench model of the two-flop synchronizer that takes some changes one cycle late,
// as a first stage that went metastable and settled to the old value would
module wgacc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] held;

  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (async_in[i] !== stage1[i] && !held[i] && $urandom_range(1, 0) == 1) begin
        held[i] <= 1'b1;
      end else begin
        held[i] <= 1'b0;
        stage1[i] <= async_in[i];
      end
    end
    stage2 <= stage1;
  end

  initial begin
    held = '0;
  end

  assign sync_out = stage2;

endmodule
