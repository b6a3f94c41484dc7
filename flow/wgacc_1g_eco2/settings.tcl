# wgacc_1g_eco2 layout settings: the spare top's, whose routed layout ECO 2 starts from
source [file join [file dirname [info script]] .. wgacc_1g_spare settings.tcl]
