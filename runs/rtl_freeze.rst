.. ============================================================================
.. rtl_freeze.rst : RTL freeze of revision A0 and its die outline
.. ============================================================================

=====================
RTL freeze, revision A0
=====================

1 Freeze
========

The RTL of revision A0 is frozen at commit 33913bf. From here on an RTL change
needs a reason from a report, a review or a failing test, given in its commit
and in this folder. Coverage of the bench is held in CI from this commit on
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
