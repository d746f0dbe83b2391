source flow/kit.tcl
source $::env(ACTIVITY_HOOK)
set out $::env(OUT)
set_thread_count $::env(THREADS)

# both levels linked, every corner in one session
set power_corners $::env(CORNERS)
define_corners {*}$power_corners
foreach power_corner $power_corners {
  foreach lib [kit_libs $power_corner] { read_liberty -corner $power_corner $lib }
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design xcorr_top

set ::MODE func
set ::clock_tree_built 1
read_sdc constraints/xcorr_top.sdc
set_propagated_clock [all_clocks]

# parasitics, the partition's once for each instance
foreach power_corner $power_corners {
  read_spef -corner $power_corner [string map [list CORNER $power_corner] $::env(TOP_SPEF)]
  foreach instance {u_part0 u_part1 u_part2 u_part3} {
    read_spef -corner $power_corner -path $instance [string map [list CORNER $power_corner] $::env(PART_SPEF)]
  }
}

# each run's window, then the power of every cell at every corner
set cells [get_cells -hierarchical *]
foreach {activity vcd scope} $::env(ACTIVITIES) {
  read_activity $scope $vcd
  report_activity_annotation > $out/${activity}_annotation.rpt
  foreach power_corner $power_corners {
    report_power -scene $power_corner -digits 4 > $out/${activity}_${power_corner}.rpt
    report_power -scene $power_corner -instances $cells -digits 4 -format json > $out/${activity}_${power_corner}.json
  }
}
exit
