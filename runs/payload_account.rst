.. ============================================================================
.. payload_account.rst : peak rates and pair-turn account of the workload
.. ============================================================================

=======================================
Peak rates and pair-turn account
=======================================

1 Cause
=======

The sustained workload gave 52.97 Gb/s against the specification's 100 Gb/s
(run ``second_review_cases``), after the shorter handlers of "Shorter workload
handlers" and the trigger variants of "Partial regroup trigger". Two peak
figures were open as well: the egress reader reached two rows in three cycles
against one beat a cycle, and the copy figure (6.1 lane memory operations a
cycle) was taken over a window that includes dispatch and egress. This record
measures both peaks, fixes the egress reader, accounts for every pair-turn of
the workload and derives the next change from that account.

2 Egress peak
=============

The reader decides a read one cycle ahead (``egress_want``), the banks are
read in the next cycle, and the row reaches the output buffer at the edge
after that. A read is only started when the beats held and in flight fit the
buffer with no beat leaving in between, so a buffer of two places (the output
register and one stored beat) allowed two reads in every three cycles. The
reader also started a packet only in the cycle after the last row of the one
before, which left one idle cycle at every packet boundary.

``spad_egress`` now keeps a third place (a second stored beat, the older beat
in entry 0) and the next released packet in registers of its own, from which
the reader takes it at the edge of its predecessor's last read. The read
grant still arrives last and picks between outcomes settled from registers.
The bank order is unchanged: the ingress row write wins, then a pending
read-modify-write, then the egress row read.

The testbench's ``copy`` run now ends with an egress peak phase. Eight copy
packets are handled with ``m_axis_tready`` low, and once all are released
only egress uses the banks. Every cycle from the first beat to the last must
carry a beat, or the run fails. With the reader as it was, the phase fails::

    FIGURE egress_peak_beats_per_cycle 0.670
    BENCH FAIL egress_peak: 128 beats took 191 cycles with every bank free

and with the change it passes at 1.000. A simulation assertion in
``spad_egress`` checks that no row arrives at a full buffer. With the reader
allowed one read more ahead, it fires in the ``copy`` run::

    ERROR: rtl/scratchpad/spad_egress.sv:232: egress row arrived with the output buffer full

The runs with random and boundary stalls (``bank_conflict``, ``malformed``,
``sizes``) and the resets pass.

Table 1 gives the cost in the scratchpad's own synthesis at the slow corner,
run with the project's synthesis script at three threads.

.. table:: Table 1. Scratchpad synthesis

   ====================  ===========  ===========
   Figure                Before       After
   ====================  ===========  ===========
   Cells                 50,698       53,298
   Registers             13,923       14,498
   Area (um2)            13,490.0     13,839.9
   Worst slack, ideal    -167.4 ps    -144.2 ps
   ====================  ===========  ===========

The 575 added registers are the second stored beat (544 with its valid bit)
and the next packet (31). The egress module has 1,801 registers in place of
1,226. At the floorplan's 48% and with flops counted as scan flops, the added
area is about 400 um2 with spares. That makes the scratchpad band about
3.8 um taller (134.73 um to about 138.5 um, and the die as much), or starts
the band at about 49.3% in its present outline. No layout was run with it.

3 Copy peak
===========

The copy's peak is taken over the first stretch of the copy run in which all
four slots hold an iteration and no packet has been released. The packets
wait in the ring with dispatch off, so no row is read or written in it, and
each lane moves only words of its own bank. In that window every pair-turn
was either issued or lost to the handler's own code. Table 2 gives the
window's pair-turns.

.. table:: Table 2. Copy peak window

   ==============================  ==================  ==================
   Figure                          Copy loop before    Pipelined copy
   ==============================  ==================  ==================
   Cycles                          225                 221
   Operation issued                1,528               1,624
   Load-use bubble                 96                  0
   Branch redirect                 176                 144
   Lane operations a cycle         13.58               14.70
   Lane memory operations a cycle  8.53                8.69
   ==============================  ==================  ==================

The shortfall is not a fault of the RTL. Issue gives every running pair an
operation in every turn, and the losses are the two rules of the pipeline
that the specification states: the turn after a taken branch carries the
squashed fall-through operation, and the turn after a load may not write a
register. The copy loop lost one turn to each in a group of twelve
operations. The copy handler now loads the next row's word ahead, so that
each load is followed by a store or a branch, and its loop of fourteen
operations gives up only the turn after its taken branch, which bounds it at
16 x 14 / 15 = 14.93. Straight-line code of the length of a packet would
reach 16, but the buffers have no room for it.

The monitor that takes this window also checks it: the window must hold no
row access, no class but issued, load-use and redirect, and at least 14.0
lane operations a cycle. With the copy loop as it was, the floor fails::

    ERROR: tb/account/vpu_account_tb.sv:269: ACCOUNT copy: 13.58 lane operations a cycle at peak, under the floor of 14.0

With a damaged bank decode that sends each odd lane to the bank of the even
lane below it, the class test fails as well::

    ERROR: tb/account/vpu_account_tb.sv:266: ACCOUNT copy: 1536 pair-turns of the peak window lost to late hold, lane bank conflict

4 Pair-turn account
===================

4.1 Classes
-----------

In every cycle one slot is at the issue stage and each of its eight pairs is
classed exactly once, at the issue decision. Table 3 gives the classes in the
order in which they are tested.

.. table:: Table 3. Classes of a pair-turn

   ==============================  ===========================================================
   Class                           Condition
   ==============================  ===========================================================
   late hold, by cause             the pair runs and its slot is held for a late operation; the
                                   cause is the taker of the bank of the slot's latest refused
                                   request: ingress row, egress row, read-modify-write, or
                                   another lane (bank conflict)
   branch redirect                 the pair runs, and no word was read for its buffer, or the
                                   word is a fall-through operation that is not issued or that
                                   every running lane squashes
   illegal word                    the pair runs and its word is illegal
   load-use bubble                 the word writes a register or reads the destination of the
                                   slot's load of the turn before
   operation issued                the word is issued in at least one lane
   synchronization wait            the pair waits at a ``vpu.sync`` in this slot
   divergence wait                 the pair waits in its pending entry
   pair done, slot busy            the slot holds an iteration, but not of this pair
   no ready context                the slot is free and the status table holds contexts
   dispatch or release wait        the slot is free and an accepted packet waits
   idle slot                       the slot is free and there is no work
   ==============================  ===========================================================

The monitor is ``tb/account/vpu_account_tb.sv``, a testbench top that runs
the top-level testbench unchanged and reads the RTL by hierarchical names. It
runs in the simulator on the bench's files with this top and the bench's own
plusargs (``+test=workload``, ``+test=copy``), and prints its tables after the
bench's last line. It is kept out of the sign-off benches, which may not
reach into the design, and it cannot run on a netlist. It takes the counts at
the first accepted beat and after the last egress beat, the window of
``handled_gbps``, and the run fails unless the classes add up to eight
pair-turns a cycle exactly. With one class left out of the sum, the check
fails::

    ERROR: tb/account/vpu_account_tb.sv:248: ACCOUNT the classes hold 37712 pair-turns of 39816

4.2 Workload
------------

Table 4 gives the account of the workload run before and after the egress
change, both with the pipelined copy handler (the workload's own handlers are
unchanged).

.. table:: Table 4. Workload pair-turns

   ==============================  ================  ================
   Class                           Reader before     Reader after
   ==============================  ================  ================
   Operation issued                22,872 (60.95%)   22,872 (57.44%)
   Load-use bubble                 1,908 (5.08%)     1,908 (4.79%)
   Branch redirect                 1,778 (4.74%)     1,848 (4.64%)
   Late hold, ingress row          1,448 (3.86%)     2,293 (5.76%)
   Late hold, egress row           1,816 (4.84%)     2,578 (6.47%)
   Late hold, read-modify-write    16 (0.04%)        16 (0.04%)
   Late hold, lane bank conflict   240 (0.64%)       336 (0.84%)
   Synchronization wait            256 (0.68%)       192 (0.48%)
   Divergence wait                 24 (0.06%)        24 (0.06%)
   Pair done, slot busy            4,802 (12.80%)    4,893 (12.29%)
   No ready context                96 (0.26%)        96 (0.24%)
   Dispatch or release wait        768 (2.05%)       656 (1.65%)
   Idle slot                       1,504 (4.01%)     2,104 (5.28%)
   Total                           37,528            39,816
   Cycles                          4,691             4,977
   ``handled_gbps``                53.46             50.39
   ==============================  ================  ================

The faster reader costs 5.7% of the workload figure. It reads a packet's
sixteen rows in sixteen back-to-back cycles, and every slot that issues a
memory operation in that time is held until two of its decisions in a row
are clean. The reader as it was left a free cycle after every two rows, in
which queued requests were granted. Packets also leave in tighter groups, and
the ingress rows that refill the ring follow them, so the ingress-row holds
grow as well.

The late holds together are the largest loss (5,223 pair-turns, 13.1%), and
the egress row is their largest cause. The next class is pairs whose thread
has stopped while another pair of the iteration still runs (12.3%). Most of
it is the reduction's final sum, in which lane 0 loads and adds the sixteen
partial sums at three turns a word while the other seven pairs of the slot
have stopped. All of it would be 408 pair-turns a reduction packet, and the
conversion's format byte, which lane 0 writes alone, adds a few turns a
packet.

5 Bound of the handlers' length
===============================

At 80 lane operations a thread and 16 threads a packet, a 1,024-byte packet
needs 1,280 lane operations, which take 80 cycles at 16 a cycle, or 94.08 ns
at 1.176 ns. That is 8,192 bits in 94.08 ns, 87.07 Gb/s. Table 5 gives the
same bound from the handlers as committed, counted by the model
(``python3 model/bound.py``). A pair issues once for both its lanes, so the
pair-turn count (the longer thread of each pair) is the tighter bound where a
pair runs one lane alone.

.. table:: Table 5. Handler length bound, 1,024-byte packets

   ============  ==============  ==============  ===========  ============  ==============
   Handler       Operations a    Operations a    Pair-turns   Bound, 16     Bound, 8
                 thread          packet          a packet     a cycle       pairs a cycle
   ============  ==============  ==============  ===========  ============  ==============
   filter        117.00          1,872           936          59.54 Gb/s    59.54 Gb/s
   reduction     54.94           879             455          126.80 Gb/s   122.48 Gb/s
   conversion    64.12           1,026           514          108.63 Gb/s   108.42 Gb/s
   workload      78.69           1,259           635          88.53 Gb/s    87.76 Gb/s
   ============  ==============  ==============  ===========  ============  ==============

The account issued 22,872 pair-turns, 635.3 a packet, which agrees with the
model. The handlers' own load-use and redirect turns add 3,756, or 104.3 a
packet, so their code alone needs 739.7 pair-turns a packet, 92.5 cycles, and
bounds the workload at 75.4 Gb/s even with no late hold, idle slot or
stopped pair. The specification's 100 Gb/s needs at most 70 cycles, or 560
pair-turns, a packet.

6 Proposed change
=================

The change below is aimed at the largest class, the late holds, through its
largest cause. It changes the bank order, so it is an architecture change and
was not implemented. It must pass the design review that an architecture
change gets.

**What.** The egress row read loses to a lane request while the egress
output buffer holds two or more beats. With fewer than two it keeps its
present rank. This is the egress counterpart of the revision B1 rule for the
ingress row (which loses while the skid buffer is less than half full).

**Why.** The workload's lanes request the banks in about a fifth of the
cycles (22,872 issued pair-turns of 4,977 cycles, about a third of them
memory operations, each turn's requests in one cycle). Egress needs 576 of
the 4,977 cycles. It can therefore take cycles in which no lane requests,
and a lane request is then never refused for an egress row while the stream
is fed.

**Expected gain.** The account holds 2,578 pair-turns of holds caused by
egress rows. At eight pair-turns a cycle that is 322 cycles, so the workload
would take at best 4,655 cycles instead of 4,977, which is 53.9 Gb/s instead
of 50.4 (+6.9%). With the B1 ingress rule on top, the 2,293 pair-turns of
ingress-row holds are a further 287 cycles, 4,368 cycles or 57.4 Gb/s. These
are upper bounds, because a row that waits past the buffer's threshold still
takes its banks from the lanes.

**Cases that could go wrong.**

1. Handlers with a memory operation in most turns, such as the copy loop
   (8.7 memory operations a cycle at its peak), leave few cycles without a
   lane request. Egress then runs on its threshold: it waits until its buffer
   falls below two beats, and the stream can see gaps while lanes are busy.
2. Rows are freed only when egress reads them. Eight packets of 2,048 bytes
   fill the ring, so a delayed egress delays ingress, and the unit can
   back-pressure a stream that it accepts at full rate today.
3. The row read is all or nothing over sixteen banks, so its grant needs the
   OR of every queue head's request. That term lands on the one-cycle path
   from the queue heads to the macro pins, beside the B1 cone on the same
   path, and the reserve of section 11 of the specification must still hold.
4. A handler with many byte stores keeps a read-modify-write open in some
   bank, which already blocks egress. Together with losing to lanes, egress
   could wait long. The threshold keeps it safe (the buffer drains, egress
   regains its rank), but the latency of a packet grows.
5. With egress stalled by the receiver, the buffer stays full and egress
   loses every cycle with a lane request. That is harmless, since no beat
   can leave, but the read pointer and the ring's free rows then depend on
   lane traffic.
6. The egress peak (one beat a cycle with the banks free) is unchanged, but a
   peak measured during lane traffic would fall.

7 Results
=========

Table 6 gives the testbench's figures before and after, from the same bench.
"Before" is the RTL and cases of commit 0ea0e02.

.. table:: Table 6. Figures before and after

   ==================================  ===========  ===========
   Figure                              Before       After
   ==================================  ===========  ===========
   ``FIGURE handled_gbps``             52.97        50.39
   ``FIGURE cycles``                   4,734        4,977
   ``FIGURE conversion_gbps``          70.25        71.26
   ``FIGURE lane_ops_per_cycle``       6.14         6.45
   Egress beats a cycle, banks free    0.670        1.000
   Copy peak, lane operations a cycle  13.58        14.70
   ==================================  ===========  ===========

8 Verification
==============

The testbench's seven runs pass in the simulator and in sign-off's bench.
Table 7 gives the sign-off checks run on the RTL with the new reader and
cases, each in a folder of its own at three threads.

.. table:: Table 7. Sign-off checks on the RTL

   ============  ==================  ==================
   Check         ``scratchpad``      ``wacke_vpu``
   ============  ==================  ==================
   design        pass, 14 items      pass, 14 items
   bench         pass, 10 items      pass, 11 items
   coverage      lines 100%,         lines 98.63%,
                 branches 98.96%     branches 97.29%
   mutants       26 of 30 and 18     26 of 30 and 20
                 of 20 caught        of 20 caught
   ============  ==================  ==================

The scratchpad's run notes that the bench runs took 43 s together, against
the 40 s that keep gatesim and mutants quick (the top's run gives no such
note, so the figure varies with the machine's load). The egress peak phase adds
about 2,700 cycles to the ``copy`` run, which took about 51,500 before.

9 Not checked
=============

No layout was run with the new reader, so its timing, the reserve of the B1
paths and the band's outline at 48% are not known. Two paths deserve a look
there: ``m_axis_tready`` now selects the loads of both stored beats as well
as the output register (about 1,700 flops in place of about 600), and the
row word from the banks passes one more select on its way to the first
stored beat. The lane cluster's RTL is unchanged and its sign-off checks
were not run. The account and the copy peak are taken only by the monitor
top, which is outside the sign-off benches and cannot run on a netlist. The
late cause of a hold is the latest refusal of its slot, so a hold that mixes
causes is classed by one of them. Throughput at lengths other than 1,024
bytes was not measured.
