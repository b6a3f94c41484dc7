// Unit testbench of the tile drained crossing
module wgacc_crossing_tb;

  // clock periods, +clk_period_ns and +hclk_period_ns
  function automatic realtime period_plusarg(string name, realtime nominal);
    real period_ns;
    if ($value$plusargs({name, "=%f"}, period_ns)) begin
      return period_ns * 1ns;
    end
    return nominal;
  endfunction

  realtime clk_period = period_plusarg("clk_period_ns", 1.111ns);
  realtime hclk_period = period_plusarg("hclk_period_ns", 2.2231ns);

  // A tile never shows before 4 hclk cycles after its accepting edge and always after 7.
  function automatic realtime hidden_age();
    return 4 * hclk_period;
  endfunction

  function automatic realtime shown_age();
    return 7 * hclk_period;
  endfunction

  localparam logic [11:0] STATUS_ADDRESS = 12'h018;
  localparam logic [31:0] DRAINED = 32'h0000_0010;
  localparam int BUFFER_WORDS = 24;
  localparam int ROW_WORDS = 16;

  // words of the last row still on their way to the egress buffer when done is sampled
  localparam int DONE_LEAD = 4;

  typedef enum int {READS_ZERO, READS_ONE, READS_EITHER} outcome_t;
  typedef enum int {PULSE_AIMED, PULSE_SHORT, PULSE_LONG} pulse_t;

  // a tile as the STATUS model sees it
  typedef struct {
    realtime time0;
    bit      sure;
  } finish_t;

  // a tile as the set monitor sees it
  typedef struct {
    realtime time0;
    int      edges;
    bit      used;
  } recent_t;

  typedef struct {
    bit     last;
    longint arrival;
  } word_t;

  typedef struct {
    int          id;
    bit          write;
    logic [31:0] data;
    bit          keep;
  } transfer_t;

  typedef struct {
    logic [31:0] rdata;
    realtime     end_time;
    outcome_t    expected;
  } response_t;

  // clocks and resets
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  // AHB-Lite
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  // core side
  logic        core_reset;
  logic        core_busy;
  logic        link_enable;
  logic        reset_early_n;
  logic        command_valid;
  logic [1:0]  command_op;
  logic [39:0] command_payload;

  // drain monitor inputs and output
  logic        drain_done;
  logic [4:0]  free_credits;
  logic        word_move;
  logic        buffer_valid;
  logic        egress_valid;
  logic        egress_ready;
  logic        drained_toggle;

  assign word_move = buffer_valid && (!egress_valid || egress_ready);

  wgacc_reset_control u_reset_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .core_reset   (core_reset),
    .core_busy    (core_busy),
    .link_enable  (link_enable),
    .reset_early_n(reset_early_n)
  );

  wgacc_drain_monitor u_drain_monitor (
    .clk           (clk),
    .core_reset    (core_reset),
    .core_busy     (core_busy),
    .drain_done    (drain_done),
    .free_credits  (free_credits),
    .word_move     (word_move),
    .egress_valid  (egress_valid),
    .egress_ready  (egress_ready),
    .drained_toggle(drained_toggle)
  );

  wgacc_control dut (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (3'b000),
    .ahb_hprot      (4'b0011),
    .ahb_hready     (ahb_hreadyout),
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
    .command_take   (command_valid),
    .command_refused(1'b0),
    .core_status    (32'h0),
    .drained_toggle (drained_toggle)
  );

  // errors
  int error_count;

  function automatic void fail(string message);
    error_count++;
    $display("%t ERROR: %s", $realtime, message);
    if (error_count >= 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // statistics
  int check;
  int reads[6][3];
  int sets_checked;
  int set_edges[8];
  int aimed_pulses;
  int aimed_unseen;
  int short_pulses;
  int long_resets;
  int before_shown;
  int before_window;
  int cut_at[4];
  int visibility_tiles;
  int clear_outcomes[3];
  int clear_kept_in_window;
  int fabric_cleared;
  int fabric_outcomes[3];

  function automatic realtime random_time(realtime low, realtime high);
    return low + (high - low) * ($urandom_range(1000000, 0) / 1.0e6);
  endfunction

  function automatic realtime clk_phase();
    return $urandom_range(int'(clk_period / 1fs) - 1, 0) * 1fs;
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    forever #(clk_period / 2) clk = ~clk;
  end

  // Between trials one hclk low phase is stretched to move hclk to a new phase against clk.
  // Within a trial both clocks keep their set periods, to which the bounds apply.
  realtime phase_step;

  initial begin
    hclk = 1'b0;
    #($urandom_range(int'(clk_period / 1ps) - 1, 0) * 1ps);
    forever begin
      #(hclk_period / 2) hclk = 1'b1;
      #(hclk_period / 2) hclk = 1'b0;
      if (phase_step > 0) begin
        #(phase_step);
        phase_step = 0;
      end
    end
  end

  // ---------------------------------------------------------------- STATUS.tile_drained model

  finish_t finishes[$];
  recent_t recent[$];
  realtime fabric_window_end;
  realtime fabric_release_time;

  // After a mismatch the model knows nothing until the next clear.
  bit model_lost;

  function automatic outcome_t expectation(realtime read_end);
    outcome_t outcome = READS_ZERO;
    if (model_lost) begin
      return READS_EITHER;
    end
    foreach (finishes[i]) begin
      realtime age = read_end - finishes[i].time0;
      if (finishes[i].sure && age >= shown_age()) begin
        return READS_ONE;
      end
      if (age >= hidden_age()) begin
        outcome = READS_EITHER;
      end
    end
    return outcome;
  endfunction

  function automatic void model_clear(realtime write_end);
    finish_t kept[$];
    model_lost = 1'b0;
    foreach (finishes[i]) begin
      realtime age = write_end - finishes[i].time0;
      if (age < shown_age()) begin
        if (age >= hidden_age()) begin
          finishes[i].sure = 1'b0;
        end
        kept.push_back(finishes[i]);
      end
    end
    finishes = kept;
  endfunction

  realtime last_fall;
  realtime last_rise;

  always @(posedge rst_n) begin
    last_rise = $realtime;
  end

  // A tile accepted less than 7 hclk cycles before rst_n falls may or may not set the bit.
  always @(negedge rst_n) begin
    last_fall = $realtime;
    foreach (finishes[i]) begin
      if ($realtime - finishes[i].time0 < shown_age()) begin
        finishes[i].sure = 1'b0;
      end
    end
  end

  // Called at the hclk edge where hresetn rises, which the slave sees one edge later.
  function automatic void model_fabric_release();
    finish_t kept[$];
    foreach (finishes[i]) begin
      if ($realtime - finishes[i].time0 < shown_age()) begin
        finishes[i].sure = 1'b0;
        kept.push_back(finishes[i]);
      end
    end
    finishes = kept;
    model_lost = 1'b0;
    fabric_release_time = $realtime;
    fabric_window_end = $realtime + hclk_period;
  endfunction

  int      finished_tiles;
  int      cut_tiles;
  realtime last_finish;

  function automatic void finish_tile();
    finished_tiles++;
    last_finish = $realtime;
    // $realtime inside an assignment pattern comes out as whole nanoseconds in one simulator.
    finishes.push_back('{last_finish, last_finish >= fabric_window_end});
    recent.push_back('{last_finish, 0, 1'b0});
  endfunction

  // set monitor
  always @(posedge hclk) begin
    foreach (recent[i]) begin
      if (recent[i].time0 < $realtime) begin
        recent[i].edges++;
      end
    end
    while (recent.size() > 0 && recent[0].edges > 8) begin
      void'(recent.pop_front());
    end
  end

  // Every rise of the flag must come from a tile accepted 4 to 7 hclk edges before it, and the
  // edge that set it must lie 4 hclk cycles or more after that tile's time 0. At the default
  // periods hclk runs 1.1 ps a cycle slower than two clk cycles, which puts a set on edge 4 up to
  // 2.2 ps short of 4 of its cycles, so the set is given 10 ps of slack.
  localparam realtime SET_SLACK = 10ps;

  logic drained_previous = 1'b0;

  always @(negedge hclk) begin
    logic    drained;
    bit      found;
    string   cause;
    realtime set_age;
    drained = dut.u_ahb_slave.tile_drained;
    found = 1'b0;
    if (drained === 1'b1 && drained_previous !== 1'b1) begin
      sets_checked++;
      foreach (recent[i]) begin
        if (!found && !recent[i].used && recent[i].edges >= 4 && recent[i].edges <= 7) begin
          found = 1'b1;
          recent[i].used = 1'b1;
          set_edges[recent[i].edges]++;

          // the rising edge is half a cycle back, as phase steps stretch only the low phase
          set_age = $realtime - hclk_period / 2 - recent[i].time0;
          if (set_age < hidden_age() - SET_SLACK) begin
            fail($sformatf("check %0d: tile_drained set %0.3f hclk cycles after its tile was accepted, before 4", check,
                           set_age / hclk_period));
          end
        end
      end
      if (!found) begin
        cause = "";
        if (last_rise > last_fall && $realtime - last_fall < 100ns) begin
          cause = $sformatf(", %0.3f ns after a %0.3f ns rst_n pulse fell", ($realtime - last_fall) / 1ns,
                            (last_rise - last_fall) / 1ns);
        end
        if (recent.size() > 0) begin
          fail($sformatf("check %0d: tile_drained set %0d hclk edges after the last tile was accepted%s", check,
                         recent[recent.size() - 1].edges, cause));
        end else begin
          fail($sformatf("check %0d: tile_drained set with no tile accepted in the last 8 hclk cycles%s", check,
                         cause));
        end
        model_lost = 1'b1;
      end
    end
    drained_previous = drained;
  end

  // ---------------------------------------------------------------- AHB-Lite master

  transfer_t pending[$];
  response_t responses[int];
  int        next_id;
  bit        address_valid;
  transfer_t address_slot;
  bit        data_valid;
  transfer_t data_slot;
  bit        fabric_hold;

  function automatic void complete(transfer_t transfer, logic [31:0] rdata);
    response_t response;
    response.rdata = rdata;
    response.end_time = $realtime;
    response.expected = READS_EITHER;
    if (transfer.write) begin
      if (transfer.data[4]) begin
        model_clear($realtime);
      end
    end else begin
      response.expected = expectation($realtime);
      reads[check][int'(response.expected)]++;
      if (response.expected != READS_EITHER && rdata[4] !== (response.expected == READS_ONE)) begin
        fail($sformatf("check %0d: STATUS reads tile_drained %b, expected %0d, last tile accepted %0.3f ns before",
                       check, rdata[4], response.expected == READS_ONE, ($realtime - last_finish) / 1ns));
        model_lost = 1'b1;
      end
    end
    if (transfer.keep) begin
      responses[transfer.id] = response;
    end
  endfunction

  always @(posedge hclk) begin
    // data phase
    if (data_valid && ahb_hreadyout) begin
      if (ahb_hresp) begin
        fail("STATUS transfer got an ERROR response");
      end
      complete(data_slot, ahb_hrdata);
      data_valid = 1'b0;
    end

    // address phase
    if (address_valid && ahb_hreadyout) begin
      data_slot = address_slot;
      data_valid = 1'b1;
      address_valid = 1'b0;
      ahb_hwdata <= data_slot.data;
    end

    // fabric reset, held only while the bus is idle
    if (fabric_hold) begin
      hresetn <= 1'b0;
    end else if (!hresetn) begin
      hresetn <= 1'b1;
      model_fabric_release();
    end

    // next address
    if (!address_valid && !fabric_hold && pending.size() > 0) begin
      address_slot = pending.pop_front();
      address_valid = 1'b1;
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_hwrite <= address_slot.write;
    end else if (!address_valid) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'b0;
    end
  end

  function automatic int issue(bit write, logic [31:0] data, bit keep = 1'b1);
    int id = next_id++;
    pending.push_back('{id, write, data, keep});
    return id;
  endfunction

  task automatic collect(int id, output response_t response);
    while (!responses.exists(id)) begin
      @(posedge hclk);
    end
    response = responses[id];
    responses.delete(id);
  endtask

  task automatic read_status(output response_t response);
    collect(issue(1'b0, '0), response);
  endtask

  task automatic write_status(logic [31:0] data, output response_t response);
    collect(issue(1'b1, data), response);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  // ---------------------------------------------------------------- core side model

  // The bench stands in for the drain scheduler, the egress buffer, the egress register and
  // the receiver. Credits in use are the words not yet moved into the register.
  word_t   words[$];
  int      tile_rows[$];
  bit      tile_open;
  int      rows_left;
  int      done_countdown;
  longint  launch_after;
  bit      held_last;
  int      ready_percent = 70;
  bit      hold_last;
  longint  release_edge = -1;
  longint  clk_cycle;
  realtime last_clk_edge;

  // from rst_n falling until the core is ready again
  bit reset_fell;
  int edges_since_fall;
  int late_words;
  int late_tiles;

  always @(negedge rst_n) begin
    reset_fell = 1'b1;
    edges_since_fall = 0;
  end

  always @(negedge core_busy) begin
    reset_fell = 1'b0;
  end

  always @(posedge clk) begin
    bit    handshake;
    bit    accepted;
    bit    valid_next;
    bit    ready_next;
    word_t word;

    handshake = egress_valid && egress_ready;
    accepted = handshake && link_enable;
    clk_cycle++;
    last_clk_edge = $realtime;
    edges_since_fall++;
    drain_done <= 1'b0;

    if (core_reset) begin
      words.delete();
      tile_rows.delete();
      tile_open = 1'b0;
      rows_left = 0;
      done_countdown = 0;
      held_last = 1'b0;
      valid_next = 1'b0;
      egress_valid <= 1'b0;
      buffer_valid <= 1'b0;
      free_credits <= 5'(BUFFER_WORDS);
    end else begin
      // The link should take nothing once rst_n has fallen. A word that it takes all the same
      // counts as cut, like one taken inside the block.
      if (accepted && reset_fell) begin
        late_words++;
        late_tiles += held_last;
        if (late_words <= 3) begin
          $display("%t note: the link took a word at clk edge %0d after a %0.3f ns rst_n pulse fell", $realtime,
                   edges_since_fall, (last_rise - last_fall) / 1ns);
        end
      end
      if (handshake && held_last) begin
        if (accepted && !reset_fell) begin
          finish_tile();
        end else begin
          cut_tiles++;
        end
      end

      // egress register
      valid_next = egress_valid;
      if (word_move) begin
        word = words.pop_front();
        held_last = word.last;
      end
      if (!egress_valid || egress_ready) begin
        valid_next = buffer_valid;
      end
      egress_valid <= valid_next;

      // row launches and done
      if (!tile_open && tile_rows.size() > 0 && clk_cycle >= launch_after && !core_busy) begin
        tile_open = 1'b1;
        rows_left = tile_rows.pop_front();
      end
      if (tile_open && rows_left > 0 && free_credits >= 5'(ROW_WORDS)) begin
        for (int k = 0; k < ROW_WORDS; k++) begin
          words.push_back('{rows_left == 1 && k == ROW_WORDS - 1, clk_cycle + 1 + longint'(k)});
        end
        rows_left--;
        if (rows_left == 0) begin
          done_countdown = ROW_WORDS - DONE_LEAD;
        end
      end else if (done_countdown > 0) begin
        done_countdown--;
        if (done_countdown == 0) begin
          drain_done <= 1'b1;
          tile_open = 1'b0;
          launch_after = clk_cycle + 2;
        end
      end

      free_credits <= 5'(BUFFER_WORDS - words.size());
      buffer_valid <= words.size() > 0 && words[0].arrival <= clk_cycle;
    end

    // receiver
    ready_next = $urandom_range(99, 0) < ready_percent;
    if (hold_last && valid_next && held_last) begin
      ready_next = 1'b0;
    end
    if (clk_cycle + 1 == release_edge) begin
      ready_next = 1'b1;
    end
    egress_ready <= ready_next;
  end

  // ---------------------------------------------------------------- steps

  task automatic run_tile(int rows);
    int finished = finished_tiles;
    tile_rows.push_back(rows);
    while (finished_tiles == finished) begin
      @(posedge clk);
    end
  endtask

  // Queue a tile and stop the receiver once its last word is in the egress register.
  task automatic stall_tile(int rows);
    hold_last = 1'b1;
    release_edge = -1;
    tile_rows.push_back(rows);
    do begin
      @(negedge clk);
    end while (!(egress_valid && held_last && tile_rows.size() == 0 && !tile_open));
  endtask

  task automatic end_stall();
    hold_last = 1'b0;
    release_edge = -1;
  endtask

  task automatic wait_finished(int count);
    while (finished_tiles < count) begin
      @(posedge hclk);
    end
  endtask

  // Poll STATUS until core_in_reset has risen and fallen again.
  task automatic wait_core_ready();
    response_t response;
    int        polls = 0;
    do begin
      read_status(response);
      polls++;
    end while (!response.rdata[1] && polls < 20);
    if (!response.rdata[1]) begin
      fail("core_in_reset never rose after rst_n fell");
    end
    do begin
      read_status(response);
      polls++;
    end while (response.rdata[1] && polls < 500);
    if (response.rdata[1]) begin
      fail("core_in_reset never fell");
    end
  endtask

  // Start from a settled state at a new hclk phase, with the flag cleared.
  task automatic start_trial(int number);
    response_t response;
    check = number;
    while ($realtime < last_finish + 12 * hclk_period) begin
      @(posedge hclk);
    end
    phase_step = clk_phase();
    hclk_cycles(2);
    write_status(DRAINED, response);
    read_status(response);
    if (response.rdata[4] !== 1'b0) begin
      fail($sformatf("check %0d: tile_drained still set after a W1C write with no tile in flight", check));
    end
  endtask

  int reset_pin_falls;

  always @(negedge dut.reset_pin_sync) begin
    reset_pin_falls++;
  end

  task automatic core_reset_pulse(pulse_t kind, output realtime width);
    realtime next_clk;
    realtime span;
    realtime offset;
    case (kind)
      // Fall and rise between an hclk edge and the next clk edge, so that reset_early_n is
      // low for less than one hclk cycle and hclk never samples it.
      PULSE_AIMED: begin
        forever begin
          @(posedge hclk);
          next_clk = last_clk_edge + clk_period;
          while (next_clk <= $realtime) begin
            next_clk += clk_period;
          end
          span = next_clk - $realtime;
          if (span >= 0.12ns) begin
            break;
          end
          phase_step = clk_phase();
          hclk_cycles(2);
        end
        offset = random_time(1ps, span - 0.06ns);
        width = random_time(0.05ns, span - offset - 1ps > 2ns ? 2ns : span - offset - 1ps);
      end
      PULSE_SHORT: begin
        @(posedge hclk);
        offset = random_time(0ns, hclk_period);
        width = random_time(0.05ns, 2ns);
      end
      default: begin
        @(posedge hclk);
        offset = random_time(0ns, hclk_period);
        width = random_time(2ns, 100ns);
      end
    endcase
    #(offset);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------- check 1: rst_n with the toggle at 1

  task automatic trial_toggle_reset(pulse_t kind);
    response_t response;
    realtime   width;
    int        falls;
    string     name;

    if (drained_toggle !== 1'b1) begin
      run_tile(int'($urandom_range(2, 1)));
    end
    start_trial(1);
    if (drained_toggle !== 1'b1) begin
      fail("check 1: the drained toggle is not 1 before the pulse");
    end

    falls = reset_pin_falls;
    core_reset_pulse(kind, width);
    wait_core_ready();
    hclk_cycles(int'($urandom_range(12, 4)));
    read_status(response);

    case (kind)
      PULSE_AIMED: begin
        aimed_pulses++;
        name = "aimed";
      end
      PULSE_SHORT: begin
        short_pulses++;
        name = "short";
      end
      default: begin
        long_resets++;
        name = "long";
      end
    endcase
    if (reset_pin_falls == falls) begin
      aimed_unseen += kind == PULSE_AIMED;
      name = {name, ", unseen by hclk"};
    end
    if (response.rdata[4] !== 1'b0) begin
      fail($sformatf("check 1: tile_drained set by a %0.3f ns rst_n pulse with the toggle at 1 (%s)",
                     width / 1ns, name));
    end
  endtask

  // ---------------------------------------------------------------- check 2: tiles against rst_n

  task automatic trial_tile_reset(bit cut);
    response_t response;
    realtime   width;
    realtime   distance;
    realtime   fall_offset;
    int        cuts = cut_tiles;
    int        finished;
    int        edge_after;
    pulse_t    kind = $urandom_range(1, 0) != 0 ? PULSE_SHORT : PULSE_LONG;

    start_trial(2);
    stall_tile(int'($urandom_range(2, 1)));
    repeat ($urandom_range(6, 0)) @(negedge clk);
    finished = finished_tiles;
    width = kind == PULSE_SHORT ? random_time(0.05ns, 2ns) : random_time(2ns, 100ns);

    if (!cut) begin
      // accepted at the second edge from here, rst_n falls some time after
      release_edge = clk_cycle + 2;
      wait (finished_tiles != finished);
      distance = random_time(1ps, 12 * hclk_period);
      #(distance);
      rst_n = 1'b0;
      #(width);
      rst_n = 1'b1;
    end else begin
      // rst_n falls after the next edge, and the receiver takes the word at the first,
      // second or third edge after the fall
      edge_after = int'($urandom_range(3, 1));
      release_edge = clk_cycle + 1 + longint'(edge_after);
      fall_offset = random_time(1ps, clk_period - 1ps);
      #(clk_period / 2 + fall_offset);
      rst_n = 1'b0;
      #(width);
      rst_n = 1'b1;
    end

    wait_core_ready();
    end_stall();
    hclk_cycles(int'($urandom_range(12, 4)));
    read_status(response);

    if (!cut) begin
      if (finished_tiles != finished + 1) begin
        fail("check 2: the stalled tile was not accepted before rst_n fell");
      end
      if (distance >= shown_age()) begin
        before_shown++;
        if (response.rdata[4] !== 1'b1) begin
          fail($sformatf("check 2: a tile accepted %0.3f ns before rst_n fell did not set tile_drained",
                         distance / 1ns));
        end
      end else begin
        before_window++;
      end
    end else begin
      if (cut_tiles != cuts + 1 || finished_tiles != finished) begin
        fail($sformatf("check 2: the last word was not taken inside the block at clk edge %0d after rst_n fell",
                       edge_after));
      end
      cut_at[edge_after]++;
      if (response.rdata[4] !== 1'b0) begin
        fail($sformatf("check 2: a tile cut at clk edge %0d after rst_n fell (%0.3f ns pulse) set tile_drained",
                       edge_after, width / 1ns));
      end
    end
  endtask

  // ---------------------------------------------------------------- check 3: visibility

  // STATUS is read back to back from before the tiles finish until well after, and every
  // read is held to the model.
  task automatic trial_visibility();
    response_t response;
    int        count = int'($urandom_range(2, 1));
    int        target;
    int        tail = 0;

    start_trial(3);
    ready_percent = int'($urandom_range(100, 30));
    target = finished_tiles + count;
    repeat (count) begin
      tile_rows.push_back(int'($urandom_range(3, 1)));
    end
    while (tail < 12) begin
      if (pending.size() < 2) begin
        void'(issue(1'b0, '0, 1'b0));
      end
      @(posedge hclk);
      if (finished_tiles >= target) begin
        tail++;
      end
    end
    read_status(response);
    visibility_tiles += count;
    ready_percent = 70;
  endtask

  // ---------------------------------------------------------------- check 4: W1C against a set

  task automatic trial_clear();
    response_t write;
    response_t response;
    realtime   age;
    int        target;

    start_trial(4);
    if ($urandom_range(1, 0) != 0) begin
      run_tile(1);
      hclk_cycles(8);
    end
    stall_tile(int'($urandom_range(2, 1)));
    target = finished_tiles + 1;
    release_edge = clk_cycle + 2 + longint'($urandom_range(30, 0));
    hclk_cycles(int'($urandom_range(20, 0)));
    write_status(DRAINED, write);
    wait_finished(target);
    end_stall();
    hclk_cycles(10);
    read_status(response);

    age = write.end_time - last_finish;
    if (age >= shown_age()) begin
      clear_outcomes[READS_ZERO]++;
      if (response.rdata[4] !== 1'b0) begin
        fail($sformatf("check 4: a W1C write %0.3f ns after the tile was accepted left tile_drained set",
                       age / 1ns));
      end
    end else if (age < hidden_age()) begin
      clear_outcomes[READS_ONE]++;
      if (response.rdata[4] !== 1'b1) begin
        fail($sformatf("check 4: a W1C write %0.3f ns after the tile was accepted cleared its event",
                       age / 1ns));
      end
    end else begin
      clear_outcomes[READS_EITHER]++;
      clear_kept_in_window += response.rdata[4] === 1'b1;
    end
  endtask

  // ---------------------------------------------------------------- check 5: fabric reset

  task automatic trial_fabric_reset();
    response_t response;
    int        mode = int'($urandom_range(2, 0));
    int        target;
    int        first;
    realtime   age;

    start_trial(5);
    run_tile(1);
    hclk_cycles(8);
    read_status(response);
    if (response.rdata[4] !== 1'b1) begin
      fail("check 5: tile_drained not set before the fabric reset");
    end

    if (mode != 0) begin
      stall_tile(1);
      target = finished_tiles + 1;
      release_edge = clk_cycle + 2 + longint'($urandom_range(44, 0));
    end
    repeat ($urandom_range(24, 0)) @(negedge hclk);

    // hresetn low for one to four cycles, and a read presented as it rises
    @(negedge hclk);
    fabric_hold = 1'b1;
    repeat ($urandom_range(4, 1)) @(negedge hclk);
    first = issue(1'b0, '0);
    fabric_hold = 1'b0;
    collect(first, response);

    if (mode != 0) begin
      wait_finished(target);
      end_stall();
    end
    hclk_cycles(10);
    read_status(response);

    age = fabric_release_time - last_finish;
    if (mode == 0) begin
      fabric_cleared++;
      if (response.rdata[4] !== 1'b0) begin
        fail("check 5: tile_drained survived a fabric reset");
      end
    end else if (last_finish >= fabric_release_time + hclk_period) begin
      fabric_outcomes[READS_ONE]++;
      if (response.rdata[4] !== 1'b1) begin
        fail($sformatf("check 5: a tile accepted %0.3f ns after hresetn rose did not set tile_drained", -age / 1ns));
      end
    end else if (age >= shown_age()) begin
      fabric_outcomes[READS_ZERO]++;
      if (response.rdata[4] !== 1'b0) begin
        fail($sformatf("check 5: a tile accepted %0.3f ns before hresetn rose set tile_drained", age / 1ns));
      end
    end else begin
      fabric_outcomes[READS_EITHER]++;
    end
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    #(20ms);
    $fatal(1, "FAIL: time limit");
  end

  initial begin
    int plan[$];
    int reads_total;

    $timeformat(-9, 3, " ns", 0);
    rst_n = 1'b0;
    hresetn = 1'b0;
    fabric_hold = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = STATUS_ADDRESS;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    drain_done = 1'b0;
    free_credits = 5'(BUFFER_WORDS);
    buffer_valid = 1'b0;
    egress_valid = 1'b0;
    egress_ready = 1'b0;
    phase_step = 0;

    // power-up
    #(20ns);
    @(negedge hclk);
    fabric_hold = 1'b0;
    #(10ns);
    rst_n = 1'b1;
    wait_core_ready();

    // trials in random order
    repeat (1000) plan.push_back(10);
    repeat (600) plan.push_back(11);
    repeat (200) plan.push_back(12);
    repeat (400) plan.push_back(20);
    repeat (400) plan.push_back(21);
    repeat (600) plan.push_back(30);
    repeat (800) plan.push_back(40);
    repeat (600) plan.push_back(50);
    plan.shuffle();

    foreach (plan[i]) begin
      case (plan[i])
        10: trial_toggle_reset(PULSE_AIMED);
        11: trial_toggle_reset(PULSE_SHORT);
        12: trial_toggle_reset(PULSE_LONG);
        20: trial_tile_reset(1'b0);
        21: trial_tile_reset(1'b1);
        30: trial_visibility();
        40: trial_clear();
        default: trial_fabric_reset();
      endcase
    end
    hclk_cycles(12);

    foreach (reads[i, j]) begin
      reads_total += reads[i][j];
    end
    $display("check 1: short rst_n pulses %0d (aimed %0d, of them unseen by hclk %0d), long core resets %0d",
             aimed_pulses + short_pulses, aimed_pulses, aimed_unseen, long_resets);
    $display("check 2: tiles accepted before rst_n fell %0d (7 or more cycles before %0d), cut %0d (edge 1 %0d, 2 %0d, 3 %0d)",
             before_shown + before_window, before_shown, cut_at[1] + cut_at[2] + cut_at[3], cut_at[1], cut_at[2],
             cut_at[3]);
    $display("check 3: tiles %0d, STATUS reads %0d (read 0 %0d, read 1 %0d, either %0d), sets at hclk edge 4 %0d, 5 %0d, 6 %0d, 7 %0d",
             visibility_tiles, reads[3][0] + reads[3][1] + reads[3][2], reads[3][READS_ZERO], reads[3][READS_ONE],
             reads[3][READS_EITHER], set_edges[4], set_edges[5], set_edges[6], set_edges[7]);
    $display("check 4: W1C writes %0d (cleared %0d, kept %0d, in between %0d of which kept %0d)",
             clear_outcomes[0] + clear_outcomes[1] + clear_outcomes[2], clear_outcomes[READS_ZERO],
             clear_outcomes[READS_ONE], clear_outcomes[READS_EITHER], clear_kept_in_window);
    $display("check 5: fabric resets %0d (flag cleared %0d, tile after hresetn seen high %0d, 7 or more cycles before %0d, in between %0d)",
             fabric_cleared + fabric_outcomes[0] + fabric_outcomes[1] + fabric_outcomes[2], fabric_cleared,
             fabric_outcomes[READS_ONE], fabric_outcomes[READS_ZERO], fabric_outcomes[READS_EITHER]);
    $display("words taken on the link after rst_n fell %0d, of them last words of a tile %0d", late_words,
             late_tiles);
    $display("tiles %0d, STATUS reads held to the model %0d, sets traced to a tile %0d", finished_tiles, reads_total,
             sets_checked);
    if (error_count == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule

// Wavelet links of the whole block around short rst_n pulses
module wgacc_link_tb;

  localparam logic [11:0] TILE_SIZE = 12'h008;
  localparam logic [11:0] TILE_BASE = 12'h00C;
  localparam logic [11:0] COMMAND = 12'h014;
  localparam logic [11:0] STATUS = 12'h018;
  localparam logic [31:0] START = 32'd1;
  localparam logic [31:0] DRAIN = 32'd2;

  // two rows of 16 groups, 512 words to drain
  localparam logic [31:0] TILE_GEOMETRY = 32'h0000_1002;
  localparam int TILE_WORDS = 512;

  // channel numbers after a reset
  localparam logic [4:0] ACTIVATION_CHANNEL = 5'd0;
  localparam logic [4:0] DELTA_CHANNEL = 5'd1;

  // edges after the fall counted one by one, the later ones together
  localparam int EDGE_BINS = 7;

  typedef enum int {INGRESS, EGRESS} link_t;

  function automatic realtime plusarg_ns(string name, realtime fallback);
    real value_ns;
    if ($value$plusargs({name, "=%f"}, value_ns)) begin
      return value_ns * 1ns;
    end
    return fallback;
  endfunction

  realtime clk_period = plusarg_ns("clk_period_ns", 1.111ns);
  realtime hclk_period = plusarg_ns("hclk_period_ns", 2.2231ns);
  realtime pulse_width = plusarg_ns("pulse_ns", 0ns);
  int      pulse_count = 200;
  string   test_name = "link_pulse";

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    #($urandom_range(int'(clk_period / 1ps) - 1, 0) * 1ps);
    forever #(hclk_period / 2) hclk = ~hclk;
  end

  // wavelet links
  logic [31:0] ingress_data = '0;
  logic [4:0]  ingress_tag = '0;
  logic        ingress_valid = 1'b0;
  logic        ingress_ready;
  logic [31:0] egress_data;
  logic [4:0]  egress_tag;
  logic        egress_valid;
  logic        egress_ready = 1'b0;

  // AHB-Lite
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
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
    .egress_ready (egress_ready),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (3'd2),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'b0011),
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

  // The netlist keeps the registers' names, and its flops have an inverted output only.
  logic core_busy;
  logic release_sync_n;
`ifdef WGACC_NETLIST
  assign core_busy = !dut.\u_reset_control.core_busy$_DFFE_PP_ .QN;
  assign release_sync_n = !dut.\u_reset_control.u_release_sync.stage2$_DFF_P_ .QN;
`else
  assign core_busy = dut.core_busy;
  assign release_sync_n = dut.u_reset_control.reset_n_sync;
`endif

  // errors
  int error_count;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) begin
      $display("%t ERROR: %s", $realtime, message);
    end else if (error_count == 21) begin
      $display("%t further errors are counted only", $realtime);
    end
  endfunction

  // ---------------------------------------------------------------- links

  // the reset window, from the fall of rst_n until core_busy falls
  bit      window_open;
  int      window_edge;
  realtime fall_phase;
  realtime fall_width;
  int      window_words[2][EDGE_BINS + 1];
  int      late_pulses;
  bit      late_seen;
  int      late_falls;
  int      late_exposed;
  bit      fall_exposed;

  longint  link_words[2];
  bit      ready_before;
  bit      valid_before;

  function automatic string link_name(link_t link);
    return link == INGRESS ? "ingress" : "egress";
  endfunction

  function automatic void window_word(link_t link);
    window_words[link][window_edge > EDGE_BINS ? EDGE_BINS : window_edge]++;
    if (window_edge > 1) begin
      late_seen = 1'b1;
      fail($sformatf("%s word taken at clk edge %0d after the fall of a %0.3f ns rst_n pulse, %0.3f ns after a clk edge",
                     link_name(link), window_edge, fall_width / 1ns, fall_phase / 1ns));
    end
  endfunction

  // Activation loads, zero deltas and wavelets of no channel. None of them waits for a tile,
  // so the ingress takes a word in most cycles.
  function automatic void next_wavelet();
    logic [31:0] data;
    logic [4:0]  tag;
    data = $urandom();
    case ($urandom_range(2, 0))
      0: tag = ACTIVATION_CHANNEL;
      1: begin
        tag = DELTA_CHANNEL;
        data[14:7] = 8'd0;
      end
      default: tag = 5'($urandom_range(31, 3));
    endcase
    ingress_tag <= tag;
    ingress_data <= data;
  endfunction

  always @(posedge clk) begin
    bit ingress_taken;
    bit egress_taken;
    ingress_taken = ingress_valid && ingress_ready === 1'b1;
    egress_taken = egress_valid === 1'b1 && egress_ready;

    if (window_open) begin
      window_edge++;
      if (window_edge > 1000) begin
        $fatal(1, "FAIL: core_busy did not fall within 1000 clk edges of the fall of rst_n");
      end
      if (ingress_taken) begin
        window_word(INGRESS);
      end
      if (egress_taken) begin
        window_word(EGRESS);
      end

      // The release synchronizer still high after the second edge has taken the fall late.
      if (window_edge == 3 && release_sync_n === 1'b1) begin
        late_falls++;
        late_exposed += fall_exposed;
      end
    end
    ready_before = ingress_ready === 1'b1;
    valid_before = egress_valid === 1'b1;

    if (ingress_taken) begin
      link_words[INGRESS]++;
      next_wavelet();
    end
    link_words[EGRESS] += egress_taken;
    egress_ready <= $urandom_range(99, 0) < 70;
  end

`ifdef WGACC_NETLIST
  // With +late_release the first stage of the release synchronizer keeps its old value at the
  // first clk edge after half the falls, as a flop that went metastable and settled late. A
  // gate-level run cannot show that by itself. The force holds the flop's output from the fall
  // until just after the second edge, once the second stage has sampled it.
  bit late_release = $test$plusargs("late_release");

  task automatic hold_release_stage();
    force dut.\u_reset_control.u_release_sync.stage1$_DFF_P_ .QN = 1'b0;
    repeat (2) @(posedge clk);
    #(1ps);
    release dut.\u_reset_control.u_release_sync.stage1$_DFF_P_ .QN;
  endtask
`endif

  // ---------------------------------------------------------------- AHB-Lite master

  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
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
    if (ahb_hresp !== 1'b0 || waits >= 100) begin
      $fatal(1, "FAIL: AHB %s of %03h failed", write ? "write" : "read", address);
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    transfer(1'b0, address, '0, data);
  endtask

  task automatic command(logic [31:0] code);
    logic [31:0] status;
    int polls = 0;
    write_register(COMMAND, code);
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[0] && polls < 100);
    if (status[0] || status[3:2] != 2'b00) begin
      $fatal(1, "FAIL: command %0d not taken, STATUS %08h", code, status);
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[1] && polls < 500);
    if (status[1]) begin
      $fatal(1, "FAIL: core_in_reset stays 1");
    end
  endtask

  // ---------------------------------------------------------------- pulses

  int      pulses;
  int      edge_free;
  int      ready_at_fall;
  int      valid_at_fall;
  realtime shortest = 1s;
  realtime longest;

  // A tile drains while the ingress takes wavelets, and rst_n falls at a random phase some
  // time into the drain.
  task automatic pulse_trial();
    realtime offset;
    realtime width;
    int      polls = 0;

    wait_core_ready();
    command(START);
    command(DRAIN);
    while (egress_valid !== 1'b1 && polls < 4000) begin
      @(posedge clk);
      polls++;
    end
    if (egress_valid !== 1'b1) begin
      $fatal(1, "FAIL: no word on the egress link after DRAIN");
    end
    repeat ($urandom_range(TILE_WORDS / 2, 0)) @(posedge clk);

    offset = $urandom_range(int'(clk_period / 1fs) - 1, 0) * 1fs;
    width = pulse_width > 0 ? pulse_width : $urandom_range(int'(clk_period / 1fs) - 1, 1) * 1fs;
    @(posedge clk);
    #(offset);

    pulses++;
    fall_exposed = offset + width < clk_period;
    edge_free += fall_exposed;
    ready_at_fall += ready_before;
    valid_at_fall += valid_before;
    shortest = width < shortest ? width : shortest;
    longest = width > longest ? width : longest;
    fall_phase = offset;
    fall_width = width;
    late_seen = 1'b0;
    window_edge = 0;
    window_open = 1'b1;
    rst_n = 1'b0;
`ifdef WGACC_NETLIST
    if (late_release && $urandom_range(1, 0) != 0) begin
      fork
        hold_release_stage();
      join_none
    end
`endif
    #(width);
    rst_n = 1'b1;

    wait (core_busy === 1'b1);
    wait (core_busy === 1'b0);
    window_open = 1'b0;
    late_pulses += late_seen;
  endtask

  // ---------------------------------------------------------------- main

  function automatic string edge_counts(link_t link);
    string text = $sformatf("%s words taken from the fall of rst_n until core_busy fell", link_name(link));
    for (int bin = 1; bin < EDGE_BINS; bin++) begin
      text = {text, $sformatf("%s edge %0d %0d", bin == 1 ? ":" : ",", bin, window_words[link][bin])};
    end
    return {text, $sformatf(", later %0d (words in all %0d)", window_words[link][EDGE_BINS], link_words[link])};
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("pulses=%d", pulse_count));
    if (test_name != "link_pulse") begin
      $fatal(1, "FAIL: unknown test %s", test_name);
    end
    #(pulse_count * 20us + 100us);
    $fatal(1, "FAIL: time limit");
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // power-up, then the tile geometry once, which no core reset changes
    repeat (8) @(posedge hclk);
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    ingress_valid = 1'b1;
    wait_core_ready();
    write_register(TILE_SIZE, TILE_GEOMETRY);
    write_register(TILE_BASE, 32'h0);

    repeat (pulse_count) begin
      pulse_trial();
    end

    $display("link pulses %0d of %0.3f to %0.3f ns (no clk edge inside %0d), ingress_ready high at the edge before the fall %0d, egress_valid %0d",
             pulses, shortest / 1ns, longest / 1ns, edge_free, ready_at_fall, valid_at_fall);
    $display(edge_counts(INGRESS));
    $display(edge_counts(EGRESS));
    $display("release synchronizer late at %0d falls, %0d of them after a pulse with no clk edge inside", late_falls,
             late_exposed);
    $display("pulses with a word taken after the first clk edge %0d", late_pulses);
    if (error_count == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
