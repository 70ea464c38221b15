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
scheduler control bit), made on A0's spare cells. Revision C0 is the 1 GHz
grade of B1's function: B1's RTL laid out in full for 1.0 ns at the slow
corner, in A0's outline, top pins and supply straps, so that the chip can take
either part.

![Routed top level: partitions in yellow, two clusters above and two below the scratchpad band, the four instruction buffers (green) at the two ends of the strip along the north edge, spare sets in red and the top's signal wiring drawn faint](doc/images/wacke_vpu_final.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the floorplan and power grid in
[doc/floorplan.rst](doc/floorplan.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst), the B1 patch in
[doc/b1_patch.rst](doc/b1_patch.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst). C0's routed top is
[doc/images/c0_wacke_vpu_final.png](doc/images/c0_wacke_vpu_final.png); the
specification derives its clock, budgets, drop shares and threshold plan in its
section 13, and [runs/c0_closure.rst](runs/c0_closure.rst) records how it
closed.

## Targets and results

Release 1.1 adds revision C0 and keeps A0 and B1 as released: a rebuild of both with the stage scripts that C0 shares
gave every final database of release 1.0.1 again, and C0 rebuilt from an empty folder gave its own byte for byte
(run `release_1_1`, [runs/release_1_1.rst](runs/release_1_1.rst)). The C0 column gives C0's figures at its own
period of 1.0 ns, each with its run and commit. Where a C0 cell names run `release_1_1` without a commit, its figures
come from the whole sign-off runs of the status table below: the lane cluster's at 2731326 (its release run at
1176596), the scratchpad's at db6c559 and the top's at 7428834.

Release 1.0.1 keeps the design and the databases of release 1.0, which a rebuild on another machine reproduced byte
for byte, and meets the release bars at every partition. The figures of the table come from its run of record,
`release_1_0_1` ([runs/release_1_0_1.rst](runs/release_1_0_1.rst)): the rebuild from commit e5deedf and the whole
sign-off runs with `--release` on those databases, from commits d78eb72 to 932b259, which differ only in records and
documents. A row taken from an earlier run names it, and the databases of that run have the same SHA-256
([releases.toml](releases.toml)); [runs/runs.csv](runs/runs.csv) lists the runs. The SRAM macros have a typical
timing view only, so every slack into or out of them is an estimate. Figures marked "flow" are the layout tool's
timing on the final extraction; the others are the sign-off command's.

| Target | Specification | A0 | B1 | Run, commit | C0 (1.0 ns), run and commit |
|---|---|---|---|---|---|
| Clock at SS, setup after routing | 1.176 ns, no negative slack | cluster +54.3 ps, scratchpad +22.0 ps, top +62.0 ps | scratchpad +21.0 ps, top +63.9 ps | release_1_0_1, 2577145 to 932b259 | cluster +17.5 ps, scratchpad +37.0 ps, top +52.8 ps (release_1_1: cluster 1176596, scratchpad db6c559, top 7428834) |
| Hold after routing, every corner | no negative slack | cluster +21.7 ps, scratchpad +20.7 ps, top +15.2 ps | scratchpad +20.7 ps, top +15.2 ps | release_1_0_1, 2577145 to 932b259 | cluster +18.6 ps, scratchpad +18.4 ps, top +18.4 ps (release_1_1) |
| Flat timing across the hierarchy | no negative slack, both modes, SS and FF | func SS setup +17.5 ps, FF hold +16.7 ps; across partitions +20.3 / +23.2 ps (flow) | func SS setup +17.4 ps, FF hold +16.7 ps; across partitions +20.7 / +23.3 ps (flow) | release_1_0_1 (make flat-timing, make b1-flat-timing), ecc5f9e | func SS setup +28.5 ps, hold +39.2 ps; FF hold +16.5 ps (make c0-flat-timing, 13b63c5) |
| Skew at the port registers | 5% of the period (58.8 ps) | 26.2 ps at SS, 13.8 ps at FF (flat, flow) | 28.1 ps at SS, 13.3 ps at FF (flat, flow) | release_1_1 (make flat-timing, make b1-flat-timing), f87de06, with the register-file macro left out as the other macros are; 39.7 / 22.3 and 41.6 / 23.2 ps with it in | 24.8 ps at SS, 18.6 ps at FF, against 50 ps (make c0-flat-timing, 13b63c5) |
| Top global route | no overflow | 0 congested gcell edges after route and after repair; detailed route 0 violations | changed nets only (85 at the top, 37 in the scratchpad), 0 router markers | release_1_0, 7bb0796 | 0 congested gcell edges after route and after repair at an adjustment of 0.25; detailed route 0 violations (c0_closure, 9aeaede) |
| Handled payload, sustained workload | 100 Gb/s | 50.39 Gb/s (open) | 50.39 Gb/s (open) | release_1_0_1 (bench), e332a2d / 932b259 | 59.02 Gb/s (open; its own pending row) (release_1_1, scratchpad's run at db6c559 and the top's at 7428834) |
| Conversion stream alone | reported only | 71.26 Gb/s | 71.35 Gb/s | release_1_0_1 (bench), e332a2d / 932b259 | 83.91 Gb/s (release_1_1 bench) |
| Egress peak, banks free | one 512-bit beat a cycle | 1.000 beats a cycle | 1.000 beats a cycle | release_1_0_1 (bench), e332a2d / 932b259 | 1.000 beats a cycle (release_1_1 bench) |
| Lane operations a cycle at the copy's peak | 16 | 15.37 with the copy unrolled over a packet, 14.70 with the copy loop (open) | not measured | copy_peak, 00501fd | not measured; 6.48 a cycle over the copy case's window (release_1_1 bench) |
| Load latency without a bank conflict | at most 9 cycles | 6 cycles, RTL assertion in every bench run | as A0, same assertion | release_1_0_1 (bench), e332a2d | as B1, same assertion, in every bench run of release_1_1 |
| Branch redirect latency | at most 8 cycles | 6 cycles, RTL assertion at 8 in every bench run | as A0, same assertion | release_1_0_1 (bench), e332a2d | as B1, same assertion, in every bench run of release_1_1 |
| Setup reserve through `ingress_win` | 480 ps (the B1 cone's need, 400 ps planned) | +516.4 ps (1,571 endpoints; flow) | +91.4 ps left after the cone (425.0 ps used), +574.1 ps at FF (flow) | release_1_0_1 (make reserve, make b1-timing), ecc5f9e | none kept: B1's cones are in C0's RTL, and make reserve is not run on C0 |
| Setup reserve on `regroup_select` | 400 ps | +640.6 ps out, +743.4 ps in (flow) | +674.1 ps left into it, +641.4 ps through it (flow) | release_1_0_1 (make reserve, make b1-timing), ecc5f9e | none kept, as above |
| Die outline | aspect at most 1.3; locked 72,786 um2 | 248 x 293.49 um (72,786 um2), aspect 1.18 | as A0 (sign-off frozen check) | release_1_0_1 (make targets), e2f093a | A0's: top LEF equal to A0's in outline, 1,313 signal pins and both supply pins (make c0-pins, 13b63c5) |
| Channels between partitions | at most 10 um | widest 8.23 um | as A0 | release_1_0_1 (make targets), e2f093a | widest 8.23 um, as A0 (make c0-targets, 1fe7d1c) |
| Starting utilization | cluster 56%, scratchpad 48% | 53.5%, 47.9% | as A0 | release_1_0_1 (make targets), e2f093a | 54.0%, 48.0% (47.99% before rounding) (make c0-targets, 1fe7d1c) |
| SLVT share | at most 25% at every level | 0% at every level | as A0 | release_1_0_1 (make targets), e2f093a | 0% at every level (make c0-targets, 1fe7d1c) |
| Spare cells | about 2%, at most 30 um from a set | 2.15%, 2.04%, 1.81% of cell area; 20.4, 27.5, 28.1 um (cluster, scratchpad, top) | 11 used in the scratchpad; 33 gates and a flop at the top | release_1_0_1 (make targets), e2f093a; release_1_0 (make b1-layout) | 2.00%, 2.05%, 1.89% of cell area; 20.4, 27.5, 28.1 um; no reserve (make c0-targets, 1fe7d1c; the top's at 4a7e054) |
| Static drop | 1.5% per level, 3% together | cluster 0.65 / 0.66%, scratchpad 0.34 / 0.34%, top 1.34 / 1.35% (VDD / VSS); 1.99 / 2.02% together | scratchpad 0.34 / 0.34%, top 1.34 / 1.35%; clusters as A0 | release_1_0_1, 2577145 to 932b259; make targets, e2f093a | against 1.2% / 1.2% / 1.8%: cluster 0.80 / 0.78%, scratchpad 0.41 / 0.36%, top 1.59 / 1.60% (VDD / VSS); 2.39 / 2.38% together (release_1_1; make c0-targets, 1fe7d1c and 4a7e054) |
| Coverage, lines / branches, by the design's own bench | 90% at every level | cluster 100 / 100%, scratchpad 100 / 100%, top 98.6 / 97.6% | scratchpad 100 / 100%, top 98.6 / 97.6% | release_1_0_1, 2577145 to 932b259 | cluster 100 / 100%, scratchpad 100 / 100%, top 98.6 / 97.6% (release_1_1) |
| Mutants caught, all / control, by the design's own bench | at least 26 of 30 / 14 of 20 | cluster 30 / 19, scratchpad 28 / 19, top 26 / 20 | scratchpad 26 / 19, top 26 / 20 | release_1_0_1, 2577145 to 932b259 | cluster 30 / 19, scratchpad 28 / 19, top 26 / 20 (release_1_1) |
| Power on the workload, TT | reported | cluster 29.8 mW (its own bench), scratchpad 85.8 mW, top 233.7 mW with its partitions | scratchpad 85.8 mW, top 233.7 mW with its partitions | release_1_0_1, 2577145 to 932b259 | cluster 35.3 mW (its own bench), scratchpad 100.8 mW, top 276.7 mW with its partitions (release_1_1) |
| Layers changed from A0 | none at M1 or beneath; none in the clusters | - | none at M1 or beneath; none in the clusters; V1 to M6 in the scratchpad, V1 to M7 at the top | release_1_0_1 (make b1-compare), ecc5f9e | every layer (a full-layer revision) |
| Cells | about 109,000 | 128,402 synthesized (4 x 9,262 + 53,282 + 30,558) | as A0 (spares reused) | release_1_0_1 (sign-off size), e332a2d | 4 x 9,579 + 53,933 + 30,790 synthesized (release_1_1, sign-off size) |

## Status

Revision C0, run `release_1_1`, whole sign-off runs on the databases of release 1.1:

| Level | Commit | Verdict | Failed or open | Report lines |
|---|---|---|---|---|
| lane_cluster_c0, `--release` | 1176596 | SIGNOFF PASS, 28 passed | none | [runs/excerpts/release_1_1/lane_cluster_c0_release.txt](runs/excerpts/release_1_1/lane_cluster_c0_release.txt) |
| lane_cluster_c0 | 2731326 | SIGNOFF PASS, 27 passed (figures recorded) | none | [runs/excerpts/release_1_1/lane_cluster_c0.txt](runs/excerpts/release_1_1/lane_cluster_c0.txt) |
| scratchpad_c0, `--release` | 19ce244 | SIGNOFF PASS, 28 passed | none | [runs/excerpts/release_1_1/scratchpad_c0_release.txt](runs/excerpts/release_1_1/scratchpad_c0_release.txt) |
| scratchpad_c0 | db6c559 | SIGNOFF PASS, 27 passed (figures recorded) | none | [runs/excerpts/release_1_1/scratchpad_c0.txt](runs/excerpts/release_1_1/scratchpad_c0.txt) |
| wacke_vpu_c0 | 7428834 | SIGNOFF OPEN, 28 passed | goals only: the handled payload, 59.02 Gb/s against 100 Gb/s (its pending row); levels passed on both C0 partitions | [runs/excerpts/release_1_1/wacke_vpu_c0.txt](runs/excerpts/release_1_1/wacke_vpu_c0.txt) |

C0 closed at 1.0 ns at every level with no SLVT cell, in its third attempt (run `c0_closure`). Its top is not signed
off while the handled-payload goal stays open: 59.02 Gb/s at 1.0 ns against 100 Gb/s, C0's own row of
[signoff/pending](signoff/pending). C0's own checks pass, each target of `make c0-own` run on its own (flat timing,
scan shift, four-state runs, targets and equivalence to B1's RTL) and `make c0-pins`, and its hand-off views are
written by `make c0-handoff`. `make signoff-c0` has not yet been run whole from a clean checkout: its parts were run
one by one on this machine's build, with C0 rebuilt from an empty folder to release 1.1's digests.

Whole sign-off runs with `--release`, both modes (`func`, `shift`), run `release_1_0_1`:

| Level | Commit | Verdict | Failed | Report lines |
|---|---|---|---|---|
| lane_cluster (A0, and B1's clusters) | 2577145 | SIGNOFF PASS, 28 passed | none | [runs/excerpts/lane_cluster_release.txt](runs/excerpts/lane_cluster_release.txt) |
| scratchpad (A0) | d78eb72 | SIGNOFF PASS, 28 passed | none | [runs/excerpts/scratchpad_release.txt](runs/excerpts/scratchpad_release.txt) |
| scratchpad_b1 | 2577145 | SIGNOFF PASS, 29 passed | none | [runs/excerpts/scratchpad_b1_release.txt](runs/excerpts/scratchpad_b1_release.txt) |
| wacke_vpu (A0) | e332a2d | SIGNOFF FAIL, 29 passed | goals only: the handled payload, which a release does not take as pending; levels passed on both partitions | [runs/excerpts/wacke_vpu_release.txt](runs/excerpts/wacke_vpu_release.txt) |
| wacke_vpu_b1 | 932b259 | SIGNOFF FAIL, 30 passed | goals only: the same payload row; levels passed on A0's cluster and B1's scratchpad; frozen, equiv, rtl and gatesim passed | [runs/excerpts/wacke_vpu_b1_release.txt](runs/excerpts/wacke_vpu_b1_release.txt) |

A release run runs every check, counts mutants and coverage by the design's own bench alone and accepts no pending
item. The three partitions stand signed off at release 1.0.1. The
tops fail only the handled-payload goal, which [signoff/pending](signoff/pending) lists; without `--release` they
are SIGNOFF OPEN on that goal (run `release_1_0`). The project's own checks all pass on the databases of this
machine (`make scan-shift four-state four-state-netlist flat-timing targets reserve` and `make b1-timing b1-compare
b1-flat-timing b1-scan-shift b1-four-state b1-four-state-netlist`, commits ecc5f9e to e2f093a). The CI command
passed on a clean clone of commit d78eb72 with HOME an empty folder (`ci: 14 passed, 0 failed`, in 76 minutes beside
the release runs).

Release 1.0.1 holds, besides release 1.0's design and databases:
- the lane cluster's own bench as its design's bench, and the top-level case `narrow_store`, with which the bench
  that counts at a release meets the mutant bars at every partition ([runs/release_bench.rst](runs/release_bench.rst));
- the testbench's rate floors in payload bits and lane operations a cycle, which a shorter period no longer loosens
  ([runs/bench_floors.rst](runs/bench_floors.rst));
- the instruction-buffer map and a copy unrolled over a packet, which lifts the copy's peak to 15.37 lane operations
  a cycle ([runs/copy_peak.rst](runs/copy_peak.rst));
- the release list [releases.toml](releases.toml) and the guard that holds every rebuilt database to it;
- the timing of A0's release databases at a clock period of 1.0 ns, with the classes of the failing endpoints
  ([runs/fast_grade_timing.rst](runs/fast_grade_timing.rst)): with every data-path cell at SLVT only the top's
  stream ports and their budgets fail, at 1,081.5 ps.

Open, as [signoff/pending](signoff/pending) lists them: the handled payload (50.39 Gb/s against the 100 Gb/s goal,
in both revisions, after three recorded attempts; the handlers' own code bounds the workload at 75.4 Gb/s,
[runs/payload_account.rst](runs/payload_account.rst)) and the copy's peak (15.37 lane operations a cycle against 16:
each thread of the unrolled copy gives up the turn after its first load and the turn after its `vpu.stop`, and the
window always holds one such turn). Because the payload goal is open, neither top is signed off.

Weaknesses of C0, known and not fixed:
- The top's global route left two to three single-track overflows on M5 strap columns in the strip while the band's
  stream pins stood where the pin placer had put them; with A0's pins none was left, so their cause (the straps' via
  stacks under dense issue registers) is named but not removed, and another netlist may bring them back.
- The macros' clock targets (10 ps after their registers in the partitions, 30 ps before them at the top) rest on
  the macros' typical views, like every slack into or out of a macro.
- The top's equivalence to B1's RTL is proved in two steps, through its synthesized netlist, because the direct proof
  of its final netlist found no answer within 900 s.
- The flat FF hold slack across the hierarchy is +16.5 ps, under the flow's own 20 ps margin, while each level meets
  20 ps alone; flat timing is 3 to 6 ps worse than a level's views.
- The lane cluster took 728 hold cells against A0's 533, since its paths are shorter against the clock; the
  scratchpad and the top lost most of theirs (3,011 and 1,016 against 5,568 and 3,618).
- The scratchpad's starting utilization is 47.99%, which the check rounds to the 48% allowed.

A0's weaknesses that C0 does not carry (run `c0_closure`): the top's route adjustment is 0.25, and the overflow above
the north clusters' operation pins is removed at its cause by half density in the strip rows above them; the top's
timing-driven placement keeps no buffers of its own; hold repair stops at the margin, so the egress ports lose their
padding (run `egress_hold_cause`); the routed ECO repairs every hold slack under 20 ps, so C0's top ends at +20.0 ps at
FF in the flow; the workload window's spread is traced to the issue slot of the first beat (run `workload_window`).

Weaknesses of A0 and B1, known and not fixed:
- The lane cluster's own sign-off no longer runs the top-level cases at `u_cluster0`; they reach the clusters only
  in the tops' runs. The cluster's power is now taken from its own bench's random workload (29.78 mW against
  27.34 mW on the top-level workload), which raised the tops' drop from 1.23 / 1.24% to 1.34 / 1.35%.
- Mutants that survive the design's own bench: the B1 scratchpad's 0 (a constant of the request encoding), 8 (B1's
  ingress window, which changes only when rows are written), 15 (a round-robin order that the interface leaves
  free) and 28 (a skid-count bit), none proved; A0's 0 and 15; the cluster's control mutant 108.
- The top-level bench took 41 to 51 seconds in all in the runs of this release, over the 40 seconds that the
  sign-off command asks for; it was over before this release too (40 to 49 s in run `release_1_0`).
- The workload's window takes 4,977 to 5,014 cycles depending on the period given, so at some periods the
  handled-payload floor stands only 0.03% under the figure. The spread comes from the issue slot that the first beat
  meets, which the APB set-up time picks at each period (run `workload_window`); the bench is locked and unchanged.
- The top's route adjustment was lowered to 0.2 to clear one to three single-track overflows whose cause (the
  strip's lowest rows above the north-east cluster's operation pins) was not fixed. The top's final FF hold slack is
  +15.2 ps at sign-off, under the flow's own 20 ps margin. The top's largest group of added cells, the buffers of
  timing-driven placement, was not reduced. The B1 patch script takes a net of A0 for a B1 net on equal support and
  random patterns where the support is wider than 16 inputs (two such nets at the top); the sign-off command's
  equivalence check then proves the patched netlist. The top's detailed-route make record is left out of the
  generic stage records by name.

## Build and test

The project needs the installed sign-off command `signoff`, OpenROAD, KLayout,
and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps. The
test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff` on the RTL, the testbenches, coverage, the mutants and the
locked limits at every level, synthesizes and places the scratchpad and the
lane cluster, proves the placed scratchpad's netlist equal to the RTL, runs the
early sign-off checks at every level and holds both placements to the floorplan
and scan targets. Beside those
steps it runs C0's lock, design and bench checks and C0's early checks at
every level, which synthesize B1's RTL at 1.0 ns and place the C0 scratchpad.
It ends with `ci: N passed, N failed`. The last trial on a clean clone, at commit d78eb72 with HOME an empty folder and the
mutants on 12 jobs beside two whole sign-off runs, ended with `ci: 14 passed, 0 failed` after 76 minutes.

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
peak with the copy loop and with the copy unrolled over a packet. `make
fast-grade` times A0's release databases at SS at another clock period (1.0 ns
by default), flat and by level, as built and with every data-path cell at SLVT
in memory, and classes the failing endpoints
([runs/fast_grade_timing.rst](runs/fast_grade_timing.rst)). `make signoff` rebuilds both revisions, runs the five whole sign-off runs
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

The releases are listed in [releases.toml](releases.toml), each with its
commit, its run of record, what it holds and the SHA-256 of every final DEF,
netlist, SPEF and GDS of A0 and B1, and from 1.1 of C0. Every target that rebuilds a final
database (`make final`, `views`, `top-final`, `handoff`, the B1 targets and so
`make signoff`) compares it with the newest release before anything reads it,
and stops with a `release guard:` message naming the file that differs. `make
release-guard` compares a whole build, `make release-digests` prints the table
for a new release, and `RELEASE_GUARD=off` builds a design that no release
lists yet.

Revision C0 is built from the same checkout into `build/c0/` (`mk/c0.mk`), with its own settings in `flow/c0/` and
its own SDC in `constraints/c0/`; the stage scripts are A0's. `make c0-synth` synthesizes B1's RTL at 1.0 ns, `make
c0-partitions` lays out both partitions to GDS and their views, `make c0-top` the top to a merged GDS, `make
c0-handoff` writes C0's GDS, LEF, Liberty per corner, netlist, SPEF and SDC into `build/c0/handoff/`, and `make
c0-build` does all of these. `make c0-own` runs C0's own checks (`mk/c0_checks.mk`), `make c0-pins` compares C0's
top LEF with A0's (`make pin-compare-trial` shows that check failing on a moved signal pin, a moved strap and a
missing pin), and `make c0-release-guard` holds C0's databases to release 1.1. `make c0-pin-tables` writes again, from
A0's release databases, the committed tables of A0's pins that C0 keeps. C0 keeps no reserve for a known cone, and
`make reserve` is not run on it.

`make signoff-c0` signs off C0 from a clean checkout: it builds B1's RTL and C0, runs C0's three whole sign-off runs
(the two partitions side by side, then the top), its own checks and the pin comparison. It never runs beside `make
signoff`, since both together need more memory than the machine has. In run `release_1_1` its parts took: the C0
build from an empty folder about 17 minutes, the lane cluster's whole run 23 minutes on 4 jobs, the scratchpad's 90
minutes on 8 jobs beside other work, the top's 56 minutes on 8 jobs, and the own checks about 10 minutes.
`make signoff-c0` itself was not run whole in one command; its parts were run one by one on this build.

Build output goes to `build/`, which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of A0, one module per file, by level |
| eco/ | the B1 RTL patch and the B1 modules it is written from |
| tb/ | self-checking top-level testbench; the lane cluster's own (tb/cluster/); B1 cases (tb/b1/); the pair-turn account (tb/account/) |
| model/ | reference model of both revisions, assembler and case generator |
| tests/cases/ | handler sources and generated test vectors |
| constraints/ | SDC by level and mode; C0's in constraints/c0/ |
| flow/ | layout scripts by stage and level; the B1 ECO stages in flow/b1/; C0's settings, floorplan additions and tables of A0's pins in flow/c0/ |
| mk/ | make includes of the top's layout, the own checks, B1, C0, the release guard, make signoff and make signoff-c0 |
| tools/ | tool-specific make include, synthesis and mapping scripts and tool versions |
| scripts/ | the project's own checks (scan shift, four-state run, flat timing, targets, floorplan, layer comparison) |
| signoff/ | sign-off configurations of A0, B1 and C0 (`*_c0.toml`), locked limits and the open items |
| doc/ | specification (C0 in section 13), interface, floorplan, integration notes, B1 patch, review |
| runs/ | table of runs, a record of each run that decided something, sign-off report lines in runs/excerpts/ |
