# SPEF of a placed level from placement estimates, for analysis before the routed layout exists

foreach file [concat $env(LIBERTY) $env(DB) $env(SDC)] {
  if {![file isfile $file]} { error "missing input: $file" }
}
foreach lib $env(LIBERTY) { read_liberty $lib }
read_db $env(DB)
set ::clock_tree_built 1
read_sdc $env(SDC)
source $env(PLATFORM)/setRC.tcl

# Clock nets are estimated only when their clock is propagated.
set_propagated_clock [all_clocks]

file mkdir [file dirname $env(SPEF)]
estimate_parasitics -placement -spef_file $env(SPEF)
