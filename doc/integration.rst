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
It is built in ASAP7 with cells of the 7.5-track library. The outline is a
rectangle of 248 x 293.49 um (72,786 um2), as routed in run ``layout_second``
of the runs table (commit bdb2be5).

2 Ports and budgets
===================

The ports, their widths, budgets and edges are listed in "Wacke-VPU
interface", section 1. The ingress stream enters on the west edge, the egress
stream leaves on the east edge, and APB, clocks, resets and test ports are on
the north edge.

The budgets are the share of the cycle that the unit leaves to the logic
outside it. The chip's logic must deliver ingress inputs, and take
``s_axis_tready``, within 530 ps of the clock at the unit's registers. It must
take egress outputs, and deliver ``m_axis_tready``, within 470 ps, and APB
signals within 5 ns of ``pclk``. The unit was closed with a
``BUFx2_ASAP7_75t_R`` driving every input and 5 fF on every output, so a
stronger driver or a larger load needs a new check of the boundary.

Every stream port is captured or driven by a register of the scratchpad, with
only wire and buffers between the register and the pin. The stream pins lie
within the span of the scratchpad band, so the streams need no turn inside the
unit.

3 Clocks, resets and test
=========================

``clk`` runs at 850 MHz and ``pclk`` at 100 MHz. They are asynchronous to each
other, and the unit crosses between them with its own synchronizers, so the
chip's constraints treat them as asynchronous. The budgets of section 2 count
from the mean clock arrival at the unit's registers, so the chip's clock tree
is balanced to the unit's clock pins with the insertion delay given in the
Liberty view. "Wacke-VPU specification", section 2, gives the insertion delay
and the skew of the routed unit.

``rst_n`` and ``presetn`` are active low and can be asserted at any time,
asynchronously. Each is synchronized inside the unit, and either can be
asserted alone. A reset needs its clock running to take effect and to end.
What each reset does alone is given in "Wacke-VPU interface", section 7.

After a core reset the APB port refuses accesses with ``apb_pslverr`` for a
few ``pclk`` cycles after ``rst_n`` rises, and an instruction-buffer write cut
by a core reset may remain in the buffer although it ends with
``apb_pslverr``. Software that sees ``apb_pslverr`` on any access near a core
reset should repeat it. "Wacke-VPU interface", section 7, gives the windows.

In scan shift both clocks run at 10 ns and ``scan_en`` and ``test_mode`` are
held at 1. There are eight chains, from ``scan_in[n]`` to ``scan_out[n]``, each
in one clock domain, as "Wacke-VPU specification", section 8, gives with their
lengths. Chains invert between flops. In functional use ``scan_en`` and
``test_mode`` are tied to 0.

4 Hand-off views
================

Table 1 lists the views that the unit is handed off with. ``make handoff``
writes them into ``build/handoff/`` from the routed top's final database and
SPEF. Each Liberty view is written in a session of its own, from the SDC
without the port drivers (``set_driving_cell``) and derates. The partitions'
own views (LEF, a Liberty view per corner and GDS), which the top's layout
reads, are written the same way from each routed partition's final database
and SPEF.

.. table:: Table 1. Hand-off views

   ===============  ================================================================
   View             Content
   ===============  ================================================================
   GDS              the unit's layout, partitions merged, cells and macros included
   LEF              the abstract with outline, pins and blockages on M1 to M7
   Liberty          the unit's timing at the SS corner (0.63 V, 100 C), the TT corner
                    and the FF corner (0.77 V, 0 C), in the ``func`` mode
   Netlist          the routed Verilog netlist with scan chains stitched
   SPEF             parasitics of the routed unit
   SDC              the unit's constraints in the ``func`` mode
   ===============  ================================================================

The SRAM macros are the platform's abstract ``fakeram7_256x32`` and
``fakeregfile_64x64`` views, so the timing and power of the views rest on
abstract memory models.

5 Power
=======

The unit has one supply, VDD, with its ground, VSS. Its supply pins are its
M7 straps, which run north to south over the whole core, from y = 0.531 to
292.959 um. There are 25 straps of each net, 0.544 um wide, in pairs at a
pitch of 10.0 um, with VSS centred at x = 3.646 + 10k um and VDD at
x = 4.382 + 10k um (k = 0 to 24, run ``wacke_vpu_power``). Below them the
top has M5 and M6 straps and M1 and M2 rails, and each partition has its own
M5 and M6 straps joined to the M7 straps. Table 2 gives the layers the unit
uses.

.. table:: Table 2. Layers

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

6 Open items
============

Every level is routed and its ECO stage run (run ``layout_second``, commit
bdb2be5). Table 3 gives the timing from the flow's own extraction, setup at SS
and hold at FF. Timed flat across the hierarchy, all four sessions of mode and
corner pass. The figures are estimates, because the SRAM macros have a typical
timing view only.

.. table:: Table 3. Timing of the routed unit

   ===========================================  ==========  ==========
   Level or path                                Setup, SS   Hold, FF
   ===========================================  ==========  ==========
   ``lane_cluster``                             +32.7 ps    +21.5 ps
   ``scratchpad``                               +32.5 ps    +20.1 ps
   ``wacke_vpu``                                +13.1 ps    +21.6 ps
   Flat across the hierarchy, ``func`` mode     +32.5 ps    +20.1 ps
   Flat, across partition boundaries            +64.6 ps    +30.9 ps
   ===========================================  ==========  ==========

The unit is not yet signed off. The sign-off runs of every level, which
include the static drop, have not finished, and the revision B1 trial has not
been run. Every figure in these notes, such as the outline, timing and chain
lengths, comes from the runs listed in ``runs/``, and the runs table there
gives the latest value of each. Until the sign-off run passes at every level,
the misses stand in ``signoff/pending`` with their figures. At commit bdb2be5
they are the handled payload (53.0 Gb/s against 100), the copy run's lane
operations (6.1 per cycle against 16), the egress reader's peak rate and the
lane cluster's mutant score (25 of 30 against 26).
