# wgacc_1g_eco2 cell libraries: the spare top's
wgacc_1g_eco2_VTS := $(wgacc_1g_spare_VTS)
wgacc_1g_eco2_DONT_USE := $(wgacc_1g_spare_DONT_USE)
