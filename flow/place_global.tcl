set stage_in 3_1_spares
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

check_setup -verbose -no_clock -generated_clocks > $out/check_setup.rpt
set report [open $out/check_setup.rpt]
set setup_lines [lsearch -all -inline -regexp [split [read $report] \n] {\S}]
close $report
if {[llength $setup_lines] > 0} {
  lappend failures "check_setup: [lindex $setup_lines 0]"
}

# Sign-off counts two kinds of endpoint as constrained that check_setup lists:
# an output port that is the source of a clock, and a pin whose every
# startpoint is an input port bounded to it by set_max_delay (an asynchronous
# reset into its synchronizer).
set clock_source_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
      lappend clock_source_ports [get_full_name $source]
    }
  }
}

check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set report [open $out/unconstrained.rpt]
set endpoint_names [lmap line [lsearch -all -inline -regexp [split [read $report] \n] {^\s+\S}] {string trim $line}]
close $report
set exempt [open $out/unconstrained_exempt.rpt w]
set unconstrained {}
foreach name $endpoint_names {
  if {$name in $clock_source_ports} {
    puts $exempt "$name clock source"
    continue
  }
  set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
  if {[llength $pin] != 1} {
    lappend unconstrained $name
    continue
  }
  set starts [get_fanin -to $pin -startpoints_only]
  set bounded [expr {[llength $starts] > 0}]
  foreach start $starts {
    set is_input [expr {[get_property $start is_port] && [get_property $start direction] eq "input"}]
    set bounds 0
    if {$is_input} {
      foreach path [find_timing_paths -from $start -to $pin -path_delay max] {
        incr bounds [$path is_path_delay]
      }
    }
    if {$bounds == 0} { set bounded 0 }
  }
  if {$bounded} {
    puts $exempt "$name max delay from [join [lmap start $starts {get_full_name $start}] {, }]"
  } else {
    lappend unconstrained $name
  }
}
close $exempt
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 4]"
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
