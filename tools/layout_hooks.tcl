# Router commands that OpenROAD spells otherwise, sourced by flow/common.tcl

# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and -max_slew aims the
# leaves at a slew at the register pins.
proc build_clock_tree {root_buffer buffers max_skew max_slew} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew -max_slew $max_slew
}
