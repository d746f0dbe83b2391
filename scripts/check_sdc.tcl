source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set corner $::env(CORNER)

# a fresh timer on the final netlist, as a chip team would read it
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib [level_libs $corner] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)

puts "check_sdc: reading $::env(CONSTRAINTS)"
read_sdc $::env(CONSTRAINTS)
puts "check_sdc: read"

set tag "$::env(LEVEL)_$::env(MODE)_[regsub {_.*} $corner {}]"
puts "FIGURE sdc_${tag}_clocks [llength [all_clocks]]"
puts "FIGURE sdc_${tag}_setup_ns [format %.3f [sta::worst_slack -max]]"
puts "FIGURE sdc_${tag}_hold_ns [format %.3f [sta::worst_slack -min]]"

# In func and mbist every port but the clocks, the mode pins that every mode
# holds and the pins that reach nothing can change while clk runs, so each
# must start or end a timed path.
if {$::env(MODE) in {func mbist}} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set untimed {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in $held_ports} { continue }
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} { continue }
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max]
    } else {
      set paths [find_timing_paths -to $port -path_delay max]
    }
    if {![llength $paths]} { lappend untimed $name }
  }
  puts "FIGURE sdc_${tag}_untimed_ports [llength $untimed]"
  foreach name $untimed {
    puts "Error: check_sdc: $name is not timed in $::env(MODE)"
  }
}
