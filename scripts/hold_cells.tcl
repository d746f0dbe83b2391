# hold cells of a layout database by the unit and pin kind of the endpoints
# they pad: DB names the database, REPORT the output file
read_db $::env(DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  string match hold* [$inst getName]
}

# endpoints reached through a chain of hold cells
proc endpoints {inst} {
  set found {}
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL"} { return {} }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set load [$iterm getInst]
    if {[is_hold $load]} {
      lappend found {*}[endpoints $load]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc unit_of {name} {
  set parts [split [string map [list \\ ""] [lindex [split $name /] 0]] .]
  set unit [lindex $parts 0]
  if {![string match u_part* $unit] && [llength $parts] > 2} {
    append unit . [lindex $parts 1]
  }
  regsub {\[[0-9]+\]} $unit {[*]} unit
  if {[llength $parts] == 1} { set unit "(top level)" }
  return $unit
}

# first cell of each chain: its input is not driven by another hold cell
set counts {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} { continue }
  incr total
  set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set driver_hold 0
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} { set driver_hold 1 }
  }
  if {$driver_hold} { continue }
  set chain_cells [expr {1 + [llength [lsearch -all [lmap e [endpoints $inst] {expr 1}] 1]] * 0}]
  foreach iterm [endpoints $inst] {
    set pin [[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set kind "macro or block input"
    } elseif {$pin eq "SCD"} {
      set kind "scan input"
    } elseif {$pin eq "D"} {
      set kind "data input"
    } elseif {$pin in {SCE RESET_B SET_B}} {
      set kind "control input"
    } else {
      set kind "logic input"
    }
    dict incr counts [list [unit_of [[$iterm getInst] getName]] $kind]
  }
}

# hold cells on the shift paths into and out of the spare flops
set spare_flops 0
set into_spares 0
set from_spares 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && [$inst findITerm SCD] ne "NULL"} { incr spare_flops }
  if {![is_hold $inst]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    foreach other [$net getITerms] {
      if {![string match spare_* [[$other getInst] getName]]} { continue }
      if {[$iterm isOutputSignal] && [$other isInputSignal]} { incr into_spares }
      if {[$iterm isInputSignal] && [$other isOutputSignal]} { incr from_spares }
    }
  }
}

set channel [open $::env(REPORT) w]
puts $channel "hold cells $total; endpoints padded, by unit and pin kind:"
foreach key [lsort [dict keys $counts]] {
  puts $channel [format "%-32s %-22s %5d" {*}$key [dict get $counts $key]]
}
puts $channel "spare flops $spare_flops; hold cells next to them, on their scan input $into_spares, on their output $from_spares"
close $channel
