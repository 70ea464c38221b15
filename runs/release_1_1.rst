.. ============================================================================
.. release_1_1.rst : release 1.1, revision C0 signed off beside A0 and B1
.. ============================================================================

===============================================
Release 1.1: revision C0 beside A0 and B1
===============================================

1 Run
=====

Release 1.1 adds revision C0, the 1 GHz grade of B1's function, to the
released A0 and B1. C0 is B1's RTL laid out in full at 1.0 ns at SS in A0's
outline, top pins and supply straps (run ``c0_closure``). This run rebuilt
A0 and B1 with the stage scripts that C0 shares, rebuilt C0 from an empty
folder, signed off C0's three levels and ran C0's own checks. Each job ran
on this machine's 15 cores with the thread counts of the settings (4 for
the lane cluster, 8 for the scratchpad and the top).

2 A0 and B1 rebuilt
===================

The stage scripts that C0 shares with A0 and B1 take C0's settings through
defaults that keep A0's (revision folders, the late threshold swap, the
placement options, the macro clock target, the routed hold floor, hold
repair at the margin, fixed pin tables and the router's options). With
those scripts, ``for s in final views top-final handoff b1-rtl b1-synth
b1-layout b1-handoff; do make $s; done`` redid every stage whose sources had
changed, and ``make release-guard`` found every final DEF, netlist, SPEF
and GDS of both revisions equal to the release list::

    release guard: 4 databases equal release 1.1       (five times: A0's three levels, B1's two)

Release 1.1 lists the same A0 and B1 digests as releases 1.0 and 1.0.1.

The rebuild was made three times as the shared scripts changed: from commit
5d30649 (ended 17:37), and from fb5113d, which took 9aeaede's change of the
top's global route before the top was rebuilt (ended 19:33). Each time every
database was equal, and a last ``make release-guard`` found nothing to
redo. The later commits change no RTL, constraint, stage script or tool file
that A0's or B1's layout reads.

3 C0 rebuilt from an empty folder
=================================

``make C0=build/c0_clean c0-partitions c0-top`` at commit 39cfe58 built
every C0 level from B1's RTL into an empty folder, and all twelve final
databases equalled those of ``build/c0``, from which the digests of release
1.1 were taken. After the top's scan-enable repair (commit 9aeaede) the
same folder was built again at commit 02ec1aa: the partitions from their
ECO, whose script had changed, and the top from its synthesis. Every
database equalled ``build/c0`` and release 1.1::

    release guard: 4 databases equal release 1.1       (three times)

4 Sign-off
==========

Table 1 gives C0's whole sign-off runs, both modes (``func``, ``shift``),
on the databases of release 1.1. Each partition ran once whole with
``--record``, which wrote its figures into ``runs/signoff.csv``, and once
with ``--release``, which accepts no pending item and counts mutants and
coverage by the design's own bench alone. The top's run read the partitions'
whole runs for its levels check.

.. table:: Table 1. Sign-off of C0

   =================  ========  ==============================  ===========================================
   Run                Commit    Verdict                         Notes
   =================  ========  ==============================  ===========================================
   lane_cluster_c0    2731326   SIGNOFF PASS, 27 passed         record written; 23 minutes on 4 jobs
   lane_cluster_c0,   1176596   SIGNOFF PASS, 28 passed         record compared
   ``--release``
   scratchpad_c0      db6c559   SIGNOFF PASS, 27 passed         record written; 90 minutes on 8 jobs
   scratchpad_c0,     19ce244   SIGNOFF PASS, 28 passed         record compared; 118 minutes on 7 jobs
   ``--release``
   wacke_vpu_c0       7428834   SIGNOFF OPEN, 28 passed         goals open (payload); levels passed
   =================  ========  ==============================  ===========================================

Three earlier whole runs of the top were stopped once a check had failed,
each fixed before the next: the crossing check took the chain ends for
asynchronous inputs in ``func`` (they are now a listed crossing), the
electrical check found 35 scan-enable pins at 327.7 ps against 320 ps
(repaired at the top's global route, run ``c0_closure``), and the sdc check
found the chain ends' functional input delays without a port entry (now
given, 530 ps in and 470 ps out). The partitions' databases did not change
after their runs.

Table 2 gives the main figures of the runs.

.. table:: Table 2. Figures of C0's sign-off runs

   ================================  ============  ============  ============
   Figure                            Lane cluster  Scratchpad    Top
   ================================  ============  ============  ============
   Setup slack at SS                 +17.5 ps      +37.0 ps      +52.8 ps
   Hold slack, worst corner          +18.6 ps      +18.4 ps      +18.4 ps
   Static drop, worst rail (limit)   0.80% (1.2)   0.41% (1.2)   1.60% (1.8)
   Power on the workload, TT         35.3 mW       100.8 mW      276.7 mW
   Mutants, all / control            30 / 19       28 / 19       26 / 20
   Lines / branches covered          100 / 100%    100 / 100%    98.6 / 97.6%
   Handled payload at 1.0 ns         -             59.02 Gb/s    59.02 Gb/s
   ================================  ============  ============  ============

5 Own checks
============

Table 3 gives C0's own checks on the release databases.

.. table:: Table 3. C0's own checks

   ==========================  ======================================================  ========
   Check                       Result                                                  Commit
   ==========================  ======================================================  ========
   ``make c0-flat-timing``     func SS setup +28.5 ps, hold +39.2 ps; FF hold +16.5    13b63c5
                               ps; port skew 24.8 ps at SS, 18.6 ps at FF (50 ps);
                               shift passes
   ``make c0-scan-shift``      every chain of the three levels shifts (1, 2 and 8      39cfe58,
                               chains); the top's again on its last build              13b63c5
   ``make c0-four-state``      RTL and netlist runs with no unknown on the outputs;    39cfe58,
                               the netlist run again on the top's last build           13b63c5
   ``make c0-equiv``           each level's final netlist equal to B1's RTL (the top   39cfe58,
                               in two steps, through its synthesized netlist); the     13b63c5
                               top again on its last build
   ``make c0-pins``            top LEF equal to A0's: 1,313 signal and 2 supply pins,  13b63c5
                               outline 248 x 293.49 um
   ``make c0-targets``         SLVT 0% at every level; starting utilization 54.0%      19ce244,
                               and 48.0%; channels 8.23 um; spares 2.00, 2.05 and      7428834
                               1.89% of cell area within 20.4, 27.5 and 28.1 um; drop
                               0.80, 0.41 and 1.60% against 1.2, 1.2 and 1.8%, 2.39%
                               together
   ==========================  ======================================================  ========

After the four flat-timing sessions were written once in ``mk/checks.mk``
(commit 6705e73), ``make flat-timing``, ``b1-flat-timing`` and
``c0-flat-timing`` printed the same ``flat:`` lines as before.

6 Not run or not checked
========================

* ``make signoff-c0`` was not run whole from a clean checkout. Its parts
  were run one by one on this machine's build: C0 from an empty folder
  twice, the five sign-off runs of Table 1, the own checks and the pin check.
* The full CI command was not run in this session. C0's CI steps were tried
  on a clean clone with an empty HOME: the three design steps and the
  scratchpad's and top's early checks passed; the cluster's early check
  failed on its synthesis (the chain ends' setup false paths match no path
  before scan is stitched) and passed on its placement, to which it was
  moved.
* The top's bench took 52 s in all at 1.0 ns, over the 40 s that the
  sign-off command asks for, as in A0 and B1.
* Mutant survivors by the design's own bench, none proved: the scratchpad's
  0 and 28 and control 100, the cluster's control 108, and the top's four
  listed in its report lines.
