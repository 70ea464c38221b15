name,figure,value
lane_cluster,cell_area_um2,1453.68
lane_cluster,core_area_um2,4222.57
lane_cluster,die_area_um2,4384.8
lane_cluster,excepted_endpoints,0
lane_cluster,exceptions,4
lane_cluster,hold_slack_ns,0.021686
lane_cluster,period_ns,1.176
lane_cluster,power_mw,29.7798
lane_cluster,setup_slack_ns,0.054299
lane_cluster,synth_cells,9262
lane_cluster,timed_endpoints,7422
lane_cluster,wire_length_um,84655
lane_cluster_c0,cell_area_um2,1566.36
lane_cluster_c0,core_area_um2,4222.57
lane_cluster_c0,die_area_um2,4384.8
lane_cluster_c0,excepted_endpoints,2
lane_cluster_c0,exceptions,6
lane_cluster_c0,hold_slack_ns,0.018599
lane_cluster_c0,period_ns,1
lane_cluster_c0,power_mw,35.2911
lane_cluster_c0,setup_slack_ns,0.017539
lane_cluster_c0,synth_cells,9579
lane_cluster_c0,timed_endpoints,7420
lane_cluster_c0,wire_length_um,88637.4
scratchpad,bench_conversion_gbps,71.26
scratchpad,bench_cycles,4977
scratchpad,bench_egress_peak_beats_per_cycle,1
scratchpad,bench_handled_gbps,50.39
scratchpad,bench_lane_ops_per_cycle,6.45
scratchpad,cell_area_um2,10827.9
scratchpad,core_area_um2,31795.5
scratchpad,die_area_um2,32197
scratchpad,excepted_endpoints,0
scratchpad,exceptions,4
scratchpad,hold_slack_ns,0.019282
scratchpad,period_ns,1.176
scratchpad,power_mw,85.4361
scratchpad,setup_slack_ns,0.059354
scratchpad,synth_cells,53186
scratchpad,timed_endpoints,62480
scratchpad,wire_length_um,757555
scratchpad_b1,bench_b1_regroup_long_first_cycles,9522
scratchpad_b1,bench_b1_regroup_short_first_cycles,10351
scratchpad_b1,bench_conversion_gbps,71.35
scratchpad_b1,bench_cycles,4977
scratchpad_b1,bench_egress_peak_beats_per_cycle,1
scratchpad_b1,bench_handled_gbps,50.39
scratchpad_b1,bench_lane_ops_per_cycle,6.45
scratchpad_b1,cell_area_um2,10827.9
scratchpad_b1,core_area_um2,31795.5
scratchpad_b1,die_area_um2,32197
scratchpad_b1,excepted_endpoints,0
scratchpad_b1,exceptions,4
scratchpad_b1,hold_slack_ns,0.018594
scratchpad_b1,period_ns,1.176
scratchpad_b1,power_mw,85.4386
scratchpad_b1,setup_slack_ns,0.056977
scratchpad_b1,synth_cells,53340
scratchpad_b1,timed_endpoints,62480
scratchpad_b1,wire_length_um,758190
scratchpad_c0,bench_b1_regroup_long_first_cycles,9522
scratchpad_c0,bench_b1_regroup_short_first_cycles,10351
scratchpad_c0,bench_conversion_gbps,83.91
scratchpad_c0,bench_cycles,4997
scratchpad_c0,bench_egress_peak_beats_per_cycle,1
scratchpad_c0,bench_handled_gbps,59.02
scratchpad_c0,bench_lane_ops_per_cycle,6.48
scratchpad_c0,cell_area_um2,10839.5
scratchpad_c0,core_area_um2,31795.5
scratchpad_c0,die_area_um2,32197
scratchpad_c0,excepted_endpoints,4
scratchpad_c0,exceptions,6
scratchpad_c0,hold_slack_ns,0.01817
scratchpad_c0,period_ns,1
scratchpad_c0,power_mw,100.425
scratchpad_c0,setup_slack_ns,0.012045
scratchpad_c0,synth_cells,54123
scratchpad_c0,timed_endpoints,62476
scratchpad_c0,wire_length_um,783673
wacke_vpu,bench_conversion_gbps,71.26
wacke_vpu,bench_cycles,4977
wacke_vpu,bench_egress_peak_beats_per_cycle,1
wacke_vpu,bench_handled_gbps,50.39
wacke_vpu,bench_lane_ops_per_cycle,6.45
wacke_vpu,cell_area_um2,7072.52
wacke_vpu,core_area_um2,72192.5
wacke_vpu,die_area_um2,72785.5
wacke_vpu,excepted_endpoints,746
wacke_vpu,exceptions,28
wacke_vpu,hold_slack_ns,0.016908
wacke_vpu,max_delays_ns,11.176
wacke_vpu,period_ns,1.176
wacke_vpu,power_mw,233.892
wacke_vpu,setup_slack_ns,0.076635
wacke_vpu,synth_cells,32867
wacke_vpu,timed_endpoints,35160
wacke_vpu,wire_length_um,488861
wacke_vpu_b1,bench_b1_regroup_long_first_cycles,9522
wacke_vpu_b1,bench_b1_regroup_short_first_cycles,10351
wacke_vpu_b1,bench_conversion_gbps,71.35
wacke_vpu_b1,bench_cycles,4977
wacke_vpu_b1,bench_egress_peak_beats_per_cycle,1
wacke_vpu_b1,bench_handled_gbps,50.39
wacke_vpu_b1,bench_lane_ops_per_cycle,6.45
wacke_vpu_b1,cell_area_um2,7072.52
wacke_vpu_b1,core_area_um2,72192.5
wacke_vpu_b1,die_area_um2,72785.5
wacke_vpu_b1,excepted_endpoints,748
wacke_vpu_b1,exceptions,28
wacke_vpu_b1,hold_slack_ns,0.016907
wacke_vpu_b1,max_delays_ns,11.176
wacke_vpu_b1,period_ns,1.176
wacke_vpu_b1,power_mw,233.895
wacke_vpu_b1,setup_slack_ns,0.077666
wacke_vpu_b1,synth_cells,32903
wacke_vpu_b1,timed_endpoints,35162
wacke_vpu_b1,wire_length_um,489897
wacke_vpu_c0,bench_b1_regroup_long_first_cycles,9522
wacke_vpu_c0,bench_b1_regroup_short_first_cycles,10351
wacke_vpu_c0,bench_conversion_gbps,83.91
wacke_vpu_c0,bench_cycles,4997
wacke_vpu_c0,bench_egress_peak_beats_per_cycle,1
wacke_vpu_c0,bench_handled_gbps,59.02
wacke_vpu_c0,bench_lane_ops_per_cycle,6.48
wacke_vpu_c0,cell_area_um2,6842.73
wacke_vpu_c0,core_area_um2,72192.5
wacke_vpu_c0,die_area_um2,72785.5
wacke_vpu_c0,excepted_endpoints,764
wacke_vpu_c0,exceptions,30
wacke_vpu_c0,hold_slack_ns,0.019749
wacke_vpu_c0,max_delays_ns,11
wacke_vpu_c0,period_ns,1
wacke_vpu_c0,power_mw,276.954
wacke_vpu_c0,setup_slack_ns,0.012062
wacke_vpu_c0,synth_cells,32905
wacke_vpu_c0,timed_endpoints,35142
wacke_vpu_c0,wire_length_um,470625
