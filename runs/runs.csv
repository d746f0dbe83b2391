run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
floorplan,xcorr_part,global route after placement,0.882,0.000,-0.664,21,,610328
floorplan,xcorr_top,global route after placement,0.227,0.000,,11,,633062
backend_part_cts,xcorr_part,clock tree,0.955,0.000,0.100,,,
backend_part_unannotated,xcorr_part,detailed route,1.481,0.000,-0.305,44,0,658780
backend_part,xcorr_part,detailed route,1.166,0.000,0.090,44,0,658780
backend_top_trial,xcorr_top,detailed route,-1.416,-1.416,0.049,643,0,719511
backend_part_lanes12,xcorr_part,detailed route,0.863,0.000,0.097,27,0,612111
signoff_xcorr_part_1,xcorr_part,whole sign-off,1.030,0.000,0.090,,0,612111
backend_top_gate,xcorr_top,global placement (gate failed),,,,,,
backend_top_first,xcorr_top,detailed route,1.049,0.000,0.085,16,0,710296
backend_top_second,xcorr_top,detailed route,0.708,0.000,0.094,15,0,711570
backend_top_third,xcorr_top,detailed route,1.188,0.000,0.086,15,0,709019
backend_top_groute,xcorr_top,global route,0.861,0.000,0.071,928,,
backend_top,xcorr_top,detailed route,1.017,0.000,0.102,928,0,723786
signoff_xcorr_part_2,xcorr_part,whole sign-off,1.018,0.000,0.092,,0,613311
backend_fanout,xcorr_part,detailed route,0.982,0.000,0.085,5,0,613543
backend_fanout,xcorr_top,detailed route,0.259,0.000,0.085,14,0,714993
signoff_xcorr_part_3,xcorr_part,whole sign-off,0.970,0.000,0.090,,0,613543
signoff_xcorr_top_2,xcorr_top,sign-off without DRC,0.272,0.000,0.079,,,714990
backend_trunk,xcorr_part,detailed route,0.795,0.000,0.071,8,0,
backend_trunk,xcorr_top,detailed route,0.290,0.000,0.075,15,0,
signoff_xcorr_part_4,xcorr_part,whole sign-off,0.978,0.000,0.090,,0,613400
signoff_xcorr_top_3,xcorr_top,whole sign-off (IR failed),0.297,0.000,0.072,,0,711370
backend_grid,xcorr_top,detailed route,0.223,0.000,0.082,92,0,
signoff_xcorr_top_4,xcorr_top,whole sign-off,0.254,0.000,0.087,,0,711500
backend_root_pin,xcorr_part,detailed route,0.884,0.000,0.078,8,0,
backend_root_pin,xcorr_top,detailed route,0.077,0.000,0.085,91,0,
signoff_xcorr_part_5,xcorr_part,whole sign-off,0.934,0.000,0.097,,0,613070
signoff_xcorr_top_5,xcorr_top,whole sign-off,0.068,0.000,0.050,,0,722450
signoff_xcorr_top_6,xcorr_top,whole sign-off (failed exceptions),1.083,0.000,0.092,,0,710390
signoff_xcorr_part_7,xcorr_part,whole sign-off,0.934,0.000,0.097,,0,613075
signoff_xcorr_top_7,xcorr_top,whole sign-off,0.675,0.000,0.083,,0,705647
strip_540_channels_open,xcorr_top,global route (trial netlist),1.076,0.000,0.100,195,,
strip_491_channels_open,xcorr_top,global route (trial netlist),1.022,0.000,0.100,380,,
strip_450_channels_open,xcorr_top,global route (trial netlist),1.092,0.000,0.100,511,,
strip_540_channels_blocked,xcorr_top,global route (trial netlist),1.181,0.000,0.100,104,,
strip_491_channels_blocked,xcorr_top,global route (trial netlist),1.008,0.000,0.100,99,,
strip_450_channels_blocked,xcorr_top,global route (trial netlist),1.034,0.000,0.100,599,,
release_1_2_pass_1,xcorr_part,whole sign-off (open: mutants),0.723,0.000,0.083,1,0,550507
release_1_2_pass_1,xcorr_top,whole sign-off (open: levels),1.347,0.000,0.085,549,0,666959
release_1_2_pass_1_fault_bench,xcorr_part,whole sign-off,0.723,0.000,0.083,1,0,550507
release_1_2_pass_1_fault_bench,xcorr_top,whole sign-off,1.347,0.000,0.085,549,0,666959
release_1_2,xcorr_part,whole sign-off,0.687,0.000,0.111,1,0,549754
release_1_2,xcorr_top,whole sign-off (open: mutants),0.863,0.000,0.093,53,0,675468
release_1_3,xcorr_part,whole sign-off,0.797,0.000,0.097,4,0,568027
release_1_3,xcorr_top,whole sign-off (open: mutants),0.871,0.000,0.055,45,0,698009
release_1_3_1,xcorr_part,whole sign-off,0.878,0.000,0.096,5,0,571249
release_1_3_1,xcorr_top,whole sign-off (open: mutants),1.041,0.000,0.098,52,0,701371
