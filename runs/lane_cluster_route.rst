.. ============================================================================
.. lane_cluster_route.rst : lane cluster from placement to GDS
.. ============================================================================

==================================
Lane cluster from placement to GDS
==================================

1 Stages
========

The lane cluster (10,444 placed instances, four ``fakeregfile_64x64`` macros,
one scan chain of 1,416 flops, spare sets) was taken from its placed database
to a routed database and a GDS with the flow of commit f1f41b5.
Table 1 lists the stages after placement, each a make target of its own.

.. table:: Table 1. Stages after placement

   ==========================  ====================  ==================================================  ========
   Target                      Script                Work                                                Run time
   ==========================  ====================  ==================================================  ========
   ``cts.odb``                 ``flow/cts.tcl``      input buffers, clock tree, macro clock buffers,     23 s
                                                     SDC read again, setup and hold repair
   ``droute.odb``              ``flow/droute.tcl``   global route, repair on routed wires, global        23 s
                                                     route again, detailed route
   ``final.odb``, ``.def``     ``flow/finish.tcl``   fill, checks, extraction and final timing           5 s
   ``final.gds``               ``flow/stream.py``    DEF and the platform's cell layouts merged          15 s
   ==========================  ====================  ==================================================  ========

From the clock tree on, each stage reads the SS and the FF libraries as the
corners ``slow`` and ``fast``, with the macros' single view in both. Setup is
repaired to 10 ps and hold to 20 ps. The clock tree is estimated on M5
(19 ohm/um, against 51 for the platform's clock wire value), is bounded at
25 ps of skew and uses BUFx4, BUFx8 and BUFx12. After the tree the SDC is read
again with ``::clock_tree_built`` set, so that the port budgets count from the
registers' mean arrival. Fill uses ``FILLER`` and ``FILLERxp5`` in both
thresholds, and no decap cells. The macros have no layout, so the GDS holds
them as empty cells (``GDS_ALLOW_EMPTY`` in the Makefile). ASAP7 has no antenna
rules, so no antenna repair is run.

2 Macro clock pins
==================

Each macro's ``rclk`` and ``wclk`` (25 fF each) are taken off the clock net
before the tree is built. Hung on the nearest register leaf, they raised the
clock skew estimate to 133 ps and the macro latency to 295 ps, against 165 ps
at the registers, and hold repair then stopped at its buffer limit with
-66 ps left at the macros' inputs. Each macro now gets a BUFx12 of its own,
placed beside its pins and fed from the net one level above the nearest
register leaf's own input, which here is the root buffer's net.
Table 2 compares the three feeds. The first row was read at the clock tree
stage with a hold margin of 10 ps, the others on the routed design with 20 ps.

.. table:: Table 2. Macro clock feed

   ===============================  ===============  ==============  =============  ============
   Feed                             Macro latency    Register        Hold buffers   Final setup
                                    (ps, slow)       latency (ps)                   slow (ps)
   ===============================  ===============  ==============  =============  ============
   Pins on the nearest leaf         295              165             2,100, limit   not routed
   BUFx12 one level above the leaf  229              156             1,662          +19.8
   BUFx12 two levels above (kept)   152              203             894            +29.4
   ===============================  ===============  ==============  =============  ============

The macros still receive the clock about 50 ps before the registers, which
costs setup on paths into the macros and is paid back in hold buffers on them.

3 Results
=========

Table 3 gives the flow's own figures after each stage. Up to global route the
wires are estimated; the final row is extracted.

.. table:: Table 3. Timing by stage (ps)

   ==========================  ========  ===========  ===========  ===========  ===========  ========
   Stage                       Cells     Setup slow   Hold slow    Setup fast   Hold fast    Area um2
   ==========================  ========  ===========  ===========  ===========  ===========  ========
   Placement (ideal clock)     10,444    +48.2        -5.4         not read     not read     2,316
   Clock tree, before repair   11,690    -17.3        -20.5        +237.1       -16.2
   Clock tree, repaired        11,690    +0.6         +44.8        +235.5       +20.0        2,423
   Global route                11,886    -28.9        +36.3        +241.3       +13.9
   Global route, repaired      11,886    +15.7        +44.1        +243.2       +18.0
   Routed and filled           11,886    +29.4        +46.6        +251.8       +18.7        2,440
   ==========================  ========  ===========  ===========  ===========  ===========  ========

TNS is 0 at every repaired stage. The cells added after placement are 332 input
buffers, 81 clock buffers (77 of the tree and 4 for the macros) and 889 hold
buffers. The tree has three levels, 71 leaves and 1,604 um of wire, and the
tree builder puts 188.6 to 193.7 ps of latency at the registers, a skew of
5.1 ps and at most 34.7 ps of slew. With the macros counted, the routed design reads 79 ps of setup skew between
a macro's ``wclk`` (152 ps) and a register (206 ps). Global route ends with 25
gcell edges one track over the adjusted capacity, all with free tracks, and
105,089 um of wire. Detailed route ends with 0 violations, and the router's
checker finds 0 markers on the filled design.

4 Sign-off
==========

Sign-off was run with ``--only slack,electrical,clocks,routing,placement,macros,grid``.
Table 4 gives the verdicts of the three runs. Run 3 differs from run 2 only in
that the tree is no longer tuned again after the macro buffers are added, and
that the final timing is read from a SPEF file.

.. table:: Table 4. Sign-off verdicts

   ============  ==============================  ==============================  ==============================
   Check         Run 1 (hold 10 ps, no input     Run 2 (input buffers,           Run 3 (the flow as it stands)
                 buffers)                        hold 20 ps)
   ============  ==============================  ==============================  ==============================
   placement     PASS 4 of 4                     PASS 4 of 4                     PASS 4 of 4
   grid          PASS 7 of 7                     PASS 7 of 7                     PASS 7 of 7
   electrical    FAIL 12 of 13                   PASS 13 of 13                   PASS 13 of 13
   slack         PASS 36 of 36                   PASS 36 of 36                   PASS 36 of 36
   macros        PASS 7 of 7                     PASS 7 of 7                     PASS 7 of 7
   routing       PASS 6 of 6                     PASS 6 of 6                     PASS 6 of 6
   clocks        PASS 10 of 10                   PASS 10 of 10                   PASS 10 of 10
   ============  ==============================  ==============================  ==============================

Run 1 failed one item of ``electrical``::

    fail port_buffers: 149 ports meet logic with no buffer or pad between: issue_op[0], issue_op[77], resp_data[0], resp_data[100], resp_data[101] and 144 more

Placement buffers no port, so the clock tree stage now puts a BUFx2 on every
switching input before the tree is built. Run 1 also left 0.9 ps of hold at FF
against the flow's own +5.5 ps, so the hold margin went from 10 to 20 ps.
Table 5 gives sign-off's figures of the last run.

.. table:: Table 5. Sign-off figures (ns)

   ===========================  ==========  ==========  ==========
   Figure                       SS          TT          FF
   ===========================  ==========  ==========  ==========
   Setup slack, func            +0.0334     +0.1949     +0.2621
   Hold slack, func             +0.0472     +0.0307     +0.0185
   Mean clock arrival           0.1861      0.1278      0.0951
   ===========================  ==========  ==========  ==========

The verdict of the last run is PARTIAL, with all seven checks passed and the
rest not run. Sign-off reads 9.1 ps of clock skew at the registers, 5.1 ps of
port skew, 23.5 ps of clock slew at TT, 82,722 um of signal wire, 125,557 vias
and 0 router violations. Its setup slack at SS (+33.4 ps) is 4 ps above the
flow's extracted figure, and its hold at FF (+18.5 ps) is within 0.2 ps of it.
The worst setup path runs from ``resp_tag[0]`` into a macro's write port, and
the worst hold path is a register to register path inside a pair.

5 Not checked
=============

Sign-off's ``drc``, ``lvs``, ``antenna``, ``power``, ``ir``, ``sdc``,
``constrained``, ``exceptions``, ``corners`` and the RTL and netlist checks
were not run, so the GDS has been read by nothing but the merge. The shift
mode was timed by sign-off, but the flow repairs in the functional mode alone.
The FF libraries were read for repair, and their XOR and XNOR arcs that the SS
cells lack are left out of the fast corner. The macros' timing is their
typical view with the SDC's 10% derate, at every corner. The flow scripts
have not been run on OpenROAD itself.
