.. ============================================================================
.. release_1_0.rst : make signoff of both revisions from a clean checkout, release 1.0
.. ============================================================================

===========================================================================
Sign-off of revisions A0 and B1 from a clean checkout, release 1.0
===========================================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` was started on a clean clone of
commit 7bb0796, with ``build/`` an empty folder, on the machine of 15 cores and
47 GB. This run is ``release_1_0``. It builds both revisions and then runs the
five whole sign-off runs, at most two at once: A0's lane cluster and
scratchpad while B1 is built, B1's scratchpad once A0's cluster has ended,
A0's top once A0's partitions have ended, and B1's top once B1's scratchpad
has ended; then the own checks.

Two commits since run ``release_signoff`` lead to it:

* 74781f3 moves the scratchpad's implementation settings (modes, macro, scan,
  structure, port budgets, time-outs) into ``signoff/scratchpad.impl.toml``,
  which both revisions' configurations include. This is the cause of the B1
  scratchpad's sdc failure in run ``release_signoff``: its configuration held
  A0's named port entries after its ``"*"`` entry, and an entry after ``"*"``
  can only tighten it (the sign-off command's help on timing), so the 0.015 ns
  input minimums were held to 0. A0's configuration had them before ``"*"``.
* 7bb0796 adds three cases to the B1 scratchpad's unit bench (``spad_b1_tb``):
  byte and halfword stores at each position of every bank's word, a byte store
  whose merged write a row write delays at every bank, and the round-robin
  order after idle cycles (the scratchpad's unit description, section 4: the
  pointer moves only on a lane grant).

The build took 16 minutes for A0 and 12 more for B1 (started 02:34, A0's
partition runs from 02:50, B1's build ended 03:02). Every database of both
revisions has the same SHA-256 as in run ``release_signoff`` (the final DEF of
each A0 level and of each B1 level, and B1's GDS, netlists and SPEF were
compared), and the committed top-level picture was written again byte for
byte.

2 Whole runs
============

Table 1 gives the five whole runs. The figures are the sign-off command's own,
at SS for setup and at the worst corner for hold.

.. table:: Table 1. Whole runs of run release_1_0 (commit 7bb0796)

   ==================  ==========================  ==========================================================
   Level               Verdict                     Figures, failed or open
   ==================  ==========================  ==========================================================
   ``lane_cluster``    SIGNOFF PASS, 27 passed     setup +54.3 ps, hold +21.7 ps, drop 0.65 / 0.66%, lines
                                                   and branches 100%, mutants 30 of 30 and 19 of 20, power
                                                   27.3 mW; 30 minutes on 4 jobs
   ``scratchpad``      SIGNOFF PASS, 27 passed     setup +22.0 ps, hold +20.7 ps, drop 0.34 / 0.34%, lines
                                                   100% and branches 98.97%, mutants 26 of 30 and 18 of 20,
                                                   power 85.8 mW; 82 minutes on 8 jobs
   ``wacke_vpu``       SIGNOFF OPEN, 28 passed     open: goals (handled payload 50.39 Gb/s against 100, a row
                                                   of ``signoff/pending``); levels passed on both partitions;
                                                   setup +62.0 ps, hold +15.2 ps, drop 1.23 / 1.24%, lines
                                                   98.6% and branches 97.3%, mutants 26 of 30 and 20 of 20,
                                                   power 223.9 mW with the partitions' runs; 53 minutes on 8
                                                   jobs
   ``scratchpad_b1``   SIGNOFF PASS, 28 passed     sdc 20 of 20; frozen passed (placement, base layers, pins,
                                                   outline and M1, with the 37 changed nets as exceptions);
                                                   setup +21.0 ps, hold +20.7 ps, drop 0.34 / 0.34%, lines
                                                   and branches 100%, mutants 28 of 30 and 19 of 20, power
                                                   85.8 mW, workload 50.39 Gb/s, conversion 71.35 Gb/s;
                                                   91 minutes on 6 jobs
   ``wacke_vpu_b1``    SIGNOFF OPEN, 29 passed     open: goals (the same payload row, 50.39 Gb/s); levels
                                                   passed on A0's cluster and B1's scratchpad; equiv, rtl,
                                                   gatesim (18 runs), frozen (placement, base layers, pins,
                                                   outline and M1), drc, lvs, power and ir passed; setup
                                                   +63.9 ps, hold +15.2 ps, drop 1.23 / 1.24%, lines 98.6%
                                                   and branches 97.3%, mutants 26 of 30 and 20 of 20, power
                                                   223.9 mW with the partitions' runs, conversion 71.35
                                                   Gb/s; 54 minutes on 8 jobs
   ==================  ==========================  ==========================================================

The A0 top's check of the levels read both A0 partitions' reports of this
run, and the B1 top's read A0's cluster and B1's scratchpad::

    wacke_vpu:    lane_cluster: pass .../signoff/lane_cluster/report.json says PASS
                  scratchpad: pass .../signoff/scratchpad/report.json says PASS
    wacke_vpu_b1: lane_cluster: pass .../signoff/lane_cluster/report.json says PASS
                  scratchpad: pass build/signoff/scratchpad_b1/report.json says PASS

The B1 scratchpad's mutants are the same draw as in run ``release_signoff``
(the B1 RTL has not changed); the new cases catch three of its five survivors
there (15, the round-robin pointer moving without a grant; 16, a bit of the
held merged word; 29, the held-word flag's reset), which were first tried on
that run's mutated netlist by hand. Two survive::

    survivor 0 (all): spad_request_queue.sv:77: bit 0 of a constant inverted in 'end else if (request_rmw) begin',
        in the logic of g_queue[0].u_queue.incoming
    survivor 28 (all): spad_ingress.sv:123: u_ingress.count_popped[2] stuck at 0

By reading the RTL (no proof), survivor 28 changes the count only where the
skid buffer would hold a fifth beat or pop while empty, which its registered
ready and its pop conditions exclude. Survivor 0 lies in the request encoding
at the halfword-store branch; the new case stores halfwords at both halves of
every bank's word from lane 0 and does not catch it, and which field of the
entry it reaches was not traced. The command proved neither equivalent within
its time, so both count as survivors. The control draw leaves survivor 100 (a
queue's entry gate enable with ``req_valid`` stuck at 1).

The report lines of the five runs are in ``runs/excerpts/release_1_0/``
(``lane_cluster_signoff.txt``, ``scratchpad_signoff.txt``,
``wacke_vpu_signoff.txt``, ``scratchpad_b1_signoff.txt`` and
``wacke_vpu_b1_signoff.txt``); those of run ``release_signoff`` moved to
``runs/excerpts/release_signoff/``.

3 Own checks
============

``make signoff`` then ran the own checks in the same clone at commit 7bb0796,
on the databases it had built, and ended with ``signoff: 10 passed, 0
failed`` (``whole-all``, the five whole runs, counts as one step, since no
run failed; the other nine are the own checks). Every figure equals run
``release_signoff``'s:

.. table:: Table 2. Own checks of make signoff, run release_1_0

   ==============================  ==========================================================
   Check                           Result
   ==============================  ==========================================================
   ``make scan-shift``             pass at every level
   ``make four-state``             pass, A0 RTL and final netlist
   ``make flat-timing``            pass; func SS setup +17.5 ps, FF hold +16.7 ps; port skew
                                   39.7 ps at SS and 22.3 ps at FF against 58.8 ps; shift mode
                                   passes
   ``make targets``                pass at every level; SLVT 0%; spares 2.15%, 2.04% and 1.81%
                                   and at most 20.4, 27.5 and 28.1 um from a set; starting
                                   utilization 53.5% and 47.9%; channels at most 8.23 um;
                                   aspect 1.18; drop 1.879 / 1.900% for a cluster's cell with
                                   the top's
   ``make reserve``                pass; ``ingress_win`` +516.4 ps against 480 ps over 1,571
                                   endpoints; ``regroup_select`` +640.6 ps out, +743.4 ps in
   ``make b1-timing``              B1 scratchpad func setup +13.4 ps at SS, hold +20.0 ps at
                                   FF, +91.4 ps through ``ingress_win`` (425.0 ps of the
                                   reserve used); B1 top +20.1 / +16.4 ps, +674.1 ps left into
                                   ``regroup_select``
   ``make b1-compare``             pass; nothing differs on M1 or beneath in the scratchpad or
                                   the merged top; the clusters equal on all 41 layers
   ==============================  ==========================================================

The whole make run took 3 hours 35 minutes (02:34 to 06:09).

B1's own checks (``make b1-own``, added in commit 2144964: the same scripts as
A0's on B1's scratchpad and top and A0's clusters) were run by hand from a
checkout at commit d3b1bd9, whose make include for them is that of 2144964, on
this run's databases: the simulations while the B1 scratchpad's run went on,
flat timing after A0's top had ended. The four-state run of the B1 RTL read
that checkout's own B1 RTL copy, made by the same patch from the same sources.
``make signoff`` runs them from commit aaf36b1 on. All passed:

.. table:: Table 3. B1's own checks on the databases of run release_1_0

   ==============================  ==========================================================
   Check                           Result
   ==============================  ==========================================================
   ``make b1-flat-timing``         pass; func SS setup +17.4 ps, FF hold +16.7 ps; across the
                                   partitions +20.7 ps setup at SS and +23.3 ps hold at FF
                                   over 17,771 paths; port skew 41.6 ps at SS and 23.2 ps at
                                   FF against 58.8 ps; shift mode passes
   ``make b1-scan-shift``          pass; the B1 scratchpad's two chains of 7,273 flops, and
                                   the top's eight (1,421 x4, 7,273 x2, 6,611 and 93 flops),
                                   every compared bit matched
   ``make b1-four-state``          pass, B1 RTL and B1 final netlist: 5 outputs, 756 samples,
                                   none unknown
   ==============================  ==========================================================

The B1 scan check failed, as it must, on a copy of the B1 scratchpad's netlist
with one clock gate's test enable tied low (``scripts/scan_shift_fault.py
--fault gate``): chain 1 matched 0 of 96 bits. The flat timing and four-state
scripts are A0's, with their trials in ``runs/own_checks.rst``.

4 Other checks of this session
==============================

* ``signoff run signoff/scratchpad_b1.toml --only sdc`` on run
  ``release_signoff``'s B1 databases, with the configuration of commit
  74781f3, passed 20 of 20 items in 4,727 seconds: the port order was the
  whole cause of that run's sdc failure.
* The B1 patch script's spare step now stops unless the spare flop's one
  output is QN with the inverted state (commit d3b1bd9). On this run's A0
  databases it wrote both levels' spare tables and edits byte for byte as
  before, and a copy of the slow library whose spare flop gives Q stopped it::

      patch: FAIL spare flop SDFHx1_ASAP7_75t_R must have QN, the inverted state, as its only output;
      the libraries give outputs ['QN'] with functions {'Q': 'IQ'}, ...

  The B1 layout of this run was built before that commit; the commit changes
  no output of the script on these inputs.
* A trial of A0's scratchpad mutants with the B1 unit bench: A0's
  configuration of commit 7bb0796 with one extra bench appended (top
  ``spad_b1_tb``, file ``tb/b1/spad_b1_tb.sv``, plusargs ``+levels=all``, no
  define, so the bench holds A0 to A0's order), run with ``--only mutants``
  on 6 jobs beside the CI trial. It caught 29 of 30 and 19 of 20 (A0's whole
  run: 26 and 18); survivors 0 (the request encoding's constant) and 100
  (control). The trial configuration was not committed, and A0's
  configuration stays as signed off.

5 Not run or not checked
========================

* The release bars (``signoff run --release``) were not run. The payload goal
  is open, and extra benches do not count there: the lane cluster's mutants
  by the top-level bench alone are 25 of 30, and the B1 scratchpad's were 25 of
  30 in run ``release_signoff`` (the new cases stand in the unit bench).
* The figures of the B1 own checks come from commit 2144964, run by hand; the
  own checks that ``make signoff`` ran at commit 7bb0796 are A0's and B1's
  timing and layer comparison.
