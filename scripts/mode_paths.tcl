# Worst hold and setup paths of one mode at one corner on a stage's database,
# with that corner's parasitics, for the records of a closure step.
# Environment: LEVEL, OUT (the level's build folder), STAGE (a database in it,
# such as 6_2_route or final), SDC, MODE, CORNER, REPORT (the file written).
set stage_in $::env(STAGE)
set timing_corners [list $::env(CORNER)]
source flow/open.tcl

set ::MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
file mkdir [file dirname $::env(REPORT)]
extract_corners [file rootname $::env(REPORT)] $timing_corners

set report [open $::env(REPORT) w]
puts $report "# $::env(LEVEL) $stage_in.odb, mode $::MODE, corner $::env(CORNER), corner parasitics"
puts $report "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
puts $report "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
close $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $::env(REPORT)
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 3 >> $::env(REPORT)
exit
