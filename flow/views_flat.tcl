source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set out $::env(OUT)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# The partitions are read as their routed netlists with their parasitics, so
# that no arc of the top's view passes a partition's clock pin in a timing
# view of its own.
foreach lib [kit_libs $corner] { read_liberty $lib }
read_verilog $::env(PART_NETLIST)
read_verilog $out/final.v
link_design $::env(LEVEL)
read_spef $out/final_$corner.spef
foreach instance [lmap cell [get_cells -filter "ref_name == xcorr_part" *] {get_full_name $cell}] {
  read_spef -path $instance [file dirname $::env(PART_NETLIST)]/final_$corner.spef
}

source flow/view_constraints.tcl

write_timing_model -library_name $::env(LEVEL)${suffix}_$corner $::env(VIEW_LIB)
exit
