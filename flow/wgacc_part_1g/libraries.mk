# wgacc_part_1g cell libraries: SLVT in the 1 GHz grade only. LVT comes first, so the flops and
# the clock buffers are LVT.
wgacc_part_1g_VTS := LVT RVT SLVT
wgacc_part_1g_DONT_USE := $(DONT_USE)
