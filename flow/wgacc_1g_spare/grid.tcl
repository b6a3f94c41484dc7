# wgacc_1g_spare grid: the 1 GHz grade's
source [file join [file dirname [info script]] .. wgacc_1g grid.tcl]
