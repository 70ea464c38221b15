# Wacke-VPU

Wacke-VPU is the handler vector unit of a 400 Gb/s SmartNIC, one unit for every
100 Gb/s of traffic. Packets arrive on a 512-bit AXI4-Stream port, are written a
row at a time into a 16 KB scratchpad of 16 banks, are rewritten in place by
sixteen RV32E plus Zbb lanes in four lane clusters, and leave on a matching
egress stream. Four instruction buffers, loaded over APB, feed the lanes through
an issue crossbar, and a scheduler regroups diverged lane pairs by remaining
path length. The design is built in ASAP7 for 850 MHz at the slow corner, in
three levels: `lane_cluster` (placed four times), `scratchpad` and the top
`wacke_vpu`, with 36 SRAM macros.

![Placed top level: the strip with the four instruction buffers along the north edge, two clusters above and two below the scratchpad band](doc/images/wacke_vpu_place.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the floorplan derivation in
[doc/floorplan.rst](doc/floorplan.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

Nothing is signed off. The RTL of every level is complete, the testbench passes
all seven of its runs, and every level is synthesized and placed at 1.176 ns
within 5% of the period. The lane cluster and the scratchpad are also taken through
their clock trees, routing, fill and GDS (`make final`). On the cluster the sign-off command's slack,
electrical, clocks, routing, placement, macros and grid checks pass; the
scratchpad routes with no violation and meets setup and hold at SS and FF by
the flow's own extraction, but the sign-off command has not been run on it.
DRC, LVS, power, drop and the logic checks have not been run at any level.
The top ends at placement. Open items are listed with their figures in
[signoff/pending](signoff/pending).

## Targets and results

The figures below come from the runs named in [runs/](runs/runs.csv), at the
commit given. Placement and routing figures are estimates: the SRAM macros have
a typical timing view only, and the placement wires are not yet extracted.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock at SS, placed setup WNS | 1.176 ns, WNS no worse than -59 ps | cluster +48 ps, scratchpad +79 ps, top +93 ps | rtl_timing_merge, bfd4609 |
| Lane cluster, routed, sign-off timing | setup and hold met at SS and FF | SS setup +33.4 ps, FF hold +18.5 ps, skew 9.1 ps, 0 router violations | lane_cluster_route, f1f41b5 |
| Scratchpad, routed, flow timing | setup and hold met at SS and FF | SS setup +34.0 ps, FF hold +12.8 ps, 0 router violations | scratchpad_route, b471681 |
| Scratchpad after global route | no overflow | 551 tracks over the adjusted capacity (all with free tracks), WNS -0.9 ps | rtl_timing_merge, bfd4609 |
| Handled payload, sustained workload | 100 Gb/s | 53.2 Gb/s | bench, bfd4609 |
| Conversion stream alone | reported only | 70.5 Gb/s | bench, bfd4609 |
| Lane memory operations per cycle, copy | 16 | 6.1 (includes dispatch and egress time) | bench, bfd4609 |
| Load latency without a bank conflict | at most 9 cycles | 6 cycles, RTL assertion in every bench run | bench, bfd4609 |
| Branch redirect latency | at most 8 cycles | 6 cycles, RTL assertion at 8 in every bench run | bench, bfd4609 |
| Setup reserve on `ingress_win` | 400 ps | +526 ps (1,540 endpoints) | rtl_timing_merge, bfd4609 |
| Setup reserve on `regroup_select` | 400 ps | +544 ps (33 endpoints) | rtl_timing_merge, bfd4609 |
| Die outline | aspect at most 1.3 | 240 x 279.5 um, aspect 1.16 | rtl_timing_merge, bfd4609 |
| Channels between partitions | at most 10 um | 8.0 um | floorplan check, bfd4609 |
| Starting utilization | cluster 56%, scratchpad 48% | 55%, 50% after placement | rtl_timing_merge, bfd4609 |
| SLVT share | at most 25% at every level | 0% (LVT and RVT only are read) | synthesis and layout library lists, 3b77bf8 |
| Cells | about 109,000 | 116,400 (4 x 9,266 + 50,698 + 28,682) | synthesis, bfd4609 |
| Mutants caught, all / control | at least 26 of 30 / 14 of 20 | top 26 / 20, scratchpad 26 / 16, cluster 24 / 15 | mutants_first, 5ffb34f |
| Static IR drop | 3% per rail, 1.5% per level | not run | |
| Spare cells | about 2%, at most 30 um from a set | placed by the flow, not measured | |

## Build and test

The project needs the installed sign-off command `signoff`, OpenROAD, and the
synthesis, layout and equivalence tools that [tools/README.rst](tools/README.rst)
lists with their versions. The test command, which CI runs through `.ci/run`,
is:

    make ci

It runs `signoff` on the RTL, the testbench, the mutants and the locked limits
at every level, synthesizes and places the scratchpad, proves the placed netlist equal to the
RTL, runs the early sign-off checks at every level and holds the placed design
to the floorplan and scan targets. Other targets are `make synth`, `make place`,
`make top` (partition views and the top's placement), `make route` (global
route of the scratchpad), `make final` (both partitions to GDS), `make reserve` and `make picture`. The reference
model regenerates every test case with `python3 model/gen_cases.py`.

The last trial of CI on a clean clone, at commit 3b77bf8 with no HOME set,
took about 30 minutes, of which the mutants of the three levels took about 13,
and ended with `ci: 11 passed, 0 failed`.

Build output goes to `build/`, which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, by level |
| tb/ | self-checking top-level testbench |
| model/ | reference model, assembler and case generator |
| tests/cases/ | handler sources and generated test vectors |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts by stage and level |
| tools/ | tool-specific make include, synthesis script and tool versions |
| signoff/ | sign-off configurations, locked limits and the open items |
| doc/ | specification, interface, floorplan, integration notes, review |
| runs/ | table of runs and a record of each run that decided something |
