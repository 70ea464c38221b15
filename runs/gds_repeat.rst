.. ============================================================================
.. gds_repeat.rst : same DEF, same GDS bytes
.. ============================================================================

=================
GDS repeatability
=================

1 Cause
=======

Two rebuilds of one commit gave the same DEF and netlist at every level but
GDS files with other checksums. To find the difference, the final DEF of each
level from the rebuild of commit 0ea0e02 was streamed twice with the committed
scripts (``flow/stream.py`` for the partitions, ``flow/wacke_vpu/merge_gds.py``
for the top), about five minutes apart, and the two files were compared record
by record.
Table 1 lists what differed.

.. table:: Table 1. Records that differ between two streams of one DEF, before the fix

   ============  ==========  =====  ==================  ================================
   Level         Records     Cells  Differing records   Other records
   ============  ==========  =====  ==================  ================================
   lane_cluster   2,169,231    161  1 BGNLIB, 161       equal, cells in the same order
                                    BGNSTR
   scratchpad    15,600,591    178  1 BGNLIB, 178       equal, cells in the same order
                                    BGNSTR
   wacke_vpu     28,111,280    225  1 BGNLIB, 225       equal, cells in the same order
                                    BGNSTR
   ============  ==========  =====  ==================  ================================

Only the dates differ. KLayout writes the time of writing as both the
modification and the access date of the library (BGNLIB) and of every cell
(BGNSTR), for example 2026-12-20 12:27:45 in the first lane cluster stream
and 12:32:53 in the second. The library name, the cell order, the shapes and
their coordinates were equal, and no file holds a context cell. The top's merge
reads the partitions' GDS files, but it writes new dates for their cells too,
so the top differed for the same reason alone.

2 Fix
=====

Both scripts now write with ``gds2_write_timestamps`` off, which sets every
date field to zero. No other save option was changed. KLayout reads the new
files as before: the new lane cluster stream was read back with the same top
cell, cell count and extent (112 x 39.15 um) as the one made before the fix.

The same six streams were then repeated with the new scripts.
Table 2 gives the SHA-256 checksums of both pairs.

.. table:: Table 2. Checksums of two streams of one DEF (first 16 hex digits)

   ============  ==================  ==================  ==================  ==================
   Level         Before, first       Before, second      After, first        After, second
   ============  ==================  ==================  ==================  ==================
   lane_cluster  4801e51685849855    cb997f2aa2dccb53    6d26a933fb3a39cf    6d26a933fb3a39cf
   scratchpad    af358c9486974591    0f7623a608b8a075    74cf5e0c8084f524    74cf5e0c8084f524
   wacke_vpu     3f28274d6d2bb007    886db00d8d19b544    5a361af71eba8585    5a361af71eba8585
   ============  ==================  ==================  ==================  ==================

After the fix each pair is equal byte for byte. Against the streams made before
the fix, the new files differ only in the BGNLIB and BGNSTR records, so the
layout itself is unchanged.

3 Not checked
=============

The sign-off command's DRC and LVS have not yet read a GDS without dates; the
next rebuild streams every level again, because the scripts changed. The two
streams of each pair ran on one machine with one KLayout version (0.30.8). A
different KLayout version may still order cells or round coordinates in its
own way.
