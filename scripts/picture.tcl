# Picture of a DEF in OpenROAD: openroad -exit scripts/picture.tcl with DEF, IMAGE, the LEF lists and RESOLUTION (um a pixel) in the environment
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEF) $env(MACRO_LEF)] { read_lef $lef }
read_def $env(DEF)
# M8 and M9 carry only the supply mesh, which would hide everything below it
set options [list {Instances/StdCells/* true}]
foreach layer {M8 V8 M9 V9} {
  lappend options [list Layers/$layer false]
}
set resolution [expr {[info exists env(RESOLUTION)] ? $env(RESOLUTION) : 0.02}]
save_image -resolution $resolution {*}[concat {*}[lmap option $options { list -display_option $option }]] $env(IMAGE)
