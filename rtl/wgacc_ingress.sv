// Ingress: skid register, classify stage and drop rules
//
// Wavelets are taken into a 2-entry skid register and move strictly in order into the classify
// register, which keeps activations and in-tile deltas with their row offset already subtracted.
// Zero deltas, other channels and deltas outside the tile are dropped on the way, one per cycle.
// We hold the activation that completes a line in the classify register while any delta ahead of
// it still has to read the store, and everything behind it waits.
module wgacc_ingress
  import wgacc_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,

  // wavelet link
  input  logic [WAVELET_BITS-1:0] ingress_data,
  input  logic [TAG_BITS-1:0]     ingress_tag,
  input  logic                    ingress_valid,
  output logic                    ingress_ready,

  // admission and channel copies
  input  logic                    ingress_open,
  input  logic [TAG_BITS-1:0]     activation_channel,
  input  logic [TAG_BITS-1:0]     delta_channel,

  // tile taking deltas
  input  logic                    tile_open,
  input  logic                    tile_bank,
  input  logic [15:0]             tile_row_base,
  input  logic [7:0]              tile_rows,

  // delta queue
  input  logic                    queue_full,
  input  logic                    queue_empty,
  input  logic                    walk_active,
  output logic                    delta_push,
  output logic                    delta_bank,
  output logic [ROW_BITS-1:0]     delta_offset,
  output logic [15:0]             delta_value,

  // activation loader
  input  logic                    line_last_slot,
  input  logic                    line_write_pending,
  output logic                    activation_take,
  output logic [WAVELET_BITS-1:0] activation_data,
  output logic                    line_waiting,

  // core control
  output logic                    flushed,
  output logic                    drop_other,
  output logic                    drop_outside
);

  logic [WAVELET_BITS-1:0] skid_data [2];
  logic [TAG_BITS-1:0]     skid_tag [2];
  logic                    skid_write_pointer;
  logic                    skid_read_pointer;
  logic [1:0]              skid_count;
  logic [1:0]              skid_count_next;
  logic                    skid_room;
  logic                    skid_push;
  logic                    skid_pop;

  logic                    head_valid;
  logic [WAVELET_BITS-1:0] head_data;
  logic [TAG_BITS-1:0]     head_tag;
  logic                    head_activation;
  logic                    head_delta;
  logic                    head_nonzero;
  logic                    head_waits;
  logic [16:0]             head_offset;
  logic                    head_inside;
  logic                    head_kept;

  logic                    classify_valid;
  logic                    classify_activation;
  logic                    classify_bank;
  logic [ROW_BITS-1:0]     classify_offset;
  logic [WAVELET_BITS-1:0] classify_data;
  logic                    classify_free;
  logic                    delta_pending;

  // skid register
  assign ingress_ready = ingress_open && skid_room;
  assign skid_push = ingress_valid && ingress_ready;
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data[skid_write_pointer] <= ingress_data;
      skid_tag[skid_write_pointer] <= ingress_tag;
    end
  end

  // Ready leaves a flop, so it looks one wavelet ahead and drops while the second entry fills.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      skid_count <= 2'd0;
      skid_room <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= !skid_read_pointer;
      end
      skid_count <= skid_count_next;
      skid_room <= skid_count_next != 2'd2;
    end
  end

  // classify the head
  assign head_valid = skid_count != 2'd0;
  assign head_data = skid_data[skid_read_pointer];
  assign head_tag = skid_tag[skid_read_pointer];
  assign head_activation = head_tag == activation_channel;
  assign head_delta = !head_activation && head_tag == delta_channel;
  assign head_nonzero = head_data[14:7] != 8'd0;
  assign head_waits = head_delta && head_nonzero && !tile_open;

  // row offset and tile test
  assign head_offset = {1'b0, head_data[31:16]} - {1'b0, tile_row_base};
  assign head_inside = !head_offset[16] && head_offset[15:8] == 8'd0 && head_offset[7:0] < tile_rows;
  assign head_kept = head_activation || (head_delta && head_nonzero && head_inside);

  // classify stage
  assign delta_pending = (classify_valid && !classify_activation) || !queue_empty || walk_active;
  assign line_waiting = classify_valid && classify_activation && line_last_slot;
  assign activation_take = classify_valid && classify_activation && !(line_last_slot && (delta_pending || line_write_pending));
  assign delta_push = classify_valid && !classify_activation && !queue_full;
  assign classify_free = !classify_valid || activation_take || delta_push;
  assign skid_pop = head_valid && classify_free && !head_waits;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      classify_valid <= 1'b0;
      drop_other <= 1'b0;
      drop_outside <= 1'b0;
    end else begin
      if (classify_free) begin
        classify_valid <= skid_pop && head_kept;
      end
      drop_other <= skid_pop && !head_activation && !head_delta;
      drop_outside <= skid_pop && head_delta && head_nonzero && !head_inside;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      classify_activation <= head_activation;
      classify_bank <= tile_bank;
      classify_offset <= head_offset[ROW_BITS-1:0];
      classify_data <= head_data;
    end
  end

  // outputs
  assign delta_bank = classify_bank;
  assign delta_offset = classify_offset;
  assign delta_value = classify_data[15:0];
  assign activation_data = classify_data;
  assign flushed = skid_count == 2'd0 && !classify_valid;

endmodule
