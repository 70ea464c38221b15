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

Every figure of the table comes from run `release_signoff` ([runs/release_signoff.rst](runs/release_signoff.rst)):
`make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit 3e8e9e5, with A0's whole runs and own checks on the
databases it built. B1's first whole runs there failed on faults of the project's B1 files (a missing extra bench,
missing port entries, and two faults of the patch script); after commits 8545b6c, 7e52da9, 8ed4e97, d9ba23a, 105d477
and 3a19853 the B1 top was patched again on the same A0 databases and both B1 runs were repeated in the same clone
with the configuration of commit 3a19853. A
figure from another run names it; [runs/runs.csv](runs/runs.csv) lists the runs. The SRAM macros have a typical timing
view only, so every slack into or out of them is an estimate. Figures marked "flow" are the layout tool's timing on
the final extraction; the others are the sign-off command's.

| Target | Specification | A0 | B1 | Run, commit |
|---|---|---|---|---|
| Clock at SS, setup after routing | 1.176 ns, no negative slack | cluster +54.3 ps, scratchpad +22.0 ps, top +62.0 ps | scratchpad +21.0 ps, top +63.9 ps | release_signoff, A0 3e8e9e5; B1 3a19853 |
| Hold after routing, every corner | no negative slack | cluster +21.7 ps, scratchpad +20.7 ps, top +15.2 ps | scratchpad +20.7 ps, top +15.2 ps | release_signoff, A0 3e8e9e5; B1 3a19853 |
| Flat timing across the hierarchy | no negative slack, both modes, SS and FF | func SS setup +17.5 ps, FF hold +16.7 ps; across partitions +20.3 / +23.2 ps | not run (each changed level both modes at SS and FF: scratchpad +13.4 / +20.0 ps, top +20.1 / +16.4 ps, flow) | release_signoff (make flat-timing, make b1-timing), A0 3e8e9e5; B1 8ed4e97 |
| Skew at the port registers | 5% of the period (58.8 ps) | 39.7 ps at SS, 22.3 ps at FF (flat) | not run | release_signoff (make flat-timing), 3e8e9e5 |
| Top global route | no overflow | 0 congested gcell edges after route and after repair; detailed route 0 violations | changed nets only (85 at the top, 37 in the scratchpad), 0 router markers | release_signoff, A0 3e8e9e5; B1 8ed4e97 |
| Handled payload, sustained workload | 100 Gb/s | 50.39 Gb/s (open) | 50.39 Gb/s (open) | release_signoff (bench), A0 3e8e9e5; B1 3a19853 |
| Conversion stream alone | reported only | 71.26 Gb/s | 71.35 Gb/s | release_signoff (bench), A0 3e8e9e5; B1 3a19853 |
| Egress peak, banks free | one 512-bit beat a cycle | 1.000 beats a cycle | 1.000 beats a cycle | release_signoff (bench), A0 3e8e9e5; B1 3a19853 |
| Lane operations a cycle at the copy's peak | 16 | 14.70 (open) | not measured | payload_account, 4941e21 |
| Load latency without a bank conflict | at most 9 cycles | 6 cycles, RTL assertion in every bench run | as A0, same assertion | release_signoff (bench), A0 3e8e9e5; B1 3a19853 |
| Branch redirect latency | at most 8 cycles | 6 cycles, RTL assertion at 8 in every bench run | as A0, same assertion | release_signoff (bench), A0 3e8e9e5; B1 3a19853 |
| Setup reserve through `ingress_win` | 480 ps (the B1 cone's need, 400 ps planned) | +516.4 ps (1,571 endpoints) | +91.4 ps left after the cone (425.0 ps used), +574.1 ps at FF | release_signoff (make reserve, make b1-timing), A0 3e8e9e5; B1 8ed4e97 |
| Setup reserve on `regroup_select` | 400 ps | +640.6 ps out, +743.4 ps in | +674.1 ps left into it, +641.4 ps through it | release_signoff (make reserve, make b1-timing), A0 3e8e9e5; B1 8ed4e97 |
| Die outline | aspect at most 1.3; locked 72,786 um2 | 248 x 293.49 um (72,786 um2), aspect 1.18 | as A0 (sign-off frozen check) | release_signoff (make targets), 3e8e9e5 |
| Channels between partitions | at most 10 um | widest 8.23 um | as A0 | release_signoff (make targets), 3e8e9e5 |
| Starting utilization | cluster 56%, scratchpad 48% | 53.5%, 47.9% | as A0 | release_signoff (make targets), 3e8e9e5 |
| SLVT share | at most 25% at every level | 0% at every level | as A0 | release_signoff (make targets), 3e8e9e5 |
| Spare cells | about 2%, at most 30 um from a set | 2.15%, 2.04%, 1.81% of cell area; 20.4, 27.5, 28.1 um (cluster, scratchpad, top) | 11 used in the scratchpad; 33 gates and a flop at the top | release_signoff (make targets, make b1-layout), A0 3e8e9e5; B1 8ed4e97 |
| Static drop | 1.5% per level, 3% together | cluster 0.65 / 0.66%, scratchpad 0.34 / 0.34%, top 1.23 / 1.24% (VDD / VSS); 1.88 / 1.90% together | scratchpad 0.34 / 0.34%, top not judged (needs a passing B1 scratchpad run at its start) | release_signoff, A0 3e8e9e5; B1 3a19853 |
| Coverage, lines / branches | 90% at every level | cluster 100 / 100%, scratchpad 100 / 98.97%, top 98.6 / 97.3% | scratchpad 100.0 / 98.97%, top 98.6 / 97.3% | release_signoff, A0 3e8e9e5; B1 3a19853 |
| Mutants caught, all / control | at least 26 of 30 / 14 of 20 | cluster 30 / 19, scratchpad 26 / 18, top 26 / 20 | scratchpad 25 / 18 (with the unit bench), top 26 / 20 | release_signoff, A0 3e8e9e5; B1 3a19853 |
| Power on the workload, TT | reported | cluster 27.3 mW, scratchpad 85.8 mW, top 223.9 mW with its partitions | scratchpad 85.8 mW, top not judged | release_signoff, A0 3e8e9e5; B1 3a19853 |
| Layers changed from A0 | none at M1 or beneath; none in the clusters | - | none at M1 or beneath; none in the clusters; V1 to M6 in the scratchpad, V1 to M7 at the top | release_signoff (make b1-compare), A0 3e8e9e5; B1 8ed4e97 |
| Cells | about 109,000 | 128,402 synthesized (4 x 9,262 + 53,282 + 30,558) | as A0 (spares reused) | release_signoff (sign-off size), 3e8e9e5 |

## Status

Whole sign-off runs, both modes (`func`, `shift`), run `release_signoff`:

| Level | Verdict | Open or failed | Report lines |
|---|---|---|---|
| lane_cluster (A0, and B1's clusters) | SIGNOFF PASS, 27 passed | none | [runs/excerpts/lane_cluster_signoff.txt](runs/excerpts/lane_cluster_signoff.txt) |
| scratchpad (A0) | SIGNOFF PASS, 27 passed | none | [runs/excerpts/scratchpad_signoff.txt](runs/excerpts/scratchpad_signoff.txt) |
| wacke_vpu (A0) | SIGNOFF OPEN, 28 passed | goals: the handled payload (pending); levels passed on both partitions | [runs/excerpts/wacke_vpu_signoff.txt](runs/excerpts/wacke_vpu_signoff.txt) |
| scratchpad_b1 | SIGNOFF FAIL, 26 passed | mutants 25 of 30 against 26 (survivors in A0 logic); sdc: the 0.015 ns input minimums of the ports from other levels, although the configuration now names them as A0's does (cause not found) | [runs/excerpts/scratchpad_b1_signoff.txt](runs/excerpts/scratchpad_b1_signoff.txt) |
| wacke_vpu_b1 | SIGNOFF FAIL, 26 passed | power, ir and levels could not run (the B1 scratchpad's report did not exist at its start); goals open (payload); equiv, rtl, gatesim, frozen, DRC, LVS and timing passed | [runs/excerpts/wacke_vpu_b1_signoff.txt](runs/excerpts/wacke_vpu_b1_signoff.txt) |

The project's own checks (`make scan-shift four-state four-state-netlist flat-timing targets reserve`) pass on A0's
final databases, and `make b1-timing b1-compare` on B1's (run `release_signoff`).

Closed: revision A0. Its three levels pass sign-off on the databases of a clean-checkout `make signoff` (run
`release_signoff`): the lane cluster and the scratchpad SIGNOFF PASS, the top SIGNOFF OPEN with only the handled
payload open, and the project's own checks pass. This closes the static drop, the top's global route, the repair
buffers (hold buffers of the final databases in [runs/hold_buffers.rst](runs/hold_buffers.rst), section 6), the lane
cluster's mutants, the egress peak, the flat port skew and repeatable GDS.

Revision B1: not signed off. The B1 patch closes timing on A0's final databases at both changed
levels (flow: scratchpad +13.4 / +20.0 ps, top +20.1 / +16.4 ps, the arbitration path +91.4 ps on the 480 ps
reserve), the layer comparison shows nothing changed at M1 or beneath and nothing in the clusters, and the B1 top's
whole run proves its final netlist equal to the B1 RTL and to the resynthesized B1 netlist, with gate-level runs,
the frozen check, DRC, LVS and timing passing. Its power, drop and levels checks could not run, since the B1
scratchpad's run was under way at its start. The B1 scratchpad's last run failed its mutants (25 of 30 against 26, on another draw than its
earlier run's, none of the survivors in B1's change) and its sdc check on the 0.015 ns input minimums, although its
configuration now names them as A0's does; that cause was not found. Three faults of the B1 files were found
and fixed in this run (a missing extra bench and port entries in the B1 scratchpad's configuration, and two faults of
the patch script that left the top's control bit inverted and its APB read unpatched), and B1's hand-off views now
include Liberty. A0 is therefore not declared taped out and release 1.0 is not tagged.

Open, as [signoff/pending](signoff/pending) lists them: the handled payload (50.39 Gb/s against the 100 Gb/s goal,
in both revisions, after three recorded attempts; the handlers' own code bounds the workload at 75.4 Gb/s,
[runs/payload_account.rst](runs/payload_account.rst)), the copy's peak (14.70 lane operations a cycle against 16)
and the sign-off of B1: the cause of the B1 scratchpad's sdc failure, a better test for one of its surviving
mutants, then its whole run, then the B1 top's whole run after it, then release 1.0 from a clean checkout.

Weaknesses known and not fixed: at a release (`signoff run --release`) an extra bench does not count, so the lane
cluster's mutants count by the top-level testbench alone (25 of 30) and the B1 scratchpad's by the top-level
testbench alone (25 of 30), both under the bar of 26; the release bars were not run. The top's route adjustment
was lowered to 0.2 to clear one to three single-track overflows whose cause (the strip's lowest rows above the
north-east cluster's operation pins) was not fixed. The top's final FF hold slack is +15.2 ps at sign-off, under the
flow's own 20 ps margin. The top's largest group of added cells, the buffers of timing-driven placement, was not
reduced. The B1 patch script takes a net of A0 for a B1 net on equal support and random patterns where the support
is wider than 16 inputs (two such nets at the top); the sign-off command's equivalence check then proves the
patched netlist. B1 has no flat timing run and no scan-shift or four-state run of its own netlists.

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
`ci: N passed, N failed`. The last trial on a clean clone, at commit acb9c67 with no HOME set and the mutants on 4 cores beside other runs, ended with `ci: 14 passed, 0 failed` after 49 minutes.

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
about four hours on 15 cores (run `release_signoff`); three whole runs at once
ran out of the machine's 47 GB.

Revision B1 is built from the same checkout: `make b1-rtl` applies the patch
in `eco/b1/` to a copy of the RTL, `make b1-bench` runs its testbench cases,
`make b1-synth` synthesizes it, `make b1-layout b1-timing` runs the ECO stage
of each changed level on A0's final databases, `make b1-compare` compares the
A0 and B1 GDS layer by layer, and `make b1-handoff` writes B1's views. The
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
