set stage_in 5_1_decap
set timing_corners {slow_1p08V_125C fast_1p32V_m40C}
source flow/open.tcl
source flow/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A block's abstract states no antenna areas, so a diode goes beside each of
# its inputs and beside each gate that it drives.
set diode_master [$db findMaster $antenna_cell]
set diodes 0
foreach name $antenna_blocks {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK"} { continue }
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } else {
      set targets [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    }
    foreach target $targets {
      if {![$target isInputSignal]} { continue }
      set diode [odb::dbInst_create $block $diode_master ${name}_diode_$diodes]
      [$diode findITerm A] connect $net
      set box [$target getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {[$target getInst] eq $inst ? [[$inst getBBox] yMin] - round(($macro_halo + 2) * $dbu) : [$box yMin]}]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
# The legalizer takes the fixed decoupling cells for fill and warns of them
# (DPL-0037), but leaves them in place.
if {$diodes > 0} {
  puts "block pin diodes: $diodes"
  detailed_placement
  global_connect
}

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/6_congestion.rpt -verbose

estimate_parasitics -global_routing
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_options
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

write_db $out/6_1_groute.odb

estimate_parasitics -global_routing
set report [open $out/6_1_groute.rpt w]
puts $report "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $report "tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $report "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
close $report
exit
