name,figure,value
compositor_tile,cell_area_um2,4352.65
compositor_tile,core_area_um2,7060.9
compositor_tile,die_area_um2,7429.02
compositor_tile,excepted_endpoints,0
compositor_tile,exceptions,2
compositor_tile,hold_slack_ns,0.002977
compositor_tile,period_ns,0.943
compositor_tile,power_mw,19.9049
compositor_tile,setup_slack_ns,0.028891
compositor_tile,synth_cells,30171
compositor_tile,timed_endpoints,15774
compositor_tile,wire_length_um,98067.2
