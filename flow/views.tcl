set stage_in final
set timing_corners [list $::env(CORNER)]
source flow/open.tcl

# The top drives the partition from its own cells, so the views carry no
# driving cell, and the scan inputs keep their arcs for the shift mode.
set ::TIMING_VIEW 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
source $platform_dir/setRC.tcl
extract_parasitics {*}$extract_options -ext_model_file $platform_dir/IHP_rcx_patterns.rules

set corner [lindex $timing_corners 0]
write_timing_model -library_name $::env(LEVEL)_$corner $out/$::env(LEVEL)_$corner.lib
if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(LEVEL).lef
}
exit
