.. ============================================================================
.. scratchpad_route.rst : scratchpad through clock tree, routing and GDS
.. ============================================================================

==============================================
Scratchpad through clock tree, routing and GDS
==============================================

1 Runs
======

The stages that took the lane cluster to GDS (see the record of the lane
cluster's routing) were run on the scratchpad three times, each after one
fault was found and fixed.

1. The clock tree stage stopped with banks untimed. The nearest "leaf" that
   the stage hung some banks' clock pins on was a buffer on ``scan_en``, on a
   data net or behind a clock gate, since those also drive register pins.
   A leaf must now reach the ``clk`` port through buffers.
2. Detailed routing ended with 12 violations, and extraction found two nets
   touching another. The router reported::

       [WARNING DRT-9957] 24 pair(s) of macros abut, and their pins or obstructions meet or are too near

   The two banks of each back-to-back pair stood flush. A gap of 1.08 um
   was put between them.
3. Ten violations were left, all on M4 at y = 67.4 um, where the upper bank
   pair of each column sits on the lower one, between the macros' supply
   pins. The same gap was put between the stacked pairs.

2 Result
========

Table 1 gives the third run, with the flow of this record's commit at
1.176 ns, SS and FF, on extracted parasitics of the routed band.

.. table:: Table 1. Scratchpad after routing

   ==================================  ===========================
   Figure                              Value
   ==================================  ===========================
   Placed setup WNS (SS)               +60.0 ps
   Clock tree latency and skew         410 to 425 ps, 15.4 ps
   Router violations                   0 (0 markers after fill)
   Setup WNS, SS / FF                  +34.0 ps / +214.9 ps
   Hold WNS, SS / FF                   +33.4 ps / +12.8 ps
   Hold buffers after the tree         12,532
   Cell area after the tree            16,917 um2 (55%)
   ==================================  ===========================

3 Not checked
=============

The sign-off command was not run on this GDS. The macros' clock pins stand on
their own buffers about 250 ps ahead of the registers, which the 12,532 hold
buffers pay for; that is the first thing to improve. The top's partition
views are still written from placed partitions.
