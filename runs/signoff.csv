name,figure,value
ed_part,bench_cycles,4250
ed_part,bench_pixels_per_cycle,15.42
ed_part,cell_area_um2,4076.63
ed_part,core_area_um2,17539.9
ed_part,die_area_um2,21968.6
ed_part,excepted_endpoints,0
ed_part,exceptions,4
ed_part,hold_slack_ns,0.009608
ed_part,period_ns,0.8888
ed_part,power_mw,30.8335
ed_part,setup_slack_ns,0.048668
ed_part,synth_cells,20650
ed_part,timed_endpoints,28204
ed_part,wire_length_um,162462
