// Snapshot of the core status for the hclk side.
// A request crosses to the core, which copies core_status into a snapshot register and
// raises its acknowledge. The hclk side takes the snapshot as held data once it sees the
// acknowledge, drops the request and is idle again when the acknowledge has fallen.
module wgacc_status_crossing (
  // hclk side
  input  logic        hclk,
  input  logic        cancel,
  input  logic        start,
  output logic        idle,
  output logic        done,
  output logic [31:0] snapshot,

  // clk side
  input  logic        clk,
  input  logic        core_reset,
  input  logic        core_busy,
  input  logic [31:0] core_status
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic capture;

  // request
  always_ff @(posedge hclk) begin
    if (cancel) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  wgacc_sync u_acknowledge_sync (
    .clk     (hclk),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  assign idle = !request && !acknowledge_sync;
  assign done = request && acknowledge_sync;

  // core side
  wgacc_sync u_request_sync (
    .clk     (clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  assign capture = request_sync && !acknowledge && !core_busy;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // The snapshot has no reset, so it stays stable while a core reset clears the
  // acknowledge under an hclk side that may still be taking it.
  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot <= core_status;
    end
  end

endmodule
