set stage_in 4_2_place
source flow/open.tcl

read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $out/4_abstract.lef
write_timing_model -library_name $::env(LEVEL) $out/4_abstract.lib
exit
