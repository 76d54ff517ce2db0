name,figure,value
yarra_xip,bench_hit_latency_cycles,4
yarra_xip,bench_miss_latency_cycles,13
yarra_xip,bench_miss_line_cycles,22
yarra_xip,cell_area_um2,810538
yarra_xip,core_area_um2,2.67446e+06
yarra_xip,die_area_um2,2.80053e+06
yarra_xip,die_aspect_ratio,1.6
yarra_xip,excepted_endpoints,1580
yarra_xip,exceptions,8
yarra_xip,hold_slack_ns,0.023727
yarra_xip,max_delays_ns,7
yarra_xip,period_ns,7.142
yarra_xip,power_mw,43.8002
yarra_xip,setup_slack_ns,0.307844
yarra_xip,synth_cells,85475
yarra_xip,timed_endpoints,30148
yarra_xip,wire_length_um,3.58419e+06
yarra_xip_eco,bench_hit_latency_cycles,4
yarra_xip_eco,bench_miss_latency_cycles,13
yarra_xip_eco,bench_miss_line_cycles,22
yarra_xip_eco,cell_area_um2,815317
yarra_xip_eco,core_area_um2,2.67446e+06
yarra_xip_eco,die_area_um2,2.80053e+06
yarra_xip_eco,die_aspect_ratio,1.6
yarra_xip_eco,eco_cells_changed,321
yarra_xip_eco,excepted_endpoints,1584
yarra_xip_eco,exceptions,8
yarra_xip_eco,hold_slack_ns,0.02395
yarra_xip_eco,max_delays_ns,7
yarra_xip_eco,period_ns,7.142
yarra_xip_eco,power_mw,44.0911
yarra_xip_eco,setup_slack_ns,0.312244
yarra_xip_eco,synth_cells,84970
yarra_xip_eco,timed_endpoints,30192
yarra_xip_eco,wire_length_um,3.67654e+06
