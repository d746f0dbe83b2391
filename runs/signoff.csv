name,figure,value
xcorr_part,bench_ingress_msps,32.003
xcorr_part,bench_stream_end_ns,240863
xcorr_part,bench_stream_start_ns,111621
xcorr_part,cell_area_um2,613075
xcorr_part,core_area_um2,1.9102e+06
xcorr_part,die_area_um2,1.97038e+06
xcorr_part,excepted_endpoints,0
xcorr_part,exceptions,1
xcorr_part,hold_slack_ns,0.097424
xcorr_part,period_ns,8.51
xcorr_part,power_mw,20.9246
xcorr_part,setup_slack_ns,0.933813
xcorr_part,synth_cells,27867
xcorr_part,timed_endpoints,49944
xcorr_part,wire_length_um,1.75165e+06
xcorr_top,bench_ingress_msps,32.003
xcorr_top,bench_stream_end_ns,240863
xcorr_top,bench_stream_start_ns,111621
xcorr_top,cell_area_um2,722414
xcorr_top,core_area_um2,1.07439e+07
xcorr_top,die_area_um2,1.16044e+07
xcorr_top,excepted_endpoints,3102
xcorr_top,exceptions,3
xcorr_top,hold_slack_ns,0.105835
xcorr_top,max_delays_ns,24.255
xcorr_top,period_ns,8.51
xcorr_top,power_mw,111.034
xcorr_top,setup_slack_ns,1.03578
xcorr_top,synth_cells,31433
xcorr_top,timed_endpoints,67691
xcorr_top,wire_length_um,3.62388e+06
