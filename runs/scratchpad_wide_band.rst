.. ============================================================================
.. scratchpad_wide_band.rst : scratchpad and cluster at a 240 um die
.. ============================================================================

========================================
Scratchpad and cluster at a 240 um die
========================================

1 Cause
=======

The first layout (see the record of the scratchpad's first layout run) gave a
band 142 um high at 216 um wide. Stacked with the clusters, the channels and
the top strip, the die came out 1.30 times as high as wide, on the limit of
the specification's aspect of 1.3, with no room for growth.

2 Change
========

The die was widened to 240 um. The band is now 236 um wide (2 um from each
die edge) and each cluster 114 um wide (two clusters and an 8 um channel).
The outlines follow from the utilization, as before.

3 Result
========

Table 1 compares the two runs, from the same netlists.

.. table:: Table 1. Before and after

   ==========================  =================  =================
   Figure                      216 um band        236 um band
   ==========================  =================  =================
   Band outline                216 x 142.3 um     236 x 130.4 um
   Cluster outline             104 x 40.2 um      114 x 39.2 um
   Estimated die               220 x 286 um       240 x 266 um
   Scratchpad placed WNS       -1.8 ps            -36.1 ps
   Scratchpad route WNS        -108 ps            -97 ps
   Overflow (adjusted)         1,754 tracks       421 tracks
   Band above 100%             4.0%               3.0%
   Cluster placed WNS          +56 ps             +78 ps
   ==========================  =================  =================

The router's report of the wider band::

    [INFO GRT-9010] 412 gcell edges exceed the adjusted capacity by 421 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (158.5, 84.4) (160.7, 86.6) um: 108% of what detailed routing can fill; 3.0% of the die is above 100%.

M6 carries most of the excess (391 of the 421 tracks), at 55% use against
40% over all layers. The placed slack stays within 5% of the period. The
global-route slack of -97 ps comes before any timing repair, which the
placement step does not yet run.

4 Not checked
=============

The top's own outline is not yet built, so the die height is the sum of the
partition heights, the two 8 um channels and the 46 um strip. The congestion
picture shows the placement only; it carries no congestion layer.
