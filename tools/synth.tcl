lassign $argv level out lanes
if {$level ni {xcorr_part xcorr_top} || $out eq ""} {
  error "usage: gatesyn tools/synth.tcl xcorr_part|xcorr_top OUT_DIR \[LANES\]"
}
file mkdir $out

# libraries, slow corner, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set srams {
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$corner.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}

set_thread_count 4

# The kit's barred cells, but for sg13g2_slgcp_1, which every clock gate
# wrapper instantiates. No gates are inferred, because an inferred gate has its
# test enable tied off and would stop the scan clock.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
unset_dont_use sg13g2_slgcp_1

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources, in the order of the design's file list
set channel [open designs/$level.json]
set design [read $channel]
close $channel
if {![regexp {"files":\s*\[([^\]]*)\]} $design -> files]} {
  error "no file list in designs/$level.json"
}
set sources [regexp -all -inline {rtl/[^"]+} $files]
set options [list -top $level]
if {$level eq "xcorr_part" && $lanes ne ""} {
  lappend options -parameter LANES=$lanes
}
if {$level eq "xcorr_top"} {
  lappend options -blackbox xcorr_part
}
read_rtl {*}$options {*}$sources

# constraints, main mode
set MODE func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# instantiated clock gates stay, even one whose enable turns out constant
set gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
  set_dont_touch $gates
}

# reset bypass muxes stay as instantiated, so the raw reset reaches nothing
# but the synchronizers in the functional modes
set bypasses [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_mux2_1" *]
if {[llength $bypasses]} {
  set_dont_touch $bypasses
}

synthesize -stages $out/synth_stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
