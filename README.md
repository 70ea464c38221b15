# Wacke-VPU

Wacke-VPU is the handler vector unit of a 400 Gb/s SmartNIC, one unit for every
100 Gb/s of traffic. Packets arrive on a 512-bit AXI4-Stream port, are written a
row at a time into a 16 KB scratchpad of 16 banks, are rewritten in place by
sixteen RV32E plus Zbb lanes in four lane clusters, and leave on a matching
egress stream. Four instruction buffers, loaded over APB, feed the lanes through
an issue crossbar, and a scheduler regroups diverged lane pairs by remaining
path length. The design is built in ASAP7 for 850 MHz at the slow corner, in
three levels: `lane_cluster` (placed four times), `scratchpad` and the top
`wacke_vpu`, with 36 SRAM macros. Revision A0 is the design as frozen; revision
B1 is its metal-only respin with two changes (an arbitration rule and a
scheduler control bit), made on A0's spare cells.

![Routed top level: partitions in yellow, two clusters above and two below the scratchpad band, the four instruction buffers (green) at the two ends of the strip along the north edge, spare sets in red and the top's signal wiring drawn faint](doc/images/wacke_vpu_final.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the floorplan and power grid in
[doc/floorplan.rst](doc/floorplan.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst), the B1 patch in
[doc/b1_patch.rst](doc/b1_patch.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Every figure of the table comes from run `release_1_0` ([runs/release_1_0.rst](runs/release_1_0.rst)):
`make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit 7bb0796, which built both revisions and ran the five
whole sign-off runs and the own checks on the databases it built. B1's own checks (`make b1-own`: flat timing, scan
shift, four-state) ran on the same databases from commit d3b1bd9, whose make include for them is that of commit
2144964. A figure from another run names it; [runs/runs.csv](runs/runs.csv) lists the runs. The SRAM macros have a
typical timing view only, so every slack into or out of them is an estimate. Figures marked "flow" are the layout
tool's timing on the final extraction; the others are the sign-off command's.

| Target | Specification | A0 | B1 | Run, commit |
|---|---|---|---|---|
| Clock at SS, setup after routing | 1.176 ns, no negative slack | cluster +54.3 ps, scratchpad +22.0 ps, top +62.0 ps | scratchpad +21.0 ps, top +63.9 ps | release_1_0, 7bb0796 |
| Hold after routing, every corner | no negative slack | cluster +21.7 ps, scratchpad +20.7 ps, top +15.2 ps | scratchpad +20.7 ps, top +15.2 ps | release_1_0, 7bb0796 |
| Flat timing across the hierarchy | no negative slack, both modes, SS and FF | func SS setup +17.5 ps, FF hold +16.7 ps; across partitions +20.3 / +23.2 ps (flow) | func SS setup +17.4 ps, FF hold +16.7 ps; across partitions +20.7 / +23.3 ps (flow) | release_1_0 (make flat-timing, 7bb0796; make b1-own, d3b1bd9) |
| Skew at the port registers | 5% of the period (58.8 ps) | 39.7 ps at SS, 22.3 ps at FF (flat, flow) | 41.6 ps at SS, 23.2 ps at FF (flat, flow) | release_1_0 (make flat-timing, 7bb0796; make b1-own, d3b1bd9) |
| Top global route | no overflow | 0 congested gcell edges after route and after repair; detailed route 0 violations | changed nets only (85 at the top, 37 in the scratchpad), 0 router markers | release_1_0, 7bb0796 (databases equal to release_signoff's) |
| Handled payload, sustained workload | 100 Gb/s | 50.39 Gb/s (open) | 50.39 Gb/s (open) | release_1_0 (bench), 7bb0796 |
| Conversion stream alone | reported only | 71.26 Gb/s | 71.35 Gb/s | release_1_0 (bench), 7bb0796 |
| Egress peak, banks free | one 512-bit beat a cycle | 1.000 beats a cycle | 1.000 beats a cycle | release_1_0 (bench), 7bb0796 |
| Lane operations a cycle at the copy's peak | 16 | 14.70 (open) | not measured | payload_account, 4941e21 |
| Load latency without a bank conflict | at most 9 cycles | 6 cycles, RTL assertion in every bench run | as A0, same assertion | release_1_0 (bench), 7bb0796 |
| Branch redirect latency | at most 8 cycles | 6 cycles, RTL assertion at 8 in every bench run | as A0, same assertion | release_1_0 (bench), 7bb0796 |
| Setup reserve through `ingress_win` | 480 ps (the B1 cone's need, 400 ps planned) | +516.4 ps (1,571 endpoints; flow) | +91.4 ps left after the cone (425.0 ps used), +574.1 ps at FF (flow) | release_1_0 (make reserve, make b1-timing), 7bb0796 |
| Setup reserve on `regroup_select` | 400 ps | +640.6 ps out, +743.4 ps in (flow) | +674.1 ps left into it, +641.4 ps through it (flow) | release_1_0 (make reserve, make b1-timing), 7bb0796 |
| Die outline | aspect at most 1.3; locked 72,786 um2 | 248 x 293.49 um (72,786 um2), aspect 1.18 | as A0 (sign-off frozen check) | release_1_0 (make targets), 7bb0796 |
| Channels between partitions | at most 10 um | widest 8.23 um | as A0 | release_1_0 (make targets), 7bb0796 |
| Starting utilization | cluster 56%, scratchpad 48% | 53.5%, 47.9% | as A0 | release_1_0 (make targets), 7bb0796 |
| SLVT share | at most 25% at every level | 0% at every level | as A0 | release_1_0 (make targets), 7bb0796 |
| Spare cells | about 2%, at most 30 um from a set | 2.15%, 2.04%, 1.81% of cell area; 20.4, 27.5, 28.1 um (cluster, scratchpad, top) | 11 used in the scratchpad; 33 gates and a flop at the top | release_1_0 (make targets, make b1-layout), 7bb0796 |
| Static drop | 1.5% per level, 3% together | cluster 0.65 / 0.66%, scratchpad 0.34 / 0.34%, top 1.23 / 1.24% (VDD / VSS); 1.88 / 1.90% together | scratchpad 0.34 / 0.34%, top 1.23 / 1.24%; clusters as A0 | release_1_0, 7bb0796 |
| Coverage, lines / branches | 90% at every level | cluster 100 / 100%, scratchpad 100 / 98.97%, top 98.6 / 97.3% | scratchpad 100 / 100%, top 98.6 / 97.3% | release_1_0, 7bb0796 |
| Mutants caught, all / control | at least 26 of 30 / 14 of 20 | cluster 30 / 19, scratchpad 26 / 18, top 26 / 20 | scratchpad 28 / 19 (with the unit bench), top 26 / 20 | release_1_0, 7bb0796 |
| Power on the workload, TT | reported | cluster 27.3 mW, scratchpad 85.8 mW, top 223.9 mW with its partitions | scratchpad 85.8 mW, top 223.9 mW with its partitions | release_1_0, 7bb0796 |
| Layers changed from A0 | none at M1 or beneath; none in the clusters | - | none at M1 or beneath; none in the clusters; V1 to M6 in the scratchpad, V1 to M7 at the top | release_1_0 (make b1-compare), 7bb0796 |
| Cells | about 109,000 | 128,402 synthesized (4 x 9,262 + 53,282 + 30,558) | as A0 (spares reused) | release_1_0 (sign-off size), 7bb0796 |

## Status

Whole sign-off runs, both modes (`func`, `shift`), run `release_1_0` (commit 7bb0796):

| Level | Verdict | Open or failed | Report lines |
|---|---|---|---|
| lane_cluster (A0, and B1's clusters) | SIGNOFF PASS, 27 passed | none | [runs/excerpts/lane_cluster_signoff.txt](runs/excerpts/lane_cluster_signoff.txt) |
| scratchpad (A0) | SIGNOFF PASS, 27 passed | none | [runs/excerpts/scratchpad_signoff.txt](runs/excerpts/scratchpad_signoff.txt) |
| wacke_vpu (A0) | SIGNOFF OPEN, 28 passed | goals: the handled payload (pending); levels passed on both partitions | [runs/excerpts/wacke_vpu_signoff.txt](runs/excerpts/wacke_vpu_signoff.txt) |
| scratchpad_b1 | SIGNOFF PASS, 28 passed | none | [runs/excerpts/scratchpad_b1_signoff.txt](runs/excerpts/scratchpad_b1_signoff.txt) |
| wacke_vpu_b1 | SIGNOFF OPEN, 29 passed | goals: the handled payload (pending); levels passed on A0's cluster and B1's scratchpad; equiv, rtl, gatesim, frozen, power and drop passed | [runs/excerpts/wacke_vpu_b1_signoff.txt](runs/excerpts/wacke_vpu_b1_signoff.txt) |

The project's own checks (`make scan-shift four-state four-state-netlist flat-timing targets reserve`) pass on A0's
final databases and `make b1-timing b1-compare` on B1's, both in run `release_1_0`; B1's own checks (`make b1-own`:
flat timing, scan shift, four-state of the B1 RTL and netlist) pass on the same B1 databases, run from commit d3b1bd9.

Closed: revisions A0 and B1, release 1.0, to the standard that closed A0: from a clean checkout, `make signoff`
(run `release_1_0`) gives the lane cluster, A0's scratchpad and B1's scratchpad SIGNOFF PASS, and both tops SIGNOFF
OPEN, every check passed but the handled-payload goal, which [signoff/pending](signoff/pending) lists. The tops are
therefore not signed off in the sign-off command's sense; only SIGNOFF PASS is. B1 is a metal-only respin
of A0: the sign-off frozen check holds both changed levels to A0's placement, base layers, pins, outline and M1,
the layer comparison shows nothing changed at M1 or beneath and nothing in the clusters, and B1's final netlists
are proven equal to the B1 RTL and to its resynthesized netlist. A0 is declared taped out (tag `a0-tapeout`) and the
release is tagged `1.0`, both at the commit that lands this README. Its design and flow files equal those of commit
7bb0796, on which the run went, but for B1's own-check targets (`make b1-own`, which `make signoff` now runs too)
and the patch script's spare-flop check, which writes the same spare tables and edits on these databases.

Open, as [signoff/pending](signoff/pending) lists them: the handled payload (50.39 Gb/s against the 100 Gb/s goal,
in both revisions, after three recorded attempts; the handlers' own code bounds the workload at 75.4 Gb/s,
[runs/payload_account.rst](runs/payload_account.rst)) and the copy's peak (14.70 lane operations a cycle against
16). Because the payload goal is open, neither top is SIGNOFF PASS.

Weaknesses known and not fixed: at a release (`signoff run --release`) an extra bench does not count, so the lane
cluster's mutants count by the top-level testbench alone (25 of 30, under the bar of 26), and so do the B1
scratchpad's (25 of 30: its new cases stand in its unit bench); the release bars were not run. A0's scratchpad
configuration does not run that unit bench; in a trial of A0's mutants with that bench added (run `release_1_0`,
section 4 of its record) 29 of 30 and 19 of 20 were caught, against 26 and 18 without it, but A0's configuration
was not changed after its sign-off run. Two B1
scratchpad mutants survive (a constant in the request encoding, and a skid-count bit that legal traffic does not
reach by reading; neither proved). The top's route adjustment was lowered to 0.2 to clear one to three
single-track overflows whose cause (the strip's lowest rows above the north-east cluster's operation pins) was not
fixed. The top's final FF hold slack is +15.2 ps at sign-off, under the flow's own 20 ps margin. The top's largest
group of added cells, the buffers of timing-driven placement, was not reduced. The B1 patch script takes a net of A0
for a B1 net on equal support and random patterns where the support is wider than 16 inputs (two such nets at the
top); the sign-off command's equivalence check then proves the patched netlist. The top's detailed-route make
record is left out of the generic stage records by name.

## Build and test

The project needs the installed sign-off command `signoff`, OpenROAD, KLayout,
and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps. The
test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff` on the RTL, the testbenches, coverage, the mutants and the
locked limits at every level, synthesizes and places the scratchpad, proves the
placed netlist equal to the RTL, runs the early sign-off checks at every level
and holds the placed design to the floorplan and scan targets. It ends with
`ci: N passed, N failed`. The last trial on a clean clone, at commit f5b59ae with HOME an empty folder and the mutants on 12 jobs beside a mutants trial on 6, ended with `ci: 14 passed, 0 failed` after 46 minutes.

The layout and the hand-off views are built by `make final` (both partitions
to GDS), `make views` (their LEF, GDS and Liberty per corner), `make
top-final` (the top to a GDS with the partitions merged) and `make handoff`
(the top's GDS, LEF, Liberty per corner, netlist, SPEF and SDC in
`build/handoff/`). A stage is redone when the content of its sources changes,
and two builds of one commit give the same DEF, netlist and GDS. The project's
own checks are `make scan-shift`, `make four-state`, `make four-state-netlist`,
`make flat-timing`, `make targets` and `make reserve`; each has a
damaged-input trial that must fail (`make scan-shift-trial`, `make
four-state-trial`, and those in [runs/own_checks.rst](runs/own_checks.rst)).
`make account` prints the pair-turn account of the workload and the copy's
peak. `make signoff` rebuilds both revisions, runs the five whole sign-off runs
(A0's three levels, B1's scratchpad and top; B1's clusters are A0's), each
top only after its partitions' runs have ended and never more than two at
once, and then the own checks of both revisions. It runs outside CI and took
3 hours 35 minutes on 15 cores (run `release_1_0`); three whole runs at once
ran out of the machine's 47 GB.

Revision B1 is built from the same checkout: `make b1-rtl` applies the patch
in `eco/b1/` to a copy of the RTL, `make b1-bench` runs its testbench cases,
`make b1-synth` synthesizes it, `make b1-layout b1-timing` runs the ECO stage
of each changed level on A0's final databases, `make b1-compare` compares the
A0 and B1 GDS layer by layer, `make b1-own` runs the own checks (flat timing,
scan shift, four-state) on B1's netlists, and `make b1-handoff` writes B1's
views. The
reference model regenerates every test case with `python3 model/gen_cases.py`.

Build output goes to `build/`, which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of A0, one module per file, by level |
| eco/ | the B1 RTL patch and the B1 modules it is written from |
| tb/ | self-checking top-level testbench; the lane cluster's own (tb/cluster/); B1 cases (tb/b1/); the pair-turn account (tb/account/) |
| model/ | reference model of both revisions, assembler and case generator |
| tests/cases/ | handler sources and generated test vectors |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts by stage and level; the B1 ECO stages in flow/b1/ |
| mk/ | make includes of the top's layout, the own checks, B1 and make signoff |
| tools/ | tool-specific make include, synthesis and mapping scripts and tool versions |
| scripts/ | the project's own checks (scan shift, four-state run, flat timing, targets, floorplan, layer comparison) |
| signoff/ | sign-off configurations of A0 and B1, locked limits and the open items |
| doc/ | specification, interface, floorplan, integration notes, B1 patch, review |
| runs/ | table of runs, a record of each run that decided something, sign-off report lines in runs/excerpts/ |
