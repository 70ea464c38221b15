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

The A0 figures come from run `final_signoff`: `make signoff` on a clean clone, brought from commit 72b5389 to 4468361 after the top's global route stopped it once ([runs/final_signoff.rst](runs/final_signoff.rst)), the scratchpad's and the top's whole runs repeated at commit 603e1a5 (a simulation-only fix of one RTL check and the scratchpad's sign-off time-outs). Other figures name the run of [runs/runs.csv](runs/runs.csv) that made them and its commit. The SRAM macros have a typical timing view only, so every slack
into or out of them is an estimate. The B1 column gives the figures of the B1
ECO on A0's final databases (run `b1_final`); B1 has not been signed off.

| Target | Specification | A0 | B1 | Run, commit |
|---|---|---|---|---|
| Clock at SS, setup after routing | 1.176 ns, no negative slack | cluster +54.3 ps, scratchpad +22.0 ps, top +62.0 ps (sign-off) | scratchpad +13.4 ps, top +20.2 ps (flow's extraction) | final_signoff, 4468361; b1_final |
| Hold after routing, every corner | no negative slack | cluster +21.7 ps, scratchpad +20.7 ps, top +15.2 ps (sign-off) | scratchpad +20.0 ps, top +16.4 ps (flow's extraction) | final_signoff; b1_final |
| Flat timing across the hierarchy | no negative slack, both modes, SS and FF | func SS setup +17.5 ps, FF hold +16.7 ps; across partitions +20.3 / +23.2 ps | not run | final_signoff (make flat-timing), 4468361 |
| Skew at the port registers | 5% of the period (58.8 ps) | 39.7 ps at SS, 22.3 ps at FF (flat) | not run | final_signoff (make flat-timing), 4468361 |
| Top global route | no overflow | 0 congested gcell edges after route and after repair; detailed route 0 violations | changed nets only, 0 router markers | final_signoff, 4468361; b1_final |
| Handled payload, sustained workload | 100 Gb/s | 50.39 Gb/s (open) | 50.39 Gb/s | final_signoff (bench), 4468361; b1_final (make b1-bench) |
| Conversion stream alone | reported only | 71.26 Gb/s | not measured | final_signoff (bench), 4468361 |
| Egress peak, banks free | one 512-bit beat a cycle | 1.000 beats a cycle | as A0 (unchanged reader) | payload_account, 4941e21 |
| Lane operations a cycle at the copy's peak | 16 | 14.70 (open) | not measured | payload_account, 4941e21 |
| Load latency without a bank conflict | at most 9 cycles | 6 cycles, RTL assertion in every bench run | as A0 | final_signoff (bench), 4468361 |
| Branch redirect latency | at most 8 cycles | 6 cycles, RTL assertion at 8 in every bench run | as A0 | final_signoff (bench), 4468361 |
| Setup reserve through `ingress_win` | 480 ps (the B1 cone's need, 400 ps planned) | +516.4 ps (1,571 endpoints) | +91.4 ps left after the cone | final_signoff (make reserve), 4468361; b1_final |
| Setup reserve on `regroup_select` | 400 ps | +640.6 ps out, +743.4 ps in | +537.5 ps left into it | final_signoff (make reserve), 4468361; b1_final |
| Die outline | aspect at most 1.3; locked 72,786 um2 | 248 x 293.49 um (72,786 um2), aspect 1.18 | as A0 | final_signoff (make targets), 4468361 |
| Channels between partitions | at most 10 um | widest 8.23 um | as A0 | final_signoff (make targets), 4468361 |
| Starting utilization | cluster 56%, scratchpad 48% | 53.5%, 47.9% | as A0 | final_signoff (make targets), 4468361 |
| SLVT share | at most 25% at every level | 0% at every level | as A0 | final_signoff (make targets), 4468361 |
| Spare cells | about 2%, at most 30 um from a set | 2.15%, 2.04%, 1.81% of cell area; 20.4, 27.5, 28.1 um (cluster, scratchpad, top) | 11 spares (scratchpad), 7 and a flop (top) | final_signoff (make targets), 4468361; b1_final |
| Static drop | 1.5% per level, 3% together | cluster 0.65 / 0.66%, scratchpad 0.34 / 0.34%, top 1.23 / 1.24% (VDD / VSS) | not run | final_signoff (sign-off), 4468361 |
| Coverage, lines / branches | 90% at every level | cluster 100 / 100%, scratchpad 100 / 98.97%, top 98.6 / 97.3% | scratchpad 100 / 99.4%, top 98.6 / 97.4% (RTL) | final_signoff, 4468361; b1_rtl |
| Mutants caught, all / control | at least 26 of 30 / 14 of 20 | cluster 30 / 19, scratchpad 26 / 18, top 26 / 20 | scratchpad 27 / 17, top 26 / 20 | final_signoff, 4468361; b1_rtl |
| Layers changed from A0 | none at M1 or beneath; none in the clusters | - | none at M1 or beneath; none in the clusters; V1 to M7 in scratchpad and top | b1_final (make b1-compare) |
| Cells | about 109,000 | 128,402 synthesized (4 x 9,262 + 53,282 + 30,558) | as A0 (spares reused) | final_signoff (sign-off size), 4468361 |

## Status

Whole sign-off runs of revision A0, both modes (`func`, `shift`), run `final_signoff`:

| Level | Verdict | Open or failed | Report lines |
|---|---|---|---|
| lane_cluster | SIGNOFF PASS, 27 passed (at commit 4468361) | none; the top's check of the levels counts this run as out of date since commit ec9568f changed a file that its bench reads, so it must run again | [runs/excerpts/lane_cluster_signoff.txt](runs/excerpts/lane_cluster_signoff.txt) |
| scratchpad | SIGNOFF PASS, 27 passed (second run) | none; the first run timed out in its timing audit, and the second had twice the time-outs | [runs/excerpts/scratchpad_signoff.txt](runs/excerpts/scratchpad_signoff.txt) |
| wacke_vpu | SIGNOFF FAIL, 27 passed | levels failed: the cluster's run predates the simulation-only fix of the egress check (ec9568f), whose file the cluster's bench reads, and the top took the scratchpad's report while that run was under way; goals open (payload). Every other check passed | [runs/excerpts/wacke_vpu_signoff.txt](runs/excerpts/wacke_vpu_signoff.txt) |

Closed in this revision: the top's static drop (3.19% to 1.23% / 1.24% against 1.5%, with the top's M7 straps in supply
pairs on the partitions' middle lines), the top's global route (no congested edge), the lane cluster's mutants
(30 of 30 with its own testbench), the egress peak (one beat a cycle), the flat port skew (balanced again on the
extracted top), the repair buffers (hold buffers 794 to 492 in the cluster, 12,961 to 4,969 in the scratchpad and 6,899 to 4,553 at the
top in the trials of [runs/hold_buffers.rst](runs/hold_buffers.rst)) and repeatable GDS. The project's own checks (`make scan-shift
four-state four-state-netlist flat-timing targets reserve`) pass on the final databases, but for the drop split of the
scratchpad and the top, which reads their whole runs.

Open, as [signoff/pending](signoff/pending) lists them: the handled payload (50.4 Gb/s against the 100 Gb/s goal,
after three recorded attempts; the handlers' own code bounds the workload at 75.4 Gb/s,
[runs/payload_account.rst](runs/payload_account.rst)), the copy's peak (14.70 lane operations a cycle against 16)
and the sign-off of revision B1. B1's ECO closes timing on A0's final databases and its layer comparison shows
nothing changed at M1 or beneath and nothing in the clusters (run `b1_final`,
[runs/b1_layout.rst](runs/b1_layout.rst)), but B1's whole sign-off runs, the equivalence of its final netlists
and its hand-off views were not run, so A0 is not declared taped out and release 1.0 is not tagged. The lane
cluster's own testbench is an extra bench of the sign-off, so at a release its mutants count by the top-level
testbench alone (25 of 30).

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
peak. `make signoff` rebuilds every level, runs the whole sign-off of the three
levels side by side (the top's starting later) and then the own checks; it
runs outside CI and takes about two hours.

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
