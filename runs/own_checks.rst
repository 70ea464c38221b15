.. ============================================================================
.. own_checks.rst : the project's own checks seen failing
.. ============================================================================

=====================================
The project's own checks seen failing
=====================================

1 Checks
========

Every check that the project writes itself was run once on an input that it
must reject. Table 1 lists the input and what the check reported.

.. table:: Table 1. Checks on bad inputs

   ==============================  ===================================  ============================================
   Check                           Bad input                            Result
   ==============================  ===================================  ============================================
   Floorplan check                 the top's floorplan database,        4 faults: chains 6 and 7 end without a scan
   (``scripts/floorplan_check``)   before any chain is stitched         output, 5,518 scan flops on no chain, 0 of
                                                                        2 chains stitched
   Floorplan check                 a copy of the scratchpad's           4 faults: a bank turned MX, cells inside
                                   placement with a macro turned,       macros, a broken chain, 603 flops on no
                                   cells inside macros and a broken     chain
                                   chain
   Reserve report                  the placement of commit 49ff2c1      FAIL on both nets (+231 ps and +112 ps
   (``flow/reserve.tcl``)                                               against 400 ps), exit 1
   Load latency assertion          on-time load responses forced to     ``on-time load of slot 0 held past t+6``
   (``lane.sv``)                   wait for the write port
   Load-use and redirect           the core with each rule broken on    both fired
   assertions                      purpose
   Model unit tests                ``rev8`` replaced by ``rori`` in     the conversion and encoding tests failed
                                   the conversion loop, and a wrong
                                   ``rev8`` encoding
   ``illegal`` case                the core that drained one fault a    ``FAULTS`` read 448 against 1,472
                                   cycle
   ==============================  ===================================  ============================================

2 Not checked
=============

The congestion map and the README picture are drawings, not checks. The
tests of the build scripts themselves are out of scope.
