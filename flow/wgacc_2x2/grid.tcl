# wgacc_2x2 grid: the released top's, whose M7 straps follow the reserved bands of the floorplan
source [file join [file dirname [info script]] .. wgacc grid.tcl]
