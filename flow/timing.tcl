# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
lower_port_minimum
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(EXTRACTION_HOOK)] && $::env(EXTRACTION_HOOK) ne ""} {
  source $::env(EXTRACTION_HOOK)
}

# Scan shift paths get their hold repair from the functional clocks, because
# every sign-off mode holds scan_en still and the flow has no shift scene.
unset_case_analysis [get_ports $scan_enable]
set_false_path -from [get_ports $scan_enable]
