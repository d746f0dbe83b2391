set stage_in final
set timing_corners $::env(CORNERS)
source flow/open.tcl
foreach corner $timing_corners {
  read_spef -corner $corner $out/final_$corner.spef
}

# The port budgets count from the register whose clock arrival lies nearest
# the mean at every corner at once, so that one file serves all corners.
set ::clock_tree_built 1
set ::MODE $::env(MODE)
read_sdc $::env(SDC)
write_sdc -digits 4 $out/final_$::MODE.written.sdc
exit
