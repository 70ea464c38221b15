.. ============================================================================
.. placement_repair.rst : design and setup repair at placement
.. ============================================================================

====================================
Design and setup repair at placement
====================================

1 Cause
=======

The first placement of the top (see the record of the top's first floorplan
and placement) read a setup WNS of -523 ps, all inside the core control, whose
paths cross the 240 um strip toward the issue registers beside the clusters.
The placement step ran no repair, so every long wire kept the gate sizes that
synthesis chose from fan-out alone.

2 Change
========

The placement step now runs design repair (slew, capacitance, long wires) and
setup repair on the placement estimate, between the scan stitch and
legalization. Hold repair waits for the clock tree.

3 Result
========

Table 1 gives the three levels at commit 49ff2c1, with 1.176 ns, 35 ps of
setup uncertainty and 5% derates at the slow corner. Every level is within 5%
of the period at placement.

.. table:: Table 1. Placement after repair

   ==============  ==========  ===========  ===========  =======================
   Level           WNS (ps)    TNS (ps)     Hold (ps)    Before repair
   ==============  ==========  ===========  ===========  =======================
   lane_cluster    +48.2       0            -5.4         +77.8 (wider outline)
   scratchpad      +62.4       0            +7.5         -36.1 (wider band)
   wacke_vpu       +31.0       0            +36.1        -522.9
   ==============  ==========  ===========  ===========  =======================

At the top, repair inserted 3,055 buffers for slew and long wires, then
removed 5,803 and inserted 4,551 for setup and resized 66,006 cells (17,351 of
them to a faster threshold, LVT or RVT only).

The scratchpad's global route of the repaired placement reads::

    [INFO GRT-9010] 1242 gcell edges exceed the adjusted capacity by 1315 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (160.7, 70.7) (163.0, 73.0) um: 114% of what detailed routing can fill; 3.4% of the die is above 100%.
    worst slack max -201.76

The congestion map (``runs/images/scratchpad_congestion.png``, drawn by
``scripts/congestion_map.py`` from the router's report; yellow is one track
over, orange two, red three) puts nearly every over-full edge over the two
inner bank columns, where the outer banks' buses cross the macros on M5 and M6
alone, because the macros block the layers below. The band's centre, where the
crossbars stand, is clear.

The band loses 264 ps between placement and global route, against 61 ps
before repair. The placement estimate does not see the detours around the
bank columns, and repair sized for wires that global route makes longer.

4 Reserve for the revision
==========================

``make reserve`` times every path through the two nets that the metal-only
revision cuts in on, against the 400 ps that its spare gates need.

.. table:: Table 2. Reserve at placement

   ================================  =========  ===========  ======================
   Net                               Endpoints  Worst (ps)   Endpoints under 400 ps
   ================================  =========  ===========  ======================
   ``ingress_win`` (scratchpad)      430        +231.0       159
   ``regroup_select`` (top)          953        +112.1       904
   ================================  =========  ===========  ======================

Both miss the reserve. The fixes belong in the RTL of the scratchpad's bank
grant and of the core's regroup path.

5 Not checked
=============

The clock tree, hold repair and detailed routing were not run. The partition
views that the top reads come from placed partitions without a clock tree.
