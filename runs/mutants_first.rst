.. ============================================================================
.. mutants_first.rst : first mutant runs at every level
.. ============================================================================

================================
First mutant runs at every level
================================

1 Cause
=======

The first mutants check at the top could not start: with no mutant on, every
bench run failed on the RTL as the check reads it. Writes into a slice at a
variable offset (``packet_info[32*tail +: 32] <= pkt_info``) became shifts by
negative amounts in that netlist, which the simulator reads wrongly, so the
packet table's entries 1 and up read as zero.

2 Changes
=========

Each variable-offset write in the core now loops over the fixed slots and
compares the index (commit c2671cc). The first draws then left survivors in
the lanes' ALU counts and load formatting, the decoder, the packet table and
the scratchpad's read-modify-write path, because every case used word loads
and legal words only. New cases answer them: ``sizes`` (byte, halfword and
word loads at every offset, Zbb counts on edge values, every lane storing to
every bank), ``illegal`` (72 entries of illegal words back to back),
``table`` (the packet table full with its oldest packet in each entry), a
held last egress beat, and core resets in mid-load. The ``illegal`` case
showed that ``FAULTS`` lost counts when a decision faulted more lanes than one
a cycle could drain, which the core now counts together.

3 Result
========

Table 1 gives the caught mutants of each level's draw, 30 over all modules
(bar 26) and 20 in control logic (bar 14).

.. table:: Table 1. Mutants caught

   ==============  =============  =============  =============  =============
   Level           All, before    All, after     Control,       Control,
                                                 before         after
   ==============  =============  =============  =============  =============
   wacke_vpu       19             26             16             20
   scratchpad      22             26             14             16
   lane_cluster    18             24             13             15
   ==============  =============  =============  =============  =============

The cluster's draw stays open. Four of its survivors need a late and an
on-time load response to meet in one pair, and two cannot be reached from the
top as the clusters are used (only ``auipc`` carries ``src1_pc``, and the core
resolves ``vpu.sync`` without lane outcomes). The top's survivors 8, 16, 19
and 20 change only the grant order between lanes, which the interface leaves
free, or the time a regroup or a release takes.

4 Not checked
=============

The new cases ran on the RTL from zero and all-ones starts only. Gate-level
simulation and coverage were not run. The draws move with the text of the
RTL, so the figures hold for the commit that made them.
