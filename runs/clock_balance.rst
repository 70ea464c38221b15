.. ============================================================================
.. clock_balance.rst : partition clocks balanced on the routed top
.. ============================================================================

==================================================
Partition clocks balanced on the routed top (A0)
==================================================

1 Cause
=======

The top's clock tree stage feeds each partition's clock pin through a chain of
delay cells. It balances the pin arrival plus the partition's latest clock tree
path from its extracted view against the mean arrival at the top's own
registers. The arrivals at the top are taken from placement estimates, and the
top's own tree is faster once routed and extracted. In the run of the hold
buffers record (top flow of commit 0ea0e02) the top's registers came out
57 ps before the scratchpad's, and the flat port skew at SS was 81.5 ps
against 58.8 ps. The full rebuild passed with 49.6 ps, only because its
error was smaller.

Run ``clock_balance`` is a copy of a clean clone at 05f4f69, with the
scratchpad pins of the commit after it, and of its full build. The clock tree stage balanced every partition to within 8 ps on
estimates::

    partition clock: top registers at 705.1 ps late, 345.1 ps early, 38 delay cells
    partition clock: u_cluster0 pin 539.6 + 168.8 = 708.4 ps late (+3.3), pin 248.5 + 92.2 = 340.7 ps fast (-4.4)
    partition clock: u_scratchpad pin 275.4 + 434.7 = 710.1 ps late (+5.0), pin 121.8 + 229.9 = 351.6 ps fast (+6.5)

On the routed database with its extracted wires, and with the same measure,
the partitions were 28 to 59 ps late at SS::

    partition clock: routed, top registers at 643.5 ps late, 304.9 ps early, 2 root delay cells
    partition clock: routed, u_cluster0     699.4 ps late ( +55.9),   335.2 ps early ( +30.3), 11 delay cells
    partition clock: routed, u_cluster2     671.3 ps late ( +27.8),   326.7 ps early ( +21.7), 7 delay cells
    partition clock: routed, u_scratchpad   687.5 ps late ( +44.0),   340.3 ps early ( +35.4), 0 delay cells

This build passed the flat check at 44.8 ps, again by chance. Its flat
insertion at SS was 604.5 ps at the top's port registers, 659.4 ps and
662.2 ps at clusters 0 and 1 and 619.2 ps at the scratchpad.

2 Fix
=====

The ECO stage of the top now sources the partition clock script again before
its repair, on the routed database. The script reads the extraction into the
timer at both corners and takes the same measure as the clock tree stage. It
then sets the number of delay cells in each chain, adding or removing them. The
root chain in front of the top's own tree grows only as far as the latest
partition needs once its own feed chain has no cells left, and shrinks where
the top is later than every partition can reach. The delay of one
cell is the mean of the chain cells as extracted (33.7 ps at SS late in this
run). Added cells are placed beside the pin they drive, and legalization moves
them alone. The wires of the nets whose pins changed are removed, and the
global and detailed routes redo only those nets. The stage then extracts and
measures again::

    partition clock: 33.7 ps a delay cell, changes root +1, u_cluster0 -1, u_cluster1 -1, u_cluster2 +0, u_cluster3 +0, u_scratchpad +0
    partition clock: balanced, top registers at 677.6 ps late, 320.7 ps early, 3 root delay cells
    partition clock: balanced, u_cluster0     666.5 ps late ( -11.1),   320.0 ps early (  -0.7), 10 delay cells
    partition clock: balanced, u_cluster2     671.6 ps late (  -6.0),   326.8 ps early (  +6.1), 7 delay cells
    partition clock: balanced, u_scratchpad   687.8 ps late ( +10.2),   340.4 ps early ( +19.7), 0 delay cells

The partitions' stages skip the new step. After ``make top-final`` both
partitions' final DEFs were identical to those of the build before.

3 Results
=========

The following table gives the figures of ``make flat-timing`` and of the top's
final stage before and after the change, on the same partitions. The
functional mode is shown, and the shift mode gave the same skew.

==========================================  =================  =================
Figure                                      Before             After
==========================================  =================  =================
Flat port skew, SS (at most 58.8 ps)        44.8 ps            39.0 ps
Flat port skew, FF (at most 58.8 ps)        20.5 ps            36.5 ps
Flat setup, SS                              +26.5 ps           +26.5 ps
Flat hold, SS                               +39.2 ps           +48.2 ps
Flat hold, FF                               +19.0 ps           +19.0 ps
Flat setup across the boundaries, SS        +64.6 ps           +37.6 ps
Flat hold across the boundaries, FF         +19.0 ps           +25.0 ps
Top final setup, SS                         +12.5 ps           +40.2 ps
Top final hold, SS                          +50.3 ps           +48.2 ps
Top final hold, FF                          +21.5 ps           +19.1 ps
Flat insertion mean, top / scratchpad, SS   604.5 / 619.2 ps   636.8 / 619.5 ps
Flat insertion mean, top / scratchpad, FF   326.9 / 327.1 ps   343.6 / 327.2 ps
==========================================  =================  =================

The top's earlier stages kept setup at SS and hold at FF (clock tree
+52.4 ps and +20.0 ps, global route +48.8 ps and +19.9 ps). The new step
leaves the detailed route with 0 router markers. ``make reserve-wacke_vpu``
passed with +642.3 ps out of ``regroup_select`` and +701.8 ps into it. No path
between top and partitions fails at the final stage.

The skew at SS is now set by the scratchpad's own port registers (604.4 to
662.1 ps, on 70% of the registers that set the mean). The latest of them is
39.0 ps after the mean. The skew at FF is set by the top's latest register,
since the top is now 16 ps after the scratchpad there.

4 Limits
========

* The partition's latency is taken as its latest clock tree path, as in the
  clock tree stage. For the clusters it matched flat timing within 1 ps at SS.
  For the scratchpad it stood 29 ps (SS) and 35 ps (FF) after the mean of the
  scratchpad's port registers, so the balanced top lies about 17 ps after the
  scratchpad in flat timing. The view's latency is also taken without the
  top's derate.
* Only this one build was run. The build of 81.5 ps no longer exists and was
  not rebuilt. No sign-off run was made. The step was also run on the routed
  top of the earlier rebuild, which has no root delay cells, to exercise
  adding cells to the root and to every chain. That database predates the
  current constraints, so its timing is not reported.
* The ECO stage's first report (``slack routed``) is timed without the
  extracted wires at every level, since the extraction reaches the timer
  only through a parasitics file. At the top, the repair now decides on the
  balanced and extracted timing, which met setup and hold, so no repair round
  ran. Fast hold at the top's final stage is +19.1 ps, short of the repair's
  20 ps margin but met.
* The top's ECO stage reads the partition clock script, and its rule lists it
  only through the clock tree stage before it.
