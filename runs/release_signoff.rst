.. ============================================================================
.. release_signoff.rst : make signoff of both revisions from a clean checkout
.. ============================================================================

========================================================
Sign-off of revisions A0 and B1 from a clean checkout
========================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` was started on a clean clone of
commit 3e8e9e5, with ``build/`` an empty folder on a machine of 15 cores and
47 GB. From that commit on, ``make signoff`` builds both revisions and runs
five whole sign-off runs: A0's lane cluster and scratchpad while B1 is built,
B1's scratchpad once A0's cluster has ended, A0's top once A0's partitions
have ended, and B1's top once B1's scratchpad has ended; then the own checks.
This run is ``release_signoff``.

The build took 16 minutes for A0 (every level to GDS, the partitions' views
and the hand-off views) and 18 more for B1 (the RTL patch, synthesis, the ECO
of the scratchpad and the top, the B1 scratchpad's views, GDS and B1 hand-off
views). The A0 stage figures repeat those of run ``final_signoff``: the top's
routed DEF and final DEF have the same SHA-256 as that run's (commit 4468361),
and the top's flow slack is +22.3 ps at SS and +16.4 ps hold at FF.

2 Revision A0
=============

Table 1 gives the three whole runs of A0, on the databases of commit 3e8e9e5.
The figures are the sign-off command's own, at SS for setup and at the worst
corner for hold.

.. table:: Table 1. Whole runs of A0 (commit 3e8e9e5)

   ================  ==========================  ==========================================================
   Level             Verdict                     Figures, failed or open
   ================  ==========================  ==========================================================
   ``lane_cluster``  SIGNOFF PASS, 27 passed     setup +54.3 ps, hold +21.7 ps, drop 0.65 / 0.66%, lines
                                                 and branches 100%, mutants 30 of 30 and 19 of 20, power
                                                 27.3 mW; 30 minutes on 4 jobs
   ``scratchpad``    SIGNOFF PASS, 27 passed     setup +22.0 ps, hold +20.7 ps, drop 0.34 / 0.34%, lines
                                                 100% and branches 98.97%, mutants 26 of 30 and 18 of 20,
                                                 power 85.8 mW; 84 minutes on 8 jobs
   ``wacke_vpu``     SIGNOFF OPEN, 28 passed     open: goals (handled payload 50.39 Gb/s against 100, a row
                                                 of ``signoff/pending``); levels passed on both partitions;
                                                 setup +62.0 ps, hold +15.2 ps, drop 1.23 / 1.24%, lines
                                                 98.6% and branches 97.3%, mutants 26 of 30 and 20 of 20,
                                                 power 223.9 mW with the partitions' runs; 73 minutes on 8
                                                 jobs
   ================  ==========================  ==========================================================

The top's check of the levels read both partitions' reports of this run::

    lane_cluster: pass .../signoff/lane_cluster/report.json says PASS
    scratchpad: pass .../signoff/scratchpad/report.json says PASS

This closes the row ``signoff_reruns`` of run ``final_signoff``. The report
lines are in ``runs/excerpts/release_signoff/`` (``lane_cluster_signoff.txt``,
``scratchpad_signoff.txt``, ``wacke_vpu_signoff.txt``).

3 Own checks
============

``make scan-shift four-state four-state-netlist flat-timing targets
reserve-scratchpad reserve-wacke_vpu`` ran in the same clone on A0's final
databases after A0's whole runs had ended (commit d9ba23a, whose changes touch
only B1's patch script and a make record; no A0 database was rebuilt). All
passed. Table 2 gives the results.

.. table:: Table 2. Own checks on A0's final databases

   ==============================  ==========================================================
   Check                           Result
   ==============================  ==========================================================
   ``make scan-shift``             pass; chains of 1,421 (x4), 7,273, 7,273, 6,611 and 93 flops,
                                   every bit matched
   ``make four-state``             pass, RTL and final netlist: 5 outputs, 756 samples, none
                                   unknown
   ``make flat-timing``            pass; func SS setup +17.5 ps, FF hold +16.7 ps; across the
                                   partitions +20.3 / +23.2 ps over 17,771 paths; port skew
                                   39.7 ps at SS and 22.3 ps at FF against 58.8 ps; shift mode
                                   passes
   ``make reserve``                pass; ``ingress_win`` +516.4 ps against 480 ps over 1,571
                                   endpoints; ``regroup_select`` +640.6 ps out, +743.4 ps in
   ``make targets``                pass at every level; SLVT 0%; spares 2.15%, 2.04% and 1.81%
                                   and at most 20.4, 27.5 and 28.1 um from a set; starting
                                   utilization 53.5% and 47.9%; channels at most 8.23 um;
                                   aspect 1.18; drop 0.65 / 0.66%, 0.34 / 0.34% and 1.23 /
                                   1.24%, and 1.88 / 1.90% for a cluster's cell with the top's
   ==============================  ==========================================================

4 Revision B1, first runs
=========================

Both B1 runs of ``make signoff`` failed, each on a fault of the project's B1
files, not of the B1 RTL or the sign-off command.

The B1 scratchpad (``scratchpad_b1``, 6 jobs) passed every check up to its
mutants and failed them: 25 of 30 against 26. One survivor was B1's own
change::

    survivor 8 (all): .../b1/rtl/scratchpad/scratchpad.sv:195: lane_waiting stuck at 0 in
    'skid_low & lane_waiting', in the logic of ingress_win

Run ``b1_rtl`` had found the same survivor and answered it with the unit
bench ``spad_b1_tb`` as an extra bench of the B1 scratchpad's configuration,
but the configuration committed with the B1 layout (acb9c67) was written
without it. Commit 8545b6c adds it. The run was stopped after its mutants had
failed, and its lines are kept in ``runs/excerpts/release_signoff/scratchpad_b1_signoff_first.txt``.

The B1 top (``wacke_vpu_b1``, 8 jobs) failed three checks. Every gate-level
run of the final netlist failed at the bench's first check of the control
register::

    fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL workload: CTRL after
    writing every bit but dispatch_enable reads 00000000, expected 00000002

and equivalence and rtl failed on two registers::

    fail registers: 2 of 6694 registers' next states differ from the synthesised netlist:
    u_apb.u_bridge.resp_rdata[1], u_core.u_status_table.regroup_select
    note: 1 registers of the synthesised netlist have no partner: u_apb.u_registers.short_first
    note: 1 registers of the final netlist have no partner: spare_37_1

Two faults of the patch script (``flow/b1/patch.py``) caused this:

* The new control bit goes on a spare scan flop, which has only an inverting
  output, but the cone read that output as the bit itself. The bit then
  toggled on every cycle without a write, and the regroup select read it
  inverted. Commit 7e52da9 gives a new register's state port the inverted
  state.
* The script finds the endpoints whose function B1 changes by random
  patterns. The APB read of the control bit (``resp_rdata[1]``) sees the new
  register only under the full address decode, which the patterns missed, so
  the read was left as A0's, which returns 0 in bit 1. Commit 8ed4e97 counts
  every endpoint that a new register reaches through logic as changed.

The patched top now maps 33 gates and the flop onto spares (against 7 gates
and the flop), with 85 nets changed and routed on M2 and above with every
other net held (0 router markers). The B1 top's run was stopped after these
failures; its other checks up to then had passed (lock, size, structure,
design, parasitics, electrical, slack, placement, corners, grid, crossings,
frozen, coverage, bench, routing, macros, clocks, exceptions, constrained,
sdc, lvs, mutants). Its lines are in
``runs/excerpts/release_signoff/wacke_vpu_b1_signoff_first.txt``. A run of ``--only
equiv,frozen`` on the patched top passed both (frozen with 78 M1 exceptions,
the changed nets whose V1 vias moved).

The B1 scratchpad's second run was started while A0's top and B1's first
top ran, and the machine's memory ran out 13 minutes into it: the kernel killed it
(three whole runs at once took the 47 GB; that third run had been started by
hand, while ``make signoff`` runs at most two at once).

Another fault was found while the B1 top was rebuilt: the make record of the
top's detailed route was written by two rules with different sources, so each
start of make marked the top's routing out of date and redid it, with the
same result, whenever a later target needed it. In this run the top's
detailed route, ECO and finishing stages were redone once, during the B1
build, before any A0 run started; their DEF has the same SHA-256 as before.
A debugging make run redid the top's detailed route once more after A0's
top run had ended; its DEF was again the same, and the files' dates were set
back so that nothing after it was redone.
Commit d9ba23a keeps the record to the top's own rule.

5 Revision B1, second runs
==========================

The B1 scratchpad's third run (10 jobs, configuration of commit 8545b6c, 81
minutes) passed
its mutants with the extra bench (26 of 30; 25 of 30 by the top-level bench
alone, which is what binds at a release) and every other check but sdc::

    fail input_delay/func: pkt_release, req_bits[0], req_bits[100] and 975 more: [0.015, 0.55] ns
    against the mean clock arrival at SS (min at most 0, max at least 0.55)

The partitions' constraints carry minimum input delays of 15 ps on the inputs
launched by another level since commit 05f4f69, and A0's scratchpad
configuration names them in port entries of its own; the B1 configuration had
been written before that and lacked them, and also A0's doubled time-outs.
Commit 3a19853 gives it both. Its lines are in
``runs/excerpts/release_signoff/scratchpad_b1_signoff_third.txt``.

The fourth run of the B1 scratchpad (8 jobs) and the second run of the B1 top
(7 jobs, on the top patched at commit 8ed4e97) were started together at
commit 3a19853, so that both would end within the session. The top's check of
the levels takes the partitions' reports as they stand when its run starts,
and the B1 scratchpad's folder was then empty, so that item could not pass in
this run of the top. It was to be run again alone (``--only levels``) once the
B1 scratchpad's run had passed, which it did not. Table 3 gives the verdicts.

.. table:: Table 3. Last runs of B1 (commit 3a19853)

   ==================  ==========================  ==========================================================
   Level               Verdict                     Figures, failed or open
   ==================  ==========================  ==========================================================
   ``scratchpad_b1``   SIGNOFF FAIL, 26 passed     mutants 25 of 30 (below); sdc failed on the same 0.015 ns
                                                 input minimums as the third run, although the configuration
                                                 now names them as A0's does (cause not found); setup +21.0 ps,
                                                 hold +20.7 ps, drop 0.34 / 0.34%, coverage 100.0 / 98.97%, power 85.8 mW
   ``wacke_vpu_b1``    SIGNOFF FAIL, 26 passed     power, ir and levels could not run: each needs the B1
                                                 scratchpad's report, and its folder was empty at the top's
                                                 start; goals open (payload 50.39 Gb/s, the pending row);
                                                 every other check passed: equiv, rtl, gatesim (18 runs),
                                                 frozen (placement, base layers, pins, outline, M1), drc,
                                                 lvs, slack, sdc; setup +63.9 ps, hold +15.2 ps, lines
                                                 98.6% and branches 97.3%, mutants 26 of 30 and 20 of 20
   ==================  ==========================  ==========================================================

The B1 scratchpad's fourth run drew other mutants than its third (numbers 28
and 29 differ; the configuration had changed between them, and the cause of
the new draw was not looked into). This draw left five survivors against the
four that the bar allows::

    survivor 0 (all): ../../s4_build/b1/rtl/scratchpad/spad_request_queue.sv:77: bit 0 of a constant inverted in 'end else if (request_rmw) begin', in the logic of g_queue[0].u_queue.incoming (Yosys's
    survivor 15 (all): ../../s4_build/b1/rtl/scratchpad/spad_bank.sv:49: g_bank[0].u_bank.lane_any stuck at 1 in 'lane_allowed & lane_any', in the logic of g_bank[0].u_bank.u_arbiter.advance
    survivor 16 (all): ../../s4_build/b1/rtl/scratchpad/spad_bank.sv:115: bit 5 of the value after 'rmw_held <= rmw_word;' stuck at 0, in the logic of g_bank[2].u_bank.rmw_held (Yosys's $mux, pin Y, b
    survivor 28 (all): ../../s4_build/b1/rtl/scratchpad/spad_ingress.sv:123: u_ingress.count_popped[2] stuck at 0 (Yosys's $sub, pin Y, bit 2 of 3)
    survivor 29 (all): ../../s4_build/b1/rtl/scratchpad/spad_bank.sv:93: rst inverted as the condition of 'if (rst) begin', in the logic of g_bank[3].u_bank.rmw_captured

None of them lies in B1's change; they are A0's logic (a queue's constant, an
arbiter's advance, a held read-modify-write bit, an ingress count bit and a
bank's capture after reset). A better test for one of them and the cause of the sdc failure are the next
steps, then the B1 scratchpad's whole run and after it the B1 top's. None of these
was started: the session's time was up.

Both B1 runs prove the final netlist equal to the B1 RTL (``rtl``) and to the
B1 netlist resynthesized from it (``equiv``), and hold the layout to A0's final
database with the frozen check (placement, base layers, pins, outline and M1,
with the changed nets' V1 vias as the listed exceptions).


6 B1 layout and timing
======================

The B1 layout of run ``release_signoff`` patches A0's final databases of this
run. The scratchpad's ECO was built by ``make signoff`` at commit 3e8e9e5; the
top's was built again at commit 8ed4e97 with the two fixes of section 4. The
scratchpad has no new register, so neither fix changes its patch: the cone
step of commit 8ed4e97, run again on the same netlists, wrote the same cone and boundary files, byte for byte.

.. table:: Table 4. B1 patch and timing, flow's extraction (``make b1-layout b1-timing``)

   ======================  =====================================  =====================================
   Figure                  ``scratchpad``                         ``wacke_vpu``
   ======================  =====================================  =====================================
   Changed endpoints       ``ingress_win`` (anchor net)           ``short_first`` (new), ``regroup_select``,
                                                                  ``resp_rdata[1]``
   Spares used             11 gates (LVT NAND4 groups and RVT)    33 gates and 1 scan flop (RVT)
   Nets changed            37, routed on M2 and above, 0 markers  85, routed on M2 and above, 0 markers
   Setup, SS, func         +13.4 ps                               +20.1 ps
   Hold, FF, func          +20.0 ps                               +16.4 ps
   Shift mode              setup +4,658.5 ps, hold +20.0 ps       setup +4,452.2 ps, hold +16.4 ps
   New paths, SS           +91.4 ps through ``ingress_win``       +101.4 ps into ``resp_rdata[1]``;
                           (425.0 of the 516.4 ps reserve used)   +674.1 ps left into ``regroup_select``
   New paths, FF hold      +49.9 ps                               +39.2 ps
   ======================  =====================================  =====================================

The mapping of each new gate to its spare is in ``flow/b1/scratchpad_spares.tsv``
and ``flow/b1/wacke_vpu_spares.tsv`` (written by ``make b1-tables`` from this
build).

``make b1-compare`` (``scripts/layer_compare.py``) compared A0's and B1's
GDS of this run. The table is ``runs/b1_layer_compare_table.rst``::

    layer_compare: lane_cluster PASS, 41 layers, 0 differ (none), rule all
    layer_compare: scratchpad PASS, 37 layers, 10 differ (M2:351 V1:542 V2:626 M3:491 V3:365 M4:337 V4:315 M5:304 V5:302 M6:146), rule base
    layer_compare: wacke_vpu PASS, 41 layers, 12 differ (M2:663 V1:848 V2:1061 M3:818 V3:624 M4:571 V4:536 M5:460 V5:393 M6:204 V6:26 M7:13), rule base

No shape differs on M1 or any layer beneath it in the scratchpad or the merged
top, and the clusters placed in the merged tops are equal on every layer.

``make b1-handoff`` wrote no Liberty view in ``make signoff``: the corners'
list that it read was set in a make include read after its own. Commit
105d477 takes the Makefile's list; the three views were
then written. They give B1's insertion delay (``doc/integration.rst``,
section 3).


7 Not run or not checked
========================

* The release bars (``signoff run --release``) were not run. Extra benches do
  not count there, so the lane cluster's mutants (25 of 30 by the top-level
  bench) and the B1 scratchpad's (25 of 30) would fail them, and the payload
  goal is open.
* B1 has no flat timing (``make flat-timing`` reads A0's databases), no
  scan-shift and no four-state run of its netlists. Its levels are timed alone
  by ``make b1-timing`` and by the sign-off runs.
* The B1 scratchpad's database and GDS were built by ``make signoff`` at commit
  3e8e9e5 with the patch script before the fixes of commits 7e52da9 and
  8ed4e97; the cone step of the fixed script gives the same files (section 6),
  but the later layout steps were not run again.
* The B1 top's whole run did not see a passing B1 scratchpad run at its start
  (section 5).
* ``runs/signoff.csv``: the clone's copy, which ``--record`` writes, lost A0's
  rows when the clone was reset to a rewritten commit while the B1 runs went on
  (only a commit message and the files of one commit changed). The three A0
  runs' figures equal the committed rows but for the top's power, which now
  counts the partitions' own runs (the check of the levels passed): 223.908 mW
  against 138.148 mW. That value was set from the top's ``report.json`` of this
  run. The B1 rows are the B1 runs' own.
* B1's last runs went in the clone at a commit that also held this run's
  first records by mistake; it was split afterwards into commit 3a19853 (the
  configuration, equal to the clone's) and three commits of records. The
  clone's inputs of those runs are the files of commit 3a19853.
* The own checks ran in the same clone as the whole runs, after A0's runs had
  ended, at commit d9ba23a; the make record fix of that commit changes no A0
  database.
