.. ============================================================================
.. fast_grade_timing.rst : release 1.0 timed at a clk period of 1.0 ns
.. ============================================================================

=====================================================
Timing of release 1.0 at a clock period of 1.0 ns
=====================================================

1 Run
=====

A faster grade of Wacke-VPU keeps revision B1's RTL and A0's outline and
pins, and may use SLVT cells for up to 25% of the cells at every level. Its
target period is set from this run, which times A0's release databases at SS
(0.63 V, 100 C) in functional mode with ``clk`` at 1000 ps. Nothing in the
design, the constraints or the layout was changed for it, and no database was
written.

The databases are A0's final netlists, SPEF and partition views, rebuilt into
``build/`` from commit e5deedf. Their final DEF and GDS have the SHA-256 of
release 1.0, whose first digits are 9c53ab5754fa5361 and 6ef84d2f389aebf4 for
``lane_cluster``, e3f5f647a96888f2 and 0657013596b74bbf for ``scratchpad``,
and e9fff16918074d5f and f186c4fa04087303 for ``wacke_vpu``. The commits after
e5deedf, up to ecc5f9e on which this run's files were written, change no RTL,
constraint, flow or tool file, so the databases stand for that commit too.

``scripts/fast_grade.tcl`` writes a copy of each level's functional SDC into
its output folder with the period of ``create_clock -name clk`` replaced and
every other line as released. The port budgets therefore keep their values in
ps and still count from the mean clock arrival. At the top they are 530 ps for
the ingress stream, 470 ps for the egress stream and 5 ns for APB. Between
levels they are 550 ps in and 791 ps out, and the scratchpad's streams carry
580 ps and 520 ps. The uncertainty of 35 ps, the 5% derates and the doubled derate of
the macros' typical views are kept. The one-period bounds of the reset and APB
crossings keep 1176 ps, and the script counts those that a bound of 1000 ps
would fail::

    fast: 0 endpoints under set_max_delay 1176 would fail a bound of 1000 ps, worst slack at 1176 ps none

Each session runs alone on 4 threads. The flat sessions reuse
``scripts/flat_timing_load.tcl``, which reads every level's netlist and SPEF
with one parasitics file for each partition copy and checks the annotation::

    flat: PASS annotation func slow: 0 loaded nets and 0 of 5534 crossing nets without parasitics (at most 0), 4202 unloaded drivers passed by

A level alone reads its own netlist and SPEF, and the top reads each partition
as its slow timing view. Every session is run as built and again with every
standard cell of the data paths changed to its SLVT twin in memory
(``replace_cell``). The clock tree keeps its cells, and so do the buffers of
hold repair, whose delay hold at FF still needs. ``SLVT_HOLD_BUFFERS=1``
changes those buffers too. ``scripts/fast_grade_classes.py`` classes the
endpoints and the macro stages from the rows that the sessions write. Table 1
gives the sessions of the target ``fast-grade`` (``mk/fast_grade.mk``), which
took 108 s with the classes.

.. table:: Table 1. Sessions

   ================  ==========================  ========  =====================
   Session           Design                      Time (s)  Cells changed to SLVT
   ================  ==========================  ========  =====================
   flat, as built    every level, five copies    28        none, then the trial
                                                           of section 6
   flat, SLVT        every level, five copies    37        150,724
   ``lane_cluster``  own netlist                 3 and 3   10,485
   ``scratchpad``    own netlist                 9 and 9   62,222
   ``wacke_vpu``     own netlist, partition      5 and 7   46,562
                     views
   ================  ==========================  ========  =====================

The two flat sessions were also run with ``SLVT_HOLD_BUFFERS=1`` (31 s and
36 s, 161,830 cells changed).

2 Results
=========

Table 2 gives the setup figures of each session at 1000 ps. A level alone is
held to its own port budgets, and the flat design only to the top's.

.. table:: Table 2. Setup at SS with clk at 1000 ps

   ================  ==============================  ==============================
   Timed             As built: WNS, TNS, endpoints   SLVT: WNS, TNS, endpoints
   ================  ==============================  ==============================
   flat              -158.5, -338,427.6 ps, 4,702    -81.5, -19,489.1 ps, 517
   ``lane_cluster``  -127.0, -70,593.8 ps, 1,210     -53.5, -8,554.9 ps, 348
   ``scratchpad``    -164.2, -314,421.7 ps, 5,184    -67.1, -3,597.6 ps, 289
   ``wacke_vpu``     -152.8, -62,011.7 ps, 701       -135.5, -49,467.6 ps, 552
   ================  ==============================  ==============================

With the hold buffers changed as well, the flat design meets 1000 ps::

    fast: flat best                  setup at 1000 ps: WNS      4.4 ps, TNS         0.0 ps,      0 failing endpoints

Hold at SS, which the period does not enter, falls from +49.7 ps flat as
built to -1.1 ps with the data-path cells at SLVT, and in the scratchpad
alone from +30.1 ps to -4.0 ps.

3 Classes
=========

Each endpoint is classed once, by the worst path to it, from its startpoint,
its endpoint and the levels that the path passes. The rules are tried in this
order:

1. Ports and budgets: a path from or to a port of the level being timed.
2. Decode and issue fan-out: a path from or to the top's decoded operation
   registers (``u_core.u_fetch.dec_*``) or its issue stage
   (``u_core.u_issue``), the issue registers into the four clusters included.
3. Crossings between levels: a path whose ends lie in different levels, or at
   a partition view's pin when the top is timed alone.
4. Bank arbitration: in the scratchpad, a path from the queue-head control
   (``head_eligible``, ``head_onehot``, ``head_valid`` and the like), an
   arbiter, ``rmw_pending`` or ``ingress_ready``, or into the late flags.
5. Crossbars: in the scratchpad, queue-head data into a bank, or a bank's read
   data into the response registers.
6. Macro access: any other path from or to a macro.
7. Other: the rest, listed below.

Table 3 gives the classes of the flat design. The period that a class allows
is 1000 ps less its worst slack, with the skew, uncertainty and derates that
its worst path has. A class with no endpoint within 150 ps of failing allows
less than 850 ps.

.. table:: Table 3. Classes, flat, at 1000 ps

   ==========================  =========  ===========  ==========  =========  ===========  ==========
   Class                       Failing    Worst slack  Period      Failing    Worst slack  Period
                               as built   (ps)         (ps)        SLVT       (ps)         (ps)
   ==========================  =========  ===========  ==========  =========  ===========  ==========
   macro access                1,232      -125.7       1125.7      0          +19.4        980.6
   bank arbitration            979        -158.5       1158.5      0          +109.8       890.2
   crossbars                   0          +36.9        963.1       0          over +150    under 850
   decode and issue fan-out    10         -18.2        1018.2      0          over +150    under 850
   ports and budgets           2,316      -155.7       1155.7      517        -81.5        1081.5
   crossings between levels    0          +27.6        972.4       0          over +150    under 850
   other                       165        -101.9       1101.9      0          over +150    under 850
   ==========================  =========  ===========  ==========  =========  ===========  ==========

Table 4 gives the classes of each level timed alone.

.. table:: Table 4. Classes by level alone: failing endpoints and worst slack (ps)

   ==========================  ==================  ==================  ==================
   Class                       ``lane_cluster``    ``scratchpad``      ``wacke_vpu``
                               built / SLVT        built / SLVT        built / SLVT
   ==========================  ==================  ==================  ==================
   macro access                51, -125.7 / 0      0 / 0               0 / 0
   bank arbitration            0 / 0               964, -158.5 / 0     0 / 0
   crossbars                   0 / 0               0 / 0               0 / 0
   decode and issue fan-out    0 / 0               0 / 0               10, -18.2 / 0
   ports and budgets           1,159, -127.0 /     4,185, -164.2 /     561, -152.8 /
                               348, -53.5          289, -67.1          552, -135.5
   crossings between levels    0 / 0               0 / 0               0 / 0
   other                       0 / 0               35, -92.2 / 0       130, -101.9 / 0
   ==========================  ==================  ==================  ==================

All the macro access failures are in the clusters' execute stage, which reads
both register macros at t+1 and writes the ALU result into both at t+2
("Wacke-VPU specification", section 5.1). Its worst path leaves a macro's read
data 239.8 ps after the read clock, passes 18 cells of the ALU (772.5 ps) and
reaches the write data with 14.7 ps of skew against it. Paths from the execute
register into the write port come next (-113.0 ps).

The worst bank arbitration path runs from a queue head's ``head_eligible``
through the bank's decode, arbitration and crossbar select to the macro's
write data:

.. code-block:: text

        20   13.7   35.9   56.3  671.8 ^ u_scratchpad/clkbuf_leaf_312_clk/Y (BUFx8_ASAP7_75t_R)
        18   15.2   60.4   82.8  755.7 ^ u_scratchpad/g_queue[0].u_queue.head_eligible$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
         1    0.6   10.8   28.7 1615.0 ^ u_scratchpad/hold11715/Y (BUFx2_ASAP7_75t_R)
         1    0.6   11.2   24.9 1639.9 ^ u_scratchpad/hold15042/Y (BUFx2_ASAP7_75t_R)
         1    5.3   29.8   42.6 1682.5 ^ u_scratchpad/hold13937/Y (BUFx4_ASAP7_75t_R)
                    22.4    0.5 1683.1 ^ u_scratchpad/g_bank[5].u_bank.u_sram.u_macro/wd_in[21] (fakeram7_256x32)
         1   25.7   44.5   66.1 1557.8 ^ u_scratchpad/macro_clock_buffer_11/Y (BUFx12_ASAP7_75t_R)
                          -50.0 1524.6   library setup time
                                -158.5   slack (VIOLATED)

Its cells take 902.9 ps, 96.1 ps of them in three hold buffers before the
macro pin, and the bank's clock arrives 63.3 ps before the queue head's. The
request crossbar's data path (-16.2 ps) and the ingress row write
(-37.1 ps) end at the same macro pins and are counted here, by the worse
arbitration path, so the crossbar class holds only the response crossbar,
which passes with +36.9 ps.

The decode class holds ten endpoints of the top: the instruction buffer's read
data through the decoder (-13.0 ps) and the decoded immediate into the issue
stage's turn record (-18.2 ps). The issue registers reach the clusters' issue
registers with +22.4 ps, so the fan-out to the four clusters meets 1000 ps as
built. No crossing between levels fails flat. The worst is ``st_issued`` of a
lane into the top's store count (+27.6 ps), then the core reset into the
clusters (+62.5 ps), and every other crossing has at least +145.1 ps.

The port class is the streams at the top. ``m_axis_tready`` reaches the
egress buffer's load enables through 536.2 ps of cells (-155.7 ps), and the
egress registers reach ``m_axis_tdata`` through about 400 ps of hold buffers
(-150.6 ps). 2,222 of the 2,316 failing port paths pass hold buffers,
141.6 ps on average. The ingress inputs fail by up to -94.6 ps.

The other class holds 165 endpoints. 122 are in the top's scheduler, contexts
and outcome registers (worst -101.9 ps, ``ring_regset`` into
``ahead_step_reads``). 35 are in the scratchpad's ingress (worst -92.2 ps,
the ``s_axis_tready`` register into the load enables of the skid buffer's
2,048 data flops, and the read slot into the packet table). 8 are APB counters
(worst -51.3 ps). All of them meet 1000 ps with SLVT.

4 Macro stages
==============

The macros have typical views only (``tt_1.0_25.0``, 0.7 V and 25 C), the
only views in the kit for ``fakeram7_256x32`` and ``fakeregfile_64x64``. Their
fixed parts are the same in both: 218 ps from the clock to the read data,
timed as 239.8 ps under the doubled derate of the released constraints, and
50 ps of setup on every input. The figures of this section therefore rest on
a typical-only model and are estimates.

Every path into a macro pin was timed from each group of launching registers,
macros or ports on its own, so that each stage keeps its worst path at a pin
that other stages share. Table 5 gives each stage of the flat design, as built
and with SLVT, and the parts of its worst SLVT path. The period allowed is the
sum of the start's clock-to-output, the logic, the wire, the setup and the
35 ps of uncertainty, less the skew (the capture clock's arrival and the
reconvergence credit, less the launch clock's arrival). Endpoint counts take
every cluster copy.

.. table:: Table 5. Stages that start or end at a macro, flat (ps)

   ============================================  ====  ========  ======  =====  =====  =====  =====  =====
   Stage                                         Ends  Period    Period  Start  Logic  Wire   Setup  Skew
                                                       as built  SLVT
   ============================================  ====  ========  ======  =====  =====  =====  =====  =====
   register file read through the ALU to the     1024  1125.7    980.6   239.8  624.1  16.9   50.0   -14.7
   write port
   execute register to the write port            2160  1113.0    940.7   74.0   714.6  27.3   50.0   -39.8
   lane request, arbitration and crossbar        672   1158.5    890.2   67.6   645.3  48.9   50.0   -43.3
   select to the bank
   register file read to the branch outcome      240   1037.0    862.0   239.8  547.5  15.3   20.9   -3.5
   registers
   register file read through the address unit   768   1032.4    858.2   239.8  538.8  16.7   21.8   -6.1
   to the request register
   held load word to the write port              2160  1035.4    802.2   70.6   553.6  59.5   50.0   -33.5
   instruction buffer read through the decoder   256   1013.0    790.4   239.8  438.0  18.6   21.2   -37.8
   bank read through the response crossbar       512   963.1     777.2   239.8  124.7  297.1  21.1   -59.5
   bank read merged into the bank write          512   989.5     764.9   239.8  376.9  63.0   50.0   -0.2
   (read-modify-write)
   ingress row write to the bank                 640   1037.1    741.8   64.4   492.3  60.5   50.0   -39.6
   load size queue to the write port             1024  976.2     726.1   80.8   501.2  17.6   50.0   -41.4
   lane request, queue head data through the     640   1016.2    723.0   79.1   476.7  46.3   50.0   -35.9
   crossbar
   bank read to the egress buffer                1536  874.2     711.2   239.8  68.6   301.3  12.7   -53.7
   egress row read to the bank                   160   996.7     702.1   87.6   488.8  41.4   50.0   +0.6
   load response through the write-port select   2160  815.4     691.4   53.8   438.7  20.6   50.0   -93.2
   to the write port
   lane state (active, sent) to the write port   2160  920.9     655.8   82.6   428.7  19.3   50.0   -40.2
   instruction buffer read to the APB read data  32    841.4     649.6   239.8  300.1  19.4   20.2   -35.1
   bank read to the read-modify-write hold       512   811.1     617.8   239.8  170.8  111.8  18.2   -42.1
   read-modify-write registers to the bank       640   825.5     608.5   102.4  348.1  25.7   50.0   -47.3
   buffer address, enables and write data to     168   672.2     459.5   57.9   264.8  28.5   50.0   -23.4
   the instruction buffer
   issue register to the read port               112   533.1     407.9   54.4   220.5  17.7   50.0   -30.3
   ============================================  ====  ========  ======  =====  =====  =====  =====  =====

The execute stage allows 980.6 ps with SLVT and sets the shortest period that
any macro stage reaches. Most stages into a macro see the macro's clock 15 to
47 ps before the launching registers' (93 ps for the load response from the
scratchpad), because the macros' clock pins are fed from buffers of their own
and arrive earlier. The bank reads through the response crossbar and into the
egress buffer are bound by about 300 ps of wire across the band, and some
stages into the banks pass hold buffers (93.5 ps on the ingress row write,
115.4 ps on the crossbar data path).

5 Port budgets
==============

A level alone fails mainly at its ports, because the budgets between levels
were split from the 1141 ps that 1176 ps leaves after uncertainty. Table 6
gives, for each group of ports, the budget that the level itself meets at
1000 ps (the released budget plus its worst slack), as built and with SLVT.

.. table:: Table 6. Budgets met at 1000 ps (ps)

   ==============================================  ========  ========  ========
   Ports                                           Released  As built  SLVT
   ==============================================  ========  ========  ========
   ``lane_cluster`` inputs (``resp_tag``)          550       423.0     496.5
   ``lane_cluster`` outputs (``hold_busy`` worst)  791       741.8     807.2
   ``scratchpad`` inputs (``req_bits``)            550       399.6     482.9
   ``scratchpad`` outputs (``st_done_regset``)     791       676.3     757.1
   ``scratchpad`` ``s_axis`` inputs                580       478.9     521.0
   ``scratchpad`` ``m_axis_tready``                520       355.8     470.2
   top ``m_axis`` outputs, flat                    470       319.4     388.5
   top ``m_axis_tready``, flat                     470       314.3     432.5
   top ``s_axis`` inputs, flat                     530       435.4     481.9
   ==============================================  ========  ========  ========

The flat run shows that the budgets between levels can be split again for
1000 ps, since every crossing meets it as built with at least +22.4 ps. The
stream budgets are the specification's. With them, the egress outputs fail
with SLVT by 81.5 ps, because their hold buffers stay. The minimum output
delay of 0 ps makes hold repair pad each egress path with about 400 ps at SS,
and the maximum of 470 ps leaves 495 ps after the mean clock edge. The top
timed alone keeps the partitions' views as built, so its SLVT figures for
the streams include the scratchpad's own cells at their built threshold
voltage, and the flat figures stand for the unit.

6 Threshold voltage estimate
============================

The trial of the flat session changes to SLVT the cells of every failing path
that are not on the clock tree and not hold buffers, times the design again,
and repeats for four rounds. A cell of a cluster is counted once for its four
copies. Table 7 gives the cells changed at each level against the 25% cap.

.. table:: Table 7. Cells changed to SLVT by the trial

   ================  ======  =======  ========  ==============  ===============
   Level             Cells   25% cap  SLVT as   Trial           Trial, hold
                                      built                     buffers too
   ================  ======  =======  ========  ==============  ===============
   ``wacke_vpu``     50,653  12,663   0         1,476 (2.9%)    3,995 (7.9%)
   ``lane_cluster``  11,047  2,761    0         1,756 (15.9%)   1,733 (15.7%)
   ``scratchpad``    69,436  17,359   0         9,972 (14.4%)   10,346 (14.9%)
   ================  ======  =======  ========  ==============  ===============

After four rounds the trial leaves only port paths failing::

    fast: trial round 4              setup at 1000 ps: WNS    -82.4 ps, TNS    -19982.9 ps,    546 failing endpoints

These are the egress outputs, ``m_axis_tready`` into the egress buffer and two
ingress data bits, 541 of them through hold buffers. With the hold buffers
changed too, five endpoints are left at up to -5.6 ps (``s_axis_tuser`` into
``beat_good`` and one scan input into a cluster's spare flop), and the top
needs 7.9% of its cells at SLVT. Both trials stay well within the cap at
every level. Hold at SS is +23.0 ps after either trial.

7 Periods and levers
====================

Table 8 gives the period that each class allows in the flat design and the
lever that it needs for 1000 ps.

.. table:: Table 8. Periods and levers

   ==========================  ========  ===========  ===================================================
   Class                       As built  SLVT (ps)    Lever
                               (ps)
   ==========================  ========  ===========  ===================================================
   macro access                1125.7    980.6        Vt on the clusters' execute and write-port stages,
                                                      about 16% of the cluster, and sizing for margin
   bank arbitration            1158.5    890.2        Vt, and useful skew, since the bank clocks arrive
                                                      43 to 63 ps before the queue heads'
   crossbars                   963.1     under 850    none at 1000 ps, and placement below about 780 ps,
                                                      because the response crossbar is bound by wire
   decode and issue fan-out    1018.2    under 850    Vt in the decoders and the issue stage
   ports and budgets           1155.7    1081.5       budgets, because Vt cannot meet the
                                                      specification's stream budgets with the egress
                                                      minimum of 0 ps, and a new split between levels
   crossings between levels    972.4     under 850    none flat, and the levels' own budgets need the
                                                      new split of section 5
   other                       1101.9    under 850    Vt, and sizing on the ingress load-enable fan-out
   ==========================  ========  ===========  ===================================================

Within the unit, every class reaches 1000 ps with SLVT on fewer than 16% of
the cells of any level, and the execute stage sets the shortest period, at
980.6 ps. The unit's ports set a longer one, 1081.5 ps with the released
stream budgets, unless those budgets change for the faster grade.

8 Not run or not checked
========================

* The FF corner was not timed, so hold with SLVT cells is unknown where it
  matters. At SS it falls to -1.1 ps flat with every data-path cell at SLVT.
* The shift mode was not timed. Its ``clk`` runs at 10 ns.
* The port-register skew check of ``scripts/flat_timing.tcl``, whose limit
  becomes 50 ps at 1000 ps, was not run.
* The SLVT figures keep every cell's size, place and wire, and the extracted
  parasitics. No repair, sizing or placement was tried, and no leakage power
  was estimated.
* The partition views were not changed to SLVT, so the top timed alone counts
  the partitions' paths as built.
* The trial changes the cells of the worst path to each failing endpoint only.
  Its counts are an estimate of what Vt alone needs, not a closure.
* An endpoint is counted once, in the class of its worst path. A stage hidden
  behind a worse one at the same endpoint shows in Table 5 only.
* The sign-off command was not run on these figures.
