source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set side $::env(SIDE)

# the routed netlist with its parasitics, or the block as its abstract and
# timing view in a wrapper with the same ports
read_lef $tech_lef
if {$side eq "layout"} {
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  foreach lib [level_libs $corner] { read_liberty $lib }
  read_verilog $::env(NETLIST)
  link_design $level
  read_spef $::env(SPEF)
} else {
  read_lef $::env(LEF)
  read_liberty $::env(LIB)

  set declarations {}
  set names {}
  set netlist [open $::env(NETLIST)]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s.*?(\w+);} $line -> - name]} {
      lappend declarations $line
      lappend names $name
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $netlist
  set wrapper_file [file rootname $::env(TABLE)]_wrapper.v
  set wrapper [open $wrapper_file w]
  puts $wrapper "module wrapper ([join $names {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  $level u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $wrapper endmodule
  close $wrapper
  read_verilog $wrapper_file
  link_design wrapper
}

# The clock, loads, derates, held mode pins and hold exceptions are those of
# the block's constraints of the view's mode, as it was written, with the scan
# enable left free. Every port is then timed at zero delay from the clock, so
# that each figure is the block's own.
set file [open $::env(CONSTRAINTS)]
set constraints [string map [list "\\\n" " "] [read $file]]
close $file
foreach command [split $constraints \n] {
  if {[regexp {^create_clock .*get_ports \{?(\w+)\}?\]$} $command -> port] && $port eq $clock_port_name} {
    eval $command
  } elseif {[regexp {^(set_load|set_timing_derate|set_false_path -hold) } $command]} {
    eval $command
  } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{?(\w+)\}?\]$} $command -> port] && $port ne $scan_enable} {
    eval $command
  }
}
set clock [get_clocks -quiet *]
if {[llength $clock] != 1} {
  error "check_views: expected one clock from $::env(CONSTRAINTS), found [llength $clock]"
}
set_propagated_clock $clock
set period [get_property $clock period]
set inputs [lsearch -all -inline -not [all_inputs] [get_ports $clock_port_name]]
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock [all_outputs]

# Inputs give the setup and hold time against the clock pin, outputs the
# longest and shortest clock to output from either clock edge. A port can
# reach several path groups (recovery and removal among them), so each figure
# is the worst of all.
proc least_slack {paths} {
  set slacks [lmap path $paths {get_property $path slack}]
  expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}
}
proc figure {values pick} {
  expr {[llength $values] ? [format %.4f [tcl::mathfunc::$pick {*}$values]] : "-"}
}

set table [open $::env(TABLE) w]
puts $table "port\tdirection\tlate_ns\tearly_ns"
foreach port $inputs {
  set setup [least_slack [find_timing_paths -from $port -path_delay max]]
  set hold [least_slack [find_timing_paths -from $port -path_delay min]]
  set late [expr {$setup eq "" ? {} : $period - $setup}]
  set early [expr {$hold eq "" ? {} : -$hold}]
  puts $table [join [list [get_full_name $port] input [figure $late max] [figure $early max]] \t]
}
foreach port [all_outputs] {
  set late {}
  set early {}
  foreach {edge offset} [list rise 0 fall [expr {$period / 2}]] {
    set longest [least_slack [find_timing_paths -${edge}_from $clock -to $port -path_delay max]]
    if {$longest ne ""} {
      lappend late [expr {$period - $longest - $offset}]
    }
    set shortest [least_slack [find_timing_paths -${edge}_from $clock -to $port -path_delay min]]
    if {$shortest ne ""} {
      lappend early [expr {$shortest - $offset}]
    }
  }
  puts $table [join [list [get_full_name $port] output [figure $late max] [figure $early min]] \t]
}
close $table

# On the layout side of a level with partitions, the arcs whose worst path
# meets a partition pin, for the record of how the views treat them
if {$side eq "layout" && [llength [get_cells -quiet -filter "ref_name == xcorr_part" *]]} {
  set partitions [lmap cell [get_cells -filter "ref_name == xcorr_part" *] {get_full_name $cell}]
  proc partition_pin {pin} {
    set name [get_full_name $pin]
    foreach instance $::partitions {
      if {[string first "$instance/" $name] == 0} { return $name }
    }
    return ""
  }

  proc worst_of {paths} {
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
  }

  set table [open [file rootname $::env(TABLE)]_partition_arcs.tsv w]
  puts $table "port\tfigure\tpartition_pin"
  foreach port $inputs {
    foreach {figure delay} {late max early min} {
      set paths [find_timing_paths -from $port -path_delay $delay]
      if {![llength $paths]} { continue }
      set worst [worst_of $paths]
      set pin [partition_pin [get_property $worst endpoint]]
      if {$pin ne ""} { puts $table [join [list [get_full_name $port] $figure $pin] \t] }
    }
  }
  foreach port [all_outputs] {
    foreach {figure delay} {late max early min} {
      set paths [find_timing_paths -from $clock -to $port -path_delay $delay]
      if {![llength $paths]} { continue }
      set worst [worst_of $paths]
      set start [get_property $worst startpoint]
      set pin [partition_pin $start]
      if {$pin ne ""} { puts $table [join [list [get_full_name $port] $figure $pin] \t] }
    }
  }
  close $table
}

puts "check_views: $level $side $corner, [llength $inputs] inputs and [llength [all_outputs]] outputs timed at a period of $period ns"
