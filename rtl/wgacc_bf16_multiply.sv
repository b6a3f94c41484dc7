// BF16 x BF16 product, exact in FP32, over two pipeline stages
module wgacc_bf16_multiply (
  input  logic        multiply_clk,
  input  logic        pack_clk,
  input  logic [15:0] delta,
  input  logic [15:0] activation,
  output logic [31:0] product
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  logic delta_zero;
  logic delta_infinite;
  logic delta_nan;
  logic activation_zero;
  logic activation_infinite;
  logic activation_nan;

  logic        sign;
  logic        nan;
  logic        infinite;
  logic        zero;
  logic [8:0]  exponent_sum;
  logic [15:0] mantissa;

  logic        normalize;
  logic [9:0]  exponent;
  logic [14:0] fraction;
  logic        underflow;
  logic        overflow;

  // operand classes
  assign delta_zero = delta[14:7] == 8'd0;
  assign delta_infinite = delta[14:7] == 8'hFF && delta[6:0] == 7'd0;
  assign delta_nan = delta[14:7] == 8'hFF && delta[6:0] != 7'd0;
  assign activation_zero = activation[14:7] == 8'd0;
  assign activation_infinite = activation[14:7] == 8'hFF && activation[6:0] == 7'd0;
  assign activation_nan = activation[14:7] == 8'hFF && activation[6:0] != 7'd0;

  // multiply
  always_ff @(posedge multiply_clk) begin
    sign <= delta[15] ^ activation[15];
    nan <= delta_nan || activation_nan || (delta_zero && activation_infinite) || (activation_zero && delta_infinite);
    infinite <= delta_infinite || activation_infinite;
    zero <= delta_zero || activation_zero;
    exponent_sum <= {1'b0, delta[14:7]} + {1'b0, activation[14:7]};
    mantissa <= {1'b1, delta[6:0]} * {1'b1, activation[6:0]};
  end

  // normalize
  assign normalize = mantissa[15];
  assign exponent = {1'b0, exponent_sum} + {9'd0, normalize} - 10'd127;
  assign fraction = normalize ? mantissa[14:0] : {mantissa[13:0], 1'b0};
  assign underflow = exponent[9] || exponent == 10'd0;
  assign overflow = !exponent[9] && exponent >= 10'd255;

  // pack
  // The low byte of an exact product is always zero, so only the upper 24 bits are registered.
  logic [23:0] product_high;

  always_ff @(posedge pack_clk) begin
    if (nan) begin
      product_high <= QUIET_NAN[31:8];
    end else if (infinite || overflow) begin
      product_high <= {sign, 8'hFF, 15'd0};
    end else if (zero || underflow) begin
      product_high <= {sign, 23'd0};
    end else begin
      product_high <= {sign, exponent[7:0], fraction};
    end
  end

  assign product = {product_high, 8'd0};

endmodule
