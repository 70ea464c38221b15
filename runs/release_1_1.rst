.. ============================================================================
.. release_1_1.rst : release 1.1, revision C0 signed off beside A0 and B1
.. ============================================================================

===============================================
Release 1.1: revision C0 beside A0 and B1
===============================================

1 Run
=====

Release 1.1 adds revision C0, the 1 GHz grade of B1's function, to the
released A0 and B1. C0 is B1's RTL laid out in full at 1.0 ns at SS in A0's
outline, top pins and supply straps (run ``c0_closure``). This run rebuilt
A0 and B1 with the stage scripts that C0 shares, rebuilt C0 from an empty
folder, signed off C0's three levels and ran C0's own checks. Each job ran
on this machine's 15 cores with the thread counts of the settings (4 for
the lane cluster, 8 for the scratchpad and the top).

2 A0 and B1 rebuilt
===================

The stage scripts that C0 shares with A0 and B1 take C0's settings through
defaults that keep A0's (revision folders, the late threshold swap, the
placement options, the macro clock target, the routed hold floor, hold
repair at the margin, fixed pin tables and the router's options). With
those scripts, ``for s in final views top-final handoff b1-rtl b1-synth
b1-layout b1-handoff; do make $s; done`` redid every stage whose sources had
changed, and ``make release-guard`` found every final DEF, netlist, SPEF
and GDS of both revisions equal to the release list::

    release guard: 4 databases equal release 1.1       (five times: A0's three levels, B1's two)

Release 1.1 lists the same A0 and B1 digests as releases 1.0 and 1.0.1.

The rebuild was made three times as the shared scripts changed: from commit
5d30649 (ended 17:37), and from fb5113d, which took 9aeaede's change of the
top's global route before the top was rebuilt (ended 19:33). Each time every
database was equal, and a last ``make release-guard`` found nothing to
redo. The later commits change no RTL, constraint, stage script or tool file
that A0's or B1's layout reads.

3 C0 rebuilt from an empty folder
=================================

``make C0=build/c0_clean c0-partitions c0-top`` at commit 39cfe58 built
every C0 level from B1's RTL into an empty folder, and all twelve final
databases equalled those of ``build/c0``, from which the digests of release
1.1 were taken. After the top's scan-enable repair (commit 9aeaede) the
same folder was built again at commit 02ec1aa: the partitions from their
ECO, whose script had changed, and the top from its synthesis. Every
database equalled ``build/c0`` and release 1.1::

    release guard: 4 databases equal release 1.1       (three times)

4 Sign-off
==========

@SIGNOFF@

5 Own checks
============

Table 2 gives C0's own checks on the release databases.

.. table:: Table 2. C0's own checks

   ==========================  ======================================================  ========
   Check                       Result                                                  Commit
   ==========================  ======================================================  ========
   ``make c0-flat-timing``     func SS setup +28.5 ps, hold +39.2 ps; FF hold +16.5    13b63c5
                               ps; port skew 24.8 ps at SS, 18.6 ps at FF (50 ps);
                               shift passes
   ``make c0-scan-shift``      every chain of the three levels shifts (1, 2 and 8      39cfe58,
                               chains); the top's again on its last build              13b63c5
   ``make c0-four-state``      RTL and netlist runs with no unknown on the outputs;    39cfe58,
                               the netlist run again on the top's last build           13b63c5
   ``make c0-equiv``           each level's final netlist equal to B1's RTL (the top   39cfe58,
                               in two steps, through its synthesized netlist); the     13b63c5
                               top again on its last build
   ``make c0-pins``            top LEF equal to A0's: 1,313 signal and 2 supply pins,  13b63c5
                               outline 248 x 293.49 um
   @TARGETS@
   ==========================  ======================================================  ========

6 Not run or not checked
========================

@NOTRUN@
