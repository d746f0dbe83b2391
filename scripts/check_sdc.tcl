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
