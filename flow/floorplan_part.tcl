source flow/kit.tcl
source flow/xcorr_part.tcl
set out $::env(OUT)
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
foreach lib $liberty_files { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design xcorr_part

# area with every flop as its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core and die from the frozen outline in the settings
foreach {size grid} [list $core_width $site_width $core_height $row_height] {
  if {abs($size / $grid - round($size / $grid)) > 1e-6} {
    utl::error FLW 3 "frozen core size $size um is off the $grid um grid"
  }
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set x0 $core_margin_x
set y0 $core_margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 $x1 $y1]

source flow/tracks.tcl

# macros by master, the accumulators in name order
proc macros_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set ring [macros_of $block RM_IHPSG13_1P_512x32*]
set template [macros_of $block RM_IHPSG13_1P_512x16*]
set accumulators [macros_of $block RM_IHPSG13_1P_512x64*]
if {[llength $ring] != 1 || [llength $template] != 1 || [llength $accumulators] != 2} {
  utl::error FLW 1 "expected one ring, one template and two accumulators"
}
lassign $accumulators acc_low acc_high

set macro_height [expr {[[$ring getMaster] getHeight] / double($dbu)}]
set ring_width [expr {[[$ring getMaster] getWidth] / double($dbu)}]
set acc_width [expr {[[$acc_low getMaster] getWidth] / double($dbu)}]
set column_width [expr {$core_width - $acc_width - $macro_halo}]
if {$column_width < 100} {
  utl::error FLW 2 "core of [format %.1f $core_width] um leaves no column east of the macros"
}

# bands from the south, lanes first
set free_height [expr {$core_height - 3 * $macro_height - $macro_gap}]
set lane_band [expr {round($lane_band_share * $free_height / $row_height) * $row_height}]
set ring_y [expr {$y0 + $lane_band}]
set acc_low_y [expr {ceil(($ring_y + $macro_height + $macro_gap - $y0) / $row_height) * $row_height + $y0}]
set acc_high_y [expr {$y1 - $macro_height}]
set template_x [expr {ceil(($x0 + $ring_width + $macro_gap) / $site_width) * $site_width}]

lassign [lmap {pattern orientation} $macro_plan {set orientation}] \
  ring_orientation template_orientation acc_low_orientation acc_high_orientation
place_macro -macro_name [$ring getName] -location [list $x0 $ring_y] \
  -orientation $ring_orientation -exact
place_macro -macro_name [$template getName] -location [list $template_x $ring_y] \
  -orientation $template_orientation -exact
place_macro -macro_name [$acc_low getName] -location [list $x0 $acc_low_y] \
  -orientation $acc_low_orientation -exact
place_macro -macro_name [$acc_high getName] -location [list $x0 $acc_high_y] \
  -orientation $acc_high_orientation -exact

# keep-out around every macro
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $ring $template $accumulators] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins on the south edge in interface order
set ports {}
foreach pattern $pin_order {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [lsearch -exact $ports $name] < 0} {
      lappend group $name
    }
  }
  lappend ports {*}[lsort -dictionary $group]
}
set all_signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend all_signal_ports [$bterm getName] }
}
set unplaced [lmap name $all_signal_ports {expr {$name in $ports ? [continue] : $name}}]
if {[llength $unplaced] > 0} {
  utl::error FLW 3 "ports in no pin group: [lrange $unplaced 0 9]"
}

set span [expr {$core_width - 40.0}]
set pitch [expr {min($pin_pitch, floor($span / ([llength $ports] - 1) / 0.48) * 0.48)}]
set pin_x [expr {round(($die_width - $pitch * ([llength $ports] - 1)) / 2 / 0.48) * 0.48}]
foreach name $ports {
  place_pin -pin_name $name -layer $pin_layer -location [list $pin_x 0] -force_to_die_boundary
  set pin_x [expr {$pin_x + $pitch}]
}


set report [open $out/floorplan.rpt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_width_um [format %.2f $core_width]"
puts $report "core_height_um [format %.2f $core_height]"
puts $report "die_width_um [format %.2f $die_width]"
puts $report "die_height_um [format %.2f $die_height]"
puts $report "utilization [format %.4f [expr {($cell_area + $macro_area) / $core_width / $core_height}]]"
puts $report "column_width_um [format %.1f $column_width]"
puts $report "lane_band_um [format %.2f $lane_band]"
puts $report "rotate_band_um [format %.2f [expr {$acc_high_y - $acc_low_y - $macro_height}]]"
puts $report "pin_pitch_um [format %.2f $pitch]"
close $report

write_db $out/1_floorplan.odb
exit
