.. ============================================================================
.. scratchpad_first_layout.rst : first synthesis, placement and global route
.. ============================================================================

===============================
Scratchpad: first layout run
===============================

1 Run
=====

The scratchpad RTL of the day was synthesized, floorplanned at 48%
utilization with 2% spare cells, placed and globally routed. The figures rest
on the typical-only view of the bank macros and on placement estimates of the
wires, so they are estimates. Table 1 gives them.

.. table:: Table 1. Figures

   =============================  ==================  ==================================
   Figure                         Plan                This run
   =============================  ==================  ==================================
   Cells after synthesis          26,000 to 29,000    48,371
   Flops                          about 11,000        13,795
   Cell area with scan flops      5,570 um2           8,773 um2
   Band outline                   220 x 106 um        216 x 142.3 um
   Utilization after placement    48%                 50.0%
   Setup WNS, placed              (none)              -1.8 ps
   Setup WNS, global route        (none)              -108 ps (TNS -2,856 ps)
   Overflow, global route         (none)              1,754 tracks on 1,682 gcell edges
   =============================  ==================  ==================================

2 Outline
=========

The band came out 142 um high, 36 um more than the plan allowed, because the
synthesized cell area is 58% over the estimate. Stacked with two clusters of
46 um on each side, two channels of 8 um and the 46 um strip, the die would be
about 300 um high on a 220 um width, an aspect of 1.36 against the
specification's 1.3. The outline is therefore not yet closed: either the
scratchpad's cell count falls toward the plan (the request queues alone hold
7,424 flops), or the die widens to about 236 um, which brings the band to about
130 um and the aspect to about 1.22.

3 Congestion
============

The router reported, at a 25% adjustment on M2 to M6::

    [INFO GRT-9010] 1682 gcell edges exceed the adjusted capacity by 1754 tracks; all have free tracks.
    Total          3324637       1361236           40.94%             4 /  2 / 1754
    [INFO GRT-9011] Tightest area (68.4, 75.2) (70.7, 77.5) um: 111% of what detailed routing can fill; 4.0% of the die is above 100%.

The tightest area lies just east of the west inner bank column, where the
west banks' request and read-data buses meet the centre logic. Every over-full
edge still has free tracks before the adjustment, so detailed routing may
succeed, but this is the first place to widen if it does not. The congestion
picture is ``build/scratchpad/congestion.png``.

4 Not checked
=============

Detailed routing, the clock tree and hold repair were not run. Setup fell by
106 ps from placement to global route because the placement estimate does not
see the detours around the bank columns.
