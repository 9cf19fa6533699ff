name,figure,value
compositor,bench_cycles_per_screen_tile,312.2
compositor,cell_area_um2,20011.2
compositor,core_area_um2,241509
compositor,die_area_um2,251111
compositor,excepted_endpoints,67182
compositor,exceptions,9
compositor,hold_slack_ns,-0.016426
compositor,max_delays_ns,12.054
compositor,period_ns,0.943
compositor,power_mw,564.16
compositor,setup_slack_ns,-0.785787
compositor,synth_cells,103269
compositor,timed_endpoints,132798
compositor,wire_length_um,2.47311e+06
compositor_tile,cell_area_um2,4194.52
compositor_tile,core_area_um2,7060.9
compositor_tile,die_area_um2,7429.02
compositor_tile,excepted_endpoints,0
compositor_tile,exceptions,1
compositor_tile,hold_slack_ns,0.002536
compositor_tile,period_ns,0.943
compositor_tile,power_mw,19.4835
compositor_tile,setup_slack_ns,0.015542
compositor_tile,synth_cells,27768
compositor_tile,timed_endpoints,19952
compositor_tile,wire_length_um,92593.2
