.. ============================================================================
.. final_signoff.rst : make signoff of revision A0 from a clean checkout
.. ============================================================================

====================================
Revision A0 sign-off, clean checkout
====================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` was started on a clean clone of
commit 72b5389, with ``build/`` an empty folder. It rebuilt every level and
stopped at the top's global route, which left 3 gcell edges a track over
(two on M4 and one on M2, in the strip's lowest rows above the north-east
cluster's operation pins)::

    checks: 3 congested gcell edges after global route, 0 allowed

Commit 4468361 lowered the top's route adjustment from 0.25 to 0.2, with which
the same clock-tree database routed with none (runs ``final_signoff`` and
``top_channels``). The same clone was brought to 4468361 and ``make signoff``
run again. It redid the top's stages from the floorplan only, since no
partition input had changed (a stage is redone by the content of its
sources), and then ran the three whole sign-off runs side by side and the
project's own checks. This run is ``final_signoff``.

2 Results
=========

Table 1 gives each level's verdict. The figures are the sign-off command's
own, at SS for setup and at the worst corner for hold.

.. table:: Table 1. Whole runs of run ``final_signoff`` (commit 4468361)

   ================  =======================  ==========================================================
   Level             Verdict                  Failed or open
   ================  =======================  ==========================================================
   ``lane_cluster``  SIGNOFF PASS, 27 passed  none; setup +54.3 ps, hold +21.7 ps, drop 0.65 / 0.66%,
                                              lines and branches 100%, mutants 30 of 30 and 19 of 20
   ``scratchpad``    SIGNOFF FAIL, 23 passed  clocks, sdc, constrained and exceptions: the timing audit
                                              at SS had not finished after 60 minutes
   ``wacke_vpu``     stopped after gatesim    gatesim: the egress reader's buffer check fired before
                                              reset in the gate-level runs from random states
   ================  =======================  ==========================================================

The scratchpad's run passed every other check: setup +22.0 ps at SS, hold
+20.7 ps, drop 0.34 / 0.34%, lines 100% and branches 98.96%, mutants 26 of 30
and 18 of 20, DRC and LVS. Its timing audit walks the 2,984 ports one at a
time; it reached ``s_axis_tdata[472]`` in the functional mode after 60 minutes,
with the top's run, a trial of revision B1, a CI trial and the own checks on
the machine. Commit 8a3170e doubled the scratchpad's time-outs
(``patience = 2``). Its report lines are in
``runs/excerpts/final_signoff/scratchpad_signoff_first.txt``.

The top's run passed lock, size, structure, design, equivalence, placement,
crossings, grid, LVS, rtl, routing, bench, power, parasitics, electrical,
slack, corners, coverage, ir (1.23% on VDD, 1.24% on VSS), macros,
exceptions, clocks, constrained and sdc, and failed gatesim in all 14 runs::

    fail final/test=workload: fails from seed1: %Error: spad_egress.sv:232: Assertion failed in
    vpu_tb.dut.u_u_scratchpad.u_egress: egress row arrived with the output buffer full

The check of the egress reader's new third place was the only assertion that
did not wait for the first reset. At the top the scratchpad runs as its RTL
inside the top's netlist, from random states, and the check fired at 1 ns,
before reset. Commit ec9568f made it wait for the first reset, as the others
do; synthesis does not read it, so the netlists and layouts stand. The top's
run was stopped after gatesim, and the scratchpad's and the top's whole runs
were started again on the same databases at commit 603e1a5 (section 5). Its
report lines are in ``runs/excerpts/final_signoff/wacke_vpu_signoff_first.txt``.

3 Own checks
============

The own checks ran on the same databases (``make scan-shift four-state
four-state-netlist flat-timing reserve-scratchpad reserve-wacke_vpu`` and
``make targets``). Table 2 gives their results.

.. table:: Table 2. Own checks on the final databases (commit 4468361)

   ==============================  ==========================================================
   Check                           Result
   ==============================  ==========================================================
   ``make scan-shift``             pass; chains of 1,421 (x4), 7,273, 7,273, 6,611 and 93 flops
   ``make four-state``             pass, RTL and final netlist
   ``make flat-timing``            pass; func SS setup +17.5 ps, FF hold +16.7 ps; across the
                                   partitions +20.3 / +23.2 ps; port skew 39.7 ps at SS and
                                   22.3 ps at FF against 58.8 ps; shift mode passes
   ``make reserve``                pass; ``ingress_win`` +516.4 ps against 480 ps over 1,571
                                   endpoints; ``regroup_select`` +640.6 ps out, +743.4 ps in
   ``make targets``                pass at every level but the drop split of the scratchpad and
                                   the top, which reads their whole runs; SLVT 0%; spares
                                   2.15%, 2.04% and 1.81% and at most 20.4, 27.5 and 28.1 um
                                   from a set; starting utilization 53.5% and 47.9%; channels
                                   at most 8.23 um; aspect 1.18
   ==============================  ==========================================================


5 Second runs of the scratchpad and the top
===========================================

The second runs, the scratchpad's on eight jobs and the top's on six jobs a
quarter of an hour later, ran on the databases of section 1 with the RTL and
configurations of commit 603e1a5. Table 3 gives their verdicts.

.. table:: Table 3. Second runs (commit 603e1a5)

   ==============  =======================  ======================================================
   Level           Verdict                  Figures, failed or open
   ==============  =======================  ======================================================
   ``scratchpad``  SIGNOFF PASS, 27 passed  setup +22.0 ps, hold +20.7 ps, drop 0.34 / 0.34%,
                                            lines 100% and branches 98.97%, mutants 26 of 30 and
                                            18 of 20, power 85.8 mW
   ``wacke_vpu``   SIGNOFF FAIL, 27 passed  setup +62.0 ps, hold +15.2 ps, drop 1.23 / 1.24%,
                                            lines 98.6% and branches 97.3%, mutants 26 of 30 and
                                            20 of 20, power 138.1 mW; levels failed, goals open
   ==============  =======================  ======================================================

The top's check of the levels failed on both partitions::

    fail lane_cluster: .../lane_cluster/report.json says PASS, but changed since: rtl/scratchpad/spad_egress.sv
    fail scratchpad: no run of its own has judged this GDS; see 'signoff help levels'

The lane cluster's bench is the top-level testbench, which reads the
scratchpad's RTL, so its run of commit 4468361 no longer counts once the
egress check changed. The scratchpad's item failed because the top took the
partitions' reports as they stood when its run started, while the
scratchpad's second run was under way: a run of ``--only levels`` after the
scratchpad's run had ended passed the scratchpad and failed only the lane
cluster. The top's run was also held stopped for 16 minutes, while its DRC
and mutant jobs went on, in the belief that the check read the reports at its
end; that did not change its outcome. ``make signoff`` now runs the top's
whole run only once both partitions' runs have ended. The goal on the
handled payload stays open, with its row in ``signoff/pending``.

What remains for SIGNOFF PASS at every level is the lane cluster's whole run
on the RTL of commit ec9568f and then the top's whole run, on the same
databases.

6 Not run or not checked
========================

The own checks ran beside the whole runs, not after them, in the same clone.
The hold buffers of the final databases were not counted again (the trials of
``runs/hold_buffers.rst`` give them). Revision B1's whole runs were not
started.
