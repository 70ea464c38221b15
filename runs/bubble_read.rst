.. ============================================================================
.. bubble_read.rst : the redirect check over a turn that an APB read takes
.. ============================================================================

========================================================
The redirect check over a turn that an APB read takes
========================================================

1 Defect and case
=================

A pair that joins a fragment of its slot at the fragment's next word, in the
turn that the fragment's load makes a load-use bubble, issues at the slot's
next turn (specification, section 5.2). That turn reads the word again as a
sequential read, and an APB access to the buffer may take it (section 3.4);
the pairs then issue at the slot's turn after that. The simulation-only check
of ``vpu_core`` that follows such a pair expected it at the turn after the
bubble whatever happened to that turn's read, and stopped the simulation of
this legal input. Every packet's data and count were right: the check was
wrong, not the scheduling. Seen in A0 and B1; C0 carries B1's RTL.

The check now keeps the buffer reads that each decision asked for and marks a
read displaced when the turn asked for it, no word came, and the APB answer of
that cycle is for that buffer. A deferred pair whose turn was displaced is
carried to the slot's next turn and checked there (commit bb354bd). It is
carried once: an APB access takes a buffer cycle at most once in eight
cycles, since the fetch unit takes a new access only after the request line of
the last one has fallen, which the bridge lowers on the acknowledge three
edges after the take, and the bridge raises it again only after its own idle
and access states. The slot's next turn, four cycles after a displaced one,
therefore reads the word. In the bench's runs the closest two takes stood 75
cycles apart (a probe of the fetch unit in cases ``bubble_read``,
``lost_turn`` and ``apb_busy-skid-table``, pclk at 100 MHz).

The case ``bubble_read`` of the top-level testbench runs the handler of case
``redirect_join`` (entry 1:32; pairs 1 to 7 branch to 0:40 and jump back to
1:55, the word after pair 0's load): 160 packets of 65 to 400 bytes offered
back to back with CTRL = 1, while the APB master reads words 1:32 to 1:63 of
buffer 1 back to back in an order drawn by a fixed xorshift sequence of the
bench, the same in every simulator, and checks each word read. The words of
that range that the image leaves unused are written before the traffic. It
runs in the group ``lost_turn-bubble_read`` of every bench list of the tops
and scratchpads (as a group of its own it took B1's and C0's lists to 13 runs,
over the 12 that the sign-off command allows). Table 1 gives its outcome
(simulator).

.. table:: Table 1. Case bubble_read before and after the mend

   ==========================  =============================================  ==============
   RTL, bench                  before the mend                                after
   ==========================  =============================================  ==============
   A0, case alone              fails: pairs 1 to 7, "not issued in the turn   passes
                               after its fragment's load-use bubble" (7)
   B1, case alone              fails the same way, at two turns (14)          passes
   A0, group                   fails, pairs 1 to 7 (7)                        passes
   B1, group                   fails, pairs 1 to 7 (7)                        passes
   ==========================  =============================================  ==============

In a probe of the mended check on A0 (case alone), of 749 deferred pair-turns
one turn's seven (pairs 1 to 7) was displaced and carried, and those pairs
issued word 1:55 at the carried turn; the other 742 issued at the turn after
their bubble. A scratch copy of
the fetch unit that also drops the slot's read four cycles after each
displaced one made the mended check fail in the same case (pairs 1 to 7 at
the carried turn), so the check still stops a pair that does not issue. Every
other bench group passed on A0 and B1 in the simulator with no assertion
error.

B1's copy of ``vpu_core.sv`` in ``eco/b1/rtl/`` is again the patched copy of
A0's file: it had missed release 1.3's one-past entry flag, which B1's build
took from the patch, so ``make b1-patch-check`` failed; it passes now, and the
patch written again from the copy differs only in the line number of its
second hunk of that file (439 to 445).

2 Netlists
==========

The check is simulation-only code, so every level was synthesized from a
clean clone of release 1.3's commit (23c47ff) and of the mended commit
(bb354bd), each into its own empty build folder (``make synth b1-synth
c0-synth``). Every synthesized netlist is byte for byte equal between the two,
and equal to the netlist in the build folder that release 1.3's layouts came
from. Table 2 gives the SHA-256 of each and the cells that synthesis reported.

.. table:: Table 2. Synthesized netlists, release 1.3 and bb354bd

   ========================  ======  ======================  =============
   Netlist                   cells   SHA-256 (first 16)      both commits
   ========================  ======  ======================  =============
   lane_cluster (A0)          9,266  1ded237042c8af1a        equal
   scratchpad (A0)           53,202  bba819cbf0a84d42        equal
   wacke_vpu (A0)            32,876  7550bf84ef4853a0        equal
   scratchpad (B1)           53,356  466b69bf24d9993c        equal
   wacke_vpu (B1)            32,912  1f29e46996724f07        equal
   lane_cluster (C0)          9,583  7e0c147ee57d3cf5        equal
   scratchpad (C0)           54,139  ee753c61b90c151a        equal
   wacke_vpu (C0)            32,914  9166bcecb0bcafdb        equal
   ========================  ======  ======================  =============

The main build then ran its chain (``make final views top-final handoff
b1-rtl b1-synth b1-layout b1-handoff c0-build``) on commit 2249f76, whose two
flow comments changed the top floorplan's and C0 top set-up's content and so
redid A0's top from synthesis, B1's patch on it and C0's top. The release guard
found the final DEF, netlist, SPEF and GDS of every level of A0, B1 and C0
equal to release 1.3's. No layout or sign-off run was needed, and none was
made; no ECO script or patch became unused.

3 Benches by the sign-off command
=================================

The sign-off command's lock, design and bench checks (``make design-LEVEL``)
ran at commit a1bd9b9 on the six levels whose lists hold the case. Each
passed, with the figures of run ``lost_turn``. Table 3 gives the bench's time;
the command notes any over 40 s.

.. table:: Table 3. Bench runs by the sign-off command, commit a1bd9b9

   ==============  ====  ====================  ===============================
   Level           runs  checks                runs' time in all (note)
   ==============  ====  ====================  ===============================
   wacke_vpu       11    14 of 14 passed       no note (at most 40 s)
   wacke_vpu_b1    12    16 of 16 passed       50 s
   wacke_vpu_c0    12    16 of 16 passed       57 s
   scratchpad      11    13 of 13 passed       no note
   scratchpad_b1   12    15 of 15 passed       no note
   scratchpad_c0   12    15 of 15 passed       41 s
   ==============  ====  ====================  ===============================

The lines of each run are in ``runs/excerpts/bubble_read/``, with those of the
first run of ``wacke_vpu_b1`` (commit 2249f76), which failed its design check
on 13 bench runs before the two APB-read cases shared a group.

Not run for this change: whole sign-off runs, coverage and mutants but in the
CI trial (README, "Build and test"), and the case on C0's build of B1's RTL
before the mend (C0's bench passed after it).
