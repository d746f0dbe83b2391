set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set ::MODE $::env(MODE)
set out $::env(OUT)
set_thread_count $::env(THREADS)

# libraries of the corner
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${cell_corner}.lib
foreach size {512x16 512x32 512x64} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_${sram_corner}.lib
}

# both levels flat
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design xcorr_top

# parasitics, the partition's once for each instance
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach instance {u_part0 u_part1 u_part2 u_part3} {
    read_spef -path $instance $::env(PART_SPEF)
  }
}

# Port budgets follow the built tree, so the constraints must know of it.
set ::clock_tree_built $::env(TREE)
read_sdc constraints/xcorr_top.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# slack
set name flat_${::MODE}_${corner}
foreach {check flag} {setup -max hold -min} {
  set wns [sta::format_time [sta::worst_slack_cmd [string range $flag 1 end]] 4]
  set tns [sta::format_time [sta::total_negative_slack_cmd [string range $flag 1 end]] 4]
  puts "FIGURE ${name}_${check}_wns_ns $wns"
  puts "FIGURE ${name}_${check}_tns_ns $tns"
  foreach path_end [find_timing_paths -path_delay [string range $flag 1 end] -group_path_count 1] {
    puts "worst $check endpoint [get_full_name [get_property $path_end endpoint]] slack [get_property $path_end slack]"
  }
  report_checks -path_delay [string range $flag 1 end] -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 3 > $out/${name}_${check}.rpt
}
report_check_types -violators > $out/${name}_violators.rpt
check_setup -verbose > $out/${name}_setup_checks.rpt
exit
