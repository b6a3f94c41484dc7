# Picture of a DEF in OpenROAD: openroad -exit scripts/picture.tcl with DEF, IMAGE, the LEF lists and RESOLUTION (um a pixel) in the environment
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEF) $env(MACRO_LEF)] { read_lef $lef }
read_def $env(DEF)
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -resolution [expr {[info exists env(RESOLUTION)] ? $env(RESOLUTION) : 0.02}] $env(IMAGE)
