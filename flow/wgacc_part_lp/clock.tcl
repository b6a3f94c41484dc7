# wgacc_part_lp clock: the released level's
source [file join [file dirname [info script]] .. wgacc_part clock.tcl]
