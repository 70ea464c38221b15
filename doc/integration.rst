.. ============================================================================
.. integration.rst : notes for chip integration of Wacke-VPU
.. ============================================================================

=============================
Wacke-VPU integration notes
=============================

1 Unit
======

Wacke-VPU is delivered as one hard block, ``wacke_vpu``, which contains its
four lane clusters and its scratchpad as hardened partitions. The NIC places
four instances, one for every 100 Gb/s of traffic, and each instance needs
only its own streams, an APB port, two clocks, two resets and the scan ports.
It is built in ASAP7 with cells of the 7.5-track library. Revision A0 is the
block as frozen for tape-out, and revision B1 changes it in V1 and the layers above only
(section 6). The B1 patch reconnects cell pins and reroutes only the nets
that it changes, so B1 keeps A0's outline, pins and supply straps.

The outline is a rectangle of 248 x 293.49 um, as the top's LEF of run
``integration_views`` gives it. That run is ``make handoff`` in a fresh clone
at commit 05f4f69, with the scratchpad's clock and scan-enable pins placed as
in the commit after it. Table 1 gives the edge, layers and span of each group
of signal pins in the same LEF.

.. table:: Table 1. Signal pins

   ====================================  =====  ==========  ========================
   Pins                                  Edge   Layers      Span along the edge
   ====================================  =====  ==========  ========================
   ingress stream (``s_axis_*``)         west   M4, M6      y = 56.21 to 193.51 um
   egress stream (``m_axis_*``)          east   M4, M6      y = 88.96 to 162.21 um
   APB, clocks, resets, scan and test    north  M5, M7      x = 84.03 to 163.94 um
   ====================================  =====  ==========  ========================

The LEF obstructs M1 to M7 over the whole outline, and its only pins inside
the outline are the VDD and VSS straps on M7 (section 5). Section 5 also gives
the use of each layer.

2 Ports and budgets
===================

The ports and their widths are listed in "Wacke-VPU interface", section 1.
Every stream port is captured or driven by a register of the scratchpad, with
only wire and buffers between the register and the pin, and the stream pins
lie within the span of the scratchpad band, so the streams need no turn inside
the unit.

The budgets are the share of the cycle that the unit leaves to the logic
outside it, counted from the mean clock arrival at the unit's registers. An
input budget is the latest arrival of the input after that edge, and an output
budget is the time that the chip's logic needs after the pin before its next
edge. Table 2 gives them.

.. table:: Table 2. Port budgets

   ==========================================  =====  ==========  ==========  =============
   Ports                                       Clock  Maximum     Minimum     Mode
   ==========================================  =====  ==========  ==========  =============
   ingress inputs and ``s_axis_tready``        clk    530 ps      0 ps        functional
   egress outputs and ``m_axis_tready``        clk    470 ps      0 ps        functional
   APB inputs and outputs                      pclk   5 ns        0 ns        functional
   ``scan_in[6:0]`` and ``scan_out[6:0]``      clk    5 ns        0 ns        shift
   ``scan_in[7]`` and ``scan_out[7]``          pclk   5 ns        0 ns        shift
   ``rst_n`` and ``presetn``                   none   async       async       both
   ==========================================  =====  ==========  ==========  =============

The unit was closed with a ``BUFx2_ASAP7_75t_R`` driving every input and 5 fF
on every output, so a stronger driver or a larger load needs a new check of
the boundary. The Liberty views leave both out, and give the unit's own delays
from and to its pins.

3 Clocks
========

``clk`` runs at 850 MHz and ``pclk`` at 100 MHz. They are asynchronous to each
other, and the unit crosses between them with its own synchronizers, so the
chip's constraints treat them as asynchronous.

Table 3 gives the insertion delay from each clock pin to the earliest and the
latest register of its domain (``min_clock_tree_path`` and
``max_clock_tree_path``), for a rising edge with a transition of 0 and of
40 ps at the pin. The figures come from A0's Liberty views of release 1.3
(``make handoff``, run ``lost_turn``), which also hold the falling
edge and transitions up to 320 ps. The chip's clock tree is balanced to the
unit's registers with them.

.. table:: Table 3. Insertion delay of A0, run lost_turn

   =========  =====================  ==================  ==================
   Clock      Corner                 Min / max, 0 ps     Min / max, 40 ps
   =========  =====================  ==================  ==================
   ``clk``    SS, 0.63 V, 100 C      590.5 / 672.7 ps    604.9 / 687.0 ps
   ``clk``    TT, 0.70 V, 25 C       414.9 / 482.6 ps    426.9 / 494.7 ps
   ``clk``    FF, 0.77 V, 0 C        314.1 / 372.5 ps    323.6 / 382.0 ps
   ``pclk``   SS, 0.63 V, 100 C      74.5 / 80.5 ps      89.5 / 95.5 ps
   ``pclk``   TT, 0.70 V, 25 C       53.1 / 57.5 ps      66.6 / 71.0 ps
   ``pclk``   FF, 0.77 V, 0 C        40.8 / 44.4 ps      52.0 / 55.6 ps
   =========  =====================  ==================  ==================

B1's views (``make b1-handoff``, same run) give the same figures to the
tenth of a picosecond.

4 Resets and test
=================

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low and can be asserted at any time, asynchronously. Each is
synchronized in its own domain by three stages with an asynchronous clear, and
needs its clock running to reach the registers and to end. Either can be
asserted alone, and "Wacke-VPU interface", section 7, gives what each does
alone.

No port accepts a transfer while the logic behind it is in reset. During a
core reset ``s_axis_tready`` and ``m_axis_tvalid`` are 0, and a packet partly
sent stops without its ``tlast``. During an APB reset ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` are 0. A stream transfer or an APB access
offered in the first cycle after its reset ends is held by its handshake until
the port accepts it.

A core reset alone also refuses APB accesses with ``apb_pslverr`` for a few
``pclk`` cycles after ``rst_n`` rises, and an instruction-buffer write cut by
the reset may remain in the buffer although it ends with ``apb_pslverr``.
Software must expect ``apb_pslverr`` on an access near a core reset and repeat
the access. The windows are given in "Wacke-VPU interface", section 7.

In functional use ``scan_en`` and ``test_mode`` are tied to 0. In scan shift
both clocks run at 10 ns, and ``scan_en`` and ``test_mode`` are held at 1. In
``test_mode`` each reset is taken from its pin instead of its synchronizer, so
that the tester controls it. There are eight chains, from ``scan_in[n]`` to
``scan_out[n]``, each in one clock domain. Chain 7 holds the APB slave and
shifts on ``pclk``, and the others shift on ``clk``. The contents and length
of every chain are given in Table 8 of "Wacke-VPU specification", section 8.
ASAP7's scan flop has only an inverted output, so the chains invert between
flops.

5 Power
=======

The unit has one supply, VDD, with its ground, VSS. Its supply pins are its
M7 straps, which run north to south over the whole core, from y = 0.531 to
292.959 um. There are 25 straps of each net, 0.544 um wide, in pairs at a
pitch of 10.0 um, with VSS centred at x = 3.646 + 10k um and VDD at
x = 4.382 + 10k um (k = 0 to 24, run ``wacke_vpu_power``). Below them the
top has M5 and M6 straps and M1 and M2 rails, and each partition has its own
M5 and M6 straps joined to the M7 straps. Table 4 gives the layers the unit
uses.

.. table:: Table 4. Layers

   ==========  ===========================================================
   Layers      Use inside the unit
   ==========  ===========================================================
   M1 to M6    partition signals and grids, and the top's own signals
   M7          top signals over the partitions and the VDD and VSS straps
   M8 and up   free for the chip
   ==========  ===========================================================

The chip's grid must land on every M7 strap along its whole length:

1. M8 straps of each net run east to west across the whole unit, at a pitch
   of at most 10 um, and each crosses every M7 strap of its net.
2. Every crossing of an M8 strap with an M7 strap of the same net carries a
   V7 array over the full 0.544 um of the M7 strap, with cuts of 0.032 um at
   least 0.046 um apart, as the kit's via rules give.
3. The chip puts no via on M7 anywhere else over the unit, because M7 also
   carries the unit's signals between the straps.

The unit's static drop is judged with the M7 straps as ideal supplies, and
landings 10 um apart add at most 0.82 mV inside the top's share ("Wacke-VPU
floorplan", section 6.3). The limit of 3% of the supply is shared between the
partitions and the top, and the chip's own drop above M7 comes on top of it.

Because the drops of a partition and of the top add, each partition is given
1.5% of the specification's 3% and the top 1.5%. Table 5 gives each level's
share and the drop measured on it in the whole sign-off runs of run
``lost_turn``, for A0 and for B1. The top's drop is judged with the
partitions' power taken from their own runs, and the lane cluster's power
comes from its own testbench's random workload (29.78 mW, against 27.34 mW on
the top-level workload). A
cell of a cluster sees the top's drop and its own, 1.99% on VDD and 2.02% on
VSS in A0 (``make targets``), and the same in B1, whose top and clusters drop
as A0's. These figures are estimates, because the macro power rests on the
macros' typical view and the specification's figures.

.. table:: Table 5. Static drop by level, run ``lost_turn``

   ================  =====  ======  ======  ==============  ==============
   Level             Share  A0 VDD  A0 VSS  B1 VDD          B1 VSS
   ================  =====  ======  ======  ==============  ==============
   ``lane_cluster``  1.5%   0.65%   0.66%   as A0           as A0
   ``scratchpad``    1.5%   0.30%   0.32%   0.30%           0.32%
   ``wacke_vpu``     1.5%   1.34%   1.35%   1.34%           1.35%
   ================  =====  ======  ======  ==============  ==============

6 Revision B1
=============

Revision B1 has A0's ports, pins, budgets and reset behaviour. Packets, their
egress data and order, and the counters are the same in both revisions. Two
changes alter only the order in which a regroup or a bank serves two requests,
and with it the time that packets take.

6.1 Control bit
---------------

B1 gives a function to bit 1 of ``CTRL``, which is reserved in A0. Table 6
gives the bit in each revision.

.. table:: Table 6. CTRL bit 1

   ==========  =========================  ================================================
   Item        A0                         B1
   ==========  =========================  ================================================
   Register    ``CTRL``, address 0x0000   ``CTRL``, address 0x0000
   Name        reserved                   ``short_first``
   Access      reads 0, a write to it     read-write
               is ignored without error
   Reset       0                          0, cleared by a core reset, kept by an APB
                                          reset alone
   Effect      none                       while 1 and neither row of the status table is
                                          full, a partial regroup takes the pairs
                                          suspended on the short path first and fills
                                          its gaps from the long row, and a regroup of a
                                          full row is unaffected
   ==========  =========================  ================================================

The bit can be written at any time. A regroup takes the value that the bit
held two ``clk`` cycles before the regroup is decided, for its fill, the cells
it clears and the record of the last row taken alike. A write that reaches the
core while a regroup is being decided therefore applies to the whole of that
regroup or only from the next one (the order is free), and never to part of
one. "Wacke-VPU interface", section 8.2, gives the rule in full.

6.2 Bank arbitration
--------------------

In A0 a ready ingress row write always wins its banks. In B1 it yields all
sixteen banks to the lanes in any cycle in which the ingress skid buffer holds
fewer than two beats, counting the beat that the row would write, and at least
one lane request waits at the head of its queue. The row is written at the
first edge at which either condition fails ("Wacke-VPU specification", section
11.1).

At the ports this shows only as time. While beats arrive back to back, the
skid buffer reaches two beats, so a row is delayed by at most one cycle and
ingress still takes one beat in every cycle, as in A0. When the stream pauses
with one beat held, that beat's row waits for a cycle in which no lane request
is waiting, so its packet can be dispatched, and leave on egress, later than
in A0. The beat at which ``s_axis_tready`` falls when rows or resident places
run out is not specified in either revision. A load that meets a row write at
its bank can return the word from before the row in B1, but handlers never
read a row before their packet is dispatched, so no result at the ports
depends on it.

7 Hand-off views
================

Both revisions are handed off with the same set of views, written from the
routed top's final database and SPEF into a folder of each revision. Table 7
lists them.

.. table:: Table 7. Hand-off views

   ===============  ==============================  ================================================
   View             File                            Content
   ===============  ==============================  ================================================
   GDS              ``wacke_vpu.gds``               the unit's layout, partitions merged, cells and
                                                    macros included
   LEF              ``wacke_vpu.lef``               the abstract with outline, pins and
                                                    obstructions on M1 to M7
   Liberty          ``wacke_vpu_slow.lib``,         the unit's timing at the SS corner (0.63 V,
                    ``wacke_vpu_typical.lib``,      100 C), the TT corner (0.70 V, 25 C) and the
                    ``wacke_vpu_fast.lib``          FF corner (0.77 V, 0 C), in the ``func`` mode
   Netlist          ``wacke_vpu.v``                 the routed Verilog netlist with scan chains
                                                    stitched
   SPEF             ``wacke_vpu.spef``              parasitics of the routed unit
   SDC              ``wacke_vpu.sdc``               the unit's constraints in the ``func`` mode
   ===============  ==============================  ================================================

Each Liberty view is written in a session of its own, from the SDC without the
port drivers (``set_driving_cell``) and derates. The LEF and the SDC are
written in the session of the slow corner.

A0's views are written by ``make handoff`` into ``build/handoff/``. The top's
layout reads the partitions' own views (LEF, a Liberty view per corner and
GDS), which ``make views`` writes the same way from each routed partition's
final database and SPEF.

B1's views are written by ``make b1-handoff`` into ``build/b1/handoff/``, with
the same file names. The B1 layout (``make b1-layout``) patches A0's final
databases of the scratchpad and the top in ``build/`` and writes B1's into
``build/b1/``, the scratchpad's LEF and Liberty views among them. The B1 top
is timed and merged with the B1 scratchpad and with A0's lane clusters, whose
views and GDS are used as they are, because the clusters of B1 are A0's.
``make b1-compare`` writes the layer comparison of the two revisions. The B1
rules read A0 from ``A0_BUILD`` and write into ``B1_BUILD``, which default to
``build`` and ``build/b1``.

The SRAM macros are the platform's abstract ``fakeram7_256x32`` and
``fakeregfile_64x64`` views, so the timing and power of the views of both
revisions rest on abstract memory models, and their figures are estimates.

8 Revision C0
=============

Revision C0 is the unit's 1 GHz grade. It has B1's function, laid out in
full for a ``clk`` period of 1.0 ns at SS, in A0's outline of
248 x 293.49 um, with A0's top pins (names, layers and rectangles) and A0's
M7 supply straps. A chip floorplan that takes A0 therefore takes C0
unchanged, and the grid of section 5 lands on C0's straps as on A0's. A
check compares the outline, every signal pin and every supply strap of C0's
top LEF with A0's, and fails on any difference.

Table 8 gives what changes for the chip between A0 and C0.

.. table:: Table 8. A0 and C0 at the boundary

   ===================================  ========================  ================================================
   Item                                 A0                        C0
   ===================================  ========================  ================================================
   ``clk`` in functional use            850 MHz (1.176 ns)        1 GHz (1.0 ns)
   ``pclk`` and scan shift              100 MHz                   100 MHz
   Outline, pins and M7 straps          section 1 and section 5   A0's
   Stream and APB budgets               Table 2                   Table 2
   Function                             A0                        B1 (``CTRL`` bit 1 and the bank arbitration of
                                                                  section 6)
   Static drop, top and partition       1.5% and 1.5%             1.8% and 1.2%
   Macro power, 256x32 and 64x64        2 and 1.5 mW              2.36 and 1.77 mW
   SLVT cells                           none                      at most 25% of the cells of each level
   Insertion delay                      Table 3                   Table 9
   Top LEF against A0's by the check    reference                 equal (``make c0-pins``, run ``lost_turn``)
   ===================================  ========================  ================================================

The budgets of Table 2 are the same in nanoseconds, because the chip's wires
do not speed up with the grade. The unit keeps less of the cycle for itself,
435 ps after the mean clock edge for an ingress input and 495 ps for an
egress output, against 611 and 671 ps in A0, and the logic outside sees no
change. C0 times the setup of the scan chain ends in shift alone, with the
5 ns of Table 2.

8.1 Clock
---------

Table 9 gives C0's insertion delay, read from C0's Liberty views as Table 3
reads A0's (``make c0-handoff``, commit 14b0e4a, run ``lost_turn``).
A chip that takes C0 balances its clock tree to these figures. C0's ``clk``
tree is about 12 ps shorter than A0's at SS at the earliest register, and
its ``pclk`` tree about 1 ps longer.

.. table:: Table 9. Insertion delay of C0, run lost_turn

   =========  =====================  ==================  ==================
   Clock      Corner                 Min / max, 0 ps     Min / max, 40 ps
   =========  =====================  ==================  ==================
   ``clk``    SS, 0.63 V, 100 C      578.1 / 670.3 ps    592.4 / 684.6 ps
   ``clk``    TT, 0.70 V, 25 C       405.8 / 472.2 ps    417.9 / 484.4 ps
   ``clk``    FF, 0.77 V, 0 C        306.4 / 359.4 ps    315.9 / 368.9 ps
   ``pclk``   SS, 0.63 V, 100 C      75.1 / 81.4 ps      90.0 / 96.4 ps
   ``pclk``   TT, 0.70 V, 25 C       54.1 / 58.9 ps      67.7 / 72.4 ps
   ``pclk``   FF, 0.77 V, 0 C        41.9 / 46.0 ps      53.1 / 57.2 ps
   =========  =====================  ==================  ==================

8.2 Power and threshold voltages
--------------------------------

The unit draws more current at 1 GHz, and the macros are assumed at
2.36 mW for each ``fakeram7_256x32`` and 1.77 mW for each
``fakeregfile_64x64``, A0's figures scaled with the clock. The drops of the
top and a partition still add, and the 3% per rail is shared as 1.8% at the
top and 1.2% in each partition ("Wacke-VPU specification", section 13.5).
The chip's own drop above M7 comes on top of it, as in A0.

C0 may use SLVT cells on up to 25% of the cells of each level, on logic
cells of paths that miss setup once sizing and buffering are done, and
never on flops or clock gates ("Wacke-VPU specification", section 13.6).
In C0's databases of release 1.3 only 9 cells of the top are SLVT, and none
of a partition. C0 uses more LVT cells than A0 (46% of the cluster's cells
against 26%, 11% of the scratchpad's against 3%), so its cells leak more at TT, though the macros' leakage, the same in
both, dominates every level. Table 10 gives C0's figures by level, from the
sign-off runs and ``make c0-targets`` of run ``lost_turn``; the leakage is
the standard cells' alone.

.. table:: Table 10. Drop, SLVT share and leakage of C0

   ================  =====  ==============  ===========  ======================
   Level             Share  Drop VDD / VSS  SLVT cells   Leakage at TT, A0 / C0
   ================  =====  ==============  ===========  ======================
   ``lane_cluster``  1.2%   0.80 / 0.78%    0 of 12,178  3.8 / 6.3 uW
   ``scratchpad``    1.2%   0.49 / 0.47%    0 of 69,363  11.3 / 16.7 uW
   ``wacke_vpu``     1.8%   1.59 / 1.60%    9 of 46,557  10.6 / 13.1 uW
   ================  =====  ==============  ===========  ======================

8.3 Control bit
---------------

C0 has B1's register map. Bit 1 of ``CTRL`` (address 0x0000) is
``short_first``, read-write, reset to 0 by a core reset and kept by an APB
reset alone, with the effect of Table 6. Software written for B1 runs on C0
unchanged, and with the bit at its reset value of 0 C0 regroups in A0's
order. The ingress row's yield to the lanes (section 6.2) holds in C0 too.

8.4 Hand-off views
------------------

C0's views are those of Table 7, with the same file names, written by
``make c0-handoff`` into ``build/c0/handoff/`` from C0's routed top, which
reads C0's own partitions in ``build/c0/``. C0's GDS holds the layouts of
the kit's SLVT cells beside those of the other libraries. The views rest on
the abstract memory models, and their figures are estimates.

9 Status
========

The README of the project gives the state of sign-off at every level and the
measured results against the targets. ``signoff/pending`` lists every item
that is still open, with its figure and cause. These notes give no sign-off
state of their own.
