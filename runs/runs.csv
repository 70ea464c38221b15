run,level,stage,cells,area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,note
scratchpad_first_layout,scratchpad,synthesis,48371,13279,,-247,-4933,,,,ideal clocks and wires by fan-out
scratchpad_first_layout,scratchpad,global placement,55224,15151,50.0,-1.8,-1.8,9.4,,,legalized; 13795 scan flops in 2 chains; 48 spare sets
scratchpad_first_layout,scratchpad,global route,55224,15151,50.0,-108.2,-2856.3,8.9,1754,,1682 gcell edges over the adjusted capacity; 4.0% of the band above 100%
lane_cluster_first_layout,lane_cluster,synthesis,9266,2106,,-2085,-500755,,,,ideal clocks; partial RTL of the day
lane_cluster_first_layout,lane_cluster,global placement,,2315,57.5,56.2,0.0,-6.6,,,legalized; 1416 scan flops in 1 chain
scratchpad_wide_band,scratchpad,global placement,,15167,50.0,-36.1,-56.1,14.6,,,236 um wide band; 13837 scan flops in 2 chains
scratchpad_wide_band,scratchpad,global route,,15167,50.0,-97.0,-2096.9,14.8,421,,412 gcell edges over the adjusted capacity; 3.0% of the band above 100%
lane_cluster_wide_band,lane_cluster,global placement,9266,2321,54.0,77.8,0.0,-5.3,,,114 um wide outline; 1416 scan flops in 1 chain
wacke_vpu_first_placement,wacke_vpu,synthesis,27921,5207,,19.1,0.0,,,,partitions as black boxes; ideal clocks and wires by fan-out
wacke_vpu_first_placement,wacke_vpu,global placement,51886,6074,37.3,-522.9,-247842.7,34.5,,,legalized; 240 x 278.4 um die; partitions as placed views; 5518 scan flops in 2 chains; 40 spare sets
wacke_vpu_first_placement,wacke_vpu,global route,51886,6074,37.3,-829.8,-315673.3,34.4,69915,,trial; 8.5% of the die above 100%; channels beside the band
wacke_vpu_scan_clock,wacke_vpu,global placement,,,,-779.9,-331268.7,19.1,,,chain 7 ends timed on clk; edge gap 2 um; earlier RTL
wacke_vpu_edge_gap_2,wacke_vpu,global placement,,,,-490.9,-257178.2,24.0,,,236 um band 2 um from the die edges; earlier RTL
wacke_vpu_edge_gap_2,wacke_vpu,global route,,,,-520.7,-307395.0,25.4,133022,,trial; stream port buffers in the channels; 23.9% of the die above 100%
wacke_vpu_edge_gap_4,wacke_vpu,global placement,,,,-318.1,-228873.2,19.6,,,232 um band 4 um from the die edges; earlier RTL
wacke_vpu_edge_gap_4,wacke_vpu,global route,,,,-492.6,-428284.5,19.6,70573,,trial; 8.0% of the die above 100%
wacke_vpu_channel_10,wacke_vpu,global placement,,,,-342.0,-293395.6,27.7,,,10 um channels; 111 um clusters; earlier RTL
wacke_vpu_channel_10,wacke_vpu,global route,,,,-687.6,-465017.9,29.7,34829,,trial; 6.1% of the die above 100%; cluster channel 10.008 um
handler_length_before,wacke_vpu,rtl simulation,,,,,,,,,workload 23.11 Gb/s; conversion 62.27 Gb/s; copy 6.17 lane operations per cycle
handler_length_after,wacke_vpu,rtl simulation,,,,,,,,,workload 52.64 Gb/s; conversion 70.45 Gb/s; copy 6.17 lane operations per cycle; sixteen-row handlers; filter classed long on both paths
regroup_trigger,wacke_vpu,rtl simulation,,,,,,,,,scratch RTL only; partial regroup above dispatch: workload 52.64 Gb/s; shared_buffer 2653 cycles against 9288
placement_repair,lane_cluster,global placement,,2316,55.0,48.2,0.0,-5.4,,,design and setup repair at placement; 112 um outline; commit 49ff2c1
placement_repair,scratchpad,global placement,,15372,50.0,62.4,0.0,7.5,,,design and setup repair at placement; 232 um band; commit 49ff2c1
placement_repair,scratchpad,global route,,15372,50.0,-201.8,-5414.9,8.1,1315,,1242 gcell edges over the adjusted capacity; 3.4% of the band above 100%; commit 49ff2c1
placement_repair,wacke_vpu,global placement,,56327,85.0,31.0,0.0,36.1,,,design and setup repair at placement; utilization counts the partitions; commit 49ff2c1
placement_reserve,scratchpad,global placement,,,,231.0,,,,,reserve through ingress_win: 430 endpoints; 159 under 400 ps; commit 49ff2c1
placement_reserve,wacke_vpu,global placement,,,,112.1,,,,,reserve through regroup_select: 953 endpoints; 904 under 400 ps; commit 49ff2c1
rtl_timing_merge,lane_cluster,global placement,9266,2316,55.0,48.2,0.0,-5.4,,,unchanged RTL; commit bfd4609
rtl_timing_merge,scratchpad,synthesis,50698,13490,,,,,,,ingress_win with one reader; commit bfd4609
rtl_timing_merge,scratchpad,global placement,,15467,50.0,79.1,0.0,10.6,,,reserve through ingress_win: 1540 endpoints; worst +525.7 ps; commit bfd4609
rtl_timing_merge,scratchpad,global route,,15467,50.0,-0.9,-0.9,10.3,551,,544 gcell edges over the adjusted capacity; 2.0% of the band above 100%; commit bfd4609
rtl_timing_merge,wacke_vpu,synthesis,28682,5506,,,,,,,scheduler decision over two cycles; commit bfd4609
rtl_timing_merge,wacke_vpu,global placement,,56905,86.0,92.7,0.0,23.8,,,240 x 279.5 um die; reserve through regroup_select: 33 endpoints; worst +544.0 ps; commit bfd4609
lane_cluster_route,lane_cluster,global placement,10444,2316,55.0,48.2,0.0,-5.4,,,ideal clock; SS only; flow of commit f1f41b5
lane_cluster_route,lane_cluster,clock tree,11690,2423,57.0,0.6,0.0,20.0,,,SS setup and worst hold of SS and FF; 332 input buffers; 81 clock buffers; skew bound 25 ps
lane_cluster_route,lane_cluster,global route,11886,,,15.7,0.0,18.0,25,,after repair on routed wires; -28.9 ps before it
lane_cluster_route,lane_cluster,detailed route,11886,2440,58.0,29.4,0.0,18.7,,0,extracted; 889 hold buffers after placement; 39369 fill cells
lane_cluster_route,lane_cluster,sign-off,11427,2427,57.8,33.4,0.0,18.5,,0,slack electrical clocks routing placement macros grid passed; clock skew 9.1 ps
mutants_first,wacke_vpu,rtl simulation,,,,,,,,,mutants all 19 to 26 of 30; control 16 to 20 of 20
mutants_first,scratchpad,rtl simulation,,,,,,,,,mutants all 22 to 26 of 30; control 14 to 16 of 20
mutants_first,lane_cluster,rtl simulation,,,,,,,,,mutants all 18 to 24 of 30 (open); control 13 to 15 of 20
scratchpad_route,scratchpad,clock tree,,16917,55.0,8.3,0.0,20.0,,,after repair; SS setup and worst hold of SS and FF; 12532 hold buffers; skew 15.4 ps
scratchpad_route,scratchpad,detailed route,,,,34.0,0.0,12.8,,0,extracted; SS setup and FF hold; bank pairs 1.08 um apart
coverage_first,wacke_vpu,rtl simulation,,,,,,,,,coverage of the seven bench runs: lines 98.0% and branches 96.6% against 90%; commit 5a58633
coverage_first,scratchpad,rtl simulation,,,,,,,,,coverage of the seven bench runs: lines 100% and branches 99.4% against 90%; commit 5a58633
coverage_first,lane_cluster,rtl simulation,,,,,,,,,coverage of the seven bench runs: lines 100% and branches 100% against 90%; commit 5a58633
cts_macro_feed,scratchpad,clock tree,,16522,54.0,6.5,0.0,20.0,,,trial; banks +7 to +18 ps of their registers (was about -250); 10133 hold buffers (was 12895)
cts_macro_feed,lane_cluster,clock tree,,2395,57.0,2.5,0.0,20.0,,,trial; register files within 15 ps; 560 hold buffers (was 889)
lane_cluster_signoff,lane_cluster,sign-off,11077,2393,57.0,39.7,0.0,17.8,,0,run 3 on the earlier lane pins: 25 passed; gatesim failed on the core's assertions before reset; mutants 25 of 30 open; ir 0.66%
scratchpad_signoff,scratchpad,detailed route,,16845,55.0,14.2,0.0,8.6,915,0,without the reserve bound after placement; ingress_win reserve +102.3 ps with 1046 of 1540 endpoints under 400
scratchpad_signoff,scratchpad,sign-off,74719,16656,54.4,31.0,0.0,8.8,,0,earlier lane pins: SIGNOFF PASS 27 checks; ir 0.27%; mutants 26 of 30 and 16 of 20
wacke_vpu_route,wacke_vpu,synthesis,30567,5725,,,,,,,commit 33913bf; 6661 registers; partitions as black boxes
wacke_vpu_route,wacke_vpu,clock tree,,56954,79.0,63.7,0.0,20.0,,,partitions -15.7 to +8.3 ps (SS) of top registers; crossings met at SS and FF
wacke_vpu_route,wacke_vpu,global route,,,,-83.3,-312.7,-66.3,33024,,stopped; 5.2% of the die above 100%; earlier lane pins
layout_second,scratchpad,detailed route,,16672,54.0,32.5,0.0,20.1,,0,lane pins aligned; after the ECO stage; -16.0 ps without it; commit bdb2be5
layout_second,lane_cluster,detailed route,,2428,58.0,32.7,0.0,21.5,,0,lane pins aligned; 8 spare sets; commit bdb2be5
layout_second,wacke_vpu,global route,,,,12.6,0.0,-25.8,82,,71 congested edges (94 after repair), 100 allowed; commit bdb2be5
layout_second,wacke_vpu,detailed route,,57378,79.0,13.1,0.0,21.6,,0,after the ECO stage; merged GDS; 7162 hold buffers; commit bdb2be5
layout_second,lane_cluster,sign-off,11407,1479,57.2,40.8,0.0,20.2,,0,SIGNOFF OPEN 26 passed; mutants 25 of 30; ir 0.66%; commit bdb2be5
layout_second,scratchpad,sign-off,73888,10913,54.0,45.0,0.0,19.4,,0,SIGNOFF PASS 27 passed; ir 0.36%; commit bdb2be5
layout_second,wacke_vpu,detailed route,,57378,79.0,12.6,0.0,22.4,60,0,output ports buffered; 123 congested edges after repair; commit cf2dc8d
layout_second,wacke_vpu,sign-off,54384,6964,79.5,90.6,0.0,21.7,,0,SIGNOFF FAIL 26 passed; ir 3.19% against 1.5; levels and goals open; commit cf2dc8d
second_review_cases,wacke_vpu,rtl simulation,,,,,,,,,workload 52.97 Gb/s; conversion 70.25 Gb/s; copy 6.14 lane operations per cycle; reduce_sus and late_sus failed before the fix and pass after; commit c103a5a
rtl_freeze,wacke_vpu,floorplan,,,,,,,,,RTL frozen at 33913bf; die 248 x 293.49 um (72786 um2); aspect 1.18; coverage top 98.6/97.2%
top_channels,wacke_vpu,global route,,57169,79.0,70.0,0.0,18.3,0,,0 congested gcell edges after global route and after repair (60 and 123 before); instruction buffers at the strip ends; soft blockages over the channels in global placement
top_channels,wacke_vpu,detailed route,,57325,79.0,13.3,0.0,22.5,0,0,after the ECO and finishing stages; worst setup band to m_axis ports
payload_account,wacke_vpu,rtl simulation,,,,,,,,,workload 50.39 Gb/s; conversion 71.26 Gb/s; copy 6.45; egress peak 1.000 beats per cycle; copy peak 14.70 lane operations per cycle
payload_account,scratchpad,synthesis,53298,13840,,-144,-6259,,,,three-beat egress buffer and next-packet registers
band_height,scratchpad,finish,,,51.5,49.3,0.0,21.9,,0,outline 232 x 138.78 um (510 rows); start 47.9%; egress third buffer place
band_height,wacke_vpu,global route,,,,94.3,0.0,19.7,0,,strip 52.11 um; place_density 0.62; 0 congested edges after route and repair (5 at 0.55); detailed route 0 violations
cluster_bench_before,lane_cluster,rtl simulation,,,,,,,,,mutants 25 of 30 and 15 of 20; top bench only; commit 0ea0e02
cluster_bench_after,lane_cluster,rtl simulation,,,,,,,,,mutants 30 of 30 and 19 of 20 with the cluster bench; coverage 100%/100%; commit 5ab7f29
cluster_bench_alone,lane_cluster,rtl simulation,,,,,,,,,cluster bench alone: mutants 30 of 30 and 19 of 20; coverage 100%/100%
wacke_vpu_power,wacke_vpu,detailed route,,57313,79.0,35.2,0.0,22.5,0,0,M7 straps in pairs at 10.0 um centred on the partitions' middle lines; drop 1.23/1.24% (sign-off ir alone); commit 40fddc2
hold_buffers,lane_cluster,final,11070,1458,57,42.2,0.0,22.4,,0,492 hold buffers (794 before); old RTL and top flow of commit 0ea0e02
hold_buffers,scratchpad,final,65863,10382,52,24.1,0.0,20.9,,0,4969 hold buffers (12961 before); old RTL
hold_buffers,wacke_vpu,final,54561,7004,80,10.9,0.0,21.8,210,0,4553 hold buffers (6899 before); 210 congested edges after repair on the top flow of commit 0ea0e02; flat port skew 81.5 ps at SS against 58.8
integration_views,wacke_vpu,hand-off views,,,,,,,,,clean clone at 05f4f69 with the scratchpad pins of the following commit; clk insertion at SS 564.7 / 666.5 ps (min / max); pclk 73.7 / 79.6 ps
clock_balance,wacke_vpu,final,,,,40.2,0.0,19.1,,0,flat port skew 39.0 ps at SS / 36.5 ps at FF against 58.8 (44.8 / 20.5 before); partition clocks balanced again on the routed and extracted top
b1_layout,scratchpad,b1 eco,,,,-259.5,,60.7,,0,first trial on RVT x1 spares (six levels); scheduler at the top +361.0 ps on its reserve path (311.8 of 400 used)
b1_layout,scratchpad,b1 eco,,,,13.4,,20.0,,0,second trial on the A0 with LVT NAND4 groups and a 480 ps reserve (commit 72b5389): arbitration path +91.4 ps SS and +574.1 ps FF; 11 spares; frozen check passed
b1_final,scratchpad,b1 eco,,,,13.4,0.0,20.0,,0,on A0's final databases of final_signoff (commit 4468361); arbitration path +91.4 ps SS / +574.1 ps FF (425.0 of 516.4 ps used); frozen check passed; no layer at M1 or beneath differs
b1_final,wacke_vpu,b1 eco,,,,20.2,0.0,16.4,,0,scheduler paths +537.5 ps into regroup_select (205.9 ps used); frozen check passed; clusters equal on all 41 layers; B1 workload 50.39 Gb/s
final_signoff,lane_cluster,sign-off,11047,1454,56.6,54.3,0.0,21.7,,0,SIGNOFF PASS 27 passed; drop 0.65/0.66%; coverage 100/100%; mutants 30/30 and 19/20; make signoff on a clean clone at 4468361
final_signoff,scratchpad,sign-off,69436,10885,,22.0,0.0,20.7,,0,first run SIGNOFF FAIL 23 passed: the timing audit at SS had not finished in 60 minutes (clocks sdc constrained exceptions); drop 0.34/0.34%; coverage 100/98.96%; mutants 26/30 and 18/20
final_signoff,wacke_vpu,sign-off,50653,6773,,,,,0,0,first run stopped after gatesim failed (egress check before reset); ir 1.23/1.24%; flat port skew 39.7 ps SS / 22.3 ps FF; own checks pass
final_signoff,scratchpad,sign-off,69436,10885,,22.0,0.0,20.7,,0,second run at 603e1a5 with patience 2: SIGNOFF PASS 27 passed; drop 0.34/0.34%; coverage 100/98.97%; mutants 26/30 and 18/20
final_signoff,wacke_vpu,sign-off,50653,6773,,62.0,0.0,15.2,,0,second run at 603e1a5: SIGNOFF FAIL 27 passed; levels failed (cluster run predates ec9568f; scratchpad report taken while its run was under way); goals open; drop 1.23/1.24%; coverage 98.6/97.3%; mutants 26/30 and 20/20
b1_rtl,wacke_vpu,rtl simulation,,,,,,,,,B1 patch applied to a copy of the RTL before the egress change; scratchpad coverage 100/99.4% and mutants 27/17; top 98.6/97.4% and 26/20; workload 52.97 Gb/s as A0
gds_repeat,wacke_vpu,stream,,,,,,,,,GDS written without dates; two streams of one DEF give equal files at every level (differed only in BGNLIB and BGNSTR dates before)
release_signoff,lane_cluster,sign-off,11047,1454,56.6,54.3,0.0,21.7,,0,SIGNOFF PASS 27 passed; drop 0.65/0.66%; coverage 100/100%; mutants 30/30 and 19/20; make signoff on a clean clone at 3e8e9e5
release_signoff,scratchpad,sign-off,69436,10885,,22.0,0.0,20.7,,0,SIGNOFF PASS 27 passed; drop 0.34/0.34%; coverage 100/98.97%; mutants 26/30 and 18/20; 84 minutes on 8 jobs
release_signoff,wacke_vpu,sign-off,50653,6773,,62.0,0.0,15.2,,0,SIGNOFF OPEN 28 passed; open goals only (payload 50.39 Gb/s); levels passed on both partitions; drop 1.23/1.24%; coverage 98.6/97.3%; mutants 26/30 and 20/20; power 223.9 mW with the partitions
release_signoff,wacke_vpu,own checks,,,,17.5,0.0,16.7,,,make scan-shift four-state four-state-netlist flat-timing targets reserve all pass on A0's final databases; port skew 39.7/22.3 ps; ingress_win +516.4 ps; drop together 1.88/1.90%
release_signoff,wacke_vpu,b1 eco,,,,20.1,0.0,16.4,,0,B1 top patched again at 8ed4e97: 33 gates and 1 flop on spares, 85 nets; resp_rdata[1] +101.4 ps SS / +39.2 ps FF hold; +674.1 ps left into regroup_select; equiv and frozen pass (--only)
release_signoff,scratchpad,b1 eco,,,,13.4,0.0,20.0,,0,B1 scratchpad: 11 gates on spares, 37 nets; ingress_win +91.4 ps SS (425.0 of 516.4 ps used); layer compare: nothing at M1 or beneath differs, clusters equal on 41 layers
release_signoff,scratchpad_b1,sign-off,69436,10885,,,,,,0,first run (3e8e9e5) failed mutants 25/30: the configuration lacked the unit bench spad_b1_tb (added 8545b6c); second run (8545b6c) killed by the kernel when three whole runs ran out of memory
release_signoff,scratchpad_b1,sign-off,69436,10885,,21.0,0.0,20.7,,0,third run (configuration of 8545b6c): 27 passed; sdc failed on the 0.015 ns input minimums that the B1 configuration did not name (added 3a19853); mutants 26/30 with the extra bench
release_signoff,wacke_vpu_b1,sign-off,50653,,,,,,,0,first run (3e8e9e5): gatesim 9/18 equiv and rtl failed: control bit read uninverted from its spare flop and its APB read left unpatched (fixed 7e52da9 and 8ed4e97); stopped
release_signoff,wacke_vpu_b1,sign-off,50653,,,63.9,0.0,15.2,,0,second run (configuration of 3a19853; top patched at 8ed4e97): SIGNOFF FAIL 26 passed; power ir levels could not run (B1 scratchpad report absent at start); equiv rtl gatesim frozen drc lvs pass; mutants 26/20
release_1_0,lane_cluster,sign-off,11047,1454,56.6,54.3,0.0,21.7,,0,SIGNOFF PASS 27 passed; drop 0.65/0.66%; coverage 100/100%; mutants 30/30 and 19/20; make signoff on a clean clone at 7bb0796; 30 minutes on 4 jobs
release_1_0,scratchpad,sign-off,69436,10885,,22.0,0.0,20.7,,0,SIGNOFF PASS 27 passed; drop 0.34/0.34%; coverage 100/98.97%; mutants 26/30 and 18/20; configuration through the shared scratchpad.impl.toml (74781f3); 82 minutes on 8 jobs
release_1_0,wacke_vpu,sign-off,50653,6773,,62.0,0.0,15.2,,0,SIGNOFF OPEN 28 passed; open goals only (payload 50.39 Gb/s); levels passed on both partitions; drop 1.23/1.24%; coverage 98.6/97.3%; mutants 26/30 and 20/20; power 223.9 mW with the partitions
release_1_0,scratchpad_b1,sign-off,69436,10885,,21.0,0.0,20.7,,0,SIGNOFF PASS 28 passed; sdc 20/20 with the port entries in A0's order; frozen passed; drop 0.34/0.34%; coverage 100/100%; mutants 28/30 and 19/20 with the new unit-bench cases (7bb0796); 91 minutes on 6 jobs
release_1_0,wacke_vpu_b1,sign-off,50653,6773,,63.9,0.0,15.2,,0,SIGNOFF OPEN 29 passed; open goals only (payload 50.39 Gb/s); levels passed on A0's cluster and B1's scratchpad; equiv rtl gatesim frozen drc lvs power ir pass; drop 1.23/1.24%; coverage 98.6/97.3%; mutants 26/30 and 20/20; power 223.9 mW
release_1_0,wacke_vpu_b1,own checks,,,,17.4,0.0,16.7,,,make b1-own (2144964's include; run from d3b1bd9) on the run's B1 databases: flat func SS setup +17.4 FF hold +16.7 ps; port skew 41.6/23.2 ps; scan shift and four-state (RTL and netlist) pass
release_1_0,scratchpad_b1,sign-off trial,,,,,,,,,signoff --only sdc on release_signoff's B1 databases with the configuration of 74781f3 (port entries in A0's order through scratchpad.impl.toml): sdc 20 of 20 in 4727 s; confirmed the cause of the earlier sdc failure
release_1_0,scratchpad,mutants trial,,,,,,,,,A0's configuration of 7bb0796 with spad_b1_tb appended as an extra bench (no define; not committed): mutants 29/30 and 19/20 against 26 and 18 in the whole run; A0's configuration unchanged
copy_peak,wacke_vpu,account,,,,,,,,,make account-copy and account-copy_unrolled (RTL; simulator): copy loop 14.70 and unrolled copy 15.37 lane operations a cycle at peak (153-cycle window; 32 load-use and 16 redirect pair-turns); 116 cycles in a row with every lane issuing; floors 15.0 and 100 cycles seen to fail on two damaged programs
bench_floors,wacke_vpu,bench,,,,,,,,,per-cycle rate floors (workload 58.8 and conversion 78.2 payload bits a cycle; copy 5.8 operations) on the top-level bench in Verilator: unchanged RTL passes at 1.176 and 1.0 ns; mutant tests/faults/slow_store_after_load.patch (7.1% and 12.9% slower) fails both floors at both periods and passed the old Gb/s floors at 1.0 ns; workload window 4977 to 5014 cycles over 25 periods
fast_grade,wacke_vpu,timing at 1.0 ns,,,,-158.5,-338427.6,,,,make fast-grade on A0 release databases (SS; clk 1000 ps; other constraints as released): flat WNS -158.5 ps as built and -81.5 ps with data-path cells at SLVT in memory (ports and budgets only; 1081.5 ps allowed); +4.4 ps with hold buffers at SLVT too; per level lane_cluster -127.0 scratchpad -164.2 wacke_vpu -152.8; nothing in the design or layout changed
release_1_0_1,all,build,,,,,,,,,make final views top-final handoff and the B1 targets from e5deedf on a new machine (15 cores): every final DEF netlist SPEF and GDS of A0 and B1 equal to release 1.0 (SHA-256) and to the digits of a clean checkout on another machine; 28 minutes
release_1_0_1,lane_cluster,guard trial,,,,,,,,,clone of 7a4228f with f2b7e0c's release.mk and flow/stream.py writing GDS time stamps: make final and make signoff stop at build/lane_cluster/final.gds (differs from release 1.0)
release_1_0_1,all,own checks,,,,17.5,0.0,16.7,,,flat-timing scan-shift reserve b1-timing b1-compare b1-flat-timing b1-scan-shift (ecc5f9e) four-state four-state-netlist b1-four-state b1-four-state-netlist (e332a2d) targets (e2f093a) on this build: all pass; figures equal release_1_0's but the drop together 1.99/2.02%
release_1_0_1,lane_cluster,record,,,,,,,,,--only bench coverage mutants gatesim power ir --record with its own bench as the design's bench (d78eb72's configuration): power 29.78 mW against 27.34; then five bench rows removed by hand (2577145)
release_1_0_1,lane_cluster,release,11047,1454,56.6,54.3,0.0,21.7,,0,signoff --release on 2577145: SIGNOFF PASS 28 passed; drop 0.65/0.66%; coverage 100/100%; mutants 30/30 and 19/20 by its own bench; power 29.78 mW; 22 minutes on 4 jobs (the run on d78eb72 failed only record on the five bench rows)
release_1_0_1,scratchpad,release,69436,10885,,22.0,0.0,20.7,,0,signoff --release on d78eb72: SIGNOFF PASS 28 passed; drop 0.34/0.34%; coverage 100/100%; mutants 28/30 and 19/20 by the top-level bench; 80 minutes on 8 jobs
release_1_0_1,scratchpad_b1,release,69436,10885,,21.0,0.0,20.7,,0,signoff --release on 2577145: SIGNOFF PASS 29 passed; sdc 20/20; frozen passed; drop 0.34/0.34%; coverage 100/100%; mutants 26/30 and 19/20 by the top-level bench alone; 85 minutes on 6 jobs
release_1_0_1,wacke_vpu,record,,,,,,,,,--only bench coverage mutants --record then --only power ir levels --record after the partitions' release runs: power 233.68 mW against 223.91 (e332a2d)
release_1_0_1,wacke_vpu,release,50653,6773,,62.0,0.0,15.2,,0,signoff --release on e332a2d: SIGNOFF FAIL 29 passed; failed goals only (payload 50.39 Gb/s; a release takes no pending item); levels passed; drop 1.34/1.35%; coverage 98.6/97.6%; mutants 26/30 and 20/20; power 233.7 mW
release_1_0_1,wacke_vpu_b1,record,,,,,,,,,--only bench coverage mutants --record then --only power ir levels --record after the partitions' release runs: power 233.68 mW against 223.91 (932b259)
release_1_0_1,all,ci trial,,,,,,,,,.ci/run on a clean clone of d78eb72 with HOME an empty folder beside two whole release runs: ci 14 passed 0 failed in 76 minutes
release_1_0_1,wacke_vpu_b1,release,50653,6773,,63.9,0.0,15.2,,0,signoff --release on 932b259: SIGNOFF FAIL 30 passed; failed goals only (the same payload row); levels passed on A0's cluster and B1's scratchpad; frozen equiv rtl gatesim pass; drop 1.34/1.35%; coverage 98.6/97.6%; mutants 26/30 and 20/20; power 233.7 mW
release_1_0_1,all,own checks,,,,17.5,0.0,16.7,,,make flat-timing b1-flat-timing fast-grade again after the shared library reader (scripts/cell_libraries.tcl): same figures (A0 +17.5/+16.7 ps, B1 +17.4/+16.7 ps) and the same fast-grade classes
release_bench,lane_cluster,mutants trial,,,,,,,,,configuration without the extra bench (top-level bench at u_cluster0 alone; not committed): 25/30 and 15/20 survivors 4 6 11 26 29; with the trial case late_hold the same; with a port monitor in the top-level bench 28/30 but the design check fails bench/inside; with cluster_tb as the design bench 30/30 and 19/20, coverage and gatesim pass after the scan_out change
release_bench,scratchpad_b1,mutants trial,,,,,,,,,configuration without the extra bench (not committed): 25/30 and 18/20 survivors 0 8 15 16 28; with narrow_store 26/30 and 19/20 (16 and control 102 caught)
release_bench,scratchpad,mutants trial,,,,,,,,,configuration as committed before narrow_store: 26/30 and 18/20 survivors 0 15 16 30 (top-level bench alone, as A0 has no extra bench)
egress_hold_cause,wacke_vpu,A0 egress hold at FF,,,,,,93.2,,,flat with the 2577 egress hold cells in (+7.9 ps top alone without them); the global-route hold repair kept slack in hand (2471 cells); stopping at the margin left 526 in a replay
workload_window,wacke_vpu_b1,bench at 25 periods,,,,,,,,,window 4977 / 4997 / 5013 / 5014 cycles by the issue slot of the first beat; 59.02 Gb/s and 59.02 bits a cycle at 1.0 ns
c0_closure,lane_cluster,attempt 1 final,,,,18.1,0,22.3,,0,C0 settings on A0's stage scripts; no SLVT cell
c0_closure,scratchpad,attempt 1 final,,,,24.4,0,22.0,,0,no SLVT cell
c0_closure,wacke_vpu,attempt 1 final,,,,10.9,0,17.0,0,0,placed +56.7 ps; timing-driven placement kept 24.4% more cell area; FF hold under the 20 ps margin; 2504 hold cells
c0_closure,wacke_vpu,attempt 1 repeat global route,,,,,,,13,,timing-driven placement keeping no buffers; 13 congested edges above the north-west cluster's operation pins
c0_closure,lane_cluster,attempt 2 final,,,,19.6,0,20.0,,0,hold repair stopping at the margin (build/c0_a2)
c0_closure,scratchpad,attempt 2 final,,,,17.6,0,20.1,,0,
c0_closure,wacke_vpu,attempt 2 global route,44556,,,74.1,,,5,,placed slack +74.1 ps; 5 congested edges above the north clusters' inner corners; stage stopped
c0_closure,wacke_vpu,attempt 3 global route,,,,59.6,,,2,,operation rows at half density; 2 edges on M5 strap columns (3 after repair); 200 router rounds the same
c0_closure,wacke_vpu,attempt 3 strap bands,,,,-87.6,,,1,,bands at half density over the strap pairs; not kept
c0_closure,wacke_vpu,attempt 3 final (band pins of C0),,,,35.7,0,20.1,2,0,up to 4 edges accepted; routed partition-clock balance fixed (483fe72); top LEF differed from A0's in 1847 rectangles
c0_closure,scratchpad,attempt 3 final with A0's pins,,,,27.5,0,20.1,,0,release 1.1 databases
c0_closure,lane_cluster,attempt 3 final,,,,10.9,0,20.0,,0,release 1.1 databases; macro clocks 10 ps after their registers
c0_closure,wacke_vpu,attempt 3 final with A0's pins,,,,38.1,0,20.0,0,0,release 1.1 databases; 0 congested edges after route and repair; LEF equal to A0's
c0_paths,all,classes at placement and final,,,,,,,,,worst 200 endpoints classed; band +34.0 ps at global route against A0's -202; macro clock targets proposed
release_1_1,a0 and b1,rebuild and guard,,,,,,,,,stage scripts shared with C0; three rebuilds (from 5d30649 and fb5113d with 9aeaede's change); every final DEF netlist SPEF and GDS equal to the release list (1.0 and 1.0.1 digests)
release_1_1,c0,clean rebuild,,,,,,,,,make C0=build/c0_clean from an empty folder at 39cfe58 and again at 02ec1aa; all 12 final databases equal build/c0 and release 1.1
release_1_1,lane_cluster_c0,signoff whole,9579,,59.6,17.5,,18.6,,0,SIGNOFF PASS 27 passed at 2731326; figures recorded; drop 0.80%; power 35.3 mW; mutants 30/30 and 19/20
release_1_1,lane_cluster_c0,signoff release,,,,,,,,,SIGNOFF PASS 28 passed at 1176596
release_1_1,scratchpad_c0,signoff whole,53933,,,37.0,,18.4,,0,SIGNOFF PASS 27 passed at db6c559; figures recorded; drop 0.41%; power 100.8 mW; mutants 28/30 and 19/20; bench 59.02 Gb/s
release_1_1,wacke_vpu_c0,signoff whole (first),,,,,,,,,at 19ce244: crossings failed on the chain ends in func (listed as a crossing since); stopped
release_1_1,wacke_vpu_c0,signoff whole (second),,,,,,,,,at 2cf6cb7 before the scan-enable repair: electrical failed, 35 scan-enable pins at 327.7 ps against 320 ps; stopped
release_1_1,wacke_vpu_c0,signoff whole (third),,,,,,,,,at 13b63c5 with the scan-enable tree repaired: electrical passed; sdc failed on the chain ends' func input delays without a port entry (entry added at 7428834); stopped before drc and mutants
release_1_1,c0,own checks,,,,28.5,,16.5,,,make c0-own parts on the release databases: flat timing both modes SS and FF (port skew 24.8 / 18.6 ps), scan shift, four-state RTL and netlist, targets, equivalence to B1's RTL; make c0-pins equal to A0's
release_1_1,c0,CI steps trial,,,,,,,,,clean clone with an empty HOME: design steps of the three levels and the early checks of scratchpad and top passed; the cluster's early check failed on its synthesis (exceptions) and passed on its placement (Makefile at cba1879)
release_1_1,scratchpad_c0,signoff release,,,,,,,,,SIGNOFF PASS 28 passed at 19ce244 (118 minutes on 7 jobs beside the top's runs)
release_1_1,wacke_vpu_c0,signoff whole (record),30790,,,52.8,,18.4,,0,SIGNOFF OPEN 28 passed at 7428834, goals only (payload 59.02 Gb/s); levels passed; drop 1.60%; power 276.7 mW; mutants 26/30 and 20/20; 56 minutes on 8 jobs
release_1_1,all,flat timing after the make refactor,,,,,,,,,make flat-timing / b1-flat-timing / c0-flat-timing at 15fb799 print the same flat lines as before the sessions were written once (6705e73)
scheduler_fixes,all,rebuild,,,,,,,,,A0 and B1 from 9642a81 into an empty folder; clusters equal release 1.1; C0 built twice from empty folders to the same twelve final files
scheduler_fixes,wacke_vpu,final (flow),32315,,,79.8,0.0,19.1,0,0,A0 top; 0 congested gcell edges after route and repair
scheduler_fixes,wacke_vpu_c0,final (flow),32383,,,10.9,0.0,20.1,2,0,C0 top at 1.0 ns; 6 single-track edges after global route and 2 after repair (8 accepted)
scheduler_fixes,lane_cluster,signoff whole (record),9262,,,54.3,,21.7,,0,SIGNOFF PASS 27 passed at 9642a81; 13 minutes on 4 jobs
scheduler_fixes,scratchpad,signoff whole (record),53186,,,59.4,,19.3,,0,SIGNOFF PASS 27 passed at 9642a81; 34 minutes on 8 jobs
scheduler_fixes,wacke_vpu,signoff whole (record),32315,,,86.8,,18.6,,0,SIGNOFF OPEN 28 passed at 9642a81; goals only (payload 50.39 Gb/s); levels passed; drop 1.35%; power 233.7 mW; mutants 27/30 and 20/20
scheduler_fixes,scratchpad_b1,signoff whole (record),53340,,,57.0,,18.6,,0,SIGNOFF PASS 28 passed at 9642a81; 40 minutes on 6 jobs
scheduler_fixes,wacke_vpu_b1,signoff whole (record),32321,,,87.9,,18.6,,0,SIGNOFF OPEN 29 passed at 9642a81; goals only (payload 50.39 Gb/s); levels passed
scheduler_fixes,lane_cluster_c0,signoff whole (record),9579,,,17.5,,18.6,,0,SIGNOFF PASS 27 passed at 9642a81; 10 minutes on 4 jobs
scheduler_fixes,scratchpad_c0,signoff whole (record),54123,,,12.0,,18.2,,0,SIGNOFF PASS 27 passed at 9642a81; 47 minutes on 8 jobs; bench runs 44 s
scheduler_fixes,wacke_vpu_c0,signoff whole (record),32383,,,31.0,,19.5,,0,SIGNOFF OPEN 28 passed at 9642a81; goals only (payload 59.02 Gb/s); levels passed; drop 1.60%; power 276.8 mW
scheduler_fixes,all,own checks,,,,,,,,,every own check of A0 B1 and C0 passed on the run's databases (flat A0 +50.3 / +19.1 ps; C0 +14.0 / +20.1 ps; pins equal)
scheduler_fixes,all,CI trial,,,,,,,,,.ci/run on a clean clone of 03ed0fd with an empty HOME: ci: 21 passed 0 failed in 21 minutes
lost_turn,wacke_vpu,synthesis,32863,,,,,,,,size check's logic cells of the top with the first form of the scheduler mend 33189 (over 33000); second form 32863 (A0) 32899 (B1) 32901 (C0)
lost_turn,wacke_vpu,global route trial,,,,86.2,0.0,19.1,0,,3 congested edges at route adjustment 0.2; 4 at 0.15; 3 with 200 router rounds; 0 with a half-density partial blockage over the strip rows above the northern clusters' operation pins (30%: 0; +32.4 ps)
lost_turn,wacke_vpu_b1,b1 eco,,,,-53.9,-53.9,,,0,first B1 patch on the new A0 top: read-data cone of resp_rdata[1] through coarse spare sets; +314.9 ps once the dense spare lattice reached over the APB logic (14b0e4a)
lost_turn,wacke_vpu,final (flow),32863,,,53.0,0.0,17.0,0,0,A0 top at 14b0e4a; 0 congested gcell edges after route and repair
lost_turn,wacke_vpu_c0,final (flow),32901,,,11.8,0.0,20.1,3,0,C0 top at 14b0e4a; 1 congested edge after global route and 3 after repair (8 accepted)
lost_turn,lane_cluster,signoff whole (record),9262,,,54.3,,21.7,,0,SIGNOFF PASS 27 passed; database equal to release 1.2; 11 minutes on 4 jobs
lost_turn,scratchpad,signoff whole (record),53186,,,59.4,,19.3,,0,SIGNOFF PASS 27 passed; database equal to release 1.2; 33 minutes on 8 jobs
lost_turn,wacke_vpu,signoff whole (record),32867,,,76.6,,16.9,,0,SIGNOFF OPEN 28 passed at 14b0e4a; goals only (payload 50.39 Gb/s); levels passed; drop 1.35%; power 233.9 mW; mutants 27/30 and 20/20
lost_turn,scratchpad_b1,signoff whole (record),53340,,,57.0,,18.6,,0,SIGNOFF PASS 28 passed; database equal to release 1.2; 40 minutes on 6 jobs; bench runs 41 s
lost_turn,wacke_vpu_b1,signoff whole (first),32903,,,,,,,0,SIGNOFF FAIL 28 passed: electrical (4 spare pins over the slew limit; 0.540 ns at SS); B1 patch at 14b0e4a before repeaters
lost_turn,wacke_vpu_b1,signoff whole (record),32903,,,77.7,,16.9,,0,SIGNOFF OPEN 29 passed at 23c47ff; goals only (payload 50.39 Gb/s); levels passed; 2 spare repeaters
lost_turn,lane_cluster_c0,signoff whole (record),9579,,,17.5,,18.6,,0,SIGNOFF PASS 27 passed; database equal to release 1.2; 11 minutes on 4 jobs
lost_turn,scratchpad_c0,signoff whole (record),54123,,,12.0,,18.2,,0,SIGNOFF PASS 27 passed; database equal to release 1.2; 46 minutes on 8 jobs
lost_turn,wacke_vpu_c0,signoff whole (record),32905,,,12.1,,19.7,,0,SIGNOFF OPEN 28 passed at 14b0e4a; goals only (payload 59.02 Gb/s); levels passed; drop 1.60%; power 277.0 mW; 9 SLVT repair buffers
lost_turn,all,own checks,,,,,,,,,every own check of A0 B1 and C0 passed on the run's databases (flat A0 +45.0 / +16.3 ps; B1 +46.2 / +16.3 ps; C0 +5.0 / +20.1 ps; pins equal)
lost_turn,all,CI trial,,,,,,,,,.ci/run on a clean clone of 43b426d with an empty HOME: ci: 21 passed 0 failed in 20 minutes
bubble_read,all,synthesis,,,,,,,,,every synthesized netlist of A0 B1 and C0 byte-equal between clean clones of 23c47ff (release 1.3) and bb354bd (check mended); top cells 32876 / 32912 / 32914 by synthesis
bubble_read,wacke_vpu,signoff design and bench,,,,,,,,,lock design bench passed at a1bd9b9 (11 runs; payload 50.39 Gb/s in 4977 cycles)
bubble_read,wacke_vpu_b1,signoff design and bench,,,,,,,,,lock design bench passed at a1bd9b9 (12 runs; bench 50 s in all)
bubble_read,wacke_vpu_c0,signoff design and bench,,,,,,,,,lock design bench passed at a1bd9b9 (12 runs; bench 57 s in all; payload 59.02 Gb/s)
bubble_read,scratchpad,signoff design and bench,,,,,,,,,lock design bench passed at a1bd9b9 (11 runs)
bubble_read,scratchpad_b1,signoff design and bench,,,,,,,,,lock design bench passed at a1bd9b9 (12 runs)
bubble_read,scratchpad_c0,signoff design and bench,,,,,,,,,lock design bench passed at a1bd9b9 (12 runs; bench 41 s in all)
bubble_read,all,rebuild under the release guard,,,,,,,,,make final views top-final handoff b1-rtl b1-synth b1-layout b1-handoff c0-build at 2249f76 redid the A0 top from synthesis and B1's patch and C0's top: final DEF netlist SPEF and GDS of all 8 levels equal release 1.3
bubble_read,all,CI trial,,,,,,,,,.ci/run on a clean clone of 0f37a0f with an empty HOME: ci: 21 passed 0 failed in 23 minutes; A0 coverage and mutants as in run lost_turn (top 99.2 / 98.2 percent; mutants 27 / 20; same survivors)
bubble_read,wacke_vpu_b1,signoff design and bench (first),,,,,,,,,SIGNOFF FAIL at 2249f76: design bench/runs 13 runs (at most 12) with bubble_read as a group of its own; bench 17 of 17 passed (54 s); mended by a1bd9b9
round_robin,wacke_vpu,simulator case,,,,,,,,,case round_robin at f94b70f: A0 and B1 pass (16 packets); fails with spad_round_robin.sv line 44 '!(advance)' on A0 and B1 and with bank 2 above[7] held at 1 on A0
round_robin,all,rebuild under the release guard,,,,,,,,,make final views top-final handoff b1-rtl b1-synth b1-layout b1-handoff c0-build at 3a8e820 from an empty build folder on a new machine: final DEF netlist SPEF and GDS of all 8 levels equal release 1.3
round_robin,wacke_vpu,signoff mutants (first form),,,,,,,,,mutants at 3a8e820: 27 / 20 caught; survivors 7 16 21
round_robin,wacke_vpu,signoff mutants,,,,,,,,,mutants at f94b70f: 28 / 20 caught; survivors 16 21
round_robin,wacke_vpu_b1,signoff mutants,,,,,,,,,mutants at f94b70f: 28 / 20 caught; survivors 16 21
round_robin,wacke_vpu_c0,signoff mutants,,,,,,,,,mutants at f94b70f: 28 / 20 caught; survivors 16 21
round_robin,scratchpad,signoff mutants,,,,,,,,,mutants at f94b70f: 29 / 19 caught; survivors 0 and control 100
round_robin,scratchpad_b1,signoff mutants,,,,,,,,,mutants at f94b70f: 29 / 19 caught (28 / 19 by the top-level bench alone; mutant 8 by the B1 unit bench); survivors 0 and control 100
round_robin,scratchpad_c0,signoff mutants,,,,,,,,,mutants at f94b70f: 29 / 19 caught (28 / 19 by the top-level bench alone; mutant 8 by the B1 unit bench); survivors 0 and control 100
round_robin,wacke_vpu,signoff design and bench,,,,,,,,,lock design bench passed at 25f6e7a (10 runs; payload 50.39 Gb/s in 4977 cycles; no time note)
round_robin,wacke_vpu_b1,signoff design and bench,,,,,,,,,lock design bench passed at 25f6e7a (12 runs; bench 43 s in all)
round_robin,wacke_vpu_c0,signoff design and bench,,,,,,,,,lock design bench passed at 25f6e7a (12 runs; bench 45 s in all; payload 59.02 Gb/s)
round_robin,scratchpad,signoff design and bench,,,,,,,,,lock design bench passed at 25f6e7a (10 runs; no time note)
round_robin,scratchpad_b1,signoff design and bench,,,,,,,,,lock design bench passed at 25f6e7a (12 runs; bench 45 s in all)
round_robin,scratchpad_c0,signoff design and bench,,,,,,,,,lock design bench passed at 25f6e7a (12 runs; bench 48 s in all)
round_robin,all,CI trial,,,,,,,,,.ci/run on a clean clone of 717e534 with an empty HOME: ci: 21 passed 0 failed in 23 minutes; A0 coverage as in run lost_turn (top 99.2 / 98.2 percent); mutants cluster 30 / 19 scratchpad 29 / 19 top 28 / 20
round_robin,wacke_vpu,simulator groups on the fault,,,,,,,,,the ten bench groups of design.json without round_robin on A0 RTL with spad_round_robin.sv line 44 '!(advance)' at 717e534: all ten BENCH PASS
round_robin,wacke_vpu,signoff design and bench (after the model's review),,,,,,,,,lock design bench passed at 4559b75 (the model settles bursts only for cases run alone; case files unchanged)
round_robin,scratchpad,signoff design and bench (after the model's review),,,,,,,,,lock design bench passed at 4559b75
