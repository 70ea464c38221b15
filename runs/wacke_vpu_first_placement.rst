.. ============================================================================
.. wacke_vpu_first_placement.rst : first floorplan and placement of the top
.. ============================================================================

==========================================
Top level: first floorplan and placement
==========================================

1 Run
=====

The top was synthesized with ``lane_cluster`` and ``scratchpad`` as black
boxes and its own logic (scheduler, issue stage, instruction buffers, APB block
and resets) flattened. Each partition stands in it as an abstract and a timing
view at the slow, typical and fast corners, written from the partition's placed
database by ``flow/abstract.tcl``, one session a corner. The top was then
floorplanned on a 240 um wide die and placed at 1.176 ns. The partition views
have no clock tree, the wires are placement estimates and the SRAM views are
typical only, so every figure is an estimate.

Table 1 gives the figures of the run on the RTL of the day, with the band at
232 um and the clusters at 112 um.

.. table:: Table 1. Figures

   ==================================  ==========================================
   Figure                              This run
   ==================================  ==========================================
   Cells after synthesis               27,921 (5,484 flops, 5,207 um2)
   Setup WNS after synthesis           +19 ps (ideal clocks, wires by fan-out)
   Die                                 240 x 278.4 um, aspect 1.16
   Top cells after placement           51,886 (6,369 taps, 920 spare cells in
                                       40 sets, 5,518 scan flops in 2 chains)
   Top cell area                       6,074 um2
   Utilization of the top's free area  37.3% (16,293 um2 outside the partitions
                                       and instruction buffers)
   Setup WNS, placed                   -522.9 ps
   Setup TNS, placed                   -247,843 ps (1,096 endpoints)
   Hold WNS, placed                    +34.5 ps (no failing endpoint)
   ==================================  ==========================================

Placement added 16,683 buffers to the synthesized logic: 4,358 on nets that
partition outputs drive, 788 on the scan enable and the rest on the core's own
nets.

2 Outline
=========

The partitions' outlines follow from the die, as Table 2 gives them. The
floorplan script stops when a partition's outline departs from them.

.. table:: Table 2. Outline

   ===========================  ===================================  ================
   Item                         Rule                                 Value
   ===========================  ===================================  ================
   Die width                    fixed                                240 um
   Gap to the die edge          ``edge_gap``                         4 um
   Channel                      ``channel``                          8 um
   Scratchpad outline width     die width less twice the gap         232 um
   Cluster outline width        (die width less twice the gap less   112 um
                                the channel) / 2
   Scratchpad outline height    from its utilization                 133.65 um
   Cluster outline height       from its macros                      39.15 um
   Die height                   partitions, channels and strip       278.37 um
   ===========================  ===================================  ================

3 Faults met and their fixes
============================

3.1 Partition timing views
--------------------------

The top's sessions read each partition's abstract but no Liberty, so every
path into or out of a partition was untimed, and placement stopped at the
constraint check::

    [WARNING ORD-2011] LEF master lane_cluster has no liberty cell.
    Error: place.tcl, 27 the constraints leave endpoints or clock pins untimed

``flow/common.tcl`` now reads each partition's slow view beside its abstract.
The views are written from an SDC without the ``set_driving_cell`` and
``set_timing_derate`` lines, so that the model carries no port driver and the
top's own derates apply once.

3.2 Spare sets over the partitions
----------------------------------

The spare lattice covers the whole core, and a point over the band found no
free row within 20 rows::

    Error: floorplan.tcl, 26 no room for spare set 3 near 140.54 20.54

A point over a hardened partition now moves to the nearest free place just
beyond the partition's edge (a channel or the strip), and points that meet
there are merged. Partition levels are unchanged, since they hold no
partition.

3.3 Mirrored cluster pins
-------------------------

With the cluster's pins on M3 and M5 (vertical) and M4 and M6 (horizontal),
the mirrored copies cannot put every pin on the top's tracks::

    [ERROR MPL-0005] Couldn't align pin u_cluster1/req_bits[161] from the RightWayOnGridOnly layer M5 with the track-grid.

A copy mirrored about Y lands its M5 pins on track only at an x where the sum
of its origin and width is 0.024 um modulo 0.048 um, and its M3 pins only where
it is 0.018 um modulo 0.036 um. No x meets both, and M4 and M6 conflict in the
same way for the copy mirrored about X. The cluster's pins must therefore use
one layer in each direction (M4 horizontal, M5 vertical). This run was made
with that change to the cluster's pin placement, which the cluster's own flow
does not yet carry.

3.4 Chain 7 timed on the wrong clock
------------------------------------

The first placement read -780 ps. The worst path ran from ``scan_in[7]``,
whose delay counted from ``clk``, to a scan flop on ``pclk``, and the two
clocks have no common period, so the timer took an edge pair 8 ps apart. The
ends of chain 7, which shifts on ``pclk``, are now timed on ``pclk`` in both
modes.

3.5 Stream port buffers
-----------------------

With the band 2 um from the die edges, its 1 um halo and the 0.54 um core
margin left no room for a buffer between a stream pin and the band. Placement
put the 1,206 port buffers in the channels up to 60 um away, and their wires
ran along the 2 um gaps. The gap is now 4 um, which leaves a column of rows on
each side of the band for them. Table 3 compares the runs, each with a trial
global route at a 25% adjustment. The RTL changed between runs, so the timing
figures compare less well than the overflow.

.. table:: Table 3. Edge gap and channel

   ============================  ===========  ===========  ============
   Figure                        Gap 2 um,    Gap 4 um,    Gap 4 um,
                                 channel 8    channel 8    channel 10
   ============================  ===========  ===========  ============
   Band and cluster width        236, 114     232, 112     232, 111
   Placed WNS                    -490.9 ps    -318.1 ps    -342.0 ps
   Overflow, all layers          133,022      70,573       34,829
   Overflow in the edge gaps     over 8,000   1            about 3,660
   Die above 100%                23.9%        8.0%         6.1%
   ============================  ===========  ===========  ============

A 10 um channel halves the overflow, but the channel between the clusters
came out 10.008 um once the mirrored copy was put on track, over the
specification's limit, so the channel stays at 8 um.

4 Placed timing
===============

Table 4 sorts the setup endpoints of the final run by where their paths start
and end. Partition ends are timed by the partitions' slow views.

.. table:: Table 4. Setup by class

   ==============================  =========  =======  ===========  ============
   Class                           Endpoints  Failing  Worst (ps)   TNS (ps)
   ==============================  =========  =======  ===========  ============
   Top to top                      10,935     1,094    -522.9       -247,818
   Cluster to port (scan_out)      4          1        -23.6        -23.6
   Port to scratchpad              542        1        -0.9         -0.9
   Top to cluster                  620        0        +161.6       0
   Scratchpad to cluster           704        0        +214.6       0
   Cluster to scratchpad           976        0        +383.8       0
   Others                          1,106      0        +49.9        0
   ==============================  =========  =======  ===========  ============

The failing top paths lie in the core: contexts (795 endpoints, worst
-458 ps), scheduler (129, -448 ps), issue (79, -523 ps), fetch (54, -456 ps)
and the status table (21, -241 ps). The worst runs from a scheduler ring
register through about twenty gates to an issue register, of which the last
190 ps are buffers on the wire toward the register, which stands near its
cluster. Between partitions the slack moved by up to
480 ps from one placement to the next, because the placement's buffering of
the 100 um to 200 um partition wires varies. The worst scratchpad-to-cluster
path of an earlier run read -268 ps, of which the scratchpad's clock to
``resp_data`` took 307 ps and the cluster's setup 365 ps.

5 Reserve for the revision
==========================

The specification, section 11, keeps 400 ps of setup slack on every path
through ``regroup_select`` and through ``ingress_win``. Table 5 gives what the
views allow.

.. table:: Table 5. Reserve

   ============================  =========  ===========  =====================
   Net                           Endpoints  Worst (ps)   Endpoints under 400 ps
   ============================  =========  ===========  =====================
   ``regroup_select`` (top)      953        -191.8       936
   ``ingress_win`` (scratchpad)  1,525      +234.3       302
   ============================  =========  ===========  =====================

``regroup_select`` feeds the fetch address and the buffer enables in the same
cycle, so its reserve is missed by the core's logic depth, not by wire. The
top now holds the net with ``set_dont_touch`` from the floorplan on, so that
placement keeps it whole.

``ingress_win`` lies inside the scratchpad and belongs to the scratchpad's own
run. Its row was measured there, on a placement of the 232 um band, from the
``ingress_ready`` register to the bank pins, because placement had absorbed the
net itself. The scratchpad's flow must hold it the same way.

6 Congestion
============

A trial global route of the final placement gave::

    Total          3208928       1279289           39.87%            13 / 13 / 69915
    [INFO GRT-9011] Tightest area (112.9, 204.1) (115.1, 206.3) um: 254% of what detailed routing can fill; 8.5% of the die is above 100%.

The partitions close M1 to M6, so only M7 crosses them, and it runs
vertically. The channels carry the rest: 22,000 tracks of horizontal overflow
in the north channel and 18,200 in the south one, from the clusters' request
and response buses, which leave each cluster near its inner corner and enter
the band at its centre, and from the top's own cells placed in the channels.
Pins of each cluster placed straight across the channel from their band pins
would remove most of it.

7 Not checked
=============

The clock tree, timing repair, detailed routing and the shift mode were not
run. Sign-off's early run passed on the synthesized netlist and on the placed
DEF (lock, placement taps, sdc, constrained and exceptions). Crossings, which
need the final netlist, were not judged, and the handshake synchronizers'
first stages are scan flops whose outputs feed the chain. The partition views
come from placed partitions without a clock tree, in functional mode only,
and the cluster's pins in this run follow section 3.3. The floorplan check
script is written for the partitions and fails on the top's utilization,
partition edges and partition chains, so it was not used here.
