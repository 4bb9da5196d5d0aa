name,figure,value
ssb_part,bench_bist_cycles,5126
ssb_part,bench_llr_latency_cycles,1
ssb_part,bench_pss_block_cycles,46845
ssb_part,bench_sss_cycles,9180
ssb_part,bench_sss_lanes,14
ssb_part,cell_area_um2,6178.95
ssb_part,core_area_um2,14838.4
ssb_part,die_area_um2,15104.9
ssb_part,excepted_endpoints,736
ssb_part,exceptions,24
ssb_part,hold_slack_ns,0.010599
ssb_part,max_delays_ns,0.941
ssb_part,period_ns,0.941
ssb_part,power_mw,15.1955
ssb_part,setup_slack_ns,0.035992
ssb_part,sss_lane_cycles,128520
ssb_part,synth_cells,35099
ssb_part,timed_endpoints,61334
ssb_part,wire_length_um,218641
ssb_top,bench_bist_cycles,5129
ssb_top,bench_llr_latency_cycles,10
ssb_top,bench_pss_block_cycles,46845
ssb_top,bench_sss_cycles,9180
ssb_top,bench_sss_lanes,14
ssb_top,cell_area_um2,2109.27
ssb_top,core_area_um2,151383
ssb_top,die_area_um2,152610
ssb_top,excepted_endpoints,10228
ssb_top,exceptions,32
ssb_top,hold_slack_ns,0.012154
ssb_top,max_delays_ns,0.941
ssb_top,period_ns,0.941
ssb_top,power_mw,127.551
ssb_top,setup_slack_ns,0.058401
ssb_top,sss_lane_cycles,128520
ssb_top,synth_cells,9365
ssb_top,timed_endpoints,36648
ssb_top,wire_length_um,288529
ssb_top_eco2,bench_bist_cycles,5129
ssb_top_eco2,bench_llr_latency_cycles,10
ssb_top_eco2,bench_pss_block_cycles,46845
ssb_top_eco2,bench_sss_cycles,9180
ssb_top_eco2,bench_sss_lanes,14
ssb_top_eco2,cell_area_um2,2091.44
ssb_top_eco2,core_area_um2,151383
ssb_top_eco2,die_area_um2,152610
ssb_top_eco2,excepted_endpoints,10226
ssb_top_eco2,exceptions,34
ssb_top_eco2,hold_slack_ns,0.012263
ssb_top_eco2,max_delays_ns,0.941
ssb_top_eco2,period_ns,0.941
ssb_top_eco2,power_mw,127.367
ssb_top_eco2,setup_slack_ns,0.081352
ssb_top_eco2,sss_lane_cycles,128520
ssb_top_eco2,synth_cells,9458
ssb_top_eco2,timed_endpoints,36647
ssb_top_eco2,wire_length_um,284847
