.. ============================================================================
.. b1_rtl.rst : revision B1 RTL, its benches and synthesis
.. ============================================================================

=================
Revision B1 RTL
=================

1 Design
========

B1 is A0's frozen RTL (commit 33913bf) with the patch ``eco/b1/rtl.patch``,
applied by ``make b1-rtl`` to a copy in ``build/b1/rtl/``. "Revision B1 RTL
patch" lists the seven changed modules and the gates. The specification's
section on the metal-only revision gives both changes and the interface's
section 8.2 the register bit and its rule during a regroup decision. The
reference model gives both revisions (``--revision a0|b1`` in ``vpu.py`` and
``gen_cases.py``), and its arbitration table stands in the case
``b1_arbitration``.

Every run below was made in a scratch copy of the repository at A0's
committed RTL, testbench and cases, with the B1 files of this record added,
on at most three cores. The A0 testbench had the four B1 hooks and nothing
else.

2 Checks of B1
==============

Table 1 lists the B1 checks and what each holds.

.. table:: Table 1. B1 checks

   ================================  ===================================================================
   Check                             Holds
   ================================  ===================================================================
   ``+test=b1_ctrl`` (top bench)     ``CTRL`` bit 1 reads back beside bit 0, survives an APB reset alone
                                     in mid-traffic (read in the first cycle after ``presetn``), is
                                     written by an access in that first cycle, is cleared by a core
                                     reset alone in mid-traffic, and a write in the first cycle after
                                     that reset is refused with no effect or takes effect
   ``+test=b1_regroup`` (top bench)  ``shared_buffer`` run with the bit clear and then set: both give
                                     the model's egress, and the time differs
   ``spad_b1_tb``                    a lane load and the ingress write of its row at one bank, the
                                     load offered at seven offsets from the beat, with one beat held
                                     (one-beat packet and second row of a two-beat packet) and two
                                     held (first row), then again after a reset in mid-traffic with a
                                     beat offered in the first cycle after it; the word read and the
                                     load's delay must match the model's table
   ``status_table_b1_tb``            a partial regroup with pair 0 in both rows, the bit clear and
                                     set one, two and three cycles before the regroup; the cell left
                                     is taken by the next regroup; a full long row with the bit set
   ``make b1-spare-cones``           the spare-gate lists against the RTL over every input pattern
   ================================  ===================================================================

The B1 define (``REVISION_B1``) changes the top bench's register-map check
to expect bit 1 to read back, and adds the two runs. Without it the unit
benches hold A0 to A0's outcomes, which ``make b1-bench-a0`` runs.

3 Results
=========

3.1 Benches
-----------

``make b1-bench`` (the simulator, four-state) passed: ``b1_ctrl``,
``b1_regroup``, ``workload`` and ``resets`` on B1, and both unit benches.
``make b1-bench-a0`` passed. All seven A0 runs passed on A0's RTL with the
hooked bench, and on B1's with the define. Table 2 gives the bench figures of
both revisions, from the sign-off command's bench check for B1 and from the
same bench built without the define for A0.

.. table:: Table 2. Bench figures, A0 and B1

   ========================================  ========  ========
   Figure                                    A0        B1
   ========================================  ========  ========
   ``bench_handled_gbps`` (workload)         52.97     52.97
   ``bench_cycles`` (workload)               4,734     4,734
   ``bench_conversion_gbps``                 70.25     70.27
   ``bench_lane_ops_per_cycle`` (copy)       6.14      6.14
   ``shared_buffer``, bit clear (cycles)     9,469     9,469
   ``shared_buffer``, bit set (cycles)       none      10,290
   ========================================  ========  ========

The workload's lanes rarely meet a ready row with one beat held, so the
arbitration change leaves its figure unchanged. Short-first made
``shared_buffer`` 8.7% slower, because its long-path pairs then wait behind
the short ones. The model's arbitration table is A0 ``1 1 1 3 1 3`` and B1
``1 2 3 1 0 1`` (first offset that sees the row for two held, one held and
the second row, then the delay cycles of each), and ``spad_b1_tb`` measured
exactly these.

3.2 Sign-off checks
-------------------

``signoff run`` with ``--only design,bench,coverage,mutants -j 3`` ran on
the B1 scratchpad and the B1 top, each with its own output folder. The
configurations were copies of A0's with ``design`` set to
``designs/scratchpad_b1.json`` and ``designs/wacke_vpu_b1.json``, and the
scratchpad's with ``spad_b1_tb`` as an extra bench (section 4). Table 3 gives
the verdicts.

.. table:: Table 3. Sign-off checks of B1

   ==================  ======  ======  ========================  ==========================
   Level               design  bench   coverage, lines/branches  mutants, all/control
   ==================  ======  ======  ========================  ==========================
   ``scratchpad_b1``   PASS    PASS    PASS, 100% / 99.4%        PASS, 27 of 30 / 17 of 20
   ``wacke_vpu_b1``    PASS    PASS    PASS, 98.6% / 97.4%       PASS, 26 of 30 / 20 of 20
   ==================  ======  ======  ========================  ==========================

The top's last whole sign-off of A0 (run ``wacke_vpu_signoff``) gave 98.6% /
97.2% and 26 of 30 / 20 of 20.
The scratchpad's own bench alone catches 26 of its 30 mutants, which is the
figure that binds at a release. The top's verdict lines::

    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        13 of 13 items passed, 266 s
    PASS  coverage     3 of 3 items passed, 297 s
    PASS  mutants      2 of 2 items passed, 1245 s
    SIGNOFF PARTIAL wacke_vpu_b1 (not signed off): 4 passed

No line of either change is among the uncovered points. The top's survivors
(a round-robin pointer bit, ``clear_short[5]`` stuck at 1, a packet-table
entry compare and a context store-count address bit) lie in A0's logic. The
scratchpad's (a constant of the halfword mask, an arbiter's advance, one bit
of a held read-modify-write word, two egress terms and one queue's clock-gate
enable) too.

3.3 Synthesis
-------------

Both revisions of the scratchpad and the top were synthesized with the
project's script (four threads, as it pins them). Table 4 gives the levels,
and "Revision B1 RTL patch", section 3, the cones.

.. table:: Table 4. Synthesis of both revisions

   ===============  =======  =======  ===========  ===========  =============
   Level            Cells    Flops    Area um2     WNS ps       Changed cones
   ===============  =======  =======  ===========  ===========  =============
   scratchpad, A0   50,698   13,923   13,490.0     -167.4       1 cell
   scratchpad, B1   50,483   13,923   13,485.8     -131.1       8 cells
   top, A0          30,567   6,661    5,725.2      -18.7        61 cells
   top, B1          30,612   6,662    5,732.3      -1.0         75 cells
   ===============  =======  =======  ===========  ===========  =============

The slacks are synthesis estimates with ideal clocks and wires by fan-out.
The whole-level counts move by more than the change because synthesis
arranges the rest of a level differently. The cones grow by 7 cells in the
scratchpad and by 14 cells and one flop at the top, in synthesis's wide
gates. In the spare sets' two-input gates they take 18 and 13.

4 Cause and fix
===============

The first mutant draw on the B1 scratchpad passed its bars (26 of 30, 17 of
20), but one survivor was B1's own change::

    survivor 8 (all): build/b1/rtl/scratchpad/scratchpad.sv:195: lane_waiting stuck at 0
    in 'skid_low & lane_waiting', in the logic of ingress_win

With ``lane_waiting`` stuck at 0 the scratchpad behaves as A0, and the top's
ports cannot show which of a row and a lane reached a bank first, because a
handler never reads a row before its packet is dispatched. ``spad_b1_tb``
shows it, so it became an extra bench of the scratchpad's B1 configuration,
which counts for coverage and mutants. In the second run it caught the same
mutant, and the draw rose from 26 to 27 of 30.

The first run of the B1 top failed at its mutants' start, because the
scratch copy had picked up a testbench run of another change that was not
yet in the RTL (``egress_peak``). The top was run again on A0's committed
testbench with the B1 hooks alone.

5 Checks seen to fail
=====================

``make b1-trial`` builds damaged copies and requires each to fail its bench.
All six were caught:

.. code-block:: text

   a0 caught by top b1_ctrl: CTRL after writing every bit but dispatch_enable reads 00000000, expected 00000002
   a0 caught by spad_b1: two beats held: from offset 1 and 3 cycles held back, the model gives 1 and 1
   threshold caught by spad_b1: two beats held: from offset 2 and 0 cycles held back, the model gives 1 and 1
   ignored caught by status_table_b1: partial regroup, bit 0 held 1 cycles: first regroup takes pair 0
       with register set 0, expected 1
   ignored caught by top b1_regroup: b1_regroup: 9469 cycles with either regroup order
   unguarded caught by status_table_b1: full long row, bit 1: full row regroup takes cells 11111111 with sets 0001

Here ``a0`` is A0's RTL, ``threshold`` a skid threshold of three beats,
``ignored`` a select that ignores the bit and ``unguarded`` one that ignores
whether a row is full. A0's bench without the define failed on B1's RTL
(``CTRL`` reads 2), and ``vpu.py --revision b1`` rejected A0's arbitration
table.

6 Not checked
=============

Neither revision was run through gate-level simulation, equivalence or any
layout check here. Those belong to the B1 layout and its sign-off. The
configurations used here were scratch copies, because B1's own configuration
files belong to the layout. The bench runs of the B1 scratchpad took 53 s
together, over the command's 40 s. The spare-gate lists assume that A0's
netlist carries the ``CTRL`` write strobe, its read select and the flags of
both rows as nets, which was not traced. ``b1_regroup`` shows only that the
bit changes the run's time. Which pairs a regroup takes is checked by
``status_table_b1_tb`` at the status table alone.
