name,figure,value
kofu_tme,bench_cycles_per_header,6
kofu_tme,bench_latency_cycles,14
kofu_tme,cell_area_um2,12094.6
kofu_tme,core_area_um2,38469.9
kofu_tme,die_area_um2,40219
kofu_tme,die_aspect_ratio,1.4944
kofu_tme,excepted_endpoints,2194
kofu_tme,exceptions,16
kofu_tme,hold_slack_ns,0.005819
kofu_tme,max_delays_ns,1.111
kofu_tme,period_ns,1.111
kofu_tme,power_mw,75.8196
kofu_tme,setup_slack_ns,0.005335
kofu_tme,synth_cells,50018
kofu_tme,timed_endpoints,66370
kofu_tme,wire_length_um,650042
