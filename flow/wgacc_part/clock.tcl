# wgacc_part clock tree from the clk pin on the south edge

build_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew $clock_max_slew
