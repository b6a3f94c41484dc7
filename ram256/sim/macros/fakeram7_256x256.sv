// Behavioural model of the 256x256 single-port SRAM, with the pins of its LEF and Liberty views.
// A write replaces the addressed word and leaves rd_out unchanged; a read loads rd_out at the clock edge.
// With ce_in low the macro does nothing and rd_out holds. The kit's own Verilog model ORs a write
// into the stored word and drives rd_out unknown on an edge with ce_in low, so it is not used.
module fakeram7_256x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
