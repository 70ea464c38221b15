.. ============================================================================
.. wacke_vpu_signoff.rst : whole sign-off of the top level
.. ============================================================================

==============================
Whole sign-off of the top level
==============================

1 Runs
======

The top was signed off as a whole three times on the layout of record
``layout_second``, each time after one fault was found and mended.

1. ``electrical`` failed ``port_buffers``: ``s_axis_tready`` went from the
   scratchpad's pin to the port with no buffer, since the wire is too short for
   any repair to add one. The top's global-route stage now buffers every output
   port that a partition drives straight (five ports). The run was stopped.
2. ``equiv`` failed: the new buffer's output net and the partition's net both
   wrote out under the port's name, a loop through each buffered port. The
   partition's side is now renamed. The run was stopped.
3. The third run, at commit cf2dc8d, ended
   ``SIGNOFF FAIL wacke_vpu (not signed off): 26 passed; failed: ir; open:
   levels, goals``. Its report lines are in
   ``runs/excerpts/wacke_vpu_signoff.txt``.

2 Result
========

Table 1 gives the figures of the third run.

.. table:: Table 1. Whole run of the top

   ==============================  ==========================================
   Figure                          Value
   ==============================  ==========================================
   Setup WNS, func SS / FF         +90.6 ps / +344.0 ps
   Hold WNS, func SS / TT / FF     +55.9 / +34.4 / +21.7 ps
   Setup WNS, shift SS             +4.44 ns
   Clock latency, skew, port skew  574.5 ps, 34.4 ps, 18.8 ps (at most 58.8)
   Clock slew at TT                26.5 ps (at most 60)
   Static drop, VDD / VSS          3.19% / 2.99% (at most 1.5%): failed
   DRC, LVS                        passed, 0 violations (150 of 750 windows)
   Gate-level runs                 every run from three random starts and
                                   from all ones, synthesized and final
   Coverage, lines / branches      98.6% / 97.2%
   Mutants, all / control          26 of 30 / 20 of 20
   Placed cells of the top         54,384, 6,964 um2; 118,217 at all levels
   Power, workload                 223.5 mW
   Reserve on regroup_select       +519.1 ps out (33 endpoints), +672.8 ps in
                                   (17 paths), make reserve-wacke_vpu
   ==============================  ==========================================

The drop is worst at ``u_cluster0`` (22.4 mV). The top's grid is fed only from
its 23 VDD and 28 VSS pin shapes on M7 at the die's edges, so the current of
the clusters and the band crosses the M7 straps from the edge. A denser M7
mesh, or sources at the bumps that the package gives, is the next run. The
``levels`` check stays open because the cluster's own run is open on its
mutants, and ``goals`` because the handled payload is 53.0 Gb/s against 100.

3 Not checked
=============

The deck ran on 150 of the die's 750 windows of 10 um. The SRAMs and the
partitions' macros have typical timing views only, and the top is timed with
the partitions' Liberty views; the flat timing of every level together is the
project's own check (``make flat-timing``), which passed in both modes at SS
and FF on the same databases.
