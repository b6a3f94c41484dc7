--- a/rtl/wgacc.sv
+++ b/rtl/wgacc.sv
@@ -118,6 +118,8 @@
   logic                          drain_start;
   logic                          drain_start_bank;
   logic                          drain_done;
+  logic [4:0]                    free_credits;
+  logic                          drained_toggle;
   logic                          drain_valid;
   logic                          drain_bank;
   logic [ROW_BITS-1:0]           drain_row;
@@ -187,7 +189,8 @@
     .command_payload(command_payload),
     .command_take   (command_take),
     .command_refused(command_refused),
-    .core_status    (core_status)
+    .core_status    (core_status),
+    .drained_toggle (drained_toggle)
   );
 
   wgacc_core_control u_core_control (
@@ -332,6 +335,7 @@
     .bank_rows    (bank_rows),
     .bank_groups  (bank_groups),
     .done         (drain_done),
+    .free_credits (free_credits),
     .credit_return(buffer_take),
     .drain_valid  (drain_valid),
     .drain_bank   (drain_bank),
@@ -525,6 +529,18 @@
     .egress_ready  (egress_accept)
   );
 
+  wgacc_drain_monitor u_drain_monitor (
+    .clk           (clk),
+    .core_reset    (core_reset),
+    .core_busy     (core_busy),
+    .drain_done    (drain_done),
+    .free_credits  (free_credits),
+    .word_move     (buffer_take),
+    .egress_valid  (egress_valid_internal),
+    .egress_ready  (egress_accept),
+    .drained_toggle(drained_toggle)
+  );
+
   // Checks start after a reset of at least eight cycles, because a simulation may start in any
   // state, and the first cycles of such a start can look like a short reset.
   logic [3:0] reset_cycles = '0;
--- a/rtl/wgacc_ahb_slave.sv
+++ b/rtl/wgacc_ahb_slave.sv
@@ -35,7 +35,10 @@
   output logic        status_start,
   input  logic        status_idle,
   input  logic        status_done,
-  input  logic [31:0] status_snapshot
+  input  logic [31:0] status_snapshot,
+
+  // tile drained event
+  input  logic        drained_set
 );
 
   // register map, haddr[4:2]
@@ -89,6 +92,7 @@
   logic [23:0] tile_base;
   logic        geometry_error;
   logic        command_refused;
+  logic        tile_drained;
 
   logic        reload_pending;
   logic        reload_sent;
@@ -238,6 +242,17 @@
     end
   end
 
+  // A tile that drains in the cycle of a W1C write of the same bit is kept.
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      tile_drained <= 1'b0;
+    end else if (drained_set) begin
+      tile_drained <= 1'b1;
+    end else if (write_active && phase_index == STATUS_INDEX && ahb_hwdata[4]) begin
+      tile_drained <= 1'b0;
+    end
+  end
+
   // channel reload after a core reset
   // The reload state ignores hresetn, so a fabric reset during the reload cannot leave the
   // core unconfigured. The load waits for hresetn to end and then sends the reset value.
@@ -300,7 +315,7 @@
         CHANNELS_INDEX: ahb_hrdata[20:0] = channels;
         TILE_SIZE_INDEX: ahb_hrdata[15:0] = tile_size;
         TILE_BASE_INDEX: ahb_hrdata[23:0] = tile_base;
-        STATUS_INDEX: ahb_hrdata[3:0] = {command_refused, geometry_error, core_in_reset,
+        STATUS_INDEX: ahb_hrdata[4:0] = {tile_drained, command_refused, geometry_error, core_in_reset,
                                          command_busy && !core_in_reset};
         CORE_STATUS_INDEX: ahb_hrdata = status_data;
         default: ;
--- a/rtl/wgacc_control.sv
+++ b/rtl/wgacc_control.sv
@@ -30,7 +30,8 @@
   output logic [39:0] command_payload,
   input  logic        command_take,
   input  logic        command_refused,
-  input  logic [31:0] core_status
+  input  logic [31:0] core_status,
+  input  logic        drained_toggle
 );
 
   logic        core_busy_flag_sync;
@@ -48,6 +49,9 @@
   logic        status_idle;
   logic        status_done;
   logic [31:0] status_snapshot;
+  logic        drained_toggle_sync;
+  logic        drained_toggle_seen;
+  logic        drained_set;
 
   wgacc_sync u_core_busy_sync (
     .clk     (hclk),
@@ -70,6 +74,21 @@
 
   assign core_busy_sync = core_busy_flag_sync || !reset_pin_sync || reset_pin_history != 2'b11;
 
+  // tile drained events
+  // The toggle returns to 0 in the bank clear after a core reset, while core_busy_sync is high,
+  // so that change never counts as an event.
+  wgacc_sync u_drained_sync (
+    .clk     (hclk),
+    .async_in(drained_toggle),
+    .sync_out(drained_toggle_sync)
+  );
+
+  always_ff @(posedge hclk) begin
+    drained_toggle_seen <= drained_toggle_sync;
+  end
+
+  assign drained_set = drained_toggle_sync != drained_toggle_seen && !core_busy_sync;
+
   wgacc_ahb_slave u_ahb_slave (
     .hclk                (hclk),
     .hresetn             (hresetn),
@@ -94,7 +113,8 @@
     .status_start        (status_start),
     .status_idle         (status_idle),
     .status_done         (status_done),
-    .status_snapshot     (status_snapshot)
+    .status_snapshot     (status_snapshot),
+    .drained_set         (drained_set)
   );
 
   wgacc_command_crossing u_command_crossing (
--- a/rtl/wgacc_drain_monitor.sv
+++ b/rtl/wgacc_drain_monitor.sv
@@ -0,0 +1,126 @@
+// Drain monitor: finds the end of each drained tile on the egress link
+//
+// When the drain scheduler finishes a tile, its credits in use are the words of that tile and of
+// earlier ones that have not yet moved from the egress buffer into the egress register. A slot takes
+// that count, and every slot counts every move down, so the move that meets a count of 1 brings the
+// tile's last word into the register. Its handshake on the link ends the tile, and the end crosses
+// to hclk as a toggle behind a four-stage delay that the internal core reset clears.
+module wgacc_drain_monitor (
+  input  logic       clk,
+  input  logic       core_reset,
+  input  logic       core_busy,
+
+  // drain scheduler and egress buffer
+  input  logic       drain_done,
+  input  logic [4:0] free_credits,
+  input  logic       word_move,
+
+  // egress register
+  input  logic       egress_valid,
+  input  logic       egress_ready,
+
+  // to hclk
+  output logic       drained_toggle
+);
+
+  localparam logic [4:0] BUFFER_WORDS = 5'd24;
+
+  logic       first_valid;
+  logic [4:0] first_count;
+  logic       second_valid;
+  logic [4:0] second_count;
+  logic [4:0] load_count;
+  logic       last_moved;
+  logic       last_held;
+  logic       last_accepted;
+  logic [3:0] delay;
+
+  // A drain ends only after its last row is launched and before the next tile's first, so the
+  // words in flight after the done edge are this tile's and earlier ones', less that edge's move.
+  assign load_count = BUFFER_WORDS - free_credits - {4'd0, word_move};
+  assign last_moved = first_valid && word_move && first_count == 5'd1;
+
+  // slots, oldest first
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      first_valid <= 1'b0;
+      second_valid <= 1'b0;
+    end else if (last_moved) begin
+      first_valid <= second_valid || drain_done;
+      second_valid <= second_valid && drain_done;
+    end else if (drain_done) begin
+      first_valid <= 1'b1;
+      second_valid <= first_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (last_moved) begin
+      first_count <= second_valid ? second_count - {4'd0, word_move} : load_count;
+      second_count <= load_count;
+    end else begin
+      first_count <= first_valid ? first_count - {4'd0, word_move} : load_count;
+      second_count <= second_valid ? second_count - {4'd0, word_move} : load_count;
+    end
+  end
+
+  // the tile's last word in the egress register
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      last_held <= 1'b0;
+    end else if (last_moved) begin
+      last_held <= 1'b1;
+    end else if (last_accepted) begin
+      last_held <= 1'b0;
+    end
+  end
+
+  assign last_accepted = last_held && egress_valid && egress_ready;
+
+  // After rst_n falls the egress register can still hand over words that the link no longer
+  // offers, until the internal reset rises three edges later. Their events wait in the delay and
+  // are cleared with it.
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      delay <= '0;
+    end else begin
+      delay <= {delay[2:0], last_accepted};
+    end
+  end
+
+  // The toggle holds through the internal reset and returns to 0 in the bank clear after it, when
+  // the hclk side has long seen the core-in-reset flag. Cleared with the reset itself, it would
+  // change on the edge that sets the flag and could reach hclk first after a short rst_n pulse.
+  always_ff @(posedge clk) begin
+    if (core_busy && !core_reset) begin
+      drained_toggle <= 1'b0;
+    end else if (!core_reset) begin
+      drained_toggle <= drained_toggle ^ delay[3];
+    end
+  end
+
+  // Checks start after a reset of at least eight cycles, because a simulation may start in any
+  // state, and the first cycles of such a start can look like a short reset.
+  logic [3:0] reset_cycles = '0;
+  logic       checks_armed = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!core_reset) begin
+      reset_cycles <= '0;
+    end else if (reset_cycles != 4'd8) begin
+      reset_cycles <= reset_cycles + 4'd1;
+    end
+    if (reset_cycles == 4'd8) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
+  // a drain ends with words still in flight, and never a third before the first has left
+  always_ff @(posedge clk) begin
+    if (checks_armed && !core_reset && drain_done) begin
+      assert (load_count != 5'd0);
+      assert (!(second_valid && !last_moved));
+    end
+  end
+
+endmodule
--- a/rtl/wgacc_drain_scheduler.sv
+++ b/rtl/wgacc_drain_scheduler.sv
@@ -16,6 +16,7 @@
   input  logic [1:0][7:0]     bank_rows,
   input  logic [1:0][7:0]     bank_groups,
   output logic                done,
+  output logic [4:0]          free_credits,
 
   // egress buffer credits
   input  logic                credit_return,
@@ -116,6 +117,8 @@
   end
 
   // credits
+  assign free_credits = 5'(credits);
+
   always_ff @(posedge clk) begin
     if (core_reset) begin
       credits <= CREDIT_BITS'(BUFFER_WORDS);
