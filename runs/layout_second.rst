.. ============================================================================
.. layout_second.rst : every level from floorplan to GDS, lane pins aligned
.. ============================================================================

==============================================
Every level to GDS with the lane pins aligned
==============================================

1 Cause
=======

The top did not route. With the partitions' lane pins as they stood, the
cluster's memory pins spread over x = 42 to 99 um of its band-facing edge and
the scratchpad's lane pins of both clusters on one side interleaved over
x = 76 to 139 um, so every lane wire had to turn in an 8 um channel. The top's
global route at commit 33913bf stopped with 33,024 tracks over capacity (5.2%
of the die above 100%), and at commit c103a5a, on the earlier floorplan, with
148,853. The record of the top's route (``wacke_vpu_route``) gives the trials.

2 Changes
=========

The lane pins of both partitions now follow one rule (``flow/lane_pins.tcl``):
each cluster packs its 420 memory pins at its inner corner, and the scratchpad
puts each lane pin straight across the channel from the cluster pin that it
joins. The clusters' 218 decoded-operation and outcome pins stand on their
outer edge near the inner corner. The same run brought in:

* an ECO stage on the extracted routed database at every level
  (``flow/eco.tcl``). The scratchpad finished at -16.0 ps without it, with a
  hold delay cell on a bank's write-data pin on its worst path, and at
  +32.5 ps with it;
* the setup bound for the revision's nets in every stage that repairs;
* spare sets spread evenly, each kept within 18 um of its point;
* the top's die of 248 x 293.49 um with 8 um edge gaps and a 56 um strip.

The partitions were rebuilt from their synthesized netlists in a side folder,
while an earlier sign-off run still read the build folder, and copied in; the
top was built the same way. Each stage ran at the level's pinned thread count.

3 Results
=========

Table 1 gives the flow's own figures after the finishing stage, from the
extracted parasitics of the routed databases, at commit bdb2be5.

.. table:: Table 1. Levels after routing

   ==============================  ============  ============  ============
   Figure                          lane_cluster  scratchpad    wacke_vpu
   ==============================  ============  ============  ============
   Setup WNS, SS                   +32.7 ps      +32.5 ps      +13.1 ps
   Hold WNS, SS / FF               +57.7 / +21.5 +49.3 / +20.1 +58.8 / +21.6
   Setup WNS, FF                   +252.2 ps     +201.0 ps     +307.3 ps
   Cell and macro area             2,428 um2     16,672 um2    57,378 um2
   Hold buffers (tree, ECO)        879           12,962        7,162
   Global-route overflow           none          none          82 tracks
   Router violations, markers      0, 0          0, 0          0, 0
   ==============================  ============  ============  ============

The top's global route left 71 congested gcell edges, 94 after its repair, most
of them in the channel between the northern clusters below the strip. The stage
lets up to 100 through, and the detailed route closed them with no violation.
This departs from the rule of routing only with no overflow; a lower layer
adjustment and a lower placement density (177 edges) did not remove them.

The project's own checks on these databases all passed but the drop, which
waits for the sign-off runs: flat timing in both modes at SS and FF (func SS
setup +32.5 ps, FF hold +20.1 ps, across partition boundaries +64.6 and
+30.9 ps, port-register skew 50.0 ps at SS against 58.8), the targets of every
level (SLVT 0%, spare distance 20.4, 26.1 and 28.1 um, channels 7.97 to
8.23 um, aspect 1.18, port edges) and the reserve (``ingress_win`` +451.4 ps
over 1,540 endpoints, ``regroup_select`` +529.4 ps out and +670.3 ps in).

4 Not checked
=============

The SRAM macros have a typical timing view only. The figures of Table 1 are
the flow's; the sign-off command's are in the sign-off records.
