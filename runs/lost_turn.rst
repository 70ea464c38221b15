.. ============================================================================
.. lost_turn.rst : a lost fall-through turn at a loop's exit, laid out again
.. ============================================================================

===================================================
A lost fall-through turn at a loop's exit, laid out
===================================================

1 Defect and case
=================

Lanes that leave a loop by its branch's fall-through path wait in their pair's
pending entry at the buffer's sequential word: the branch's next word when the
slot's fall-through turn did not issue it, and the word after it when it did.
When the two lanes of a pair left one branch at different iterations and only
one of their two fall-through turns issued, the later lane wanted the other of
the two words, was taken for a second divergence and stopped with a fault. An
APB read of the buffer takes such a turn (specification, section 3.4), so a
legal handler lost threads and their stores depending on when the buffer was
read. Seen in A0 and B1; C0 carries B1's RTL.

The mend (commits 4714191 and 2cb5986) keeps a one-past flag with each pending
entry, and with a jump queued behind it, and queues a fall-through lane set
behind its pair's entry when the entry holds the other of the two words of the
same branch: the flags differ, and the entry's word is the lane set's word
plus one (entry's flag set) or minus one (lane set's flag set), in the same
buffer. Each lane then executes the next word once. Any other divergence to
another word still faults. The specification (section 3.2) and the scheduler's
unit description (section 4.4) state the rule.

The case ``lost_turn`` of the top-level testbench runs the handler and packets
of the defect's report: 24 packets of 129 to 2,048 bytes, each run alone, with
entry 0:48, a loop of (lane & 15) + 1 iterations whose branch falls through to
an ALU operation, while the APB master reads words 0:48 to 0:63 back to back
and checks each word read. Table 1 gives its outcome (simulator).

.. table:: Table 1. Case lost_turn before and after the mend

   ======================  ======================================================  ==============
   RTL                     before the mend                                         after
   ======================  ======================================================  ==============
   A0                      fails: packet 3, lane 11 keeps its loaded word          passes
   B1                      fails the same way                                      passes
   A0, reads started       fails at each of 24 offsets of 0 to 23 cycles           passes at each
   0 to 23 cycles late
   ======================  ======================================================  ==============

In a probe of the scheduler on the passing runs both orders of the lost turn
were queued: an entry at the next word behind which the word after it waited,
and the reverse. Every other bench group passed after the mend with the same
figures (handled payload 50.39 Gb/s in 4,977 cycles). The test of the mend was
compared with the equality of the two lane sets' branch words over every pair
of eight-bit words and both orders of the flags: no difference.

2 Cost of the mend
==================

The first form of the mend (a second word per buffer held for the decision's
second cycle, and a flag for a queued jump in each context) took the top's
synthesized netlist to 33,189 logic cells by sign-off's size check, over the
33,000 allowed (1.5 times the planned 22,000). The second form keeps the queued
jump's flag beside its word in the slot ring, tests the entry's word against
the fall word itself by the run of low differing bits, and shares one select
between the queued word, the joined word and the written flag. Table 2 gives
the top's synthesis (the project's count of cells, buffers and ties aside).

.. table:: Table 2. Top cells at synthesis

   ===========================================  ========  ========
   RTL                                          A0        C0
   ===========================================  ========  ========
   release 1.2                                  32,320    (32,383 by sign-off)
   first form of the mend                       33,198    not built
   second form                                  32,872    32,910
   ===========================================  ========  ========

3 The top's global route
========================

With the mend the top's global route left three gcell edges a track or two
over in the strip's lowest rows above the north-east cluster's operation pins
(x 141 to 146 um, y 243 to 247 um), on issue-operation wires to both northern
clusters. From the same clock-tree database a route adjustment of 0.15 left
four such edges and 200 router rounds three. A partial blockage at half density
over the rows of the lowest 4.32 um above each northern cluster's operation pin
field, during global placement only, left none after the route and none after
repair (30% density also left none, with less setup slack after repair: +32.4
against +86.2 ps in the trial). The top's floorplan now holds it (commit
bd0b80e). C0's floorplan adds its own to A0's, so C0 takes this blockage too,
beside its own higher one over the same rows; the message of commit bd0b80e
says that C0 keeps its own floorplan, which is wrong.

4 B1's read-data cone
=====================

On the first new A0 top, B1's patch mapped its cones as before (three changed
endpoints; 34 gates and the flop on spares), but its cone for bit 1 of the
APB read data ran from ``held_addr[2]`` through eight spare gates in sets
40 um apart and missed setup at SS by 53.9 ps (``make b1-timing``; the own
flat timing of B1 failed on the same path). The APB pins stand at 156 to
164 um (release 1.0's table), the APB logic east of them at 155 to 214 um, and
the dense spare lattice covered only the centre plus and minus 40 um. The
dense lattice now reaches 96 um east of the centre (commit 14b0e4a), and the
same cone then takes +314.9 ps on that path at SS.

5 B1's long spare nets
======================

The new control bit's inverter (an INVx1 spare beside the spare flop, east of
the centre) drove readers in the APB read cone and, 115 um west, in the
regroup cone by the status table. The first whole run of ``wacke_vpu_b1``
failed its electrical check on four spare pins, with slews up to 0.540 ns at
SS against 0.32 ns (``spare_35_18/A2``, ``spare_48_9/A``). The patch's spares
step now feeds every reader more than 50 um from a spare driver of drive x1 or
less through spare ``BUFx2`` repeaters spaced along the way (commit 23c47ff).
At the top it placed two, and the electrical check passed (13 of 13, a run of
that check alone); the B1 scratchpad, whose cone is driven by LVT x2
inverters, took none and rebuilt to release 1.2's four final files.

6 Layout
========

A0's partitions, B1's scratchpad and C0's partitions rebuilt to release 1.2's
final files byte for byte (their sources did not change). The three tops were
laid out again: A0's from commit 14b0e4a, B1's patch from 23c47ff on that A0
top, and C0's from 14b0e4a (C0's floorplan takes A0's). Table 3 gives the
flow's final slack on the final extraction.

.. table:: Table 3. Final slack of the tops, flow (ps)

   ===============  ===============  ===============  ===============================
   Top              setup at SS      hold at FF       global route, congested edges
   ===============  ===============  ===============  ===============================
   A0               +53.0            +17.0            0 after route, 0 after repair
   B1               +53.0            +17.0            changed nets only, 0 violations
   C0 (1.0 ns)      +11.8            +20.1            1 after route, 3 after repair
                                                      (8 accepted)
   ===============  ===============  ===============  ===============================

B1's patch found the three changed endpoints of its two changes at the top
and one in the scratchpad; it used 34 gates, 2 repeaters and the flop at the
top and 11 gates in the scratchpad, and routed 101 and 39 changed nets with 0
violations.

7 Sign-off
==========

The whole sign-off runs of Table 4 ran on these databases with ``--record``,
at most two at a time; each top's run started after its partitions' runs had
passed. Their report lines are under ``runs/excerpts/release_1_3/``; the
first run of ``wacke_vpu_b1`` (section 5) is kept as
``wacke_vpu_b1_first.txt``, copied from its log before the next run
overwrote it.

.. table:: Table 4. Whole sign-off runs

   ===============  ===========================  ========  ===============================
   Level            Verdict                      Minutes   Setup at SS / hold, ps; open
   ===============  ===========================  ========  ===============================
   lane_cluster     SIGNOFF PASS, 27 passed      11        +54.3 / +21.7
   scratchpad       SIGNOFF PASS, 27 passed      33        +59.4 / +19.3
   wacke_vpu        SIGNOFF OPEN, 28 passed      29        +76.6 / +16.9; goals: payload
   scratchpad_b1    SIGNOFF PASS, 28 passed      40        +57.0 / +18.6
   wacke_vpu_b1     SIGNOFF FAIL, 28 passed      30        electrical (section 5); goals
   wacke_vpu_b1     SIGNOFF OPEN, 29 passed      29        +77.7 / +16.9; goals: payload
   lane_cluster_c0  SIGNOFF PASS, 27 passed      11        +17.5 / +18.6
   scratchpad_c0    SIGNOFF PASS, 27 passed      46        +12.0 / +18.2
   wacke_vpu_c0     SIGNOFF OPEN, 28 passed      29        +12.1 / +19.7; goals: payload
   ===============  ===========================  ========  ===============================

The tops' synthesized netlists count 32,863 (A0), 32,899 (B1) and 32,901
(C0) logic cells by the size check, against 33,000. Every top keeps the
handled payload of release 1.2 (50.39 Gb/s in 4,977 cycles, 59.02 Gb/s in
C0), and the mutants that survive are those of release 1.2 (7, 16 and 21 at
every top). The bench's runs took 41 to 50 seconds in the runs of the tops and
of scratchpad_b1, over the 40 seconds that the command asks for.

8 Own checks
============

Each target ran on its own, on the same databases: ``make scan-shift
four-state four-state-netlist flat-timing check-floorplan reserve-scratchpad
reserve-wacke_vpu b1-timing b1-compare b1-own targets b1-bench`` and ``make
c0-pins c0-flat-timing c0-scan-shift c0-four-state c0-four-state-netlist
c0-equiv c0-targets``; all passed (``targets`` and ``c0-targets`` once the
sign-off reports they read were written). Flat timing, func mode: A0 SS setup
+45.0 ps and FF hold +16.3 ps, port skew 29.3 and 17.7 ps; B1 +46.2 and
+16.3 ps, 29.0 and 17.5 ps; C0 at 1.0 ns +5.0 and +20.1 ps, 33.1 and 24.8 ps.
The reserves: ``ingress_win`` +533.1 ps (A0) and +122.7 ps left after B1's
cone; ``regroup_select`` +550.2 ps out and +663.0 ps in (A0), +550.1 ps
through and +480.8 ps into it on B1. ``make b1-compare`` found no layer
changed in the clusters and none at M1 or beneath (V1 to M6 in the
scratchpad, V1 to M7 at the top). The three top abstracts are equal in
outline, 1,313 signal pins and both supply pins. C0's top holds 9 SLVT cells
of 46,557, all buffers that repair inserted.

Not run: the whole runs with ``--release``, ``make signoff`` and ``make
signoff-c0`` whole, and a rebuild of the three tops from an empty folder.

9 CI trial
==========

``.ci/run`` on a clean clone of commit 43b426d, with HOME an empty folder and
nothing else running, ended with ``ci: 21 passed, 0 failed`` after 20 minutes.
