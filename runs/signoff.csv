name,figure,value
kofu_tme,bench_cycles_per_header,6
kofu_tme,bench_latency_cycles,14
kofu_tme,cell_area_um2,12087
kofu_tme,core_area_um2,38469.9
kofu_tme,die_area_um2,40219
kofu_tme,die_aspect_ratio,1.4944
kofu_tme,excepted_endpoints,2246
kofu_tme,exceptions,16
kofu_tme,hold_slack_ns,0.001226
kofu_tme,max_delays_ns,1.111
kofu_tme,period_ns,1.111
kofu_tme,power_mw,76.4942
kofu_tme,setup_slack_ns,0.00637
kofu_tme,synth_cells,49326
kofu_tme,timed_endpoints,66082
kofu_tme,wire_length_um,660723
