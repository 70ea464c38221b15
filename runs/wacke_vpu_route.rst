.. ============================================================================
.. wacke_vpu_route.rst : clock trees of the levels and routing of the top
.. ============================================================================

==========================================
Clock trees of the levels, top-level route
==========================================

1 Macro clocks in the partitions
================================

After the clock tree the scratchpad's 16 bank macros were clocked about 250 ps
ahead of its registers, because each macro clock buffer hung a fixed two levels
above the nearest register leaf. ``flow/cts.tcl`` now measures the choice. For
each macro it takes the mean late arrival at SS of the registers that send data
to the macro or take data from it (the fan-in of its inputs and the fan-out of
its outputs, 1,521 registers for a bank), and feeds the macro's own BUFx12 from
the tree net whose arrival, plus the buffer's delay, comes nearest to that
mean. Each choice is timed, and up to eight feeds within 120 um are tried until
one lands within 15 ps. Nets that drive registers are not used, since the
buffer's load would move those registers. Hold repair may now also use the
platform's ``HB*xp67`` delay cells.

The trial ran the clock tree stage on the scratchpad's placed database of the
day, in a folder of its own, at 4 threads. Table 1 compares it with the stage
of the scratchpad's routing record.

.. table:: Table 1. Scratchpad clock tree stage, before and after

   ====================================  ==================  ==================
   Figure                                Fixed rise of 2     Measured feed
   ====================================  ==================  ==================
   Register tree latency, skew (SS)      410 to 425, 15.4    410 to 425, 15.4
   Bank clock against register mean      about -250 ps       +7 to +18 ps (SS),
                                                             -1 to +11 ps (FF)
   Setup WNS after the tree (SS)         -165.7 ps           -13.9 ps
   Hold WNS after the tree (SS / FF)     -49.0 / -31.6 ps    -41.5 / -28.1 ps
   Hold buffers                          12,895              10,133
   Cell area after repair                16,917 um2          16,522 um2
   Setup WNS after repair (SS / FF)      +8.3 / +177.8 ps    +6.5 / +189.6 ps
   Hold WNS after repair (SS / FF)       +32.0 / +20.0 ps    +38.4 / +20.0 ps
   ====================================  ==================  ==================

The banks were never the main cost of hold. Of the 15,879 endpoints under the
20 ps hold margin at FF after the tree, 5,887 are queue entries loaded from
``req_bits`` and 1,594 are ingress beat registers loaded from ``s_axis_tdata``,
both inputs with a minimum delay of 0, and about 5,000 are scan inputs of flops
that follow each other on a chain. The lane cluster's four register files
landed within 15 ps of their registers, and its hold buffers fell from 889 to
560. The partitions' own builds of 05:34 and 05:38 used this stage, and their
banks and register files landed within 18 ps of their registers.

2 The top's clock tree
======================

Each partition is a hardened block whose clock port reaches its registers
through its own tree. ``flow/wacke_vpu/partition_clocks.tcl`` takes that
latency from each view's latest clock tree path (at the slew that the top
drives into the pin), gives each partition's clock pin a BUFx12 of its own just
outside the partition, fed from the clock port, and buffers the long wires. The
top's own tree is delayed at its root, and each partition's feed alike, until
the top's registers, each partition's registers and the instruction buffers
meet. The stage then reports every crossing.

Table 2 gives the clock tree stage of the top, on the RTL of commit 33913bf
and the floorplan of section 3, with the partitions' views written from their
routed databases of 05:34 and 05:38.

.. table:: Table 2. Top clock tree (late arrivals at SS, early at FF)

   ====================================  ==========================================
   Figure                                Value
   ====================================  ==========================================
   Top's own tree (6,609 sinks)          613 to 623 ps, skew 10.3 ps, 441 buffers
   Partition latency from the views      172 ps (cluster), 468 ps (scratchpad), SS
   Top's registers after root delay      745.9 ps (SS), 368.0 ps (FF), from 647.1
   Partitions' registers against them    -15.7 to +8.3 ps (SS), -13.0 to +4.6 ps (FF)
   Instruction buffers against theirs    +9.5 to +11.0 ps (SS), +4.9 to +6.5 ps (FF)
   Delay cells (BUFx4)                   38
   Hold buffers                          2,172
   Setup WNS after repair (SS / FF)      +63.7 / +290.2 ps
   Hold WNS after repair (SS / FF)       +44.7 / +20.0 ps
   Worst crossing, setup (SS)            +70.0 ps, cluster to port (scan_out)
   Worst crossing, setup between levels  +87.3 ps, top to cluster
   Worst crossing, hold (FF)             +21.4 ps, scratchpad to top
   ====================================  ==========================================

The crossings were judged one corner a session (``make crossings-cts``), on
placement estimates. A delay cell adds about 35 ps at SS, so each partition
lands within about half of that of the top's registers.

3 Routing of the top
====================

The partitions leave the top M7 alone, which runs north and south, so every
top wire that turns does so in a channel, an edge gap or the strip. On the
floorplan of the first placement record the top does not route. With the RTL
of commit c103a5a its global route after the tree overflowed by 148,853 tracks::

    Total          3207379       1752944           54.65%            18 / 30 / 148853
    [INFO GRT-9011] Tightest area (232.6, 116.3) (234.8, 118.6) um: 962% of what detailed routing can fill; 33.7% of the die is above 100%.

Two causes were found. First, the clusters' request and response pins lie at
x 42 to 99 um of their band edge, while the scratchpad's lane pins for the two
clusters above it (and the two below) are interleaved over x 76 to 139 um, so
about 800 wires in each 8 um channel move 35 to 55 um sideways. Second, the
4 um edge gaps and the 46 um strip are too small for the top's own wires and
logic. Trial global routes of the placed top, each a floorplan and placement of
its own, gave the figures of Table 3. The netlist of 02:01 is the top's
synthesis of the first placement record. The aligned pins were made by rewriting
only the pin shapes of the partitions' abstracts, so that each lane pin stands
straight across the channel from the cluster pin it joins. The partitions'
layouts were not changed.

.. table:: Table 3. Trial global routes of the placed top

   ===================================================  =======  ==========  =============
   Floorplan                                            Netlist  Overflow    Die over 100%
   ===================================================  =======  ==========  =============
   240 um die, 4 um gaps, 46 um strip                   02:01    69,788      14.8 %
   and stream ports level with the band's pins          02:01    71,935      13.8 %
   and nets between partitions kept whole               02:01    62,979      12.6 %
   and 10 um channels beside the band                   02:01    64,452      14.0 %
   Third row, lane pins aligned                         02:01    2,910       0.8 %
   Third row                                            c103a5a  148,449     29.7 %
   Third row, lane pins aligned                         c103a5a  52,471      6.8 %
   and 248 um die with 8 um gaps                        c103a5a  14,574      3.7 %
   and a 56 um strip                                    c103a5a  1,212       0.6 %
   and a 64 um strip                                    c103a5a  1,920       0.6 %
   Ninth row, partitions' pins as they are              c103a5a  52,080      4.8 %
   Ninth row, lane pins from ``lane_pins.tcl``          c103a5a  2,142       0.7 %
   and a layer adjustment of 0.15 in place of 0.25      c103a5a  377         0.8 %
   and a layer adjustment of 0.05                       c103a5a  17          0.9 %
   Ninth row, lane and operation pins from              c103a5a  24          0.1 %
   ``lane_pins.tcl``
   and a layer adjustment of 0.20                       c103a5a  1           0.3 %
   ===================================================  =======  ==========  =============

The last five rows ran both partitions' floorplans with their pins placed by
``flow/wacke_vpu/lane_pins.tcl``, and took the abstracts from those
floorplans. It puts each cluster's 420 lane pins at its inner corner in a fixed
order, and each of the band's lane pins straight across the channel from its
cluster pin. With the lane pins alone, what is left lies in the 8 um channel
between the two northern clusters, whose inner edges then carry the decoded
operations and outcomes of both (about 440 pins on 39 um). In the last two
rows those 218 pins of each cluster stand on its outer edge near the inner
corner, where the top's M7 wires from the strip reach them without turning.

The top's floorplan now keeps the stream ports level with the band's pins, the
nets between partitions whole, and a 248 um die with 8 um edge gaps and a 56 um
strip (aspect 1.18). The band and the clusters keep their widths. With the
partitions' pins as they are, the top's own build on commit 33913bf stops at
global route with 33,024 tracks of overflow (5.2 % of the die above 100 %), and
the lane pins belong to the partitions' floorplans.

3.1 The whole chain on trial abstracts
--------------------------------------

The stages after placement were run on the trial of the row before last of
Table 3 (the partitions' own floorplans with ``lane_pins.tcl``, their routed
views for timing, 6 threads), with the flow as it now stands, from the placed
top to a merged GDS. Table 4 gives the figures.

.. table:: Table 4. Trial top from placement to GDS

   ====================  =========  ==========  ===========  ===========  ========  ==========
   Stage                 Instances  Area (um2)  Setup SS/FF  Hold SS/FF   Overflow  Violations
   ====================  =========  ==========  ===========  ===========  ========  ==========
   Placement             49,790     56,509      +84.2        +19.2
   Clock tree, repaired  53,089     56,765      +61.0/+292   +43.8/+20.0
   Global route,         57,848     57,108      +65.4/+328   +48.1/-5.6   35
   repaired
   Detailed route        57,848                 -19.6/+283   -62.2/-41.2            0
   ECO on extraction     60,371                 +42.3/+311   +50.1/+21.7            0
   Final                 60,371     57,254      +42.3/+311   +50.1/+21.7            0
   ====================  =========  ==========  ===========  ===========  ========  ==========

Area counts the partitions' outlines. The global route left 29 congested gcell
edges (35 tracks) at the northern clusters' inner corners, which the stage
allows up to 40, and the detailed route closed them. It lost the hold that the
global route's repair had made, mostly on the ingress inputs (``s_axis_*``,
minimum input delay 0) into the band and on the issue outputs into the
clusters. The ECO stage (the layout tool's repair on extracted parasitics, in rounds
that route and extract again) added 2,518 hold buffers and ended with no
router marker. The partitions' registers stood within -4.3 to +11.7 ps (SS)
and -1.5 to +14.0 ps (FF) of the top's. The merge placed the partitions' own
GDS (those of the routed partitions, whose pins differ from the trial's) in
their orientations, and the hand-off step wrote the fast view from the final
database.

A first run of this trial, before the tree's own nets were held during the
repair of the clock port's wire, left the band's registers 43 ps late and ended
with the same figures within 8 ps. On its final database the sign-off command
(``--only slack,electrical,clocks``, 2 jobs) passed slack (42 items: worst
setup +117 ps at SS and +346 ps at FF, worst hold +49 ps at SS and +21 ps at
FF, shift mode +4.37 ns and the same hold) and electrical (13 items). The
final crossings of that run, judged one corner a session, were all met: worst
setup +34.4 ps at SS (band to ``m_axis`` ports), worst hold +38.0 ps at FF (top
to clusters).

3.2 Global route without overflow
---------------------------------

At commit 0ea0e02 the top's global route left 60 congested gcell edges
(71 tracks), and 123 (150 tracks) after its repair, and the stage let up to
150 through to detailed routing. The full rebuild of that commit and a repeat
of its stages up to global route in a folder of its own gave the same
figures. The router's layer table shows the largest share of the overflow on
M6, and its report places none of the edges over a partition::

    M6              375886        127014           33.79%             1 /  0 / 27
    M7             1160513        186059           16.03%             0 /  1 / 10
    Total          4032943        893601           22.16%             3 /  3 / 71
    [INFO GRT-9011] Tightest area (125.4, 234.8) (127.7, 237.1) um: 106% of what detailed routing can fill

Of the 60 edges, 35 were horizontal, in the strip over and beside the two
inner instruction buffers (x 65.8 to 67.5 um and 178.7 to 187.8 um), and 24
were upright, at the mouth of the channel between the northern clusters
(x 121 to 128 um, y 234.6 to 236.8 um). The last lay at the foot of that
channel. The M7 wires that crowd the centre of the band in the layout picture
are not among them. Counted from the router's segments, 348 nets cross the
middle of the band on M7, all but 29 of them between x 72 and 184 um, with at
most 4 wires on any gcell (0.57 um) over the band, where about 6 M7 tracks
are usable.

Two causes were found. The inner buffers stood inside the strip's logic, at
x 60 and 179.64 um. Over a buffer only M6 runs east and west, and about
12 um of rows remain below it. Placement spreads the core control's
5,400 um2 of cells over the whole strip, so about 800 horizontal wires
crossed each inner buffer (785 at x = 64 um, 803 at x = 184 um). The router's first routes overflowed by
27,881 tracks. With the router's rounds of rip-up turned off, 2,132 of the
2,390 congested edges left were horizontal ones in the strip, most of them
along these buffers.

Global placement also used the channels as room for the core control. Of the
154 issue registers of ``u_cluster0``, 75 stood in the channel between the
northern clusters. Of the 308 issue registers of the southern clusters, 205
stood in the band's north channel and 96 in its south channel, with part of
the issue crossbar. The wires from the strip to these cells came down the
channel between the northern clusters, the only place between the strip and
the band where M3 and M5 run upright, and its mouth overflowed on all three
upright layers (12 to 13 tracks on M3, 9 to 10 on M5 and 6 to 7 on M7 at the
congested edges).

The buffers now stand in pairs at the two ends of the strip, mirrored about Y
at x 1.54 and 15.9 um and in R0 at x 223.74 and 238.1 um, with every pin edge
toward the centre and a 6 um slot of rows in front of each outer buffer. The
strip between the inner pair is then one open stretch for the decoders, the
issue crossbar and the clusters' operation pins. A soft blockage over each of
the four channels keeps global placement out of them, and the place stage
removes it once global placement is done, so that the clusters' clock feeds
and later repair buffers can still be legalized there. In run
``top_channels``, 582 of the 616 issue registers stand in the strip, 32 in the
south edge gap beside their cluster's pins and 2 in the channels, and each
wire to a southern cluster runs on M7 from the strip to the cluster's outer
edge. No pin of the top or of a partition was moved, and no partition pin
change is needed. The stage's limit is now 0, after the global route and
after its repair.

Each trial of Table 5 ran the top from its floorplan to global route, in a
folder of its own, on the netlist and partition views of the rebuild of
commit 0ea0e02, at 8 threads.

.. table:: Table 5. Congested gcell edges of the trial floorplans

   ======================================================  ============  ============
   Floorplan                                               Global route  After repair
   ======================================================  ============  ============
   As at commit 0ea0e02                                    60            123
   Buffers at the ends of the strip                        19            30
   and a soft blockage over the channel between the        4             34
   northern clusters
   and soft blockages over all four channels               0             0
   and the blockages removed after global placement        0             0
   (run ``top_channels``)
   ======================================================  ============  ============

In the third row the 34 edges lay where that channel meets the band's north
channel (x 128 to 130 um), among the registers that the blockage had pushed
there. The fourth row kept its blockages to the end of the flow, and the
floorplan check counted the 2,586 cells standing in them (taps, spare cells
and repair buffers) as cells inside a keep-out, so the place stage now
removes them. The layer adjustment and the placement density were not
changed.

Table 6 compares the whole chain of the top before and after the fix, each
from its floorplan to the finishing stage with the same netlist and partition
views.

.. table:: Table 6. The top before and after (rebuild of commit 0ea0e02, run ``top_channels``)

   =============================================  ======================  ======================
   Figure                                         Before                  After
   =============================================  ======================  ======================
   Congested edges after global route             60 (71 tracks)          0
   Congested edges after its repair               123 (150 tracks)        0
   Overflow of the router's first routes          27,881 tracks           10,421 tracks
   Global-route wire length                       604,765 um              566,220 um
   Setup / hold after the tree, SS                +69.5 / +42.0 ps        +44.4 / +47.1 ps
   Hold after the tree, FF                        +20.0 ps                +19.9 ps
   Setup / hold after global-route repair, SS     +52.4 / +41.2 ps        +70.0 / +49.6 ps
   Hold after global-route repair, FF             +17.9 ps                +18.3 ps
   Router violations, first pass and last         5,336 and 0             6,620 and 0
   Setup final, SS / FF                           +12.6 / +306.9 ps       +13.3 / +304.6 ps
   Hold final, SS / FF                            +55.9 / +22.4 ps        +49.7 / +22.5 ps
   Area, partitions counted                       57,361 um2              57,325 um2
   =============================================  ======================  ======================

The worst final setup path is the same in both, from the band to the
``m_axis`` ports. Every crossing between the levels was met at the final
stage of both runs. The floorplan check passes on the placed database of
``top_channels``.

3.3 Output-port buffers
-----------------------

Every output port needs a buffer of its own. Placement repair buffers 604 of
the 609 outputs that a partition drives, and leaves four ``m_axis_tdata``
bits and ``s_axis_tready`` on the band's pins. Those five got their buffers by
hand in the global-route stage. They are now made in the place stage, which
every level runs, after placement repair and before legalization. The
partitions contain no partition instance, so the step does nothing there.
Their place stage, run again on the floorplans of the rebuild, wrote the same
DEF and netlist for ``lane_cluster`` and ``scratchpad``. At the top the same
five ports get a buffer, and no output is driven by a partition after
placement, after global route or in the final database of ``top_channels``.

4 Not checked
=============

Detailed routing, the ECO stage, fill, the merged GDS, the hand-off views and
the sign-off run of the top were not reached with the partitions' pins as they
are. Section 3.1 rests on abstracts written from the partitions' floorplans, so
its GDS does not match its own abstracts and was not checked. The typical
hand-off view, the LEF and SDC step and the picture rule were not run at the
real top. The sign-off check of clocks on the trial was stopped by its 30
minute time limit, with two whole partition runs on the machine, and gave no
verdict. The crossings
rest on placement estimates and on partition views whose SRAM models are
typical only, so they are estimates. The shift mode was not timed at the top.

Run ``top_channels`` stopped at the finishing stage. Its GDS, its hand-off
views and the sign-off command were not run, nor the project's flat timing.
It used the committed power grid. A trial with the top's M7 straps at half
their pitch (5.4 um) also left no congested edge, at global route or after
its repair, but any change of the grid needs the top's global route judged
again.

The stage first counted congested edges from the router's congestion report,
which merges the layers of an edge and is not written when nothing is
congested, so a missing report counted as none. It now counts the gcells whose
usage is above their capacity on each routing layer, from the grid that the
route saves in the database, and stops when that grid is missing. On the
database of run ``layout_second`` this count gives 81 where the report held 71
entries (the router's own message also says 81), so the figures of 60 and 71
edges above were counted the older way. On a route at an adjustment of 0.8
the new count gave 170,377 and the stage stopped, and on the committed
settings it gave 0 before and after repair.
