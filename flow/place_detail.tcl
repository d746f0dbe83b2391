set stage_in 4_2_stitch
source flow/open.tcl

read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers

# a buffer at every port, by hand where case analysis holds the input
buffer_ports -inputs -outputs
foreach port $held_ports {
  insert_buffer -buffer_cell $port_buffer -net [[[ord::get_db_block] findBTerm $port] getNet] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/grid_$net.rpt
}

# The repairs after the tree take out buffers for area, port buffers too, so
# the buffer on each port net is kept as it stands now.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[get_property [get_lib_cells [[$inst getMaster] getName]] is_buffer]} {
      lappend port_buffers [$inst getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers kept: [llength $port_buffers]"

write_db $out/4_3_place.odb
write_def $out/4_place.def
write_verilog $out/4_place.v

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -digits 3 > $out/4_place_paths.rpt
report_design_area > $out/4_place_area.rpt
set report [open $out/4_place.rpt w]
puts $report "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $report "tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $report "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
close $report

# congestion estimate, with the routing stage's layer adjustments
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $out/4_congestion.rpt
exit
