# wgacc_part_1g_spare cell libraries: the 1 GHz grade's
wgacc_part_1g_spare_VTS := $(wgacc_part_1g_VTS)
wgacc_part_1g_spare_DONT_USE := $(wgacc_part_1g_DONT_USE)
