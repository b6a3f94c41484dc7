# wgacc_part_1g grid: the released level's
source [file join [file dirname [info script]] .. wgacc_part grid.tcl]
