# wgacc_eco1 grid: the released level's
source [file join [file dirname [info script]] .. wgacc grid.tcl]
