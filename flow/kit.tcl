set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner slow_1p08V_125C

# the platform's LEFs, which sign-off reads, where it has them
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib

set sram_masters {
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
set sram_lefs {}
foreach master $sram_masters {
  set lef $platform_dir/lef/$master.lef
  if {![file exists $lef]} {
    set lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
  lappend sram_lefs $lef
}
set sram_libs [lmap master $sram_masters {string cat $kit_dir/sg13g2_sram/lib/${master}_${corner}.lib}]

set site CoreSite
set row_height 3.78
set site_width 0.48

# scan twins of the kit's flops
set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
