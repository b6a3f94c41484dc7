// Unit testbench of the control unit and the core reset control
module wgacc_control_tb;

  localparam realtime CLK_PERIOD = 1.111ns;
  localparam realtime HCLK_PERIOD = 2.2231ns;

  // The handshake of a taken command returns within about 8 hclk cycles, and core_in_reset
  // rises within one clk and three hclk cycles of rst_n falling.
  localparam realtime QUIET = 12 * HCLK_PERIOD;
  localparam realtime RESET_RISE = CLK_PERIOD + 3 * HCLK_PERIOD + 0.2ns;

  localparam int HISTORY = 1 << 16;

  // registers
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CHANNELS_ADDRESS = 12'h004;
  localparam logic [11:0] TILE_SIZE_ADDRESS = 12'h008;
  localparam logic [11:0] TILE_BASE_ADDRESS = 12'h00C;
  localparam logic [11:0] LOAD_POINTER_ADDRESS = 12'h010;
  localparam logic [11:0] COMMAND_ADDRESS = 12'h014;
  localparam logic [11:0] STATUS_ADDRESS = 12'h018;
  localparam logic [11:0] CORE_STATUS_ADDRESS = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h5747_4143;
  localparam logic [31:0] CHANNELS_RESET = 32'h0002_0100;
  localparam logic [31:0] CHANNELS_MASK = 32'h001F_1F1F;
  localparam logic [31:0] TILE_SIZE_RESET = 32'h0000_0101;

  localparam logic [1:0] CHANNELS_OP = 2'd0;
  localparam logic [1:0] LOAD_POINTER_OP = 2'd1;
  localparam logic [1:0] START_OP = 2'd2;
  localparam logic [1:0] DRAIN_OP = 2'd3;

  typedef enum int {EXPECT_OKAY, EXPECT_ERROR, EXPECT_EITHER} expect_t;
  typedef enum int {FLAG_CLEAR, FLAG_SET, FLAG_UNKNOWN} flag_t;

  typedef struct {
    int          id;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    bit          keep;
    bit          check;
    bit          expect_error;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
  } transfer_t;

  typedef struct {
    transfer_t   transfer;
    bit          error;
    bit          abandoned;
    logic [31:0] rdata;
    int          waits;
    longint      address_cycle;
    longint      clk_start;
    longint      clk_end;
    expect_t     slot_expect;
    expect_t     reset_expect;
    bit          in_reset_seen;
    int          core_resets_at_start;
  } response_t;

  typedef struct {
    logic [1:0]  op;
    logic [39:0] payload;
  } command_t;

  // clocks and resets
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic test_mode;

  // AHB-Lite
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  // core side
  logic        core_reset;
  logic        core_busy;
  logic        command_valid;
  logic [1:0]  command_op;
  logic [39:0] command_payload;
  logic        command_take;
  logic        command_refused;
  logic [31:0] core_status;
  logic        reset_early_n;

  assign ahb_hready = ahb_hreadyout;

  wgacc_reset_control u_reset_control (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .core_reset(core_reset),
    .core_busy (core_busy),
    .link_open (),
    .reset_early_n(reset_early_n)
  );

  wgacc_control dut (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .clk            (clk),
    .reset_early_n  (reset_early_n),
    .core_reset     (core_reset),
    .core_busy      (core_busy),
    .command_valid  (command_valid),
    .command_op     (command_op),
    .command_payload(command_payload),
    .command_take   (command_take),
    .command_refused(command_refused),
    .core_status    (core_status)
  );

  // error count
  int error_count;

  function automatic void fail(string message);
    error_count++;
    $display("%t ERROR: %s", $realtime, message);
    if (error_count >= 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // statistics
  int transfer_count;
  int error_response_count;
  int abandoned_count;
  int command_count[4];
  int refused_count;
  int reload_count;
  int core_reset_count;
  int fabric_reset_count;
  int status_read_count;
  int status_wait_min = 1000;
  int status_wait_max;
  int first_cycle_checks;

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // Each hclk half period wanders by up to 20 ps so that the two clocks meet at every phase.
  initial begin
    int wander;
    hclk = 1'b0;
    wander = $urandom_range(1000, 0);
    #(wander * 1ps);
    forever begin
      wander = $urandom_range(40, 0);
      #(HCLK_PERIOD / 2 + (wander - 20) * 1ps) hclk = ~hclk;
    end
  end

  // ---------------------------------------------------------------- register model

  logic [31:0] model_channels;
  logic [31:0] model_tile_size;
  logic [31:0] model_tile_base;
  bit          model_geometry_error;
  flag_t       model_refused;
  realtime     refused_unsettled_until;

  command_t    expected_commands[$];
  realtime     slot_settled_time = -1.0e9;

  bit          reset_open;
  realtime     reset_fall_time;
  bit          reload_expected;
  bit          late_reload_allowed;
  logic [31:0] reload_values[$];
  realtime     reload_delivered_time = -1.0e9;

  bit [31:0]   status_history[HISTORY];

  function automatic void model_fabric_reset();
    model_channels = CHANNELS_RESET;
    model_tile_size = TILE_SIZE_RESET;
    model_tile_base = '0;
    model_geometry_error = 1'b0;
    model_refused = $realtime < refused_unsettled_until ? FLAG_UNKNOWN : FLAG_CLEAR;
    reload_values.push_back(CHANNELS_RESET);
  endfunction

  function automatic bit geometry_ok(logic [31:0] size, logic [31:0] base);
    int rows = int'(size[7:0]);
    int groups = int'(size[15:8]);
    int row_base = int'(base[15:0]);
    int group_base = int'(base[23:16]);
    return rows >= 1 && groups >= 1 && rows * groups <= 128 && group_base + groups <= 256
           && row_base + rows <= 65536;
  endfunction

  function automatic expect_t slot_expectation();
    if (expected_commands.size() > 0) begin
      return EXPECT_ERROR;
    end
    if ($realtime < slot_settled_time) begin
      return EXPECT_EITHER;
    end
    return EXPECT_OKAY;
  endfunction

  // EXPECT_ERROR here means the core is certainly in reset, EXPECT_OKAY certainly not.
  function automatic expect_t reset_expectation();
    if (reset_open) begin
      return $realtime > reset_fall_time + RESET_RISE ? EXPECT_ERROR : EXPECT_EITHER;
    end
    if ($realtime < reload_delivered_time + QUIET) begin
      return EXPECT_EITHER;
    end
    return EXPECT_OKAY;
  endfunction

  function automatic expect_t combine(expect_t first, expect_t second);
    if (first == EXPECT_ERROR || second == EXPECT_ERROR) begin
      return EXPECT_ERROR;
    end
    if (first == EXPECT_EITHER || second == EXPECT_EITHER) begin
      return EXPECT_EITHER;
    end
    return EXPECT_OKAY;
  endfunction

  // A command loaded after rst_n falls is cancelled before the core can see it, but it
  // holds the slot until the hclk side sees the reset.
  function automatic void expect_command(logic [1:0] op, logic [39:0] payload);
    if (!rst_n || core_busy) begin
      slot_settled_time = $realtime + QUIET;
      return;
    end
    expected_commands.push_back('{op, payload});
  endfunction

  // ---------------------------------------------------------------- response checks

  function automatic void check_response(response_t response);
    transfer_t transfer = response.transfer;
    bit        mapped = transfer.address[11:5] == '0;
    int        index = int'(transfer.address[4:2]);
    bit        command_write = mapped && transfer.write && (index == 1 || index == 4 || index == 5);
    bit        status_read = mapped && !transfer.write && index == 7;
    expect_t   expected;
    string     name;

    name = $sformatf("%s 0x%03h size %0d", transfer.write ? "write" : "read", transfer.address,
                     transfer.size);
    transfer_count++;

    // the test's own expectation
    if (transfer.check) begin
      if (response.error != transfer.expect_error) begin
        fail($sformatf("%s data 0x%08h: %s, expected %s", name, transfer.data, response.error ? "ERROR" : "OKAY",
                       transfer.expect_error ? "ERROR" : "OKAY"));
      end else if (!transfer.write && !response.error
                   && (response.rdata & transfer.expect_mask) !== (transfer.expect_data & transfer.expect_mask)) begin
        fail($sformatf("%s: 0x%08h, expected 0x%08h under mask 0x%08h", name, response.rdata,
                       transfer.expect_data, transfer.expect_mask));
      end
    end

    if (response.error) begin
      error_response_count++;
    end

    // response kind
    if (transfer.size != 3'd2) begin
      expected = EXPECT_ERROR;
    end else if (command_write) begin
      expected = combine(response.slot_expect, response.reset_expect);
      if (response.error != response.in_reset_seen && response.slot_expect == EXPECT_OKAY) begin
        fail($sformatf("%s: response does not follow core_in_reset (%0d, queue %0d, slot settles %0t)", name,
                       response.reset_expect, expected_commands.size(), slot_settled_time));
      end
    end else if (status_read) begin
      expected = response.reset_expect;
      if (core_reset_count != response.core_resets_at_start || reset_open) begin
        expected = combine(expected, EXPECT_EITHER);
      end
    end else begin
      expected = EXPECT_OKAY;
    end
    if (expected == EXPECT_OKAY && response.error) begin
      fail($sformatf("%s: unexpected ERROR", name));
    end
    if (expected == EXPECT_ERROR && !response.error) begin
      fail($sformatf("%s: OKAY where ERROR was due", name));
    end
    if (response.error) begin
      if (response.waits != 1 && !(status_read && response.waits > 1 && response.reset_expect != EXPECT_ERROR)) begin
        fail($sformatf("%s: ERROR after %0d wait states", name, response.waits));
      end
      return;
    end

    // wait states
    if (status_read) begin
      status_read_count++;
      if (response.waits < status_wait_min) begin
        status_wait_min = response.waits;
      end
      if (response.waits > status_wait_max) begin
        status_wait_max = response.waits;
      end
      if (response.waits < 1 || response.waits > 20) begin
        fail($sformatf("%s: %0d wait states", name, response.waits));
      end
    end else if (response.waits != 0) begin
      fail($sformatf("%s: %0d wait states", name, response.waits));
    end

    if (transfer.write) begin
      apply_write(transfer);
    end else begin
      check_read(transfer, response, name);
    end
  endfunction

  function automatic void apply_write(transfer_t transfer);
    logic [31:0] data = transfer.data;
    if (transfer.address[11:5] != '0) begin
      return;
    end
    case (transfer.address[4:2])
      3'd1: begin
        model_channels = data & CHANNELS_MASK;
        expect_command(CHANNELS_OP, {8'b0, model_channels});
      end
      3'd2: model_tile_size = {16'b0, data[15:0]};
      3'd3: model_tile_base = {8'b0, data[23:0]};
      3'd4: expect_command(LOAD_POINTER_OP, {32'b0, data[7:0]});
      3'd5: begin
        if (data[1:0] == 2'd1) begin
          if (geometry_ok(model_tile_size, model_tile_base)) begin
            expect_command(START_OP, {model_tile_base[23:0], model_tile_size[15:0]});
          end else begin
            model_geometry_error = 1'b1;
          end
        end else if (data[1:0] == 2'd2) begin
          expect_command(DRAIN_OP, '0);
        end
      end
      3'd6: begin
        if (data[2]) begin
          model_geometry_error = 1'b0;
        end
        if (data[3]) begin
          model_refused = $realtime < refused_unsettled_until ? FLAG_UNKNOWN : FLAG_CLEAR;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void check_read(transfer_t transfer, response_t response, string name);
    logic [31:0] value = response.rdata;
    logic [31:0] expected;
    expect_t     in_reset;
    expect_t     busy;
    bit          found;

    if (transfer.address[11:5] != '0) begin
      expected = '0;
    end else begin
      case (transfer.address[4:2])
        3'd0: expected = ID_VALUE;
        3'd1: expected = model_channels;
        3'd2: expected = model_tile_size;
        3'd3: expected = model_tile_base;
        3'd6: begin
          if (value[31:4] != '0) begin
            fail($sformatf("%s: reserved STATUS bits set (0x%08h)", name, value));
          end
          in_reset = reset_expectation();
          if (in_reset == EXPECT_ERROR && !value[1]) begin
            fail($sformatf("%s: core_in_reset low during a core reset", name));
          end
          if (in_reset == EXPECT_OKAY && value[1]) begin
            fail($sformatf("%s: core_in_reset high outside a core reset", name));
          end
          if (value[1] && value[0]) begin
            fail($sformatf("%s: command_busy high with core_in_reset", name));
          end
          busy = slot_expectation();
          if (in_reset == EXPECT_OKAY && busy == EXPECT_ERROR && !value[0]) begin
            fail($sformatf("%s: command_busy low with a command in the slot", name));
          end
          if (in_reset == EXPECT_OKAY && busy == EXPECT_OKAY && value[0]) begin
            fail($sformatf("%s: command_busy high with an empty slot", name));
          end
          if (value[2] != model_geometry_error) begin
            fail($sformatf("%s: geometry_error %0b, expected %0b", name, value[2], model_geometry_error));
          end
          if ($realtime >= refused_unsettled_until && model_refused != FLAG_UNKNOWN
              && value[3] != (model_refused == FLAG_SET)) begin
            fail($sformatf("%s: command_refused %0b, expected %0b", name, value[3],
                           model_refused == FLAG_SET));
          end
          return;
        end
        3'd7: begin
          found = 1'b0;
          for (longint cycle = response.clk_start - 1; cycle <= response.clk_end; cycle++) begin
            if (status_history[int'(cycle % longint'(HISTORY))] == value) begin
              found = 1'b1;
            end
          end
          if (!found) begin
            fail($sformatf("%s: snapshot 0x%08h not taken during the transfer", name, value));
          end
          return;
        end
        default: expected = '0;
      endcase
    end
    if (value !== expected) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", name, value, expected));
    end
  endfunction

  // ---------------------------------------------------------------- AHB-Lite master

  transfer_t pending[$];
  response_t completed[int];
  int        next_id;
  int        finished_count;
  bit        hreset_hold;
  int        gap_max;
  int        gap_count;
  bit        address_valid;
  response_t address_slot;
  bit        data_valid;
  response_t data_slot;
  longint    hclk_cycle;
  longint    clk_cycle;
  longint    release_cycle;
  bit        previous_hreadyout = 1'b1;
  bit        previous_hresp;
  bit        previous_hresetn;

  task automatic drive_idle();
    int kind = int'($urandom_range(3, 0));
    ahb_hsel <= kind == 1 || kind == 3;
    ahb_htrans <= kind == 2 ? 2'b10 : (kind == 3 ? 2'b01 : 2'b00);
    ahb_haddr <= 12'($urandom);
    ahb_hwrite <= 1'($urandom);
    ahb_hsize <= 3'($urandom);
    ahb_hburst <= 3'($urandom);
    ahb_hprot <= 4'($urandom);
  endtask

  task automatic present(transfer_t transfer);
    response_t slot;
    slot.transfer = transfer;
    address_slot = slot;
    address_valid = 1'b1;
    ahb_hsel <= 1'b1;
    ahb_htrans <= $urandom_range(1, 0) != 0 ? 2'b11 : 2'b10;
    ahb_haddr <= transfer.address;
    ahb_hwrite <= transfer.write;
    ahb_hsize <= transfer.size;
    ahb_hburst <= 3'($urandom);
    ahb_hprot <= 4'($urandom);
  endtask

  function automatic void finish(response_t response);
    finished_count++;
    if (response.transfer.keep) begin
      completed[response.transfer.id] = response;
    end
  endfunction

  function automatic void abandon(response_t response);
    response.abandoned = 1'b1;
    abandoned_count++;
    finish(response);
  endfunction

  always @(posedge hclk) begin
    hclk_cycle++;

    // response protocol
    if (hresetn && previous_hresetn) begin
      if (previous_hresp && !previous_hreadyout && !(ahb_hresp && ahb_hreadyout)) begin
        fail("ERROR response without its second cycle");
      end
      if (ahb_hresp && ahb_hreadyout && !(previous_hresp && !previous_hreadyout)) begin
        fail("ERROR response without its first cycle");
      end
    end
    if (hresetn && !ahb_hreadyout && !data_valid) begin
      fail("wait state outside a data phase");
    end
    if (hresetn && !ahb_hreadyout && !ahb_hresp && data_valid
        && !(data_slot.transfer.address[11:2] == CORE_STATUS_ADDRESS[11:2] && !data_slot.transfer.write)) begin
      fail("wait state on a register other than CORE_STATUS");
    end

    // data phase
    if (hresetn && data_valid) begin
      if (ahb_hreadyout) begin
        data_slot.error = ahb_hresp;
        data_slot.rdata = ahb_hrdata;
        data_slot.clk_end = clk_cycle;
        check_response(data_slot);
        finish(data_slot);
        data_valid = 1'b0;
      end else begin
        data_slot.waits++;
        if (data_slot.waits > 64) begin
          fail("transfer hangs");
          abandon(data_slot);
          data_valid = 1'b0;
        end
      end
    end

    // address phase
    if (hresetn && address_valid && ahb_hreadyout) begin
      data_slot = address_slot;
      data_slot.address_cycle = hclk_cycle;
      data_slot.clk_start = clk_cycle;
      data_slot.slot_expect = slot_expectation();
      data_slot.reset_expect = reset_expectation();
      data_slot.in_reset_seen = dut.u_ahb_slave.core_in_reset;
      data_slot.core_resets_at_start = core_reset_count;
      data_valid = 1'b1;
      address_valid = 1'b0;
      ahb_hwdata <= data_slot.transfer.data;
    end else if (!data_valid || !data_slot.transfer.write) begin
      ahb_hwdata <= $urandom;
    end

    // fabric reset and next address
    if (hreset_hold) begin
      if (data_valid) begin
        abandon(data_slot);
      end
      if (address_valid) begin
        abandon(address_slot);
      end
      while (pending.size() > 0) begin
        response_t slot;
        slot.transfer = pending.pop_front();
        abandon(slot);
      end
      data_valid = 1'b0;
      address_valid = 1'b0;
      gap_count = 0;
      if (hresetn) begin
        model_fabric_reset();
      end
      hresetn <= 1'b0;
      drive_idle();
    end else begin
      if (!hresetn) begin
        release_cycle = hclk_cycle;
      end
      hresetn <= 1'b1;
      if (!address_valid && (ahb_hreadyout || !hresetn)) begin
        if (gap_count > 0) begin
          gap_count--;
          drive_idle();
        end else if (pending.size() > 0) begin
          present(pending.pop_front());
          gap_count = int'($urandom_range(gap_max, 0));
        end else begin
          drive_idle();
        end
      end
    end

    previous_hreadyout = ahb_hreadyout;
    previous_hresp = ahb_hresp;
    previous_hresetn = hresetn;
  end

  function automatic int issue(bit write, logic [11:0] address, logic [31:0] data,
                               logic [2:0] size = 3'd2);
    int id = next_id++;
    pending.push_back('{id, write, address, size, data, 1'b1, 1'b0, 1'b0, '0, '0});
    return id;
  endfunction

  // Queue a transfer whose response the driver checks, and go on without waiting.
  function automatic void expect_transfer(bit write, logic [11:0] address, logic [31:0] data, bit error,
                                          logic [31:0] expected, logic [31:0] mask);
    int id = next_id++;
    pending.push_back('{id, write, address, 3'd2, data, 1'b0, 1'b1, error, expected, mask});
  endfunction

  function automatic void write_expect(logic [11:0] address, logic [31:0] data, bit error);
    expect_transfer(1'b1, address, data, error, '0, '0);
  endfunction

  function automatic void read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    expect_transfer(1'b0, address, '0, 1'b0, expected, mask);
  endfunction

  // Wait until every queued transfer has ended.
  task automatic sync();
    while (finished_count < next_id) begin
      @(posedge hclk);
    end
  endtask

  task automatic collect(int id, output response_t response);
    while (!completed.exists(id)) begin
      @(posedge hclk);
    end
    response = completed[id];
    completed.delete(id);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  // ---------------------------------------------------------------- blocking steps

  // Steps that wait run in a process of their own and are only requested from the tests.
  // Every task is inlined at each of its calls in a Verilator build, and this keeps it short.
  typedef enum int {
    SERVICE_ACCESS,
    SERVICE_WAIT_IDLE,
    SERVICE_WAIT_QUIET,
    SERVICE_FIRST_ACCESS,
    SERVICE_FABRIC_RESET
  } service_t;

  service_t    service_kind;
  int          service_requests;
  int          service_done;
  bit          service_write;
  logic [11:0] service_address;
  logic [31:0] service_data;
  logic [2:0]  service_size;
  int          service_cycles;
  response_t   service_response;

  task automatic run_service(service_t kind);
    service_kind = kind;
    service_requests++;
    wait (service_done == service_requests);
  endtask

  task automatic access(bit write, logic [11:0] address, logic [31:0] data, output response_t response,
                        input logic [2:0] size = 3'd2);
    service_write = write;
    service_address = address;
    service_data = data;
    service_size = size;
    run_service(SERVICE_ACCESS);
    response = service_response;
  endtask

  task automatic wait_idle();
    run_service(SERVICE_WAIT_IDLE);
  endtask

  task automatic wait_quiet();
    run_service(SERVICE_WAIT_QUIET);
  endtask

  task automatic first_access_after_core_reset();
    run_service(SERVICE_FIRST_ACCESS);
  endtask

  // Hold hresetn low for some cycles and present a transfer in the first cycle after it.
  task automatic fabric_reset(int cycles, bit write, logic [11:0] address, logic [31:0] data,
                              output response_t response);
    service_cycles = cycles;
    service_write = write;
    service_address = address;
    service_data = data;
    run_service(SERVICE_FABRIC_RESET);
    response = service_response;
  endtask

  // Poll STATUS until the core is out of reset and the slot is empty.
  task automatic serve_wait_idle();
    response_t response;
    int        polls = 0;
    sync();
    do begin
      collect(issue(1'b0, STATUS_ADDRESS, '0), response);
      polls++;
      if (polls > 2000) begin
        fail("slot or core reset never ends");
        return;
      end
    end while (response.rdata[1:0] != 2'b00);
  endtask

  // Wait until every command has been delivered and its handshake has returned.
  task automatic serve_wait_quiet();
    int cycles = 0;
    sync();
    while (expected_commands.size() > 0 || reset_open || reload_expected
           || $realtime < slot_settled_time || $realtime < reload_delivered_time + QUIET
           || $realtime < refused_unsettled_until) begin
      @(posedge hclk);
      cycles++;
      if (cycles == 5000) begin
        fail("commands or a core reset never complete");
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------- core model

  int        take_delay_max;
  int        take_delay;
  bit        take_ready;
  int        refuse_percent;
  bit        refuse_next;
  bit        took_previous;
  bit        valid_previous;
  bit        busy_previous;
  logic [1:0]  op_previous;
  logic [39:0] payload_previous;
  bit          request_sync_previous;
  logic [1:0]  op_previous_sync;
  logic [39:0] payload_previous_sync;
  bit          status_acknowledge_previous;
  logic [31:0] snapshot_previous;

  assign command_take = command_valid && take_ready;
  assign command_refused = take_ready && refuse_next && (command_op == START_OP || command_op == DRAIN_OP);

  function automatic void deliver(logic [1:0] op, logic [39:0] payload, bit refused);
    command_t expected;
    bit       reload_value_ok = 1'b0;

    command_count[op]++;
    slot_settled_time = $realtime + QUIET;
    foreach (reload_values[i]) begin
      if (payload == {8'b0, reload_values[i]}) begin
        reload_value_ok = 1'b1;
      end
    end

    if (reload_expected || late_reload_allowed) begin
      if (op != CHANNELS_OP || !reload_value_ok) begin
        fail($sformatf("reload: op %0d payload 0x%010h", op, payload));
      end
      if (reload_expected) begin
        reset_open = 1'b0;
        reload_delivered_time = $realtime;
      end
      reload_expected = 1'b0;
      late_reload_allowed = 1'b0;
      reload_count++;
    end else if (expected_commands.size() == 0) begin
      fail($sformatf("command op %0d payload 0x%010h was never written", op, payload));
    end else begin
      expected = expected_commands.pop_front();
      if (op != expected.op || payload != expected.payload) begin
        fail($sformatf("command op %0d payload 0x%010h, expected op %0d payload 0x%010h", op, payload,
                       expected.op, expected.payload));
      end
    end

    // A refusal taken as either reset begins may never reach STATUS.
    if (refused) begin
      refused_count++;
      model_refused = !reset_open && hresetn && !hreset_hold ? FLAG_SET : FLAG_UNKNOWN;
      refused_unsettled_until = $realtime + QUIET;
    end
  endfunction

  always @(posedge clk) begin
    bit [31:0] value;
    clk_cycle++;

    // changing status word
    value = $urandom;
    core_status <= value;
    status_history[int'(clk_cycle % longint'(HISTORY))] = value;

    // command interface rules
    if (command_valid && core_reset) begin
      fail("command_valid during core_reset");
    end
    if (command_valid && core_busy) begin
      fail("command_valid during the bank clear");
    end
    if (command_valid && took_previous) begin
      fail("command_valid still high after command_take");
    end
    if (command_valid && valid_previous && !took_previous
        && (command_op != op_previous || command_payload != payload_previous)) begin
      fail("command changed while valid");
    end
    took_previous = command_take;
    valid_previous = command_valid;
    op_previous = command_op;
    payload_previous = command_payload;

    // held data under its synchronized request and acknowledge
    if (dut.u_command_crossing.request_sync && request_sync_previous
        && {command_op, command_payload} != {op_previous_sync, payload_previous_sync}) begin
      fail("command operands changed under the synchronized request");
    end
    if (dut.u_status_crossing.snapshot != snapshot_previous && status_acknowledge_previous) begin
      fail("snapshot changed under its acknowledge");
    end
    request_sync_previous = dut.u_command_crossing.request_sync;
    op_previous_sync = command_op;
    payload_previous_sync = command_payload;
    status_acknowledge_previous = dut.u_status_crossing.acknowledge;
    snapshot_previous = dut.u_status_crossing.snapshot;

    // taking commands
    if (command_take) begin
      deliver(command_op, command_payload, command_refused);
      take_ready <= 1'b0;
      take_delay = int'($urandom_range(take_delay_max, 0));
    end else if (command_valid && !take_ready) begin
      if (take_delay == 0) begin
        take_ready <= 1'b1;
        refuse_next <= $urandom_range(99, 0) < refuse_percent;
      end else begin
        take_delay--;
      end
    end

    // core reset and bank clear
    // A cancelled command keeps the slot busy until the hclk side sees the reset.
    if (core_busy) begin
      if (expected_commands.size() > 0) begin
        slot_settled_time = $realtime + QUIET;
      end
      expected_commands.delete();
      late_reload_allowed = 1'b0;
    end
    if (busy_previous && !core_busy) begin
      reload_expected = 1'b1;
      reload_values.delete();
      reload_values.push_back(model_channels);
    end
    busy_previous = core_busy;
  end

  always @(negedge rst_n) begin
    core_reset_count++;
    reset_open = 1'b1;
    reset_fall_time = $realtime;
    late_reload_allowed = reload_expected;
    reload_expected = 1'b0;
    if ($realtime < refused_unsettled_until) begin
      model_refused = FLAG_UNKNOWN;
    end
  end

  // ---------------------------------------------------------------- reset control checks

  bit     measuring;
  bit     release_test_mode;
  bit     busy_seen;
  int     edge_index;
  int     reset_edges;
  int     busy_edges;
  int     assert_countdown;
  int     reset_measurements;

  always @(posedge rst_n) begin
    measuring = 1'b1;
    release_test_mode = test_mode;
    busy_seen = 1'b0;
    edge_index = 0;
    reset_edges = 0;
    busy_edges = 0;
  end

  always @(negedge rst_n) begin
    measuring = 1'b0;
    // three edges through the synchronizers, one more where a synchronizer takes a cycle longer
    assert_countdown = 5;
  end

  // STATUS.core_in_reset within three hclk cycles of the internal core reset
  always @(posedge core_busy) begin
    repeat (3) @(posedge hclk);
    #1ps;
    if (!dut.u_ahb_slave.core_in_reset) begin
      fail("core_in_reset not raised within three hclk cycles");
    end
  end

  always @(posedge clk) begin
    if (assert_countdown > 0) begin
      assert_countdown--;
      if (assert_countdown == 0 && !(core_reset && core_busy)) begin
        fail("core_reset or core_busy late after rst_n fell");
      end
    end
    // Count from rst_n rising to the last edge that still sees each signal high. A pulse
    // shorter than a clk cycle sets the flops only at the first edge after it.
    if (measuring && rst_n) begin
      edge_index++;
      if (core_reset) begin
        reset_edges = edge_index;
      end
      if (core_busy) begin
        busy_edges = edge_index;
        busy_seen = 1'b1;
      end else if (busy_seen) begin
        measuring = 1'b0;
        reset_measurements++;
        if (reset_edges < (release_test_mode ? 18 : 20) || reset_edges > (release_test_mode ? 19 : 21) || busy_edges != reset_edges + 136) begin
          fail($sformatf("core_reset held %0d clk cycles and core_busy %0d after rst_n rose (test_mode %0b)",
                         reset_edges, busy_edges, release_test_mode));
        end
      end
    end
  end

  // ---------------------------------------------------------------- stimulus

  task automatic core_reset_pulse(realtime width);
    int offset = $urandom_range(1000, 0);
    #(offset * 1ps);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  task automatic serve_fabric_reset();
    int        id;
    response_t response;
    fabric_reset_count++;
    hreset_hold = 1'b1;
    hclk_cycles(service_cycles + 1);
    id = issue(service_write, service_address, service_data);
    hreset_hold = 1'b0;
    collect(id, response);
    service_response = response;
    first_cycle_checks++;
    if (response.abandoned || response.address_cycle != release_cycle + 1) begin
      fail($sformatf("first transfer after hresetn taken in cycle %0d, released in %0d",
                     response.address_cycle, release_cycle));
    end
  endtask

  // Write CHANNELS back to back until one is taken, which must be the first after core_in_reset falls.
  task automatic serve_first_access();
    response_t response;
    int        errors = 0;
    int        saved_gap = gap_max;
    sync();
    gap_max = 0;
    do begin
      collect(issue(1'b1, CHANNELS_ADDRESS, 32'($urandom)), response);
      if (response.error) begin
        errors++;
      end
      if (response.error != response.in_reset_seen) begin
        fail("command write after a core reset not taken in the first cycle");
      end
    end while (response.error && errors < 1000);
    first_cycle_checks++;
    gap_max = saved_gap;
  endtask

  function automatic logic [31:0] random_channels();
    return $urandom_range(3, 0) == 0 ? 32'($urandom) : (32'($urandom) & CHANNELS_MASK);
  endfunction

  function automatic logic [31:0] random_tile_size();
    int rows;
    int groups;
    case ($urandom_range(4, 0))
      0: return 32'($urandom);
      1: begin
        rows = int'($urandom_range(128, 0));
        return {16'($urandom), 8'(rows == 0 ? 0 : 128 / rows + $urandom_range(1, 0)), 8'(rows)};
      end
      default: begin
        rows = int'($urandom_range(16, 1));
        groups = int'($urandom_range(128 / rows, 1));
        return {16'b0, 8'(groups), 8'(rows)};
      end
    endcase
  endfunction

  function automatic logic [31:0] random_tile_base();
    case ($urandom_range(3, 0))
      0: return 32'($urandom);
      1: return {8'b0, 8'($urandom_range(255, 240)), 16'($urandom_range(65535, 65400))};
      default: return {8'b0, 8'($urandom_range(128, 0)), 16'($urandom)};
    endcase
  endfunction

  // One random transfer, weighted towards commands and STATUS reads.
  function automatic transfer_t random_transfer();
    transfer_t transfer;
    int        choice = int'($urandom_range(99, 0));
    transfer.write = 1'b1;
    transfer.size = 3'd2;
    transfer.data = $urandom;
    if (choice < 12) begin
      transfer.address = CHANNELS_ADDRESS;
      transfer.data = random_channels();
    end else if (choice < 20) begin
      transfer.address = TILE_SIZE_ADDRESS;
      transfer.data = random_tile_size();
    end else if (choice < 26) begin
      transfer.address = TILE_BASE_ADDRESS;
      transfer.data = random_tile_base();
    end else if (choice < 32) begin
      transfer.address = LOAD_POINTER_ADDRESS;
    end else if (choice < 46) begin
      transfer.address = COMMAND_ADDRESS;
      transfer.data = {$urandom_range(3, 0) == 0 ? 30'($urandom) : 30'b0, 2'($urandom_range(3, 0))};
    end else if (choice < 50) begin
      transfer.address = STATUS_ADDRESS;
    end else if (choice < 53) begin
      transfer.address = 12'($urandom) & 12'hFFC;
    end else begin
      transfer.write = 1'b0;
      transfer.address = {7'b0, 3'($urandom), 2'b00};
      if (choice < 70) begin
        transfer.address = STATUS_ADDRESS;
      end else if (choice < 80) begin
        transfer.address = CORE_STATUS_ADDRESS;
      end else if (choice < 83) begin
        transfer.address = 12'($urandom) & 12'hFFC;
      end
    end
    if ($urandom_range(99, 0) < 3) begin
      do begin
        transfer.size = 3'($urandom);
      end while (transfer.size == 3'd2);
    end
    return transfer;
  endfunction

  initial begin
    forever begin
      wait (service_requests != service_done);
      case (service_kind)
        SERVICE_ACCESS: collect(issue(service_write, service_address, service_data, service_size), service_response);
        SERVICE_WAIT_IDLE: serve_wait_idle();
        SERVICE_WAIT_QUIET: serve_wait_quiet();
        SERVICE_FIRST_ACCESS: serve_first_access();
        default: serve_fabric_reset();
      endcase
      service_done++;
    end
  end

  // ---------------------------------------------------------------- tests

  task automatic test_reset_values();
    response_t response;

    // first cycle after hresetn, core still in reset
    fabric_reset(3, 1'b0, STATUS_ADDRESS, '0, response);
    if (response.error || response.rdata != 32'h2) begin
      fail($sformatf("STATUS after power-up 0x%08h", response.rdata));
    end

    read_expect(ID_ADDRESS, ID_VALUE);
    read_expect(CHANNELS_ADDRESS, CHANNELS_RESET);
    read_expect(TILE_SIZE_ADDRESS, TILE_SIZE_RESET);
    read_expect(TILE_BASE_ADDRESS, '0);
    read_expect(LOAD_POINTER_ADDRESS, '0);
    read_expect(COMMAND_ADDRESS, '0);
    read_expect(12'h020, '0);
    read_expect(12'hFFC, '0);

    // core in reset
    access(1'b0, CORE_STATUS_ADDRESS, '0, response);
    if (!response.error) begin
      fail("CORE_STATUS read during a core reset not refused");
    end
    write_expect(CHANNELS_ADDRESS, 32'h0003_0201, 1'b1);
    write_expect(LOAD_POINTER_ADDRESS, 32'h5, 1'b1);
    write_expect(COMMAND_ADDRESS, 32'h2, 1'b1);
    read_expect(CHANNELS_ADDRESS, CHANNELS_RESET);
    write_expect(TILE_SIZE_ADDRESS, 32'h0000_0402, 1'b0);
    read_expect(TILE_SIZE_ADDRESS, 32'h0000_0402);
    write_expect(TILE_SIZE_ADDRESS, TILE_SIZE_RESET, 1'b0);
    read_expect(STATUS_ADDRESS, 32'h2);
    sync();

    rst_n = 1'b1;
    first_access_after_core_reset();
    wait_quiet();
    read_expect(STATUS_ADDRESS, 32'h0);
  endtask

  task automatic test_registers();
    logic [31:0] patterns[6] = '{32'h0, 32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0001_0203, 32'h1F1F_1F1F};
    foreach (patterns[i]) begin
      wait_quiet();
      write_expect(CHANNELS_ADDRESS, patterns[i], 1'b0);
      read_expect(CHANNELS_ADDRESS, patterns[i] & CHANNELS_MASK);
      write_expect(TILE_SIZE_ADDRESS, patterns[i], 1'b0);
      read_expect(TILE_SIZE_ADDRESS, patterns[i] & 32'hFFFF);
      write_expect(TILE_BASE_ADDRESS, patterns[i], 1'b0);
      read_expect(TILE_BASE_ADDRESS, patterns[i] & 32'hFF_FFFF);
      write_expect(ID_ADDRESS, patterns[i], 1'b0);
      read_expect(ID_ADDRESS, ID_VALUE);
      write_expect(CORE_STATUS_ADDRESS, patterns[i], 1'b0);
      write_expect(12'h020, patterns[i], 1'b0);
      write_expect(12'h7E4, patterns[i], 1'b0);
      read_expect(12'h7E4, '0);
    end
    write_expect(TILE_SIZE_ADDRESS, TILE_SIZE_RESET, 1'b0);
    write_expect(TILE_BASE_ADDRESS, '0, 1'b0);
    wait_quiet();
  endtask

  task automatic test_sizes();
    response_t   response;
    logic [11:0] addresses[4] = '{CHANNELS_ADDRESS, TILE_SIZE_ADDRESS, STATUS_ADDRESS, CORE_STATUS_ADDRESS};
    foreach (addresses[i]) begin
      for (int size = 0; size < 8; size++) begin
        if (size == 2) begin
          continue;
        end
        access(1'b1, addresses[i], 32'h0000_0303, response, 3'(size));
        access(1'b0, addresses[i], '0, response, 3'(size));
      end
    end
    read_expect(CHANNELS_ADDRESS, model_channels);
    read_expect(TILE_SIZE_ADDRESS, model_tile_size);
    wait_quiet();
  endtask

  task automatic test_commands();
    response_t response;
    int        first;
    int        second;

    take_delay_max = 4;
    refuse_percent = 0;
    wait_quiet();
    write_expect(STATUS_ADDRESS, 32'hC, 1'b0);
    write_expect(LOAD_POINTER_ADDRESS, 32'hFFFF_FF7E, 1'b0);
    wait_idle();
    write_expect(COMMAND_ADDRESS, 32'h1, 1'b0);
    wait_idle();
    write_expect(COMMAND_ADDRESS, 32'h2, 1'b0);
    wait_idle();
    write_expect(COMMAND_ADDRESS, 32'h0, 1'b0);
    write_expect(COMMAND_ADDRESS, 32'h3, 1'b0);
    write_expect(COMMAND_ADDRESS, 32'hFFFF_FFFC, 1'b0);
    read_expect(STATUS_ADDRESS, 32'h0);

    // busy slot
    take_delay_max = 100;
    take_delay = 100;
    write_expect(COMMAND_ADDRESS, 32'h1, 1'b0);
    read_expect(STATUS_ADDRESS, 32'h1);
    write_expect(COMMAND_ADDRESS, 32'h2, 1'b1);
    write_expect(CHANNELS_ADDRESS, 32'h0001_0101, 1'b1);
    write_expect(LOAD_POINTER_ADDRESS, 32'h1, 1'b1);
    read_expect(CHANNELS_ADDRESS, model_channels);
    wait_idle();
    write_expect(COMMAND_ADDRESS, 32'h2, 1'b0);
    wait_idle();

    // back to back: the second command meets the first one's load
    gap_max = 0;
    first = issue(1'b1, CHANNELS_ADDRESS, 32'h0004_0506);
    second = issue(1'b1, LOAD_POINTER_ADDRESS, 32'h33);
    collect(first, response);
    if (response.error) begin
      fail("first of two back-to-back commands refused");
    end
    collect(second, response);
    if (!response.error) begin
      fail("second of two back-to-back commands taken");
    end
    wait_idle();

    // an ignored COMMAND value and a refused geometry leave the slot free
    write_expect(TILE_SIZE_ADDRESS, 32'h0, 1'b0);
    first = issue(1'b1, COMMAND_ADDRESS, 32'h1);
    second = issue(1'b1, LOAD_POINTER_ADDRESS, 32'h44);
    collect(first, response);
    collect(second, response);
    if (response.error) begin
      fail("command after a refused START got ERROR");
    end
    wait_idle();
    first = issue(1'b1, COMMAND_ADDRESS, 32'h3);
    second = issue(1'b1, LOAD_POINTER_ADDRESS, 32'h45);
    collect(first, response);
    collect(second, response);
    if (response.error) begin
      fail("command after an ignored COMMAND value got ERROR");
    end
    write_expect(STATUS_ADDRESS, 32'h4, 1'b0);
    write_expect(TILE_SIZE_ADDRESS, TILE_SIZE_RESET, 1'b0);

    // START keeps the geometry of its COMMAND write
    wait_idle();
    take_delay = 40;
    write_expect(TILE_SIZE_ADDRESS, 32'h0000_0810, 1'b0);
    write_expect(TILE_BASE_ADDRESS, 32'h0012_3456, 1'b0);
    first = issue(1'b1, COMMAND_ADDRESS, 32'h1);
    second = issue(1'b1, TILE_SIZE_ADDRESS, 32'h0000_0101);
    collect(first, response);
    collect(second, response);
    write_expect(TILE_BASE_ADDRESS, 32'h0000_0000, 1'b0);
    wait_quiet();
    gap_max = 2;
    take_delay_max = 8;
    refuse_percent = 20;
  endtask

  task automatic test_geometry();
    // rows, groups, row_base, group_base, accepted
    int cases[22][5] = '{
      '{0, 1, 0, 0, 0}, '{1, 0, 0, 0, 0}, '{1, 1, 0, 0, 1}, '{128, 1, 0, 0, 1}, '{1, 128, 0, 0, 1},
      '{129, 1, 0, 0, 0}, '{1, 129, 0, 0, 0}, '{16, 8, 0, 0, 1}, '{11, 12, 0, 0, 0}, '{255, 255, 0, 0, 0},
      '{1, 1, 0, 255, 1}, '{1, 2, 0, 255, 0}, '{1, 6, 0, 250, 1}, '{1, 7, 0, 250, 0},
      '{1, 1, 65535, 0, 1}, '{2, 1, 65535, 0, 0}, '{128, 1, 65408, 0, 1}, '{128, 1, 65409, 0, 0},
      '{64, 2, 65472, 254, 1}, '{64, 2, 65473, 254, 0}, '{8, 16, 100, 240, 1}, '{8, 16, 100, 241, 0}
    };
    int delivered;
    take_delay_max = 3;
    foreach (cases[i]) begin
      logic [31:0] size = {16'b0, 8'(cases[i][1]), 8'(cases[i][0])};
      logic [31:0] base = {8'b0, 8'(cases[i][3]), 16'(cases[i][2])};
      if (geometry_ok(size, base) != (cases[i][4] != 0)) begin
        fail($sformatf("geometry case %0d disagrees with the model", i));
      end
      wait_idle();
      delivered = command_count[2];
      write_expect(TILE_SIZE_ADDRESS, size, 1'b0);
      write_expect(TILE_BASE_ADDRESS, base, 1'b0);
      write_expect(COMMAND_ADDRESS, 32'h1, 1'b0);
      read_expect(STATUS_ADDRESS, {29'b0, cases[i][4] == 0, 2'b00}, 32'h4);
      wait_quiet();
      if (command_count[2] - delivered != cases[i][4]) begin
        fail($sformatf("geometry case %0d: %0d START delivered", i, command_count[2] - delivered));
      end
      if (cases[i][4] == 0) begin
        write_expect(STATUS_ADDRESS, 32'hFFFF_FFFB, 1'b0);
        read_expect(STATUS_ADDRESS, 32'h4);
        write_expect(STATUS_ADDRESS, 32'h4, 1'b0);
        read_expect(STATUS_ADDRESS, 32'h0);
      end
    end
    write_expect(TILE_SIZE_ADDRESS, TILE_SIZE_RESET, 1'b0);
    write_expect(TILE_BASE_ADDRESS, '0, 1'b0);
  endtask

  task automatic test_refused();
    wait_quiet();
    write_expect(STATUS_ADDRESS, 32'hC, 1'b0);
    refuse_percent = 100;
    take_delay_max = 5;
    write_expect(LOAD_POINTER_ADDRESS, 32'h7, 1'b0);
    wait_quiet();
    read_expect(STATUS_ADDRESS, 32'h0);
    write_expect(COMMAND_ADDRESS, 32'h1, 1'b0);
    wait_quiet();
    read_expect(STATUS_ADDRESS, 32'h8);
    write_expect(STATUS_ADDRESS, 32'h7, 1'b0);
    read_expect(STATUS_ADDRESS, 32'h8);
    write_expect(STATUS_ADDRESS, 32'h8, 1'b0);
    read_expect(STATUS_ADDRESS, 32'h0);
    write_expect(COMMAND_ADDRESS, 32'h2, 1'b0);
    wait_quiet();
    read_expect(STATUS_ADDRESS, 32'h8);
    write_expect(STATUS_ADDRESS, 32'hC, 1'b0);
    refuse_percent = 0;
    write_expect(COMMAND_ADDRESS, 32'h2, 1'b0);
    wait_quiet();
    read_expect(STATUS_ADDRESS, 32'h0);
    refuse_percent = 20;
  endtask

  task automatic test_core_status();
    response_t response;
    int        ids[4];
    for (int i = 0; i < 24; i++) begin
      gap_max = i % 3;
      access(1'b0, CORE_STATUS_ADDRESS, '0, response);
      if (response.error) begin
        fail("CORE_STATUS read refused");
      end
    end
    // back to back, behind a write and in front of a read
    gap_max = 0;
    ids[0] = issue(1'b1, TILE_BASE_ADDRESS, 32'h0000_0010);
    ids[1] = issue(1'b0, CORE_STATUS_ADDRESS, '0);
    ids[2] = issue(1'b0, CORE_STATUS_ADDRESS, '0);
    ids[3] = issue(1'b0, TILE_BASE_ADDRESS, '0);
    foreach (ids[i]) begin
      collect(ids[i], response);
      if (response.error) begin
        fail("back-to-back CORE_STATUS sequence got ERROR");
      end
    end
    write_expect(TILE_BASE_ADDRESS, '0, 1'b0);
    gap_max = 2;
  endtask

  // Core reset in the middle of a command handshake or a snapshot wait.
  task automatic test_core_reset(int rounds);
    response_t response;
    int        id;
    for (int round = 0; round < rounds; round++) begin
      wait_quiet();
      take_delay_max = int'($urandom_range(40, 0));
      refuse_percent = 30;
      case (round % 3)
        0: write_expect(COMMAND_ADDRESS, 32'h1, 1'b0);
        1: write_expect(LOAD_POINTER_ADDRESS, 32'($urandom), 1'b0);
        default: id = issue(1'b0, CORE_STATUS_ADDRESS, '0);
      endcase
      if (round % 3 != 2) begin
        sync();
      end
      hclk_cycles(int'($urandom_range(12, 0)));
      core_reset_pulse($urandom_range(20000, 200) * 1ps);
      if (round % 3 == 2) begin
        collect(id, response);
      end

      // during the reset
      hclk_cycles(4);
      read_expect(STATUS_ADDRESS, 32'h2, 32'h3);
      write_expect(COMMAND_ADDRESS, 32'h2, 1'b1);
      write_expect(LOAD_POINTER_ADDRESS, 32'h2, 1'b1);
      access(1'b0, CORE_STATUS_ADDRESS, '0, response);
      if (!response.error) begin
        fail("CORE_STATUS read during a core reset not refused");
      end
      write_expect(TILE_BASE_ADDRESS, 32'($urandom_range(255, 0)) << 16, 1'b0);
      if (round % 4 == 1) begin
        write_expect(CHANNELS_ADDRESS, 32'h0001_0203, 1'b1);
      end

      first_access_after_core_reset();
    end
    wait_quiet();
    write_expect(TILE_BASE_ADDRESS, '0, 1'b0);
    refuse_percent = 20;
  endtask

  // Fabric reset in the middle of a command handshake or a snapshot wait.
  task automatic test_fabric_reset(int rounds);
    response_t response;
    int        id;
    for (int round = 0; round < rounds; round++) begin
      wait_quiet();
      take_delay_max = int'($urandom_range(30, 0));
      write_expect(TILE_SIZE_ADDRESS, 32'h0000_0204, 1'b0);
      write_expect(TILE_BASE_ADDRESS, 32'h0001_0002, 1'b0);
      write_expect(CHANNELS_ADDRESS, 32'h0003_0405, 1'b0);
      wait_quiet();
      case (round % 3)
        0: id = issue(1'b1, COMMAND_ADDRESS, 32'h1);
        1: id = issue(1'b1, LOAD_POINTER_ADDRESS, 32'($urandom));
        default: id = issue(1'b0, CORE_STATUS_ADDRESS, '0);
      endcase
      hclk_cycles(int'($urandom_range(10, 0)));
      fabric_reset(int'($urandom_range(4, 1)), 1'b0, CHANNELS_ADDRESS, '0, response);
      collect(id, response);
      read_expect(TILE_SIZE_ADDRESS, TILE_SIZE_RESET);
      read_expect(TILE_BASE_ADDRESS, '0);
      read_expect(STATUS_ADDRESS, 32'h0, 32'h6);
      access(1'b0, CORE_STATUS_ADDRESS, '0, response);
      if (response.error) begin
        fail("CORE_STATUS read after hresetn refused");
      end
    end
    wait_quiet();
  endtask

  // Reset timing in test mode, where the synchronizer is bypassed.
  task automatic test_reset_bypass();
    int measured = reset_measurements;
    wait_quiet();
    test_mode = 1'b1;
    core_reset_pulse(5ns);
    first_access_after_core_reset();
    wait_quiet();
    test_mode = 1'b0;
    if (reset_measurements != measured + 1) begin
      fail("reset release in test mode not measured");
    end
  endtask

  // Random transfers in small bursts, with resets of either domain thrown in.
  int background;

  task automatic test_random(int count);
    int        ids[$];
    response_t response;
    for (int i = 0; i < count; i++) begin
      transfer_t transfer;
      int        burst = int'($urandom_range(3, 1));
      gap_max = int'($urandom_range(2, 0));
      take_delay_max = $urandom_range(3, 0) == 0 ? 40 : 6;
      refuse_percent = 25;
      for (int j = 0; j < burst; j++) begin
        transfer = random_transfer();
        ids.push_back(issue(transfer.write, transfer.address, transfer.data, transfer.size));
      end
      if ($urandom_range(299, 0) == 0) begin
        background++;
        fork
          begin
            core_reset_pulse($urandom_range(30000, 100) * 1ps);
            background--;
          end
        join_none
      end
      if ($urandom_range(299, 0) == 0) begin
        background++;
        fork
          begin
            fabric_reset_count++;
            hreset_hold = 1'b1;
            hclk_cycles(int'($urandom_range(4, 1)));
            hreset_hold = 1'b0;
            background--;
          end
        join_none
      end
      while (ids.size() > 0) begin
        collect(ids.pop_front(), response);
      end
    end
    while (background > 0) begin
      @(posedge hclk);
    end
    wait_quiet();
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    #(1ms);
    $fatal(1, "FAIL: time limit");
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    test_mode = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    hreset_hold = 1'b1;
    gap_max = 2;
    take_delay_max = 8;
    refuse_percent = 20;
    core_status = '0;
    ahb_hwdata = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    model_fabric_reset();
    model_refused = FLAG_CLEAR;
    reset_open = 1'b1;
    reset_fall_time = 0.0;
    core_reset_count = 1;

    #(20ns);
    $display("%t reset values", $realtime);
    test_reset_values();
    $display("%t registers", $realtime);
    test_registers();
    $display("%t sizes", $realtime);
    test_sizes();
    $display("%t commands", $realtime);
    test_commands();
    $display("%t geometry", $realtime);
    test_geometry();
    $display("%t refused", $realtime);
    test_refused();
    $display("%t core status", $realtime);
    test_core_status();
    $display("%t core reset", $realtime);
    test_core_reset(24);
    $display("%t fabric reset", $realtime);
    test_fabric_reset(18);
    $display("%t reset bypass", $realtime);
    test_reset_bypass();
    $display("%t random", $realtime);
    test_random(4000);

    wait_quiet();
    if (expected_commands.size() != 0) begin
      fail("commands left undelivered");
    end
    $display("transfers %0d (ERROR %0d, abandoned %0d), commands CHANNELS %0d LOAD_POINTER %0d START %0d DRAIN %0d",
             transfer_count, error_response_count, abandoned_count, command_count[0], command_count[1],
             command_count[2], command_count[3]);
    $display("refused %0d, reloads %0d, core resets %0d, fabric resets %0d, reset releases measured %0d",
             refused_count, reload_count, core_reset_count, fabric_reset_count, reset_measurements);
    $display("CORE_STATUS reads %0d, wait states %0d to %0d, first-cycle checks %0d", status_read_count,
             status_wait_min, status_wait_max, first_cycle_checks);
    if (error_count == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
