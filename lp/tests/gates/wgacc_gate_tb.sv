// Gate test: clock edges of every SRAM against its accesses and the core reset
`timescale 1ns/1ps

package wgacc_gate_pkg;

  localparam int PARTS = 4;
  localparam int BANK_MACROS = 4;
  localparam int STORE_MACROS = 2;
  localparam int MACROS = PARTS * BANK_MACROS + STORE_MACROS;

  localparam string PARTITION_PREFIX = "u_part";
  localparam string BANK_MACRO_PREFIX = "g_bank[";

  // The core reset reaches the gates of u_part3 by the 10th edge after rst_n falls and lasts at
  // least 16 edges after it rises, so every macro must be clocked at each edge between. Its last
  // edge is the 20th after the rise at the store and the 25th at u_part3, behind the launch
  // register and four stations, and up to the 26th an edge without an access counts as a reset
  // edge.
  localparam int RESET_REACH = 10;
  localparam int RESET_STRETCH = 16;
  localparam int RESET_RELEASE = 26;

  typedef enum int {WINDOW_ENTRY, WINDOW_RESET, WINDOW_RELEASE, WINDOW_RUN} window_t;

  // edge numbers, as in the probe bench: cycle is the next rising edge of clk
  int cycle = 1;
  int fall_cycle = 1;
  int rise_cycle = -1;
  int resets = 0;
  bit armed = 1'b0;
  bit count_reset = 1'b0;

  int errors = 0;
  int shown = 0;

  // macros, by the order in which their checkers start
  int    macros = 0;
  int    place [MACROS] = '{default: 0};
  int    placed [MACROS] = '{default: 0};

  // pins as they stand, and as the last edge took them
  logic  next_read [MACROS] = '{default: 1'b0};
  logic  next_write [MACROS] = '{default: 1'b0};
  logic  due_read [MACROS] = '{default: 1'b0};
  logic  due_write [MACROS] = '{default: 1'b0};

  // edges since the last falling edge of clk
  int    read_clock_edges [MACROS] = '{default: 0};
  int    write_clock_edges [MACROS] = '{default: 0};
  bit    unknown_edge [MACROS] = '{default: 0};

  // counts of a run
  int    edges [MACROS] = '{default: 0};
  int    reads [MACROS] = '{default: 0};
  int    writes [MACROS] = '{default: 0};
  int    reset_edges [MACROS] = '{default: 0};
  int    stray_edges [MACROS] = '{default: 0};
  int    dropped [MACROS] = '{default: 0};
  int    missed_reset [MACROS] = '{default: 0};
  int    reset_run [MACROS] = '{default: 0};

  // Single edges are shown up to a limit, the checks at the end of a run always.
  function automatic void fail(string message);
    errors++;
    shown++;
    if (shown <= 24) $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void miss(string message);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  // instance paths
  function automatic int find(string path, string text);
    for (int index = 0; index + text.len() <= path.len(); index++) begin
      if (path.substr(index, index + text.len() - 1) == text) return index;
    end
    return -1;
  endfunction

  function automatic int digit_after(string path, string text);
    int index = find(path, text);
    if (index < 0 || index + text.len() >= path.len()) return -1;
    return int'(path.getc(index + text.len())) - 48;
  endfunction

  // Places 0 to 15 are u_part0 macro 0 to u_part3 macro 3, 16 and 17 the store's low and high macros.
  function automatic int place_of(string path, bit store);
    int part, macro;
    if (store) begin
      if (find(path, "u_ram_low") >= 0) return PARTS * BANK_MACROS;
      if (find(path, "u_ram_high") >= 0) return PARTS * BANK_MACROS + 1;
      return -1;
    end
    part = digit_after(path, PARTITION_PREFIX);
    macro = digit_after(path, BANK_MACRO_PREFIX);
    if (part < 0 || part >= PARTS || macro < 0 || macro >= BANK_MACROS) return -1;
    return part * BANK_MACROS + macro;
  endfunction

  function automatic string place_name(int index);
    if (index == PARTS * BANK_MACROS) return "store low";
    if (index == PARTS * BANK_MACROS + 1) return "store high";
    return $sformatf("%s%0d macro %0d", PARTITION_PREFIX, index / BANK_MACROS, index % BANK_MACROS);
  endfunction

  function automatic int add_macro(string path, bit store);
    int macro = macros;
    if (macro >= MACROS) begin
      fail($sformatf("more than %0d SRAM checkers, %s among them", MACROS, path));
      return -1;
    end
    macros++;
    place[macro] = place_of(path, store);
    if (place[macro] < 0) fail($sformatf("no place for the SRAM %s", path));
    else placed[place[macro]]++;
    return macro;
  endfunction

  // calls from the checkers
  function automatic void present(int macro, logic read, logic write);
    if (macro < 0) return;
    next_read[macro] = read;
    next_write[macro] = write;
  endfunction

  function automatic void clock_edge(int macro, bit write_port, logic level);
    if (macro < 0) return;
    if (level !== 1'b1) unknown_edge[macro] = 1'b1;
    else if (write_port) write_clock_edges[macro]++;
    else read_clock_edges[macro]++;
  endfunction

  function automatic window_t window(int edge_number);
    if (edge_number < fall_cycle + RESET_REACH) return WINDOW_ENTRY;
    if (rise_cycle < 0 || edge_number < rise_cycle + RESET_STRETCH) return WINDOW_RESET;
    if (edge_number < rise_cycle + RESET_RELEASE) return WINDOW_RELEASE;
    return WINDOW_RUN;
  endfunction

  // One edge of a macro, judged at the falling edge after it.
  function automatic void judge(int macro, window_t now);
    string where = place_name(place[macro]);
    logic  access = due_read[macro] || due_write[macro];
    int    clocked = read_clock_edges[macro];

    if (write_clock_edges[macro] != clocked) begin
      fail($sformatf("%s: %0d edges on rclk and %0d on wclk at edge %0d", where, clocked,
                     write_clock_edges[macro], cycle));
    end
    if (unknown_edge[macro]) fail($sformatf("%s: clock edge to an unknown level at edge %0d", where, cycle));
    if (clocked > 1) fail($sformatf("%s: %0d clock edges in cycle %0d", where, clocked, cycle));
    if (now == WINDOW_RUN && $isunknown(access)) fail($sformatf("%s: access enable unknown at edge %0d", where, cycle));

    if (access === 1'b1) begin
      if (clocked == 0) begin
        dropped[macro]++;
        fail($sformatf("%s: access (read %b, write %b) at edge %0d with no clock edge", where,
                       due_read[macro], due_write[macro], cycle));
      end else if (now == WINDOW_RUN) begin
        if (due_read[macro] === 1'b1) reads[macro]++;
        if (due_write[macro] === 1'b1) writes[macro]++;
      end
    end else if (clocked != 0) begin
      if (now == WINDOW_RUN) begin
        stray_edges[macro]++;
        fail($sformatf("%s: clock edge %0d with no access, outside the core reset", where, cycle));
      end else begin
        reset_edges[macro]++;
        reset_run[macro]++;
      end
    end else if (now == WINDOW_RESET) begin
      missed_reset[macro]++;
      fail($sformatf("%s: no clock edge at edge %0d while the core is in reset", where, cycle));
    end
    edges[macro] += clocked;
  endfunction

  // Each core reset after power-up gives every macro the same number of reset edges, the length
  // of the core reset.
  function automatic void close_reset();
    int first = reset_run[0];
    bit equal = 1'b1;
    for (int macro = 1; macro < macros; macro++) equal &= reset_run[macro] == first;
    if (!equal) begin
      for (int macro = 0; macro < macros; macro++) begin
        miss($sformatf("reset %0d: %0d reset edges on %s", resets, reset_run[macro], place_name(place[macro])));
      end
    end else begin
      $display("GATES reset %0d: %0d reset edges on each of the %0d macros", resets, first, macros);
    end
  endfunction

  // called by the bench at each falling edge of clk
  function automatic void falling_edge();
    window_t now = window(cycle);
    if (now == WINDOW_RESET) armed = 1'b1;
    for (int macro = 0; macro < macros; macro++) begin
      if (armed) judge(macro, now);
      read_clock_edges[macro] = 0;
      write_clock_edges[macro] = 0;
      unknown_edge[macro] = 1'b0;
      due_read[macro] = next_read[macro];
      due_write[macro] = next_write[macro];
    end
    if (count_reset && rise_cycle >= 0 && cycle == rise_cycle + RESET_RELEASE - 1) begin
      close_reset();
      count_reset = 1'b0;
    end
    cycle++;
  endfunction

  function automatic void reset_fell();
    fall_cycle = cycle;
    rise_cycle = -1;
    resets++;
    count_reset = armed;
    foreach (reset_run[macro]) reset_run[macro] = 0;
  endfunction

  function automatic void reset_rose();
    rise_cycle = cycle;
  endfunction

  // checks at the end of a run
  function automatic void check_places();
    if (macros != MACROS) miss($sformatf("%0d SRAM checkers, expected %0d", macros, MACROS));
    for (int index = 0; index < MACROS; index++) begin
      if (placed[index] != 1) miss($sformatf("%0d checkers on %s, expected 1", placed[index], place_name(index)));
    end
  endfunction

  function automatic void report();
    for (int macro = 0; macro < macros; macro++) begin
      string where = place_name(place[macro]);
      $display("GATES %s: %0d edges, %0d reads, %0d writes, %0d reset edges, %0d without access, %0d dropped",
               where, edges[macro], reads[macro], writes[macro], reset_edges[macro], stray_edges[macro],
               dropped[macro]);
      if (reads[macro] == 0 || writes[macro] == 0) begin
        miss($sformatf("%s: %0d reads and %0d writes outside the core reset, expected some of each", where,
                       reads[macro], writes[macro]));
      end
      if (stray_edges[macro] != 0) miss($sformatf("%s: %0d clock edges with no access", where, stray_edges[macro]));
      if (dropped[macro] != 0) miss($sformatf("%s: %0d accesses with no clock edge", where, dropped[macro]));
      if (missed_reset[macro] != 0) begin
        miss($sformatf("%s: %0d edges in the core reset with no clock edge", where, missed_reset[macro]));
      end
    end
  endfunction

endpackage

module wgacc_gate_regfile (
  input wire read_clock,
  input wire write_clock,
  input wire read_enable,
  input wire write_enable
);

  int macro = -1;

  initial macro = wgacc_gate_pkg::add_macro($sformatf("%m"), 1'b0);

  always @(read_enable or write_enable) wgacc_gate_pkg::present(macro, read_enable, write_enable);

  always @(posedge read_clock) wgacc_gate_pkg::clock_edge(macro, 1'b0, read_clock);

  always @(posedge write_clock) wgacc_gate_pkg::clock_edge(macro, 1'b1, write_clock);

endmodule

// The store macro has one clock pin, which stands for both ports.
module wgacc_gate_store (
  input wire clock,
  input wire chip_enable,
  input wire write_enable
);

  int macro = -1;

  initial macro = wgacc_gate_pkg::add_macro($sformatf("%m"), 1'b1);

  always @(chip_enable or write_enable) begin
    wgacc_gate_pkg::present(macro, chip_enable && !write_enable, chip_enable && write_enable);
  end

  always @(posedge clock) begin
    wgacc_gate_pkg::clock_edge(macro, 1'b0, clock);
    wgacc_gate_pkg::clock_edge(macro, 1'b1, clock);
  end

endmodule

module wgacc_gate_tb;

  import wgacc_gate_pkg::*;

  // registers
  localparam logic [11:0] TILE_SIZE = 12'h008;
  localparam logic [11:0] TILE_BASE = 12'h00C;
  localparam logic [11:0] COMMAND = 12'h014;
  localparam logic [11:0] STATUS = 12'h018;
  localparam logic [11:0] CORE_STATUS = 12'h01C;

  localparam logic [4:0] ACTIVATION_CHANNEL = 5'd0;
  localparam logic [4:0] DELTA_CHANNEL = 5'd1;
  localparam logic [4:0] EGRESS_CHANNEL = 5'd2;

  string test_name = "workload";
  real   period_ns = 1.111;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic [31:0] ingress_data = '0;
  logic [4:0]  ingress_tag = '0;
  logic        ingress_valid = 1'b0;
  logic        ingress_ready;
  logic [31:0] egress_data;
  logic [4:0]  egress_tag;
  logic        egress_valid;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [8:0]  scan_out;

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
    .egress_ready (1'b1),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (3'd2),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'd3),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  // clocks, hclk at half the rate of clk
  realtime clk_low;
  realtime clk_high;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_low = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_high = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - clk_low;
    fork
      forever begin
        #(clk_low) clk = 1'b1;
        #(clk_high) clk = 1'b0;
      end
      begin
        #0.3;
        forever #(clk_low + clk_high) hclk = ~hclk;
      end
    join_none
  end

  always @(negedge clk) falling_edge();

  // egress
  int words = 0;
  int words_expected = 0;
  int open_words = 0;

  always @(posedge clk) begin
    if (egress_valid === 1'b1) begin
      words++;
      if (egress_tag !== EGRESS_CHANNEL) fail($sformatf("egress word on channel %0d", egress_tag));
    end
  end

  // host
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waits = 0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 100);
    read_data = ahb_hrdata;
    error = ahb_hresp !== 1'b0 || waits >= 100;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1'b1, address, data, unused, error);
    if (error) fail($sformatf("AHB write of %08h to %03h failed", data, address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, '0, data, error);
    if (error) fail($sformatf("AHB read of %03h failed", address));
  endtask

  task automatic command(input logic [31:0] operation);
    logic [31:0] status;
    int polls = 0;
    ahb_write(COMMAND, operation);
    do begin
      ahb_read(STATUS, status);
      polls++;
    end while (status[0] && polls < 200);
    if (status[0] || status[3:2] != 2'b00) fail($sformatf("command %0d not taken, STATUS %08h", operation, status));
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls = 0;
    do begin
      repeat (16) @(posedge hclk);
      ahb_read(STATUS, status);
      polls++;
    end while (status[1] && polls < 100);
    if (status[1]) fail("core stays in reset");
  endtask

  // wavelets
  task automatic send(input logic [4:0] tag, input logic [31:0] data);
    int waits = 0;
    @(negedge clk);
    ingress_valid = 1'b1;
    ingress_tag = tag;
    ingress_data = data;
    do begin
      @(posedge clk);
      waits++;
    end while (ingress_ready !== 1'b1 && waits < 2000);
    if (waits >= 2000) fail("ingress never ready");
  endtask

  task automatic send_end();
    @(negedge clk);
    ingress_valid = 1'b0;
  endtask

  task automatic load_lines(int count);
    for (int wavelet = 0; wavelet < 8 * count; wavelet++) begin
      send(ACTIVATION_CHANNEL, {16'h3F80 + 16'(wavelet), 16'h4000 + 16'(wavelet)});
    end
    send_end();
  endtask

  task automatic start_tile(int rows, int groups, int row_base, int group_base);
    ahb_write(TILE_SIZE, {16'd0, 8'(groups), 8'(rows)});
    ahb_write(TILE_BASE, {8'd0, 8'(group_base), 16'(row_base)});
    command(32'd1);
    open_words = 16 * rows * groups;
  endtask

  task automatic drain_tile();
    command(32'd2);
    words_expected += open_words;
    open_words = 0;
  endtask

  task automatic delta(int row, logic [15:0] value);
    send(DELTA_CHANNEL, {16'(row), value});
  endtask

  // until the delta queue is empty and the last walk has left the lanes
  task automatic settle();
    logic [31:0] snapshot;
    int polls = 0;
    send_end();
    repeat (8) @(posedge clk);
    do begin
      ahb_read(CORE_STATUS, snapshot);
      polls++;
    end while (!snapshot[6] && polls < 200);
    if (!snapshot[6]) fail("delta queue never empties");
    repeat (48) @(posedge clk);
  endtask

  task automatic wait_words();
    int waits = 0;
    while (words < words_expected && waits < 20000) begin
      @(posedge clk);
      waits++;
    end
  endtask

  task automatic core_reset(int low_cycles);
    @(negedge clk);
    #(clk_high / 2);
    rst_n = 1'b0;
    reset_fell();
    repeat (low_cycles) @(negedge clk);
    #(clk_high / 2);
    rst_n = 1'b1;
    reset_rose();
    wait_core_ready();
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    reset_fell();
    repeat (8) @(posedge hclk);
    hresetn = 1'b1;
    repeat (24) @(negedge clk);
    #(clk_high / 2);
    rst_n = 1'b1;
    reset_rose();
    wait_core_ready();
  endtask

  // A tile in bank 0, drained while a tile in bank 1 accumulates, then drained too, with idle
  // cycles between.
  task automatic test_workload();
    load_lines(4);
    start_tile(2, 2, 0, 0);
    delta(0, 16'h3F80);
    delta(1, 16'h4000);
    delta(0, 16'hBF00);
    delta(1, 16'h0000);
    settle();
    drain_tile();

    start_tile(3, 3, 8, 1);
    delta(9, 16'h3FC0);
    delta(8, 16'hC000);
    delta(10, 16'h3E80);
    settle();
    drain_tile();
    wait_words();
  endtask

  // A core reset while a tile is open in bank 1, then a tile in bank 0 from the kept lines.
  task automatic test_core_reset();
    load_lines(2);
    start_tile(2, 2, 0, 0);
    delta(1, 16'h3F80);
    delta(0, 16'hC040);
    settle();
    drain_tile();

    start_tile(1, 2, 4, 0);
    delta(4, 16'h4040);
    settle();
    wait_words();
    core_reset(30);

    start_tile(2, 1, 0, 1);
    delta(0, 16'h3F80);
    delta(1, 16'h4000);
    settle();
    drain_tile();
    wait_words();
  endtask

  initial begin
    #0.05;
    power_up();
    case (test_name)
      "workload":   test_workload();
      "core_reset": test_core_reset();
      default:      miss($sformatf("unknown test %s", test_name));
    endcase
    repeat (64) @(posedge clk);
    check_places();
    report();
    if (words != words_expected) miss($sformatf("%0d egress words, expected %0d", words, words_expected));
    $display("GATES %s: %0d resets, %0d egress words, %0d errors", test_name, resets, words, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(60us);
    miss("watchdog: run still going after 60 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

bind fakeregfile_128x64 wgacc_gate_regfile u_gate_regfile (
  .read_clock  (rclk),
  .write_clock (wclk),
  .read_enable (ren_in),
  .write_enable(wen_in)
);

bind fakeram_256x128 wgacc_gate_store u_gate_store (
  .clock       (clk),
  .chip_enable (ce_in),
  .write_enable(we_in)
);
