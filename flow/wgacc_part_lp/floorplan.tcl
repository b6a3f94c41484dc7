# wgacc_part_lp floorplan: the released level's
source [file join [file dirname [info script]] .. wgacc_part floorplan.tcl]
