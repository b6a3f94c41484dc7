# wgacc_part_1g floorplan: the released level's
source [file join [file dirname [info script]] .. wgacc_part floorplan.tcl]
