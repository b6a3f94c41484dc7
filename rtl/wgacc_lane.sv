// Multiply-accumulate lane: one FP32 word of the bank row per update.
// The product of the delta and the lane's activation is formed beside the bank read,
// and the adder then adds it to the bank word or to a newer result still in flight.
// The forwarding selects are registered here, one copy per lane, so that the loop
// stage sees a local select.
module wgacc_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,

  // valid bit of each stage, station at bit 0
  input  logic [5:0]  stage_valid,

  // operands
  input  logic [15:0] delta,
  input  logic [15:0] activation,
  input  logic [31:0] bank_word,

  // forwarding matches, one cycle ahead of their use
  input  logic        forward_result_match,
  input  logic        forward_history_match,
  input  logic        forward_operand_match,

  output logic [31:0] result
);

  // stage clocks
  logic [5:0] stage_enable;
  logic [5:0] stage_clk;

  assign stage_enable = stage_valid | {6{reset}};

  for (genvar stage = 0; stage < 6; stage++) begin : g_gate
    wgacc_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[stage]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[stage])
    );
  end

  // product
  logic [31:0] product;

  wgacc_bf16_multiply u_multiply (
    .multiply_clk(stage_clk[0]),
    .pack_clk    (stage_clk[1]),
    .delta       (delta),
    .activation  (activation),
    .product     (product)
  );

  // forwarding selects
  logic forward_result;
  logic forward_history;
  logic forward_operand;

  always_ff @(posedge stage_clk[0]) begin
    forward_result <= forward_result_match;
    forward_history <= forward_history_match;
  end

  always_ff @(posedge stage_clk[1]) begin
    forward_operand <= forward_operand_match;
  end

  // A result that reaches the macro at or after the read edge is taken from the lane instead.
  logic [31:0] history;
  logic [31:0] bank_operand;

  always_ff @(posedge stage_clk[1]) begin
    if (forward_history) begin
      bank_operand <= history;
    end else if (forward_result) begin
      bank_operand <= result;
    end else begin
      bank_operand <= bank_word;
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    history <= result;
  end

  // accumulate
  wgacc_fp32_add u_add (
    .align_clk          (stage_clk[2]),
    .add_clk            (stage_clk[3]),
    .round_clk          (stage_clk[4]),
    .accumulator_forward(forward_operand),
    .bank_operand       (bank_operand),
    .product            (product),
    .result             (result)
  );

endmodule
