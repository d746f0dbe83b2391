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

proc early_arrival {pin} {
  get_property $pin arrival_min_rise
}

proc mean_early {pins} {
  set latencies {}
  foreach pin $pins {
    set arrival [early_arrival $pin]
    if {$arrival > -1e9 && $arrival < 1e9} { lappend latencies $arrival }
  }
  expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}

# a buffer of its own beside a macro's clock pin, outside the halo, the
# further ones of a chain side by side along the edge
proc hang_buffer {inst pin_name {suffix clock_buffer} {place 0} {master ""}} {
  global block db dbu macro_halo row_height sram_clock_buffer
  if {$master eq ""} { set master $sram_clock_buffer }
  set name [$inst getName]
  lassign [center [[$inst findITerm $pin_name] getBBox]] pin_x pin_y
  set box [$inst getBBox]
  set offset [expr {round(($macro_halo + 2.0) * $dbu)}]
  set shift [expr {$place * round(12.0 * $dbu)}]
  set gaps [list [expr {$pin_y - [$box yMin]}] [expr {[$box yMax] - $pin_y}] \
    [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}]]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set location [list [expr {$pin_x + $shift}] [expr {[$box yMin] - $offset - round($row_height * $dbu)}]] }
    1 { set location [list [expr {$pin_x + $shift}] [expr {[$box yMax] + $offset}]] }
    2 { set location [list [expr {[$box xMin] - $offset - 20 * $dbu}] [expr {$pin_y + $shift}]] }
    3 { set location [list [expr {[$box xMax] + $offset}] [expr {$pin_y + $shift}]] }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $master] ${name}_$suffix]
  # a net may not share its name with a cell, or the netlist cannot be read
  set buffer_net [odb::dbNet_create $block ${name}_${suffix}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm X] connect $buffer_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# tree nets by their distance from a target arrival, never one that another
# hung buffer drives, nor the clock port's own net: a buffer there loads a
# partition's clock pin, whose latency inside then depends on the top's driver
# more than its timing views tell (0.44 ns at the slow corner in one trial)
proc candidate_nets {root target} {
  global hung_buffers sram_buffer_delay sram_candidates
  set candidates {}
  foreach net [tree_nets $root] {
    if {[llength [$net getBTerms]]} { continue }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [[$driver getInst] getName] in $hung_buffers} { continue }
    lappend candidates [list $net [expr {abs([net_arrival $net] + $sram_buffer_delay - $target)}]]
  }
  lmap candidate [lrange [lsort -real -index 1 $candidates] 0 [expr {$sram_candidates - 1}]] {lindex $candidate 0}
}

proc hang_from {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
  estimate_parasitics -placement
}

# Each SRAM is clocked ahead of the registers around it by a buffer of its own,
# hung from the tree net that brings it closest to the advance at the slow
# corner while keeping at least the minimum advance at the fast one.
set hung_buffers {}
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

  set buffer [hang_buffer $inst A_CLK]
  foreach pin $sram_clock_pins {
    [$inst findITerm $pin] connect [[$buffer findITerm X] getNet]
  }

  set best {}
  foreach net [candidate_nets $root $target] {
    hang_from $buffer $net
    set advance [expr {[mean_arrival $register_pins] - [late_arrival [get_pins $name/A_CLK]]}]
    set fast [expr {[mean_early $register_pins] - [early_arrival [get_pins $name/A_CLK]]}]
    set score [list [expr {$fast < $sram_fast_advance ? $sram_fast_advance - $fast : 0.0}] \
      [expr {abs($advance - $sram_advance)}]]
    if {$best eq "" || [lindex $score 0] < [lindex $best 1 0]
        || ([lindex $score 0] == [lindex $best 1 0] && [lindex $score 1] < [lindex $best 1 1])} {
      set best [list $net $score]
    }
  }
  hang_from $buffer [lindex $best 0]
  lappend hung_buffers [$buffer getName]
}

# The tree builder aims the top's registers at the latest register inside each
# partition. A chain of buffers beside each partition's clock pin delays it
# until the mean of its registers comes closest to the mean of the top's own. The chain stays short and local, so that routing does not
# move its delay far from the estimate.
if {[info exists ::env(PART_LATENCY)] && [llength $trunk_blocks]} {
  set channel [open $::env(PART_LATENCY)]
  if {![regexp {mean (\S+)} [read $channel] -> part_latency]} {
    error "cts: no mean latency in $::env(PART_LATENCY)"
  }
  close $channel
  set top_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict values $scan_twin]} {
      lappend top_pins [get_pins [$inst getName]/CLK]
    }
  }
  set target [expr {[mean_arrival $top_pins] - $part_latency + $part_clock_bias}]
  set part_clocks {}
  foreach part $trunk_blocks {
    set inst [$block findInst $part]
    set iterm [$inst findITerm $clock_port_name]
    set pin [get_pins $part/$clock_port_name]
    set before [late_arrival $pin]
    set count 0
    while {$count < $part_clock_buffers && [late_arrival $pin] < $target} {
      set short [expr {$target - [late_arrival $pin]}]
      set net [$iterm getNet]
      set buffer [hang_buffer $inst $clock_port_name clock_delay$count $count [lindex $part_clock_masters 0]]
      [$buffer findITerm A] connect $net
      $iterm disconnect
      $iterm connect [[$buffer findITerm X] getNet]

      # the size of this step that brings the pin closest to the target
      set best {}
      foreach master $part_clock_masters {
        $buffer swapMaster [$db findMaster $master]
        estimate_parasitics -placement
        set error [expr {abs([late_arrival $pin] - $target)}]
        if {$best eq "" || $error < [lindex $best 1]} { set best [list $master $error] }
      }
      $buffer swapMaster [$db findMaster [lindex $best 0]]
      estimate_parasitics -placement

      # the last step stays only if it brings the pin closer to the target
      if {[lindex $best 1] > $short} {
        set buffer_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        estimate_parasitics -placement
        break
      }
      lappend hung_buffers [$buffer getName]
      incr count
    }
    dict set part_clocks $part [list $before [late_arrival $pin] $count]
  }
}

# The tree builder fills its nets up to the kit's fanout limit. Where the SRAM
# buffers push a net over it, they move to a twin of the net's driver placed
# beside it, which keeps their arrival close to the tree's.
foreach net [lsort -unique [lmap name $hung_buffers {[[$block findInst $name] findITerm A] getNet}]] {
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
    if {[[$iterm getInst] getName] in $hung_buffers} {
      $iterm disconnect
      $iterm connect $twin_net
    }
  }
  lappend hung_buffers [$twin getName]
}

# advances with every hung buffer in place, slow and fast
estimate_parasitics -placement
set report [open $out/sram_clock.rpt w]
foreach {name register_pins} $sram_registers {
  set registers [mean_arrival $register_pins]
  set arrival [late_arrival [get_pins $name/A_CLK]]
  set fast [expr {[mean_early $register_pins] - [early_arrival [get_pins $name/A_CLK]]}]
  set net [[[$block findInst ${name}_clock_buffer] findITerm A] getNet]
  puts $report [format "%s registers %.3f sram %.3f advance %.3f fast %.3f from %s (%d loads)" $name \
    $registers $arrival [expr {$registers - $arrival}] $fast [$net getName] [net_loads $net]]
}
if {[info exists part_clocks]} {
  puts $report [format "registers %.3f partition latency %.3f target %.3f" [mean_arrival $top_pins] $part_latency $target]
  dict for {part arrivals} $part_clocks {
    puts $report [format "%s clock before %.3f after %.3f with %d buffers" $part {*}$arrivals]
  }
}
close $report
set_dont_touch [get_cells $hung_buffers]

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

# The port budgets count from the mean of all registers, partitions' included,
# which only flat timing sees. The registers of the AXI slave and the report
# stream are clocked up to 0.2 ns ahead of that mean at the fast corner, so a
# delay cell ahead of each listed output's buffer keeps their hold.
foreach pattern $port_hold_outputs {
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} { continue }
    set buffer [driver_of [$bterm getNet]]
    if {$buffer eq "NULL"} { continue }
    set input [[$buffer getInst] findITerm A]
    set name [$bterm getName]
    regsub -all {[][]} $name _ name
    set delay [odb::dbInst_create $block [$db findMaster $port_hold_cell] ${name}_hold_delay]
    set delay_net [odb::dbNet_create $block ${name}_hold_delay_net]
    [$delay findITerm A] connect [$input getNet]
    set kept [[$buffer getInst] isDoNotTouch]
    [$buffer getInst] setDoNotTouch 0
    $input disconnect
    $input connect $delay_net
    [$buffer getInst] setDoNotTouch $kept
    [$delay findITerm X] connect $delay_net
    $delay setLocation {*}[[$buffer getInst] getLocation]
    $delay setPlacementStatus PLACED
    set_dont_touch [get_cells [$delay getName]]
  }
}
detailed_placement

source flow/timing.tcl

estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_options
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
