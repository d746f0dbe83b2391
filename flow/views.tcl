set stage_in final
set timing_corners [list $::env(CORNER)]
source flow/open.tcl

source flow/view_constraints.tcl

set corner [lindex $timing_corners 0]
extract_corners $out/views$suffix $timing_corners

# clock latency of the registers from the clock pin, which the top's tree
# aims its own registers at
if {$mode eq "func"} {
  set latencies {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $scan_twin]} { continue }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival > -1e9 && $arrival < 1e9} { lappend latencies $arrival }
  }
  set channel [open $out/$::env(LEVEL)_$corner.latency w]
  puts $channel [format "registers %d min %.4f mean %.4f max %.4f" [llength $latencies] \
    [tcl::mathfunc::min {*}$latencies] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
    [tcl::mathfunc::max {*}$latencies]]
  close $channel
}
write_timing_model -library_name $::env(LEVEL)${suffix}_$corner $out/$::env(LEVEL)${suffix}_$corner.lib
if {$corner eq "slow_1p08V_125C" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(LEVEL).lef
}
exit
