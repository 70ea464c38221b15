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

![Routed top level: the strip with the four instruction buffers along the north edge, two clusters above and two below the scratchpad band, and the top's wiring over the partitions on M7](doc/images/wacke_vpu_final.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the floorplan derivation in
[doc/floorplan.rst](doc/floorplan.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

Every level is taken from RTL to GDS, and the top's GDS holds the four cluster
copies and the scratchpad. The RTL is frozen at commit 33913bf, with a die of
248 x 293.49 um (72,786 um2, aspect 1.18), given with its derivation in
[runs/rtl_freeze.rst](runs/rtl_freeze.rst). Nothing is signed off yet: the
sign-off command's whole runs end as the table below gives, and each miss
stands with its figure in [signoff/pending](signoff/pending).

Whole sign-off runs, both modes (`func`, `shift`), the partitions at commit bdb2be5 and the top at cf2dc8d:

| Level | Verdict | Open or failed | Report lines |
|---|---|---|---|
| lane_cluster | SIGNOFF OPEN, 26 passed | mutants 25 of 30 (26 needed) | [runs/excerpts/lane_cluster_signoff.txt](runs/excerpts/lane_cluster_signoff.txt) |
| scratchpad | SIGNOFF PASS, 27 passed | none | [runs/excerpts/scratchpad_signoff.txt](runs/excerpts/scratchpad_signoff.txt) |
| wacke_vpu | SIGNOFF FAIL, 26 passed | ir failed (drop 3.19% against 1.5%), levels open (the cluster's run), goals open (payload) | [runs/excerpts/wacke_vpu_signoff.txt](runs/excerpts/wacke_vpu_signoff.txt) |

The project's own checks (`make scan-shift four-state four-state-netlist
flat-timing targets reserve`) pass on the same databases, but for the drop
split, which reads the sign-off runs: the partitions keep their 1.5% (cluster 0.66%, scratchpad 0.36%), and the top's own drop of 3.19% fails it. The top's grid is fed only from its pin shapes at the die edge; a denser M7 mesh is the next run ([runs/wacke_vpu_signoff.rst](runs/wacke_vpu_signoff.rst)).

Open beyond the sign-off runs: the handled payload (53.0 Gb/s against the
100 Gb/s goal), the copy rate (6.1 lane memory operations per cycle against
16), the egress reader's peak rate, the B1 trial on the routed database, and a
`make signoff` from a clean checkout, which has not been run whole. Its steps
were run one by one on this build, and a clean clone at commit cf2dc8d rebuilt
every level with `make final views top-final handoff` in about 20 minutes,
with the same final DEF and netlist at every level (the GDS files differ in
their checksums, which was not traced further).

## Targets and results

The figures below come from the runs named in [runs/](runs/runs.csv), at the
commit given. The SRAM macros have a typical timing view only, so every slack
into or out of them is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock at SS, setup after routing | 1.176 ns, no negative slack | cluster +40.8 ps, scratchpad +45.0 ps, top +90.6 ps (sign-off) | layout_second (sign-off), bdb2be5 and cf2dc8d |
| Hold after routing, every corner | no negative slack | cluster +20.2 ps, scratchpad +19.4 ps, top +21.7 ps (sign-off) | layout_second (sign-off), bdb2be5 and cf2dc8d |
| Flat timing across the hierarchy | no negative slack, both modes, SS and FF | func SS setup +32.5 ps, FF hold +20.1 ps; across partitions +50.0 / +31.3 ps | layout_second (make flat-timing), cf2dc8d |
| Skew at the port registers | 5% of the period (58.8 ps) | 49.6 ps at SS, 18.5 ps at FF (flat); cluster 6.7 ps, scratchpad 17.7 ps (sign-off) | layout_second (make flat-timing), cf2dc8d |
| Top global route | no overflow | 60 congested edges, 123 after repair, closed by detailed routing (0 violations) | layout_second, cf2dc8d |
| Handled payload, sustained workload | 100 Gb/s | 53.0 Gb/s | second_review_cases, c103a5a |
| Conversion stream alone | reported only | 70.3 Gb/s | second_review_cases, c103a5a |
| Lane memory operations per cycle, copy | 16 | 6.1 (includes dispatch and egress time) | second_review_cases, c103a5a |
| Load latency without a bank conflict | at most 9 cycles | 6 cycles, RTL assertion in every bench run | second_review_cases, c103a5a |
| Branch redirect latency | at most 8 cycles | 6 cycles, RTL assertion at 8 in every bench run | second_review_cases, c103a5a |
| Setup reserve on `ingress_win` | 400 ps | +451.4 ps (1,540 endpoints), routed | layout_second (make reserve), bdb2be5 |
| Setup reserve on `regroup_select` | 400 ps | +519.1 ps out (33 endpoints), +672.8 ps in (17 paths), routed | layout_second (make reserve), cf2dc8d |
| Die outline | aspect at most 1.3 | 248 x 293.49 um, aspect 1.18 | rtl_freeze, 33913bf |
| Channels between partitions | at most 10 um | 7.97 to 8.23 um | layout_second (make targets), bdb2be5 |
| Starting utilization | cluster 56%, scratchpad 48% | 53.5%, 48.0%; 57.2%, 53.6% after routing | layout_second (make targets), bdb2be5 |
| SLVT share | at most 25% at every level | 0% at every level | layout_second (make targets), bdb2be5 |
| Spare cells | about 2%, at most 30 um from a set | 2.11%, 1.72%, 1.90% of cell area; 20.4, 26.1, 28.1 um (cluster, scratchpad, top) | layout_second (make targets), bdb2be5 |
| Static drop | 1.5% per level, 3% together | cluster 0.66%, scratchpad 0.36%, top 3.19% (failed) | layout_second (sign-off), bdb2be5 and cf2dc8d |
| Coverage, lines / branches | 90% at every level | top 98.6 / 97.2%, scratchpad 100 / 98.9%, cluster 100 / 100% | layout_second (sign-off), bdb2be5 and cf2dc8d |
| Mutants caught, all / control | at least 26 of 30 / 14 of 20 | top 26 / 20, scratchpad 26 / 16, cluster 25 / 15 | layout_second (sign-off), bdb2be5 and cf2dc8d |
| Cells | about 109,000 | 118,288 synthesized (4 x 9,262 + 50,682 + 30,558) | layout_second (sign-off size), bdb2be5 and cf2dc8d |

## Build and test

The project needs the installed sign-off command `signoff`, OpenROAD, KLayout,
and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps. The
test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff` on the RTL, the testbench, coverage, the mutants and the
locked limits at every level, synthesizes and places the scratchpad, proves the
placed netlist equal to the RTL, runs the early sign-off checks at every level
and holds the placed design to the floorplan and scan targets. It ends with
`ci: N passed, N failed`. The last trial on a clean clone, at commit 2e88d38 with no HOME set and the mutants on 4 cores beside two whole sign-off runs, ended with `ci: 14 passed, 0 failed` after 52 minutes; CI's own setting of 12 cores took about 30 minutes at commit 3b77bf8.

The layout and the hand-off views are built by `make final` (both partitions
to GDS), `make views` (their LEF, GDS and Liberty per corner), `make
top-final` (the top to a GDS with the partitions merged) and `make handoff`
(the top's GDS, LEF, Liberty per corner, netlist, SPEF and SDC in
`build/handoff/`). A stage is redone when the content of its sources changes.
The project's own checks are `make scan-shift`, `make four-state`, `make
four-state-netlist`, `make flat-timing`, `make targets` and `make reserve`;
each has a damaged-input trial that must fail (`make scan-shift-trial`, `make
four-state-trial`, and those in [runs/own_checks.rst](runs/own_checks.rst)).
`make signoff` rebuilds every level, runs the whole sign-off of each level one
at a time and then the own checks; it runs outside CI and takes hours, and has
not yet been run from a clean checkout. The reference model regenerates every
test case with `python3 model/gen_cases.py`.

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
| mk/ | make includes of the top's layout, the own checks and make signoff |
| tools/ | tool-specific make include, synthesis script and tool versions |
| scripts/ | the project's own checks (scan shift, four-state run, flat timing, targets, floorplan) |
| signoff/ | sign-off configurations, locked limits and the open items |
| doc/ | specification, interface, floorplan, integration notes, review |
| runs/ | table of runs, a record of each run that decided something, sign-off report lines in runs/excerpts/ |
