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
   Floorplan check, lane cluster   a copy of the cluster's placement    1 fault: ``FAIL pin issue_op[0] is not on
                                   with ``issue_op[0]`` moved from the  the top edge``; the placement as built
                                   north edge to the east edge, by      passes
                                   ``make floorplan-check-trial``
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
   Scan shift                      the cluster's netlist with one scan  ``scan_out ends at a constant (1'b0) after
   (``make scan-shift-trial``)     input tied low                       767 flops``, 649 flops on no chain, FAIL
   Scan shift                      two flops exchanging scan inputs     431 of 1,416 flops on no chain, FAIL
   Scan shift                      a scratchpad clock gate with its     ``saw x, expected 1``, 0 of 97 bits matched
                                   test enable tied low                 on chain 1, FAIL
   Four-state run                  a copy of the RTL without the reset  ``m_axis_tlast is x at clk cycle 42``,
   (``make four-state-trial``)     of the egress ``tlast`` register     756 unknown samples, FAIL
   Flat timing                     a missing scratchpad SPEF            ``missing file`` in all four sessions, FAIL
   (``make flat-timing``)
   Flat timing                     the functional SDC with a 900 ps     setup -261.8 ps, -217.8 ps across the
                                   clock                                boundaries, FAIL
   Flat timing                     the top's SPEF less one crossing     nets without parasitics counted, FAIL
                                   net; netlist and SPEF of two         (8,616 loaded nets in the second)
                                   placements
   Targets                         a copy of the top's placement with   SLVT 33.0%, spare area 0.78%, spare
   (``make targets``)              a cluster moved 4 um, a pin moved,   distance 90.4 um, aspect 1.414, channel
                                   a third of the cells on SLVT, the    12.008 um, a pin on the wrong edge: each
                                   die 60 um taller, half the spare     FAIL
                                   sets removed
   Targets, starting utilization   the cluster's floorplan read as the  ``53.4% (at most 48%)``; ``outline is not
                                   scratchpad's; outlines of two runs   the final database's``, FAIL
   Targets, drop split             a report of another ``final.def``,   ``was run on another final.def``, ``has no
                                   one without its drop, none, made-up  ir result``, ``missing file``, ``together
                                   drops                                VDD: 3.080% (at most 3.0%)``, each FAIL
   Reserve check                   the scratchpad's placement with      ``no timed path through ingress_win``, FAIL
   (``make reserve``)              ``ingress_win``'s reader cut
   Rate floors in the bench        the top's mutant 19 (a fall-through  workload at 27.7 Gb/s against the floor of
                                   class inverted)                      50, run failed (mutant caught)
   ==============================  ===================================  ============================================

The scan, four-state and target trials were run on the builds of this
session's first rebuild (before the lane pins were aligned); the damaged inputs
are made by ``scripts/scan_shift_fault.py`` and the trial targets, or by hand
in a scratch folder for flat timing and targets, which are not kept.

2 Not checked
=============

The congestion map and the README picture are drawings, not checks. The
tests of the build scripts themselves are out of scope.
