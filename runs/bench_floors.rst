.. ============================================================================
.. bench_floors.rst : rate floors per cycle and a slowed mutant
.. ============================================================================

=================================
Bench floors per cycle
=================================

1 Floors
========

The top-level testbench fails a stream case whose rate falls under a floor.
The floors count payload bits or lane operations a cycle, so a shorter period
given to the run (``+period_ns``) loosens none of them. The figures that the
bench prints stay in Gb/s at the period given. Before this change the two
payload floors were in Gb/s at the period given, and at 1.0 ns they stood
15% and 21% under the design's own figures. Table 1 gives the floors with the
figures of the unchanged RTL at 1.176 ns.

.. table:: Table 1. Rate floors

   ===========  ===========================  ===============  ============  ======
   Run          Floor                        Gb/s at 1.176    Measured      Margin
                                                              a cycle
   ===========  ===========================  ===============  ============  ======
   workload     58.8 payload bits a cycle    50.0             59.26         0.8%
   conversion   78.2 payload bits a cycle    66.5             83.81         6.7%
   copy         5.8 lane operations a cycle  (per cycle)      6.45          10%
   ===========  ===========================  ===============  ============  ======

The copy floor was already per cycle, and the payload account's peak floors
count lane operations a cycle. No rate floor in the testbenches is left in
Gb/s or per nanosecond.

2 Slowed mutant
===============

The mutant sticks one term of the issue stage's load-use bubble at 1. As
built, the turn after a load is turned into a bubble only for an operation
that writes a register or reads the loaded register. With the mutant every
operation of that buffer after a load gives up its turn, stores included.
The filter and conversion handlers place the store of the previous word
after each load, so each of those stores now costs one more turn. The
reduction handler follows each load with an add that reads the loaded
register, which already waited, so it is unchanged.

.. code-block:: diff

   --- a/rtl/core/vpu_issue.sv
   +++ b/rtl/core/vpu_issue.sv
   @@ -181 +181 @@
   -      use_bubble[b] = (load_any[b] && dec_rd_write[b]) || load_regs[{b[1:0], dec_rs1[4*b +: 4]}] || load_regs[{b[1:0], dec_rs2[4*b +: 4]}];
   +      use_bubble[b] = (load_any[b] && 1'b1) || load_regs[{b[1:0], dec_rs1[4*b +: 4]}] || load_regs[{b[1:0], dec_rs2[4*b +: 4]}];

A bubble is fetched again at the slot's next turn, so only the rate changes.
The bench compares every egress beat and the packet counts before it judges
a floor, and the mutant passed those checks in every run below. The mutant is
kept as ``tests/faults/slow_store_after_load.patch``, for ``patch -p1`` on a
copy of the project.

3 Results
=========

Each run is the bench's ``+test=workload`` or ``+test=conversion`` with
``+verilator+seed+1``. Table 2 gives the window of the rate in cycles, the
figure that the bench printed, the same figure in bits a cycle and the
verdict. "Per cycle" is the testbench with the floors of section 1, and
"Gb/s" the testbench of commit 00501fd.

.. table:: Table 2. Runs by RTL, floors and period

   ==========  =========  ==========  ======  ======  =======  ============  =======
   RTL         Floors     Run         Period  Cycles  Printed  Bits a cycle  Verdict
   ==========  =========  ==========  ======  ======  =======  ============  =======
   unchanged   per cycle  workload    1.176   4977    50.39    59.26         PASS
   unchanged   per cycle  workload    1.0     5005    58.92    58.92         PASS
   unchanged   per cycle  conversion  1.176   2346    71.26    83.81         PASS
   unchanged   per cycle  conversion  1.0     2346    83.81    83.81         PASS
   unchanged   Gb/s       workload    1.0     5005    58.92    58.92         PASS
   unchanged   Gb/s       conversion  1.0     2346    83.81    83.81         PASS
   mutant      per cycle  workload    1.176   5358    46.80    55.04         FAIL
   mutant      per cycle  workload    1.0     5362    55.00    55.00         FAIL
   mutant      per cycle  conversion  1.176   2692    62.10    73.03         FAIL
   mutant      per cycle  conversion  1.0     2692    73.03    73.03         FAIL
   mutant      Gb/s       workload    1.176   5358    46.80    55.04         FAIL
   mutant      Gb/s       workload    1.0     5362    55.00    55.00         PASS
   mutant      Gb/s       conversion  1.176   2692    62.10    73.03         FAIL
   mutant      Gb/s       conversion  1.0     2692    73.03    73.03         PASS
   ==========  =========  ==========  ======  ======  =======  ============  =======

The mutant slows the workload by 7.1% and the conversion stream by 12.9%.
Both floors catch it at both periods. The floors in Gb/s catch it at
1.176 ns and pass it at 1.0 ns, where they stand at 50.0 and 66.5 bits a
cycle. The mutant's lines at 1.0 ns were the following.

::

   FIGURE handled_gbps 55.00
   FIGURE cycles 5362
   BENCH FAIL workload: 55.00 payload bits a cycle (55.00 Gb/s) under the floor of 58.8

   FIGURE conversion_gbps 73.03
   BENCH FAIL conversion: 73.03 payload bits a cycle (73.03 Gb/s) under the floor of 78.2

With the floors in Gb/s the same mutant at 1.0 ns printed the following.

::

   FIGURE handled_gbps 55.00
   FIGURE cycles 5362
   CASE workload passed: 36 packets, 576 beats in, 576 beats out, cycles 51283 to 56644
   BENCH PASS

   FIGURE conversion_gbps 73.03
   CASE conversion passed: 24 packets, 384 beats in, 384 beats out, cycles 51283 to 53974
   BENCH PASS

4 Workload window and the period
================================

The workload's window is not the same number of cycles at every period,
although the RTL and the traffic are. Run on the unchanged RTL at 25 periods
from 0.8 to 2.0 ns, it took one of four lengths. The conversion window was
2,346 cycles at all seven periods at which it was run. Table 3 gives the four
lengths.

.. table:: Table 3. Workload window of the unchanged RTL

   ======  ============  ============================================
   Cycles  Bits a cycle  Periods run (ns)
   ======  ============  ============================================
   4977    59.26         0.95, 1.01, 1.02, 1.03, 1.15, 1.176, 1.25, 2.0
   4997    59.02         0.97, 1.2, 1.4, 1.6
   5005    58.92         0.9, 0.98, 1.0, 1.05, 1.1, 1.3, 1.35, 1.7
   5014    58.82         0.8, 0.85, 0.99, 1.45, 1.5
   ======  ============  ============================================

The longest window leaves the unchanged RTL 0.03% above the workload floor,
and at 1.0 ns the margin is 0.2%, not the 0.8% of 1.176 ns. The cause of the
spread was not traced. A second mutant, which turned every fall-through
operation into a bubble (``is_control[b]`` stuck at 1 in ``fall_bad``),
slowed the workload by 0.6% (5009 cycles at 1.176 ns, 5013 at 1.0 ns) and
passed the floors of both runs at both periods. A slowdown smaller than the
margin is not caught.

5 Run and not run
=================

The bench was built in Verilator 5.046 with the command that the sign-off
bench logs (``build.log.cmd`` of ``signoff run signoff/wacke_vpu.toml --only
design,bench``), its file list pointed at a copy of ``rtl/`` with the patch
applied. The sign-off tool's own probe file was left out of that build. The
floors in Gb/s were built the same way from ``git show
HEAD:tb/vpu_tb.sv``. ``rtl/`` was not changed. The same sign-off run on the
unchanged RTL passed its eleven bench items with ``handled_gbps`` 50.39 and
``conversion_gbps`` 71.26.

Only the workload and conversion runs were made with the mutant. The other
bench runs, the copy floor, the payload account and the sign-off mutants
check were not run with it, and the simulator was not used. Note that the
bench process exits with status 0 after ``BENCH FAIL``, so a verdict is read
from the printed line.
