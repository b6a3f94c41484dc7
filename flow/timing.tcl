# Placed timing at the slow corner, ideal clocks

source [file join [file dirname [info script]] common.tcl]
load_design
read_constraints
estimate_parasitics -placement

set report $build/reports/timing.txt
set channel [open $report w]
puts $channel "$level, mode func, SS, 5% OCV, ideal clocks, parasitics from placement"
close $channel
foreach command {
  {report_worst_slack -max -digits 1}
  {report_tns -digits 1}
  {report_worst_slack -min -digits 1}
  {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
  {report_checks -path_delay min -group_path_count 2 -digits 1}
  {check_setup -verbose -unconstrained_endpoints}
} {
  tee -file $report -append $command
}
