# wgacc_eco1 chains: the released level's
source [file join [file dirname [info script]] .. wgacc chains.tcl]
