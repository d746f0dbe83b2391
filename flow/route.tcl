set stage_in 6_1_groute
set timing_corners {slow_1p08V_125C fast_1p32V_m40C}
source flow/open.tcl
source flow/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $out/6_route_drc.rpt {*}$route_options

# last repairs on extracted wires, rerouted in place, where the router has a
# command for it
if {[info exists ::env(ROUTE_REPAIR_HOOK)] && $::env(ROUTE_REPAIR_HOOK) ne ""} {
  source $::env(ROUTE_REPAIR_HOOK)
}

# Fill cells only. Decoupling cells placed after routing break the kit's
# Metal1 spacing (M1.b), so the decoupling stage places them before it.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $out/6_antennas.rpt

# written before any extraction, which drops the router's patches
write_db $out/6_2_route.odb
exit
