name,figure,value
allium_ed,bench_cycles,4250
allium_ed,bench_pixels_per_cycle,15.42
allium_ed,cell_area_um2,5502.35
allium_ed,core_area_um2,119555
allium_ed,die_area_um2,119646
allium_ed,excepted_endpoints,88
allium_ed,exceptions,22
allium_ed,hold_slack_ns,0.001972
allium_ed,max_delays_ns,3.8888
allium_ed,period_ns,20
allium_ed,power_mw,149.517
allium_ed,setup_slack_ns,0.035627
allium_ed,synth_cells,23272
allium_ed,throughput_gpx_s,17.3475
allium_ed,timed_endpoints,31488
allium_ed,wire_length_um,438003
allium_ed_mirror,bench_cycles,4250
allium_ed_mirror,bench_pixels_per_cycle,15.42
allium_ed_mirror,cell_area_um2,5577.45
allium_ed_mirror,core_area_um2,119555
allium_ed_mirror,die_area_um2,119646
allium_ed_mirror,excepted_endpoints,98
allium_ed_mirror,exceptions,23
allium_ed_mirror,hold_slack_ns,0.001887
allium_ed_mirror,max_delays_ns,3.8888
allium_ed_mirror,period_ns,20
allium_ed_mirror,power_mw,149.627
allium_ed_mirror,setup_slack_ns,0.031189
allium_ed_mirror,synth_cells,24030
allium_ed_mirror,throughput_gpx_s,17.3475
allium_ed_mirror,timed_endpoints,31512
allium_ed_mirror,wire_length_um,450886
allium_ed_r12,bench_cycles,4250
allium_ed_r12,bench_pixels_per_cycle,15.42
allium_ed_r12,cell_area_um2,5127.07
allium_ed_r12,core_area_um2,119015
allium_ed_r12,die_area_um2,119105
allium_ed_r12,excepted_endpoints,88
allium_ed_r12,exceptions,22
allium_ed_r12,hold_slack_ns,0.007387
allium_ed_r12,max_delays_ns,3.8888
allium_ed_r12,period_ns,20
allium_ed_r12,power_mw,147.896
allium_ed_r12,setup_slack_ns,0.041568
allium_ed_r12,synth_cells,23892
allium_ed_r12,throughput_gpx_s,17.3475
allium_ed_r12,timed_endpoints,31512
allium_ed_r12,wire_length_um,447757
allium_ed_r121,bench_cycles,4250
allium_ed_r121,bench_pixels_per_cycle,15.42
allium_ed_r121,cell_area_um2,5127.07
allium_ed_r121,core_area_um2,119015
allium_ed_r121,die_area_um2,119105
allium_ed_r121,excepted_endpoints,98
allium_ed_r121,exceptions,23
allium_ed_r121,hold_slack_ns,0.007387
allium_ed_r121,max_delays_ns,3.8888
allium_ed_r121,period_ns,20
allium_ed_r121,power_mw,147.91
allium_ed_r121,setup_slack_ns,0.037881
allium_ed_r121,synth_cells,24014
allium_ed_r121,throughput_gpx_s,17.3475
allium_ed_r121,timed_endpoints,31512
allium_ed_r121,wire_length_um,448780
allium_ed_r12_reset,bench_cycles,4250
allium_ed_r12_reset,bench_pixels_per_cycle,15.42
allium_ed_r12_reset,cell_area_um2,5127.07
allium_ed_r12_reset,core_area_um2,119015
allium_ed_r12_reset,die_area_um2,119105
allium_ed_r12_reset,excepted_endpoints,98
allium_ed_r12_reset,exceptions,23
allium_ed_r12_reset,hold_slack_ns,0.007387
allium_ed_r12_reset,max_delays_ns,3.8888
allium_ed_r12_reset,period_ns,20
allium_ed_r12_reset,power_mw,147.896
allium_ed_r12_reset,setup_slack_ns,0.041568
allium_ed_r12_reset,synth_cells,24005
allium_ed_r12_reset,throughput_gpx_s,17.3475
allium_ed_r12_reset,timed_endpoints,31512
allium_ed_r12_reset,wire_length_um,447871
allium_ed_r13,bench_cycles,4250
allium_ed_r13,bench_pixels_per_cycle,15.42
allium_ed_r13,cell_area_um2,5153.96
allium_ed_r13,core_area_um2,119015
allium_ed_r13,die_area_um2,119105
allium_ed_r13,excepted_endpoints,98
allium_ed_r13,exceptions,23
allium_ed_r13,hold_slack_ns,0.007361
allium_ed_r13,max_delays_ns,3.8
allium_ed_r13,period_ns,20
allium_ed_r13,power_mw,155.117
allium_ed_r13,setup_slack_ns,0.019789
allium_ed_r13,synth_cells,23740
allium_ed_r13,throughput_gpx_s,19.275
allium_ed_r13,timed_endpoints,31512
allium_ed_r13,wire_length_um,449206
allium_ed_reset,bench_cycles,4250
allium_ed_reset,bench_pixels_per_cycle,15.42
allium_ed_reset,cell_area_um2,5502.43
allium_ed_reset,core_area_um2,119555
allium_ed_reset,die_area_um2,119646
allium_ed_reset,excepted_endpoints,98
allium_ed_reset,exceptions,23
allium_ed_reset,hold_slack_ns,0.00162
allium_ed_reset,max_delays_ns,3.8888
allium_ed_reset,period_ns,20
allium_ed_reset,power_mw,149.517
allium_ed_reset,setup_slack_ns,0.035626
allium_ed_reset,synth_cells,23218
allium_ed_reset,throughput_gpx_s,17.3475
allium_ed_reset,timed_endpoints,31488
allium_ed_reset,wire_length_um,438080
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
ed_part_r12,bench_cycles,4250
ed_part_r12,bench_pixels_per_cycle,15.42
ed_part_r12,cell_area_um2,4019.43
ed_part_r12,core_area_um2,17412.8
ed_part_r12,die_area_um2,21838.2
ed_part_r12,excepted_endpoints,0
ed_part_r12,exceptions,4
ed_part_r12,hold_slack_ns,0.008281
ed_part_r12,period_ns,0.8888
ed_part_r12,power_mw,30.7618
ed_part_r12,setup_slack_ns,0.041708
ed_part_r12,synth_cells,20675
ed_part_r12,timed_endpoints,28252
ed_part_r12,wire_length_um,170521
ed_part_r13,bench_cycles,4250
ed_part_r13,bench_pixels_per_cycle,15.42
ed_part_r13,cell_area_um2,4106.49
ed_part_r13,core_area_um2,17412.8
ed_part_r13,die_area_um2,21838.2
ed_part_r13,excepted_endpoints,0
ed_part_r13,exceptions,4
ed_part_r13,hold_slack_ns,0.008134
ed_part_r13,period_ns,0.8
ed_part_r13,power_mw,32.0473
ed_part_r13,setup_slack_ns,0.027808
ed_part_r13,synth_cells,21409
ed_part_r13,timed_endpoints,28252
ed_part_r13,wire_length_um,175340
