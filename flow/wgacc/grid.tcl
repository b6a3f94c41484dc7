# wgacc grid: rails and M5/M6 straps for the top's own cells, M7 straps onto the partitions'
# M6 pins outside the reserved bands, M8 and M9 for power only, block pins on M8 and M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer straps} [list M5 $m5_straps M6 $m6_straps M8 $m8_straps M9 $m9_straps] {
  lassign $straps width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
# M7 straps in the windows between the reserved bands, which repeat at a fixed pitch
set bands [lsort -real -index 0 [lmap obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  expr {[[$box getTechLayer] getName] eq "M7" && [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]
    ? [list [microns [$box xMin]] [microns [$box xMax]]] : [continue]}
}]]
set band_pitch [expr {[lindex $bands 2 0] - [lindex $bands 1 0]}]
set window_start [lindex $bands 1 1]
set window [expr {$band_pitch - ($window_start - [lindex $bands 1 0])}]
lassign $m7_straps width spacing
set pair [expr {2 * $width + $spacing}]
set step [expr {($window - 2 * $m7_window_margin - $pair) / ($m7_pairs_per_window - 1)}]
for {set index 0} {$index < $m7_pairs_per_window} {incr index} {
  set offset [expr {$window_start + $m7_window_margin + $index * $step - $core_margin}]
  set offset [expr {$offset - floor($offset / $band_pitch) * $band_pitch}]
  add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $band_pitch -offset $offset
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
