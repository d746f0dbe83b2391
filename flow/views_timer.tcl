source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set out $::env(OUT)
set corner $::env(CORNER)

# the routed netlist with its parasitics
foreach lib [level_libs $corner] { read_liberty $lib }
read_verilog $out/final.v
link_design $::env(LEVEL)
read_spef $out/final_$corner.spef

source flow/view_constraints.tcl

write_timing_model -library_name $::env(LEVEL)${suffix}_$corner $::env(VIEW_LIB)
exit
