# Scan flop swap after the floorplan

source [file join [file dirname [info script]] common.tcl]
load_design

# The twin has more pins than the plain flop, so it takes the flop's place and name and its
# nets pin by pin.
proc replace_master {inst master} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create [block] $master $name]
  foreach {pin net} $nets { [$inst findITerm $pin] connect $net }
  return $inst
}

set db [ord::get_db]
set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  foreach {plain twin} $scan_flops {
    if {![string match ${plain}_* $name]} continue
    set master [$db findMaster [string map [list $plain $twin] $name]]
    if {$master eq "NULL"} { error "no scan twin for [$inst getName] ($name)" }
    set inst [replace_master $inst $master]
    [$inst findITerm SE] connect $scan_enable
    # Until the chains are stitched after global placement, SI takes the flop's own QN. That
    # keeps every endpoint constrained and changes nothing while scan_en is low.
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create [block] "[$inst getName]_QN"] }
    [$inst findITerm SI] connect [$output getNet]
    incr swapped
  }
  if {[$inst isCore] && [[$inst getMaster] isSequential] && ![string match SDF* [[$inst getMaster] getName]]} {
    lappend kept "[$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "scan swap: $swapped flops swapped, [llength $kept] sequential cells kept"
foreach line $kept { puts "  kept $line" }

save_stage
