// Control unit: AHB-Lite registers on hclk and their crossings to the core clock.
// Commands leave through a one-entry slot with a four-phase handshake, and CORE_STATUS
// reads fetch a snapshot through a second handshake. The core's busy flag comes back
// through a synchronizer and holds the hclk side in reset until the core is ready.
module wgacc_control (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // core clock domain
  input  logic        clk,
  input  logic        reset_early_n,
  input  logic        core_reset,
  input  logic        core_busy,
  output logic        command_valid,
  output logic [1:0]  command_op,
  output logic [39:0] command_payload,
  input  logic        command_take,
  input  logic        command_refused,
  input  logic [31:0] core_status
);

  logic        core_busy_flag_sync;
  logic        reset_pin_sync;
  logic [1:0]  reset_pin_history;
  logic        core_busy_sync;
  logic        command_load;
  logic        command_capture;
  logic [1:0]  command_load_op;
  logic [39:0] command_load_payload;
  logic        command_busy;
  logic        command_done;
  logic        command_done_refused;
  logic        status_start;
  logic        status_idle;
  logic        status_done;
  logic [31:0] status_snapshot;

  wgacc_sync u_core_busy_sync (
    .clk     (hclk),
    .async_in(core_busy),
    .sync_out(core_busy_flag_sync)
  );

  // The core's own reset starts three clk edges after rst_n falls, so the reset synchronizer's
  // output, which falls with rst_n, is also taken straight to hclk. Two more flops hold it for
  // the time the core's busy flag needs to follow.
  wgacc_sync u_reset_pin_sync (
    .clk     (hclk),
    .async_in(reset_early_n),
    .sync_out(reset_pin_sync)
  );

  always_ff @(posedge hclk) begin
    reset_pin_history <= {reset_pin_history[0], reset_pin_sync};
  end

  assign core_busy_sync = core_busy_flag_sync || !reset_pin_sync || reset_pin_history != 2'b11;

  wgacc_ahb_slave u_ahb_slave (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hready          (ahb_hready),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .core_busy_sync      (core_busy_sync),
    .command_load        (command_load),
    .command_capture     (command_capture),
    .command_load_op     (command_load_op),
    .command_load_payload(command_load_payload),
    .command_busy        (command_busy),
    .command_done        (command_done),
    .command_done_refused(command_done_refused),
    .status_start        (status_start),
    .status_idle         (status_idle),
    .status_done         (status_done),
    .status_snapshot     (status_snapshot)
  );

  wgacc_command_crossing u_command_crossing (
    .hclk           (hclk),
    .cancel         (core_busy_sync),
    .load           (command_load),
    .capture        (command_capture),
    .load_op        (command_load_op),
    .load_payload   (command_load_payload),
    .busy           (command_busy),
    .done           (command_done),
    .done_refused   (command_done_refused),
    .clk            (clk),
    .core_reset     (core_reset),
    .core_busy      (core_busy),
    .command_valid  (command_valid),
    .command_op     (command_op),
    .command_payload(command_payload),
    .command_take   (command_take),
    .command_refused(command_refused)
  );

  wgacc_status_crossing u_status_crossing (
    .hclk       (hclk),
    .cancel     (core_busy_sync),
    .start      (status_start),
    .idle       (status_idle),
    .done       (status_done),
    .snapshot   (status_snapshot),
    .clk        (clk),
    .core_reset (core_reset),
    .core_busy  (core_busy),
    .core_status(core_status)
  );

endmodule
