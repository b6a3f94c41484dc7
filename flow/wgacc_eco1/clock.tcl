# wgacc_eco1 clock: the released level's
source [file join [file dirname [info script]] .. wgacc clock.tcl]
