.. ============================================================================
.. rtl_timing_merge.rst : placement after the core and scratchpad timing work
.. ============================================================================

===================================================
Placement after the core and scratchpad timing work
===================================================

1 Cause
=======

Two faults stood after the placement with repair (see the record of design
and setup repair at placement). The top's placed slack swung from -523 ps to
+31 ps with the partition views it was given, because the core's decision
logic ran about twenty gates from a scheduler register to the issue
registers beside the clusters. And both nets that the metal-only revision
cuts in on missed their 400 ps reserve: ``regroup_select`` fed the fetch
address in the same cycle, and ``ingress_win`` reached 218 pins across the
band with no buffer, while eight groups of consumers read ``ingress_ready``
directly and were not counted at all.

2 Change
========

The scheduler's decision is split over two cycles, and ``regroup_select`` is a
register whose consumers stand one register later (the core's unit
document). ``ingress_win`` has one reader, an inverter that layout buffers to
every consumer, and the banks, queues and skid buffer let the grant choose in
the last gate (the scratchpad's unit document). Placement bounds the paths
through both nets by the period less the reserve.

3 Result
========

Table 1 gives the figures at commit bfd4609, at 1.176 ns at the slow corner
with placement estimates of the wires.

.. table:: Table 1. Before and after

   ================================  ======================  ======================
   Figure                            Before (49ff2c1)        After (bfd4609)
   ================================  ======================  ======================
   Top placed WNS                    +31.0 ps                +92.7 ps
   Scratchpad placed WNS             +62.4 ps                +79.1 ps
   Scratchpad global-route WNS       -201.8 ps               -0.9 ps
   Scratchpad overflow (adjusted)    1,315 tracks            551 tracks
   Band above 100%                   3.4%                    2.0%
   ``ingress_win`` reserve           +231.0 ps (430 paths)   +525.7 ps (1,540)
   ``regroup_select`` reserve        +112.1 ps (953 paths)   +544.0 ps (33)
   Top cells after synthesis         27,921                  28,682
   Scratchpad cells                  48,621                  50,698
   Workload                          52.64 Gb/s              53.24 Gb/s
   ================================  ======================  ======================

The reserve report reads::

    reserve: PASS ingress_win: 1540 endpoints, worst 525.7 ps, 0 under 400 ps
    reserve: PASS u_core.u_status_table.regroup_select: 33 endpoints, worst 544.0 ps, 0 under 400 ps

Every overflowing edge still has free tracks before the router's adjustment.

4 Not checked
=============

The figures rest on placement estimates and on partition views without a
clock tree. The scratchpad's global-route slack of -0.9 ps is one endpoint.
The clock tree, hold repair and detailed routing were not run.
