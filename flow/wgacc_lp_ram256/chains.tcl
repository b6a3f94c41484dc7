# wgacc_lp_ram256 chains: the released level's
source [file join [file dirname [info script]] .. wgacc chains.tcl]
