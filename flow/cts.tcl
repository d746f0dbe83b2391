set stage_in 4_3_place
set timing_corners {slow_1p08V_125C fast_1p32V_m40C}
source flow/open.tcl

read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
if {[info exists ::env(EXTRACTION_HOOK)] && $::env(EXTRACTION_HOOK) ne ""} {
  source $::env(EXTRACTION_HOOK)
}
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins stay off the tree while it is built
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} { continue }
  set clock_net [[$inst findITerm A_CLK] getNet]
  foreach pin $sram_clock_pins {
    [$inst findITerm $pin] disconnect
  }
  lappend srams [list $inst $clock_net]
}

clock_tree_synthesis -sink_clustering_size $cts_cluster_size -apply_ndr none {*}$cts_options

# root buffers with their input straight inward of the clock pin: placed away
# from it, the router runs the trunk along the die edge among the other pins,
# where it cannot keep the double rule
set clock_pin [$block findBTerm $clock_port_name]
set pin_box [$clock_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
foreach iterm [[$clock_pin getNet] getITerms] {
  set root [$iterm getInst]
  set input_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2 - [lindex [$root getLocation] 0]}]
  $root setLocation [expr {$pin_x - $input_x}] [$core yMin]
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# tree nets in phase with the root, as places to hang an SRAM from
proc tree_nets {root} {
  set found [list $root]
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {![string match sg13g2_buf_* $name] && ![string match sg13g2_inv_* $name]} { continue }
      set output [[$iterm getInst] findITerm [expr {[string match *inv* $name] ? "Y" : "X"}]]
      set next [$output getNet]
      if {$next eq "NULL"} { continue }
      set phase [expr {$inverted ^ [string match *inv* $name]}]
      lappend queue $next $phase
      if {!$phase} { lappend found $next }
    }
  }
  return $found
}

proc net_arrival {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return 0.0 }
  late_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  incr count [llength [$net getBTerms]]
}

proc mean_arrival {pins} {
  set latencies {}
  foreach pin $pins {
    set arrival [late_arrival $pin]
    if {$arrival > -1e9 && $arrival < 1e9} { lappend latencies $arrival }
  }
  expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each SRAM is clocked ahead of the registers around it by a buffer of its own,
# hung from the tree net that brings it closest to the advance.
set sram_buffers {}
set sram_registers {}
foreach entry $srams {
  lassign $entry inst root
  set name [$inst getName]

  # registers wired to its pins, else every register
  set register_pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} { continue }
    foreach other [$net getITerms] {
      set register [$other getInst]
      if {[[$register getMaster] getName] ni [dict values $scan_twin]} { continue }
      lappend register_pins [get_pins [$register getName]/CLK]
    }
  }
  if {[llength $register_pins] == 0} {
    set register_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock == 1"]
  }
  dict set sram_registers $name $register_pins
  set target [expr {[mean_arrival $register_pins] - $sram_advance}]

  # the buffer beside the clock pin, outside the halo
  set pin_box [[$inst findITerm A_CLK] getBBox]
  set macro_box [$inst getBBox]
  lassign [center $pin_box] pin_x pin_y
  set below [expr {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y}]
  set offset [expr {round(($macro_halo + 2.0) * $dbu)}]
  set buffer_y [expr {$below ? [$macro_box yMin] - $offset - round($row_height * $dbu) : [$macro_box yMax] + $offset}]
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] ${name}_clock_buffer]
  set buffer_net [odb::dbNet_create $block ${name}_clock]
  $buffer_net setSigType CLOCK
  [$buffer findITerm X] connect $buffer_net
  foreach pin $sram_clock_pins {
    [$inst findITerm $pin] connect $buffer_net
  }
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED

  # try the closest few candidates by their own arrival, and keep the best
  # never from another SRAM's own buffer
  set candidates {}
  foreach net [tree_nets $root] {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [[$driver getInst] getName] in $sram_buffers} { continue }
    lappend candidates [list $net [expr {abs([net_arrival $net] + $sram_buffer_delay - $target)}]]
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 [expr {$sram_candidates - 1}]] {
    set net [lindex $candidate 0]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    estimate_parasitics -placement
    set advance [expr {[mean_arrival $register_pins] - [late_arrival [get_pins $name/A_CLK]]}]
    if {$best eq "" || abs($advance - $sram_advance) < abs([lindex $best 1] - $sram_advance)} {
      set best [list $net $advance]
    }
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $best 0]
  lappend sram_buffers [$buffer getName]
}

# The tree builder fills its nets up to the kit's fanout limit. Where the SRAM
# buffers push a net over it, they move to a twin of the net's driver placed
# beside it, which keeps their arrival close to the tree's.
foreach net [lsort -unique [lmap name $sram_buffers {[[$block findInst $name] findITerm A] getNet}]] {
  if {[net_loads $net] <= $clock_fanout_limit} { continue }
  set driver [[driver_of $net] getInst]
  set parent [[$driver findITerm A] getNet]
  set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]_sram]
  set twin_net [odb::dbNet_create $block [$net getName]_sram]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $parent
  [$twin findITerm X] connect $twin_net
  $twin setLocation {*}[$driver getLocation]
  $twin setPlacementStatus PLACED
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] in $sram_buffers} {
      $iterm disconnect
      $iterm connect $twin_net
    }
  }
  lappend sram_buffers [$twin getName]
}

# advances with every SRAM buffer in place
estimate_parasitics -placement
set report [open $out/sram_clock.rpt w]
foreach {name register_pins} $sram_registers {
  set registers [mean_arrival $register_pins]
  set arrival [late_arrival [get_pins $name/A_CLK]]
  set net [[[$block findInst ${name}_clock_buffer] findITerm A] getNet]
  puts $report [format "%s registers %.3f sram %.3f advance %.3f from %s (%d loads)" $name \
    $registers $arrival [expr {$registers - $arrival}] [$net getName] [net_loads $net]]
}
close $report
set_dont_touch [get_cells $sram_buffers]

# trunk nets at double width and spacing, from the clock port to the first
# buffers and on to each block's clock pin
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing
set clock_port [[$block findBTerm $clock_port_name] getNet]
set trunk [list $clock_port]
foreach part $trunk_blocks {
  set net [[[$block findInst $part] findITerm $clock_port_name] getNet]
  while {$net ne "NULL" && $net ne $clock_port} {
    lappend trunk $net
    set driver [driver_of $net]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
foreach net [lsort -unique $trunk] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

source flow/timing.tcl

estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $out/5_cts.odb

estimate_parasitics -placement
set report [open $out/5_cts.rpt w]
puts $report "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $report "tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $report "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
close $report
report_clock_skew > $out/5_cts_skew.rpt
foreach corner $timing_corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -digits 3 > $out/5_cts_${corner}_paths.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 3 >> $out/5_cts_${corner}_paths.rpt
}
exit
