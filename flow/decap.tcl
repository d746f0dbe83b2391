set stage_in 5_cts
set timing_corners {slow_1p08V_125C}
source flow/open.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(EXTRACTION_HOOK)] && $::env(EXTRACTION_HOOK) ne ""} {
  source $::env(EXTRACTION_HOOK)
}
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# workload power of every cell at the power corner
source $::env(ACTIVITY_HOOK)
read_activity $activity_scope $::env(ACTIVITY_VCD)
report_activity_annotation > $out/5_1_decap_activity.rpt
report_power -instances [get_cells *] -digits 6 -format json > $out/5_1_decap_power.json
set channel [open $out/5_1_decap_power.json]
set powers {}
foreach {match name total} [regexp -all -inline {"name":\s*"([^"]*)"[^\}]*?"total":\s*([-+0-9.eE]+)} [read $channel]] {
  dict set powers [string map {\\ ""} $name] $total
}
close $channel

# rows, each as a list of site ranges, keyed by its y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set bottom [lindex $row_ys 0]

proc covered_rows {low high} {
  global row_ys rows bottom row_height
  set first [expr {max(0, ($low - $bottom) / $row_height)}]
  set found {}
  for {set y [expr {$bottom + $first * $row_height}]} {$y < $high} {incr y $row_height} {
    if {$y + $row_height > $low && [dict exists $rows $y]} { lappend found $y }
  }
  return $found
}

# Keep-outs (macros with their halos, placement blockages) leave the open
# rows, and every placed or fixed cell, spare islands included, is an obstacle.
array set keep_out {}
array set taken {}
set bin [expr {round($decap_bin * $dbu)}]
array set bin_power {}
array set bin_cells {}
set macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  set power [expr {[dict exists $powers $name] ? [dict get $powers $name] : 0.0}]
  if {[$master isBlock]} {
    set left [$box xMin]
    set bottom_edge [$box yMin]
    set right [$box xMax]
    set top [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set left [expr {$left - [$halo xMin]}]
      set bottom_edge [expr {$bottom_edge - [$halo yMin]}]
      set right [expr {$right + [$halo xMax]}]
      set top [expr {$top + [$halo yMax]}]
    }
    foreach y [covered_rows $bottom_edge $top] {
      lappend keep_out($y) [list $left $right]
    }
    if {[$master getName] in $sram_masters} {
      lappend macros [list $left $bottom_edge $right $top $power]
    }
    continue
  }
  foreach y [covered_rows [$box yMin] [$box yMax]] {
    lappend taken($y) [list [$box xMin] [$box xMax]]
  }
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  set bin_power($key) [expr {[info exists bin_power($key)] ? $bin_power($key) + $power : $power}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach y [covered_rows [$box yMin] [$box yMax]] {
    lappend keep_out($y) [list [$box xMin] [$box xMax]]
  }
}

# parts of [low, high) that no interval of the list covers
proc open_spans {low high intervals} {
  set spans {}
  set at $low
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval left right
    if {$right <= $at} { continue }
    if {$left >= $high} { break }
    if {$left > $at} { lappend spans [list $at $left] }
    set at [expr {max($at, $right)}]
  }
  if {$at < $high} { lappend spans [list $at $high] }
  return $spans
}

# row area of the spans in one row, by bin
proc add_by_bin {name spans y} {
  upvar $name area
  global bin row_height
  foreach span $spans {
    lassign $span left right
    for {set x [expr {$left / $bin * $bin}]} {$x < $right} {incr x $bin} {
      set key [expr {$x / $bin}],[expr {($y + $row_height / 2) / $bin}]
      set width [expr {(min($right, $x + $bin) - max($left, $x)) * $row_height}]
      if {[info exists area($key)]} {
        set area($key) [expr {$area($key) + $width}]
      } else {
        set area($key) $width
      }
    }
  }
}

# Open row area by bin, and the decoupling sites in every gap between
# obstacles, packed from the gap's left end. A gap's slots are ranked by
# their place in it, so that each gap fills to about the same share and
# keeps its right end free.
set master [$db findMaster $decap_cell]
set decap_width [$master getWidth]
array set bin_open {}
array set bin_slots {}
foreach y $row_ys {
  set keep [expr {[info exists keep_out($y)] ? $keep_out($y) : {}}]
  set cells [expr {[info exists taken($y)] ? $taken($y) : {}}]
  set obstacles [concat $keep $cells]
  add_by_bin bin_cells $cells $y
  foreach span [dict get $rows $y] {
    lassign $span row_left row_right orient
    add_by_bin bin_open [open_spans $row_left $row_right $keep] $y
    foreach gap [open_spans $row_left $row_right $obstacles] {
      lassign $gap left right
      set left [expr {$row_left + ($left - $row_left + $site_width - 1) / $site_width * $site_width}]
      set fits [expr {($right - $left) / $decap_width}]
      # slots of equal rank are taken in a scattered order, not row by row
      for {set slot 0} {$slot < $fits} {incr slot} {
        set x [expr {$left + $slot * $decap_width}]
        set key [expr {($x + $decap_width / 2) / $bin}],[expr {($y + $row_height / 2) / $bin}]
        lappend bin_slots($key) [list [expr {($slot + 0.5) / $fits}] [expr {($x / $site_width * 7919 + $y) % 65521}] $x $y $orient]
      }
    }
  }
}

# An SRAM draws its current through the grid around it, so its power is
# shared by the bins within one bin of its halo, by their open row area.
foreach macro $macros {
  lassign $macro left bottom_edge right top power
  set near {}
  set area 0
  for {set column [expr {max(0, $left / $bin - 1)}]} {$column <= $right / $bin + 1} {incr column} {
    for {set line [expr {max(0, $bottom_edge / $bin - 1)}]} {$line <= $top / $bin + 1} {incr line} {
      if {[info exists bin_open($column,$line)]} {
        lappend near $column,$line
        incr area $bin_open($column,$line)
      }
    }
  }
  foreach key $near {
    set share [expr {$power * $bin_open($key) / double($area)}]
    set bin_power($key) [expr {[info exists bin_power($key)] ? $bin_power($key) + $share : $share}]
  }
}

# capacity of each bin up to the density cap
set decap_area [expr {double($decap_width) * $row_height}]
set wanted [expr {int(ceil($decap_target_pf * 1000.0 / $decap_cell_ff))}]
set total_power [tcl::mathop::+ 0.0 {*}[lmap {key value} [array get bin_power] {set value}]]
array set capacity {}
foreach key [array names bin_open] {
  set cells [expr {[info exists bin_cells($key)] ? $bin_cells($key) : 0}]
  set room [expr {int(floor(($decap_density_cap * $bin_open($key) - $cells) / $decap_area))}]
  set slots [expr {[info exists bin_slots($key)] ? [llength $bin_slots($key)] : 0}]
  set capacity($key) [expr {max(0, min($room, $slots))}]
  if {![info exists bin_power($key)]} { set bin_power($key) 0.0 }
}

# Each bin takes its share of the cells by power. A bin at the cap keeps
# what fits, and the rest goes to the others by their power.
array set count {}
set open_bins {}
set capped {}
foreach key [array names bin_open] {
  set count($key) 0
  if {$bin_power($key) == 0.0} { continue }
  if {$capacity($key) > 0} {
    lappend open_bins $key
  } else {
    lappend capped $key
  }
}
set full_before [llength $capped]
set remaining $wanted
while {$remaining > 0 && [llength $open_bins] > 0} {
  set power [tcl::mathop::+ 0.0 {*}[lmap key $open_bins {set bin_power($key)}]]
  set full {}
  foreach key $open_bins {
    if {$remaining * $bin_power($key) / $power >= $capacity($key)} { lappend full $key }
  }
  if {[llength $full] == 0} {
    set shares {}
    set given 0
    foreach key $open_bins {
      set share [expr {$remaining * $bin_power($key) / $power}]
      set count($key) [expr {int(floor($share))}]
      incr given $count($key)
      lappend shares [list $key [expr {$share - floor($share)}]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $shares] 0 [expr {$remaining - $given - 1}]] {
      incr count([lindex $entry 0])
    }
    set remaining 0
    break
  }
  foreach key $full {
    set count($key) $capacity($key)
    incr remaining -$capacity($key)
    lappend capped $key
  }
  set open_bins [lmap key $open_bins {
    if {$key in $full} continue
    set key
  }]
}

# fixed cells in the chosen sites
set placed 0
foreach key [lsort [array names count]] {
  if {$count($key) == 0} { continue }
  set slots [lsort -real -index 0 [lsort -integer -index 1 $bin_slots($key)]]
  foreach slot [lrange $slots 0 [expr {$count($key) - 1}]] {
    lassign $slot rank scatter x y orient
    set inst [odb::dbInst_create $block $master decap_$placed]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr placed
  }
}
global_connect

set unconnected 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $decap_cell} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {POWER GROUND}} { incr unconnected }
  }
}
check_placement -verbose

# Liberty leakage of one cell at every corner
set leakage {}
foreach leakage_corner [dict keys $corners] {
  set channel [open [lindex [kit_libs $leakage_corner] 0]]
  set text [read $channel]
  close $channel
  regexp {leakage_power_unit\s*:\s*"?([0-9.]+)([a-zA-Z]+)"?} $text -> factor unit
  set scale [expr {$factor * [dict get {pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3} $unit]}]
  set pattern [string map [list CELL $decap_cell] {cell\s*\(\s*"?CELL"?\s*\)\s*\{[^\}]*?cell_leakage_power\s*:\s*([-+0-9.eE]+)}]
  if {![regexp $pattern $text -> value]} {
    error "decap: no leakage of $decap_cell in [lindex [kit_libs $leakage_corner] 0]"
  }
  dict set leakage $leakage_corner [expr {$value * $scale}]
}

set capacitance [expr {$placed * $decap_cell_ff / 1000.0}]
set shortfall [expr {max(0.0, $decap_target_pf - $capacitance)}]
set capped_power [tcl::mathop::+ 0.0 {*}[lmap key $capped {set bin_power($key)}]]
set open_area [tcl::mathop::+ 0 {*}[lmap {key value} [array get bin_open] {set value}]]
set cells_area [tcl::mathop::+ 0 {*}[lmap {key value} [array get bin_cells] {set value}]]
set densest 0.0
foreach key [array names bin_open] {
  if {$count($key) == 0} { continue }
  set cells [expr {[info exists bin_cells($key)] ? $bin_cells($key) : 0}]
  set densest [expr {max($densest, ($cells + $count($key) * $decap_area) / $bin_open($key))}]
}
set micron2 [expr {double($dbu) * $dbu}]

set report [open $out/decap.rpt w]
puts $report "cell $decap_cell"
puts $report "cells $placed"
puts $report [format "area_um2 %.0f" [expr {$placed * $decap_area / $micron2}]]
puts $report [format "capacitance_pf %.1f target %.1f (%.2f fF a cell)" $capacitance $decap_target_pf $decap_cell_ff]
dict for {leakage_corner watts} $leakage {
  puts $report [format "leakage_uw %s %.2f" $leakage_corner [expr {$placed * $watts * 1e6}]]
}
puts $report [format "power_mw %s %.3f" [lindex $timing_corners 0] [expr {$total_power * 1e3}]]
puts $report [format "bins %d of %.0f um, density cap %.2f" [array size bin_open] $decap_bin $decap_density_cap]
puts $report [format "bins_capped %d with %.1f%% of the power, %d of them full before the stage" [llength $capped] \
  [expr {$total_power > 0 ? 100.0 * $capped_power / $total_power : 0.0}] $full_before]
puts $report [format "row_density %.3f before %.3f after, densest bin with decoupling %.3f" \
  [expr {$cells_area / double($open_area)}] [expr {($cells_area + $placed * $decap_area) / double($open_area)}] $densest]
puts $report [format "shortfall_pf %.1f" $shortfall]
puts $report "unconnected_supply_pins $unconnected"
close $report

if {$unconnected > 0} {
  error "decap: $unconnected supply pins of the decoupling cells are not on VDD or VSS"
}
if {$shortfall > 0 && !$decap_shortfall_allowed} {
  error [format "decap: the rows take only %.1f of %.1f pF below the density cap of %.2f; shortfall %.1f pF" \
    $capacitance $decap_target_pf $decap_density_cap $shortfall]
} elseif {$shortfall > 0} {
  puts [format "decap: shortfall of %.1f pF below the density cap, allowed by decap_shortfall_allowed" $shortfall]
}

write_db $out/5_1_decap.odb
exit
