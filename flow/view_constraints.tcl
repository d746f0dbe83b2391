# the mode of the SDC that the view is written from: func, or capture for the
# arcs that the chip's own capture timing reads
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::MODE $mode
set suffix [expr {$mode eq "func" ? "" : "_$mode"}]

# The chip drives the block from its own cells, so the views carry no
# driving cell, and the scan inputs keep their arcs for the shift mode.
set ::TIMING_VIEW 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]

# The timing model leaves out every path that a generated clock launches, so
# the divided clocks are deleted and the ports timed on them are timed on the
# master clock, whose edges they share. Port budgets do not enter the arcs.
set divided {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    lappend divided [get_name $clock]
  } elseif {$clock_port_name in [get_full_name [get_property $clock sources]]} {
    set master [get_name $clock]
  }
}
if {[llength $divided]} {
  set divided_inputs {}
  foreach port [all_inputs -no_clocks] {
    foreach path [find_timing_paths -from $port] {
      set launch [get_property $path startpoint_clock]
      if {$launch ni {"" NULL} && [get_name $launch] in $divided} {
        lappend divided_inputs $port
      }
    }
  }
  set divided_outputs {}
  foreach port [all_outputs] {
    foreach path [find_timing_paths -to $port] {
      set capture [get_property $path endpoint_clock]
      if {$capture ni {"" NULL} && [get_name $capture] in $divided} {
        lappend divided_outputs $port
      }
    }
  }
  delete_generated_clock [get_clocks $divided]
  if {[llength $divided_inputs]} {
    set_input_delay -clock $master 0 $divided_inputs
  }
  if {[llength $divided_outputs]} {
    set_output_delay -clock $master 0 $divided_outputs
  }
  puts "views: clocks [join $divided {, }] timed as $master at [llength $divided_inputs] inputs and [llength $divided_outputs] outputs"
}
