# wgacc grid: rails and M5/M6 straps for the top's own cells, M7 straps onto the partitions'
# M6 pins outside the reserved bands, M8 and M9 for power only, block pins on M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer straps} [list M5 $m5_straps M6 $m6_straps M8 $m8_straps M9 $m9_straps] {
  lassign $straps width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
# Two pairs of M7 straps in each 20 um window between the reserved bands.
lassign $m7_straps width spacing
foreach offset [list [expr {$m7_band_start + $m7_band_width + 1.0}] [expr {$m7_band_start + $m7_band_width + 11.0}]] {
  add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $m7_band_pitch \
    -offset [expr {$offset - $core_margin}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias at the default cut pitch break the kit's V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# store macros: the M5 straps reach their M4 supply pins
define_pdn_grid -name stores -voltage_domains CORE -macro -cells $store_master -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid stores -layers {M4 M5}

# partitions: their M6 pins meet the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master -halo [lrepeat 4 0.0]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
