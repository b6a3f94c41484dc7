# wgacc_lp clock: the released level's
source [file join [file dirname [info script]] .. wgacc clock.tcl]
