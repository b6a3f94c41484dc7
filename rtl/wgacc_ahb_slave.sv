// AHB-Lite slave and registers on hclk.
// A transfer is decoded in its address phase, where the response is decided, and a write
// takes hwdata at the end of its data phase. Command writes fill the command slot, and a
// CORE_STATUS read waits for a snapshot from the core. After a core reset the CHANNELS
// register is sent to the core before core_in_reset falls.
module wgacc_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // core reset, synchronized to hclk
  input  logic        core_busy_sync,

  // command slot
  output logic        command_load,
  output logic        command_capture,
  output logic [1:0]  command_load_op,
  output logic [39:0] command_load_payload,
  input  logic        command_busy,
  input  logic        command_done,
  input  logic        command_done_refused,

  // core status snapshot
  output logic        status_start,
  input  logic        status_idle,
  input  logic        status_done,
  input  logic [31:0] status_snapshot
);

  // register map, haddr[4:2]
  localparam logic [2:0] ID_INDEX = 3'd0;
  localparam logic [2:0] CHANNELS_INDEX = 3'd1;
  localparam logic [2:0] TILE_SIZE_INDEX = 3'd2;
  localparam logic [2:0] TILE_BASE_INDEX = 3'd3;
  localparam logic [2:0] LOAD_POINTER_INDEX = 3'd4;
  localparam logic [2:0] COMMAND_INDEX = 3'd5;
  localparam logic [2:0] STATUS_INDEX = 3'd6;
  localparam logic [2:0] CORE_STATUS_INDEX = 3'd7;

  localparam logic [31:0] ID_VALUE = 32'h5747_4143;
  localparam logic [4:0] ACTIVATION_RESET = 5'd0;
  localparam logic [4:0] DELTA_RESET = 5'd1;
  localparam logic [4:0] EGRESS_RESET = 5'd2;
  localparam logic [15:0] TILE_SIZE_RESET = 16'h0101;

  // command codes, COMMAND[1:0] and command_op
  localparam logic [1:0] START_CODE = 2'd1;
  localparam logic [1:0] DRAIN_CODE = 2'd2;
  localparam logic [1:0] CHANNELS_OP = 2'd0;
  localparam logic [1:0] LOAD_POINTER_OP = 2'd1;
  localparam logic [1:0] START_OP = 2'd2;
  localparam logic [1:0] DRAIN_OP = 2'd3;

  logic        transfer;
  logic        mapped;
  logic [2:0]  index;
  logic        command_address;
  logic        status_address;
  logic        slot_full;
  logic        transfer_error;
  logic        core_in_reset;

  logic        write_phase;
  logic        read_phase;
  logic [2:0]  phase_index;
  logic        error_first;
  logic        error_second;
  logic        status_wait;
  logic        status_issued;
  logic [31:0] status_data;

  logic [4:0]  activation_channel;
  logic [4:0]  delta_channel;
  logic [4:0]  egress_channel;
  logic [20:0] channels;
  logic [20:0] written_channels;
  logic [15:0] tile_size;
  logic [23:0] tile_base;
  logic        geometry_error;
  logic        command_refused;

  logic        reload_pending;
  logic        reload_sent;
  logic        reload_ready;
  logic        reload_load;

  logic        write_end;
  logic        write_active;
  logic        start_write;
  logic        drain_write;
  logic        command_write;
  logic        write_load;
  logic        geometry_bad;
  logic [7:0]  rows;
  logic [7:0]  groups;
  logic [15:0] row_base;
  logic [7:0]  group_base;
  logic [15:0] area;

  // address phase
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign mapped = ahb_haddr[11:5] == '0;
  assign index = ahb_haddr[4:2];
  assign command_address = mapped && (index == CHANNELS_INDEX || index == LOAD_POINTER_INDEX
                                      || index == COMMAND_INDEX);
  assign status_address = mapped && index == CORE_STATUS_INDEX;

  // A command write in its data phase counts as a full slot, so a command written right
  // behind it gets ERROR although the slot only fills at this edge.
  assign slot_full = command_busy || command_load;

  assign transfer_error = ahb_hsize != 3'd2
                          || (ahb_hwrite && command_address && (core_in_reset || slot_full))
                          || (!ahb_hwrite && status_address && core_in_reset);

  // data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
      read_phase <= 1'b0;
      phase_index <= '0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      if (ahb_hready) begin
        write_phase <= transfer && ahb_hwrite && !transfer_error && mapped;
        read_phase <= transfer && !ahb_hwrite && !transfer_error && mapped;
      end
      if (transfer) begin
        phase_index <= index;
      end
      error_first <= (transfer && transfer_error) || (status_wait && core_in_reset);
      error_second <= error_first;
    end
  end

  // core status wait
  assign status_start = hresetn && status_idle
                        && ((transfer && !ahb_hwrite && status_address && !transfer_error)
                            || (status_wait && !status_issued && !core_in_reset));

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_wait <= 1'b0;
      status_issued <= 1'b0;
      status_data <= '0;
    end else if (transfer && !ahb_hwrite && status_address && !transfer_error) begin
      status_wait <= 1'b1;
      status_issued <= status_idle;
    end else if (status_wait && core_in_reset) begin
      status_wait <= 1'b0;
      status_issued <= 1'b0;
    end else if (status_wait && status_issued && status_done) begin
      status_wait <= 1'b0;
      status_issued <= 1'b0;
      status_data <= status_snapshot;
    end else if (status_start) begin
      status_issued <= 1'b1;
    end
  end

  assign ahb_hreadyout = !error_first && !status_wait;
  assign ahb_hresp = error_first || error_second;

  // writes
  assign channels = {egress_channel, 3'b0, delta_channel, 3'b0, activation_channel};
  assign written_channels = {ahb_hwdata[20:16], 3'b0, ahb_hwdata[12:8], 3'b0, ahb_hwdata[4:0]};

  assign write_end = write_phase && ahb_hready;
  assign write_active = hresetn && write_end;
  assign start_write = write_active && phase_index == COMMAND_INDEX && ahb_hwdata[1:0] == START_CODE;
  assign drain_write = write_active && phase_index == COMMAND_INDEX && ahb_hwdata[1:0] == DRAIN_CODE;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      activation_channel <= ACTIVATION_RESET;
      delta_channel <= DELTA_RESET;
      egress_channel <= EGRESS_RESET;
      tile_size <= TILE_SIZE_RESET;
      tile_base <= '0;
    end else if (write_active) begin
      case (phase_index)
        CHANNELS_INDEX: begin
          activation_channel <= ahb_hwdata[4:0];
          delta_channel <= ahb_hwdata[12:8];
          egress_channel <= ahb_hwdata[20:16];
        end
        TILE_SIZE_INDEX: tile_size <= ahb_hwdata[15:0];
        TILE_BASE_INDEX: tile_base <= ahb_hwdata[23:0];
        default: ;
      endcase
    end
  end

  // geometry check of START
  assign rows = tile_size[7:0];
  assign groups = tile_size[15:8];
  assign row_base = tile_base[15:0];
  assign group_base = tile_base[23:16];
  assign area = rows * groups;

  assign geometry_bad = rows == '0
                        || groups == '0
                        || area > 16'd128
                        || {1'b0, group_base} + {1'b0, groups} > 9'd256
                        || {1'b0, row_base} + {9'b0, rows} > 17'd65536;

  // status flags
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      geometry_error <= 1'b0;
    end else if (start_write && geometry_bad) begin
      geometry_error <= 1'b1;
    end else if (write_active && phase_index == STATUS_INDEX && ahb_hwdata[2]) begin
      geometry_error <= 1'b0;
    end
  end

  // A refusal that arrives with a W1C write of the same bit is kept.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      command_refused <= 1'b0;
    end else if (command_done && command_done_refused) begin
      command_refused <= 1'b1;
    end else if (write_active && phase_index == STATUS_INDEX && ahb_hwdata[3]) begin
      command_refused <= 1'b0;
    end
  end

  // channel reload after a core reset
  // The reload state ignores hresetn, so a fabric reset during the reload cannot leave the
  // core unconfigured. The load waits for hresetn to end and then sends the reset value.
  assign reload_ready = !core_busy_sync && reload_pending && !reload_sent && !command_busy;
  assign reload_load = hresetn && reload_ready;

  always_ff @(posedge hclk) begin
    if (core_busy_sync) begin
      reload_pending <= 1'b1;
      reload_sent <= 1'b0;
    end else if (reload_load) begin
      reload_sent <= 1'b1;
    end else if (reload_sent && !command_busy) begin
      reload_pending <= 1'b0;
      reload_sent <= 1'b0;
    end
  end

  assign core_in_reset = core_busy_sync || reload_pending;

  // slot load
  // A write that meets the core reset in its data phase is dropped here. Its acknowledge may
  // already have been cleared by the reset while the core side still sees the old request,
  // and the operands must not change under it.
  assign command_write = write_end && !core_busy_sync
                         && (phase_index == CHANNELS_INDEX || phase_index == LOAD_POINTER_INDEX
                             || (phase_index == COMMAND_INDEX && ahb_hwdata[1:0] == DRAIN_CODE)
                             || (phase_index == COMMAND_INDEX && ahb_hwdata[1:0] == START_CODE && !geometry_bad));
  assign write_load = hresetn && command_write;
  assign command_load = reload_load || write_load;

  // hresetn may fall at any phase of hclk, so it reaches the request alone. The operands are
  // taken on the same condition without it, and the slot is loaded whole or not at all.
  assign command_capture = reload_ready || command_write;

  always_comb begin
    command_load_op = CHANNELS_OP;
    command_load_payload = '0;
    if (reload_ready) begin
      command_load_payload[20:0] = channels;
    end else if (phase_index == CHANNELS_INDEX) begin
      command_load_payload[20:0] = written_channels;
    end else if (phase_index == LOAD_POINTER_INDEX) begin
      command_load_op = LOAD_POINTER_OP;
      command_load_payload[7:0] = ahb_hwdata[7:0];
    end else if (ahb_hwdata[1:0] == START_CODE) begin
      command_load_op = START_OP;
      command_load_payload = {tile_base, tile_size};
    end else begin
      command_load_op = DRAIN_OP;
    end
  end

  // read data
  always_comb begin
    ahb_hrdata = '0;
    if (read_phase) begin
      case (phase_index)
        ID_INDEX: ahb_hrdata = ID_VALUE;
        CHANNELS_INDEX: ahb_hrdata[20:0] = channels;
        TILE_SIZE_INDEX: ahb_hrdata[15:0] = tile_size;
        TILE_BASE_INDEX: ahb_hrdata[23:0] = tile_base;
        STATUS_INDEX: ahb_hrdata[3:0] = {command_refused, geometry_error, core_in_reset,
                                         command_busy && !core_in_reset};
        CORE_STATUS_INDEX: ahb_hrdata = status_data;
        default: ;
      endcase
    end
  end

endmodule
