name,figure,value
ssb_part,bench_bist_cycles,5126
ssb_part,bench_llr_latency_cycles,1
ssb_part,bench_pss_block_cycles,46845
ssb_part,bench_sss_cycles,9180
ssb_part,bench_sss_lanes,14
ssb_part,cell_area_um2,6068.98
ssb_part,core_area_um2,14838.4
ssb_part,die_area_um2,15104.9
ssb_part,excepted_endpoints,736
ssb_part,exceptions,24
ssb_part,hold_slack_ns,0.009927
ssb_part,max_delays_ns,0.941
ssb_part,period_ns,0.941
ssb_part,power_mw,27.6245
ssb_part,setup_slack_ns,0.040835
ssb_part,sss_lane_cycles,128520
ssb_part,synth_cells,34780
ssb_part,timed_endpoints,61234
ssb_part,wire_length_um,216376
ssb_top,bench_bist_cycles,5129
ssb_top,bench_llr_latency_cycles,10
ssb_top,bench_pss_block_cycles,46845
ssb_top,bench_sss_cycles,9180
ssb_top,bench_sss_lanes,14
ssb_top,cell_area_um2,2040.62
ssb_top,core_area_um2,151383
ssb_top,die_area_um2,152610
ssb_top,excepted_endpoints,10192
ssb_top,exceptions,32
ssb_top,hold_slack_ns,0.010726
ssb_top,max_delays_ns,0.941
ssb_top,period_ns,0.941
ssb_top,power_mw,227.036
ssb_top,setup_slack_ns,0.084392
ssb_top,sss_lane_cycles,128520
ssb_top,synth_cells,9258
ssb_top,timed_endpoints,36592
ssb_top,wire_length_um,285806
ssb_top_eco1,bench_bist_cycles,5129
ssb_top_eco1,bench_llr_latency_cycles,10
ssb_top_eco1,bench_pss_block_cycles,46845
ssb_top_eco1,bench_sss_cycles,9180
ssb_top_eco1,bench_sss_lanes,14
ssb_top_eco1,cell_area_um2,2046.64
ssb_top_eco1,core_area_um2,151383
ssb_top_eco1,die_area_um2,152610
ssb_top_eco1,excepted_endpoints,10228
ssb_top_eco1,exceptions,32
ssb_top_eco1,hold_slack_ns,0.01206
ssb_top_eco1,max_delays_ns,0.941
ssb_top_eco1,period_ns,0.941
ssb_top_eco1,power_mw,227.059
ssb_top_eco1,setup_slack_ns,0.084385
ssb_top_eco1,sss_lane_cycles,128520
ssb_top_eco1,synth_cells,9269
ssb_top_eco1,timed_endpoints,36648
ssb_top_eco1,wire_length_um,286726
