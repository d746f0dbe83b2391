set stage_in 2_scan
source flow/open.tcl

# supplies, with the SRAM array on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps in pairs on a pitch that divides the partitions' pitch, so
# that one pair runs up the middle of every channel from ring to ring. Over a
# partition TopMetal1 is the partition's, and the channels are the only way
# down from the north taps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set west [[$block findInst u_part0] getBBox]
set east [[$block findInst u_part1] getBBox]
set part_pitch [expr {([$east xMin] - [$west xMin]) / double($dbu)}]
set channel_middle [expr {([$west xMax] + [$east xMin]) / 2.0 / $dbu}]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid] / double($dbu)}]
set topmetal1_pitch [expr {round($part_pitch / round($part_pitch / $topmetal1_pitch) / $grid) * $grid}]
set pair_start [expr {$channel_middle - ($topmetal1_width + $topmetal1_spacing) / 2 - $core_x}]
set topmetal1_offset [expr {round(fmod($pair_start, $topmetal1_pitch) / $grid) * $grid}]

# ring in the margin, TopMetal1 beside the partitions, TopMetal2 across the die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset $topmetal1_offset -spacing $topmetal1_spacing -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch \
  -offset [expr {$topmetal2_pitch / 4}] -spacing [expr {$topmetal2_pitch / 2 - $topmetal2_width}] \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partition pins joined from TopMetal2
define_pdn_grid -name partition -voltage_domains CORE -macro -cells xcorr_part
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# magnitude SRAM grid, Metal5 across their Metal4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_metal5_width -pitch $sram_metal5_pitch \
  -offset [expr {$sram_metal5_pitch / 4}] -spacing [expr {$sram_metal5_pitch / 2 - $sram_metal5_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Six taps a rail, three north and three south, each a TopMetal2 stub from
# its ring out to the die edge, where the chip's straps abut. The VDD ring is
# the outer one, so it is cut where a VSS stub passes, with its vias there,
# and each VSS tap stands beside its VDD tap.
set layer [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
set middle_y [expr {([$die yMax] + [$die yMin]) / 2}]
set half [expr {round($tap_size * $dbu / 2)}]
set clearance [expr {round($tap_clearance * $dbu)}]
set rings {}
set ring_rows {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire getWireShapeType] eq "RING"} {
        dict set rings $net_name [expr {[$wire yMin] > $middle_y}] $wire
        dict set ring_rows $net_name [expr {[$wire yMin] > $middle_y}] [list [$wire yMin] [$wire yMax]]
      }
    }
  }
}

# A VSS stub, its gap and the bridge across the gap keep clear of the vias
# that join VDD straps to the outer ring.
proc clear_of_vias {x vias reach} {
  foreach span $vias {
    lassign $span x0 x1
    if {$x1 > $x - $reach && $x0 < $x + $reach} {
      return 0
    }
  }
  return 1
}
set ring_span [expr {round($ring_width * $dbu)}]
set reach [expr {$half + 2 * $clearance + $ring_span}]

set taps {}
foreach north {0 1} {
  set wire [dict get $rings VDD $north]
  set vias {}
  foreach via [[$wire getSWire] getWires] {
    if {[$via isVia] && [$via yMax] > [$wire yMin] && [$via yMin] < [$wire yMax]} {
      lappend vias [list [$via xMin] [$via xMax]]
    }
  }
  foreach share {0.1667 0.5 0.8333} {
    set x [expr {round(([$die xMin] + $share * [$die dx]) / $dbu) * $dbu + round($tap_pair_offset * $dbu)}]
    for {set step 0} {![clear_of_vias $x $vias $reach]} {incr step} {
      set x [expr {$x + ($step % 2 ? 1 : -1) * ($step + 1) * $dbu}]
    }
    dict lappend taps VSS [list $north $x]
    dict lappend taps VDD [list $north [expr {$x - 2 * round($tap_pair_offset * $dbu)}]]
  }
}

# The ring's corner via joins each end of a bridge to the ring, since both
# are as wide as the ring.
set ring_via ""
foreach via [[[dict get $rings VDD 0] getSWire] getWires] {
  if {[$via isVia] && [$via dx] == [[dict get $rings VDD 0] dy] && [$via dy] == [$via dx]} {
    set ring_via [$via getBlockVia]
  }
}
if {$ring_via eq ""} {
  utl::error FLW 40 "no corner via on the VDD ring to bridge its gaps with"
}
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]

# gaps in the outer ring, bridged on TopMetal1 under the VSS stubs
foreach north {0 1} {
  set wire [dict get $rings VDD $north]
  set swire [$wire getSWire]
  set y0 [$wire yMin]
  set y1 [$wire yMax]
  set pieces [list [$wire xMin]]
  foreach tap [dict get $taps VSS] {
    lassign $tap tap_north x
    if {$tap_north == $north} {
      lappend pieces [expr {$x - $half - $clearance}] [expr {$x + $half + $clearance}]
    }
  }
  lappend pieces [$wire xMax]
  odb::dbSBox_destroy $wire
  foreach {x0 x1} $pieces {
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 RING
  }
  set cut {}
  foreach {x0 x1} [lrange $pieces 1 end-1] {
    foreach via [$swire getWires] {
      if {[$via isVia] && [$via xMax] > $x0 && [$via xMin] < $x1 && [$via yMax] > $y0 && [$via yMin] < $y1} {
        lappend cut $via
      }
    }
  }
  foreach via $cut {
    odb::dbSBox_destroy $via
  }
  foreach {x0 x1} [lrange $pieces 1 end-1] {
    set bridge_x0 [expr {$x0 - $ring_span}]
    set bridge_x1 [expr {$x1 + $ring_span}]
    odb::dbSBox_create $swire $topmetal1 $bridge_x0 $y0 $bridge_x1 $y1 STRIPE
    foreach via_x [list [expr {$bridge_x0 + $ring_span / 2}] [expr {$bridge_x1 - $ring_span / 2}]] {
      odb::dbSBox_create $swire $ring_via $via_x [expr {($y0 + $y1) / 2}] STRIPE
    }
  }
}

# stubs and pins
set report [open $out/taps.rpt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach tap [dict get $taps $net_name] {
    lassign $tap north x
    lassign [dict get $ring_rows $net_name $north] ring_y0 ring_y1
    if {$north} {
      set y0 $ring_y0
      set y1 [$die yMax]
    } else {
      set y0 [$die yMin]
      set y1 $ring_y1
    }
    odb::dbSBox_create $swire $layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1 STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
    $pin setPlacementStatus FIRM
    puts $report "$net_name [expr {$north ? "north" : "south"}] TopMetal2 [expr {$x / double($dbu)}] [expr {($y0 + $y1) / 2.0 / $dbu}]"
  }
}
close $report

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $out/grid_$net.rpt
}

write_db $out/3_grid.odb
exit
