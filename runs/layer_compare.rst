.. ============================================================================
.. layer_compare.rst : A0 against B1, layer by layer
.. ============================================================================

==============================
A0 against B1, layer by layer
==============================

1 Check
=======

``scripts/layer_compare.py`` reads the A0 and B1 GDS of a level in KLayout and
takes the XOR of every GDS layer that either file holds, in 50 um tiles on four
threads. The merged shapes left by the XOR are counted as shapes that differ,
and pin and label texts that either file lacks are counted with them. V1 and
the metal and via layers above it (V1 to V9, M2 to M9, with their pin and label
layers) may differ. Every other layer must show no difference: M1, V0, the
base layers, the cell outlines and the die area. A comparison marked ``all``
allows no difference on any layer. The script writes a table with one row a
layer and exits 1 on a difference where none is allowed, or when a file or a
cell cannot be read.

``make b1-compare`` runs three comparisons. The clusters are A0's own files in
B1, so they are compared as the ``lane_cluster`` cell that the merged tops
place, on every layer. The scratchpad is compared as its own GDS, and the top
as the merged GDS.

2 Bad inputs
============

The script was run on two copies of the A0 cluster GDS that it must reject,
each against the A0 file, under the ``base`` rule. Neither copy is kept.
Table 1 gives the result.

.. table:: Table 1. Layer comparison on bad inputs

   ===================================  =======================================  ======
   Bad input                            Layers that differ (shapes)              Exit
   ===================================  =======================================  ======
   one NAND2x1 moved by one site        16 layers, among them M1 (9), M1.PIN     1
   (0.054 um)                           (10), V0 (17), GATE (1), BOUNDARY (1)
   one top-level M1 shape made 2 nm     M1 (1)                                   1
   taller
   ===================================  =======================================  ======

3 Trial on this session's A0
============================

The trial of the B1 patch (see the run record of the B1 layout) was compared
with this session's A0 by ``make b1-compare``. Table 2 lists every layer that
differs; all others show no difference.

.. table:: Table 2. Layers that differ between A0 and B1, trial

   ==========================  ===============================================  =========
   Comparison                  Shapes that differ                               Verdict
   ==========================  ===============================================  =========
   ``lane_cluster`` cell in    none on 41 layers (rule ``all``)                 PASS
   the merged tops
   scratchpad                  M2 205, V1 431, V2 334, M3 260, V3 197, M4 160,  PASS
                               V4 126, M5 92, V5 60, M6 30; none on the 18
                               layers of M1 and beneath
   merged top                  M2 282, V1 592, V2 453, M3 352, V3 262, M4 223,  PASS
                               V4 187, M5 138, V5 91, M6 46, V6 2, M7 1; none
                               on the 18 layers of M1 and beneath
   ==========================  ===============================================  =========

The merged top holds the B1 scratchpad, so its figures include the
scratchpad's. The layers of M1 and beneath are the base layers, V0, M1 with
its pins, the cell outlines and the die area. The three comparisons took about
20 minutes on four threads, most of it on the merged top.
