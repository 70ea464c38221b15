name,figure,value
lane_cluster,bench_conversion_gbps,70.25
lane_cluster,bench_cycles,4734
lane_cluster,bench_handled_gbps,52.97
lane_cluster,bench_lane_ops_per_cycle,6.14
lane_cluster,cell_area_um2,1478.82
lane_cluster,core_area_um2,4222.57
lane_cluster,die_area_um2,4384.8
lane_cluster,excepted_endpoints,0
lane_cluster,exceptions,4
lane_cluster,hold_slack_ns,0.020195
lane_cluster,period_ns,1.176
lane_cluster,power_mw,27.3457
lane_cluster,setup_slack_ns,0.040791
lane_cluster,synth_cells,9262
lane_cluster,timed_endpoints,7422
lane_cluster,wire_length_um,88216
scratchpad,bench_conversion_gbps,70.25
scratchpad,bench_cycles,4734
scratchpad,bench_handled_gbps,52.97
scratchpad,bench_lane_ops_per_cycle,6.14
scratchpad,cell_area_um2,10912.8
scratchpad,core_area_um2,30860.3
scratchpad,die_area_um2,31257.4
scratchpad,excepted_endpoints,0
scratchpad,exceptions,4
scratchpad,hold_slack_ns,0.019429
scratchpad,period_ns,1.176
scratchpad,power_mw,85.1988
scratchpad,setup_slack_ns,0.045043
scratchpad,synth_cells,50682
scratchpad,timed_endpoints,60180
scratchpad,wire_length_um,780836
wacke_vpu,bench_conversion_gbps,70.25
wacke_vpu,bench_cycles,4734
wacke_vpu,bench_handled_gbps,52.97
wacke_vpu,bench_lane_ops_per_cycle,6.14
wacke_vpu,cell_area_um2,6964.09
wacke_vpu,core_area_um2,72192.5
wacke_vpu,die_area_um2,72785.5
wacke_vpu,excepted_endpoints,746
wacke_vpu,exceptions,28
wacke_vpu,hold_slack_ns,0.021658
wacke_vpu,max_delays_ns,11.176
wacke_vpu,period_ns,1.176
wacke_vpu,power_mw,223.468
wacke_vpu,setup_slack_ns,0.0906
wacke_vpu,synth_cells,30558
wacke_vpu,timed_endpoints,34052
wacke_vpu,wire_length_um,505712
