set stage_in 4_1_global
source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lockup_master [$db findMaster $lockup_cell]
set tie_master [$db findMaster $tie_high_cell]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc bterm_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 40 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The clock domain of a register is the first instance on the way back to the
# clock port that matches a domain's pattern, else the default one. Its group
# is the first clock gate on that way, or the domain itself where none is.
proc clock_group {iterm} {
  global scan_domains
  set gate ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    foreach {domain pattern} $scan_domains {
      if {[string match $pattern [$inst getName]]} {
        return [list $domain [expr {$gate eq "" ? $domain : $gate}]]
      }
    }
    if {$gate eq "" && [$inst findITerm GCLK] ne "NULL"} { set gate [$inst getName] }
    set next NULL
    foreach input {CLK A} {
      set pin [$inst findITerm $input]
      if {$pin ne "NULL"} { set next [$pin getNet]; break }
    }
    set net $next
  }
  return [list clk [expr {$gate eq "" ? "clk" : $gate}]]
}

# lockup latch after a chain's launching register, open while its clock is low
set lockups 0
set open_nets {}
proc add_lockup {from_net to_iterm clock_net x y} {
  global block lockup_master tie_master lockups
  set name scan_lockup_$lockups
  set latch [odb::dbInst_create $block $lockup_master $name]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_reset_n]
  set out_net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $from_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm RESET_B] connect $tie_net
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm Q] connect $out_net
  $to_iterm disconnect
  $to_iterm connect $out_net
  foreach inst [list $latch $tie] offset {0 8000} {
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
  }
  incr lockups
  return $out_net
}

# registers, with the synchronizers' first stages kept out
set registers {}
set kept_out 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_twin]} { continue }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_keep_out {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} {
    # shift then samples the functional input, so the synchronizer's first
    # stage drives its second stage alone
    set scan_in_pin [$inst findITerm SCD]
    $scan_in_pin disconnect
    $scan_in_pin connect [[$inst findITerm D] getNet]
    incr kept_out
    continue
  }
  lassign [center $inst] x y
  lassign [clock_group [$inst findITerm CLK]] domain group
  lappend registers [list $inst $domain $x $y $group]
}

# Each chain passes the registers of one clock gate in a row where it can,
# since gates clock their registers at different times and a shift path
# between two of them needs hold cells. The registers of a gate are cut into
# tiles, and the walk goes on to the nearest tile, with a penalty for a tile of
# another gate. Each tile is swept in rows, east and west in turn, from its
# corner nearest the walk.
proc sweep {members band from_south from_west} {
  set rows {}
  foreach member $members {
    dict lappend rows [expr {int([lindex $member 3] / $band)}] $member
  }
  set sequence {}
  set west $from_west
  foreach row [lsort -integer [expr {$from_south ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
    lappend sequence {*}[lsort -integer [expr {$west ? "-increasing" : "-decreasing"}] -index 2 [dict get $rows $row]]
    set west [expr {!$west}]
  }
  return $sequence
}

set band [expr {round($scan_band * $dbu)}]
set tile [expr {round($scan_tile * $dbu)}]
set penalty [expr {round($scan_gate_penalty * $dbu)}]
set domains [concat [dict keys $scan_domains] clk]
set core [$block getCoreArea]
set here [list [$core xMax] [$core yMin]]
set ordered {}
foreach domain $domains {
  set tiles {}
  foreach member [lsearch -all -inline -index 1 -exact $registers $domain] {
    lassign $member inst member_domain x y group
    dict lappend tiles [list $group [expr {$x / $tile}] [expr {$y / $tile}]] $member
  }
  set corners {}
  dict for {key members} $tiles {
    set xs [lmap member $members {lindex $member 2}]
    set ys [lmap member $members {lindex $member 3}]
    dict set corners $key [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  set group ""
  while {[dict size $tiles]} {
    set best {}
    lassign $here here_x here_y
    dict for {key box} $corners {
      lassign $box x0 y0 x1 y1
      set cost [expr {[lindex $key 0] eq $group ? 0 : $penalty}]
      foreach {from_west from_south x y} [list 1 1 $x0 $y0 0 1 $x1 $y0 1 0 $x0 $y1 0 0 $x1 $y1] {
        set distance [expr {abs($x - $here_x) + abs($y - $here_y) + $cost}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $key $from_south $from_west]
        }
      }
    }
    lassign $best distance key from_south from_west
    set sequence [sweep [dict get $tiles $key] $band $from_south $from_west]
    lappend ordered {*}$sequence
    set here [lrange [lindex $sequence end] 2 3]
    set group [lindex $key 0]
    dict unset tiles $key
    dict unset corners $key
  }
}

# cut into balanced chains
set total [llength $ordered]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set size [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  dict set chains $chain [lrange $ordered $first [expr {$first + $size - 1}]]
  incr first $size
}

set report [open $out/scan_chains.rpt w]
set listing [open $out/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set sequence [dict get $chains $chain]

  # stitch, with a lockup wherever the clock gate or domain changes, placed
  # beside the launching register. The latch takes the clock ahead of that
  # register's gate, so that it closes before the register launches and opens
  # half a cycle later, and the gated subtrees keep only registers.
  set net [bterm_net $block "scan_in\[$chain\]"]
  set group ""
  set previous NULL
  set length 0
  set start [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set last_x [expr {([$start xMin] + [$start xMax]) / 2}]
  set last_y [expr {([$start yMin] + [$start yMax]) / 2}]
  foreach member $sequence {
    lassign $member inst member_domain x y member_group
    set scan_in_pin [$inst findITerm SCD]
    if {$group ne "" && $member_group ne $group} {
      set clock_net [[$previous findITerm CLK] getNet]
      set gate [driver_of $clock_net]
      if {$gate ne "NULL" && [[$gate getInst] findITerm GCLK] ne "NULL"
          && $previous_group ne $previous_domain} {
        set clock_net [[[$gate getInst] findITerm CLK] getNet]
      }
      set net [add_lockup $net $scan_in_pin $clock_net $last_x $last_y]
      puts $listing "$chain lockup"
    }
    $scan_in_pin disconnect
    $scan_in_pin connect $net
    incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    set net [[$inst findITerm Q] getNet]
    set group $member_group
    set previous_group $member_group
    set previous_domain $member_domain
    set previous $inst
    puts $listing "$chain [$inst getName]"
  }

  # through the partitions' own chains, a lockup ahead of each
  foreach part $scan_partitions {
    set inst [$block findInst $part]
    set scan_in_pin [$inst findITerm "scan_in\[$chain\]"]
    lassign [center $inst] x
    set y [expr {[[$inst getBBox] yMin] - round(20 * $dbu)}]
    set clock_net [expr {$previous eq "NULL" ? [[$block findBTerm clk] getNet] : [[$previous findITerm CLK] getNet]}]
    set old_net [$scan_in_pin getNet]
    if {$old_net ne "NULL"} {
      $scan_in_pin disconnect
      lappend open_nets $old_net
    }
    add_lockup $net $scan_in_pin $clock_net $x $y
    puts $listing "$chain lockup"
    set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    set previous NULL
    puts $listing "$chain $part"
  }

  # the port's own buffer takes the chain's end
  set out_net [bterm_net $block "scan_out\[$chain\]"]
  set buffer [driver_of $out_net]
  if {$buffer eq "NULL"} {
    utl::error FLW 41 "scan_out\[$chain\] has no buffer to drive it"
  }
  set buffer_input [[$buffer getInst] findITerm A]
  set old_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
  }
  puts $report "chain $chain registers [llength $sequence] wire_um [expr {$length / $dbu}]"
}
puts $report "registers $total kept_out $kept_out lockups $lockups"
close $report
close $listing

# tie cells left without a load once the partitions' scan inputs are taken
foreach net [lsort -unique $open_nets] {
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [$net getBTerms] eq ""} {
    odb::dbInst_destroy [[lindex $pins 0] getInst]
    odb::dbNet_destroy $net
  }
}

# the scan-inserted netlist, reference of the layout's equivalence check
write_verilog $out/4_2_stitch.v
write_db $out/4_2_stitch.odb
exit
