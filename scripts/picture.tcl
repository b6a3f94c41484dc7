# Supply grid picture in OpenROAD: openroad -exit scripts/picture.tcl with DEF, IMAGE, the LEF lists and RESOLUTION (um a pixel) in the environment
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEF) $env(MACRO_LEF)] { read_lef $lef }
read_def $env(DEF)

# Only the supply nets on M7, with the macros and the M7 band blockages. M8 and M9 carry only the
# supply mesh and would cover the M7 straps, and the rails below add nothing at this scale.
set options {{Instances/StdCells/* false} {Instances/Physical/* false} {Nets/* false} {Nets/Power true} {Nets/Ground true}}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "M7"} { lappend options [list Layers/[$layer getName] false] }
}

set resolution [expr {[info exists env(RESOLUTION)] ? $env(RESOLUTION) : 0.3}]
save_image -resolution $resolution {*}[concat {*}[lmap option $options { list -display_option $option }]] $env(IMAGE)
