// Command slot and its four-phase handshake to the core clock.
// The hclk side holds the request and its operands until the core's acknowledge comes
// back, and the slot is free again once the acknowledge has fallen. The core side takes
// the operands as held data under the synchronized request. Only the core reset and its
// hclk copy (cancel) clear the handshake, never the fabric reset.
module wgacc_command_crossing (
  // hclk side
  input  logic        hclk,
  input  logic        cancel,
  input  logic        load,
  input  logic        capture,
  input  logic [1:0]  load_op,
  input  logic [39:0] load_payload,
  output logic        busy,
  output logic        done,
  output logic        done_refused,

  // clk side
  input  logic        clk,
  input  logic        core_reset,
  input  logic        core_busy,
  output logic        command_valid,
  output logic [1:0]  command_op,
  output logic [39:0] command_payload,
  input  logic        command_take,
  input  logic        command_refused
);

  logic        request;
  logic [1:0]  held_op;
  logic [39:0] held_payload;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        request_sync;
  logic        refused;

  // slot
  always_ff @(posedge hclk) begin
    if (cancel) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // The operands have no reset, so a cancel cannot change them under a request that the
  // core side still sees. They are taken whenever the slot is free and a load is decided
  // without hresetn, so a request never meets operands of an older command.
  always_ff @(posedge hclk) begin
    if (capture && !busy) begin
      held_op <= load_op;
      held_payload <= load_payload;
    end
  end

  wgacc_sync u_acknowledge_sync (
    .clk     (hclk),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  assign busy = request || acknowledge_sync;
  assign done = request && acknowledge_sync;
  assign done_refused = refused;

  // core side
  wgacc_sync u_request_sync (
    .clk     (clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
      refused <= 1'b0;
    end else if (command_take) begin
      acknowledge <= 1'b1;
      refused <= command_refused;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Valid is also held low through the bank clear, so a request that the reset
  // cancelled on the hclk side can never be taken late.
  assign command_valid = request_sync && !acknowledge && !core_busy;
  assign command_op = held_op;
  assign command_payload = held_payload;

endmodule
