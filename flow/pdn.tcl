# Power grid

source [file join [file dirname [info script]] common.tcl]
load_design

source $flow_dir/$level/grid.tcl
pdngen

# Every supply pin must be on its net and every grid shape must reach the block pins.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/grid_$net.rpt
}
set open_pins {}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} { error "unconnected supply pins: [lrange $open_pins 0 20]" }

save_stage
