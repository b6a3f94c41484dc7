// Unit testbench of the accumulator partition, checked against an exact-integer reference
module wgacc_part_tb;
  import wgacc_pkg::*;

  localparam int WIDE = 320;
  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam int PHASE_CYCLES = 2400;
  localparam int MAX_ERRORS = 20;
  localparam int DIRECTED_FIRST_ROW = 120;

  // clock, 900 MHz
  logic clk = 1'b0;

  always #0.5555 clk = !clk;

  // partition
  logic                    scan_en;
  logic [PART_CHAINS-1:0]  scan_in;
  logic [PART_CHAINS-1:0]  scan_out;
  logic                    bus_in_reset;
  logic                    bus_in_acc_valid;
  logic                    bus_in_acc_bank;
  logic [ROW_BITS-1:0]     bus_in_acc_row;
  logic [15:0]             bus_in_delta;
  logic [ACT_BITS-1:0]     bus_in_act;
  logic                    bus_in_drain_valid;
  logic                    bus_in_drain_bank;
  logic [ROW_BITS-1:0]     bus_in_drain_row;
  logic [PARTS-1:0]        bus_in_drain_select;
  logic                    bus_out_reset;
  logic                    bus_out_acc_valid;
  logic                    bus_out_acc_bank;
  logic [ROW_BITS-1:0]     bus_out_acc_row;
  logic [15:0]             bus_out_delta;
  logic [FORWARD_BITS-1:0] bus_out_act;
  logic                    bus_out_drain_valid;
  logic                    bus_out_drain_bank;
  logic [ROW_BITS-1:0]     bus_out_drain_row;
  logic [PARTS-1:0]        bus_out_drain_select;
  logic                    drain_in_valid;
  logic [31:0]             drain_in_data;
  logic                    drain_out_valid;
  logic [31:0]             drain_out_data;

  wgacc_part dut (.*);

  // xorshift generator, seeded by +seed
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  // reference rounding of magnitude x 2^unit to FP32, with flush to zero
  function automatic logic [31:0] round_pack(logic sign, logic [WIDE-1:0] magnitude, int unit);
    int top;
    int exponent;
    int drop;
    logic [WIDE-1:0] kept;
    logic [WIDE-1:0] rest;
    logic [WIDE-1:0] half;
    if (magnitude == '0) begin
      return {sign, 31'd0};
    end
    top = WIDE - 1;
    while (!magnitude[top]) begin
      top--;
    end
    exponent = top + unit;
    if (exponent < -126) begin
      return {sign, 31'd0};
    end
    drop = top - 23;
    if (drop > 0) begin
      kept = magnitude >> drop;
      rest = magnitude & ((WIDE'(1) << drop) - WIDE'(1));
      half = WIDE'(1) << (drop - 1);
      if (rest > half || (rest == half && kept[0])) begin
        kept = kept + WIDE'(1);
      end
      if (kept[24]) begin
        kept = kept >> 1;
        exponent++;
      end
    end else begin
      kept = magnitude << (-drop);
    end
    if (exponent > 127) begin
      return {sign, 8'hFF, 23'd0};
    end
    return {sign, 8'(exponent + 127), kept[22:0]};
  endfunction

  function automatic logic [31:0] reference_multiply(logic [15:0] delta, logic [15:0] activation);
    logic sign;
    logic delta_zero;
    logic delta_infinite;
    logic delta_nan;
    logic activation_zero;
    logic activation_infinite;
    logic activation_nan;
    logic [WIDE-1:0] magnitude;
    sign = delta[15] ^ activation[15];
    delta_zero = delta[14:7] == 8'd0;
    delta_infinite = delta[14:7] == 8'hFF && delta[6:0] == 7'd0;
    delta_nan = delta[14:7] == 8'hFF && delta[6:0] != 7'd0;
    activation_zero = activation[14:7] == 8'd0;
    activation_infinite = activation[14:7] == 8'hFF && activation[6:0] == 7'd0;
    activation_nan = activation[14:7] == 8'hFF && activation[6:0] != 7'd0;
    if (delta_nan || activation_nan || (delta_zero && activation_infinite) || (activation_zero && delta_infinite)) begin
      return QUIET_NAN;
    end
    if (delta_infinite || activation_infinite) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (delta_zero || activation_zero) begin
      return {sign, 31'd0};
    end
    magnitude = WIDE'({1'b1, delta[6:0]}) * WIDE'({1'b1, activation[6:0]});
    return round_pack(sign, magnitude, int'(delta[14:7]) + int'(activation[14:7]) - 268);
  endfunction

  function automatic logic [31:0] reference_add(logic [31:0] left, logic [31:0] right);
    logic left_zero;
    logic left_infinite;
    logic left_nan;
    logic right_zero;
    logic right_infinite;
    logic right_nan;
    logic [WIDE-1:0] left_magnitude;
    logic [WIDE-1:0] right_magnitude;
    logic [WIDE-1:0] magnitude;
    logic sign;
    left_zero = left[30:23] == 8'd0;
    left_infinite = left[30:23] == 8'hFF && left[22:0] == 23'd0;
    left_nan = left[30:23] == 8'hFF && left[22:0] != 23'd0;
    right_zero = right[30:23] == 8'd0;
    right_infinite = right[30:23] == 8'hFF && right[22:0] == 23'd0;
    right_nan = right[30:23] == 8'hFF && right[22:0] != 23'd0;
    if (left_nan || right_nan || (left_infinite && right_infinite && left[31] != right[31])) begin
      return QUIET_NAN;
    end
    if (left_infinite) begin
      return {left[31], 8'hFF, 23'd0};
    end
    if (right_infinite) begin
      return {right[31], 8'hFF, 23'd0};
    end
    left_magnitude = left_zero ? '0 : WIDE'({1'b1, left[22:0]}) << (left[30:23] - 1);
    right_magnitude = right_zero ? '0 : WIDE'({1'b1, right[22:0]}) << (right[30:23] - 1);
    if (left[31] == right[31]) begin
      magnitude = left_magnitude + right_magnitude;
      sign = left[31];
    end else if (left_magnitude > right_magnitude) begin
      magnitude = left_magnitude - right_magnitude;
      sign = left[31];
    end else begin
      magnitude = right_magnitude - left_magnitude;
      sign = right[31];
    end
    if (magnitude == '0) begin
      sign = left[31] && right[31];
    end
    return round_pack(sign, magnitude, -149);
  endfunction

  // stimulus values
  function automatic logic [15:0] bf16(logic sign, int exponent, logic [6:0] fraction);
    return {sign, 8'(exponent), fraction};
  endfunction

  function automatic logic [15:0] band_value();
    return bf16(random_below(2), random_range(122, 132), random_below(128));
  endfunction

  // products that overflow, or sums of two finite products that do
  function automatic logic [15:0] huge_value();
    return bf16(random_below(4) == 0, random_range(189, 191), random_below(128));
  endfunction

  // zeros of both signs and subnormals, which are zeros too
  function automatic logic [15:0] zero_value();
    return bf16(random_below(2), 0, random_below(3) == 0 ? random_range(1, 127) : 0);
  endfunction

  function automatic logic [15:0] nonfinite_value();
    case (random_below(12))
      0: return bf16(random_below(2), 255, 0);
      1: return bf16(random_below(2), 255, random_range(1, 127));
      2, 3: return zero_value();
      default: return band_value();
    endcase
  endfunction

  // Products near 2^-126 with few distinct mantissas, so that sums cancel to tiny values and to zero.
  function automatic logic [15:0] tiny_value();
    if (random_below(8) == 0) begin
      return zero_value();
    end
    return bf16(random_below(2), random_range(62, 66), 7'(random_below(8) * 16));
  endfunction

  // exponents far apart, for long alignment shifts
  function automatic logic [15:0] wide_value();
    return bf16(random_below(2), random_range(100, 154), random_below(128));
  endfunction

  function automatic logic [15:0] operand_for_row(int row);
    if (row < 2) begin
      return huge_value();
    end
    if (row < 4) begin
      return random_below(3) == 0 ? zero_value() : band_value();
    end
    if (row < 8) begin
      return nonfinite_value();
    end
    if (row < 24) begin
      return tiny_value();
    end
    if (row < 32) begin
      return wide_value();
    end
    return band_value();
  endfunction

  // Directed updates for rows 120 to 127, which random updates leave alone. Each row
  // is updated one to four times, so every special product and sum shows in the drain.
  typedef struct {
    int          row;
    logic [15:0] delta;
    logic [63:0] act;
  } directed_update_t;

  directed_update_t directed [$];

  task automatic load_directed();
    directed.delete();

    // Operands are listed from lane 3 down to lane 0.
    // 0 x inf, NaN and zero products
    directed.push_back('{120, 16'h0000, {16'h3F80, 16'h7FC1, 16'hFF80, 16'h7F80}});
    directed.push_back('{121, 16'h7F80, {16'h0001, 16'hC000, 16'h8000, 16'h0000}});
    directed.push_back('{122, 16'h8000, {16'h0000, 16'h8000, 16'hBF80, 16'h3F80}});

    // products either side of 2^-126 and beyond the largest value
    directed.push_back('{123, 16'h2000, {16'hA000, 16'h1FFF, 16'h1FC0, 16'h2000}});
    directed.push_back('{124, 16'h7F00, {16'hBFC0, 16'h3FFF, 16'h4000, 16'h3FC0}});

    // start values for the sums
    directed.push_back('{125, 16'h2080, {16'h2020, 16'h2020, 16'h2020, 16'h2020}});
    directed.push_back('{126, 16'h3F80, {16'h3F80, 16'h3F80, 16'h3F80, 16'h3F80}});
    directed.push_back('{127, 16'h3F80, {16'h3F80, 16'h0120, 16'h3F80, 16'hBF80}});

    // inf - inf, and overflow by a carry and of either sign
    directed.push_back('{121, 16'h7F80, {16'h3F80, 16'h3F80, 16'h3F80, 16'h3F80}});
    directed.push_back('{124, 16'h7F00, {16'hBF00, 16'h3C00, 16'hBF80, 16'h3FC0}});

    // cancellation to tiny values of either sign and to an exact zero
    directed.push_back('{125, 16'hA080, {16'h2030, 16'h1FF0, 16'h2020, 16'h2040}});
    directed.push_back('{127, 16'hBF80, {16'h3F80, 16'h00F0, 16'h3F80, 16'hBF80}});

    // ties and near-ties of round to nearest even, after an even and an odd last bit
    directed.push_back('{126, 16'h3F80, {16'h33C0, 16'h3300, 16'h3400, 16'h3380}});
    directed.push_back('{126, 16'h3F80, {16'h3380, 16'h3380, 16'h3380, 16'h3380}});

    // A mantissa of 24 ones is built in three exact steps and then rounded up into the exponent.
    directed.push_back('{122, 16'h3F80, {16'h3FFF, 16'h3FFF, 16'hBFFF, 16'h3FFF}});
    directed.push_back('{122, 16'h3F80, {16'h3BFF, 16'h3BFF, 16'hBBFF, 16'h3BFF}});
    directed.push_back('{122, 16'h3F80, {16'h37FF, 16'h37FF, 16'hB7FF, 16'h37FF}});
    directed.push_back('{122, 16'h3F80, {16'h33C0, 16'h3300, 16'hB380, 16'h3380}});

    // a product 32 and more places below the sum, which only sets the sticky bit
    directed.push_back('{126, 16'h3F80, {16'h2B80, 16'h2F80, 16'h2FFF, 16'h2F00}});

    // -0 + -0, then -0 + +0
    directed.push_back('{125, 16'h8000, {16'h3F80, 16'h3F80, 16'h3F80, 16'h3F80}});
    directed.push_back('{125, 16'h0000, {16'hBF80, 16'h3F80, 16'h3F80, 16'h3F80}});
  endtask

  // Loop bounds held in variables, so that the simulator keeps these loops instead of
  // unrolling them around every inlined random call.
  int act_words = ACT_BITS / 32;
  int lane_count = LANES;
  int row_attempts = 20;

  // bank model and schedule
  logic [31:0] model [2][BANK_ROWS][LANES];
  int          last_update [2][BANK_ROWS];
  logic        expect_valid [int];
  logic [31:0] expect_data [int];
  int          errors = 0;
  int          updates = 0;
  int          own_drains = 0;
  int          words_checked = 0;
  int          passed_words = 0;
  int          distance_count [3:7];
  int          nan_sums = 0;
  int          infinite_sums = 0;
  int          overflow_sums = 0;
  int          zero_sums = 0;
  int          negative_zero_sums = 0;
  int          tiny_flushes = 0;
  int          edge_count = 0;
  int          last_own_drain = -100;
  logic        reset_request;

  task automatic report_error(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR at edge %0d: %s", edge_count, message);
    end
  endtask

  // one update, applied to the model in issue order
  task automatic issue_update(logic bank, int row, logic fixed, logic [15:0] fixed_delta, logic [63:0] fixed_act);
    logic [15:0] delta;
    logic [ACT_BITS-1:0] act;
    logic [31:0] product;
    logic [31:0] sum;
    int distance;
    for (int word = 0; word < act_words; word++) begin
      act[32*word +: 32] = random32();
    end
    delta = fixed ? fixed_delta : operand_for_row(row);
    for (int lane = 0; lane < lane_count; lane++) begin
      act[16*lane +: 16] = fixed ? fixed_act[16*lane +: 16] : operand_for_row(row);
      product = reference_multiply(delta, act[16*lane +: 16]);
      sum = reference_add(model[bank][row][lane], product);
      if (sum == QUIET_NAN) nan_sums++;
      if (sum[30:0] == {8'hFF, 23'd0}) infinite_sums++;
      if (sum[30:0] == {8'hFF, 23'd0} && model[bank][row][lane][30:23] != 8'hFF && product[30:23] != 8'hFF) overflow_sums++;
      if (sum[30:0] == 31'd0 && model[bank][row][lane][30:23] != 8'd0 && product[30:23] != 8'd0) begin
        zero_sums++;
        if (model[bank][row][lane][30:0] != product[30:0]) tiny_flushes++;
      end
      if (sum == 32'h8000_0000) negative_zero_sums++;
      model[bank][row][lane] = sum;
    end
    distance = edge_count + 1 - last_update[bank][row];
    if (distance >= 3 && distance <= 7) distance_count[distance]++;
    last_update[bank][row] = edge_count + 1;
    bus_in_acc_valid = 1'b1;
    bus_in_acc_bank = bank;
    bus_in_acc_row = ROW_BITS'(row);
    bus_in_delta = delta;
    bus_in_act = act;
    updates++;
  endtask

  // row choice, often repeating a row updated three to seven cycles ago
  function automatic int choose_row(logic bank);
    int row;
    int target;
    for (int attempt = 0; attempt < row_attempts; attempt++) begin
      if (random_below(2) == 0) begin
        target = edge_count + 1 - random_range(3, 7);
        row = -1;
        for (int candidate = 0; candidate < BANK_ROWS; candidate++) begin
          if (last_update[bank][candidate] == target) row = candidate;
        end
        if (row < 0) continue;
      end else begin
        row = random_below(DIRECTED_FIRST_ROW);
      end
      if (row >= DIRECTED_FIRST_ROW) continue;
      if (edge_count + 1 - last_update[bank][row] >= 3) return row;
    end
    return -1;
  endfunction

  // own drain of one row: words leave two to five edges later, and the row is cleared
  task automatic issue_drain(logic bank, int row);
    int slot;
    slot = edge_count + 1;
    for (int lane = 0; lane < lane_count; lane++) begin
      expect_valid[slot + 2 + lane] = 1'b1;
      expect_data[slot + 2 + lane] = model[bank][row][lane];
      model[bank][row][lane] = 32'd0;
    end
    last_own_drain = slot;
    bus_in_drain_valid = 1'b1;
    bus_in_drain_bank = bank;
    bus_in_drain_row = ROW_BITS'(row);
    bus_in_drain_select = {3'(random32()), 1'b1};
    own_drains++;
  endtask

  // inputs for the next edge
  logic                    sent_reset;
  logic                    sent_acc_valid;
  logic                    sent_acc_bank;
  logic [ROW_BITS-1:0]     sent_acc_row;
  logic [15:0]             sent_delta;
  logic [ACT_BITS-1:0]     sent_act;
  logic                    sent_drain_valid;
  logic                    sent_drain_bank;
  logic [ROW_BITS-1:0]     sent_drain_row;
  logic [PARTS-1:0]        sent_drain_select;

  task automatic drive_idle();
    bus_in_acc_valid = 1'b0;
    bus_in_acc_bank = random_below(2);
    bus_in_acc_row = ROW_BITS'(random32());
    bus_in_delta = 16'(random32());
    for (int word = 0; word < act_words; word++) begin
      bus_in_act[32*word +: 32] = random32();
    end
    bus_in_drain_valid = 1'b0;
    bus_in_drain_bank = random_below(2);
    bus_in_drain_row = ROW_BITS'(random32());
    bus_in_drain_select = PARTS'(random32());
    drain_in_valid = 1'b0;
    drain_in_data = random32();
  endtask

  task automatic drive_cycle(int update_bank, int drain_bank, ref int drain_row, input int update_percent);
    int row;
    drive_idle();
    bus_in_reset = reset_request;
    if (reset_request) begin
      return;
    end
    if (update_bank >= 0 && directed.size() != 0
        && edge_count + 1 - last_update[update_bank[0]][directed[0].row] >= 3) begin
      issue_update(update_bank[0], directed[0].row, 1'b1, directed[0].delta, directed[0].act);
      void'(directed.pop_front());
    end else if (update_bank >= 0 && random_below(100) < update_percent) begin
      row = choose_row(update_bank[0]);
      if (row >= 0) begin
        issue_update(update_bank[0], row, 1'b0, '0, '0);
      end
    end
    if (drain_bank >= 0 && drain_row < BANK_ROWS && edge_count + 1 - last_own_drain >= 4 && random_below(3) != 0) begin
      issue_drain(drain_bank[0], drain_row);
      drain_row++;
    end else if (random_below(6) == 0) begin
      // another partition's drain, only forwarded
      bus_in_drain_valid = 1'b1;
      bus_in_drain_select = {3'(random32()), 1'b0};
    end
    if (!sent_reset && !expect_valid.exists(edge_count + 1) && random_below(4) == 0) begin
      drain_in_valid = 1'b1;
      expect_valid[edge_count + 1] = 1'b1;
      expect_data[edge_count + 1] = drain_in_data;
      passed_words++;
    end
  endtask

  // checks after each edge
  task automatic check_outputs();
    logic want_valid;
    want_valid = expect_valid.exists(edge_count);
    if (edge_count > 4) begin
      if (drain_out_valid !== want_valid) begin
        report_error($sformatf("drain_out_valid %b, expected %b", drain_out_valid, want_valid));
      end else if (want_valid) begin
        words_checked++;
        if (drain_out_data !== expect_data[edge_count]) begin
          report_error($sformatf("drain_out_data %08h, expected %08h", drain_out_data, expect_data[edge_count]));
        end
      end
      if (bus_out_reset !== sent_reset) report_error("bus_out_reset");
      if (bus_out_acc_valid !== sent_acc_valid) report_error("bus_out_acc_valid");
      if (bus_out_drain_valid !== sent_drain_valid) report_error("bus_out_drain_valid");
      if (bus_out_drain_select !== {sent_drain_select[0], sent_drain_select[PARTS-1:1]}) report_error("bus_out_drain_select");
      if (sent_acc_valid) begin
        if (bus_out_acc_bank !== sent_acc_bank) report_error("bus_out_acc_bank");
        if (bus_out_acc_row !== sent_acc_row) report_error("bus_out_acc_row");
        if (bus_out_delta !== sent_delta) report_error("bus_out_delta");
        if (bus_out_act !== sent_act[ACT_BITS-1:SLICE_BITS]) report_error("bus_out_act");
      end
      if (sent_drain_valid) begin
        if (bus_out_drain_bank !== sent_drain_bank) report_error("bus_out_drain_bank");
        if (bus_out_drain_row !== sent_drain_row) report_error("bus_out_drain_row");
      end
      if (scan_out !== '0) report_error("scan_out");
    end
    if (expect_valid.exists(edge_count)) begin
      expect_valid.delete(edge_count);
      expect_data.delete(edge_count);
    end
  endtask

  task automatic remember_inputs();
    sent_reset = bus_in_reset;
    sent_acc_valid = bus_in_acc_valid;
    sent_acc_bank = bus_in_acc_bank;
    sent_acc_row = bus_in_acc_row;
    sent_delta = bus_in_delta;
    sent_act = bus_in_act;
    sent_drain_valid = bus_in_drain_valid;
    sent_drain_bank = bus_in_drain_bank;
    sent_drain_row = bus_in_drain_row;
    sent_drain_select = bus_in_drain_select;
  endtask

  task automatic run_cycles(int cycles, int update_bank, int drain_bank, ref int drain_row, input int update_percent);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check_outputs();
      drive_cycle(update_bank, drain_bank, drain_row, update_percent);
      remember_inputs();
      @(posedge clk);
      edge_count++;
    end
  endtask

  // Reset and the bank clear come first, then each bank accumulates while the other drains.
  // Bank 0 is drained twice at the end to see that the drain cleared it. The short idle
  // phases let the last updates of a bank reach the macro before that bank drains.
  localparam int PHASES = 10;
  localparam int PHASE_LENGTH [PHASES] = '{20, 140, PHASE_CYCLES, 8, PHASE_CYCLES, 8, PHASE_CYCLES, 8, 900, 900};
  localparam int PHASE_UPDATE_BANK [PHASES] = '{-1, -1, 0, -1, 1, -1, 0, -1, -1, -1};
  localparam int PHASE_DRAIN_BANK [PHASES] = '{-1, -1, 1, -1, 0, -1, 1, -1, 0, 0};

  int drain_row;
  int unsigned seed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ longint'(seed) * 64'h2545_F491_4F6C_DD1D;
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int row = 0; row < BANK_ROWS; row++) begin
        last_update[bank][row] = -100;
        for (int lane = 0; lane < LANES; lane++) begin
          model[bank][row][lane] = 32'd0;
        end
      end
    end
    for (int distance = 3; distance <= 7; distance++) begin
      distance_count[distance] = 0;
    end
    scan_en = 1'b0;
    scan_in = '0;
    drive_idle();
    bus_in_reset = 1'b1;

    for (int phase = 0; phase < PHASES; phase++) begin
      reset_request = phase == 0;
      drain_row = PHASE_DRAIN_BANK[phase] >= 0 ? 0 : BANK_ROWS;
      if (PHASE_UPDATE_BANK[phase] >= 0) begin
        load_directed();
      end
      run_cycles(PHASE_LENGTH[phase], PHASE_UPDATE_BANK[phase], PHASE_DRAIN_BANK[phase], drain_row,
                 PHASE_UPDATE_BANK[phase] >= 0 ? 90 : 0);
    end
    @(negedge clk);
    check_outputs();

    // coverage of the schedule and the arithmetic
    $display("updates %0d, own drains %0d, chain words checked %0d, passed through %0d",
             updates, own_drains, words_checked, passed_words);
    $display("same-row distances 3..7: %0d %0d %0d %0d %0d",
             distance_count[3], distance_count[4], distance_count[5], distance_count[6], distance_count[7]);
    $display("sums: NaN %0d, infinite %0d, overflow %0d, cancelled to zero %0d (tiny %0d), negative zero %0d",
             nan_sums, infinite_sums, overflow_sums, zero_sums, tiny_flushes, negative_zero_sums);
    for (int distance = 3; distance <= 7; distance++) begin
      if (distance_count[distance] < 50) report_error($sformatf("distance %0d seen only %0d times", distance, distance_count[distance]));
    end
    if (nan_sums == 0 || overflow_sums == 0 || tiny_flushes == 0 || negative_zero_sums == 0) begin
      report_error("a class of special sums was never reached");
    end
    if (own_drains != 5 * BANK_ROWS) report_error($sformatf("%0d own drains", own_drains));
    if (expect_valid.size() != 0) report_error($sformatf("%0d chain words never checked", expect_valid.size()));
    if (directed.size() != 0) report_error("directed updates left over");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #50us;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
