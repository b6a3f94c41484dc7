# wgacc_part floorplan: station by the west edge, lanes in the middle, bank macros in one row
# at the south-east under the band that the bus crosses

proc snap {value step {direction down}} {
  set count [expr {double([dbu $value]) / [dbu $step]}]
  set count [expr {$direction eq "up" ? ceil($count - 1e-9) : floor($count + 1e-9)}]
  microns [expr {int($count) * [dbu $step]}]
}

# area at the target utilization, flops counted as their scan twins
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  foreach {plain twin} $scan_flops {
    if {[string match ${plain}_* $name]} {
      set master [$db findMaster [string map [list $plain $twin] $name]]
    }
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The height holds one row of macros and the band above it; the width follows from the area.
set macro [$db findMaster $macro_master]
set macro_width [microns [$macro getWidth]]
set macro_height [microns [$macro getHeight]]
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} { set site $found }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set rows [expr {2 * int(ceil(($macro_height + $macro_halo + $bus_band) / $row_height / 2))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
# A level that must keep another's outline gives its width in sites.
if {[info exists core_sites]} { set sites $core_sites }
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $env(PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Bank macros in a row, all with the pin edge west. Each pin edge faces a channel of its own,
# the westmost one the lanes, so no pin edge looks at a macro body.
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set track [microns [[[$db getTech] findLayer M4] getPitch]]
set columns [expr {[llength $macro_slots] / 2}]
set column_x {}
for {set column 0} {$column < $columns} {incr column} {
  set from_east [expr {$columns - $column}]
  set x [expr {$core_right - $from_east * $macro_width - ($from_east - 1) * $column_channel - $macro_x_offset}]
  lappend column_x [expr {[snap $x $macro_x_grid] + $macro_x_offset}]
}
set row_y [snap $core_bottom $track up]
foreach inst [macro_instances] {
  foreach {pattern column} $macro_slots {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
    place_macro -macro_name [$inst getName] -orientation R0 -exact -location [list [lindex $column_x $column] $row_y]
    $inst setPlacementStatus FIRM
  }
}
set band_bottom [expr {$row_y + $macro_height + $macro_halo}]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Room in front of each pin edge for the hold buffers of the macro inputs. The blockages stop
# short of the end caps beside the macros, which the placer would else count as faults.
set cap [expr {$macro_halo + 4 * [microns [[$db findMaster $tap_master] getWidth]]}]
set channel_top [expr {$band_bottom - $macro_halo}]
set channel_west [expr {[lindex $column_x 0] - $lane_channel}]
foreach x $column_x {
  create_blockage -region [list $channel_west $core_bottom [expr {$x - $cap}] $channel_top] \
    -max_density $channel_max_density
  set channel_west [expr {$x + $macro_width + $cap}]
}

# Pin slots in the band: every second track of M4 and of M6, the M6 ones clear of the straps.
set slots {}
foreach layer $pin_layers {
  set pitch [expr {$pin_tracks * [microns [[[$db getTech] findLayer $layer] getPitch]]}]
  set grid [[block] findTrackGrid [[$db getTech] findLayer $layer]]
  set first [microns [lindex [$grid getGridY] 0]]
  for {set y [expr {$first + $pitch * ceil(($band_bottom + 1.0 - $first) / $pitch)}]} {$y < $core_top - 1.0} \
      {set y [expr {$y + $pitch}]} {
    if {$layer eq $supply_pin_layer} {
      lassign $m6_straps width spacing strap_pitch offset
      set inside [expr {fmod($y - $core_bottom - $offset + $strap_pitch, $strap_pitch)}]
      if {$inside > -0.1 && $inside < 2 * $width + $spacing + 0.1} continue
      if {$inside > $strap_pitch - 0.1} continue
    }
    lappend slots [list [format %.3f $y] $layer]
  }
}
set slots [lsort -real -index 0 $slots]

# West pins bottom to top: the bus in field order, the drain chain, the scan inputs. Each east
# pin takes the height of its west partner (bus_out_X[i] that of bus_in_X[i]), so the wires
# across a channel between two partitions run straight.
set ports [lsort -dictionary [lmap port [[block] getBTerms] { $port getName }]]
set west_pins {}
foreach field $bus_fields {
  lappend west_pins {*}[lsearch -all -inline -regexp $ports "^bus_in_${field}(\\\[|$)"]
}
lappend west_pins {*}[lsearch -all -inline -regexp $ports {^drain_out_}]
lappend west_pins {*}[lsearch -all -inline -regexp $ports {^scan_in\[}]
if {[llength $west_pins] > [llength $slots]} {
  error "[llength $west_pins] west pins, but the band has [llength $slots] slots"
}
set first [expr {([llength $slots] - [llength $west_pins]) / 2}]
foreach pin $west_pins slot [lrange $slots $first [expr {$first + [llength $west_pins] - 1}]] {
  lassign $slot y layer
  place_pin -pin_name $pin -layer $layer -location [list 0 $y] -force_to_die_boundary
  set partner [string map {bus_in_ bus_out_ drain_out_ drain_in_ scan_in scan_out} $pin]
  if {[[block] findBTerm $partner] ne "NULL"} {
    place_pin -pin_name $partner -layer $layer -location [list $die_width $y] -force_to_die_boundary
  }
}

# clock and scan enable on the south edge, under the lanes
set clock_x [snap [expr {($core_left + [lindex $column_x 0]) / 2}] $track]
place_pin -pin_name clk -layer $vertical_pin_layer -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name scan_en -layer $vertical_pin_layer -location [list [expr {$clock_x + 2.0}] 0] -force_to_die_boundary
