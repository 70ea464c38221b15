.. ============================================================================
.. handler_length.rst : shorter workload handlers
.. ============================================================================

==========================
Shorter workload handlers
==========================

1 Cause
=======

The sustained workload (36 packets of 1,024 bytes, filter, reduction and
conversion in turn) gave 23.11 Gb/s against the specification's 100 Gb/s. The
handlers issued 95.6 lane operations per thread and packet, and the turn after
each load was often a bubble because the next operation wrote a register. The
filter's paths were classed long and short, so its suspended pairs waited in
the status table for a row that seldom filled, and the partial regroup that
freed them starts only when all four slots are free.

2 Change
========

The filter, reduction and conversion handlers take sixteen rows per group,
which is a whole 1,024-byte packet, and each load is followed by the store of
the word before. The filter handles every full row, row 0 included, without
branches: ``orc.b`` and ``sext.b`` turn a tag mismatch into a word mask, and
the long path applies that mask to the word XOR KEY, which is the word with
its tag cleared. Both paths now take four ALU operations a word, so the one
``vpu.sus`` of each pair classes both paths long. A packet's eight pairs then
fill the long row at once and regroup without waiting. The row-0 branch and
its second barrier are gone, so filter pairs no longer split.

The reduction keeps the serial sum of the sixteen partial sums by lane 0. A
tree through the scratchpad with a barrier between levels was written first.
Its branch-free form (lanes outside a level mask their loads to zero and write
back their own word) is rejected by the model as a race, because a lane reads
a word that another lane stores in the same epoch, even with an unchanged
value. A tree with whole pairs as participants needs a branch and a launch at
each level and a split of pair 0 at the end. At about three turns a load and
a few turns a barrier it comes out no shorter than the serial sum, so it was
not kept.

The functional results are unchanged, and ``reference.py`` is untouched.
``convert_sus``'s long path moved from word 96 to word 176 of buffer 1 to make
room for the filter's long path. ``lone_packet`` now sends ``convert_sus``
packets (pairs 0 to 4 long, 5 to 7 short), because the filter no longer leaves
a row partly full and the case must still end in partial regroups. The model
test of the filter's suspension now checks one suspension per thread with both
classes long, in place of a split pair.

3 Result
========

Table 1 gives the testbench's figures and the monitor's counts for the
workload before and after, with the RTL unchanged. The middle column is the
shorter code with the filter still classed long and short.

.. table:: Table 1. Workload before and after

   ==================================  ==========  ============  ==========
   Figure                              Before      Shorter code  After
   ==================================  ==========  ============  ==========
   ``FIGURE handled_gbps``             23.11       27.75         52.64
   ``FIGURE cycles``                   10,851      9,037         4,764
   ``FIGURE conversion_gbps``          62.27       70.45         70.45
   ``FIGURE lane_ops_per_cycle``       6.17        6.17          6.17
   lane operations per thread, packet  95.6        80.0          80.0
   load-use bubbles (pair turns)       2,196       1,908         1,908
   late-hold bubbles (pair turns)      1,700       1,583         3,827
   free slot waiting on the table      5,059       4,137         0
   partial regroups                    8           8             0
   ==================================  ==========  ============  ==========

All thirteen testbench runs pass, and the model's unit tests pass
(``python3 -m unittest discover -s model/tests``, 59 tests). For comparison,
the filter with a plain branch to buffer 1 in place of its suspension gives
54.08 Gb/s, so the suspension now costs about 3% where it used to cost half.

4 Open points
=============

The class change is what removes the table waits, and it does so only because
the two filter paths are now equally long. With either relaxed regroup trigger
of "Partial regroup trigger", the shorter code with long and short classes
gives the same 52.64 Gb/s. Late holds from ingress and egress row
accesses are now the largest loss (3,827 pair turns). The reduction spends
three turns on every load, and the conversion turns and the copy figure are
unchanged. Lengths other than 1,024 bytes were checked by the model only, and
throughput at other lengths was not measured.
