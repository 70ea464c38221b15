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
