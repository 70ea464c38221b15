.. ============================================================================
.. c0_paths.rst : worst paths of revision C0 at 1.0 ns
.. ============================================================================

=========================================
Worst paths of revision C0 at 1.0 ns
=========================================

1 Run
=====

Revision C0 is B1's RTL laid out in full with ``clk`` at 1000 ps. This run
reads C0's first databases at every level, before any change made for the
grade, and classes their worst paths as the fast-grade record does. Nothing
in the design, the constraints or the layout was changed, and no database was
written.

``scripts/c0_paths.tcl`` times one level at one stage with C0's functional
SDC, at SS (0.63 V, 100 C) unless ``CORNER=fast`` asks for FF. It reads the
cell views through ``scripts/cell_libraries.tcl`` and, at the top, each
partition as its timing view and abstract from ``build/c0``. It writes the
worst 200 endpoints, the worst path to every macro data pin, the worst path
from every macro clock pin to each endpoint and the hold slack of every macro
data pin, in the columns of ``scripts/fast_grade.tcl``. The classes and macro
stages were drawn from those rows with ``classify`` and ``stage_label`` of
``scripts/fast_grade_classes.py``, unchanged, by a short script outside the
project. Each session is one call of the layout tool
(``$(LAYOUT_TOOL) -exit scripts/c0_paths.tcl``, with ``LEVEL``, ``STAGE``,
``CORNER`` and ``PATHS_DIR`` set), and every session ran alone on 4 threads.

Table 1 gives the sessions. A global route is saved at the top only, so the
partitions' global route was run in memory on ``cts.odb`` with the layers and
adjustment of the level's C0 settings, after the constraints, as the detailed
route stage begins.

.. table:: Table 1. Sessions

   ==========  ===============  =======================================  ===================
   Stage       Database         Parasitics                               Time (s), cluster /
                                                                         scratchpad / top
   ==========  ===============  =======================================  ===================
   place       ``place.odb``    placement estimate, ideal clocks         1 / 2 / 2
   groute      ``cts.odb``      global route in memory, propagated       2 / 13 / not run
   final, SS   ``final.odb``    ``final.spef``, propagated               2 / 6 / 4
   final, FF   ``final.odb``    ``final.spef``, propagated               2 / 6 / 5
   ==========  ===============  =======================================  ===================

The partitions are the databases of ``make c0-partitions`` at 15:55 to 15:59.
The top was being built again when this run started, and that build stopped
at its global route::

    checks: 13 congested gcell edges after global route, 0 allowed
    Error: groute.tcl, 65 global route leaves 13 congested gcell edges

The top's ``place.odb`` and ``cts.odb`` are therefore that second build's,
while its ``final.odb`` and ``final.spef`` are the first build's, laid out from
a placement that no longer exists. The top's placed figures below belong to
the second build and its final figures to the first. The sessions ran in a
working tree at commit 892da96 with C0's flow settings not yet committed.
Those settings are committed in b0a7736, at which this record was written.

The sessions agree with the stage logs where they time the same thing. The
clusters' global route gives -46.2 ps and -1678.5 ps TNS, as its log does.
The scratchpad's gives -46.0 ps against the log's -54.9 ps, since the global
route differs from run to run (the flow routes it on 8 threads). At the final
database, the cluster's setup is +18.9 ps against +18.1 ps in its log, the
top's +14.4 ps against +10.9 ps, and the scratchpad's FF hold +18.0 ps against
+22.0 ps. Those differences were not traced.

2 Worst endpoints
=================

The classes are those of the fast-grade record, tried in the same order. The
worst 200 endpoints of each level are classed by their worst path. Table 2
gives the lane cluster.

.. table:: Table 2. Lane cluster, worst 200 endpoints: count and worst slack (ps)

   ==========================  ============  ============  ============
   Class                       Placed        Global route  Final
   ==========================  ============  ============  ============
   macro access                14, +48.0     5, -34.8      0
   ports and budgets           186, +40.7    195, -46.2    200, +18.9
   failing of the 200          0             107           0
   ==========================  ============  ============  ============

The port paths are mainly the response inputs (``resp_tag``, ``resp_valid``,
``resp_data``) through the write-port select into a register macro's write
data and mask, held to the input budget of C0's SDC. At the final database the worst
of them carries 27.0 ps of hold buffers. The macro access paths are the
register file read through the ALU to the write port when placed (+48.0 ps),
and the execute register to the write port at global route (-34.8 ps).

Table 3 gives the scratchpad.

.. table:: Table 3. Scratchpad, worst 200 endpoints: count and worst slack (ps)

   ==========================  ============  ============  ============
   Class                       Placed        Global route  Final
   ==========================  ============  ============  ============
   bank arbitration            33, +51.5     190, -46.0    69, +24.4
   crossbars                   0             3, -22.1      0
   ports and budgets           167, +32.4    7, -27.1      131, +26.0
   failing of the 200          0             132           0
   ==========================  ============  ============  ============

When placed, 159 of the port endpoints are ``m_axis_tready`` into the egress
buffer's ``store_data`` (+32.4 ps). At global route and at the final database
the worst class is ``head_eligible`` of a queue head through decode,
arbitration and select into a bank's write data, as in A0. Its final worst
path passes 67.0 ps of hold buffers. The final port paths are the response
registers to ``resp_tag`` and ``resp_data`` (+26.0 ps, 83.0 ps of hold
buffers).

Table 4 gives the top.

.. table:: Table 4. Top, worst 200 endpoints: count and worst slack (ps)

   ==========================  ======================  =====================
   Class                       Placed, second build    Final, first build
   ==========================  ======================  =====================
   decode and issue fan-out    12, -77.7               0
   ports and budgets           10, +151.5              200, +14.4
   crossings between levels    2, +159.5               0
   other                       176, +93.6              0
   failing of the 200          1                       0
   ==========================  ======================  =====================

One endpoint fails when placed. Its path runs from ``dec_rs1[11]`` to
``issue_op[404]`` through an inverter, eight buffers of repair and an
``AO32x1`` that drives 25.2 fF with a slew of 396.6 ps, so the capturing
flop's setup time is 92.1 ps:

.. code-block:: text

     1   25.2  396.6  186.5  658.6 ^ _35607_/Y (AO32x1_ASAP7_75t_R)
     1   33.7  210.6  197.6  856.3 ^ _35608_/Y (AO221x2_ASAP7_75t_L)
               347.7   94.3  950.6 ^ u_core.u_issue.issue_op[404]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R)
                      -92.1  872.9   library setup time

The first build placed the top with +56.7 ps. At the final database all 200
worst endpoints are egress outputs from the scratchpad view's ``m_axis_tdata``,
``m_axis_tkeep`` and ``m_axis_tuser`` pins. They pass 214.3 ps of hold buffers
on average (92.6 to 258.4 ps).

Table 5 holds the placed worst slack to the rule that placement, before clock
trees, is within 5% of the period (-50 ps).

.. table:: Table 5. Placed worst setup slack at SS

   ================  ==========  ======
   Level             WNS (ps)    Rule
   ================  ==========  ======
   ``lane_cluster``  +40.7       met
   ``scratchpad``    +32.4       met
   ``wacke_vpu``     -77.7       missed by 27.7 ps, one endpoint
   ================  ==========  ======

3 Macro clock arrival
=====================

The clock tree stage feeds each macro's own clock buffer from the tree net
whose arrival comes nearest to the mean arrival of the macro's partner
registers plus ``macro_clock_offset`` (0 ps in C0 so far), and accepts a miss
of 15 ps. Table 6 gives each macro's arrival against that mean from the
``macro clock:`` lines of the clock tree logs, late at SS and early at FF. A
positive figure is a macro clocked after its registers.

.. table:: Table 6. Macro clock arrival against the partner registers' mean (ps)

   ==============================  ======  =====================  =====================
   Macros                          Count   SS late: range, mean   FF early: range, mean
   ==============================  ======  =====================  =====================
   ``fakeregfile_64x64``, cluster  4       -20.7 to -8.3, -16.7   -0.6 to +4.1, +1.1
   ``fakeram7_256x32``, banks      16      +6.1 to +13.6, +9.8    +1.5 to +10.9, +6.2
   ``fakeram7_256x32``, buffers,   4       +12.2 to +20.9, +17.4  +7.0 to +14.5, +11.4
   top, second build
   ``fakeram7_256x32``, buffers,   4       +11.3 to +19.5, +15.9  +7.1 to +10.5, +8.7
   top, first build
   ==============================  ======  =====================  =====================

Unlike A0, whose macros were clocked 15 to 93 ps early, only the cluster's
register macros are early at SS, and the banks and instruction buffers are
late. Table 7 gives the worst setup slack at SS of the stages into and out of
each kind at the final database, and the FF hold slack into it. A stage from
one macro to another moves with both clocks and is left out of the sides.

.. table:: Table 7. Macro stages at the final database (ps)

   ====================  ==============================  ===========================  ===============  ========
   Macros                Into, worst stage               Out of, worst stage          Macro to macro   FF hold
                                                                                                       into
   ====================  ==============================  ===========================  ===============  ========
   register macros       +18.9, load response through    +66.4, read through the      +41.1, read      +32.8
                         the write-port select           address unit to the          through the ALU
                                                         request register             to the write
                                                                                      port
   banks                 +24.4, arbitration and          +85.5, response crossbar     +103.2, read-    +24.6
                         crossbar select                                              modify-write
   instruction buffers   +219.6, address, enables and    +105.2, read through the     none             +23.1
                         write data                      decoder
   ====================  ==============================  ===========================  ===============  ========

A later macro clock adds its shift to setup into the macro and to hold out
of it, and takes it from setup out of the macro and from hold into it. Table 8
gives the side that each kind needs, how far the clock can move before the
other side falls under 20 ps of setup slack, and the shift that leaves both
sides equal. The FF figures move by about half the SS shift, because the
tree's FF arrivals are 0.44 to 0.49 of its SS arrivals, so hold into the
macros allows a little more than its FF margin shows (an estimate).

.. table:: Table 8. Moving the macro clock at SS (ps)

   ====================  ========  =========  ====================  ================  ==================
   Macros                Worse     Helped by  Room before the       Equal sides       FF hold into at
                         side                 other side is 20 ps                     20 ps allows
   ====================  ========  =========  ====================  ================  ==================
   register macros       into      later      46.4 later            24 later, +42.6   12.8 at FF, about
                                                                                      29 at SS
   banks                 into      later      65.5 later, 14.0 at   30 later, +55.0   4.6 at FF, about
                                              global route                            10 at SS
   instruction buffers   out of    earlier    199.6 earlier         57 earlier,       no bound, hold
                                                                    +162.4            into gains
   ====================  ========  =========  ====================  ================  ==================

The banks' room at global route is set by the response crossbar, which has
+34.0 ps there (section 4). The setup-critical and hold-critical pins into
the register macros and banks are different pins. The narrowest window of
SS setup plus FF hold at one pin is 67.2 ps at a register macro and 59.5 ps
at a bank.

Table 9 gives the offsets that follow. Each is the partner mean plus the
offset, so the shift it makes is the offset less today's mean arrival, and
the builder may land up to 15 ps either side.

.. table:: Table 9. Proposed ``macro_clock_offset``

   ================  ======  ============  ========================================================
   Level             Offset  Shift from    Expected at the final database
                     (ps)    today (ps)
   ================  ======  ============  ========================================================
   ``lane_cluster``  +10     about +27     into about +46, out of about +39, FF hold into about +21
   ``scratchpad``    +20     about +10     into about +34, out of about +75, response crossbar at
                                           global route about +24, FF hold into about +20
   ``wacke_vpu``     -30     about -47     into about +173, out of about +152, FF hold into gains
   ================  ======  ============  ========================================================

The top's instruction buffers do not limit the top, whose worst stage is
elsewhere, so any offset from -60 to 0 ps serves. The banks gain least,
because their FF hold and the band at global route both bound a later clock.

4 The band
==========

The band is the bank read data crossing the scratchpad to the response
registers (``u_response.resp_data`` and the like, which drive ``resp_*``)
and to the egress buffer. Table 10 gives its worst setup slack at each stage.
In A0 the band had +62 ps placed and -202 ps at global route.

.. table:: Table 10. Band at SS (ps)

   ================================  ===========  ============  ===========
   Stage (endpoints)                 Placed       Global route  Final
   ================================  ===========  ============  ===========
   response crossbar (512)           +128.3       +34.0         +85.5
   bank read to the egress buffer    +214.2       +135.5        +139.9
   (1,536)
   ================================  ===========  ============  ===========

The band loses 94 ps of slack from placement to global route, against 264 ps
in A0, and stays positive. At global route the worst response path is bank 3's
read data through two repair buffers, an ``AO332x1`` and an ``OR5x2``
(486.1 ps of cells, 93.5 ps of wire). At the final database the worst is bank
10's read data, which reaches its first gate through 351.5 ps of wire with no
buffer, and then passes three gates (203.1 ps). The bank's clock arrives
77.0 ps after the response register's, 53.0 ps after the reconvergence
credit, so the response registers are early in the tree.

5 Area
======

Table 11 gives the synthesized cells and area of C0 (``build/c0``) and A0
(``build``) from the synthesis logs. The ceiling is 1.5 times the cells of
each level's C0 limits, as the sign-off size check counts it. Starting
utilization is counted by ``scripts/targets_start.tcl`` on each floorplan.

.. table:: Table 11. Synthesis against the ceilings and outlines

   ================  =======  =======  ========  ======  =========  =========  ======  ======  =====
   Level             Cells    Cells    Ceiling   Share   Area C0    Area A0    Start   Start   Limit
                     C0       A0                 C0      (um2)      (um2)      C0      A0
   ================  =======  =======  ========  ======  =========  =========  ======  ======  =====
   ``lane_cluster``  9,583    9,266    54,000    17.7%   2,127.3    2,106.3    54.0%   53.5%   56%
   ``scratchpad``    53,949   53,298   78,000    69.2%   13,865.2   13,839.9   47.99%  47.9%   48%
   ``wacke_vpu``     30,799   30,567   33,000    93.3%   5,734.0    5,725.2    none    none    none
   ================  =======  =======  ========  ======  =========  =========  ======  ======  =====

The top keeps 2,201 cells under its ceiling. A0's top synthesis log gives
30,567 cells, where the README's table gives 30,558 for release 1.0.1. The scratchpad's floorplan
reports a core 137.7 um high against 137.43 um needed (A0 137.16 um)::

    outline: 232.0 x 138.78 um, cells 9418.330079996049 um2, macros 5617.919999999999 um2, core 137.7 um high against 137.43 um needed

By the floorplan's own sizing (2% spares, 48%), about 37.5 um2 of cell area
counted as scan flops is left before the outline no longer fits, against
62.8 um2 in A0. The starting-utilization check rounds to the whole percent
and would pass up to 48.5%, but the floorplan refuses the outline first.

6 Not run or not checked
========================

* The top was not read after its second build, which stopped at global route
  with 13 congested edges. Its final figures are the first build's.
* The top's global route was not timed. The partitions' global route was run
  in memory and does not equal the one of their detailed route stage.
* Only the worst path to each macro pin was kept into the macros, so a stage
  hidden behind a worse one at the same pin is not listed.
* The offsets of Table 9 were not tried. Their figures assume that each path
  moves by exactly the shift and that FF arrivals move by half of it.
* Hold repair after a moved clock, and its cost in setup, was not estimated.
* The macros have typical views only, so every macro figure is an estimate.
* The differences from the stage logs listed in section 1 were not traced.
* The shift mode was not timed, and the sign-off command was not run.
