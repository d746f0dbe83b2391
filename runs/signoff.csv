name,figure,value
xcorr_part,bench_ingress_msps,32.003
xcorr_part,bench_stream_end_ns,240863
xcorr_part,bench_stream_start_ns,111621
xcorr_part,cell_area_um2,549754
xcorr_part,core_area_um2,1.79224e+06
xcorr_part,die_area_um2,1.85054e+06
xcorr_part,excepted_endpoints,0
xcorr_part,exceptions,1
xcorr_part,hold_slack_ns,0.111016
xcorr_part,period_ns,8.51
xcorr_part,power_mw,18.8899
xcorr_part,setup_slack_ns,0.687287
xcorr_part,synth_cells,22411
xcorr_part,timed_endpoints,48000
xcorr_part,wire_length_um,1.64176e+06
xcorr_top,bench_ingress_msps,32.003
xcorr_top,bench_stream_end_ns,240863
xcorr_top,bench_stream_start_ns,111621
xcorr_top,cell_area_um2,674712
xcorr_top,core_area_um2,9.8498e+06
xcorr_top,die_area_um2,1.0678e+07
xcorr_top,excepted_endpoints,2450
xcorr_top,exceptions,3
xcorr_top,hold_slack_ns,0.071084
xcorr_top,max_delays_ns,24.255
xcorr_top,period_ns,8.51
xcorr_top,power_mw,84.7377
xcorr_top,setup_slack_ns,0.893055
xcorr_top,synth_cells,25501
xcorr_top,timed_endpoints,67707
xcorr_top,wire_length_um,3.66664e+06
