.. ============================================================================
.. wacke_vpu_power.rst : static drop of the top level
.. ============================================================================

==============================
Static drop of the top level
==============================

1 Cause
=======

The whole sign-off run of the top at commit cf2dc8d failed its static drop
with 3.19% on VDD and 2.99% on VSS against the top's 1.5%. The rebuild of
commit 83c2a1b gave the same figures in an ``ir`` run of its own, with the
partitions' power set to their own runs' figures:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1298 s
           fail drop/VDD: 3.1939 % (at most 1.5), 22.4 mV at u_cluster0 (64.014, 215.829)
           fail drop/VSS: 2.986 % (at most 1.5), 20.9 mV at u_cluster0 (64.014, 215.445)
           note: static, with ideal supplies: VDD over its 23 pin shapes on M7; VSS over its 28 pin shapes on M7

The supply pins were already the M7 straps over their whole length, in the
DEF and in the hand-off LEF (23 straps of each net from y = 0.531 to
292.959 um, and five short VSS pieces at the east edge). Sign-off held every
node of them at the supply, and no M7 segment of the grid carried current.
The drop lay between the straps and the partitions. Sign-off draws the current
of each partition supply pin at the middle of the pin, and the M6 pin carries
it to the nearest M7 straps of its net. At ``u_cluster0`` each of the seven
VDD pins drew 5.58 mA at x = 64.014 um, 3.38 mA of it over 4.06 um of M6 to
the strap at 68.076 um and 2.20 mA over 6.74 um to the one at 57.276 um. The
cells of the top next to the cluster dropped 0.56 mV.

2 Fix
=====

The M7 straps now stand in VSS and VDD pairs at a pitch of 10.0 um, placed so
that the middle line of every partition lies at the centre of a pair, 0.368 um
from a strap of each net. The floorplan stage finds the middle lines from the
partitions' supply pins and stops when one lies more than 0.1 um from its pair.
The derivation is in "Wacke-VPU floorplan", section 6.3, and the rules for the
chip's grid in "Wacke-VPU integration notes", section 5. Sign-off still feeds
the drop over the block pins, the full M7 straps, since the chip lands on them
along their whole length. The partitions' grids are unchanged, and their
floorplan DEFs are identical with and without the change.

3 Runs
======

The top was laid out from floorplan to finish at commit 40fddc2 in a folder of
its own, at 8 threads, once with the change and once without, both reading the
partitions' views of the rebuild of commit 83c2a1b. Sign-off ran its ``ir``
check, which includes the power of the final netlist, on the layout with the
change, from a copy of the top's configuration with the partitions' power
given as ``macro_mw`` (27.35 and 85.2 mW, from their own ``ir`` runs), because
no whole run of the partitions was at hand. The run with the change ended:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 940 s
           note: static, with ideal supplies: VDD over its 25 pin shapes on M7; VSS over its 25 pin shapes on M7
   drop/VDD: 1.2307 % (at most 1.5), 8.61 mV at u_cluster0 (64.014, 215.829)
   drop/VSS: 1.2406 % (at most 1.5), 8.68 mV at u_cluster1 (184.026, 215.445)

The drop split passes at every level with these runs:

.. code-block:: text

   targets: PASS ir drop lane_cluster VDD: 0.649% (at most 1.5%)
   targets: PASS ir drop lane_cluster VSS: 0.660% (at most 1.5%)
   targets: PASS ir drop scratchpad VDD: 0.299% (at most 1.5%)
   targets: PASS ir drop scratchpad VSS: 0.357% (at most 1.5%)
   targets: PASS ir drop wacke_vpu VDD: 1.231% (at most 1.5%)
   targets: PASS ir drop wacke_vpu VSS: 1.241% (at most 1.5%)
   targets: PASS ir drop together VDD: 1.880% (at most 3.0%), top 1.231% and lane_cluster 0.649%
   targets: PASS ir drop together VSS: 1.901% (at most 3.0%), top 1.241% and lane_cluster 0.660%

On the run of the old grid the same script fails both rails of the top
(3.194% and 2.986%) and both sums (3.843% and 3.646%).

Table 1 compares the two layouts of commit 40fddc2. The drops of the old grid
are those of the rebuild of commit 83c2a1b, whose grid is the same.

.. table:: Table 1. Top layout without and with the strap pairs

   =====================================  =================  =================
   Figure                                 23 straps, 10.8    25 pairs, 10.0
   =====================================  =================  =================
   Static drop, VDD / VSS                 3.19% / 2.99%      1.23% / 1.24%
   Worst drop of the top's own cells      0.55%              0.53%
   M7 straps of each net                  23                 25
   Congested gcell edges, route / repair  0 / 0              0 / 0
   Detailed route violations              0                  0
   Setup WNS, SS / FF                     +13.3 / +304.6 ps  +35.2 / +311.3 ps
   Hold WNS, SS / FF                      +49.7 / +22.5 ps   +56.1 / +22.5 ps
   Design area                            57,325 um2         57,313 um2
   Wire length, all / M7                  472,849 / 83,656   471,971 / 83,178
                                          um                 um
   =====================================  =================  =================

The timing is the flow's own, after the ECO and finishing stages. Hold at FF,
the binding corner, is unchanged. Setup at SS moved by 21.9 ps, because the new
straps change placement and repair, and it moved the way of more slack.

4 Not checked
=============

Sign-off ran only its ``ir`` check. Its timing, routing, DRC and LVS checks
were not run on the new grid, and no merged GDS was written. The new straps
have the width, spacing and V6 arrays of the old ones. The drop of landings
between the chip's straps is calculated, not simulated. Without the partitions'
whole runs, an ``ir`` run of the top took their power as zero and passed at
0.55% without a note, so a drop of the top is only valid beside the
partitions' runs. Since commit 40fddc2 the band has grown to 138.78 um and the
strip has shrunk; the middle lines do not move, but the figures above wait
for a run of the rebuilt levels.
