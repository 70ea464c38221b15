.. ============================================================================
.. floorplan.rst : Wacke-VPU floorplan, sizes and margins
.. ============================================================================

=====================
Wacke-VPU floorplan
=====================

1 Arrangement
=============

The floorplan follows the data flow. Both 512-bit streams pass through the
scratchpad, and neither can turn through a channel of 10 um, so the scratchpad
is a band across the full width of the die, with ingress at its west end and
egress at its east end. The four lane clusters sit in a 2 x 2 arrangement, two
above the band and two below it. The top's own logic and its four instruction
buffers stand in a strip along the north edge beside the APB pins, and in the
channels. Table 1 lists the regions from north to south.

.. table:: Table 1. Regions

   ===================  ==========================  ==================================================
   Region               Place                       Contents
   ===================  ==========================  ==================================================
   Top strip            north edge, full width      APB block, four instruction buffers at its
                                                    two ends, core control
   North clusters       below the top strip         ``u_cluster0`` (NW, R0), ``u_cluster1`` (NE, MY)
   Scratchpad band      middle, full width          ingress at the west end, egress at the east end,
                                                    lane ports and crossbars at the centre, banks on
                                                    both sides
   South clusters       south edge                  ``u_cluster2`` (SW, MX), ``u_cluster3`` (SE, R180)
   ===================  ==========================  ==================================================

The die is 248 um wide. The band and the clusters stand 8 um in from the west,
east and south edges of the die, and every channel between partitions is 8 um
wide (7.97 to 8.23 um as measured), within the specification's 10 um. The
edge gaps hold the buffers of the stream ports and the top's wires that run
along the band and the clusters, for which gaps of 4 um were too narrow at
global route. Partitions route on M1 to M6 and the top on M1 to M7, so the
top's signals between the strip and the clusters cross the partitions on M7.

Figures marked "estimate" below rest on a synthesized netlist, on placement
wires or on the abstract SRAM views, and each names the run of the runs table
that it comes from. The die is that of run ``layout_second`` (commit
bdb2be5). The heights of the band and the strip are those of run
``band_height``, in which the band took 4.05 um from the strip when the
egress reader gained a third buffer place (section 2.1).

2 Sizes
=======

Utilization is counted here as the area of cells and macros over the area of
the core, as the starting utilization check counts it on the floorplan
database. Every flop is counted at the size of its scan twin
(``SDFHx1_ASAP7_75t_R`` is 1.35 x 0.27 um, 0.36 um2), since every flop but
those of the reset synchronizers becomes a scan flop. The floorplan scripts
add 2% for spare cells to their own estimate. The core is 0.54 um inside the
outline on every side, and its width is a whole number of 0.054 um sites.

2.1 Scratchpad
--------------

The band spans the die less the two 8 um gaps, so it is 232 um wide, and its
height follows from its area at the specification's 48%. The die is locked,
so the height is set in the band's settings rather than derived at each run,
and the floorplan script stops if the netlist's own estimate needs a taller
core. Its flops are most of its cell area. Table 2 gives them by module, from the scratchpad's own
synthesis ("Scratchpad partition", section 8).

.. table:: Table 2. Scratchpad registers

   ==============================================================  ============
   Module (instances)                                              Registers
   ==============================================================  ============
   Request queues (16), a head and seven stored entries each       7,472
   Banks (16), read-modify-write and select registers              1,248
   Round-robin arbiters (16)                                       240
   Ingress, four-beat skid buffer and ring pointers                2,249
   Response registers and their pipeline                           960
   Egress reader, three-place output buffer, next packet and       1,798
   stream registers
   Packet table                                                    254
   Store completion and late flags                                 116
   Total, with the reset register                                  14,340
   ==============================================================  ============

Table 3 derives the outline from the netlist with the three-place egress
buffer (53,298 cells, 13,839.9 um2 after synthesis, run ``band_height``) and
the spare sets as the floorplan places them.

.. table:: Table 3. Scratchpad area

   ======================================================  ==============
   Item                                                    Area (um2)
   ======================================================  ==============
   Cells, flops counted as scan flops (estimate)           9,393
   Spare cells, 48 sets as placed                          221
   16 bank macros of 8.36 x 42 um                          5,618
   Cells and macros                                        15,232
   Core at 48%                                             31,734
   ======================================================  ==============

The core is 230.90 um wide (4,276 sites), so at 48% it must be at least
137.44 um high. That is just over 509 rows (137.43 um, at which the band
would start at 48.001%), so the core is put on 510 rows, 137.70 um, and the
outline is 232 x 138.78 um. The band
starts at 47.9% and is at 51.5% after layout (run ``band_height``), because
repair adds buffers. Before the egress change the outline was
232 x 134.73 um.

2.2 Lane cluster
----------------

Two clusters and the 8 um channel span the die less the two 8 um gaps, so a
cluster is 112 um wide. Its cells alone would fit a core about 36 um high at
56%. The four register macros are 28 um high, and the script keeps at least
10 um of rows beside them, so the macros set the height. Table 4 gives the
figures from the flow's synthesis (run ``rtl_timing_merge``, commit bfd4609).

.. table:: Table 4. Lane cluster area

   ======================================================  ==============
   Item                                                    Area (um2)
   ======================================================  ==============
   Cells, flops counted as scan flops (estimate)           1,292
   Spare cells, 2% of cell area                            26
   4 register macros of 8.36 x 28 um                       936
   Cells and macros                                        2,254
   Core, 110.92 x 38.07 um                                 4,223
   ======================================================  ==============

The outline is 112 x 39.15 um. The cluster starts at 53.5%, against the
specification's 56%, and is at 57.2% after layout (run ``layout_second``).

2.3 Top strip
-------------

The instruction buffers are 42 um high. A strip of 46 um left too little room
for the top's logic and wires, so the strip was first set at 56 um. The die
is locked, so when the band grew by 4.05 um (section 2.1) the strip gave up
the same height. It is now 52.11 um high and 248 um wide. The buffers, their
halo and the core margin take 43.54 um at its north edge, and about 8.6 um of
rows lie between the buffers and the north clusters. The strip holds the four
buffers at its ends (1,404 um2), the APB block and the core control. The
top's own logic is 28,682 cells and 5,506 um2 after synthesis (run
``rtl_timing_merge``), against about 11,500 um2 of free rows in the strip,
and the channels are kept free of it (section 5.4).

The top's logic then fills about half of the strip's free rows, close to the
global placement target of 0.55. At that target the logic was spread evenly
over the strip, the issue drivers stood on average 22.6 um to the side of the
north clusters' operation pins, and the global route left 5 congested gcell
edges in the strip's lowest rows. The target is therefore 0.62, which brings
that distance to 14.5 um and leaves no congested edge (run ``band_height``).

2.4 Die
-------

Table 5 stacks the regions from south to north. Each boundary is put on a row
of 0.27 um, which adds a little to the sum.

.. table:: Table 5. Die height

   ==============================================  ===========
   Region                                          Height (um)
   ==============================================  ===========
   Gap to the south edge                           8
   South clusters                                  39.15
   Channel                                         8
   Scratchpad band                                 138.78
   Channel                                         8
   North clusters                                  39.15
   Top strip                                       52.11
   Die, on rows                                    293.49
   ==============================================  ===========

The die is 248 x 293.49 um (72,786 um2, run ``layout_second``), an aspect of
1.18 against the specification's 1.3. The die is locked, so the band can grow
further only by taking rows from the strip, which cannot go below the 43.54 um
of its buffers. The floorplan script stops if the partitions' outlines depart
from these widths or if the aspect exceeds 1.3.

3 Scratchpad band
=================

3.1 Placement
-------------

The lane ports, request queues, arbiters and both crossbars stand at the centre
of the band, below and above the inner corners of the four clusters. Eight
banks stand on each side of the centre, in two columns of two back-to-back
pairs stacked at mid-height. In each pair the west macro is R0 and the east
macro MY, so that both pin edges (M4, on the macro's west side in R0) face a
channel. Macros never abut: the two of a pair stand 1.08 um apart, and the
upper pair of a column 1.2 um above the lower one (one row pitch over the
same gap), because flush macros broke M4 spacing between their obstructions
and supply pins. A pair is then 17.8 um wide, and a column of two pairs takes
85.2 um of the band's 138.78 um. The outer pairs stand 24 um in from the west and east edges, which
leaves the ingress and egress registers a strip of their own, and the two
columns of a side are 14.5 um apart, so that the rows between them get taps.

Each bank's request and read-data buses run between the centre and the bank.
The ingress row bus tapers from the west end toward the banks, and the egress
bus gathers toward the east end. The skid buffer and row writer stand at the
west end, and the egress register at the east end.

3.2 Lane ports
--------------

The lane ports of clusters 0 and 1 stand on the band's north edge, and those
of clusters 2 and 3 on its south edge. Each lane pin stands straight across
the channel from the cluster pin that it joins (section 4), at the cluster's
own x for the west clusters and mirrored for the east ones, so that no lane
wire turns in the channel. Table 6 counts the lane pins of one edge.

.. table:: Table 6. Lane port pins on one band edge

   ===========================================  =========
   Signals                                      Pins
   ===========================================  =========
   8 request ports (valid and 60 bits)          488
   8 response ports (valid, data and tag)       352
   Total                                        840
   ===========================================  =========

The lane pins are on M5, 0.096 um apart, as the cluster's are. The 420 pins
of one cluster take about 40 um, so the lane pins of an edge lie within about
45 um of its centre. The store completions of all sixteen lanes (48 pins)
stand within 40 um of the centre of the north edge, and the clock, reset,
scan, packet and late-flag ports within 60 um of it, toward the top strip.

3.3 Worst cut
-------------

The worst vertical cut lies just east of the centre. Every bus to and from the
east banks crosses it, as do the ingress row data for the east banks and the
egress row data of the west banks. Table 7 counts its signals (estimate).

.. table:: Table 7. Signals across the cut east of the centre

   ===================================================  =========
   Signals                                              Count
   ===================================================  =========
   Requests of 8 east banks (enable, write, row 8,      336
   data 32)
   Read data of 8 east banks                            256
   Ingress row data for the 8 east banks                256
   Egress row data of the 8 west banks                  256
   Row address, grants and control                      about 45
   Total                                                about 1,150
   ===================================================  =========

The horizontal routing layers inside a partition are M2, M4 and M6. M2 serves
the cells, so the cut is carried by M4 and M6. Table 8 counts their tracks
across the band's 138.78 um, from the pitches of the ASAP7 technology LEF.

.. table:: Table 8. Horizontal tracks across the band

   ===================================================  =========
   Tracks                                               Count
   ===================================================  =========
   M4, pitch 0.048 um                                   2,891
   M6, pitch 0.064 um                                   2,168
   M6 less the supply straps (about 14%)                1,865
   M4 and M6                                            4,756
   Usable after the global router's 25% adjustment      3,567
   ===================================================  =========

The cut uses about 32% of the usable tracks (estimate). The supply straps on
M6 are 0.288 um wide in pairs every 5.4 um, which with their spacing takes
about 14% of the layer. The centre logic also routes its own short nets on
M4, so the margin is smaller than this ratio shows.

A cut through the inner east bank column carries fewer signals, about 810 (the
outer banks' buses, the ingress data for the outer banks and the egress data
of twelve banks), but the macros block M1 to M4 over 84 of the 138.78 um. M6
and the 54.8 um of M4 beside the macros give about 2,250 usable tracks, so
that cut uses about 36% (estimate).

The global route of the placed band shows that the inner bank columns, not
the centre, are the tightest place. Nearly every over-full edge lies over
them, where the outer banks' buses cross the macros on M5 and M6 alone. At
commit bfd4609, 544 gcell edges exceed the adjusted capacity by 551 tracks in
all, every one of them with free tracks before the adjustment, and 2.0% of the
band is above 100% (run ``rtl_timing_merge``, estimate). The congestion map of
the record "Design and setup repair at placement", section 3, shows where.

4 Lane cluster
==============

The cluster is drawn in its own frame as ``u_cluster0`` sees it, with the band
to the south and the inner corner at the south-east. The copies are placed R0
(NW), MY (NE), MX (SW) and R180 (SE), so all four present their ports to the
centre of the band.

The four register macros stand in a row at the outer (north-west) corner,
pair 0's first, each mirrored so that its pin edge faces east, toward the
lanes. The 5.4 um gaps between them carry the pin escapes and hold no cells,
because rows that short get no taps. The lanes stand toward the inner corner.

Table 9 gives the cluster's pins. The pins use one layer in each direction,
M4 on the vertical (east) edge and M5 on the horizontal (south and north)
edges. A copy mirrored about Y puts its M5 pins on the top's tracks only at
certain x offsets, and M3 pins at others, and no offset meets both, so two
layers in one direction cannot be used (run ``wacke_vpu_first_placement``, section 3.3).

.. table:: Table 9. Lane cluster pins

   ======  =============================================  =====  ==============================
   Edge    Signals                                        Pins   Placement
   ======  =============================================  =====  ==============================
   South   requests and load responses of the four        420    packed at the inner corner,
           lanes (``req_valid``, ``req_bits``,                   0.096 um apart, on M5
           ``resp_valid``, ``resp_data``, ``resp_tag``)
   North   decoded operations, outcomes, store-issue      218    near the inner corner,
           flags and ``hold_busy`` (``issue_op``,                0.192 um apart, on M5
           ``ctl_*``, ``st_issued``)
   East    clock, reset, scan, ``test_mode`` and          8      on M4
           ``cluster_id``
   ======  =============================================  =====  ==============================

The 218 pins of the north edge take about 42 um from the inner corner, where
the top's M7 wires from the strip reach them without turning.

5 Top level
===========

5.1 Pins
--------

The specification fixes the pin edges. Table 10 gives them. The top's pins
use M4 and M6 on the west and east edges and M5 and M7 on the north edge.

.. table:: Table 10. Pin edges

   ======  =========================================  =====  ===================================
   Edge    Interface                                  Pins   Placement
   ======  =========================================  =====  ===================================
   West    ingress stream ``s_axis_*``                603    within the band's span
   East    egress stream ``m_axis_*``                 603    within the band's span
   North   APB ``apb_*``                              85     within 40 um of the centre
   North   ``clk``, ``rst_n``, ``pclk``, ``presetn``  4      within 40 um of the centre
   North   ``scan_en``, ``test_mode``, ``scan_*``     18     within 40 um of the centre
   ======  =========================================  =====  ===================================

Each stream's 603 pins take about 35 um of edge on M4 and M6 together at the
0.096 um spacing. They are spread over the band's 138.78 um, so that each bit
enters the partition beside its register. The 8 um gap between the die edge
and the band leaves a column of rows for the port buffers.

The top's ports of Table 10 and the band's stream pins stand where release
1.0 placed them, in every revision: each is placed from a committed table of
release 1.0's databases (``make c0-pin-tables`` writes the tables that A0 and
C0 read), so that the tops' abstracts of A0, B1 and C0 stay equal.

5.2 Instruction buffers
-----------------------

The four buffers stand at the top of the strip in pairs at its two ends, the
west pair mirrored about Y at x = 1.54 and 15.9 um and the east pair in R0 at
x = 223.74 and 238.1 um, so that every pin edge faces the centre. A 6 um slot
of rows lies in front of each outer buffer's pins. Over a buffer only M6 runs
east and west, so no buffer stands between the decoders, the issue crossbar
and the clusters' operation pins (run ``top_channels``).

5.3 Crossings on M7
-------------------

Decoded operations leave the issue registers in the strip and reach each
cluster's operation pins, and branch outcomes travel back. The
farthest cluster pins, on the outer (south) edge of a south cluster, lie
about 230 um south of the strip, and M7 carries the wire over the band. The
platform's M7 values are 12.5 ohm/um and 0.147 fF/um, so a 230 um wire has
about 2.9 kohm and 34 fF, and a distributed delay of about 49 ps. With
repeaters at SS a crossing costs well under 10% of the 1,176 ps cycle
(estimate), so no register is added on it. Timed flat on the final netlists and SPEF of all levels, the
paths across partition boundaries have at least +64.6 ps of setup slack at SS
and +30.9 ps of hold slack at FF (run ``layout_second``, estimate).

5.4 Channels
------------

The partitions close M1 to M6, so only M7 crosses them, and it runs
vertically. Every top wire that turns does so in a channel, an edge gap or the
strip. With the earlier pins, each lane wire had to run 35 to 55 um along its
channel from the cluster's pin to the band's, and the top's global route
overflowed by 148,853 tracks (run ``wacke_vpu_route``). A 10 um channel
halved an earlier overflow, but the mirrored cluster then stood
10.008 um from its neighbour once put on track, over the specification's
limit, so the channels stay at 8 um.

Global placement puts none of the top's logic in the channels. It had filled
them with issue registers and part of the issue crossbar, and the wires from
the strip to those cells overflowed the mouth of the channel between the
northern clusters, the only place between the strip and the band where M3 and
M5 run upright. A soft blockage over each channel now keeps global placement
out. It is removed once global placement is done, so that the clusters' clock
feeds and the buffers of later repairs can still be placed there.

With the lane pins of sections 3.2 and 4 and the instruction buffers of
section 5.2, the top's global route leaves no congested gcell edge, before or
after its repair, and the route stage stops on the first one (run
``top_channels``). This still holds with the 52.11 um strip and the placement
target of section 2.3 (run ``band_height``).

Global placement also keeps the strip's lowest 4.32 um above each northern
cluster's operation pins, over the pins' own extent, at half density; the
partial blockage is removed with the others once global placement is done.
With the scheduler's larger netlist of run ``lost_turn`` the issue logic
filled those rows above the north-east cluster's pins, and the route left
three gcell edges a track or two over there (x 141 to 146 um, y 243 to
247 um); with the blockage it leaves none, before or after its repair (run
``lost_turn``).

6 Power grid
============

6.1 Layers
----------

Table 11 gives the power grid by layer. Macros have their supply bars on M4,
and the M5 straps over them connect to those bars.

.. table:: Table 11. Power grid layers

   ======  ==========  ===========================================  ==============
   Layer   Direction   Use                                          Level
   ======  ==========  ===========================================  ==============
   M1, M2  horizontal  rails along the standard-cell rows           every level
   M4      horizontal  macro supply bars                            macros
   M5      vertical    straps                                       every level
   M6      horizontal  straps, and the partitions' supply pins      every level
   M7      vertical    straps in VSS and VDD pairs over the whole   top
                       die, joined to the M6 straps of the
                       partitions and the top, and the top's
                       supply pins
   ======  ==========  ===========================================  ==============

6.2 Current
-----------

The specification's 3% per rail is shared between the levels, 1.5% for each
partition and 1.5% for the top ("Wacke-VPU specification", section 7).
Sign-off judges the drop at its typical power corner, 0.70 V, so the top's
share is 10.5 mV. Table 12 gives the current that each level draws from the
top's grid, from the power of the sign-off runs of run ``wacke_vpu_power``.

.. table:: Table 12. Supply current

   ================================  =========  =============  ============  ===========
   Load                              Power      Current        Supply pins   Current
                                                a rail         a rail        a pin
   ================================  =========  =============  ============  ===========
   ``lane_cluster``, each of four    27.35 mW   39.1 mA        7 on M6       5.58 mA
   ``scratchpad``                    85.2 mW    121.7 mA       25 on M6      4.87 mA
   Top cells and buffer macros       29.0 mW    41.4 mA        none          none
   Unit                              223.6 mW   319 mA         25 on M7      12.8 mA
   ================================  =========  =============  ============  ===========

6.3 Straps
----------

The chip feeds the top's M7 straps along their whole length ("Wacke-VPU
integration notes", section 5), and sign-off treats them as ideal supplies.
The top's own cells then drop at most 0.53%, at an instruction buffer (run
``wacke_vpu_power``), so the straps are sized for the partitions.

Sign-off draws the current of each partition supply pin at the middle of the
pin. That current runs along the M6 pin to the nearest M7 straps of its net
and up through their V6 arrays of six cuts, so a pin drops
I(R1 R2)/(R1 + R2), where each path has R = 1.32 ohm/um x d + 1.27 ohm for a
strap at distance d. Both values come from the currents of the grid of 23
pairs at a 10.8 um pitch (3.38 mA over 4.06 um and 2.20 mA over 6.74 um at a
drop of 22.4 mV, run ``wacke_vpu_power``). On that grid the middle of every
partition fell 2 to 7.5 um from a strap, and the top dropped 3.19% on VDD and
2.99% on VSS.

The chip lands on each strap only where its own straps cross it, so between
two landings Q apart a strap carries the current of its column. This adds
J P rho Q^2 / (8 W), where J is 8.9 uA/um2 over a lane cluster, P the pitch,
W the width and rho = 0.40 ohm per square (the platform's M7 value), and it is
left out of the sign-off figure. The width, offset and pitch follow in turn:

1. The straps are 0.544 um wide, the widest width of M7, and stand 0.192 um
   apart, so a pair's straps lie 0.368 um either side of its centre.
2. Every partition's middle line lies at the centre of a pair, so each pin
   has a strap of its net 0.368 um away (R1 = 1.76 ohm).
3. The middle lines of the clusters and the band lie 60.04 and 59.97 um
   apart. A pitch of a sixth of that, 10.0 um, is the widest that keeps the
   worst pin and a landing every 10 um within the share with 1 mV to spare.
   The strap of the same net on the far side then lies 9.63 um away
   (R2 = 13.98 ohm).

Table 13 gives the drop of the top before and after, with the partition
pin term as sign-off measured it (run ``wacke_vpu_power``).

.. table:: Table 13. Drop of the top at a cluster pin

   ===================================  ===============  ===============
   Term                                 23 pairs,        25 pairs,
                                        10.8 um          10.0 um
   ===================================  ===============  ===============
   Partition pin, sign-off, VDD / VSS   22.4 / 20.9 mV   8.61 / 8.68 mV
   Landings 10 um apart, calculated     0.88 mV          0.82 mV
   Sum, worst rail                      23.3 mV          9.50 mV
   Share of the top                     10.5 mV          10.5 mV
   ===================================  ===============  ===============

The floorplan script reports how far each middle line lies from its pair and
stops when one lies more than 0.1 um away, which a change of a partition's
outline or place would cause.

7 Revision C0
=============

Revision C0 keeps A0's floorplan. Its die, top pins and M7 straps are A0's
by requirement, so that the chip can take either part, and C0's top LEF
equals A0's in its outline, every signal pin and both supply pins (``make
c0-pins``, run ``lost_turn``). The partitions' outlines and channels have
not moved. Flat timing of A0's databases at 1000 ps gave every crossing
between levels at least +22.4 ps as built (run ``fast_grade_timing``), so no
partition needed to move for the shorter period.

The band's stream pins and the top's APB, clock, reset, scan and test ports
are placed from the same tables as A0's (section 5.1). The partitions' other
pins, which the pin placer places for C0's netlists, may stand elsewhere than
A0's; the lane pins and the cluster's operation pins keep A0's rule (section
4).

Global placement keeps the 14 um of the strip above the north clusters'
operation pins, within 42 um of their inner corners, at half density. The
issue logic gathered there and the top's first routes left horizontal gcell
edges a track over in those rows (run ``c0_closure``). C0's floorplan adds this
to A0's, so A0's lower blockage over the pins (section 5.4) stands in C0 too.

C0's netlists are B1's RTL synthesized for 1.0 ns. Table 14 gives their
utilization at the start, as the starting utilization check counts it on
C0's release floorplans (``make c0-targets``, run ``release_1_1``).

.. table:: Table 14. Starting utilization of revision C0

   ================  ===============  ============  =========================  ======  ======
   Level             Outline (um)     Core (um2)    Cells and macros (um2)     A0      C0
   ================  ===============  ============  =========================  ======  ======
   ``lane_cluster``  112 x 39.15      4,223         1,344 and 936              53.5%   54.0%
   ``scratchpad``    232 x 138.78     31,795        9,639 and 5,618            47.9%   48.0%
   ================  ===============  ============  =========================  ======  ======

Both stay within the specification's 56% and 48%. The scratchpad starts
about 5 um2 of cells under 48%, against about 30 um2 in A0, so a synthesis
that adds cells would take it over the limit.

The spare sets keep A0's lattices. The sets beside the scratchpad's
arbitration control hold only the common kinds of gates, because B1's
arbitration cone is in C0's RTL, and no path is reserved for a known cone at
any level.
