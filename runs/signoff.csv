name,figure,value
ssb_part,bench_bist_cycles,5126
ssb_part,bench_llr_latency_cycles,1
ssb_part,bench_pss_block_cycles,46845
ssb_part,bench_sss_cycles,9180
ssb_part,bench_sss_lanes,14
ssb_part,cell_area_um2,6109.97
ssb_part,core_area_um2,14838.4
ssb_part,die_area_um2,15104.9
ssb_part,excepted_endpoints,680
ssb_part,exceptions,24
ssb_part,hold_slack_ns,0.009574
ssb_part,max_delays_ns,0.941
ssb_part,period_ns,0.941
ssb_part,power_mw,27.7285
ssb_part,setup_slack_ns,0.026284
ssb_part,sss_lane_cycles,128520
ssb_part,synth_cells,34780
ssb_part,timed_endpoints,61206
ssb_part,wire_length_um,231688
