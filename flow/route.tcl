set stage_in 6_1_groute
set timing_corners {slow_1p08V_125C fast_1p32V_m40C}
source flow/open.tcl
source flow/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $out/6_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]

# last repairs on extracted wires, rerouted in place
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform_dir/IHP_rcx_patterns.rules -exact]

# fill without decaps, which break the kit's Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $out/6_antennas.rpt

# outputs before any extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
exit
