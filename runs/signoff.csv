name,figure,value
yarra_xip,bench_hit_latency_cycles,4
yarra_xip,bench_miss_latency_cycles,13
yarra_xip,bench_miss_line_cycles,22
yarra_xip,cell_area_um2,789438
yarra_xip,core_area_um2,2.67446e+06
yarra_xip,die_area_um2,2.80053e+06
yarra_xip,die_aspect_ratio,1.6
yarra_xip,excepted_endpoints,1568
yarra_xip,exceptions,8
yarra_xip,hold_slack_ns,0.052868
yarra_xip,max_delays_ns,7
yarra_xip,period_ns,7.142
yarra_xip,power_mw,44.3402
yarra_xip,setup_slack_ns,0.10882
yarra_xip,synth_cells,84937
yarra_xip,timed_endpoints,30100
yarra_xip,wire_length_um,3.61926e+06
