.. ============================================================================
.. scheduler_fixes.rst : scheduler, egress and status defects laid out again
.. ============================================================================

==================================================
Scheduler, egress and status defects laid out again
==================================================

1 Defects and cases
===================

Seven defects of the RTL, seen in A0 and B1, and one flow defect of C0 were
mended at their cause in A0's RTL, which B1's patch and C0 carry. Each RTL
defect has a case of the top's testbench, from the defect's input and at the
words of its listing, that failed on the RTL before its mend and passes after
it, on A0 and on B1 (simulator, every case in four states). Table 1 lists
them.

.. table:: Table 1. Defects, mends and cases

   ==============================  ===================================  ==============================  ==========================================
   Defect                          Cause and mend                       Case                            Before the mend (A0 and B1)
   ==============================  ===================================  ==============================  ==========================================
   word after ``vpu.sync``,        a buffer that every pair had left    ``sync_stop``, ``stop_stop``,   even lanes' stores missing; from the fifth
   ``vpu.sus`` or ``vpu.stop``     was read once more and recorded as   ``stop_jalr``, ``sync_sus``     packet on, stores missing; a hang on the
   acted on                        issued; ``go`` and ``fault`` are                                     unexecuted ``jalr``; the taken path of the
                                   now gated by the buffers that a                                      ``vpu.sus`` never ran
                                   running pair follows
   lanes leaving a loop at         a lane faulted whenever the pending  ``loop_exit``, ``second_entry``  lanes 1, 3, 5, 9, 11 and 13 faulted, their
   different iterations            entry was valid; lanes waiting at                                    stores missing (``second_entry`` passes
                                   the entry's word now join its mask                                   before and after)
   pairs of two packets in one     one waiting word per buffer for the  ``regroup_sync``                half of the lanes faulted at their own
   slot at their own barriers      slot; the word is kept per pair and                                  ``vpu.sync``, stores after it missing
                                   the fault taken per packet, a mixed
                                   slot parks
   split pair jumping back into    the running lane found the pending   ``split_return``                lane 0 faulted in every packet
   a buffer in use                 entry taken; a non-dividing jump now
                                   queues behind the entry
   egress gap after a one-row      the next packet was queued only      ``egress_mixed``                28 beats took 30 cycles
   packet                          once the queue was empty; it may now
                                   be queued as the last row is read
   ``STATUS.idle`` 0 with nothing  ``idle`` was registered from         ``status_idle``                 ``STATUS`` read 0x00000000 as packet 6
   resident                        ``resident``; it is now taken from                                   left
                                   it directly
   redirect check on a legal       a pair joining a fragment in its     ``redirect_join``               42 assertion errors
   join                            load-use bubble issues one turn
                                   later (10 cycles); the check allows
                                   exactly that case
   C0's top balanced on A0's       the partition clock script read      none (flow)                     see section 4
   partition views                 ``build/<partition>/``; it now reads
                                   ``VIEWS_<partition>``
   ==============================  ===================================  ==============================  ==========================================

Every bench group of the sign-off lists passed on A0 and B1 after the mends,
with no assertion error and the same figures as before (handled payload 50.39
Gb/s in 4,977 cycles, conversion 71.26 and 71.35 Gb/s). The model's case
generator writes every earlier case unchanged.

2 Cost of the mends
===================

The mends of the scheduler first took the top's synthesized netlist from
30,567 to 33,588 cells on A0, over the 33,000 that sign-off's size check
allows (1.5 times the planned 22,000). Table 2 gives the counts of the top's
synthesis as the mends were cut.

.. table:: Table 2. Top cells at synthesis

   ===========================================  ========  ========
   RTL                                          A0        C0
   ===========================================  ========  ========
   before the mends                             30,567    30,790
   all mends merged                             33,588    33,731
   queue copy and per-packet compare cut        32,774    33,057
   ===========================================  ========  ========

3 Scan reorder
==============

The first B1 patch on the new A0 reported ten changed endpoints where three
were expected. Seven ``pair_earlier`` registers of the status table read, in
A0's final netlist, ``u_issue.pair_info[113]`` where the synthesized netlist
read ``candidate_when[21]``. The clock-tree stage's scan reorder had cut the
last flop of chain 6 from ``scan_out`` at the first repeater behind it, which
repair had shared with the flop's functional readers, and reconnected that
repeater to the new last flop. The reorder now cuts where the path to the port
carries nothing else. Both lane clusters rebuilt to release 1.1's databases
with it, and B1's patch then found the three endpoints of its two changes::

   patch: 10588 endpoints compared, 3 changed
   patch: changed register:u_apb.u_bridge.resp_rdata[1]$_DFFE_PP_
   patch: changed register:u_apb.u_registers.short_first$_DFFE_PP_ (new)
   patch: changed register:u_core.u_status_table.regroup_select$_DFF_P_

4 C0's clock balance
====================

C0's top feeds each partition's clock pin early by the latency that the
partition's timing views give. The script that reads that latency took the
views from ``build/<partition>/``, that is A0's, so release 1.1's C0 top was
balanced on A0's partitions. It now reads ``VIEWS_<partition>``, as the rest of
C0's top does. Table 3 gives the latencies of the views, late at SS and early at
FF, from the clock-tree stage's log of each top of this run.

.. table:: Table 3. Partition latencies that the tops balance to

   ===============  ===================  ===================
   Views            lane cluster (ps)    scratchpad (ps)
   ===============  ===================  ===================
   A0's             168.8 / 92.2         415.2 / 224.3
   C0's             198.2 / 108.6        454.7 / 245.9
   ===============  ===================  ===================

With C0's own views the four cluster pins of C0's top stand 16.9 ps early to
15.9 ps late at SS and 4.8 ps early to 13.3 ps late at FF against the top's
registers.

5 Pins of A0
============

With the scheduler mends the pin placer put A0's band stream pins and the
top's placer-set ports elsewhere than release 1.0 had them: the top's abstract
then differed from C0's, which keeps release 1.0's pins, in 1,831 rectangles
(``make c0-pins``), and the chip would no longer take either part. A0 now places
them from the same pin tables as C0, which are stage inputs. In this run the
A0, B1 and C0 top abstracts are equal in outline, 1,313 signal pins and both
supply pins (scripts/pin_compare.py on the three hand-off LEFs).

6 C0's global route
===================

With the mends the strip holds more issue logic, and C0's top's global route
left six horizontal gcell edges one track over beside the strip's M5 strap
pairs, whose via stacks take 6 of the 21 tracks there, and two after the
stage's repair. The stage now accepts up to eight such edges; the detailed
route closes them with 0 violations. The cause (the via stacks under dense
issue registers) is named, not removed: this is a weakness of C0 that the
README lists. A0's top routes with 0 congested edges after route and repair.

7 Layout
========

Every level of A0, B1 and C0 was built from commit 9642a81 into an empty
build folder (``make final views top-final handoff``, the B1 targets and ``make
c0-build``, with the release guard off). The lane clusters of A0 and C0 came
out equal to release 1.1's, and a second C0 build from an empty folder gave all
twelve of C0's final files again byte for byte. Table 4 gives the flow's final
slack on the final extraction.

.. table:: Table 4. Final slack, flow (ps)

   ===============  ===============  ===============
   Level            setup at SS      hold at FF
   ===============  ===============  ===============
   A0 cluster       +47.3            +22.3
   A0 scratchpad    +49.3            +21.0
   A0 top           +79.8            +19.1
   C0 cluster       +10.9            +20.0
   C0 scratchpad    +13.3            +20.1
   C0 top           +10.9            +20.1
   ===============  ===============  ===============

B1's patch found one changed endpoint in the scratchpad (``ingress_win``) and
three at the top, as its two changes have; it used 11 spare gates in the
scratchpad and 33 gates and a flop at the top, and routed 39 and 89 changed
nets with 0 violations. ``make b1-compare`` found no layer changed in the
clusters and none at M1 or beneath.

C0's top holds 8 SLVT cells of 45,789 (``make c0-targets``), where release
1.1's held none; no partition holds any. All eight are buffers that repair
inserted (seven ``BUFx2`` and one ``BUFx3``, named ``load_slew*``,
``wire*`` and ``rebuffer*``), where the Vt plan takes SLVT only by its late
swap; the flow did not bar SLVT from repair's buffers.

8 Sign-off
==========

The whole sign-off runs of Table 5 ran on these databases with ``--record``,
at most two at a time; each top's run started after its partitions' runs had
passed. Their report lines are under ``runs/excerpts/release_1_2/``.

.. table:: Table 5. Whole sign-off runs

   ===============  ===========================  ========  =============================
   Level            Verdict                      Minutes   Open
   ===============  ===========================  ========  =============================
   lane_cluster     SIGNOFF PASS, 27 passed      13        none
   scratchpad       SIGNOFF PASS, 27 passed      34        none
   wacke_vpu        SIGNOFF OPEN, 28 passed      24        goals: handled payload
   scratchpad_b1    SIGNOFF PASS, 28 passed      40        none
   wacke_vpu_b1     SIGNOFF OPEN, 29 passed      22        goals: handled payload
   lane_cluster_c0  SIGNOFF PASS, 27 passed      10        none
   scratchpad_c0    SIGNOFF PASS, 27 passed      47        none
   wacke_vpu_c0     SIGNOFF OPEN, 28 passed      23        goals: handled payload
   ===============  ===========================  ========  =============================

The own checks passed on the same databases, each target run on its own:
scan shift, the four-state runs of RTL and netlist, flat timing (A0 func SS
setup +50.3 ps, FF hold +19.1 ps, port skew 30.9 and 12.0 ps), the floorplan
check, both reserves (``ingress_win`` +533.1 ps; ``regroup_select`` +659.1 ps
out, +697.1 ps in), B1's timing (+122.7 ps left through ``ingress_win`` after
its cone), B1's layer comparison and own checks, the targets of A0 and C0,
C0's flat timing (SS setup +14.0 ps, FF hold +20.1 ps), scan shift, four-state
runs and equivalence, and the pin comparison of C0's top LEF with A0's (equal).

9 Not run
=========

No whole run with ``--release`` was made on these databases, nor ``make
signoff`` or ``make signoff-c0`` whole from a clean checkout. The CI
command, ``.ci/run`` on a clean clone of commit 03ed0fd with an empty HOME,
ended with ``ci: 21 passed, 0 failed`` in 21 minutes. The mutants that survive at the tops (7, 16 and 21)
were neither proved equivalent nor given a better test.
