set stage_in 6_2_route
set timing_corners {slow_1p08V_125C fast_1p32V_m40C}
source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# the routed database as it stands, kept unless a round changes it
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v

# each mode from its own reading of the SDC, at both corners
set ::clock_tree_built 1
set scenes {}
foreach mode $eco_modes {
  set_mode $mode
  foreach corner $timing_corners {
    if {$mode eq [lindex $eco_modes 0]} {
      set scene $corner
    } else {
      set scene ${mode}_$corner
      define_scene $scene -mode $mode -liberty [level_libs $corner]
    }
    lappend scenes $scene $mode $corner
  }
  set ::MODE $mode
  read_sdc $::env(SDC)
  lower_port_minimum
  set_propagated_clock [all_clocks]
}

# wire values for every scene, so after the last one is defined
source $platform_dir/setRC.tcl
if {[info exists ::env(EXTRACTION_HOOK)] && $::env(EXTRACTION_HOOK) ne ""} {
  source $::env(EXTRACTION_HOOK)
}

# Extraction rewrites the wires in plain OpenROAD and drops the router's
# patches, so it only ever follows a write of the outputs.
proc measure {} {
  global out scenes timing_corners
  extract_corners $out/6_3_eco $timing_corners $scenes

  set figures {}
  foreach {scene mode corner} $scenes {
    dict set figures setup $scene [sta::worst_slack -max -scene $scene]
    dict set figures hold $scene [sta::worst_slack -min -scene $scene]
  }
  foreach {kind flag} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
    sta::redirect_string_begin
    report_check_types $flag -violators
    dict set figures $kind [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
  }
  return $figures
}

# how far the figures fall short of the margins and limits
proc shortfall {figures} {
  global eco_setup_margin eco_hold_margin
  set setup [tcl::mathfunc::min {*}[dict values [dict get $figures setup]]]
  set hold [tcl::mathfunc::min {*}[dict values [dict get $figures hold]]]
  list [format %.3f [expr {max(0.0, $eco_setup_margin - $setup)}]] \
    [format %.3f [expr {max(0.0, $eco_hold_margin - $hold)}]] \
    [expr {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout]}]
}
set met {0.000 0.000 0}

# master and place of every cell, and the pins of every signal net
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  return $cells
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members [list [$inst getName] [[$iterm getMTerm] getName] {*}[cell_state $inst]]
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

# Plain OpenROAD can stop on a pin without an access point (DRT-1231) on a net
# that no repair touched. Such a net loses its wire and the route starts again.
proc reroute {} {
  global out
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    if {![catch {tee -variable log [list detailed_route -output_drc $out/6_3_eco_drc.rpt]} message]} { return }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have} $log]
    if {[llength $pins] == 0} { error $message }
    foreach {line inst term} $pins {
      set wire [[[[$block findInst $inst] findITerm $term] getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: [expr {[llength $pins] / 3}] nets without pin access rerouted whole"
  }
  error "eco: detailed routing still stops on pins without access"
}

# The kit's LEF classes its decoupling cells as spacers, so remove_fillers
# would take them too. Only the fill cells go.
proc remove_fill {} {
  global fill_cells
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
      odb::dbInst_destroy $inst
    }
  }
}

set before [measure]
set after $before
set rounds 0
if {[shortfall $before] ne $met} {
  remove_fill
  set original [cells]
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  for {set round 1} {$round <= $eco_rounds} {incr round} {
    set start [cells]
    set start_pins [net_pins]

    global_route -start_incremental
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options

    # only new, resized and moved cells are legalized
    set locked {}
    foreach inst [$block getInsts] {
      if {[dict exists $start [$inst getName]] && [dict get $start [$inst getName]] eq [cell_state $inst]
          && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # the router keeps the wires of every net whose pins stayed as they were
    set rewired 0
    dict for {name members} [net_pins] {
      if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $members} { continue }
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rewired
    }
    global_route -end_incremental
    puts "eco round $round: $rewired nets to route again"
    if {$rewired == 0} { break }

    reroute
    if {[check_antennas] > 0} {
      repair_antennas $antenna_cell -ratio_margin $antenna_margin
      reroute
    }

    # Fill cells only. Decoupling cells placed after routing break the kit's
    # Metal1 spacing (M1.b), so the decoupling stage places them before it.
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    check_antennas -report_file $out/6_3_eco_antennas.rpt
    write_db $out/final.odb
    write_def $out/final.def
    write_verilog -remove_cells $fill_cells $out/final.v
    set rounds $round

    # another round only while the last one changed what is missed
    set previous $after
    set after [measure]
    if {[shortfall $after] in [list $met [shortfall $previous]]} { break }
    remove_fill
  }
}

# cells against the routed database, fill aside
set added 0
set resized 0
set moved 0
set removed 0
if {$rounds > 0} {
  set final [dict filter [cells] script {name state} {expr {[lindex $state 0] ni $fill_cells}}]
  dict for {name state} $final {
    if {![dict exists $original $name]} {
      incr added
    } elseif {[lindex [dict get $original $name] 0] ne [lindex $state 0]} {
      incr resized
    } elseif {[dict get $original $name] ne $state} {
      incr moved
    }
  }
  dict for {name state} $original {
    if {![dict exists $final $name]} { incr removed }
  }
}

# violations that the router left, or those of the routing stage if nothing was routed
set drc_file [expr {$rounds > 0 ? "$out/6_3_eco_drc.rpt" : "$out/6_route_drc.rpt"}]
set drc unknown
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  set drc [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}

set report [open $out/6_3_eco.rpt w]
if {$rounds > 0} {
  puts $report "result changed in $rounds round(s)"
} elseif {[shortfall $before] ne $met} {
  puts $report "result unchanged, since the repairs found nothing to change"
} else {
  puts $report "result unchanged, since every mode met the margins on the routed database"
}
puts $report "margins_met [expr {[shortfall $after] eq $met ? "yes" : "no"}]"
puts $report "setup_margin_ns $eco_setup_margin"
puts $report "hold_margin_ns $eco_hold_margin"
puts $report "cells_added $added"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "cells_removed $removed"
foreach {scene mode corner} $scenes {
  foreach check {setup hold} {
    puts $report [format "%s_ns %s %s before %.3f after %.3f" $check $mode $corner \
      [dict get $before $check $scene] [dict get $after $check $scene]]
  }
}
foreach kind {slew capacitance fanout} {
  puts $report "${kind}_violations before [dict get $before $kind] after [dict get $after $kind]"
}
puts $report "router_drc $drc ([file tail $drc_file])"
close $report
exit
