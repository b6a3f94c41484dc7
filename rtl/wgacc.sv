// Weight-gradient accumulator top level
module wgacc
  import wgacc_pkg::*;
(
  // core clock domain
  input  logic                    clk,
  input  logic                    rst_n,

  // ingress wavelet link
  input  logic [WAVELET_BITS-1:0] ingress_data,
  input  logic [TAG_BITS-1:0]     ingress_tag,
  input  logic                    ingress_valid,
  output logic                    ingress_ready,

  // egress wavelet link
  output logic [WAVELET_BITS-1:0] egress_data,
  output logic [TAG_BITS-1:0]     egress_tag,
  output logic                    egress_valid,
  input  logic                    egress_ready,

  // fabric clock domain
  input  logic                    hclk,
  input  logic                    hresetn,

  // AHB-Lite slave
  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [2:0]              ahb_hburst,
  input  logic [3:0]              ahb_hprot,
  input  logic                    ahb_hready,
  input  logic [31:0]             ahb_hwdata,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,

  // test
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [TOP_CHAINS-1:0]   scan_in,
  output logic [TOP_CHAINS-1:0]   scan_out
);

  // core reset
  logic                          core_reset;
  logic                          core_busy;
  logic                          link_open;
  logic                          ingress_offer;
  logic                          egress_accept;
  logic                          reset_early_n;
  logic                          ingress_ready_internal;
  logic                          egress_valid_internal;

  // command slot
  logic                          command_valid;
  logic [1:0]                    command_op;
  logic [39:0]                   command_payload;
  logic                          command_take;
  logic                          command_refused;
  logic [31:0]                   core_status;

  // core control
  logic                          ingress_open;
  logic [TAG_BITS-1:0]           activation_channel;
  logic [TAG_BITS-1:0]           delta_channel;
  logic [TAG_BITS-1:0]           egress_channel;
  logic                          tile_open;
  logic                          tile_bank;
  logic [15:0]                   tile_row_base;
  logic [7:0]                    tile_rows;
  logic [1:0][7:0]               bank_rows;
  logic [1:0][7:0]               bank_groups;
  logic [1:0][GROUP_BITS-1:0]    bank_group_base;

  // ingress
  logic                          ingress_flushed;
  logic                          drop_other;
  logic                          drop_outside;
  logic                          delta_push;
  logic                          delta_bank;
  logic [ROW_BITS-1:0]           delta_offset;
  logic [15:0]                   delta_value;
  logic                          activation_take;
  logic [WAVELET_BITS-1:0]       activation_data;
  logic                          line_waiting;

  // activation loader and store
  logic                          pointer_set;
  logic [GROUP_BITS-1:0]         pointer_value;
  logic                          line_last_slot;
  logic                          line_partial;
  logic [GROUP_BITS-1:0]         load_pointer;
  logic                          line_write;
  logic [ACT_BITS-1:0]           line_data;
  logic [ACT_BITS-1:0]           store_data;

  // delta queue and sequencer
  logic                          queue_full;
  logic                          queue_empty;
  logic [1:0]                    bank_queued;
  logic                          head_valid;
  logic                          head_bank;
  logic [ROW_BITS-1:0]           head_base;
  logic [15:0]                   head_delta;
  logic                          queue_pop;
  logic                          issue_valid;
  logic                          issue_bank;
  logic [ROW_BITS-1:0]           issue_row;
  logic [GROUP_BITS-1:0]         issue_group;
  logic                          read_valid;
  logic                          read_bank;
  logic [ROW_BITS-1:0]           read_row;
  logic [15:0]                   read_delta;

  // drain and egress
  logic                          drain_start;
  logic                          drain_start_bank;
  logic                          drain_done;
  logic                          drain_valid;
  logic                          drain_bank;
  logic [ROW_BITS-1:0]           drain_row;
  logic [PARTS-1:0]              drain_select;
  logic                          buffer_valid;
  logic [31:0]                   buffer_data;
  logic                          buffer_take;

  // broadcast bus, index k is the west edge of u_part k
  logic [PARTS:0]                bus_reset;
  logic [PARTS:0]                bus_acc_valid;
  logic [PARTS:0]                bus_acc_bank;
  logic [PARTS:0][ROW_BITS-1:0]  bus_acc_row;
  logic [PARTS:0][15:0]          bus_delta;
  logic [PARTS-1:0][ACT_BITS-1:0] bus_act;
  logic [PARTS-1:0][FORWARD_BITS-1:0] bus_forward;
  logic [PARTS:0]                bus_drain_valid;
  logic [PARTS:0]                bus_drain_bank;
  logic [PARTS:0][ROW_BITS-1:0]  bus_drain_row;
  logic [PARTS:0][PARTS-1:0]     bus_drain_select;

  // drain chain, index k is the east edge of u_part k
  logic [PARTS:0]                chain_valid;
  logic [PARTS:0][31:0]          chain_data;

  // scan chains through the partitions
  logic [PARTS:0][PART_CHAINS-1:0] scan_chain;

  wgacc_reset_control u_reset_control (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .core_reset(core_reset),
    .core_busy (core_busy),
    .link_open (link_open),
    .reset_early_n(reset_early_n)
  );

  // The units see the same gate as the ports, so they take and hand over exactly what the
  // ports do. A transfer while the gate is open meets units that are not yet in reset.
  assign ingress_offer = ingress_valid && link_open;
  assign ingress_ready = ingress_ready_internal && link_open;
  assign egress_accept = egress_ready && link_open;
  assign egress_valid = egress_valid_internal && link_open;

  wgacc_control u_control (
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

  wgacc_core_control u_core_control (
    .clk               (clk),
    .core_reset        (core_reset),
    .core_busy         (core_busy),
    .command_valid     (command_valid),
    .command_op        (command_op),
    .command_payload   (command_payload),
    .command_take      (command_take),
    .command_refused   (command_refused),
    .core_status       (core_status),
    .ingress_open      (ingress_open),
    .activation_channel(activation_channel),
    .delta_channel     (delta_channel),
    .egress_channel    (egress_channel),
    .tile_open         (tile_open),
    .tile_bank         (tile_bank),
    .tile_row_base     (tile_row_base),
    .tile_rows         (tile_rows),
    .ingress_flushed   (ingress_flushed),
    .line_waiting      (line_waiting),
    .drop_other        (drop_other),
    .drop_outside      (drop_outside),
    .line_write        (line_write),
    .line_partial      (line_partial),
    .load_pointer      (load_pointer),
    .pointer_set       (pointer_set),
    .pointer_value     (pointer_value),
    .queue_empty       (queue_empty),
    .bank_queued       (bank_queued),
    .issue_valid       (issue_valid),
    .issue_bank        (issue_bank),
    .drain_start       (drain_start),
    .drain_bank        (drain_start_bank),
    .drain_done        (drain_done),
    .bank_rows         (bank_rows),
    .bank_groups       (bank_groups),
    .bank_group_base   (bank_group_base)
  );

  wgacc_ingress u_ingress (
    .clk               (clk),
    .core_reset        (core_reset),
    .ingress_data      (ingress_data),
    .ingress_tag       (ingress_tag),
    .ingress_valid     (ingress_offer),
    .ingress_ready     (ingress_ready_internal),
    .ingress_open      (ingress_open),
    .activation_channel(activation_channel),
    .delta_channel     (delta_channel),
    .tile_open         (tile_open),
    .tile_bank         (tile_bank),
    .tile_row_base     (tile_row_base),
    .tile_rows         (tile_rows),
    .queue_full        (queue_full),
    .queue_empty       (queue_empty),
    .walk_active       (issue_valid),
    .delta_push        (delta_push),
    .delta_bank        (delta_bank),
    .delta_offset      (delta_offset),
    .delta_value       (delta_value),
    .line_last_slot    (line_last_slot),
    .line_write_pending(line_write),
    .activation_take   (activation_take),
    .activation_data   (activation_data),
    .line_waiting      (line_waiting),
    .flushed           (ingress_flushed),
    .drop_other        (drop_other),
    .drop_outside      (drop_outside)
  );

  wgacc_activation_loader u_activation_loader (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .take         (activation_take),
    .take_data    (activation_data),
    .pointer_set  (pointer_set),
    .pointer_value(pointer_value),
    .last_slot    (line_last_slot),
    .partial      (line_partial),
    .load_pointer (load_pointer),
    .line_write   (line_write),
    .line_data    (line_data)
  );

  wgacc_activation_store u_activation_store (
    .clk          (clk),
    .write        (line_write),
    .write_address(load_pointer),
    .write_data   (line_data),
    .read         (issue_valid),
    .read_address (issue_group),
    .read_data    (store_data)
  );

  wgacc_delta_queue u_delta_queue (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .push       (delta_push),
    .push_bank  (delta_bank),
    .push_offset(delta_offset),
    .push_delta (delta_value),
    .bank_groups(bank_groups),
    .pop        (queue_pop),
    .head_valid (head_valid),
    .head_bank  (head_bank),
    .head_base  (head_base),
    .head_delta (head_delta),
    .full       (queue_full),
    .empty      (queue_empty),
    .bank_queued(bank_queued)
  );

  wgacc_sequencer u_sequencer (
    .clk            (clk),
    .core_reset     (core_reset),
    .head_valid     (head_valid),
    .head_bank      (head_bank),
    .head_base      (head_base),
    .head_delta     (head_delta),
    .pop            (queue_pop),
    .bank_groups    (bank_groups),
    .bank_group_base(bank_group_base),
    .issue_valid    (issue_valid),
    .issue_bank     (issue_bank),
    .issue_row      (issue_row),
    .issue_group    (issue_group),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_row       (read_row),
    .read_delta     (read_delta)
  );

  wgacc_drain_scheduler u_drain_scheduler (
    .clk          (clk),
    .core_reset   (core_reset),
    .start        (drain_start),
    .start_bank   (drain_start_bank),
    .bank_rows    (bank_rows),
    .bank_groups  (bank_groups),
    .done         (drain_done),
    .credit_return(buffer_take),
    .drain_valid  (drain_valid),
    .drain_bank   (drain_bank),
    .drain_row    (drain_row),
    .drain_select (drain_select)
  );

  wgacc_bus_launch u_bus_launch (
    .clk             (clk),
    .core_reset      (core_reset),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_row        (read_row),
    .read_delta      (read_delta),
    .store_data      (store_data),
    .drain_valid     (drain_valid),
    .drain_bank      (drain_bank),
    .drain_row       (drain_row),
    .drain_select    (drain_select),
    .bus_reset       (bus_reset[0]),
    .bus_acc_valid   (bus_acc_valid[0]),
    .bus_acc_bank    (bus_acc_bank[0]),
    .bus_acc_row     (bus_acc_row[0]),
    .bus_delta       (bus_delta[0]),
    .bus_act         (bus_act[0]),
    .bus_drain_valid (bus_drain_valid[0]),
    .bus_drain_bank  (bus_drain_bank[0]),
    .bus_drain_row   (bus_drain_row[0]),
    .bus_drain_select(bus_drain_select[0])
  );

  // partitions, west to east
  // Every partition reads its own slice from the low 64 bits, so the forwarded lines are padded at the top.
  for (genvar k = 1; k < PARTS; k++) begin : g_act
    assign bus_act[k] = {{SLICE_BITS{1'b0}}, bus_forward[k-1]};
  end

  assign scan_chain[0] = scan_in[PART_CHAINS-1:0];
  assign chain_valid[PARTS] = 1'b0;
  assign chain_data[PARTS] = '0;

  wgacc_part u_part0 (
    .clk                 (clk),
    .scan_en             (scan_en),
    .scan_in             (scan_chain[0]),
    .scan_out            (scan_chain[1]),
    .bus_in_reset        (bus_reset[0]),
    .bus_in_acc_valid    (bus_acc_valid[0]),
    .bus_in_acc_bank     (bus_acc_bank[0]),
    .bus_in_acc_row      (bus_acc_row[0]),
    .bus_in_delta        (bus_delta[0]),
    .bus_in_act          (bus_act[0]),
    .bus_in_drain_valid  (bus_drain_valid[0]),
    .bus_in_drain_bank   (bus_drain_bank[0]),
    .bus_in_drain_row    (bus_drain_row[0]),
    .bus_in_drain_select (bus_drain_select[0]),
    .bus_out_reset       (bus_reset[1]),
    .bus_out_acc_valid   (bus_acc_valid[1]),
    .bus_out_acc_bank    (bus_acc_bank[1]),
    .bus_out_acc_row     (bus_acc_row[1]),
    .bus_out_delta       (bus_delta[1]),
    .bus_out_act         (bus_forward[0]),
    .bus_out_drain_valid (bus_drain_valid[1]),
    .bus_out_drain_bank  (bus_drain_bank[1]),
    .bus_out_drain_row   (bus_drain_row[1]),
    .bus_out_drain_select(bus_drain_select[1]),
    .drain_in_valid      (chain_valid[1]),
    .drain_in_data       (chain_data[1]),
    .drain_out_valid     (chain_valid[0]),
    .drain_out_data      (chain_data[0])
  );

  wgacc_part u_part1 (
    .clk                 (clk),
    .scan_en             (scan_en),
    .scan_in             (scan_chain[1]),
    .scan_out            (scan_chain[2]),
    .bus_in_reset        (bus_reset[1]),
    .bus_in_acc_valid    (bus_acc_valid[1]),
    .bus_in_acc_bank     (bus_acc_bank[1]),
    .bus_in_acc_row      (bus_acc_row[1]),
    .bus_in_delta        (bus_delta[1]),
    .bus_in_act          (bus_act[1]),
    .bus_in_drain_valid  (bus_drain_valid[1]),
    .bus_in_drain_bank   (bus_drain_bank[1]),
    .bus_in_drain_row    (bus_drain_row[1]),
    .bus_in_drain_select (bus_drain_select[1]),
    .bus_out_reset       (bus_reset[2]),
    .bus_out_acc_valid   (bus_acc_valid[2]),
    .bus_out_acc_bank    (bus_acc_bank[2]),
    .bus_out_acc_row     (bus_acc_row[2]),
    .bus_out_delta       (bus_delta[2]),
    .bus_out_act         (bus_forward[1]),
    .bus_out_drain_valid (bus_drain_valid[2]),
    .bus_out_drain_bank  (bus_drain_bank[2]),
    .bus_out_drain_row   (bus_drain_row[2]),
    .bus_out_drain_select(bus_drain_select[2]),
    .drain_in_valid      (chain_valid[2]),
    .drain_in_data       (chain_data[2]),
    .drain_out_valid     (chain_valid[1]),
    .drain_out_data      (chain_data[1])
  );

  wgacc_part u_part2 (
    .clk                 (clk),
    .scan_en             (scan_en),
    .scan_in             (scan_chain[2]),
    .scan_out            (scan_chain[3]),
    .bus_in_reset        (bus_reset[2]),
    .bus_in_acc_valid    (bus_acc_valid[2]),
    .bus_in_acc_bank     (bus_acc_bank[2]),
    .bus_in_acc_row      (bus_acc_row[2]),
    .bus_in_delta        (bus_delta[2]),
    .bus_in_act          (bus_act[2]),
    .bus_in_drain_valid  (bus_drain_valid[2]),
    .bus_in_drain_bank   (bus_drain_bank[2]),
    .bus_in_drain_row    (bus_drain_row[2]),
    .bus_in_drain_select (bus_drain_select[2]),
    .bus_out_reset       (bus_reset[3]),
    .bus_out_acc_valid   (bus_acc_valid[3]),
    .bus_out_acc_bank    (bus_acc_bank[3]),
    .bus_out_acc_row     (bus_acc_row[3]),
    .bus_out_delta       (bus_delta[3]),
    .bus_out_act         (bus_forward[2]),
    .bus_out_drain_valid (bus_drain_valid[3]),
    .bus_out_drain_bank  (bus_drain_bank[3]),
    .bus_out_drain_row   (bus_drain_row[3]),
    .bus_out_drain_select(bus_drain_select[3]),
    .drain_in_valid      (chain_valid[3]),
    .drain_in_data       (chain_data[3]),
    .drain_out_valid     (chain_valid[2]),
    .drain_out_data      (chain_data[2])
  );

  // The east edge of u_part3 drives nothing.
  wgacc_part u_part3 (
    .clk                 (clk),
    .scan_en             (scan_en),
    .scan_in             (scan_chain[3]),
    .scan_out            (scan_chain[4]),
    .bus_in_reset        (bus_reset[3]),
    .bus_in_acc_valid    (bus_acc_valid[3]),
    .bus_in_acc_bank     (bus_acc_bank[3]),
    .bus_in_acc_row      (bus_acc_row[3]),
    .bus_in_delta        (bus_delta[3]),
    .bus_in_act          (bus_act[3]),
    .bus_in_drain_valid  (bus_drain_valid[3]),
    .bus_in_drain_bank   (bus_drain_bank[3]),
    .bus_in_drain_row    (bus_drain_row[3]),
    .bus_in_drain_select (bus_drain_select[3]),
    .bus_out_reset       (bus_reset[4]),
    .bus_out_acc_valid   (bus_acc_valid[4]),
    .bus_out_acc_bank    (bus_acc_bank[4]),
    .bus_out_acc_row     (bus_acc_row[4]),
    .bus_out_delta       (bus_delta[4]),
    .bus_out_act         (bus_forward[3]),
    .bus_out_drain_valid (bus_drain_valid[4]),
    .bus_out_drain_bank  (bus_drain_bank[4]),
    .bus_out_drain_row   (bus_drain_row[4]),
    .bus_out_drain_select(bus_drain_select[4]),
    .drain_in_valid      (chain_valid[4]),
    .drain_in_data       (chain_data[4]),
    .drain_out_valid     (chain_valid[3]),
    .drain_out_data      (chain_data[3])
  );

  assign scan_out = {1'b0, scan_chain[PARTS]};

  // egress
  wgacc_egress_buffer u_egress_buffer (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .chain_valid(chain_valid[0]),
    .chain_data (chain_data[0]),
    .out_valid  (buffer_valid),
    .out_data   (buffer_data),
    .out_take   (buffer_take)
  );

  wgacc_egress_register u_egress_register (
    .clk           (clk),
    .core_reset    (core_reset),
    .in_valid      (buffer_valid),
    .in_data       (buffer_data),
    .in_take       (buffer_take),
    .egress_channel(egress_channel),
    .egress_data   (egress_data),
    .egress_tag    (egress_tag),
    .egress_valid  (egress_valid_internal),
    .egress_ready  (egress_accept)
  );

  // Checks start after a reset of at least eight cycles, because a simulation may start in any
  // state, and the first cycles of such a start can look like a short reset.
  logic [3:0] reset_cycles = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  // pipeline rules
  // The store is written only while no delta ahead of the line is queued or walking.
  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset && line_write) begin
      assert (queue_empty && !issue_valid);
    end
  end

  // A bank row is updated at most once in any three cycles.
  always_ff @(posedge clk) begin
    if (checks_armed && !core_reset && issue_valid && read_valid && issue_bank == read_bank) begin
      assert (issue_row != read_row);
    end
    if (checks_armed && !core_reset && issue_valid && bus_acc_valid[0] && issue_bank == bus_acc_bank[0]) begin
      assert (issue_row != bus_acc_row[0]);
    end
  end

endmodule
