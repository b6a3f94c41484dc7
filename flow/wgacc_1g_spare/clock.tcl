# wgacc_1g_spare clock: the 1 GHz grade's
source [file join [file dirname [info script]] .. wgacc_1g clock.tcl]
