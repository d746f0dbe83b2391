# views
set liberty_files [concat [list $cell_lib] $sram_libs]
set macro_lefs $sram_lefs

# floorplan
set utilization 0.52
set utilization_tolerance 0.02
set aspect 1.5
# multiples of the site and row, near the 10 um margin
set core_margin_x 10.08
set core_margin_y 11.34
set macro_halo 10.0
set macro_gap 20.0
# The rotate-and-accumulate band gets a quarter of the height left by the
# macros, because that unit holds about a fifth of the logic.
set lane_band_share 0.75

# macros from the south, west first: ring, template, accumulators
set macro_edge west
set macro_plan {
  RM_IHPSG13_1P_512x32* R0
  RM_IHPSG13_1P_512x16* R0
  RM_IHPSG13_1P_512x64* MX
  RM_IHPSG13_1P_512x64* R0
}
set pin_sides {* south}
set pin_layer Metal4
set pin_pitch 1.92
set pin_order {
  smp_* restart realign dop_* cfg_* dmp_* bist_* sts_*
  clk rst_n scan_en test_mode scan_in* scan_out*
}

# power grid
set grid_layers {Metal1 Metal5 TopMetal1}
set rail_width 0.44
set sram_metal5_width 4.0
set sram_metal5_pitch 25.2
set topmetal1_width 8.0
set topmetal1_pitch 80.0

# scan
set scan_enable scan_en

# placement
set place_density 0.60

# Metal1 is left to cell pins and rails, and the lower layers are derated as
# in the routing stage, so that the placed overflow predicts the routed one
set signal_layers Metal2-Metal5
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# pictures
set image_width 800
