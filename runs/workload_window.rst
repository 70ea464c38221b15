.. ============================================================================
.. workload_window.rst : workload window against the clock period
.. ============================================================================

=================================
Workload window and the period
=================================

1 Window
========

The testbench's sustained workload streams 36 packets of 1,024 bytes
(294,912 payload bits) through the unit. Its window runs from the cycle of
the first accepted ingress beat to the cycle of the last egress beat, and the
workload floor is 58.8 payload bits a cycle. The period reaches the bench
only as the plusarg ``+period_ns`` (1.176 ns where none is given), which
sign-off's bench adds last to every run from the first clock of the design
description. The C0 description gives 1.0 ns.

On revision B1's RTL the window takes one of four lengths (4,977, 4,997,
5,013 and 5,014 cycles) depending on the period. The RTL is the copy that
``make b1-rtl`` writes, and every run was made at commit a0f0e02 with the
testbench unchanged.

2 Runs by period
================

Each run is the bench's ``+test=workload``, ``+test=conversion`` or
``+test=copy`` in the simulator (four-state, ``+define+REVISION_B1``, the
models and sources of ``b1-bench``), at the period given. Table 1 gives the
figures at five periods, which between them meet all four window lengths.

.. table:: Table 1. Floors by period

   ======  ======  ========  ============  ======  ============  ==========
   Period  Window  Workload  Bits a cycle  Margin  Conversion    Copy lane
   (ns)    cycles  Gb/s                            bits a cycle  operations
                                                                 a cycle
   ======  ======  ========  ============  ======  ============  ==========
   0.8     5014    73.52     58.82         0.03%   83.91         6.52
   1.0     4997    59.02     59.02         0.37%   83.91         6.48
   1.03    5013    57.12     58.83         0.05%   83.91         6.47
   1.176   4977    50.39     59.26         0.77%   83.91         6.45
   1.45    4997    40.70     59.02         0.37%   83.91         6.42
   ======  ======  ========  ============  ======  ============  ==========

Every run passed with ``BENCH PASS``, and every floor passed at every period
(58.8 and 78.2 payload bits a cycle, 5.8 lane operations a cycle). The
conversion window was 2,343 cycles at all five periods. The bench printed the
following at 1.0 ns::

   FIGURE handled_gbps 59.02
   FIGURE cycles 4997
   CASE workload passed: 36 packets, 576 beats in, 576 beats out, cycles 51363 to 56359
   BENCH PASS

The same workload run at 25 periods from 0.8 to 2.0 ns gave the lengths of
Table 2, with the phase of the issue slot explained in section 3.

.. table:: Table 2. Workload window of B1's RTL at 25 periods

   ====  ======  ============  ===============================================
   Slot  Window  Bits a cycle  Periods run (ns)
   ====  ======  ============  ===============================================
   1     4977    59.26         0.95, 0.98, 0.99, 1.1, 1.176, 1.25, 1.3, 2.0
   3     4997    59.02         1.0, 1.02, 1.15, 1.35, 1.4, 1.45, 1.7
   2     5013    58.83         0.85, 1.03, 1.5
   0     5014    58.82         0.8, 0.9, 0.97, 1.01, 1.05, 1.2, 1.6
   ====  ======  ============  ===============================================

Note that the lengths of A0's RTL in "Bench floors per cycle" (4,977, 4,997,
5,005 and 5,014) fall at other periods. With ``REVISION_B1`` the register
map check writes CTRL once more, which moves the cycles before the first
beat.

3 Cause
=======

The issue barrel's slot counter (``slot_now`` in ``vpu_core``, two bits)
counts every clock cycle from the release of the core reset. The workload's
first beat is offered one clock step after the bench's read-back of CTRL
returns. Between the reset and that read-back the bench checks the
registers, loads the instruction buffers and writes CTRL, all over APB on
pclk, which runs at 10 ns, asynchronous to clk, from an offset of 3.3 ns. The
dispatch enable reached the core 51.2 to 57.4 us into the run at the 25
periods, a time set by those accesses and not by the period. The number of
clk cycles from the reset release to the first beat therefore changes with
the period, and its remainder modulo 4 sets the slot that the first packet
meets. Inside the window nothing
is timed in nanoseconds. Egress is always ready, no APB access is made until
the stream has drained, and the first egress beat came 600 cycles after the
first ingress beat at all 25 periods. The window is therefore a function of
that slot alone. The watchdogs count cycles and did not fire, and the reset
release only matters through the same count.

The cycles were read by a probe top outside the project, which instantiates
the bench unchanged (as the account monitor does) and samples
``dut.u_core.rst``, ``dut.u_core.enable`` and ``dut.u_core.slot_now``.
Table 3 gives them at the periods of Table 1. Cycles count from time 0, as
the bench's own do.

.. table:: Table 3. Lead-in of the workload

   ======  ========  =======  ========  ==============  ===============  ====  ======
   Period  Core      Enable   First     Cycles after    Enable to first  Slot  Window
   (ns)    reset     at core  beat      reset release   beat (ns)
           released
   ======  ========  =======  ========  ==============  ===============  ====  ======
   0.8     119       64042    64203     64084           128.8            0     5014
   1.0     96        51235    51363     51267           128.0            3     4997
   1.03    94        51229    51352     51258           126.7            2     5013
   1.176   83        48841    48948     48865           125.8            1     4977
   1.45    68        39613    39699     39631           124.7            3     4997
   ======  ========  =======  ========  ==============  ===============  ====  ======

The dispatch enable reached the core at 51.2 us at 0.8 and 1.0 ns, at
52.8 us at 1.03 ns and at 57.4 us at 1.176 and 1.45 ns. The first beat
followed 125 to 129 ns later at every period, the time of the APB read-back.

To show that the slot and not the period sets the window, a copy of the bench
outside the project waits a given number of extra clock steps after the
read-back of CTRL. Table 4 gives its windows. A shift of one cycle moves the
slot by one, and the window follows the slot at both periods.

.. table:: Table 4. Workload window with the first beat delayed

   ======  =====  ====  ======
   Period  Extra  Slot  Window
   (ns)    steps
   ======  =====  ====  ======
   1.0     0      3     4997
   1.0     1      0     5014
   1.0     2      1     4977
   1.0     3      2     5013
   1.176   0      1     4977
   1.176   1      2     5013
   1.176   2      3     4997
   1.176   3      0     5014
   ======  =====  ====  ======

The account monitor, run on the same files at one period of each slot, puts
the difference in the late holds. The slot decides which slots' memory
requests meet the ingress row writes, which arrive one beat a cycle in the
bench's own order. Table 5 gives the classes of the pair-turn account that
move. The issued operations (22,872), load-use bubbles (1,908) and
synchronization waits (192) are the same at every slot.

.. table:: Table 5. Pair-turns that move with the slot

   ==============================  ======  ======  ======  ======
   Class                           Slot 1  Slot 3  Slot 2  Slot 0
                                   1.176   1.0     1.03    0.8
   ==============================  ======  ======  ======  ======
   Late hold, ingress row          2,293   2,271   2,549   2,411
   Late hold, egress row           2,578   2,541   2,489   2,476
   Late hold, read-modify-write    16      32      16      32
   Late hold, lane bank conflict   336     538     432     490
   Idle slot                       2,104   2,088   2,136   2,184
   Dispatch or release wait        656     688     656     680
   Pair done, slot busy            4,893   4,879   4,886   4,900
   Total                           39,816  39,976  40,104  40,112
   Cycles                          4,977   4,997   5,013   5,014
   ==============================  ======  ======  ======  ======

The RTL is not at fault. The unit's rate depends on how its traffic falls
against the barrel, and the bench fixes that alignment only through the
period. The copy figure moves with the period for a like reason. Its window
opens when the bench's APB write of CTRL returns, while the core ran
1,823 cycles from the arrival of the dispatch enable to the last egress beat
at all five periods, so the APB write's latency in cycles is counted into it.

4 Run at 1.0 ns with other start states
=======================================

Sign-off's bench builds the testbench in Verilator (``--x-initial unique
--x-assign unique``) and runs each test with ``+verilator+seed+1``, and its
gate simulation runs the same from all ones (``+verilator+rand+reset+1``) and
from three random starts (``+verilator+rand+reset+2`` with seeds 1 to 3). A
build with the same options and the same sources as Table 1, without
sign-off's probe file, was run with each of these at 1.0 ns. The simulator
was run four-state and with its two-state trial on ``wacke_vpu`` (start
values 0, 1, and random with seeds 1 and 2). Table 6 gives the results.

.. table:: Table 6. Workload at 1.0 ns by start state

   ====================  =============================  ======  ========  =======
   Simulation            Start                          Window  Workload  Verdict
                                                                Gb/s
   ====================  =============================  ======  ========  =======
   the simulator         four-state                     4997    59.02     PASS
   the simulator         two-state, 0                   4997    59.02     PASS
   the simulator         two-state, 1                   4997    59.02     PASS
   the simulator         two-state, random 1 and 2      4997    59.02     PASS
   Verilator             zeros, seed 1                  4997    59.02     PASS
   Verilator             all ones                       4997    59.02     PASS
   Verilator             random, seeds 1 to 3           4997    59.02     PASS
   ====================  =============================  ======  ========  =======

Every start gave the window of cycles 51,363 to 56,359. The Verilator build
also gave the simulator's windows at 0.8, 1.03, 1.176 and 1.45 ns (5014,
5013, 4977 and 4997 cycles).

The handled payload of C0 at 1.0 ns is therefore 59.02 Gb/s (4,997 cycles,
59.02 payload bits a cycle), 0.37% above the workload floor and 40.98 Gb/s
under the specification's 100 Gb/s. The figure is taken on RTL, and C0's
netlists were not simulated. At the slot of 5,014 cycles the margin would
be 0.03%. A start one to three cycles earlier or later gives 5,014,
5,013 or 4,977 cycles with no change to the unit's function.

5 Run and not run
=================

The simulator ran each test in 2 to 6 s, and the Verilator build took 67 s.
Only ``workload``, ``conversion`` and ``copy`` were run, on RTL alone. No
netlist was simulated at 1.0 ns, and no ``signoff run`` was made. The
simulator's two-state trial printed no comparison with a four-state run, so
only the printed lines were compared. The probe top and the delayed copy of
the bench stand outside the project and were not committed. The conversion
window was not traced, since it kept 2,343 cycles at every period run.
