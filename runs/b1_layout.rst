.. ============================================================================
.. b1_layout.rst : B1 metal-only patch on A0's final databases
.. ============================================================================

==============================================
B1 metal-only patch on A0's final databases
==============================================

1 Flow
======

B1 is built from A0's final database of each changed level, the scratchpad and
the top. No cell is added, moved or resized: the new logic is placed on the
spare cells that A0 carries, and only V1 and the layers above it change. The
lane clusters are A0's own. ``make b1-layout`` runs the steps below for each
level, ``make b1-timing`` times the result and ``make b1-compare`` compares the
layers (see the run record of the layer comparison).

.. table:: Table 1. Steps of the B1 patch

   ================  ========================================  ==========================================
   Step              Script                                    Result
   ================  ========================================  ==========================================
   cone              ``flow/b1/patch.py cone``                 the endpoints whose function B1 changes,
                                                               and the new logic as a module over A0 nets
   spare mapping     synthesis, spare kinds only               the cone in the level's spare kinds
                                                               (``B1_SPARE_KINDS_LEVEL``)
   spares            ``flow/b1/patch.py spares``               each gate on a spare of its kind,
                                                               ``spares.tsv`` and ``edits.tsv``
   patch             ``flow/b1/LEVEL_eco.tcl`` (patch)         the edits on A0's database; the changed
                                                               nets lose their wires
   route             ``flow/b1/LEVEL_eco.tcl`` (route)         the changed nets routed on M2 and above,
                                                               every other net held as special wires,
                                                               ``routed_nets.txt``
   splice            ``flow/b1/splice.py``                     the new routes in the patched DEF
   finish            ``flow/b1/LEVEL_eco.tcl`` (finish)        checks, database, netlist, parasitics
   timing            ``flow/b1/LEVEL_eco.tcl`` (timing)        both modes at SS and FF, A0 for reference
   ================  ========================================  ==========================================

The cone step simulates A0's final netlist and B1's synthesized netlist with
2,048 random patterns on every register output, port and macro output. An
endpoint (a register's data pin, a macro or port input, or the net
``ingress_win``, which the scratchpad step takes as a boundary) changes when
its patterns differ, or when B1 adds the register. From each changed endpoint
the B1 logic is followed back until a net of A0 carries the same function, or
its complement. A match needs the same patterns and the same support (the
register outputs, ports and macro outputs behind the net), and a support of
16 variables or fewer is compared over every assignment. Random patterns
alone took the OR of the 16 queue heads' next ``head_valid`` for the reset
register's output, since the OR is 0 in almost no random pattern. A
net that feeds a data pin of a register that A0 has is tried against A0's net
on that pin first. In front of ``ingress_win`` the cone never reads a net
that follows it; behind a new register it may. The scan outputs are left out,
since the chains are stitched in layout. Synthesis then maps the cone with every cell but the
spare kinds held back. The top takes the kinds of every set. The scratchpad
takes only the LVT group that the sets by the arbitration control hold
(section 4), with the RVT buffer that the mapping needs at hand. Each gate
takes the free spare of its kind nearest to a target, in six passes. A gate
that reads only A0 nets targets their drivers, because those are A0's own
sizes and already carry their loads. Every other gate targets the midpoint
between its sources and its readers, so that a chain across the band is
spread out like repeaters. A new register takes a spare scan flop, which is
already on the clock and a chain.

The router can leave a conflict between two changed nets at neighbouring spare
pins, where held wires leave them too few M2 tracks. When a detailed route
ends with violations, the held signal nets with a wire on the layer of a
violation within 0.1 um of it are released, and they are routed again with the
changed nets, twice at most. Only their wires above M1 and their V1 vias can
move. ``routed_nets.txt`` lists the changed and the released nets, and
``flow/b1/splice.py`` takes the routes of all of them.

The tables ``flow/b1/scratchpad_spares.tsv`` and ``flow/b1/wacke_vpu_spares.tsv``
are generated by ``make b1-tables`` from the runs of section 5 and list each new
gate, its spare, its place, the net that it drives and the nets that it reads.

2 Tie structure and M1
======================

``flow/spares.tcl`` gives each spare set one TIELOx1 and ties every input of
the set's gates, and the flop's data input, to that tie net. The router then
routes the tie net as any other net: the A0 DEF holds no M1 wire segment on
any net, and each spare input is reached by a VIA12 from an M2 trunk along the
row. At the top, repair has put buffers on some tie nets, so the inputs of a
set can hang on a repair net (``net21892`` at ``spare_35``). The patch
disconnects each input that it uses from whatever net it is on, and the tie
net is routed again with its remaining pins, on M2 and above.

A VIA12 keeps its M1 enclosure inside the pin that it lands on. In A0's
cluster GDS, no VIA12 enclosure lies outside the cells' own M1, so removing or
adding VIA12s on the changed nets leaves the M1 layer unchanged, as the layer
comparison shows. Sign-off's ``frozen`` check counts a VIA12 as part of M1,
by place, so a changed net whose VIA12s moved shows as a change on M1. A
VIA12 that passes from a tie net to another net on the same pin is no change.
``flow/b1/splice.py`` therefore lists the changed nets that have a VIA12 or an
M1 wire where A0 has none, or lack one that A0 has, and that list becomes
``[frozen] except`` in ``build/b1/LEVEL/frozen.toml``, which the B1
configurations include. Every other net's M1 wires and VIA12s are still held.
A first list of all changed nets failed the check, since five of the
scratchpad's 47 and three of the top's 21 had no such change. With the list
from ``splice.py``, ``signoff run --only frozen`` passed on both B1 trial
layouts (placement, base layers, pins, outline and M1, with 42 and 20 nets
excepted).

3 First trial
=============

The first trial took A0's final databases of the session's rebuild, before
the change of section 4, and the B1 netlists synthesized from the B1 patch,
in a folder of its own, through ``make b1-layout b1-timing``. Table 2 gives
the patch and the router's result.

.. table:: Table 2. B1 patch, first trial

   ==============================  ===================  ===================
   Figure                          Scratchpad           Top
   ==============================  ===================  ===================
   endpoints compared              16,008               10,413
   endpoints changed               1 (``ingress_win``)  2 (``regroup_select``
                                                        data pin, new
                                                        ``short_first``)
   B1 cells in the cone            5                    6
   A0 nets read by the cone        18                   7
   spare gates used                17                   7, and 1 scan flop
   connections changed             51                   24
   nets routed again               47                   22
   of them with moved VIA12s       42                   20
   nets held as special wires      74,221               57,148
   new wire (global route)         1,410 um             654 um
   router violations, markers      0, 0                 0, 0
   ==============================  ===================  ===================

Table 3 gives the timing of A0 and B1 in functional mode from the same
scripts, on extracted parasitics. Shift mode in B1 has setup slack of
+4,564.7 ps (SS) and +4,776.2 ps (FF) on the scratchpad, +4,366.6 ps and
+4,660.9 ps on the top, with hold as in functional mode.

.. table:: Table 3. Timing before and after the patch, functional mode, first trial

   ========================================  ============  ============  ============  ============
   Figure                                    Scratchpad    Scratchpad    Top A0        Top B1
                                             A0            B1
   ========================================  ============  ============  ============  ============
   setup WNS, SS                             +32.5 ps      -259.5 ps     +12.6 ps      +12.6 ps
   setup TNS, SS                             0             -159,330 ps   0             0
   hold WNS, SS                              +49.3 ps      +53.2 ps      +55.9 ps      +55.9 ps
   setup WNS, FF                             +201.0 ps     +201.0 ps     +306.9 ps     +306.9 ps
   hold WNS, FF                              +20.1 ps      +20.1 ps      +22.4 ps      +22.4 ps
   reserve path, SS                          +451.4 ps     -259.5 ps     +672.8 ps     +361.0 ps
   reserve path, FF                          +753.1 ps     +436.8 ps     +922.8 ps     +778.4 ps
   reserve used at SS                                      710.9 ps                    311.8 ps
   worst hold through patch nets, FF                       +60.7 ps                    +62.8 ps
   ========================================  ============  ============  ============  ============

The reserve path is the worst setup path through ``ingress_win`` in the
scratchpad and into the data pin of ``regroup_select`` at the top. The paths
out of ``regroup_select`` keep +519.1 ps (SS) and +841.3 ps (FF), as in A0.
The worst path into the new ``short_first`` flop has +318.7 ps at SS.

The scheduler's patch fits: it uses 311.8 ps of the 400 ps reserve. The
arbitration patch does not. Its worst path runs from the queue head's
``head_valid`` register through six spare gates (NAND2, NOR2, NAND2, NOR2,
AOI21, NOR2) into the inverter that drives ``ingress_idle``::

    547.1 v g_queue[3].u_queue.head_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    650.3 ^ spare_40_2/Y (NAND2x1_ASAP7_75t_R)
    ...
   1175.0 v spare_43_24/Y (NOR2x1_ASAP7_75t_R)
   1177.1 v _050168_/A (INVx8_ASAP7_75t_L)
   1695.6   data arrival time at g_bank[7].u_bank.u_sram.u_macro/wd_in[8]
   -259.5   slack (VIOLATED)

Each x1 RVT spare takes 91 to 116 ps at SS, and the wires between them add 2
to 7 ps each. The 16-input reduction over the queue heads and its gating with
``ingress_ready`` need six levels of two-input gates. With the 17 spares
swapped to their LVT twins on the same routed database (a timing trial, not a
layout), the path still misses by 100.4 ps. A trial that registered the OR of
the queue heads' next ``head_valid`` in a spare flop missed by 365.4 ps, since
the next ``head_valid`` follows the grant.

4 Change of A0
==============

The queue heads lie in two rows of eight near the band's north and south
edges (y of about 35 and 110 um, x of 68 to 154 um), and ``ingress_ready``
and the skid count lie by the north row, so the cone must cross the band once.
Every set whose lattice point lies in the scratchpad's spare region (the
arbitration control at the band's centre, x of 80 to 152 um) now holds one
group of LVT gates in place of one of its six RVT groups: two NAND4xp75, two
INVx2, one AOI21x1 and one NAND2x1 (``spare_region_gates`` in the
scratchpad's settings). In those gates the cone takes four levels: a NAND4
over each quad of heads, an inverter, a NAND4 over the four quads and an AOI21
with the skid count and ``ingress_ready``. The group is 2.70 um wide against
2.59 um for an RVT group, and 32 of the 48 sets hold it. The top's and the
cluster's sets are unchanged.

The setup reserve on the paths through ``ingress_win`` rises from 400 ps to
480 ps (``reserve_ps``), because the cone takes about 430 ps at SS. Table 4
gives the scratchpad's A0 before the change (the session's build from a clean
clone) and after it, with ``make targets-scratchpad`` and ``make
reserve-scratchpad`` on the final database. The builds after the change ran
from floorplan to the views at 8 threads, in a copy of the repository with
the B1 layout scripts.

.. table:: Table 4. Scratchpad A0, final database

   ===============================  ==============  ==============  ==============
   Figure                           Before          LVT group,      LVT group,
                                                    bound 400 ps    bound 480 ps
   ===============================  ==============  ==============  ==============
   spare area                       221.1 um2       222.1 um2       222.1 um2
   spare share of cell area         2.04%           2.04%           2.04%
   spare sets, farthest point       48, 27.5 um     48, 27.5 um     48, 27.5 um
   starting utilization (cells)     47.9%           47.9%           47.9%
                                    (9,614 um2)     (9,615 um2)     (9,615 um2)
   setup WNS, SS                    +20.1 ps        +23.2 ps        +14.9 ps
   hold WNS, SS                     +37.7 ps        +31.0 ps        +29.0 ps
   setup WNS, FF                    +200.0 ps       +205.6 ps       +200.2 ps
   hold WNS, FF                     +20.0 ps        +20.4 ps        +20.1 ps
   reserve through ``ingress_win``  +494.3 ps       +467.8 ps       +516.4 ps
   endpoints under the bound        0 of 1,571      0 of 1,571      0 of 1,571
   ===============================  ==============  ==============  ==============

The SLVT share stays 0%, and every other target of ``make targets-scratchpad``
passed. Its drop check failed only because no sign-off report was in the
trial's folder.

5 Second trial
==============

The second trial ran ``make b1-layout``'s scratchpad steps and ``b1-timing``
on the third A0 of Table 4, with the B1 netlist synthesized from the B1 patch.
The cone is 5 NAND4xp75, 5 INVx2 and 1 AOI21x1, all LVT, on the spares that
``flow/b1/scratchpad_spares.tsv`` lists. Table 5 gives the patch and the
router's result.

.. table:: Table 5. Scratchpad B1 patch, second trial

   ==============================  =========================
   Figure                          Scratchpad
   ==============================  =========================
   endpoints compared              16,583
   endpoints changed               1 (``ingress_win``)
   spare gates used                11
   connections changed             39
   nets changed by the patch       37
   held nets released              5
   of all 42, with moved VIA12s    37
   nets held as special wires      69,464
   new wire (detailed route)       1,717 um
   router violations, markers      0, 0
   ==============================  =========================

The first route of the 37 changed nets left one end-of-line conflict on M2
between the NAND4 output ``b1_patch_7`` and the tie net of ``spare_31``, at
the pin of the next inverter, with held M2 wires above and below it. Two
further routes of the same nets left it. Released with the five held nets
beside it, it routed clean.

Table 6 gives the timing of A0 and B1 on extracted parasitics. Shift mode in
B1 has setup slack of +4,658.5 ps (SS) and +4,816.3 ps (FF), with hold as in
functional mode.

.. table:: Table 6. B1 on A0's final databases, in ps (run ``b1_final``)

   ============================================  ================  ================
   Figure                                        ``scratchpad``    ``wacke_vpu``
   ============================================  ================  ================
   Level setup at SS, A0 / B1                    +14.9 / +13.4     +20.1 / +20.2
   Level hold at FF, A0 / B1                     +20.1 / +20.0     +16.4 / +16.4
   Reserve path at SS, A0 / B1                   +516.4 / +91.4    +743.4 / +537.5
   Reserve path at FF, A0 / B1                   +781.8 / +574.1   +949.5 / +858.5
   Worst hold through the patch, FF              +49.9             +56.3
   Shift mode setup at SS, B1                    +4,658.5          +4,452.3
   ============================================  ================  ================

The reserve path of the scratchpad is the arbitration cone from
``g_queue[11]`` ``head_valid`` to a bank's arbiter, and it uses 425.0 ps of the
516.4 ps that A0 keeps. The top's reserve path runs into ``regroup_select``
and uses 205.9 ps. The layer comparison (``make b1-compare``) passed: the lane
cluster inside the merged top shows no difference on any of its 41 layers,
and the scratchpad and the merged top show none at M1 or beneath. Table 7
gives the layers that differ; the whole table is
``runs/b1_layer_compare_table.rst``, generated by ``scripts/layer_compare.py``.

.. table:: Table 7. Layers with differing shapes (run ``b1_final``)

   ================  ==========================================================
   Comparison        Shapes that differ
   ================  ==========================================================
   ``lane_cluster``  none on 41 layers
   ``scratchpad``    M2 351, V1 542, V2 626, M3 491, V3 365, M4 337, V4 315,
                     M5 304, V5 302, M6 146
   ``wacke_vpu``     M2 421, V1 604, V2 723, M3 572, V3 437, M4 404, V4 379,
                     M5 346, V5 322, M6 159, V6 6, M7 3
   ================  ==========================================================

The sign-off command's frozen check passed on the scratchpad's B1 layout
(6 of 6 items, 37 nets whose V1 vias moved excepted), and on the top's
(6 of 6 items, 20 nets excepted), each with ``signoff run --only frozen``.

7 Not run or not checked
========================

The trials' B1 netlists are those of the B1 patch at the time of each run.
The whole sign-off of B1 (equivalence of the final netlists with B1's netlists
among it), the B1 hand-off timing views (``flow/wacke_vpu/handoff.tcl`` writes
only into ``build/handoff``) and B1's DRC and LVS were not run. The second
trial's top was built and its clock pins balanced against the clone's
scratchpad, not the changed one, so its level figures are not those of a
rebuilt top: both A0 and B1 read -145.9 ps at SS there, on the egress outputs
(``m_axis_tdata[31]``) through the changed scratchpad's timing view, and the
top was not rebuilt to confirm that this goes away. ``signoff run --only frozen`` on the second trial's scratchpad passed
(6 of 6 items, 37 nets excepted).
