# Hold cells that the ECO stage added, by the endpoints that they delay, with
# each group's hold slack on the routed database before the stage, and the
# clock arrival of each SRAM against the registers wired to it.
# Environment: LEVEL, OUT (the level's build folder), SDC, CORNER, MODE,
# STEP and REPORT. STEP is one of
#   names      write the cell names of OUT/6_2_route.odb to REPORT
#   endpoints  on OUT/final.odb, trace each cell that is not in NAMES (the file
#              of the names step) through buffers to the pins that it drives,
#              and write "cell master endpoint" lines to REPORT
#   slack      on OUT/6_2_route.odb with CORNER's parasitics in MODE, write the
#              hold and setup slack of each pin in ENDPOINTS and the SRAM clock
#              arrivals to REPORT
set step $::env(STEP)
set stage_in [expr {$step eq "endpoints" ? "final" : "6_2_route"}]
set timing_corners [list $::env(CORNER)]
source flow/open.tcl
set block [ord::get_db_block]
file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]

if {$step eq "names"} {
  foreach inst [$block getInsts] {
    puts $report [$inst getName]
  }
  close $report
  exit
}

if {$step eq "endpoints"} {
  set channel [open $::env(NAMES)]
  set before {}
  foreach name [split [read $channel] \n] {
    dict set before $name 1
  }
  close $channel

  proc is_added {inst} {
    global before fill_cells
    set master [[$inst getMaster] getName]
    if {[dict exists $before [$inst getName]]} { return 0 }
    foreach pattern $fill_cells {
      if {[string match $pattern $master]} { return 0 }
    }
    return 1
  }

  set added 0
  foreach inst [$block getInsts] {
    if {![is_added $inst]} { continue }
    incr added
    set queue [list $inst]
    set found {}
    while {[llength $queue]} {
      set queue [lassign $queue cell]
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal]} { continue }
          set next [$load getInst]
          if {[is_added $next] || [regexp {^sg13g2_(buf|dlygate)} [[$next getMaster] getName]]} {
            lappend queue $next
          } else {
            lappend found "[$next getName]/[[$load getMTerm] getName]"
          }
        }
      }
    }
    foreach pin [lsort -unique $found] {
      puts $report "[$inst getName] [[$inst getMaster] getName] $pin"
    }
  }
  close $report
  puts "hold_survey: $added added cells"
  exit
}

set ::MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_corners [file rootname $::env(REPORT)] $timing_corners

set channel [open $::env(ENDPOINTS)]
set pins {}
foreach line [split [read $channel] \n] {
  if {[llength $line] == 3} { dict set pins [lindex $line 2] 1 }
}
close $channel
foreach name [dict keys $pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "hold_survey: no pin $name in $stage_in"
  }
  puts $report [format "pin %s hold %.4f setup %.4f" $name [get_property $pin slack_min] [get_property $pin slack_max]]
}

# clock arrival of each SRAM and the mean of the registers wired to it
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} { continue }
  set registers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} { continue }
    foreach other [$net getITerms] {
      set register [$other getInst]
      if {[[$register getMaster] getName] ni [dict values $scan_twin]} { continue }
      lappend registers [get_property [get_pins [$register getName]/CLK] arrival_min_rise]
    }
  }
  set clock [get_pins [$inst getName]/A_CLK]
  puts $report [format "sram %s clock %.4f registers %.4f count %d" [$inst getName] \
    [get_property $clock arrival_min_rise] \
    [expr {[llength $registers] ? [tcl::mathop::+ {*}$registers] / [llength $registers] : "nan"}] \
    [llength $registers]]
}
close $report
exit
