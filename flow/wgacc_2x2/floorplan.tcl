# wgacc_2x2 floorplan: store macros and the top's logic at the west end, the four partitions in
# two rows east of it, a corridor along the south edge and a margin along the east edge

proc snap {value step {direction down}} {
  set count [expr {double([dbu $value]) / [dbu $step]}]
  set count [expr {$direction eq "up" ? ceil($count - 1e-9) : floor($count + 1e-9)}]
  microns [expr {int($count) * [dbu $step]}]
}

set db [ord::get_db]
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} { set site $found }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set partition [$db findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set store [$db findMaster $store_master]
set store_width [microns [$store getWidth]]
set store_height [microns [$store getHeight]]

# the top's own cells, flops counted as their scan twins
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  foreach {plain twin} $scan_flops {
    if {[string match ${plain}_* $name]} { set master [$db findMaster [string map [list $plain $twin] $name]] }
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# west pins: wavelet links, clk and rst_n, bottom to top
set ports [lsort -dictionary [lmap port [[block] getBTerms] { $port getName }]]
proc matching {pattern} { lsearch -all -inline -regexp $::ports $pattern }
set west_ports [concat [matching {^ingress_}] [matching {^egress_}] clk rst_n]
set west_pin_step [expr {$pin_tracks * [microns [[[$db getTech] findLayer $horizontal_pin_layer] getPitch]]}]

# Rows from the south: the corridor, the south row of partitions, the middle channel and the north
# row, with a halo above it. The grid snaps the north row up, so the height follows its place.
set row_y [list [snap [expr {$core_margin + $corridor}] $partition_y_grid up]]
lappend row_y [snap [expr {[lindex $row_y 0] + $partition_height + $middle_channel}] $partition_y_grid up]
set partition_top [expr {[lindex $row_y 1] + $partition_height + $macro_halo - $core_margin}]
set store_top [expr {$west_pin_start + [llength $west_ports] * $west_pin_step + $store_clearance + $store_height}]
set rows [expr {2 * int(ceil(max($partition_top, $store_top) / $row_height / 2))}]
set core_height [expr {$rows * $row_height}]

# The west end holds the two store macros and the channel between them at the north, and the
# logic strip east of them. The top's cells also take the area below the store macros, so the
# strip is sized for what is left of them at the target utilization.
set store_columns [expr {2 * $store_width + $store_channel}]
set below_stores [expr {$store_columns * ($core_height - $store_height - $macro_halo)}]
set logic_strip [expr {max($logic_strip_least, ($cell_area / $utilization - $below_stores) / $core_height)}]
set west_end [expr {$store_columns + $logic_strip}]

# Partition columns in die coordinates, each channel at least its width. The grids keep the
# partitions' pins on the top's tracks and their edges on the site grid.
set column_x {}
set x [expr {$core_margin + $west_end + $partition_channel}]
foreach column {0 1} {
  set x [snap $x $partition_x_grid up]
  lappend column_x $x
  set x [expr {$x + $partition_width + $partition_channel}]
}
set span [expr {[lindex $column_x end] + $partition_width - $core_margin}]
set sites [expr {int(ceil(($span + $east_margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: own cells %.1f um2, west end %.2f um (logic strip %.2f), core %.2f x %.2f um, die %.2f x %.2f um, %.0f um2, aspect %.3f" \
  $cell_area $west_end $logic_strip $core_width $core_height $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $env(PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers
set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set track [microns [[[$db getTech] findLayer M4] getPitch]]

# Store macros against the west edge at the north, both turned so that their pins face east.
set store_y [snap [expr {$core_top - $store_height}] $track]
set store_x [list $core_left [snap [expr {$core_left + $store_width + $store_channel}] $site_width up]]
foreach inst [lsort [lmap inst [macro_instances] {
    expr {[[$inst getMaster] getName] eq $store_master ? [$inst getName] : [continue]} }]] x $store_x {
  place_macro -macro_name $inst -location [list $x $store_y] -orientation MY -exact
  [[block] findInst $inst] setPlacementStatus FIRM
}

# partitions, row by row from the west
foreach row $partition_rows y $row_y orientation $row_orientations {
  foreach name $row x $column_x {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[block] findInst $name] setPlacementStatus FIRM
    puts [format "%s at (%.3f, %.3f) %s" $name $x $y $orientation]
  }
}

# M7 bands kept free for the core, over the whole block. Their pitch is half the columns' pitch
# and a window stands over the middle of each column, so a mirrored partition sees the same bands.
set band_pitch [expr {([lindex $column_x 1] - [lindex $column_x 0]) / $m7_bands_per_partition}]
set band_width [expr {$band_pitch * $m7_band_share}]
set band [expr {[lindex $column_x 0] + $partition_width / 2 + $band_pitch / 2 - $band_width / 2}]
set band [expr {$band - ceil($band / $band_pitch) * $band_pitch}]
set m7 [[$db getTech] findLayer M7]
for {} {$band < $die_width} {set band [expr {$band + $band_pitch}]} {
  if {$band + $band_width <= 0} continue
  odb::dbObstruction_create [block] $m7 [dbu [expr {max($band, 0)}]] 0 \
    [dbu [expr {min($band + $band_width, $die_width)}]] [dbu $die_height]
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Places ports one after another along an edge from a start, every second track.
proc place_row {ports edge layer start} {
  global db pin_tracks die_width die_height
  set step [expr {$pin_tracks * [microns [[[$db getTech] findLayer $layer] getPitch]]}]
  set position $start
  foreach port $ports {
    switch $edge {
      west { set location [list 0 $position] }
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# west edge, below the store macros
place_row $west_ports west $horizontal_pin_layer [expr {$core_bottom + $west_pin_start}]

# AHB-Lite, hclk and hresetn on the north edge, over the logic strip
place_row [concat [matching {^ahb_}] hclk hresetn] north $vertical_pin_layer \
  [expr {[lindex $store_x 1] + $store_width + 2.0}]

# test ports on the south edge, in the west quarter
place_row [concat [matching {^scan_in}] [matching {^scan_out}] scan_en test_mode] south $vertical_pin_layer \
  [expr {$core_left + 4.0}]
