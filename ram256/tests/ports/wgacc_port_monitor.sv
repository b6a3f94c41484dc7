// Port monitor: every egress word and every AHB read, with the clock edge it was taken at
`timescale 1ns/1ps

module wgacc_port_monitor (
  input wire        clk,
  input wire        egress_valid,
  input wire        egress_ready,
  input wire [4:0]  egress_tag,
  input wire [31:0] egress_data,
  input wire        hclk,
  input wire        ahb_hsel,
  input wire [11:0] ahb_haddr,
  input wire [1:0]  ahb_htrans,
  input wire        ahb_hwrite,
  input wire        ahb_hready,
  input wire [31:0] ahb_hrdata,
  input wire        ahb_hreadyout,
  input wire        ahb_hresp
);

  int        file = 0;
  string     file_name;
  longint    clk_edges = 0;
  longint    hclk_edges = 0;
  bit        read_pending = 1'b0;
  logic [11:0] read_address;

  initial begin
    if (!$value$plusargs("ports_log=%s", file_name)) begin
      $display("ERROR port monitor: no +ports_log=FILE");
      $finish;
    end
    file = $fopen(file_name, "w");
    if (file == 0) begin
      $display("ERROR port monitor: cannot write %s", file_name);
      $finish;
    end
  end

  // egress words as they are taken
  always @(posedge clk) begin
    clk_edges++;
    if (egress_valid !== 1'b0 && egress_ready !== 1'b0) begin
      $fdisplay(file, "clk %0d egress tag %h data %h", clk_edges, egress_tag, egress_data);
    end
  end

  // An AHB read ends at the first hclk edge of its data phase with hreadyout high.
  always @(posedge hclk) begin
    hclk_edges++;
    if (read_pending && ahb_hreadyout !== 1'b0) begin
      $fdisplay(file, "hclk %0d read %h data %h resp %b", hclk_edges, read_address, ahb_hrdata, ahb_hresp);
      read_pending = 1'b0;
    end
    if (ahb_hready !== 1'b0 && ahb_hsel !== 1'b0 && ahb_htrans[1] !== 1'b0) begin
      read_pending = ahb_hwrite !== 1'b1;
      read_address = ahb_haddr;
    end
  end

  final if (file != 0) $fclose(file);

endmodule

bind wgacc wgacc_port_monitor u_port_monitor (
  .clk          (clk),
  .egress_valid (egress_valid),
  .egress_ready (egress_ready),
  .egress_tag   (egress_tag),
  .egress_data  (egress_data),
  .hclk         (hclk),
  .ahb_hsel     (ahb_hsel),
  .ahb_haddr    (ahb_haddr),
  .ahb_htrans   (ahb_htrans),
  .ahb_hwrite   (ahb_hwrite),
  .ahb_hready   (ahb_hready),
  .ahb_hrdata   (ahb_hrdata),
  .ahb_hreadyout(ahb_hreadyout),
  .ahb_hresp    (ahb_hresp)
);
