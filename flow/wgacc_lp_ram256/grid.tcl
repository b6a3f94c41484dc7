# wgacc_lp_ram256 grid: the released level's
source [file join [file dirname [info script]] .. wgacc grid.tcl]
