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

The figures below come from run `lost_turn` of release 1.3: the whole sign-off runs of the status table (A0 and C0
tops from commit 14b0e4a, B1 from 23c47ff, with `--record`) and the own checks run on the same databases; every
partition's final files equal release 1.2's. The row of the branch redirect latency comes from run `bubble_read`:
the benches at commit a1bd9b9, whose RTL is that of bb354bd, where every level's synthesized netlist of the three
revisions equals release 1.3's ([runs/bubble_read.rst](runs/bubble_read.rst)). The row of the mutants comes from
run `round_robin`: the mutant checks of the tops and scratchpads at commit f94b70f, with the case `round_robin` in
the bench ([runs/round_robin.rst](runs/round_robin.rst)); the clusters' figures are run `lost_turn`'s. The SRAM
macros have a typical timing view only, so every slack into or out of them is an estimate. Figures marked "flow"
are the layout tool's or the project's own timing on the final extraction; the others are the sign-off command's.
The records of earlier releases stay in runs/ ([runs/scheduler_fixes.rst](runs/scheduler_fixes.rst) for release
1.2, whose partition figures this release keeps); [releases.toml](releases.toml) lists every release's digests and
[runs/runs.csv](runs/runs.csv) the runs.

| Target | Specification | A0 | B1 | C0 (1.0 ns) | Run, commit |
|---|---|---|---|---|---|
| Clock at SS, setup after routing | 1.176 ns (C0: 1.0 ns), no negative slack | cluster +54.3 ps, scratchpad +59.4 ps, top +76.6 ps | scratchpad +57.0 ps, top +77.7 ps | cluster +17.5 ps, scratchpad +12.0 ps, top +12.1 ps | lost_turn, 14b0e4a (B1 top 23c47ff) |
| Hold after routing, every corner | no negative slack | cluster +21.7 ps, scratchpad +19.3 ps, top +16.9 ps | scratchpad +18.6 ps, top +16.9 ps | cluster +18.6 ps, scratchpad +18.2 ps, top +19.7 ps | lost_turn, 14b0e4a (B1 top 23c47ff) |
| Flat timing across the hierarchy (make flat-timing, b1-own, c0-flat-timing) | no negative slack, both modes, SS and FF | func SS setup +45.0 ps, FF hold +16.3 ps; across partitions +45.0 / +24.4 ps (flow) | func SS setup +46.2 ps, FF hold +16.3 ps; across partitions +46.2 / +23.8 ps (flow) | func SS setup +5.0 ps, hold +33.1 ps; FF hold +20.1 ps; across partitions +5.0 / +23.4 ps (flow) | lost_turn, 14b0e4a (B1 top 23c47ff) |
| Skew at the port registers (flat, flow) | 5% of the period (58.8 ps; C0 50 ps) | 29.3 ps at SS, 17.7 ps at FF | 29.0 ps at SS, 17.5 ps at FF | 33.1 ps at SS, 24.8 ps at FF | lost_turn, 14b0e4a (B1 top 23c47ff) |
| Top global route | no overflow | 0 congested gcell edges after route and after repair; detailed route 0 violations | changed nets only (101 at the top, 39 in the scratchpad), 0 violations | 1 single-track edge after route, 3 after repair, 8 accepted (a weakness below); detailed route 0 violations | lost_turn, 14b0e4a (B1 top 23c47ff) |
| Handled payload, sustained workload | 100 Gb/s | 50.39 Gb/s (open) | 50.39 Gb/s (open) | 59.02 Gb/s (open; its own pending row) | lost_turn, 14b0e4a (B1 top 23c47ff) |
| Conversion stream alone | reported only | 71.26 Gb/s | 71.35 Gb/s | 83.91 Gb/s | lost_turn, 14b0e4a (B1 top 23c47ff) |
| Egress peak, banks free | one 512-bit beat a cycle | 1.000 beats a cycle | 1.000 beats a cycle | 1.000 beats a cycle | lost_turn, 14b0e4a (B1 top 23c47ff) |
| Lane operations a cycle at the copy's peak | 16 | 15.37 with the copy unrolled over a packet, 14.70 with the copy loop (open; run copy_peak at 00501fd, on the RTL before the mends of releases 1.2 and 1.3, not measured again) | not measured | not measured; 6.48 a cycle over the workload's window | copy_peak, 00501fd (A0); lost_turn, 14b0e4a (C0) |
| Load latency without a bank conflict | at most 9 cycles | 6 cycles, RTL assertion in every bench run | as A0 | as A0 | lost_turn, 14b0e4a |
| Branch redirect latency | at most 8 cycles | 6 cycles; the RTL assertion holds every redirect to 8 cycles, a pair that joins a fragment in its load-use bubble to 10, and such a pair to 14 when an APB access takes the read of the slot's turn after the bubble (specification, sections 3.4 and 5.2), in every bench run | as A0 | as A0 | bubble_read, a1bd9b9 |
| Setup reserve through `ingress_win` (make reserve, b1-timing) | 480 ps (the B1 cone's need, 400 ps planned) | +533.1 ps (1,608 endpoints; flow) | +122.7 ps left after the cone, +585.5 ps at FF (flow) | none kept: B1's cones are in C0's RTL | lost_turn, 14b0e4a |
| Setup reserve on `regroup_select` | 400 ps | +550.2 ps out, +663.0 ps in (flow) | +550.1 ps through it, +480.8 ps into it (flow) | none kept, as above | lost_turn, 14b0e4a (B1 top 23c47ff) |
| Die outline (make targets, c0-pins) | aspect at most 1.3; locked 72,786 um2 | 248 x 293.49 um (72,786 um2), aspect 1.18 | top LEF equal to A0's | top LEF equal to A0's in outline, 1,313 signal pins and both supply pins | lost_turn, 14b0e4a |
| Channels between partitions | at most 10 um | widest 8.23 um | as A0 | widest 8.23 um | lost_turn, 14b0e4a |
| Starting utilization | cluster 56%, scratchpad 48% | 53.5%, 47.9% | as A0 | 54.0%, 48.0% | lost_turn, 14b0e4a |
| SLVT share | at most 25% at every level | 0% at every level | as A0 | 0% in the partitions; 9 of 46,557 cells (0.02%) at the top | lost_turn, 14b0e4a |
| Spare cells | about 2%, at most 30 um from a set | 2.15%, 2.05%, 2.02% of cell area; 20.4, 27.5, 28.1 um (cluster, scratchpad, top) | 11 used in the scratchpad; 34 gates, 2 repeaters and a flop at the top | 2.00%, 2.04%, 2.09%; 20.4, 27.5, 28.1 um | lost_turn, 14b0e4a (B1 top 23c47ff) |
| Static drop (VDD / VSS) | 1.5% per level, 3% together (C0: 1.2%, 1.2%, 1.8%) | cluster 0.65 / 0.66%, scratchpad 0.30 / 0.32%, top 1.34 / 1.35%; 1.99 / 2.02% together | scratchpad 0.30 / 0.32%, top 1.34 / 1.35% | cluster 0.80 / 0.78%, scratchpad 0.49 / 0.47%, top 1.59 / 1.60%; 2.39 / 2.38% together | lost_turn, 14b0e4a (B1 top 23c47ff) |
| Coverage, lines / branches | 90% at every level | cluster 100 / 100%, scratchpad 100 / 100%, top 99.2 / 98.2% | scratchpad 100 / 100%, top 99.2 / 98.2% | cluster 100 / 100%, scratchpad 100 / 100%, top 99.2 / 98.2% | lost_turn, 14b0e4a (B1 top 23c47ff) |
| Mutants caught, all / control | at least 26 of 30 / 14 of 20 | cluster 30 / 19, scratchpad 29 / 19, top 28 / 20 | scratchpad 29 / 19 (28 / 19 by the top-level bench alone), top 28 / 20 | cluster 30 / 19, scratchpad 29 / 19 (28 / 19 by the top-level bench alone), top 28 / 20 | round_robin, f94b70f (clusters lost_turn, 14b0e4a) |
| Power on the workload, TT | reported | cluster 29.8 mW (its own bench), scratchpad 85.4 mW, top 233.9 mW with its partitions | scratchpad 85.4 mW, top 233.9 mW | cluster 35.3 mW, scratchpad 100.4 mW, top 277.0 mW | lost_turn, 14b0e4a (B1 top 23c47ff) |
| Layers changed from A0 (make b1-compare) | none at M1 or beneath; none in the clusters | - | none at M1 or beneath; none in the clusters; V1 to M6 in the scratchpad, V1 to M7 at the top | every layer (a full-layer revision) | lost_turn, 23c47ff |
| Cells | about 109,000 | 123,101 synthesized (4 x 9,262 + 53,186 + 32,867) | as A0 (spares reused) | 125,344 synthesized (4 x 9,579 + 54,123 + 32,905) | lost_turn, 14b0e4a |

## Status

Whole sign-off runs, both modes (`func`, `shift`), run `lost_turn`, with `--record` (the A0 and C0 tops at commit
14b0e4a, the B1 top at 23c47ff, the partitions on databases equal to release 1.2's):

| Level | Verdict | Failed or open | Report lines |
|---|---|---|---|
| lane_cluster (A0, and B1's clusters) | SIGNOFF PASS, 27 passed | none | [lane_cluster.txt](runs/excerpts/release_1_3/lane_cluster.txt) |
| scratchpad (A0) | SIGNOFF PASS, 27 passed | none | [scratchpad.txt](runs/excerpts/release_1_3/scratchpad.txt) |
| wacke_vpu (A0) | SIGNOFF OPEN, 28 passed | goals only: the handled payload (its pending row); levels passed on both partitions | [wacke_vpu.txt](runs/excerpts/release_1_3/wacke_vpu.txt) |
| scratchpad_b1 | SIGNOFF PASS, 28 passed | none | [scratchpad_b1.txt](runs/excerpts/release_1_3/scratchpad_b1.txt) |
| wacke_vpu_b1 | SIGNOFF OPEN, 29 passed | goals only: the same payload row; levels passed on A0's cluster and B1's scratchpad | [wacke_vpu_b1.txt](runs/excerpts/release_1_3/wacke_vpu_b1.txt) |
| lane_cluster_c0 | SIGNOFF PASS, 27 passed | none | [lane_cluster_c0.txt](runs/excerpts/release_1_3/lane_cluster_c0.txt) |
| scratchpad_c0 | SIGNOFF PASS, 27 passed | none | [scratchpad_c0.txt](runs/excerpts/release_1_3/scratchpad_c0.txt) |
| wacke_vpu_c0 | SIGNOFF OPEN, 28 passed | goals only: the handled payload at 1.0 ns (its pending row); levels passed on both C0 partitions | [wacke_vpu_c0.txt](runs/excerpts/release_1_3/wacke_vpu_c0.txt) |

The first whole run of `wacke_vpu_b1` in this run failed its electrical check on four spare pins of the B1 patch (slew
up to 0.540 ns at SS against 0.32 ns); its lines are kept in
[wacke_vpu_b1_first.txt](runs/excerpts/release_1_3/wacke_vpu_b1_first.txt), and the patch's repeaters (commit
23c47ff) mended it before the run above.

Every partition of the three revisions is signed off. No top is signed off while the handled-payload goal stays
open. The project's own checks pass on the same databases, each target run on its own: `make scan-shift four-state
four-state-netlist flat-timing check-floorplan reserve-scratchpad reserve-wacke_vpu b1-timing b1-compare b1-own
targets b1-bench` and `make c0-pins c0-flat-timing c0-scan-shift c0-four-state c0-four-state-netlist c0-equiv
c0-targets`. Not run for this release: the whole runs with `--release`, `make signoff` and `make signoff-c0` whole
from a clean checkout, and a rebuild of the three tops from an empty folder (the partitions rebuilt to release 1.2's
files). The CI command's last trial is given under "Build and test". The B1 patch and its ECO scripts are all still
used by the build; none became unused with the new layout.

The redirect check's mend after release 1.3 (run `bubble_read`, commit bb354bd) is simulation-only: every level's
synthesized netlist of A0, B1 and C0 equals release 1.3's, and the main build, redone from the changed sources, gave
final files equal to release 1.3's at every level. The databases and sign-off runs above therefore stand for the
current commit; no layout or whole sign-off run was made for the mend.

The case `round_robin` after it (run `round_robin`, commits 5627597 to f94b70f,
[runs/round_robin.rst](runs/round_robin.rst)) changes the bench, its cases and the model, and no RTL: sixteen lanes
store one word of each bank in turn after one lane used the bank, so the word left shows the bank's round-robin
order ("Wacke-VPU interface", section 6; "Scratchpad partition", section 4.2). It fails with line 44 of
`spad_round_robin.sv` made `end else if (!(advance)) begin`, which no other case shows. The mutant row above comes from the mutant checks of the six top and scratchpad levels at f94b70f; the bench's lock,
design and bench checks passed at all six with the figures of run `lost_turn`. A rebuild of every level on a new
machine gave final files equal to release 1.3's. Coverage and whole sign-off runs were not run again but in the CI
trial (A0's levels).

Open, as [signoff/pending](signoff/pending) lists them: the handled payload (50.39 Gb/s against the 100 Gb/s goal
in A0 and B1, 59.02 Gb/s in C0; the handlers' own code bounds the workload at 75.4 Gb/s,
[runs/payload_account.rst](runs/payload_account.rst)) and the copy's peak (15.37 lane operations a cycle against 16:
each thread of the unrolled copy gives up the turn after its first load and the turn after its `vpu.stop`, and the
window always holds one such turn).

Weaknesses of this release, known and not fixed:
- Mutants that survive the design's own bench in run `round_robin`: at every top 16 (`clear_short[5]` of the status
  table) and 21 (a packet compare of the packet table's busy flag); at every scratchpad 0 (a constant of the request
  encoding) and control 100 (a request-queue gate); the cluster's control mutant 108 (run `lost_turn`, not run
  again). None was proved equivalent or given a better test. B1's and C0's scratchpad mutant 8 (`lane_waiting` held
  at 0 in B1's row-write rule) is caught only by B1's unit bench of the scratchpad, since the top's ports do not show
  which of a row and a lane took a bank. The top's mutant 7 (`above[7]` of a bank's round-robin arbiter) and A0's
  scratchpad's 15 (a bank's arbiter advancing without a request) are caught by the case `round_robin`.
- The case `round_robin` checks the round-robin order only on packets handled one at a time, with the sixteen lanes
  of one iteration at one bank; the order among lanes of different packets is not checked by any case.
- The one-word-apart queue of release 1.3 is exercised by the case `lost_turn` alone (both orders of the lost turn,
  each several times); a lost turn at a loop whose body suspends (`vpu.sus`) between the two exits was not tested.
- The redirect check's carry over a turn whose read an APB access took is exercised by the case `bubble_read` alone:
  one such turn in its bench group on A0 and on B1 ([runs/bubble_read.rst](runs/bubble_read.rst)). The random
  handlers that suspend to another buffer and jump back after a load, which meet the same case, are not in the bench.
- `make b1-patch-check`, which holds B1's modules in `eco/b1/rtl/` to the patched copy, runs in neither CI nor
  `make signoff`; B1's copy of `vpu_core.sv` missed release 1.3's mend without a failing step (mended in commit
  bb354bd; the build reads the patch, so no result was affected).
- A slot that holds pairs of two packets parks at their barriers (Table 1 of
  [runs/scheduler_fixes.rst](runs/scheduler_fixes.rst)); only the case `regroup_sync` exercises that path, and its
  cost to the workload was not measured apart.
- A0's and C0's pin tables are two committed copies of the same table, written together by `make c0-pin-tables`.
- Hold at sign-off is +16.9 to +19.7 ps at every level but A0's cluster, under the flow's own 20 ps margin; at the
  A0 and B1 tops +16.9 ps.
- The bench's runs took 41 to 50 seconds in all in the runs of the tops and of scratchpad_b1, over the 40 seconds
  that the sign-off command asks for, since the case `lost_turn` was added; release 1.2's runs of those levels noted
  no such time. With the case `bubble_read` the design runs of run `bubble_read` took 50 s (wacke_vpu_b1), 57 s
  (wacke_vpu_c0) and 41 s (scratchpad_c0). With the case `round_robin`, on a new machine, those of run `round_robin`
  took 43 s (wacke_vpu_b1), 45 s (wacke_vpu_c0), 45 s (scratchpad_b1) and 48 s (scratchpad_c0); wacke_vpu and
  scratchpad stayed at 40 s or under.
- The workload's window takes 4,977 to 5,014 cycles depending on the period given, so at some periods the
  handled-payload floor stands only 0.03% under the figure (run `workload_window`); the bench's rate floors are
  unchanged.

Weaknesses of C0, known and not fixed:
- The top's global route accepts up to eight single-track overflows beside the strip's M5 strap pairs, whose via
  stacks take 6 of the 21 tracks there (1 after route, 3 after repair in this run); the detailed route closes them,
  but their cause is named, not removed.
- The macros' clock targets (10 ps after their registers in the partitions, 30 ps before them at the top) rest on
  the macros' typical views, like every slack into or out of a macro.
- The top's equivalence to B1's RTL is proved in two steps, through its synthesized netlist, because the direct proof
  of its final netlist found no answer within 900 s.
- The lane cluster took 728 hold cells against A0's 533, since its paths are shorter against the clock.
- C0's top holds 9 SLVT cells (0.02% of its 46,557): buffers that repair inserted (`load_slew*`, `wire*`,
  `rebuffer*`), where the Vt plan (specification, section 13.6) takes SLVT only by the late swap on paths that miss
  setup; the flow did not bar SLVT from repair's buffers.
- The scratchpad's starting utilization is 48.0% (9,653 um2 of cells and 5,618 of macros in 31,795), which the check
  compares to the whole percent against the 48% allowed.

Weaknesses of A0 and B1, known and not fixed:
- The lane cluster's own sign-off no longer runs the top-level cases at `u_cluster0`; they reach the clusters only
  in the tops' runs. The cluster's power is taken from its own bench's random workload (29.78 mW against 27.34 mW on
  the top-level workload).
- The top's route adjustment is 0.2, lowered earlier to clear one to three single-track overflows in the strip's
  lowest rows above the north-east cluster's operation pins. Release 1.3 keeps those rows at half density in global
  placement, which cleared the three edges that the larger scheduler left there, but the adjustment was not raised
  again to see whether the blockage alone suffices. The top's largest group of added cells,
  the buffers of timing-driven placement, was not reduced. The B1 patch script takes a net of A0 for a B1 net on
  equal support and random patterns where the support is wider than 16 inputs (three such nets at the top); the
  sign-off command's equivalence check then proves the patched netlist. The top's detailed-route make record is left
  out of the generic stage records by name.
- B1's reserve through `ingress_win` leaves +122.7 ps after the cone at SS.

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
It ends with `ci: N passed, N failed`. The last trial, `.ci/run` on a clean clone of commit 717e534 with HOME an empty
folder and nothing else running, ended with `ci: 21 passed, 0 failed` after 23 minutes (run `round_robin`); its
coverage figures of A0's three levels equal those of run `lost_turn` (top 99.2 / 98.2%), and its mutant figures
those of run `round_robin` (cluster 30 / 19, scratchpad 29 / 19, top 28 / 20), with the same survivors.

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
missing pin), and `make c0-release-guard` holds C0's databases to the newest release. `make c0-pin-tables` writes again, from
A0's release databases, the committed tables of release 1.0's pins that A0 and C0 both keep. C0 keeps no reserve for a known cone, and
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
