// Sequencer: walks every queued delta over the groups of its bank, one group per cycle
//
// A walk starts from the queue head with its bank's first activation group and group count, and the
// issue register then steps the bank row and the group address by one per cycle. The next walk starts
// in the cycle after the last group of the one before. Rows of different deltas of one bank never
// overlap unless they are equal, so only the first group of a walk can meet one of the last two issues,
// and we stall the start until the distance is three.
module wgacc_sequencer
  import wgacc_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_reset,

  // delta queue
  input  logic                       head_valid,
  input  logic                       head_bank,
  input  logic [ROW_BITS-1:0]        head_base,
  input  logic [15:0]                head_delta,
  output logic                       pop,

  // latched geometry
  input  logic [1:0][7:0]            bank_groups,
  input  logic [1:0][GROUP_BITS-1:0] bank_group_base,

  // issue register, addresses the store
  output logic                       issue_valid,
  output logic                       issue_bank,
  output logic [ROW_BITS-1:0]        issue_row,
  output logic [GROUP_BITS-1:0]      issue_group,

  // store read stage, to the bus launch
  output logic                       read_valid,
  output logic                       read_bank,
  output logic [ROW_BITS-1:0]        read_row,
  output logic [15:0]                read_delta
);

  logic [15:0]         issue_delta;
  logic [ROW_BITS-1:0] issue_remaining;
  logic                continue_walk;
  logic                head_blocked;
  logic                start_walk;
  logic [7:0]          head_groups;

  assign continue_walk = issue_valid && issue_remaining != '0;

  // same-row stall against the last two issues
  assign head_blocked = (issue_valid && issue_bank == head_bank && issue_row == head_base)
                     || (read_valid && read_bank == head_bank && read_row == head_base);

  assign start_walk = !continue_walk && head_valid && !head_blocked;
  assign pop = start_walk;
  assign head_groups = bank_groups[head_bank];

  // issue register
  // G = 128 has its low seven bits zero, and G - 1 in seven bits is still the right count.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= continue_walk || start_walk;
    end
  end

  always_ff @(posedge clk) begin
    if (continue_walk) begin
      issue_row <= issue_row + 1'b1;
      issue_group <= issue_group + 1'b1;
      issue_remaining <= issue_remaining - 1'b1;
    end else if (start_walk) begin
      issue_bank <= head_bank;
      issue_row <= head_base;
      issue_group <= bank_group_base[head_bank];
      issue_remaining <= head_groups[ROW_BITS-1:0] - 1'b1;
      issue_delta <= head_delta;
    end
  end

  // store read stage
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= issue_bank;
    read_row <= issue_row;
    read_delta <= issue_delta;
  end

endmodule
