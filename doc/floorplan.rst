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
   Top strip            north edge, full width      APB block, scheduler, four buffers and decoders,
                                                    issue crossbar, issue registers
   North clusters       below the top strip         ``u_cluster0`` (NW, R0), ``u_cluster1`` (NE, MY)
   Scratchpad band      middle, full width          ingress at the west end, egress at the east end,
                                                    lane ports and crossbars at the centre, banks on
                                                    both sides
   South clusters       south edge                  ``u_cluster2`` (SW, MX), ``u_cluster3`` (SE, R180)
   ===================  ==========================  ==================================================

Every channel between partitions is at most 10 um wide, as the specification
requires. Partitions route on M1 to M6 and the top on M1 to M7, so the top's
signals between the strip and the clusters cross the partitions on M7.

Every figure marked "estimate" below rests on an estimated cell count or cell
area, or on the abstract SRAM views. The first synthesis and placement of each
level confirm or replace it, and the runs table records the measured value.

2 Sizes
=======

Utilization is counted here as the area of cells and macros over the area of
the outline, which is how the floorplan's starting utilization is set. The
scan flop is ``SDFHx1_ASAP7_75t_R`` (1.35 x 0.27 um, 0.36 um2), since every
flop but those of the reset synchronizers becomes a scan flop.

2.1 Scratchpad
--------------

The scratchpad is sized from its register inventory, because its flops are
most of its cell area. Table 2 gives the inventory of the elaborated RTL, whose
total is counted and whose groups are read from the RTL.

.. table:: Table 2. Scratchpad registers

   ==============================================================  ============
   Registers                                                       Flops
   ==============================================================  ============
   Request queues, 16 lanes x (7 entries of 54 bits and a head)    about 7,360
   Skid buffer, 4 beats of 539 bits                                2,156
   Egress output register and three beats stored or in flight      about 2,230
   Read-modify-write registers of the 16 banks                     about 1,250
   Response registers and their pipeline                           about 950
   Ring pointers, packet table, store completion, control          about 830
   Total                                                           14,773
   ==============================================================  ============

Table 3 adds the rest of the partition. Its starting utilization is the
specification's 48%.

.. table:: Table 3. Scratchpad area

   ===================================================  ==============
   Item                                                 Area (um2)
   ===================================================  ==============
   14,773 scan flops at 0.36 um2                        5,390
   Other logic, 14,000 cells at 0.08 um2 (estimate)     1,120
   Spare cells, 2% of cell area                         130
   16 bank macros of 8.36 x 42 um                       5,620
   Cells and macros                                     12,260
   Outline at 48%                                       25,540
   ===================================================  ==============

The band spans the die and is 216 um wide, so it is about 118 um high
(estimate). The floorplan script computes the height in the same way from the
synthesized cell area.

2.2 Lane cluster
----------------

The cluster's logic is spread over four lanes, and no single register group
dominates it, so it is sized from its cell estimate. Table 4 gives its area at
the specification's 56%.

.. table:: Table 4. Lane cluster area

   ===================================================  ==============
   Item                                                 Area (um2)
   ===================================================  ==============
   18,000 cells at 0.097 um2 on average, spare cells    1,750
   included (estimate)
   4 register macros of 8.36 x 28 um                    940
   Cells and macros                                     2,690
   Outline at 56%                                       4,800
   ===================================================  ==============

Two clusters and one channel of 10 um span the 220 um width, so a cluster is
105 um wide and 46 um high (4,830 um2, estimate). The register macros are 28 um
high and fit the height with room for rows above or below them.

2.3 Top strip
-------------

The instruction buffers are 42 um high, so the strip is 46 um high. It holds
the four buffers (1,400 um2) and most of the top's 11,000 cells (about
1,000 um2, estimate), about 24% of its 10,120 um2. The rest of the top's
cells stand in the channels. The strip has no utilization target, and its
spare room is kept for the buffering of the M7 crossings and for the spare
sets beside the scheduler and APB registers.

2.4 Die
-------

Table 5 stacks the regions from north to south.

.. table:: Table 5. Die height

   ==============================================  ===========
   Region                                          Height (um)
   ==============================================  ===========
   Top strip                                       46
   North clusters                                  46
   Channel                                         9.5
   Scratchpad band (estimate)                      118
   Channel                                         9.5
   South clusters                                  46
   Die                                             275
   ==============================================  ===========

The die is about 220 um wide and 275 um high (estimate), an aspect of 1.25
against the specification's 1.3. The band may grow by only about 11 um before
the aspect reaches 1.3, so the scratchpad's first synthesis decides whether
the die must widen. A wider die also gives the band more area per um of
height.

3 Scratchpad band
=================

3.1 Placement
-------------

The lane ports, request queues, arbiters and both crossbars stand at the centre
of the band, below and above the inner corners of the four clusters. Eight
banks stand on each side of the centre, in two columns of two back-to-back
pairs. In each pair the west macro is R0 and the east macro MY, so that both
pin edges (M4, on the macro's west side in R0) face a channel. Two macros of
42 um stacked in a column take 84 um of the band's 118 um. The outer pairs
stand 24 um in from the west and east edges, which leaves the ingress and
egress registers a strip of their own, and the two columns of a side are
14.5 um apart.

Each bank's request and read-data buses run between the centre and the bank.
The ingress row bus tapers from the west end toward the banks, and the egress
bus gathers toward the east end. The skid buffer and row writer stand at the
west end, and the egress register at the east end.

3.2 Lane ports
--------------

The lane ports stand on the band's north and south edges, at the centre. Each
edge serves the eight lanes of the two clusters on that side. Table 6 counts
the pins of one edge.

.. table:: Table 6. Lane port pins on one band edge

   ===========================================  =========
   Signals                                      Pins
   ===========================================  =========
   8 request ports (valid and 58 bits)          472
   8 response ports (valid, data and tag)       352
   8 store completions (done and register set)  24
   Total                                        848
   ===========================================  =========

On a horizontal edge the pins use the vertical layers, M3 at a pitch of
0.036 um and M5 at 0.048 um. Using every second track of both, 848 pins take
about 35 um of edge, so they fit within the centre of the band, opposite the
clusters' ports.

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
across the band's 118 um, from the pitches of the ASAP7 technology LEF.

.. table:: Table 8. Horizontal tracks across the band

   ===================================================  =========
   Tracks                                               Count
   ===================================================  =========
   M4, pitch 0.048 um                                   2,458
   M6, pitch 0.064 um                                   1,844
   M6 less the supply straps (about 14%)                1,586
   M4 and M6                                            4,044
   Usable after the global router's 25% adjustment      3,033
   ===================================================  =========

The cut uses about 38% of the usable tracks (estimate). The supply straps on
M6 are 0.288 um wide in pairs every 5.4 um, which with their spacing takes
about 14% of the layer. The centre logic also
routes its own short nets on M4, so the margin is smaller than this ratio
shows.

A cut through the inner east bank column carries fewer signals, about 810 (the
outer banks' buses, the ingress data for the outer banks and the egress data
of twelve banks), but the macros block M1 to M4 over 84 of the 118 um. M6 and
the 34 um of M4 beside the macros give about 1,720 usable tracks, so that cut
uses about 47% (estimate). Congestion in the band remains the main physical
risk, and it is measured at global route of the placed scratchpad before any
other closure work.

4 Lane cluster
==============

The cluster is drawn in its own frame as ``u_cluster0`` sees it, with the band
to the south and the inner corner at the south-east. Its ports stand on the
south edge (toward the band) and the east edge (toward the other cluster),
near that corner. The copies are placed R0 (NW), MY (NE), MX (SW) and R180
(SE), so all four present their ports to the centre of the band. The register
macros stand at the outer (west) end with their pin edges facing the lanes, and
the lanes stand toward the inner corner.

The ports toward the band are the four lanes' request and response ports,
about 410 pins. The ports toward the top are the decoded
operations, the branch outcomes, store-issue flags and ``hold_busy``, about
220 pins, and they reach the top strip on M7.

5 Top level
===========

5.1 Pins
--------

The specification fixes the pin edges. Table 9 gives them.

.. table:: Table 9. Pin edges

   ======  =========================================  =====  ===================================
   Edge    Interface                                  Pins   Placement
   ======  =========================================  =====  ===================================
   West    ingress stream ``s_axis_*``                603    within the band's span, on M4
                                                             and M6
   East    egress stream ``m_axis_*``                 603    within the band's span, on M4
                                                             and M6
   North   APB ``apb_*``                              85     beside the APB block, on M5 and M7
   North   ``clk``, ``rst_n``, ``pclk``, ``presetn``  4      on M5 and M7
   North   ``scan_en``, ``test_mode``, ``scan_*``     18     on M5 and M7
   ======  =========================================  =====  ===================================

Each stream's 603 pins fit in about 17 um of edge on M4 and M6 together, and
they are spread over the band's 118 um so that each bit enters the partition
beside its register.

5.2 Crossings on M7
-------------------

Decoded operations leave the issue registers at the south edge of the top strip
and reach the south clusters' ports at the band-facing edge, about 183 um away
(275 less two rows of 46 um), on M7. Branch outcomes travel the same distance
back. The platform's M7 values are 12.5 ohm/um and 0.147 fF/um, so a 183 um
wire has about 2.3 kohm and 27 fF, and a distributed delay of about 31 ps. With
two repeaters at SS a crossing costs about 65 ps (estimate), under 6% of the
1,176 ps cycle, so no register is needed on it. The clusters are 46 um high, so crossings to the north clusters
are short.

6 Power grid
============

Table 10 gives the power grid by layer. Macros have their supply bars on M4,
and the M5 straps over them connect to those bars.

.. table:: Table 10. Power grid layers

   ======  ==========  ===========================================  ==============
   Layer   Direction   Use                                          Level
   ======  ==========  ===========================================  ==============
   M1, M2  horizontal  rails along the standard-cell rows           every level
   M4      horizontal  macro supply bars                            macros
   M5      vertical    straps                                       every level
   M6      horizontal  straps, and the partitions' supply pins      every level
   M7      vertical    straps over the whole die, joined to the     top
                       M6 straps of the partitions and the top
   ======  ==========  ===========================================  ==============

The static drop limit is 1.5% of the supply at each level ("Wacke-VPU
specification", section 7). The scratchpad carries the densest macro power, 32 mW in its
sixteen banks, and its grid is checked against the limit at its first
placement (estimate until then).
