.. ============================================================================
.. release_1_0_1.rst : release 1.0.1, its rebuild, guard and release runs
.. ============================================================================

=======================================================
Release 1.0.1: rebuild, release list and release runs
=======================================================

1 Build
=======

Release 1.0.1 keeps the design and the databases of release 1.0, and changes
the testbench, the build and the records. Both revisions were built again on
a new machine of 15 cores and 47 GB from commit e5deedf (release 1.0), with
``build/`` an empty folder: ``make final views top-final handoff`` and then
``make b1-rtl b1-synth b1-layout b1-handoff``, in about 28 minutes. Every final
DEF, netlist, SPEF and GDS of both revisions has the SHA-256 that run
``release_1_0`` gave, and the final DEF and GDS of every level begin with the
digits that a clean checkout of e5deedf gave on another machine of 15 cores
(lane_cluster 9c53ab5754fa5361 and 6ef84d2f389aebf4, scratchpad
e3f5f647a96888f2 and 0657013596b74bbf, wacke_vpu e9fff16918074d5f and
f186c4fa04087303, B1 scratchpad 27e6e27cf76189d6 and fc921453f29dc76c, B1 top
a18b0c88a349e63e and 2872aadca85bb62f). No difference was found, so the list
holds these digests.

2 Release list and rebuild guard
================================

``releases.toml`` lists each release with its commit, its run of record, what
it holds and the SHA-256 of the final DEF, netlist, SPEF and GDS of every level
of A0 and B1 (20 files; B1's clusters are A0's). ``make release-digests``
prints the table from a build. ``mk/release.mk`` compares every final
database that a target rebuilds with the newest release before anything reads
it: A0's partitions before their views and the top, the top before its
hand-off and before B1, and B1 before its checks and hand-off. ``make
signoff`` builds through the same targets, so it stops there too.
``RELEASE_GUARD=NAME`` compares with another release, and
``RELEASE_GUARD=off`` builds a design that no release lists yet.

The guard was seen to fail on a changed input. In a clone of commit 7a4228f,
with the make include of commit f2b7e0c and A0's partitions copied from the
build, ``flow/stream.py`` was made to
write time stamps into the GDS, and ``make final`` and then ``make signoff``
were run. Only the stream stage was redone, and both stopped::

    release guard: build/lane_cluster/final.gds differs from release 1.0
        built  41bf24c87b7d349fb02e5c2478c1956e95ddaabcfd77ada0216947fabca46ced
        listed 6ef84d2f389aebf49eb1a0d1f3bd00875558fcaaf6d28beca4f66cc9e5d7268c
    release guard: 1 of 4 databases differ from release 1.0 (commit e5deedf859815cef506e0fc1544cd8a4a0de4dfb). An
        input of the layout has changed since that release. Restore it, or build a new design with RELEASE_GUARD=off
        and list it as a release of its own.
    make[1]: *** [mk/release.mk:33: build/lane_cluster/release.ok] Error 1
    signoff: final failed, nothing signed off

A second ``make final`` stopped again at the same database, because the
comparison's stamp is removed before each comparison. On the unchanged build,
``make release-guard`` reported ``4 databases equal release 1.0`` for each of
the five levels.

3 Testbench changes
===================

The design and its databases are release 1.0's. The changes that the release
runs judge are in the testbenches and their configuration:

* The lane cluster's design bench is now its own bench (``cluster_tb``, all
  four runs) in place of the top-level testbench at ``dut.u_cluster0``, whose
  payload checks cannot see the three mutants that change only the timing of
  the write port, and which may not reach inside the design to watch the
  cluster's ports. Its ``scan_out`` check was removed, because the layout
  stitches the scan chain to that port (run ``release_bench``, section 1).
* The top-level testbench has a new case, ``narrow_store``, in its fifth run,
  which catches the B1 scratchpad's mutant of the held merged word (run
  ``release_bench``, section 2).
* Every rate floor of the top-level testbench counts payload bits or lane
  operations a cycle (run ``bench_floors``).
* The copy unrolled over a packet is a case of its own (``copy_unrolled``),
  run by the pair-turn account only (run ``copy_peak``).

4 Record before the release runs
================================

A release run compares the main figures with ``runs/signoff.csv`` and cannot
write it, so the checks whose figures the bench changes could move were run
first with ``--record``, on the release databases. Table 1 gives those runs.

.. table:: Table 1. Runs that wrote the record

   ==================  =================================  =====================================================
   Configuration       Checks (``--only``)                Result
   ==================  =================================  =====================================================
   ``lane_cluster``    bench, coverage, mutants,          all passed; power 29.78 mW on the cluster bench's
                       gatesim, power, ir                 first run, against 27.34 mW on the top-level workload
   ``scratchpad``      bench, coverage, mutants           all passed; figures unchanged; mutants 28 of 30
                                                          and 19 of 20
   ``scratchpad_b1``   bench, coverage, mutants           all passed; figures unchanged; mutants by the design's
                                                          own bench alone 26 of 30 and 19 of 20
   ``wacke_vpu``       bench, coverage, mutants           all passed; figures unchanged
   ``wacke_vpu_b1``    bench, coverage, mutants           all passed; figures unchanged
   ``wacke_vpu``       power, ir, levels (after its       all passed; power with the partitions' runs
                       partitions' release runs)          233.68 mW, against 223.91 mW
   ``wacke_vpu_b1``    power, ir, levels (after its       all passed; power with the partitions' runs
                       partitions' release runs)          233.68 mW, against 223.91 mW
   ==================  =================================  =====================================================

The record still held the bench figures of the lane cluster's former bench
(``bench_handled_gbps`` and four more), which its own bench does not print.
The first release run of the lane cluster failed on them alone::

    fail measured: 5 recorded figures were not measured: bench_conversion_gbps, bench_cycles,
        bench_egress_peak_beats_per_cycle, bench_handled_gbps, bench_lane_ops_per_cycle
    SIGNOFF FAIL lane_cluster (not signed off): 27 passed; failed: record

Those five rows were removed from ``runs/signoff.csv`` by hand (commit
2577145), and the run was made again.

5 Release runs
==============

Each level was then run whole with ``--release``, which holds every check to
its bar, counts only the design's own bench for mutants and coverage, and
accepts no pending item. Each top started only after its partitions' release
runs and its own record run had ended, and at most two whole runs ran at once.
Table 2 gives the runs, on the databases of section 1.

.. table:: Table 2. Release runs of release 1.0.1

   ==================  ========  ==========================  ==========================================================
   Level               Commit    Verdict                     Figures, failed or open
   ==================  ========  ==========================  ==========================================================
   ``lane_cluster``    2577145   SIGNOFF PASS, 28 passed     setup +54.3 ps, hold +21.7 ps, drop 0.65 / 0.66%, lines
                                                             and branches 100%, mutants 30 of 30 and 19 of 20, power
                                                             29.78 mW; 22 minutes on 4 jobs (the run before it, on
                                                             d78eb72, failed only its record check, section 4)
   ``scratchpad``      d78eb72   SIGNOFF PASS, 28 passed     setup +22.0 ps, hold +20.7 ps, drop 0.34 / 0.34%, lines
                                                             and branches 100%, mutants 28 of 30 and 19 of 20, power
                                                             85.76 mW; 80 minutes on 8 jobs
   ``scratchpad_b1``   2577145   SIGNOFF PASS, 29 passed     sdc 20 of 20; frozen passed (37 changed nets excepted);
                                                             setup +21.0 ps, hold +20.7 ps, drop 0.34 / 0.34%, lines
                                                             and branches 100%, mutants 26 of 30 and 19 of 20 by the
                                                             top-level bench alone, power 85.76 mW; 85 minutes on 6
                                                             jobs
   ``wacke_vpu``       e332a2d   SIGNOFF FAIL, 29 passed     failed: goals only (the handled payload, 50.39 Gb/s
                                                             against 100, which a release does not take as pending);
                                                             levels passed on both partitions; setup +62.0 ps, hold
                                                             +15.2 ps, drop 1.34 / 1.35%, lines 98.6% and branches
                                                             97.6%, mutants 26 of 30 and 20 of 20, power 233.7 mW
                                                             with the partitions' runs; 54 minutes on 8 jobs
   ``wacke_vpu_b1``    932b259   SIGNOFF FAIL, 30 passed     failed: goals only (the same payload row); levels passed
                                                             on A0's cluster and B1's scratchpad; frozen, equiv, rtl
                                                             and gatesim passed; setup +63.9 ps, hold +15.2 ps, drop
                                                             1.34 / 1.35%, lines 98.6% and branches 97.6%, mutants
                                                             26 of 30 and 20 of 20, power 233.7 mW with the
                                                             partitions' runs; 57 minutes on 7 jobs
   ==================  ========  ==========================  ==========================================================

The partitions' survivors were 108 (control) at the lane cluster, 0 and 15
(all) and 100 (control) at A0's scratchpad, and 0, 8, 15 and 28 (all) and 100
(control) at B1's scratchpad, which run ``release_bench`` explains. Their report
lines are in ``runs/excerpts/`` (``lane_cluster_release.txt``,
``lane_cluster_release_first.txt``, ``scratchpad_release.txt``,
``scratchpad_b1_release.txt``, ``wacke_vpu_release.txt`` and
``wacke_vpu_b1_release.txt``).

At both tops the goal of 100 Gb/s of handled payload is the only item that
fails: without ``--release`` the same item is SIGNOFF OPEN, as the pending
list gives it, and a release accepts nothing open. Mutants and coverage, which
a release counts by the design's own bench alone, pass at both tops (the tops
have no extra bench): mutants 26 of 30 and 20 of 20 as in run ``release_1_0``,
branches 97.6% against 97.3% there with ``narrow_store``. The levels check read
the partitions' release reports::

    PASS  levels       2 of 2 items passed, 0 s
    FAIL  goals        1 of 2 items passed, 0 s
            fail bench_handled_gbps: 50.39 (at least 100) [open: 50.4 Gb/s against 100 ...]
    SIGNOFF FAIL wacke_vpu_b1 (not signed off): 30 passed; failed: goals

The cluster's power, now taken from its own bench, raised the tops' drop from
1.23 / 1.24% to 1.34 / 1.35% (VDD / VSS), and a cluster cell's drop with the
top's from 1.88 / 1.90% to 1.99 / 2.02% (``make targets``), against limits of
1.5% and 3%.

6 Own checks
============

The project's own checks ran on the databases of section 1 and all passed:
``make flat-timing scan-shift reserve-scratchpad reserve-wacke_vpu b1-timing
b1-compare b1-flat-timing b1-scan-shift`` at commit ecc5f9e, ``make four-state
four-state-netlist b1-four-state b1-four-state-netlist`` at e332a2d and ``make
targets`` at e2f093a, after the release runs whose drop it reads. Flat timing
gave func SS setup +17.5 ps and FF hold +16.7 ps for A0 (+17.4 and +16.7 ps for
B1), and every other figure equals run ``release_1_0``'s, but the drop of
section 5.

7 Not run
=========

``make signoff`` was not run whole on a clean checkout in this release. Its
parts were run one by one on the build of section 1: the build targets, the
five release runs (whole runs with ``--release`` in place of ordinary ones) and
the own checks. A ``--release`` run with ``--only`` is refused by the sign-off
command, so the tops were run whole. The CI command ran on a clean clone of
d78eb72; the later commits change records, documents and ``runs/signoff.csv``.
