name,figure,value
kofu_tme,bench_cycles_per_header,6
kofu_tme,bench_latency_cycles,14
kofu_tme,cell_area_um2,12186.3
kofu_tme,core_area_um2,38469.9
kofu_tme,die_area_um2,40219
kofu_tme,die_aspect_ratio,1.4944
kofu_tme,excepted_endpoints,2230
kofu_tme,exceptions,16
kofu_tme,hold_slack_ns,0.00573
kofu_tme,max_delays_ns,1.111
kofu_tme,period_ns,1.111
kofu_tme,power_mw,76.0184
kofu_tme,setup_slack_ns,0.007343
kofu_tme,synth_cells,49971
kofu_tme,timed_endpoints,66800
kofu_tme,wire_length_um,656272
