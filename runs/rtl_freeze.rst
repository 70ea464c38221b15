.. ============================================================================
.. rtl_freeze.rst : RTL freeze of revision A0 and its die outline
.. ============================================================================

=======================
RTL freeze, revision A0
=======================

1 Freeze
========

The RTL of revision A0 was frozen at commit 33913bf, and the freeze moved to
commit 4941e21 with the egress reader's third buffer place (section 5) and to
commit ec9568f with a simulation-only change of its check, which leaves the
synthesized netlist as it was. From
here on an RTL change needs a reason from a report, a review or a failing
test, given in its commit and in this folder. Coverage of the bench is held in CI from this commit on
(``make ci`` runs the sign-off command's coverage check at every level).

2 Last changes
==============

Table 1 lists the RTL changes that the layouts, sign-off runs and tests of the
first full pass called for, each with the run or test that showed the need.

.. table:: Table 1. Last RTL changes

   =======  ===========================================  ==========================================
   Commit   Change                                       Reason
   =======  ===========================================  ==========================================
   c103a5a  ``vpu.sync`` is a barrier for the whole      directed tests reduce_sus and late_sus
            packet; a context with a late load word      failed on the design as it stood
            enters no regroup                            (second_review_cases)
   c103a5a  assertions wait for the first reset          gate-level runs from random states
                                                         fired the load-use check before reset
                                                         (lane cluster sign-off, gatesim)
   33913bf  the reset bypass drives a kept net of its    sign-off crossings failed reset/rst_n
            own                                          on the placed top: 148 places reached
                                                         from rst_n through a merged gate
   4941e21  the egress reader has a third buffer place   the egress peak was two rows in three
            and a register for the next packet           cycles against one beat a cycle
                                                         (payload_account: 0.670 before, 1.000
                                                         after)
   ec9568f  the egress reader's buffer check waits for   the top's gate-level runs from random
            the first reset (simulation only)            states fired it before reset (sign-off
                                                         gatesim, run final_signoff)
   =======  ===========================================  ==========================================

3 Coverage and mutants
======================

The sign-off command's coverage check, over the seven bench runs, gives the
figures of Table 2 at commit 33913bf.

.. table:: Table 2. Coverage and mutants at freeze

   ============  ================  ==================  ======================
   Level         Lines             Branches            Mutants, all / control
   ============  ================  ==================  ======================
   wacke_vpu     98.6%             97.2%               26 of 30 / 20 of 20
   scratchpad    100%              98.9%               26 of 30 / 16 of 20
   lane_cluster  100%              100%                25 of 30 / 15 of 20
   ============  ================  ==================  ======================

The lane cluster's mutants miss the bar of 26 and stand in the open items.

At commit 4941e21 the sign-off command's checks on the RTL gave the top 98.63%
of lines and 97.29% of branches with 26 of 30 and 20 of 20 mutants, and the
scratchpad 100% and 98.96% with 26 of 30 and 18 of 20 (run
``payload_account``). The lane cluster's RTL did not change.

4 Die outline
=============

The outline follows from the plan's utilization of each partition and the
channels and strip of the floorplan document. Table 3 gives it.

.. table:: Table 3. Die outline at freeze

   ==============================  ==========================================
   Item                            Value
   ==============================  ==========================================
   Lane cluster (56% planned)      112 x 39.15 um, 53.5% at the start
   Scratchpad (48% planned)        232 x 134.73 um, 48.0% at the start
   Edge gaps, channels             8 um each, channels measured 7.97 to 8.23 um
   Top strip                       56 um along the north edge
   Die width                       248.00 um
   Die height                      293.49 um
   Die area                        72,786 um2
   Aspect                          1.18 (at most 1.3)
   ==============================  ==========================================

The top's locked limits hold this area as a goal on ``die_area_um2`` (at most 72,786 um2).

5 Band and strip heights
========================

The egress reader gained a third buffer place after the freeze, so that a row
can leave the scratchpad in every cycle ("Peak rates and pair-turn account",
section 2). Its 575 registers take the scratchpad's synthesis from 50,698
cells and 13,490.0 um2 to 53,298 cells and 13,839.9 um2, and in the outline
of Table 3 the band would start at about 49.3%, over the specification's 48%.
The die is locked, so the band takes the height that it needs from the top
strip, and the die, the edge gaps, the channels and the clusters stay as they
were. The band's height is now set in its flow settings, and its floorplan
stops when the netlist needs a taller core. Table 4 compares the outlines
(run ``band_height``).

.. table:: Table 4. Outline before and after the egress change

   ==================================  ==================  ==================
   Item                                At freeze           Run band_height
   ==================================  ==================  ==================
   Scratchpad outline                  232 x 134.73 um     232 x 138.78 um
   Scratchpad core rows                495                 510
   Scratchpad at the start             48.0%               47.9%
   Top strip                           56 um               52.11 um
   Top's global placement target       0.55                0.62
   Die                                 248 x 293.49 um     248 x 293.49 um
   ==================================  ==================  ==================

The starting utilization check gives::

    targets: PASS starting utilization scratchpad: 47.9% (at most 48% to the whole percent), cells 9614 um2, macros 5618 um2, core 31795 um2

On 509 rows the band would start at 48.001%, so it has 510. The scratchpad
was laid out from floorplan to finish with the netlist synthesized from the
RTL with the egress change. Its detailed route and finish end with no
violation, setup +49.3 ps at SS and hold +21.9 ps at FF, and it is at 51.5%
after layout.

The top was run from floorplan to detailed route with the new scratchpad's
views and the lane cluster's views of the last full build. A control run kept
the 56 um strip and the scratchpad's views of that build. With the placement
target of 0.55 the shorter strip's global route failed the stage::

    checks: 5 congested gcell edges after global route, 0 allowed

Four of the edges lay in one column at x 141 um in the strip's lowest rows,
the fifth in the mouth of the channel between the northern clusters. The
top's logic fills about half of the shorter strip's free rows, close to that
target, so global placement spread it evenly, and the drivers of the north
clusters' operation pins stood on average 22.6 um to the side of their pins
(15.6 um in the control run). At 0.62 they stand 14.5 um away. Table 5
gives the global route of the three runs.

.. table:: Table 5. Top global route

   ==================================  ==========  ==========  ==========
   Figure                              56 um,      52.11 um,   52.11 um,
                                       0.55        0.55        0.62
   ==================================  ==========  ==========  ==========
   Congested edges, route              0           5           0
   Congested edges, after repair       0           not run     0
   Setup after repair, SS (ps)         +59.8       not run     +94.3
   Hold after repair, FF (ps)          +19.0       not run     +19.7
   ==================================  ==========  ==========  ==========

The 52.11 um strip at 0.62 then routes in detail with no violation and no
antenna violation. The top's ECO and finishing stages, the scratchpad's GDS
and every sign-off check were not run on this outline. The scratchpad's
bench, coverage and mutants with the new egress reader belong to the RTL
change and move the freeze commit with it.
