# wgacc_1g_spare floorplan: the 1 GHz grade's
source [file join [file dirname [info script]] .. wgacc_1g floorplan.tcl]
