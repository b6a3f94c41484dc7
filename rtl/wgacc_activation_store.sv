// Activation store: two single-port macros side by side, 256 bits per line
module wgacc_activation_store
  import wgacc_pkg::*;
(
  input  logic                  clk,

  // line write from the loader
  input  logic                  write,
  input  logic [GROUP_BITS-1:0] write_address,
  input  logic [ACT_BITS-1:0]   write_data,

  // group read from the sequencer
  input  logic                  read,
  input  logic [GROUP_BITS-1:0] read_address,
  output logic [ACT_BITS-1:0]   read_data
);

  localparam int HALF_BITS = ACT_BITS / 2;

  logic                  chip_enable;
  logic [GROUP_BITS-1:0] address;

  assign chip_enable = write || read;
  assign address = write ? write_address : read_address;

  // elements 0 to 7
  wgacc_ram_256x128 u_ram_low (
    .clk         (clk),
    .chip_enable (chip_enable),
    .write_enable(write),
    .address     (address),
    .write_data  (write_data[HALF_BITS-1:0]),
    .read_data   (read_data[HALF_BITS-1:0])
  );

  // elements 8 to 15
  wgacc_ram_256x128 u_ram_high (
    .clk         (clk),
    .chip_enable (chip_enable),
    .write_enable(write),
    .address     (address),
    .write_data  (write_data[ACT_BITS-1:HALF_BITS]),
    .read_data   (read_data[ACT_BITS-1:HALF_BITS])
  );

endmodule
