run,level,stage,cells,area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,note
scratchpad_first_layout,scratchpad,synthesis,48371,13279,,-247,-4933,,,,ideal clocks and wires by fan-out
scratchpad_first_layout,scratchpad,global placement,55224,15151,50.0,-1.8,-1.8,9.4,,,legalized; 13795 scan flops in 2 chains; 48 spare sets
scratchpad_first_layout,scratchpad,global route,55224,15151,50.0,-108.2,-2856.3,8.9,1754,,1682 gcell edges over the adjusted capacity; 4.0% of the band above 100%
lane_cluster_first_layout,lane_cluster,synthesis,9266,2106,,-2085,-500755,,,,ideal clocks; partial RTL of the day
lane_cluster_first_layout,lane_cluster,global placement,,2315,57.5,56.2,0.0,-6.6,,,legalized; 1416 scan flops in 1 chain
scratchpad_wide_band,scratchpad,global placement,,15167,50.0,-36.1,-56.1,14.6,,,236 um wide band; 13837 scan flops in 2 chains
scratchpad_wide_band,scratchpad,global route,,15167,50.0,-97.0,-2096.9,14.8,421,,412 gcell edges over the adjusted capacity; 3.0% of the band above 100%
lane_cluster_wide_band,lane_cluster,global placement,9266,2321,54.0,77.8,0.0,-5.3,,,114 um wide outline; 1416 scan flops in 1 chain
