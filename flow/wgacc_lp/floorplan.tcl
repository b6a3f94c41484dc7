# wgacc_lp floorplan: the released level's
source [file join [file dirname [info script]] .. wgacc floorplan.tcl]
