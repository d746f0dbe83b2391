# views
set liberty_files [concat [list $cell_lib] $sram_libs]
set macro_lefs $sram_lefs
proc level_libs {corner} { kit_libs $corner }

# floorplan
# The outline is frozen at the RTL freeze of release 1.2: 52% utilization of
# that netlist's cells (flops as scan twins) and macros on a 1.5:1 core, rounded
# up to the site and row grids (scripts/outline.py, the plan's Floorplan
# section). A later netlist changes the utilization, which the floorplan check
# reports, and not the outline.
set core_width 1092.48
set core_height 1640.52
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

# scan, eight chains balanced by count, walked clock gate by clock gate in
# tiles of 150 um, a tile of another gate counting 300 um further
set scan_enable scan_en
set scan_chains 8
set scan_band 15.12
set scan_tile 150.0
set scan_gate_penalty 300.0
set scan_domains {}
set scan_keep_out {}
set scan_partitions {}
set held_ports {scan_en test_mode}

# Spare islands on a grid over the rows. A point in a keep-out moves to the
# nearest legal place, and is merged into an island within spare_merge of it.
set spare_pitch 150.0
set spare_merge 75.0
# The port buffers sit in the lowest three rows under the pins, so the pin
# row keeps four rows clear.
set spare_pin_depth 15.12
# Straight-line reach from a register to the centre of its nearest island:
# half the diagonal of the largest tile (112 um at either level), with the
# island's snap to the rows and sites.
set spare_reach 115.0

# placement
set place_density 0.60

# Metal1 is left to cell pins and rails, and the lower layers are derated as
# in the routing stage, so that the placed overflow predicts the routed one
set signal_layers Metal2-Metal5
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# clock tree, with leaves of 8 for the kit's fanout limit
set clock_port_name clk
set clock_layers Metal2-Metal5
set cts_cluster_size 8
set cts_max_skew 0.15
# Leaves aim at a sharper edge than the libraries' pace (about 104 ps at the
# registers): with the spare flops among the sinks the tree was two levels
# deeper than release 1.2.1's and the timer's spread three times the builder's
# own estimate; with the bound it is shallower and the routed spread of the
# registers close to release 1.2.1's (runs/skew_1_3.rst)
set cts_sink_slew 0.09
set trunk_blocks {}
set trunk_width *2
set trunk_spacing *2
# SRAMs are clocked ahead of their registers for the macros' input hold, from
# the best of a few tree nets, counting about 0.2 ns for their own buffer. The
# advance aims at 0.75 ns at the slow corner and keeps at least the minimum at
# the fast one, where the macros' hold binds.
set sram_advance 0.75
set sram_fast_advance 0.3
set sram_buffer_delay 0.2
set sram_candidates 24

# timing repair after the tree
set setup_margin 0.1
set hold_margin 0.1
set port_hold_cell sg13g2_dlygate4sd1_1
set port_hold_outputs {}

# decoupling of five times the capacitance that the partition switches
# in a cycle at the workload, spread by bin in proportion to the cells' power
set decap_target_pf 689.0
set decap_cell sg13g2_decap_8
# one cell at the slow corner and 1.08 V, the smallest of the corners
set decap_cell_ff 33.77
set decap_bin 50.0
# A bin takes decoupling up to 80% of its open rows, so that a fifth of every
# bin stays free for the buffers, hold cells and antenna diodes that global
# routing, routing and the ECO place beside the cells they serve.
set decap_density_cap 0.80
set decap_shortfall_allowed 0
set activity_scope xcorr_tb/dut/u_part0

# routing, with no margin on slew and load at global route, since the
# partition met sign-off's limits without one
set limit_margin 0
set antenna_margin 30
set routed_setup_margin 0.05
set routed_hold_margin 0.05
set antenna_blocks {}

# post-route ECO on extracted wires, to the closure margin of 2% of the core
# period in setup and to a hold slack above the SDC's uncertainty. The mbist
# mode is left out, because the partition's SDC times it exactly as func.
set eco_modes {func shift capture}
set eco_setup_margin 0.17
set eco_hold_margin 0.05
set eco_rounds 2

# pictures
set image_width 800
set routed_image_width 360
