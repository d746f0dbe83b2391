source flow/kit.tcl
source flow/xcorr_top.tcl
set out $::env(OUT)
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $liberty_files { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design xcorr_top

# area of the top's own cells, every flop as its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "xcorr_part"} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set partitions [lsort -command $by_name $partitions]
set srams [lsort -command $by_name $srams]
if {[llength $partitions] != 4 || [llength $srams] != 2} {
  utl::error FLW 30 "expected four partitions and two magnitude SRAMs"
}

# four partitions in a row above the strip of top logic
set part_master [[lindex $partitions 0] getMaster]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
set core_width [expr {4 * $part_width + 3 * $channel}]
if {abs($strip_height / $row_height - round($strip_height / $row_height)) > 1e-6} {
  utl::error FLW 31 "frozen strip height $strip_height um is off the row grid"
}
set core_height [expr {$strip_height + $part_height}]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
set x0 $die_margin
set y0 $die_margin
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 [expr {$x0 + $core_width}] [expr {$y0 + $core_height}]]

source flow/tracks.tcl

# partitions in a row, magnitude SRAMs either side of the middle
set orientations [lmap {pattern orientation} $macro_plan {set orientation}]
set part_y [expr {$y0 + $strip_height}]
foreach inst $partitions orientation [lrange $orientations 2 5] index {0 1 2 3} {
  set x [expr {$x0 + $index * ($part_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $part_y] -orientation $orientation -exact
}

# The channels between partitions carry straps, trunks and wires, not cells:
# the placer packed nearly 300 cells into the middle one, where global routing
# then overflowed.
foreach index {1 2 3} {
  set left [expr {round(($x0 + $index * ($part_width + $channel) - $channel) * $dbu)}]
  set right [expr {round(($x0 + $index * ($part_width + $channel)) * $dbu)}]
  odb::dbBlockage_create $block $left [expr {round($part_y * $dbu)}] $right \
    [expr {round(($y0 + $core_height) * $dbu)}]
}
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set middle [expr {$die_width / 2}]
set sram_x [list \
  [expr {floor(($middle - $sram_gap / 2 - $sram_width) / $site_width) * $site_width}] \
  [expr {ceil(($middle + $sram_gap / 2) / $site_width) * $site_width}]]
foreach inst $srams orientation [lrange $orientations 0 1] x $sram_x {
  place_macro -macro_name [$inst getName] -location [list $x [expr {$y0 + $sram_lift}]] \
    -orientation $orientation -exact
}

set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $partitions $srams] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins by interface, the clock at the middle of the south edge
proc ports_in_order {block patterns} {
  set ports {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern $name] && $name ni $ports} {
        lappend group $name
      }
    }
    lappend ports {*}[lsort -dictionary $group]
  }
  return $ports
}
set west [ports_in_order $block $pin_order_west]
set east [ports_in_order $block $pin_order_east]
set south [ports_in_order $block $pin_order_south]
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend signal_ports [$bterm getName] }
}
set unplaced [lmap name $signal_ports {expr {$name in [concat $west $east $south] ? [continue] : $name}}]
if {[llength $unplaced] > 0} {
  utl::error FLW 31 "ports in no pin group: [lrange $unplaced 0 9]"
}

foreach {ports x} [list $west 0 $east $die_width] {
  set pin_y [expr {$y0 + $macro_halo}]
  foreach name $ports {
    place_pin -pin_name $name -layer Metal3 -location [list $x $pin_y] -force_to_die_boundary
    set pin_y [expr {$pin_y + $side_pin_pitch}]
  }
}
set clock_index [lsearch -exact $south $middle_pin]
set pin_x [expr {round(($middle - $clock_index * $south_pin_pitch) / 0.48) * 0.48}]
foreach name $south {
  place_pin -pin_name $name -layer Metal4 -location [list $pin_x 0] -force_to_die_boundary
  set pin_x [expr {$pin_x + $south_pin_pitch}]
}

set report [open $out/floorplan.rpt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "sram_area_um2 [format %.1f $sram_area]"
puts $report "partition_um [format %.2f $part_width] [format %.2f $part_height]"
puts $report "strip_height_um [format %.2f $strip_height]"
puts $report "strip_utilization [format %.4f [expr {($cell_area + $sram_area) / $core_width / $strip_height}]]"
puts $report "core_width_um [format %.2f $core_width]"
puts $report "core_height_um [format %.2f $core_height]"
puts $report "die_width_um [format %.2f $die_width]"
puts $report "die_height_um [format %.2f $die_height]"
close $report

write_db $out/1_floorplan.odb
exit
