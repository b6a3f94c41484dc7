// FP32 accumulate adder in three stages: operand select and align, add, normalize and round.
// The accumulator operand is the bank word or the adder's own result, which closes a
// three-cycle loop for same-row updates three cycles apart. We order the operands by
// magnitude before the add, so the sum is never negative. A sum that moved by at most
// one place is rounded, and a larger cancellation is always exact and only shifted left.
module wgacc_fp32_add (
  input  logic        align_clk,
  input  logic        add_clk,
  input  logic        round_clk,
  input  logic        accumulator_forward,
  input  logic [31:0] bank_operand,
  input  logic [31:0] product,
  output logic [31:0] result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [15:0]      pair_zero;
    logic [15:0]      pair_count;
    logic [7:0]       quad_zero;
    logic [7:0][1:0]  quad_count;
    logic [3:0]       octet_zero;
    logic [3:0][2:0]  octet_count;
    logic [1:0]       half_zero;
    logic [1:0][3:0]  half_count;
    for (int i = 0; i < 16; i++) begin
      pair_zero[i] = !(value[2*i+1] || value[2*i]);
      pair_count[i] = !value[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      quad_zero[i] = pair_zero[2*i+1] && pair_zero[2*i];
      quad_count[i] = pair_zero[2*i+1] ? {1'b1, pair_count[2*i]} : {1'b0, pair_count[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      octet_zero[i] = quad_zero[2*i+1] && quad_zero[2*i];
      octet_count[i] = quad_zero[2*i+1] ? {1'b1, quad_count[2*i]} : {1'b0, quad_count[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      half_zero[i] = octet_zero[2*i+1] && octet_zero[2*i];
      half_count[i] = octet_zero[2*i+1] ? {1'b1, octet_count[2*i]} : {1'b0, octet_count[2*i+1]};
    end
    return half_zero[1] ? {1'b1, half_count[0]} : {1'b0, half_count[1]};
  endfunction

  // operand select
  logic [31:0] accumulator;

  assign accumulator = accumulator_forward ? result : bank_operand;

  // operand classes
  logic accumulator_zero;
  logic accumulator_infinite;
  logic accumulator_nan;
  logic product_zero;
  logic product_infinite;
  logic product_nan;

  assign accumulator_zero = accumulator[30:23] == 8'd0;
  assign accumulator_infinite = accumulator[30:23] == 8'hFF && accumulator[22:0] == 23'd0;
  assign accumulator_nan = accumulator[30:23] == 8'hFF && accumulator[22:0] != 23'd0;
  assign product_zero = product[30:23] == 8'd0;
  assign product_infinite = product[30:23] == 8'hFF && product[22:0] == 23'd0;
  assign product_nan = product[30:23] == 8'hFF && product[22:0] != 23'd0;

  // order by magnitude
  logic [30:0] accumulator_magnitude;
  logic [30:0] product_magnitude;
  logic        swap;
  logic [30:0] larger;
  logic [30:0] smaller;
  logic [7:0]  accumulator_lead;
  logic [7:0]  product_lead;
  logic [7:0]  difference;

  assign accumulator_magnitude = accumulator_zero ? 31'd0 : accumulator[30:0];
  assign product_magnitude = product_zero ? 31'd0 : product[30:0];
  assign swap = product_magnitude > accumulator_magnitude;
  assign larger = swap ? product_magnitude : accumulator_magnitude;
  assign smaller = swap ? accumulator_magnitude : product_magnitude;

  // Both exponent differences are formed before the swap is known, to keep the
  // compare and the subtract side by side in the loop stage.
  assign accumulator_lead = accumulator_magnitude[30:23] - product_magnitude[30:23];
  assign product_lead = product_magnitude[30:23] - accumulator_magnitude[30:23];
  assign difference = swap ? product_lead : accumulator_lead;

  // align
  logic [23:0] larger_mantissa;
  logic [23:0] smaller_mantissa;
  logic [4:0]  shift;
  logic [25:0] shifted;
  logic [23:0] lost;
  logic        sticky;

  assign larger_mantissa = {larger[30:23] != 8'd0, larger[22:0]};
  assign smaller_mantissa = {smaller[30:23] != 8'd0, smaller[22:0]};
  assign shift = difference[7:5] != 3'd0 ? 5'd31 : difference[4:0];
  assign shifted = {smaller_mantissa, 2'b00} >> shift;

  // A mantissa bit i falls below the round bit once the shift exceeds i + 2.
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      lost[i] = smaller_mantissa[i] && (shift > 5'(i + 2));
    end
  end

  assign sticky = |lost;

  logic [23:0] align_larger;
  logic [26:0] align_smaller;
  logic [7:0]  align_exponent;
  logic        align_sign;
  logic        align_subtract;
  logic        align_nan;
  logic        align_infinite;
  logic        align_infinite_sign;

  always_ff @(posedge align_clk) begin
    align_larger <= larger_mantissa;
    align_smaller <= {shifted, sticky};
    align_exponent <= larger[30:23];
    align_sign <= swap ? product[31] : accumulator[31];
    align_subtract <= product[31] ^ accumulator[31];
    align_nan <= accumulator_nan || product_nan || (accumulator_infinite && product_infinite && (product[31] ^ accumulator[31]));
    align_infinite <= accumulator_infinite || product_infinite;
    align_infinite_sign <= accumulator_infinite ? accumulator[31] : product[31];
  end

  // add
  logic [27:0] sum;

  assign sum = {1'b0, align_larger, 3'b000} + ({1'b0, align_smaller} ^ {28{align_subtract}}) + {27'd0, align_subtract};

  logic [27:0] add_sum;
  logic [4:0]  add_leading;
  logic [7:0]  add_exponent;
  logic        add_sign;
  logic        add_subtract;
  logic        add_nan;
  logic        add_infinite;
  logic        add_infinite_sign;

  always_ff @(posedge add_clk) begin
    add_sum <= sum;
    add_leading <= leading_zeros({sum[26:0], 5'b11111});
    add_exponent <= align_exponent;
    add_sign <= align_sign;
    add_subtract <= align_subtract;
    add_nan <= align_nan;
    add_infinite <= align_infinite;
    add_infinite_sign <= align_infinite_sign;
  end

  // far path, rounded
  logic [23:0] far_mantissa;
  logic        far_guard;
  logic        far_sticky;
  logic        round_up;
  logic        round_carry;
  logic [22:0] rounded;
  logic [9:0]  exponent;
  logic [9:0]  exponent_minus_one;
  logic [9:0]  exponent_plus_one;
  logic [9:0]  exponent_plus_two;
  logic [9:0]  far_exponent;
  logic        far_overflow;
  logic        far_underflow;

  always_comb begin
    if (add_sum[27]) begin
      far_mantissa = add_sum[27:4];
      far_guard = add_sum[3];
      far_sticky = add_sum[2:0] != 3'd0;
    end else if (add_sum[26]) begin
      far_mantissa = add_sum[26:3];
      far_guard = add_sum[2];
      far_sticky = add_sum[1:0] != 2'd0;
    end else begin
      far_mantissa = add_sum[25:2];
      far_guard = add_sum[1];
      far_sticky = add_sum[0];
    end
  end

  assign round_up = far_guard && (far_sticky || far_mantissa[0]);
  assign round_carry = round_up && far_mantissa == 24'hFF_FFFF;
  assign rounded = far_mantissa[22:0] + {22'd0, round_up};

  assign exponent = {2'b00, add_exponent};
  assign exponent_minus_one = exponent - 10'd1;
  assign exponent_plus_one = exponent + 10'd1;
  assign exponent_plus_two = exponent + 10'd2;

  always_comb begin
    if (add_sum[27]) begin
      far_exponent = round_carry ? exponent_plus_two : exponent_plus_one;
    end else if (add_sum[26]) begin
      far_exponent = round_carry ? exponent_plus_one : exponent;
    end else begin
      far_exponent = round_carry ? exponent : exponent_minus_one;
    end
  end

  assign far_overflow = !far_exponent[9] && far_exponent >= 10'd255;
  assign far_underflow = far_exponent[9] || far_exponent == 10'd0;

  // near path, exact
  logic        near;
  logic        near_zero;
  logic [26:0] near_shifted;
  logic [9:0]  near_exponent;
  logic        near_underflow;

  assign near = add_sum[27:25] == 3'd0;
  assign near_zero = add_leading == 5'd27;
  assign near_shifted = add_sum[26:0] << add_leading;
  assign near_exponent = exponent - {5'd0, add_leading};
  assign near_underflow = near_exponent[9] || near_exponent == 10'd0;

  // result
  always_ff @(posedge round_clk) begin
    if (add_nan) begin
      result <= QUIET_NAN;
    end else if (add_infinite) begin
      result <= {add_infinite_sign, 8'hFF, 23'd0};
    end else if (near && near_zero) begin
      result <= {add_sign && !add_subtract, 31'd0};
    end else if (near && near_underflow) begin
      result <= {add_sign, 31'd0};
    end else if (near) begin
      result <= {add_sign, near_exponent[7:0], near_shifted[25:3]};
    end else if (far_overflow) begin
      result <= {add_sign, 8'hFF, 23'd0};
    end else if (far_underflow) begin
      result <= {add_sign, 31'd0};
    end else begin
      result <= {add_sign, far_exponent[7:0], rounded};
    end
  end

endmodule
