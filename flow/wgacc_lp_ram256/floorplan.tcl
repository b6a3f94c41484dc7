# wgacc_lp_ram256 floorplan: the released outline, pins and partition places, with the activation
# store on one macro at the north-west corner and a cell-free strip along its pin edge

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

# The height is the larger of a partition over the corridor and the store macro over the west
# pins. The west end holds the store macro and the logic strip.
set partition_rows [expr {($partition_height + $corridor + $macro_halo) / $row_height}]
set store_rows [expr {($west_pin_start + [llength $west_ports] * $west_pin_step + $store_clearance + $store_height) \
  / $row_height}]
set rows [expr {2 * int(ceil(max($partition_rows, $store_rows) / 2))}]
set core_height [expr {$rows * $row_height}]
set logic_strip [expr {max($logic_strip_least, $cell_area / $utilization / $core_height)}]
# A level that must keep another's outline gives its logic strip.
if {[info exists fixed_logic_strip]} { set logic_strip $fixed_logic_strip }
set west_end [expr {$store_width + $logic_strip}]

# Partition places in die coordinates, each channel at least its width. The grids keep the
# partitions' pins on the top's tracks and their edges on the site grid.
set partition_x {}
set x [expr {$core_margin + $west_end + $partition_channel}]
foreach name $partitions {
  set x [snap $x $partition_x_grid up]
  lappend partition_x $x
  set x [expr {$x + $partition_width + $partition_channel}]
}
set span [expr {[lindex $partition_x end] + $partition_width - $core_margin}]
set sites [expr {int(ceil(($span + $east_margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: own cells %.1f um2, west end %.2f um, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $west_end $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $env(PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers
set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set track [microns [[[$db getTech] findLayer M4] getPitch]]

# The store macro against the west edge at the north, turned so that its pins face east.
set stores [lmap inst [macro_instances] {
  expr {[[$inst getMaster] getName] eq $store_master ? [$inst getName] : [continue]} }]
if {[llength $stores] != $store_macros} {
  error "[llength $stores] store macros of $store_master, the design has $store_macros"
}
set store_y [snap [expr {$core_top - $store_height}] $track]
set store_name [lindex $stores 0]
place_macro -macro_name $store_name -location [list $core_left $store_y] -orientation MY -exact
[[block] findInst $store_name] setPlacementStatus FIRM
set store_east [expr {$core_left + $store_width}]

# Cell-free strip along the pin edge, over the macro's height. The rows beside the macro start
# east of it, so that the endcaps stand at its east side, and a placement blockage marks it.
set strip_east [snap [expr {$store_east + $pin_edge_strip}] $site_width up]
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] <= $store_y || [microns [$box yMin]] >= $store_y + $store_height} continue
  set site [$row getSite]
  set sites [expr {([$box xMax] - [dbu $strip_east]) / [$site getWidth]}]
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create [block] $name $site [dbu $strip_east] $y $orient HORIZONTAL $sites [$site getWidth]
}
odb::dbBlockage_create [block] [dbu $store_east] [dbu $store_y] [dbu $strip_east] [dbu [expr {$store_y + $store_height}]]
puts [format "pin edge strip: x %.3f to %.3f um, y %.3f to %.3f um" $store_east $strip_east $store_y \
  [expr {$store_y + $store_height}]]

# partitions west to east over the corridor, all R0
set partition_y [snap [expr {$core_bottom + $corridor}] $partition_y_grid up]
foreach name $partitions x $partition_x {
  place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact
  [[block] findInst $name] setPlacementStatus FIRM
}

# M7 bands kept free for the core, over the whole block, with a window over the middle of each
# partition
set band_pitch [expr {([lindex $partition_x 1] - [lindex $partition_x 0]) / $m7_bands_per_partition}]
set band_width [expr {$band_pitch * $m7_band_share}]
set band [expr {[lindex $partition_x 0] + $partition_width / 2 + $band_pitch / 2 - $band_width / 2}]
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
place_row [concat [matching {^ahb_}] hclk hresetn] north $vertical_pin_layer $north_pin_start

# test ports on the south edge, in the west quarter
place_row [concat [matching {^scan_in}] [matching {^scan_out}] scan_en test_mode] south $vertical_pin_layer \
  [expr {$core_left + 4.0}]
