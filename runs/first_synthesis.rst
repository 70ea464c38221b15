.. ============================================================================
.. first_synthesis.rst : cell counts of the first synthesis of each level
.. ============================================================================

=============================
First synthesis of each level
=============================

1 Counts
========

Each level was synthesized at 1.176 ns at the slow corner with LVT and RVT
cells, registers kept by name. Table 1 gives the first full synthesis of
each level against its estimate.

.. table:: Table 1. First synthesis

   ==============  ================  ==========  =========  ================
   Level           Estimate (cells)  Cells       Registers  Commit
   ==============  ================  ==========  =========  ================
   lane_cluster    18,000            9,266       1,413      798456d
   scratchpad      26,000 to 29,000  48,371      13,795     2cc2818
   wacke_vpu own   11,000            27,921      5,484      49ff2c1
   ==============  ================  ==========  =========  ================

The whole unit comes to 113,400 cells (four clusters, the scratchpad and the
top's own logic) against the estimate of about 109,000.

2 Lanes per cluster
===================

``LANES_PER_CLUSTER`` stays at 4. A cluster of four lanes counts 9,266 cells,
and one of two lanes 4,522 (one pair, synthesized alone). Four lanes are the
nearer of the two to the estimate of 18,000, and two would halve the handled
payload. The cluster is smaller than estimated because its register contexts
live in the 64x64 macros, and the scratchpad and the top are larger, mostly
for their queues and crossbars (the scratchpad's 16 request queues alone hold
7,424 flops) and for the scheduler's per-context state.

3 Not checked
=============

The counts come from synthesis with wires estimated by fan-out. The top's own
count excludes the partitions, which it reads as black boxes.
