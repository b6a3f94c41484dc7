// Top-level smoke test with a few small tiles, checked against hand-computed words
`timescale 1ps/1ps

module wgacc_top_smoke_tb;
  import wgacc_pkg::*;

  localparam int CLK_HALF = 556;
  localparam int HCLK_HALF = 1111;
  localparam int TIMEOUT_CYCLES = 20000;

  // register addresses
  localparam logic [11:0] ADDR_CHANNELS = 12'h004;
  localparam logic [11:0] ADDR_TILE_SIZE = 12'h008;
  localparam logic [11:0] ADDR_TILE_BASE = 12'h00c;
  localparam logic [11:0] ADDR_LOAD_POINTER = 12'h010;
  localparam logic [11:0] ADDR_COMMAND = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_CORE_STATUS = 12'h01c;

  // channels used here
  localparam logic [4:0] ACTIVATION = 5'd3;
  localparam logic [4:0] DELTA = 5'd5;
  localparam logic [4:0] EGRESS = 5'd9;
  localparam logic [4:0] OTHER = 5'd7;

  logic                    clk;
  logic                    rst_n;
  logic                    hclk;
  logic                    hresetn;
  logic [WAVELET_BITS-1:0] ingress_data;
  logic [TAG_BITS-1:0]     ingress_tag;
  logic                    ingress_valid;
  logic                    ingress_ready;
  logic [WAVELET_BITS-1:0] egress_data;
  logic [TAG_BITS-1:0]     egress_tag;
  logic                    egress_valid;
  logic                    egress_ready;
  logic                    ahb_hsel;
  logic [11:0]             ahb_haddr;
  logic [1:0]              ahb_htrans;
  logic                    ahb_hwrite;
  logic [2:0]              ahb_hsize;
  logic [31:0]             ahb_hwdata;
  logic [31:0]             ahb_hrdata;
  logic                    ahb_hreadyout;
  logic                    ahb_hresp;
  logic [TOP_CHAINS-1:0]   scan_out;

  int          cycle;
  int          failures;
  int          checks;
  logic [31:0] words [$];
  logic        backpressure;
  logic        stall_egress;
  int          buffer_peak;
  logic        out_of_reset;
  int          first_delta_edge;
  int          first_launch_edge;
  int          first_chain_edge;
  int          first_egress_edge;

  wgacc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ingress_data (ingress_data),
    .ingress_tag  (ingress_tag),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .egress_data  (egress_data),
    .egress_tag   (egress_tag),
    .egress_valid (egress_valid),
    .egress_ready (egress_ready),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'd3),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = !clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_HALF) hclk = !hclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // checks
  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      failures++;
      $display("FAIL %s: seen %h, expected %h", what, seen, expected);
    end
  endtask

  // BF16 and FP32 of a small integer
  function automatic logic [31:0] fp32_of(input int value);
    logic [31:0] magnitude;
    int          exponent;
    if (value == 0) begin
      return 32'h0;
    end
    magnitude = value < 0 ? -value : value;
    exponent = 31;
    while (!magnitude[31]) begin
      magnitude = magnitude << 1;
      exponent--;
    end
    return {value < 0 ? 1'b1 : 1'b0, 8'(exponent + 127), magnitude[30:8]};
  endfunction

  function automatic logic [15:0] bf16_of(input int value);
    logic [31:0] word;
    word = fp32_of(value);
    return word[31:16];
  endfunction

  // AHB-Lite master, drives and samples at the falling edge
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    ahb_transfer(1'b1, address, value, unused, error);
    check($sformatf("write %h response", address), {31'd0, error}, 32'd0);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    ahb_transfer(1'b0, address, 32'd0, value, error);
    check($sformatf("read %h response", address), {31'd0, error}, 32'd0);
  endtask

  // write a command and wait until the core has taken it
  task automatic command(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] status;
    ahb_write(address, value);
    do begin
      ahb_read(ADDR_STATUS, status);
    end while (status[0]);
    check($sformatf("command %h refused", address), {31'd0, status[3]}, 32'd0);
  endtask

  // wavelet link, drives and samples at the falling edge
  task automatic send(input logic [4:0] tag, input logic [31:0] data);
    ingress_valid = 1'b1;
    ingress_tag = tag;
    ingress_data = data;
    while (!ingress_ready) begin
      @(negedge clk);
    end
    if (tag == DELTA && first_delta_edge < 0 && data[14:7] != 8'd0) begin
      first_delta_edge = cycle + 1;
    end
    @(negedge clk);
    ingress_valid = 1'b0;
  endtask

  // one activation line, element j = first + j
  task automatic send_line(input int first);
    for (int i = 0; i < 8; i++) begin
      send(ACTIVATION, {bf16_of(first + 2 * i + 1), bf16_of(first + 2 * i)});
    end
  endtask

  task automatic send_delta(input int row, input logic [15:0] value);
    send(DELTA, {16'(row), value});
  endtask

  task automatic collect(input int count);
    int waited;
    waited = 0;
    while (words.size() < count && waited < TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    check("words drained", words.size(), count);
  endtask

  // egress sink with random backpressure
  always @(negedge clk) begin
    logic ready;
    ready = !stall_egress && (!backpressure || $urandom_range(0, 3) != 0);
    if (egress_valid && ready) begin
      words.push_back(egress_data);
      check("egress tag", {27'd0, egress_tag}, {27'd0, EGRESS});
    end
    egress_ready = ready;
  end

  // link outputs are never unknown once the first reset is over
  always @(negedge clk) begin
    if (out_of_reset && $isunknown({ingress_ready, egress_valid})) begin
      failures++;
      $display("FAIL link control output unknown at cycle %0d", cycle);
    end
    if (out_of_reset && egress_valid && $isunknown({egress_data, egress_tag})) begin
      failures++;
      $display("FAIL egress word unknown at cycle %0d", cycle);
    end
  end

  // pipeline probes
  always @(negedge clk) begin
    if (first_launch_edge < 0 && dut.bus_acc_valid[0]) begin
      first_launch_edge = cycle;
    end
    if (first_chain_edge < 0 && dut.chain_valid[0]) begin
      first_chain_edge = cycle;
    end
    if (first_egress_edge < 0 && egress_valid) begin
      first_egress_edge = cycle;
    end
    if (int'(dut.u_egress_buffer.count) > buffer_peak) begin
      buffer_peak = int'(dut.u_egress_buffer.count);
    end
  end

  initial begin
    logic [31:0] status;
    logic [31:0] expected;

    cycle = 0;
    failures = 0;
    checks = 0;
    backpressure = 1'b0;
    stall_egress = 1'b0;
    buffer_peak = 0;
    out_of_reset = 1'b0;
    first_delta_edge = -1;
    first_launch_edge = -1;
    first_chain_edge = -1;
    first_egress_edge = -1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    ingress_valid = 1'b0;
    ingress_tag = '0;
    ingress_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;

    // resets
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    do begin
      ahb_read(ADDR_STATUS, status);
    end while (status[1]);
    out_of_reset = 1'b1;

    // channels, then two activation lines at group 3
    command(ADDR_CHANNELS, {11'd0, EGRESS, 3'd0, DELTA, 3'd0, ACTIVATION});
    command(ADDR_LOAD_POINTER, 32'd3);
    @(negedge clk);
    for (int line = 0; line < 2; line++) begin
      send_line(1 + 16 * line);
    end

    // tile A in bank 0, R = 2 and G = 2 on rows 100 and 101 and groups 3 and 4
    ahb_write(ADDR_TILE_SIZE, 32'h0000_0202);
    ahb_write(ADDR_TILE_BASE, 32'h0003_0064);
    command(ADDR_COMMAND, 32'd1);
    command(ADDR_LOAD_POINTER, 32'd3);

    // Seven wavelets of a new group 3 go ahead of the deltas, and the eighth completes the line right
    // behind them, so the line must wait until the walks have read the old one.
    @(negedge clk);
    for (int i = 0; i < 7; i++) begin
      send(ACTIVATION, {bf16_of(128 + 2 * i + 1), bf16_of(128 + 2 * i)});
    end
    send_delta(100, 16'h3f80);
    send_delta(100, 16'h3f00);
    send(OTHER, 32'h1234_5678);
    send_delta(101, 16'h8000);
    send_delta(99, 16'h3f80);
    send_delta(101, 16'h4000);
    send(ACTIVATION, {bf16_of(128 + 15), bf16_of(128 + 14)});
    send_line(128 + 16);
    stall_egress = 1'b1;
    command(ADDR_COMMAND, 32'd2);

    // eight lines at group 8 while A drains
    command(ADDR_LOAD_POINTER, 32'd8);
    @(negedge clk);
    for (int line = 0; line < 8; line++) begin
      send_line(1 + 16 * line);
    end

    // tile B in bank 1, R = 1 and G = 8 on row 7, closed while its walks still run
    ahb_write(ADDR_TILE_SIZE, 32'h0000_0801);
    ahb_write(ADDR_TILE_BASE, 32'h0008_0007);
    command(ADDR_COMMAND, 32'd1);
    @(negedge clk);
    for (int i = 0; i < 8; i++) begin
      send_delta(7, 16'h3e80);
    end
    stall_egress = 1'b0;
    backpressure = 1'b1;
    command(ADDR_COMMAND, 32'd2);

    // tile A has 1.5 x activation in row 100 and 2 x activation in row 101
    collect(64 + 128);
    check("A row 0 column 0", words[0], 32'h3fc0_0000);
    check("A row 0 column 31", words[31], 32'h4240_0000);
    check("A row 1 column 5", words[37], 32'h4140_0000);
    check("A row 1 column 31", words[63], 32'h4280_0000);
    for (int column = 0; column < 32; column++) begin
      expected = fp32_of(3 * (column + 1));
      expected[30:23] = expected[30:23] - 8'd1;
      check($sformatf("A row 0 column %0d", column), words[column], expected);
      check($sformatf("A row 1 column %0d", column), words[32 + column], fp32_of(2 * (column + 1)));
    end

    // eight deltas of 0.25 give 2 x activation in tile B
    check("B column 0", words[64], 32'h4000_0000);
    check("B column 127", words[191], 32'h4380_0000);
    for (int column = 0; column < 128; column++) begin
      check($sformatf("B column %0d", column), words[64 + column], fp32_of(2 * (column + 1)));
    end

    // Tile C reuses bank 0 with R = 1 and G = 1 on the reloaded group 3. Its deltas all hit one row and
    // DRAIN follows at once, so the first row drained is the last one written.
    ahb_write(ADDR_TILE_SIZE, 32'h0000_0101);
    ahb_write(ADDR_TILE_BASE, 32'h0003_0000);
    command(ADDR_COMMAND, 32'd1);
    @(negedge clk);
    for (int i = 0; i < 16; i++) begin
      send_delta(0, 16'h3e00);
    end
    command(ADDR_COMMAND, 32'd2);
    collect(64 + 128 + 16);

    // both banks clear, pointer at 16 and one drop of each kind
    repeat (40) @(negedge clk);
    check("core status", dut.core_status, 32'h0101_1040);
    ahb_read(ADDR_CORE_STATUS, status);
    check("CORE_STATUS", status, 32'h0101_1040);

    // sixteen deltas of 0.125 give 2 x the reloaded line in tile C
    check("C column 0", words[192], 32'h4380_0000);
    for (int column = 0; column < 16; column++) begin
      check($sformatf("C column %0d", column), words[192 + column], fp32_of(2 * (128 + column)));
    end

    // Tile D is cut off by a one-cycle rst_n pulse while its drain is stalled. None of its words may
    // leave, and tile E then finds clear banks, the store kept and the channels reloaded.
    stall_egress = 1'b1;
    ahb_write(ADDR_TILE_SIZE, 32'h0000_0202);
    ahb_write(ADDR_TILE_BASE, 32'h0003_0064);
    command(ADDR_COMMAND, 32'd1);
    @(negedge clk);
    send_delta(100, 16'h3f80);
    send_delta(101, 16'h3f80);
    command(ADDR_COMMAND, 32'd2);
    while (dut.u_egress_buffer.count < 8) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    do begin
      ahb_read(ADDR_STATUS, status);
    end while (!status[1]);
    do begin
      ahb_read(ADDR_STATUS, status);
    end while (status[1]);
    stall_egress = 1'b0;
    repeat (100) @(negedge clk);
    check("words after the reset", words.size(), 64 + 128 + 16);

    // tile E reads the kept group 3 with a delta of 1.0
    ahb_write(ADDR_TILE_SIZE, 32'h0000_0101);
    ahb_write(ADDR_TILE_BASE, 32'h0003_0000);
    command(ADDR_COMMAND, 32'd1);
    @(negedge clk);
    send_delta(0, 16'h3f80);
    command(ADDR_COMMAND, 32'd2);
    collect(64 + 128 + 16 + 16);
    for (int column = 0; column < 16; column++) begin
      check($sformatf("E column %0d", column), words[208 + column], fp32_of(128 + column));
    end

    // pipeline depths of the top
    check("ingress to bus launch", 32'(first_launch_edge - first_delta_edge), 32'd5);
    check("drain chain to egress", 32'(first_egress_edge - first_chain_edge), 32'd2);
    check("egress buffer held a stalled row", {31'd0, buffer_peak >= 15}, 32'd1);

    // status after the reset
    repeat (40) @(negedge clk);
    check("core status", dut.core_status, 32'h0000_0040);
    ahb_read(ADDR_CORE_STATUS, status);
    check("CORE_STATUS", status, 32'h0000_0040);
    repeat (20) @(negedge clk);
    check("no extra words", words.size(), 64 + 128 + 16 + 16);

    $display("top smoke: %0d checks, %0d failures", checks, failures);
    if (failures != 0) begin
      $fatal(1, "top smoke failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(64'(TIMEOUT_CYCLES) * 4 * 2 * CLK_HALF);
    $fatal(1, "top smoke timed out");
  end

endmodule
