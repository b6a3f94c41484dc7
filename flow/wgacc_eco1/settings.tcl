# wgacc_eco1 layout settings: the released level's
source [file join [file dirname [info script]] .. wgacc settings.tcl]
