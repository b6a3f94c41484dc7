# wgacc_1g_spare chains: the 1 GHz grade's
source [file join [file dirname [info script]] .. wgacc_1g chains.tcl]
