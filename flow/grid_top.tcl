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

# six taps a rail on the ring's TopMetal2, three north and three south
set layer [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
set report [open $out/taps.rpt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer || [$wire getWireShapeType] ne "RING"} {
        continue
      }
      set north [expr {[$wire yMin] > ([$die yMax] + [$die yMin]) / 2}]
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      foreach share {0.1667 0.5 0.8333} {
        set x [expr {round(([$die xMin] + $share * [$die dx]) / $dbu) * $dbu}]
        set half [expr {round($tap_size * $dbu / 2)}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
        $pin setPlacementStatus FIRM
        puts $report "$net_name [expr {$north ? "north" : "south"}] TopMetal2 [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
      }
    }
  }
}
close $report

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $out/grid_$net.rpt
}

write_db $out/3_grid.odb
exit
