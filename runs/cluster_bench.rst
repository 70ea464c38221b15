.. ============================================================================
.. cluster_bench.rst : the lane cluster's own testbench and its mutants
.. ============================================================================

=====================================
Lane cluster testbench and mutants
=====================================

1 Cause
=======

The lane cluster was tested only where it stands, as ``dut.u_cluster0`` of the
top's testbench, and its mutants check stayed open at 25 of 30 against the
bar of 26 (run ``cluster_bench_before``, the pending row
``lane_cluster:mutants:all``). The five survivors were these::

    survivor 4 (all): rtl/cluster/lane_decode.sv:79: g_pair[0].u_pair.u_decode.is_alu stuck at 1 in 'is_alu & op[OP_SRC1_PC]'
    survivor 6 (all): rtl/cluster/lane_cluster.sv:90: bit 3 of the value after 'hold_busy_q <= '0;' stuck at 0
    survivor 11 (all): g_pair[1].u_pair.g_lane[0].u_lane.req_bits_q[59] stuck at 0 in 'memwr_v2', in the logic of ... sent_q
    survivor 26 (all): rtl/cluster/lane_decode.sv:48: g_pair[1].u_pair.u_decode.is_sync stuck at 0
    survivor 29 (all): rtl/cluster/lane_pair.sv:170: ... resp_write inverted in 'resp_write[0] & resp_on_time[0]'

The top never sends ``src1_pc`` with a kind other than ALU (mutant 4) and
resolves ``vpu.sync`` without the lanes' outcome (mutant 26), so neither can
be seen from its ports. Mutant 6 keeps ``hold_busy`` of slot 3 low, and the
top's streams never left a late word of slot 3 held in cluster 0. Mutant 11
drops bit 1 of the slot in lane 2's on-time window, and mutant 29 lets lane 0
lead the write port when it has no word to write but its window matches. Both
change only which word of a pair takes the port when a late and an on-time
word meet, which the top's streams reached only with the same data in both.

2 Testbench
===========

``tb/cluster/cluster_tb.sv`` drives the cluster's own ports, with
``lane_cluster`` as ``dut``, and checks every output at every edge after the
first reset against a model of the lanes (``tb/cluster/cluster_model.sv``).
The model executes each operation with the RV32E and Zbb meaning, keeps every
register of the four lanes and four register sets, the squash bit of each lane
and slot, and the write port of each pair with its hold buffers, in the order
of ranks that the cluster's datasheet gives. It predicts ``req_valid``,
``req_bits`` (store data only for stores), ``st_issued``, the outcome ports
and ``hold_busy`` exactly, and registers are read back as store data. A
scratchpad model answers each lane's loads in order, on time at the edge after
t+5 or late by a drawn or forced number of cycles, and drives noise on idle
response pins.

The bench keeps the conditions that the cluster's datasheet places on the
other levels, and checks them on every operation it drives, directed ones
too. Slots follow the barrel, each slot keeps its register set, the turn after
a load writes no register and does not read the load's destination, the turn
after a control operation is a bubble or a fall-through ALU or no-operation,
and a slot with a word outstanding or held issues nothing until the word is
written. Within those rules it drives what the top does not: operand selects on
kinds other than ALU, which the datasheet says are ignored, ``rd`` fields with
``rd_write`` clear, masks 00, 01 and 10, and every ``cluster_id``. Table 1
lists the runs and the survivors that each catches. The mutants were also
written by hand into a copy of the RTL (in all instances) and run under the
simulator, where each run failed as the table states.

.. table:: Table 1. Runs of the cluster testbench

   ==================================================  ==================================================  ================
   Run                                                 Cases                                               Catches
   ==================================================  ==================================================  ================
   ``+test=random +seed=1``                            3,000 cycles of random operations of every kind,    4, 6, 11, 26, 29
                                                       10% of load words late by 1 to 6 cycles
   ``+test=random +seed=2 +late=40``                   the same with 40% late                              4, 6, 11, 26, 29
   ``+test=late_pair-split_word-held_word +seed=3``    late_pair: a late word of slot a and an on-time     6, 11, 29
                                                       word of slot a+1 to a+3 meet in one pair, in both
                                                       lane orders, the second load on the other lane or
                                                       on both; split_word: one load on both lanes with
                                                       one lane late; held_word: a late word meets an ALU
                                                       write, is held and written over other data, in
                                                       every mask, pair and slot
   ``+test=resets +seed=4``                            six resets in mid-traffic, responses driven while   4, 26, 29
                                                       the cluster is in reset, stores from both pairs in
                                                       the first cycle after reset ends
   ==================================================  ==================================================  ================

In the sign-off run, which mutates one instance at a time in Verilator, the
first failing runs it names are resets for 4, 6 and 26, the directed run for
11 and random with seed 2 for 29.

Each run starts with a reset and writes every register, because the register
macros keep their contents through reset and start undefined. Every run ends
by reading all 60 registers of each lane back. Each run takes under 0.3 s in
Verilator and under 0.4 s in the simulator, and all four pass in both. The
two draw different streams from one seed, because they order the calls within
one expression differently.

3 Sign-off
==========

The testbench is an ``[[extra_bench]]`` of ``signoff/lane_cluster.toml``. The
top's testbench stays the design's bench, with its seven runs, because the
cluster's power is taken from its workload and the gate-level runs use it.
Table 2 gives the figures of ``signoff run signoff/lane_cluster.toml --only
design,bench,coverage,mutants -j 4`` before (run ``cluster_bench_before``,
commit 0ea0e02) and after (run ``cluster_bench_after``, commit 5ab7f29 with
this testbench). The RTL is the same in both.

.. table:: Table 2. Function checks of the lane cluster

   ==============================  ======================  ======================
   Figure                          cluster_bench_before    cluster_bench_after
   ==============================  ======================  ======================
   Mutants caught, all             25 of 30                30 of 30
   Mutants caught, control         15 of 20                19 of 20
   Line coverage                   100% (187 of 187)       100% (187 of 187)
   Branch coverage                 100% (90 of 90)         100% (90 of 90)
   ==============================  ======================  ======================

The after run's mutants lines were these::

    FAIL  mutants      2 of 3 items passed, 865 s
            fail pending/all: nothing fails under the pending row lane_cluster:mutants:all: remove the row
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
            note: survivor 108 (control): rtl/cluster/lane.sv:205: rst_n_q stuck at 1 in 'resp_valid & ~rst'

The check fails only because the pending row must go, which is the next
landing's change. Survivor 108 lets a response pass the reset gate at the
lane, but every register that it could reach (size queue, hold buffer,
``hold_busy``) is cleared in the same edge and the write port is disabled in
reset, so no output shows it. It was a survivor before too, and the control
draw stays well above its bar of 14.

A third run (``cluster_bench_alone``) gave the cluster's testbench as the
design's bench, with the top's testbench left out. It caught the same 30 of
30 and 19 of 20 and covered 100% of lines (178 of 178) and branches (88 of
88), so the top's runs add no coverage and no caught mutant at this level.
They stay because of power and the gate-level runs, as said above.

4 Checks seen to fail
=====================

Each check of the testbench was seen to fail once on a deliberately wrong copy
of the model or bench, none of which is kept. An ALU sum off by one, a byte
load without sign extension and jumps reported not taken failed the random run
on ``req_bits`` or the outcome ports. An expected ``hold_busy`` held at zero, a
model that drops held words, and a lead that ignores the on-time word failed
the directed runs on ``hold_busy``. A model that keeps the squash bits through
reset failed the reset run on store data. A random generator that lets the
turn after a load write a register was stopped by the bench's own rule check.

5 Not checked
=============

The testbench was not run on the netlists, because gate-level runs take only
the design's bench. An extra bench counts for coverage and mutants but not at
a release, where the top's testbench alone binds and the mutants stay at 25
of 30. Making the cluster's testbench the design's bench would close that, but
the cluster's power and static drop would then come from its random runs,
which were not measured. The model shares the datasheet's reading of the
write port, so a fault in that text would pass in both.
