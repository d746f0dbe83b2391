set stage_in final
set timing_corners [list $::env(CORNER)]
source flow/open.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set corner [lindex $timing_corners 0]
extract_corners $out/final [list $corner]
set report [open $out/final_$corner.rpt w]
puts $report "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $report "tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $report "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
puts $report "hold_tns_ns [format %.3f [sta::total_negative_slack -min]]"

# clock advance of each SRAM over the registers wired to it
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} { continue }
  set latencies {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} { continue }
    foreach other [$net getITerms] {
      set register [$other getInst]
      if {[[$register getMaster] getName] in [dict values $scan_twin]} {
        lappend latencies [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
      }
    }
  }
  set sram [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
  set registers [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $report [format "advance_ns %s %.3f (registers %.3f, SRAM %.3f)" [$inst getName] \
    [expr {$registers - $sram}] $registers $sram]
}
close $report

report_clock_latency > $out/final_${corner}_latency.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $out/final_${corner}_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $out/final_${corner}_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_${corner}_electrical.rpt
report_design_area > $out/final_area.rpt
exit
