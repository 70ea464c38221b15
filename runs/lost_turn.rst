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
