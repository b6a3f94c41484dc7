# wgacc_eco1 floorplan: the released level's
source [file join [file dirname [info script]] .. wgacc floorplan.tcl]
