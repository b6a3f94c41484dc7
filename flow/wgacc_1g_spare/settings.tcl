# wgacc_1g_spare layout settings: the 1 GHz grade's, with spare groups
source [file join [file dirname [info script]] .. wgacc_1g settings.tcl]

# spares
# Fifteen cells a group with its own ties; the groups beside the link gates and the reset
# control add an asynchronous flop for a further reset synchronizer stage. They are RVT: idle
# they only leak, and the power recovery leaves RVT cells as they are.
set spare_mix {
  inv0 INVx2 inv1 INVx2 buf0 BUFx4 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
  aoi0 AOI22x1 oai0 OAI22x1 ao0 AO22x1 xor0 XOR2x1 sdf0 SDFHx1 sdf1 SDFHx1
}
set spare_async DFFASRHQNx1
set spare_flavor R
set spare_rows 3
# the ports whose gates stand beside the link group
set spare_link_ports {ingress_ready egress_valid}
