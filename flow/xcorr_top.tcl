# views, with the partition's from its own flow
set part_lef $::env(PART_LEF)
set part_lib $::env(PART_LIB)
set liberty_files [concat [list $cell_lib] $sram_libs [list $part_lib]]
set macro_lefs [concat $sram_lefs [list $part_lef]]
proc level_libs {corner} {
  global part_lib
  set view [string map [list slow_1p08V_125C $corner] $part_lib]
  if {![file exists $view]} {
    utl::error FLW 50 "no $corner view of the partition: $view"
  }
  concat [kit_libs $corner] [list $view]
}

# floorplan, with margins and channels on the site, row and track grids
set die_margin 60.48
set channel 40.32
set channel_max 60.0
# The strip's height is frozen at the RTL freeze of release 1.2. Its cells
# (flops as scan twins) and magnitude SRAMs fill 33% of it, lowered from the
# 30% of release 1.1 (540.54 um) because global route overflowed no more there,
# where 36% (449.82 um) overflowed six times as much (the plan's Floorplan
# section).
set strip_height 491.40
set macro_halo 10.0
set sram_gap 120.0
set sram_lift 30.24

# macros from the south, west first: magnitude SRAMs, partitions
set macro_plan {
  RM_IHPSG13_1P_512x32* MX
  RM_IHPSG13_1P_512x32* MX
  xcorr_part R0
  xcorr_part R0
  xcorr_part R0
  xcorr_part R0
}

set pin_sides {
  s_axi_aresetn south
  in_* west time_mark west
  rpt_* east s_axi_* east axi_clk_out east irq east
  * south
}
set pin_order_west {in_valid in_ready in_i* in_q* time_mark}
set pin_order_east {
  rpt_valid rpt_ready rpt_data* axi_clk_out
  s_axi_aw* s_axi_w* s_axi_b* s_axi_arvalid s_axi_arready s_axi_araddr* s_axi_r* irq
}
set pin_order_south {scan_in* scan_en test_mode rst_n clk s_axi_aresetn mbist_en mbist_done mbist_fail scan_out*}
set side_pin_pitch 2.52
set south_pin_pitch 1.92
set middle_pin clk

# power grid
set grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}
set rail_width 0.44
# a channel's pair of TopMetal1 straps keeps 3 um from the partitions' halos,
# without which the grid stops them short of the north ring
set topmetal1_width 5.0
set topmetal1_pitch 80.0
set topmetal1_spacing 4.0
set topmetal2_width 16.0
set topmetal2_pitch 100.0
set sram_metal5_width 4.0
set sram_metal5_pitch 25.2
set ring_width 10.0
set ring_spacing 6.0
# the ring stands clear of the partitions' halo, which would cut its sides
set ring_offset 20.0
set tap_size 10.0
# VDD and VSS taps of a pair 40 um apart, with 5 um from a VSS stub to the
# cut ends of the VDD ring
set tap_pair_offset 20.0
set tap_clearance 5.0
set taps_per_rail 6

# scan, eight chains balanced by count, walked clock gate by clock gate in
# tiles of 150 um, a tile of another gate counting 300 um further
set scan_enable scan_en
set scan_chains 8
set scan_band 15.12
set scan_tile 150.0
set scan_gate_penalty 300.0
set scan_domains {axi_clk *u_clock_div.u_gate*}
set scan_keep_out {*_reset.stage1* *_reset.stage2*}
set scan_partitions {u_part0 u_part1 u_part2 u_part3}
set held_ports {scan_en test_mode}

# Spare islands on a grid over the rows. A point in a keep-out moves to the
# nearest legal place, and is merged into an island within spare_merge of it.
set spare_pitch 150.0
set spare_merge 75.0
# the top's port cells are not kept out
set spare_pin_depth 0.0
# Straight-line reach from a register to the centre of its nearest island:
# half the diagonal of the largest tile (112 um at either level), with the
# island's snap to the rows and sites.
set spare_reach 115.0

# placement, looser than in the partition to spread the pin fan-out of the
# partitions along the strip
set place_density 0.5
set signal_layers Metal2-TopMetal1
# Metal3, which carries the horizontal wires under the partitions to the
# four port units, keeps more of its tracks than in the partition
set route_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# clock tree, with leaves of 8 for the kit's fanout limit
set clock_port_name clk
set clock_layers Metal2-TopMetal1
set cts_cluster_size 8
set cts_max_skew 0.15
set trunk_blocks {u_part0 u_part1 u_part2 u_part3}
set trunk_width *2
set trunk_spacing *2
# SRAMs are clocked ahead of their registers for the macros' input hold, from
# the best of a few tree nets, counting about 0.2 ns for their own buffer. The
# advance aims at 1.2 ns at the slow corner and keeps at least the minimum at
# the fast one, where the macros' hold binds.
set sram_advance 1.2
set sram_fast_advance 0.45
# A chain of buffers on each partition's clock pin aims its registers at the
# top's own, each of the size that comes closest. Release 1.2's layouts needed
# the chains to aim 0.07 ns later for what routing adds to the top's leaves; on
# release 1.3's, with the partition's shallower tree, that bias left the
# partitions' registers 0.02 to 0.15 ns after the top's in the flat view, and
# none leaves them within 0.04 ns of it (runs/skew_1_3.rst).
set part_clock_masters {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}
set part_clock_buffers 8
set part_clock_bias 0.0
set sram_buffer_delay 0.2
set sram_candidates 24

# timing repair after the tree
set setup_margin 0.1
set hold_margin 0.1
# outputs with a delay cell for their hold against the mean of all registers
set port_hold_cell sg13g2_dlygate4sd1_1
set port_hold_outputs {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
  s_axi_rdata* s_axi_rresp* rpt_valid rpt_data*}
# Inputs timed against the mean of all registers, whose hold the flow repairs
# against a mean 0.15 ns earlier, as flat timing sees it at the fast corner
# (0.125 ns earlier in release 1.3). The AXI inputs count from it in the test
# modes alone, and rst_n in capture alone.
set port_flat_hold 0.15
set port_flat_inputs {in_* time_mark rpt_ready}
set port_flat_test_inputs {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready
  s_axi_arvalid s_axi_araddr* s_axi_rready}
set port_flat_capture_inputs {rst_n}

# decoupling of five times the capacitance that the top's own logic switches
# in a cycle at the workload, spread by bin in proportion to the cells' power
set decap_target_pf 335.0
set decap_cell sg13g2_decap_8
# one cell at the slow corner and 1.08 V, the smallest of the corners
set decap_cell_ff 33.77
set decap_bin 50.0
# A bin takes decoupling up to 80% of its open rows, so that a fifth of every
# bin stays free for the buffers, hold cells and antenna diodes that global
# routing, routing and the ECO place beside the cells they serve.
set decap_density_cap 0.80
set decap_shortfall_allowed 0
set activity_scope xcorr_tb/dut

# routing, with slew and load kept 15% under their limits at global route,
# because sign-off extracts the slow corner at maximum RC, about 11% above
# the flow's nominal rules
set limit_margin 15
set antenna_margin 30
set routed_setup_margin 0.05
set routed_hold_margin 0.05
set antenna_blocks {u_part0 u_part1 u_part2 u_part3}

# post-route ECO on extracted wires, to the closure margin of 2% of the core
# period in setup and to a hold slack above the SDC's uncertainty
set eco_modes {func shift capture mbist}
set eco_setup_margin 0.17
set eco_hold_margin 0.05
set eco_rounds 2

# pictures
set image_width 1600
set routed_image_width 800
