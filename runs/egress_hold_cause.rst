.. ============================================================================
.. egress_hold_cause.rst : cause of the hold cells on A0's egress paths
.. ============================================================================

==========================================
Hold cells on the egress paths of A0
==========================================

1 Run
=====

The egress stream leaves the scratchpad partition from its egress registers
and crosses the top to the east edge through a port buffer each. In A0's
final top, the 602 egress paths (``m_axis_tdata``, ``tkeep``, ``tlast``,
``tuser`` and ``tvalid``) carry 2,577 hold cells (five a path at the median,
up to seven). Run ``fast_grade_timing`` found that these cells limit the
unit's ports at a clock period of 1.0 ns. This run looks for their cause at
FF in the functional mode, before the hold repair of revision C0 is set up.

The databases are A0's final netlists and SPEF and the partitions' timing
views of release 1.0 in ``build/``, whose final DEF digests begin with
9c53ab5754fa5361 (``lane_cluster``), e3f5f647a96888f2 (``scratchpad``) and
e9fff16918074d5f (``wacke_vpu``). The top's clock tree database
(``build/wacke_vpu/cts.odb``) of the same build is read for the global route
stage. The sessions ran at commit 892da96 with ``scripts/egress_hold.tcl``
added. The files that they read besides the databases (the top's SDC, the
flat loading script and the top's settings) are unchanged since a0f0e02.
Nothing in the design, the constraints or the layout was changed, and no
database was written.

``scripts/egress_hold.tcl`` runs in the layout tool from the repository's
root, with ``LEVEL=wacke_vpu`` and the settings of Table 1. Each scope writes
one CSV file a step into ``EGRESS_DIR``, with a row for each egress port.
The scope ``alone`` compares its rows with those of ``flat`` where that file
exists, so ``flat`` runs first.

.. table:: Table 1. Settings of the script

   ================  ================================  ==================================================
   Variable          Default                           Meaning
   ================  ================================  ==================================================
   ``SCOPE``         ``alone``                         ``alone``: the top's final netlist and SPEF with
                                                       the partitions' views of the corner; ``flat``:
                                                       every level's netlist and SPEF, loaded as the flat
                                                       timing check loads them; ``route``: the top's
                                                       global route stage replayed from its clock tree
                                                       database, at both corners
   ``CORNER``        ``fast``                          corner timed (``slow`` or ``fast``)
   ``EGRESS_DIR``    ``build/egress_hold``             folder of the CSV files
   ``HOLD_MARGIN``   20                                hold margin of the replayed repair, in ps
   ``HOLD_OPTIONS``  none                              further options of the replayed hold repair
   ``REPORT_PORT``   ``m_axis_tdata[0]``               port whose hold path is printed in full
   ``THREADS``       4                                 threads
   ``PLATFORM_DIR``  ``$FLOW_HOME/platforms/asap7``    platform folder
   ================  ================================  ==================================================

The scopes ``alone`` and ``flat`` time the egress ports with the hold cells
in, take every hold cell of the egress paths out in memory, and time them
again. Each cell must drive exactly one load, so that no other path changes.
The wires of the removed nets go with them, and the remaining net keeps its
extracted parasitics. The slack lost beyond the cells' own delay is printed
and lies between -17.3 and +6.7 ps (median -0.4 ps). The scope ``route``
reproduces the stage's figures: its repair adds 2,471 hold cells, as the
stage's log does, and its worst egress hold before the repair is the log's
9.1 ps. Table 2 gives the sessions, each on 4 threads.

.. table:: Table 2. Sessions

   ==================================  ========  ===========================================
   Session                             Time (s)  Purpose
   ==================================  ========  ===========================================
   ``SCOPE=flat``                      22.5      flat hold at FF, cells in and out
   ``SCOPE=alone``                     6.3       top with its views at FF, cells in and out
   ``SCOPE=alone CORNER=slow``         6.4       the same at SS
   ``SCOPE=route``                     20.9      the global route stage and its repair
   ``SCOPE=route HOLD_MARGIN=0``       22.5      the same repair with a margin of 0 ps
   ``SCOPE=route HOLD_OPTIONS=...``    21.0      the same repair keeping nothing in hand
   ==================================  ========  ===========================================

``HOLD_OPTIONS`` in the last session named the layout tool's own option that
keeps nothing in hand at ends that meet the margin. Being the tool's own, it
is not named outside ``tools/``.

2 Launching registers and reference
===================================

Every egress port is launched by a register of the scratchpad
(``u_scratchpad/u_egress.m_axis_*``, one for each of the 602 ports). The top
has no register on these paths, only buffers and the hold cells. The
top's budget counts from ``at_mean_arrival clk``, which picks the register
nearest the mean clock arrival. When the top is timed alone, as in its own
layout and sign-off, that register is one of the top's. Flat, where the
partitions' registers count too, it is one of the scratchpad's. Table 3
gives the arrivals at FF. With the views, the registers' arrival is the
arrival at the scratchpad's clock pin (99.9 ps early, 114.4 ps late) plus the
view's clock tree paths (207.2 ps and 234.7 ps at the pin's slew of 7.4 ps).

.. table:: Table 3. Clock arrivals at FF (ps)

   ===================================  ===========================  ===========================
   Figure                               Flat                         Top alone with views
   ===================================  ===========================  ===========================
   Egress registers, early              299.1 to 311.2 (307.5)       307.1
   Egress registers, late               342.0 to 354.2 (350.0)       349.2
   Reference register                   scratchpad queue entry       top issue stage
   Reference, early and late            304.5 and 349.3              311.4 and 354.4
   Capture arrival of the hold check    349.3                        354.4
   Reconvergence credit                 21.4 (up to 28.1)            2.4
   ===================================  ===========================  ===========================

The reference is
``u_scratchpad/g_queue[4].u_queue.g_entry[2].entry[38]$_DFF_P_/CLK`` flat and
``u_core.u_issue.pair_info[67]$_DFF_P_/CLK`` with the views.

The egress registers therefore sit at the reference. In the top's own
timing they arrive 4.3 ps before it early and 5.2 ps before it late, and
flat 3.0 ps after it early and 0.7 ps after it late (medians). The hold
check compares their early arrival with the reference's late one, which lie
47.3 ps apart with the views (41.8 ps flat at the median register), mostly
through the 5% derates on about 330 ps of clock tree. Flat, the two clock
paths share the scratchpad's upper tree and 21.4 ps of that comes back.
With the views they share only the clock port's first buffer, and 2.4 ps
comes back.

3 The scratchpad's view
=======================

The fast view's clock-to-output arc at an egress pin holds the scratchpad's
own insertion delay. At ``m_axis_tdata[0]`` it is 279.4 ps at FF under the
top's early derate. Flat timing gives 209.3 ps from the clock pin to the
egress register, 35.7 ps from its clock to its output and 33.9 ps of
inverters to the pin, 0.5 ps less in all. The top adds nothing to the arc,
and the arrival at the first top cell after the partition is the same in
both timings to within -1.3 and +2.2 ps over all 602 ports (median
-0.3 ps). The insertion delay is therefore counted exactly once, neither
twice nor left out.

4 Hold with and without the cells
=================================

Table 4 gives the hold slack of the 602 egress ports with the hold cells in
and with them taken out. The cells' delay is measured on each port's worst
early path, and on its worst late path, which the setup check pays for.

.. table:: Table 4. Egress hold slack, minimum and median (ps)

   ===================  ===============  ===============  ===============  ================  ================
   Timing               Cells in         Cells out        Ports under      Cells, early      Cells, late
                                                          20 ps, out       path (median)     path (median,
                                                                                             max)
   ===================  ===============  ===============  ===============  ================  ================
   Flat, FF             +93.2, +164.1    +32.8, +44.6     0                120.6             156.0, 180.0
   Top alone, FF        +69.4, +139.3    +7.9, +19.8      313              120.4             156.1, 180.2
   Top alone, SS        +168.7, +324.4   +50.1, +69.7     0                251.1             347.8, 402.1
   ===================  ===============  ===============  ===============  ================  ================

Flat at FF, every egress port meets hold by at least 32.8 ps with no hold
cell, above the flow's margin of 20 ps. The top alone is 24.5 ps more
pessimistic at the median (18.3 to 31.6 ps over the ports), nearly all of it
the capture arrival (5.1 ps) and the reconvergence credit (19.0 ps) of
section 2. It meets hold without the cells too, and 313 ports lie under the
margin by at most 12.1 ps. At SS no cell is needed. The cells cost up to 402.1 ps on the late
paths at SS, which is the padding that run ``fast_grade_timing`` met. These
lines of the reports of ``m_axis_tdata[0]`` with the cells out are flat and
then alone::

       1.4  309.2 ^ u_scratchpad/u_egress.m_axis_tdata[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      36.9  346.0 ^ u_scratchpad/u_egress.m_axis_tdata[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      21.3  400.0 v rebuffer4286/Y (BUFx2_ASAP7_75t_R)
       0.4  349.3 ^ u_scratchpad/g_queue[4].u_queue.g_entry[2].entry[38]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -21.4  335.8   clock reconvergence pessimism
             64.9   slack (MET)

     279.3  379.1 v u_scratchpad/m_axis_tdata[0] (scratchpad)
      20.9  400.0 v rebuffer4286/Y (BUFx2_ASAP7_75t_R)
       0.9  354.4 ^ u_core.u_issue.pair_info[67]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      -2.4  360.0   clock reconvergence pessimism
             40.8   slack (MET)

5 Where the cells came from
===========================

Of the 2,577 cells, the clock tree stage put in 648 and the global route
stage 1,929. The count of 1,931 in run ``hold_buffers`` belongs to an earlier
build. On the global route stage's estimated wires the egress ends stood at
+9.1 ps at FF (median +16.6 ps) with the clock tree stage's cells, and at
-26.1 ps (median -15.6 ps) without them. To reach the margin from no cell at
all they needed at most 46.1 ps (median 35.6 ps). The estimate is more
pessimistic than the extraction because it puts the top's reference register
41.9 ps later at FF (396.3 ps against 354.4 ps) and the egress data only
7.6 ps later. Table 5 gives the stage's repair as the flow runs it and in two
variants.

.. table:: Table 5. Hold repair of the top's global route stage, egress ports

   ================================  ========  =======  ===============  ========  =========  ===============
   Repair                            Cells     Cells    Hold at FF,      Gained,   Cells,     Setup at SS,
                                     added,    on the   min and median   median    late path  min and median
                                     all ends  egress   (ps)             (ps)      at FF      (ps)
   ================================  ========  =======  ===============  ========  =========  ===============
   before the repair                 none      648      +9.1, +16.6      none      38.5       276.7, 349.7
   margin 20 ps, as in A0            2,471     2,577    +35.0, +104.5    88.0      155.0      46.3, 94.7
   margin 0 ps                       2,180     2,316    +35.0, +100.5    84.3      151.4      57.4, 103.8
   margin 20 ps, none kept in hand   526       1,122    +20.4, +32.3     18.9      63.1       192.3, 306.0
   ================================  ========  =======  ===============  ========  =========  ===============

The repair as A0 runs it raised every egress end by 88.0 ps at the median,
where about 3.4 ps would have reached the margin, and the 127 ends that
already met 20 ps gained 81.4 ps at the median. With a margin of 0 ps, which
every egress end already met, it still added 84.3 ps. At ``m_axis_tdata[0]``
it took the slack from 18.4 ps to 101.7 ps with three cells (82.0 ps). The
repair keeps hold slack in hand at ends that meet hold narrowly, and pays for
it from setup slack at SS, which the egress paths had at 1176 ps (349.7 ps at
the median before the repair, 94.7 ps after it).

6 Cause and fix
===============

The egress hold cells are not called for by the minimum output delay of
0 ps, the scratchpad's view or the clock feed. The egress registers arrive
within 5.2 ps of the budget's reference at FF, the view carries the
scratchpad's insertion delay exactly once, and flat timing meets hold at
every egress port by 32.8 ps or more with no cell at all. The cells are the
top's hold repair at its global route stage, which by default keeps hold
slack in hand at ends that meet the margin narrowly, spending setup slack
at SS on it. There it put 1,929 cells on the egress paths and raised them by
88.0 ps at FF, where its own estimate needed at most 46.1 ps from no cell,
and it does the same with a margin of 0 ps. That estimate is itself
pessimistic by about 34 ps (the top's tree later on estimated wires) and by
a further 24.5 ps against flat timing (the view shares only the clock port's
first buffer with the top's reference), which accounts for the one or two
cells a path that a repair stopping at the margin still adds.

C0 keeps the specification's minimum of 0 ps, its SDC and the flow's hold
margin of 20 ps, and its hold repair stops at the margin. C0 takes this at
every level, not at the top alone: ``set hold_at_margin 1`` in
``flow/c0/grade.tcl`` has every hold repair of the flow (the clock tree
stage, the partitions' and the top's global route stages and the routed
ECO) add the layout tool's option that keeps nothing in hand, from a hook in
``tools/layout_hooks.tcl`` as the tree's skew bound comes. A0 and B1 do not
set it, and the release guard must show both rebuilding to their digests.
On A0's global route stage this gives 526 cells instead of 2,471, 1,122 cells
on the egress paths instead of 2,577 (63.1 ps on the late path at FF instead
of 155.0 ps), egress hold at FF of +20.4 ps or more, and egress setup slack
at SS of 306.0 ps at the median instead of 94.7 ps. ``SCOPE=flat`` on C0's
final databases then shows what is left on the egress paths.

7 Not run or not checked
========================

* Only the functional mode was timed, at FF, with the top alone also at SS.
  The shift mode and the scan chain ends were not timed.
* The option that keeps nothing in hand was tried in memory at the top's
  global route stage alone. No layout was built with it, so its effect on
  the later stages, on the final flat timing and on the rest of the top's
  hold cells is unknown. The clock tree stage's repair (648 egress cells) was
  not replayed, and the routed repair of the ECO stage, which ran no round in
  A0's top, was not examined.
* How far the repair pads an end by default was measured on these ports
  only, not derived. The partitions' own hold repairs use the same default,
  and their hold cells were not examined here.
* Removing a cell drops its wires and keeps the extraction of the remaining
  net, so the figures with the cells out carry the error of section 1
  (-17.3 to +6.7 ps against the cells' own delay).
* The periods and port budgets of C0 were not applied. The figures are at
  A0's 1176 ps.
* The sign-off command was not run.
