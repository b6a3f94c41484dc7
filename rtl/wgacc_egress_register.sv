// Egress register: the flops behind the egress link
module wgacc_egress_register
  import wgacc_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,

  // word from the egress buffer
  input  logic                    in_valid,
  input  logic [31:0]             in_data,
  output logic                    in_take,
  input  logic [TAG_BITS-1:0]     egress_channel,

  // egress link
  output logic [WAVELET_BITS-1:0] egress_data,
  output logic [TAG_BITS-1:0]     egress_tag,
  output logic                    egress_valid,
  input  logic                    egress_ready
);

  logic load;

  assign load = !egress_valid || egress_ready;
  assign in_take = in_valid && load;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      egress_valid <= 1'b0;
    end else if (load) begin
      egress_valid <= in_valid;
    end
  end

  // The tag is registered with the word so that a CHANNELS command cannot change a held wavelet.
  always_ff @(posedge clk) begin
    if (in_take) begin
      egress_data <= in_data;
      egress_tag <= egress_channel;
    end
  end

endmodule
