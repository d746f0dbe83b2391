set stage_in 3_grid
source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width_dbu [expr {round($site_width * $dbu)}]
set row_height_dbu [expr {round($row_height * $dbu)}]

# keep-outs: macros with their halos, placement blockages, the pin row
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins {0 0 0 0}
  if {$halo ne "NULL"} {
    set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lassign $margins left bottom right top
  lappend keep_outs [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$spare_pin_depth > 0} {
  lappend keep_outs [list [$core xMin] [$core yMin] [$core xMax] \
    [expr {[$core yMin] + round($spare_pin_depth * $dbu)}]]
}

proc subtract {spans low high} {
  set result {}
  foreach span $spans {
    lassign $span a b
    if {$high <= $a || $low >= $b} {
      lappend result $span
      continue
    }
    if {$a < $low} { lappend result [list $a $low] }
    if {$high < $b} { lappend result [list $high $b] }
  }
  return $result
}

proc intersect {first second} {
  set result {}
  foreach span $first {
    lassign $span a b
    foreach other $second {
      lassign $other c d
      set low [expr {max($a, $c)}]
      set high [expr {min($b, $d)}]
      if {$low < $high} { lappend result [list $low $high] }
    }
  }
  return $result
}

proc clear_of {spans boxes low high} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 < $high && $low < $y1} {
      set spans [subtract $spans $x0 $x1]
    }
  }
  return $spans
}

# rows by height, with what the keep-outs leave of each
set row_spans {}
set row_orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict lappend row_orients [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_spans]]
set legal {}
foreach y $row_ys {
  dict set legal $y [clear_of [dict get $row_spans $y] $keep_outs $y [expr {$y + $row_height_dbu}]]
}

# island outline from its rows of cells
set island_rows [llength $spare_island]
set island_width 0
foreach cells $spare_island {
  set width 0
  foreach {suffix master} $cells {
    incr width [[$db findMaster $master] getWidth]
  }
  set island_width [expr {max($island_width, $width)}]
}
set island_height [expr {$island_rows * $row_height_dbu}]

# Where an island may stand with its lowest row at each height: the spans
# that every row of it keeps clear. Rows must follow each other.
set island_spans {}
foreach y $row_ys {
  set spans [dict get $legal $y]
  for {set step 1} {$step < $island_rows} {incr step} {
    set above [expr {$y + $step * $row_height_dbu}]
    if {![dict exists $legal $above]} {
      set spans {}
      break
    }
    set spans [intersect $spans [dict get $legal $above]]
  }
  if {[llength $spans]} { dict set island_spans $y $spans }
}
if {[dict size $island_spans] == 0} {
  utl::error FLW 60 "no rows left for a spare island of $island_rows rows"
}

# extent of the rows that the keep-outs leave
set x_low [$core xMax]
set x_high [$core xMin]
set y_low [$core yMax]
set y_high [$core yMin]
dict for {y spans} $legal {
  foreach span $spans {
    set x_low [expr {min($x_low, [lindex $span 0])}]
    set x_high [expr {max($x_high, [lindex $span 1])}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y + $row_height_dbu)}]
  }
}

# Each island stands in the middle of a tile, the tiles as near the pitch as
# whole numbers of them across the rows allow, so that no register lies
# further than half a tile's diagonal from a point.
set pitch [expr {$spare_pitch * $dbu}]
set columns [expr {max(1, round(($x_high - $x_low) / $pitch))}]
set lines [expr {max(1, round(($y_high - $y_low) / $pitch))}]
set x_pitch [expr {($x_high - $x_low) / double($columns)}]
set y_pitch [expr {($y_high - $y_low) / double($lines)}]
set points {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend points [list [expr {$x_low + ($column + 0.5) * $x_pitch}] [expr {$y_low + ($line + 0.5) * $y_pitch}]]
  }
}

# Nearest place for an island centred on a point, clear of every island so
# far. Returns lower-left corner and distance, or nothing.
proc nearest_place {point islands} {
  global island_spans island_width island_height site_width_dbu core
  lassign $point x y
  set want_x [expr {$x - $island_width / 2.0}]
  set want_y [expr {$y - $island_height / 2.0}]
  set origin [$core xMin]
  set boxes [lmap island $islands {lrange $island 1 4}]
  set best {}
  dict for {row_y spans} $island_spans {
    set dy [expr {$row_y - $want_y}]
    if {$best ne "" && abs($dy) >= [lindex $best 2]} { continue }
    foreach span [clear_of $spans $boxes $row_y [expr {$row_y + $island_height}]] {
      lassign $span a b
      set low [expr {$origin + int(ceil(($a - $origin) / double($site_width_dbu))) * $site_width_dbu}]
      set high [expr {$origin + int(floor(($b - $island_width - $origin) / double($site_width_dbu))) * $site_width_dbu}]
      if {$low > $high} { continue }
      set place_x [expr {$origin + round(($want_x - $origin) / double($site_width_dbu)) * $site_width_dbu}]
      set place_x [expr {min(max($place_x, $low), $high)}]
      set distance [expr {hypot($place_x - $want_x, $dy)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $place_x $row_y $distance]
      }
    }
  }
  return $best
}

# Points on legal rows take their place first. A point in a keep-out then
# goes to the nearest legal place, and where that lies within the merge
# distance of an island it adds no reach and is merged into that island.
set snap [expr {hypot($site_width_dbu, $row_height_dbu) / 2.0}]
set islands {}
set displaced {}
set index 0
foreach point $points {
  set place [nearest_place $point $islands]
  if {$place ne "" && [lindex $place 2] <= $snap} {
    lassign $place x y
    lappend islands [list $index $x $y [expr {$x + $island_width}] [expr {$y + $island_height}] $point]
  } else {
    lappend displaced $index
  }
  incr index
}
set moved 0
set merged {}
foreach index $displaced {
  set point [lindex $points $index]
  set place [nearest_place $point $islands]
  if {$place eq ""} {
    utl::error FLW 61 "no legal place for the spare island of grid point $index"
  }
  lassign $place x y
  set center_x [expr {$x + $island_width / 2.0}]
  set center_y [expr {$y + $island_height / 2.0}]
  set closest {}
  foreach island $islands {
    lassign $island other x0 y0 x1 y1
    set distance [expr {hypot(($x0 + $x1) / 2.0 - $center_x, ($y0 + $y1) / 2.0 - $center_y)}]
    if {$closest eq "" || $distance < [lindex $closest 1]} { set closest [list $other $distance] }
  }
  if {$closest ne "" && [lindex $closest 1] < $spare_merge * $dbu} {
    lappend merged [list $index {*}$closest]
    continue
  }
  lappend islands [list $index $x $y [expr {$x + $island_width}] [expr {$y + $island_height}] $point]
  incr moved
}
set islands [lsort -integer -index 0 $islands]

proc row_orient {y x} {
  global row_orients dbu
  foreach segment [dict get $row_orients $y] {
    lassign $segment x0 x1 orient
    if {$x >= $x0 && $x < $x1} { return $orient }
  }
  utl::error FLW 62 "no row at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 63 "[[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

set scan_enable_net [$block findNet $scan_enable]
set clock_net [[$block findBTerm $clock_port_name] getNet]
if {$scan_enable_net eq "NULL" || $clock_net eq "NULL"} {
  utl::error FLW 64 "no $scan_enable or $clock_port_name net for the spare flops"
}

# Cells in their rows' orientation, fixed. Logic inputs go to the island's
# own tie nets as spare_ties gives them. The flops' scan input takes
# their own output, as the scan stage leaves every flop, so that the stitch
# puts them on the chains.
set number 0
set names {}
foreach island $islands {
  lassign $island index x y
  set prefix spare_i[format %02d $number]
  lappend names $prefix
  set ties {}
  foreach net [lsort -unique [concat {*}[lmap {suffix pins} $spare_ties {dict values $pins}]]] {
    dict set ties $net [odb::dbNet_create $block ${prefix}_$net]
  }
  set row_y $y
  foreach cells $spare_island {
    set cell_x $x
    foreach {suffix master_name} $cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
      $inst setOrient [row_orient $row_y $cell_x]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]

      if {[regexp {^tie(lo|hi)(\d+)$} $suffix -> tie_level tie_number]} {
        connect $inst [expr {$tie_level eq "lo" ? "L_LO" : "L_HI"}] [dict get $ties $tie_level$tie_number]
      } else {
        dict for {pin net} [dict get $spare_ties $suffix] {
          connect $inst $pin [dict get $ties $net]
        }
      }
      if {[$master findMTerm SCD] ne "NULL"} {
        set q_net [odb::dbNet_create $block ${prefix}_${suffix}_q]
        connect $inst Q $q_net
        connect $inst SCD $q_net
        connect $inst SCE $scan_enable_net
        connect $inst CLK $clock_net
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
          utl::error FLW 65 "[$inst getName] input [[$iterm getMTerm] getName] left open"
        }
      }
    }
    incr row_y $row_height_dbu
  }
  incr number
}
global_connect

# one line an island, grid point and placed corner in um
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  if {![string match spare_i* [$inst getName]]} { continue }
  incr cells
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open $out/spares.rpt w]
puts $report [format "%-10s %9s %9s %9s %9s %8s" island grid_x grid_y x y moved]
set largest 0.0
foreach island $islands name $names {
  lassign $island index x y x1 y1 point
  lassign $point grid_x grid_y
  set distance [expr {hypot(($x + $x1) / 2.0 - $grid_x, ($y + $y1) / 2.0 - $grid_y) / $dbu}]
  set largest [expr {max($largest, $distance)}]
  puts $report [format "%-10s %9.2f %9.2f %9.2f %9.2f %8.2f" $name [expr {$grid_x / $dbu}] \
    [expr {$grid_y / $dbu}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
}
foreach entry $merged {
  lassign $entry index other distance
  lassign [lindex $points $index] grid_x grid_y
  set into [lindex $names [lsearch -index 0 $islands $other]]
  puts $report [format "merged grid point %.2f %.2f into %s, %.2f um from its nearest legal place" \
    [expr {$grid_x / $dbu}] [expr {$grid_y / $dbu}] $into [expr {$distance / $dbu}]]
}
puts $report "grid $columns x $lines pitch_um [format %.2f [expr {$x_pitch / $dbu}]] [format %.2f [expr {$y_pitch / $dbu}]] points [llength $points]\
  on_grid [expr {[llength $islands] - $moved}] moved $moved merged [llength $merged]"
puts $report "largest_move_um [format %.2f $largest]"
puts $report "islands [llength $islands] cells $cells area_um2 [format %.1f $area]"
close $report
puts "spares: [llength $islands] islands, $moved moved, [llength $merged] merged, $cells cells"

write_db $out/3_1_spares.odb
exit
