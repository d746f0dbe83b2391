name,figure,value
xcorr_part,bench_ingress_msps,32.003
xcorr_part,bench_stream_end_ns,240982
xcorr_part,bench_stream_start_ns,111741
xcorr_part,cell_area_um2,626307
xcorr_part,core_area_um2,1.79224e+06
xcorr_part,die_area_um2,1.85054e+06
xcorr_part,excepted_endpoints,0
xcorr_part,exceptions,1
xcorr_part,hold_slack_ns,0.080841
xcorr_part,period_ns,8.51
xcorr_part,power_mw,21.0326
xcorr_part,setup_slack_ns,0.988408
xcorr_part,synth_cells,23887
xcorr_part,timed_endpoints,53272
xcorr_part,wire_length_um,1.827e+06
xcorr_top,bench_ingress_msps,32.003
xcorr_top,bench_stream_end_ns,240982
xcorr_top,bench_stream_start_ns,111741
xcorr_top,cell_area_um2,695873
xcorr_top,core_area_um2,9.8498e+06
xcorr_top,die_area_um2,1.0678e+07
xcorr_top,excepted_endpoints,2450
xcorr_top,exceptions,4
xcorr_top,hold_slack_ns,0.082181
xcorr_top,max_delays_ns,24.255
xcorr_top,period_ns,8.51
xcorr_top,power_mw,94.7541
xcorr_top,setup_slack_ns,0.839123
xcorr_top,synth_cells,26777
xcorr_top,timed_endpoints,68437
xcorr_top,wire_length_um,3.56683e+06
