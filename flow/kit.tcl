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

# corners of timing repair and of the views, each with its SRAM corner
set corners {
  slow_1p08V_125C slow_1p08V_125C
  fast_1p32V_m40C fast_1p32V_m55C
  typ_1p20V_25C typ_1p20V_25C
}
proc kit_libs {corner} {
  global kit_dir sram_masters corners
  set sram_corner [dict get $corners $corner]
  set libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib]
  foreach master $sram_masters {
    lappend libs $kit_dir/sg13g2_sram/lib/${master}_${sram_corner}.lib
  }
  return $libs
}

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

# scan lockups, and the buffer at a port that buffer_ports passes over
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set port_buffer sg13g2_buf_4

# SRAM clock pins, both on the clock net, and the buffer that advances them
set sram_clock_pins {A_CLK A_BIST_CLK}
set sram_clock_buffer sg13g2_buf_8

# the cells' default fanout limit, which the tree builder does not see
set clock_fanout_limit 8

# antennas and fill
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Corner RC as sign-off extracts it: the kit's extraction rules with the
# technology LEF's cut resistances, and every capacitance scaled by 1.12 at
# the slow corner (maximum RC) and by 0.88 at the fast one (minimum RC), with
# resistance as extracted. These are the factors in the C_UNIT lines of
# sign-off's own corner SPEF over its one extraction.
set rc_scale {
  slow_1p08V_125C 1.12
  fast_1p32V_m40C 0.88
  typ_1p20V_25C 1.0
}

# Spare island, rows from the south, each cell as name suffix and master.
# The kit's fanout limit of 8 allows each tie cell at most eight inputs, so
# the island has two of each kind.
set spare_island {
  {dff0 sg13g2_sdfrbpq_1 inv0 sg13g2_inv_1 nand0 sg13g2_nand2_1 tielo0 sg13g2_tielo}
  {tiehi0 sg13g2_tiehi tiehi1 sg13g2_tiehi nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1
   aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1}
  {dff1 sg13g2_sdfrbpq_1 inv1 sg13g2_inv_1 nand1 sg13g2_nand2_1 tielo1 sg13g2_tielo}
}
# Every input held at its gate's non-controlling level, so that a fix
# rewires one pin and the gate acts on it at once, and each tie net kept
# within eight loads. A flop's reset is held inactive and its data low.
set spare_ties {
  dff0 {D lo0 RESET_B hi0}
  dff1 {D lo0 RESET_B hi1}
  nand0 {A hi0 B hi0}
  nand1 {A hi0 B hi0}
  nor0 {A lo0 B lo0}
  nor1 {A lo0 B lo0}
  inv0 {A lo1}
  inv1 {A lo1}
  aoi21 {A1 lo1 A2 lo1 B1 lo1}
  oai21 {A1 lo1 A2 lo1 B1 hi0}
  mux2 {A0 hi1 A1 hi1 S hi1}
  xor2 {A hi1 B hi1}
}
