set stage_in 3_grid
source flow/open.tcl

# a constraint that matches nothing fails the stage
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_log [utl::teeStringEnd]
set sdc_warnings [lsearch -all -inline -regexp [split $sdc_log \n] {WARNING STA-}]
set report [open $out/sdc_warnings.rpt w]
puts -nonewline $report [join $sdc_warnings \n]
close $report

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers

global_placement -timing_driven -routability_driven -density $place_density
global_connect

# gates of the stage
set failures {}
if {[llength $sdc_warnings] > 0} {
  lappend failures "[llength $sdc_warnings] constraints match nothing or the wrong kind"
}

check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $out/check_setup.rpt
set report [open $out/check_setup.rpt]
set setup_lines [lsearch -all -inline -regexp [split [read $report] \n] {\S}]
close $report
if {[llength $setup_lines] > 0} {
  lappend failures "check_setup: [lindex $setup_lines 0]"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# cells join the rails only once legal, so the grid is checked as drawn
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $out/grid_$net.rpt} message]} {
    lappend failures "supply $net: $message"
  }
}
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr loose
    }
  }
}
if {$loose > 0} {
  lappend failures "$loose supply pins on no supply net"
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures] > 0} {
  utl::error FLW 20 "global placement gates: [llength $failures] failures"
}

write_db $out/4_1_global.odb
exit
