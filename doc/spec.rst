.. ============================================================================
.. spec.rst : Wacke-VPU specification
.. ============================================================================

=========================
Wacke-VPU specification
=========================

1 Design
========

Wacke-VPU is the handler vector unit of a 400 Gb/s HPC SmartNIC. The NIC
carries four of these units, one for every 100 Gb/s of traffic. Packets whose
flow has a handler arrive on a 512-bit AXI4-Stream port and are written a row
at a time into a 16 KB scratchpad of 16 word-interleaved banks. Sixteen lanes
rewrite them in place by running handler loops (filtering, reduction, format
conversion) as RV32E plus Zbb threads, and the packets then leave on a matching
egress stream in arrival order. The unit is built in ASAP7 and runs at 850 MHz
at the slow corner (SS, 0.63 V, 100 C).

Divergent lanes are handled with the iteration-interleaving scheme of
"Iteration interleaving-based SIMD lane partition" (sections "IISLP
Architecture" and "Hardware Components"). Lanes that disagree at a suspension
instruction are set aside, and lanes from several packets with paths of similar
remaining length are later regrouped into one iteration. Here the unit of
regrouping is a lane pair, not a single lane. Section 3 gives the scheme as
built.

The ports, registers, instruction set and ordering rules are specified in
"Wacke-VPU interface", and the layout is derived in "Wacke-VPU floorplan". The
findings of the design review and the tests that cover them are listed in
"Wacke-VPU design review". Each RTL unit's structure and timing windows are given
in its own document, and "Wacke-VPU documents" lists them.

1.1 Levels and units
--------------------

The design has three levels. The lane cluster is hardened once and placed four
times. Table 1 lists the levels with the cell count planned and the count of
synthesis at the slow corner (run ``rtl_timing_merge`` of the runs table, and
``first_synthesis`` for the cluster). The synthesized counts are estimates,
because layout buffers, scan and spare cells are not yet added.

.. table:: Table 1. Levels, units and macros

   ================  ==========================  ==================================================  =========================  ================  =================
   Level (module)    Instances                   Units                                               Macros                     Cells planned     Cells synthesized
   ================  ==========================  ==================================================  =========================  ================  =================
   ``wacke_vpu``     one                         APB block, four instruction buffers and decoders,   4 x ``fakeram7_256x32``    11,000 of its     28,682 of its
                                                 issue crossbar, scheduler, packet dispatch and                                 own               own
                                                 release, reset and scan logic
   ``lane_cluster``  ``u_cluster0`` to           four lanes in two pairs, register-file interface,   4 x ``fakeregfile_64x64``  18,000 each       9,266 each
                     ``u_cluster3``              port registers
   ``scratchpad``    ``u_scratchpad``            ingress skid buffer and row writer, 16 banks,       16 x ``fakeram7_256x32``   29,000            53,298
                                                 per-lane request queues, per-bank arbiters,
                                                 request and response crossbars, egress reader,
                                                 ring pointers, store completion
   ================  ==========================  ==================================================  =========================  ================  =================

The unit holds about 116,400 cells and 36 macros in all, against about 112,000
planned. The scratchpad is larger than planned mostly for its sixteen request
queues and its two crossbars, and the top for the scheduler's state of every
context. The cluster is smaller because the register contexts live in the
macros.

The sizing parameter is ``LANES_PER_CLUSTER``, set to 4. Lanes share register
macros in pairs, so 2 is the only other legal value. At 2 the unit has 8 lanes,
28 macros and half the throughput (50 Gb/s). The first synthesis kept 4,
because a four-lane cluster (9,266 cells) is nearer the planned count than a
two-lane one (4,522 cells).

Every SRAM is instantiated through a wrapper (``vpu_sram_256x32``,
``vpu_regfile_64x64``), as is every clock gate (``vpu_clock_gate``, an ICG cell
whose test enable is ``scan_en``) and every synchronizer (``vpu_sync``). The
64x64 register file is a 1R1W macro with separate read and write clocks, both
tied to ``clk``, and a write mask per bit. The behavioural model shipped with
the PDK has different ports, so the project carries its own model of it.

2 Clocks, resets and modes
==========================

The unit has two clocks, which are asynchronous to each other. Table 2 gives
their periods.

.. table:: Table 2. Clocks

   ========  ========  ==================  ==========  ============================
   Clock     Port      Functional mode     Shift mode  Domain
   ========  ========  ==================  ==========  ============================
   ``clk``   ``clk``   1.176 ns (850 MHz)  10 ns       everything but the APB slave
   ``pclk``  ``pclk``  10 ns               10 ns       APB slave only
   ========  ========  ==================  ==========  ============================

Setup uncertainty is 35 ps and hold uncertainty 8 ps on every clock, at the SS
and FF corners, with 5% OCV on cells and nets. The modes are ``func`` and
``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1 by case analysis.

Each level has its own clock tree. The clock buffer of each SRAM is fed from
the tree net whose measured arrival matches the mean arrival of the registers
that exchange data with the SRAM. The scratchpad's banks, which were about
250 ps early, now stand within 18 ps of their registers. At the top, each
partition's clock pin is fed early by the latency that its timing view gives,
and the top's own registers are delayed with delay cells to meet the
partitions' registers. Timed flat across the hierarchy (``make flat-timing``,
on the final netlists and SPEF of all levels), the mean insertion delay at SS
is 567.7 ps at the top's registers, 579.4 to 606.7 ps in the clusters and
592.6 ps in the scratchpad. The skew at the registers on port paths is 50.0 ps
at SS and 19.9 ps at FF, against the specification's 58.8 ps (5% of the
period). These figures come from run ``layout_second`` (commit bdb2be5) and are
estimates, because the SRAM macros have a typical timing view only.

Each domain has one active-low reset input, ``rst_n`` for ``clk`` and
``presetn`` for ``pclk``. Each is synchronized in its own domain by a
three-stage ``vpu_sync`` with an asynchronous clear. These six flops are the
only ones without scan. Every other flop has a synchronous reset. Each
partition registers its ``rst_n`` input once and resets from that register, so
that no reset net spans the die. In ``test_mode`` the synchronized reset is
replaced by the pin, so that scan capture controls it.

No port accepts a transfer while the logic behind it is in reset. The effect of
a reset of one domain alone is given in "Wacke-VPU interface", section 7.

3 Execution model
=================

3.1 Threads, pairs and slots
----------------------------

A thread is one handler run on one lane. A packet is handled by one vector
iteration of sixteen threads, one per lane. Each lane holds four thread
contexts, one per register set. The two lanes of a pair share every
register-file row (a 64-bit row holds the same register of both lanes), so they
always use the same register set and move together. The pair is the unit of
issue, suspension and regrouping.

Issue is a barrel of four slots, and in cycle t slot (t mod 4) issues. A slot
holds one vector iteration or regrouped iteration. For each of the eight pairs
it records whether the pair is active, the buffer it follows, its register set
and its lane mask, and it keeps one word PC for every buffer that one of its
fragments follows. Each instruction buffer is single-ported and is read once a
cycle, for one slot. The issue crossbar then gives each pair the
decoded operation of its own buffer, so that pairs on different paths issue in
the same cycle.

A packet is dispatched when it has been accepted, ``CTRL.dispatch_enable`` is
set, a slot is free and every pair has a free register set. The new iteration
has every pair active with mask 11, and its PC is the handler entry carried in
``tuser``. A context is freed when both its lanes have stopped, its pending
entry is empty and it has no outstanding store. A packet is released to egress,
in acceptance order, when its sixteen threads have stopped and its contexts are
free.

3.2 Divergence within a slot
----------------------------

The pairs of a slot that follow the same buffer share that buffer's PC and form
a fragment. Sequential execution wraps within a buffer, so a path never runs
from the last word of a buffer into the next one. When a branch, ``jal`` or
``jalr`` is taken by some or all lanes of a fragment, the outcome depends on
the buffer of its target:

* Target in the fragment's own buffer: the fragment continues on the taken
  path, and the not-taken lanes wait in their pair's pending entry.
* Target in a buffer that no pair of the slot ran on before (and that no
  fragment on a lower-numbered buffer claims in the same decision), or in a
  buffer whose fragment's next word is exactly the target: the taken lanes move
  there and the others continue.
* Target in any other buffer: the taken lanes wait in their pair's pending
  entry, and the others continue.

A transfer that takes every lane of a fragment to one target divides nothing.
When that target is in a buffer that another fragment follows at another word,
each pair waits in its pending entry. The running lane of a split pair, whose
entry already holds its other lane, waits behind that entry instead and becomes
the entry when the entry is launched. Not-taken lanes wait at the branch's next
word, or at the word after it when the slot's fall-through turn (section 5.2)
has already issued the next word to them. When the two lanes of a pair leave
one branch at different iterations and only one of those turns issued, as when
an APB access took the other (section 3.4), the later lane waits behind the
entry in the same way, and each lane executes the next word once.

A pair whose two lanes disagree is split. It runs one path under its lane mask
and keeps the other lane's PC and mask in its pending entry. There is one
pending entry per context. Lanes that would wait at the PC that the entry
already holds join its mask. A divergence that would need a second entry, at
another PC, stops the lanes concerned with a fault.

A slot's fragments meet at each synchronization instruction (``vpu.sync``).
The waiting pairs of one packet in a slot share one word per buffer, so paths
of a packet that diverge before a ``vpu.sync`` must end at the same
``vpu.sync`` or at a stop. A lane that reaches a ``vpu.sync`` at a word other
than the one at which the pairs of its packet wait in that buffer, or whose
pair already waits in another buffer, stops with a fault. Pairs of different
packets can wait at different words of one buffer.
When no fragment of the slot is running, the pending entries whose PC equals
that of the lowest-numbered pair's pending entry are launched together and run
to a synchronization or stop instruction.

A ``vpu.sync`` is a barrier for every thread of the packet. It is passed when
each thread of the packet has reached a ``vpu.sync`` or stopped and the
packet's stores are complete, so threads can pass data to each other through
the scratchpad across it, before or after a suspension. A slot whose pairs
are all that is left of its packets passes in place once no pending entry is
left, its contexts have no outstanding store and the waiting pairs of each
buffer wait at one word. After a regroup the pairs of a packet can be spread
over several slots, and the pairs of two packets can wait at different words
of one buffer. The waiting pairs of such a slot are then parked: they leave
the slot, which is freed, so that no slot waits for pairs that need a free slot
to run and no buffer is read at two words. When the packet's last thread arrives
and its stores are complete, its parked pairs become suspended pairs of the
long class and are regrouped through the status table (section 3.3).

3.3 Suspension and regrouping
-----------------------------

A suspension instruction (``vpu.sus``) resolves like a branch and carries the
taken PC and the path class, long or short, of both the taken and the
fall-through path. The taken target must lie in another buffer. A ``vpu.sus``
whose target is in its own buffer acts as a plain branch.

The scheduler keeps the structures of the reference scheme. The status table
has a long row and a short row, each with eight pair indexes (register sets)
and a flag that is set when the row is full. Each context has a tag of class,
timestamp and resume PC. Reschedule and reload control form regrouped
iterations and refill the table. A suspended pair takes the class of its path.
A pair that is split, or holds a pending entry, is classed by the summed length
of its paths, which run one after the other. With one class bit that sum is
always long.

The table is bound to one word per buffer. A suspension binds the taken target
in its buffer and the word after the ``vpu.sus`` in the buffer of that
instruction, and a context enters a row only if its resume PC is the bound word
of its buffer. A regrouped iteration therefore never needs two PCs in one
buffer. The binding is released when both rows are empty. Suspended contexts
that are not in the table wait, and the rows are refilled oldest suspension
first.

A free slot takes, in order of priority, a regroup of a full row, a dispatch,
or a partial regroup. When both rows are full, the row other than the last one
selected is taken. A partial regroup starts when the table is not empty, the
other three slots are free and no packet can be dispatched, that is when every
resident iteration is suspended, so that a lone packet or the tail of a burst
always finishes. It takes the long row and fills its gaps from the short row.
Every cell resumes at the bound word of its buffer, so the fill needs no test
of the resume buffers.

The row choice is one register, ``regroup_select`` (1 selects the short row).
Its only consumers are the fill registers of the next cycle, the row clear and
the last-selection history, so no path through it reaches the scheduler's
decision. A decision therefore sees the rows as they were two cycles before.
``CTRL`` bit 1 is reserved for the regroup order of revision B1 (section 11).

3.4 Instruction-buffer loading
------------------------------

An instruction buffer is loaded over APB one word at a time. An APB access to a
buffer takes the first read cycle of that buffer that is not a redirect read.
The slot whose sequential read it displaces loses that turn, and no redirect is
ever delayed.

4 Memory system
===============

4.1 Scratchpad and packets
--------------------------

The scratchpad holds 256 rows of 64 bytes in 16 banks of one
``fakeram7_256x32`` each. Byte address bits 5:2 select the bank and bits 13:6
the row, so a 512-bit row occupies the same address in all sixteen banks. Word
w of an ingress beat is written to bank w.

Ingress writes whole rows into a ring, and a packet of L bytes takes ceil(L/64)
consecutive rows. Egress reads whole rows of the oldest released packet. Each
row access is all or nothing across the sixteen banks. The ingress skid buffer
holds four beats. At most eight packets are resident, and eight packets of
2,048 bytes fill the ring exactly.

4.2 Lane requests and arbitration
---------------------------------

Each lane has a request queue of eight entries at the scratchpad input, whose
head is the input register of the arbitration stage. Bank decode, 16-way
arbitration and crossbar select take one cycle from that register to the macro
pins. Each bank grants in a fixed order:

1. the ingress row write,
2. a pending read-modify-write,
3. the egress row read,
4. one lane, by round robin.

Ingress may rank first because it writes only free rows. Byte and halfword
stores are read-modify-writes, and a bank with one pending grants no lane until
its write is done.

The grant to the ingress row is one net, ``ingress_win``. In A0 it is driven by
one register, ``ingress_ready``, which already holds every A0 condition for the
row write. The net has exactly one reader, the inverter that drives
``ingress_idle``, and layout buffers ``ingress_idle`` to every consumer: the
grant gating and macro selects of the banks, the skid pop, the ring write
pointer, the packet accept, the egress read, the read-modify-write hold and
the grant report. Each consumer settles both of its outcomes from registers,
and ``ingress_idle`` picks between them in its last gate.

4.3 Late operations
-------------------

A memory operation is late when it is not granted at the edge after it reached
its queue (t+4 for a request that reached the queue at t+3). A head that stays,
a head taken from storage and every stored entry are therefore late, whichever
slot the head ahead of them belongs to. The scratchpad sets ``late_slot`` for
every slot with a late request in any queue, at most two cycles after the
request reached its queue, and holds it until the last late request of the
slot is granted. The top turns that slot's turns into bubbles from its next
issue decision on. It resumes the slot when, at two successive decisions of the
slot, no operation of the slot is late and no cluster holds a late load word of
the slot (``hold_busy``).

A slot can therefore have at most two ungranted operations in any lane, one
from each of the two turns before the report arrives. Four slots give at most
eight, so the eight-entry queues never overflow and no credit count is kept. A
late load's word is held by its lane and written at the slot's next free
write-back position.

A pair can leave a held slot, by a suspension, a park at a barrier or a stop,
while its late load word is still on its way. Its context then keeps the
slot's number, enters no regroup row and is not freed until that slot's hold
has ended. A late load word is therefore written before its register set runs
in another slot or is given to another packet.

4.4 Store completion
--------------------

A store is complete when its bank is written, which for a read-modify-write is
the write and not the grant. The scratchpad reports each completed store with
its register set (``st_done``, ``st_done_regset``), and the top counts the
outstanding stores of each context. A synchronization instruction waits until
the stores of every thread of its packet are complete, and a packet is
released only when its count is zero. Egress therefore never reads a row that
a store of the packet's own handler has yet to write.

5 Pipelines and latency budgets
===============================

Every signal between levels leaves a register in the driving level and is
captured by a register in the receiving level, with only wire and buffers in
between. In the tables below, t is the clock edge at which the lane issue
register is loaded.

5.1 Load
--------

Table 3 follows a load through the pipeline.

.. table:: Table 3. Load path

   =====  ================================================================
   Edge   Register loaded
   =====  ================================================================
   t      lane issue register, register-file read address to both macros
   t+1    register-file macro read
   t+2    lane memory request register at the cluster edge (address from
          the address unit)
   t+3    scratchpad request queue head
   t+4    bank macro (decode, arbitration and crossbar select before it)
   t+5    scratchpad response register (response crossbar before it)
   t+6    register-file macro write (load formatting before it)
   =====  ================================================================

A load therefore takes 6 cycles from issue to register write without a bank
conflict, against the specification's limit of 9. An ALU result is written at
t+2, before the slot's next turn reads at t+5.

The load's write at t+6 falls in the write-back position of the slot's next
turn, which issues at t+4 and reads the macro at t+5. That turn issues nothing
that writes a register or reads the load's destination. Such an operation is
turned into a bubble: it is not consumed, and the same PC is fetched again at
the following turn. The write cannot move to t+7 to t+9, because those edges
belong to the other slots, and any further stage would push it to t+10, past
the limit.

5.2 Branch redirect
-------------------

Table 4 follows a branch issued at edge t to the first operation of its new
path.

.. table:: Table 4. Redirect path

   =====  ================================================================
   Edge   Register loaded
   =====  ================================================================
   t+2    lane branch outcome register at the cluster edge
   t+3    top outcome register (all sixteen lanes)
   t+4    buffer address registers, dispatch and regroup (first cycle of the
          scheduler's decision)
   t+5    instruction buffer macro read, slot state and context commands
          (second cycle of the decision)
   t+6    decoded operation register
   t+7    issue register, after the issue crossbar
   t+8    lane issue register, the slot's second turn after the branch
   =====  ================================================================

A redirect therefore takes 6 cycles from outcome to issue, against the
specification's limit of 8.

Only the buffer address must hold the decision's result at t+4. The captured
outcome meets a short cone in that cycle, and everything that does not depend
on it was worked out and registered a cycle earlier. The slot state and the
context commands are completed in the second cycle, before the issue stage
reads them.

The slot's turn at t+4 was fetched before the outcome was known. After a
branch, ``jal`` or ``jalr`` it carries the fall-through operation with
``fall_through`` set, and each lane squashes it where its last control
operation in this slot was taken. If the fall-through operation is itself a
control operation, a load, a store or an illegal word, it is turned into a
bubble instead. After ``vpu.sus``, ``vpu.sync`` or ``vpu.stop`` the turn reads
nothing for that fragment, so no fall-through operation follows them and those
paths resume exactly at the word after the instruction.

A pair whose new path is the next word of another fragment of its slot joins
that fragment and issues with it. When another pair of the fragment loaded in
the slot's previous turn and the word writes a register or reads the load's
destination, that turn is the fragment's load-use bubble (section 5.1), and
the joined pair issues at the slot's next turn, 10 cycles after its outcome,
or a turn later still when an APB access takes that turn's read (section
3.4). A fragment consumes a word for all its pairs or for none, so the bubble
that keeps the load's register write right holds the joined pair too. The word
has still reached the issue stage within the 6 cycles, and the extra turn is a
load-use bubble, not redirect latency.

6 Throughput
============

The reference workload is back-to-back 1,024-byte packets handled in equal
shares by a filter, a reduction and a format-conversion handler, with egress
always ready. The target is 100 Gb/s of handled payload with 16 lanes. The
testbench's sustained run measures it and prints ``FIGURE handled_gbps``.
Table 5 derives what the target asks of the unit.

.. table:: Table 5. Throughput derivation

   ==================================================  ======================
   Quantity                                            Value
   ==================================================  ======================
   Handled payload                                     100 Gb/s = 12.5 GB/s
   Clock period                                        1.176 ns
   Payload per cycle                                   14.7 bytes
   Interval between 1,024-byte packets                 about 70 cycles
   Row accesses per packet (16 ingress, 16 egress)     32 cycles of all banks
   Bank cycles per packet left to lanes                about 600 (54%)
   Issue turns per thread per packet, 4 slots          about 70
   ==================================================  ======================

Rows take 32 of every 70 cycles of each bank, because every row access holds
all sixteen banks. About 600 bank cycles per packet remain for the lanes, about
8.6 lane accesses per cycle against a peak of 16. Each slot issues once in four
cycles, and four packets are handled at once, so a thread has about 70 issue
turns for its 64 bytes, bubbles included.

A conversion handler that loads and stores each of its 16 words needs 512 lane
accesses per packet. With the 512 row accesses that loads the banks to about
92% at the target rate. A conversion stream alone is therefore measured and
reported but not held to the target.

The peak rate is one 512-bit beat per cycle at each stream and 16 lane
operations per cycle without bank conflicts. The egress reader reads one row
in every cycle in which it wins the banks, and it moves on to the next
released packet in the cycle after the last row of the one before. Its
output buffer holds three beats (the output register and two more), which
covers the two cycles from a read decision to the row's arrival. Issue gives
every pair of the issuing slot one operation a cycle, so with every slot
busy the lanes issue 16 operations a cycle. A handler gives up a turn after
each taken branch (section 5.2) and after each load whose next operation
writes a register or reads the load's destination (section 5.1), so a loop
of n operations with one taken branch reaches 16n/(n+1) at most.

Table 6 gives the figures that the testbench measured on the RTL (run
``payload_account`` of the runs table). The target is not met. The largest
losses are the late holds caused by ingress and egress row accesses and the
turns of pairs whose thread has stopped while another pair of the same
iteration still runs. The peak figures are taken in windows with every bank
free of rows: the egress figure after eight packets were handled with egress
stalled, and the copy figure over the first stretch of the copy run in which
all four slots are busy and no packet has been released.

.. table:: Table 6. Measured throughput

   ==============================================  ==============  ===============
   Figure                                          Target          Measured
   ==============================================  ==============  ===============
   ``handled_gbps``, reference workload            100 Gb/s        50.4 Gb/s
   Conversion stream alone                         reported only   71.3 Gb/s
   Egress beats per cycle, every bank free         1               1.000
   Lane operations per cycle, copy peak            16              14.70 (loop),
                                                                   15.37 (unrolled)
   Lane memory operations per cycle, copy run      reported only   6.45
   ==============================================  ==============  ===============

The copy run's own figure is taken over a window that includes dispatch and
egress, so it understates the rate of the lanes alone. In the copy loop's
peak window every turn issues but the turn after each taken branch. A copy
unrolled over a 1,024-byte packet (run ``copy_peak``) loses only the turn
after its first load and the turn after its ``vpu.stop``, and every lane
issues for 116 cycles in a row.

7 Power grid and static IR drop
===============================

The partitions have M1 and M2 rails, M5 and M6 straps and their supply pins on
M6. The top adds M7 straps over the whole die, joined to the M6 straps of the
partitions and of its own area. "Wacke-VPU floorplan", section 6, gives the
layers of each level.

The specification limits the static drop to 3% of the supply on each rail.
Because the drops of a partition and of the top add, the limit is split into
1.5% for each partition and 1.5% for the top, which is 10.5 mV at the
0.70 V of the typical corner at which the drop is judged.
Table 7 gives the macro power assumed in the analysis.

.. table:: Table 7. Macro power

   =========================  ======  =======================  =====
   Macro                      Power   Count                    Total
   =========================  ======  =======================  =====
   ``fakeram7_256x32``        2 mW    16 scratchpad, 4 top     40 mW
   ``fakeregfile_64x64``      1.5 mW  4 in each cluster        24 mW
   =========================  ======  =======================  =====

Cell power is taken from the activity of the testbench's sustained workload.
The top's M7 straps stand in supply pairs centred on the partitions' middle
lines, which gave the top 1.23% on VDD and 1.24% on VSS in the sign-off
command's drop check (run ``wacke_vpu_power``).

8 Test
======

Every flop except those of the two reset synchronizers is replaced by a scan
flop after the floorplan, and the chains are stitched by location after the
first global placement and again after the clock tree, so that the flops of
one clock leaf, and the leaves of one parent buffer, follow each other. ASAP7's scan flop has only an inverted output, so the
chains invert between flops. Clock gates open while ``scan_en`` is 1.

There are eight chains, and each holds flops of one clock domain only. Table 8
lists them with their lengths after stitching, counted in the final netlists
of run ``final_signoff`` (commit 4468361).

.. table:: Table 8. Scan chains

   =====  ==================  ======  =========================================  ======
   Chain  Level               Clock   Contents                                   Flops
   =====  ==================  ======  =========================================  ======
   0      ``u_cluster0``      clk     every flop of the cluster                  1,421
   1      ``u_cluster1``      clk     every flop of the cluster                  1,421
   2      ``u_cluster2``      clk     every flop of the cluster                  1,421
   3      ``u_cluster3``      clk     every flop of the cluster                  1,421
   4      ``u_scratchpad``    clk     one half of the scratchpad, by clock leaf  7,273
   5      ``u_scratchpad``    clk     the other half of the scratchpad           7,273
   6      ``wacke_vpu``       clk     the top's own clk flops                    6,611
   7      ``wacke_vpu``       pclk    the APB slave                              93
   =====  ==================  ======  =========================================  ======

No chain ends on the first stage of a synchronizer, so that this stage drives
only the stage after it and the scan path, and not the output port's wire.
``make scan-shift`` shifts a pattern through every chain of every level.

9 Spare cells
=============

Spare cells take about 2% of the cell area of every level, inside the starting
utilization. A spare set holds NAND, NOR, AND-OR-invert, OR-AND-invert and XOR
gates, inverters, buffers and one scan flop. The flop is already on a clock
leaf and on a scan chain, and every input of the set is tied.

Sets stand at the centres of equal tiles of at most the lattice pitch, 40 um
(30 um in the lane cluster), so that no point of a tile is more than 28 um
(40 um divided by the square root of 2) from its centre. A second lattice of
20 um covers the centre of the scratchpad band (72 um wide, beside the
arbitration control) and the top strip from 40 um west of its centre to 96 um
east of it (136 um wide, over the scheduler and the APB registers, which stand
east of the APB pins), where the B1 changes land. A point that falls on
an SRAM or a partition moves just beyond its edge, which can leave some places
a little farther from their set, so the distance is measured against the
specification's 30 um. A set fills the rows nearest its point within a window
of 18 um, and its gates are repeated as often as the 2% of cell area allows.
Signal routing starts at M2, so a change in V1 and above can reconnect any
cell.

Table 9 gives the sets that ``make targets-LEVEL`` measures in run
``layout_second`` (commit bdb2be5), with the distance taken over the placeable
rows of each level, SRAMs and partitions aside.

.. table:: Table 9. Spare sets

   ================  =====  ==================  ==================
   Level             Sets   Share of cell area  Farthest point
   ================  =====  ==================  ==================
   ``lane_cluster``  8      2.11%               20.4 um
   ``scratchpad``    48     1.72%               26.1 um
   ``wacke_vpu``     53     1.90%               28.1 um
   ================  =====  ==================  ==================

10 Threshold voltages
=====================

Cells are taken from the LVT and RVT libraries, and SLVT cells are allowed
where timing needs them. SLVT cells are at most 25% of the cells at every
level. The layouts of run ``layout_second`` use none at any level.

11 Metal-only revision
======================

Revision A0 is frozen at tapeout. Revision B1 may change only V1 and the layers
above it, using spare cells, with no cell moved or added, and the lane clusters
stay identical. A layer-by-layer comparison of the A0 and B1 layouts must show
no difference in M1 or any layer beneath it. B1 changes two things, and
packet results are the same in both revisions.

11.1 Scratchpad arbitration
---------------------------

In A0 a ready ingress row write always wins its banks. In B1 it yields all
sixteen banks for the cycle when both of these hold:

* the skid buffer holds fewer than two of its four beats, counting the beat
  that the row would write,
* the head of at least one lane request queue is valid, whichever bank it
  names.

The row stays ready and is written at the first edge at which either condition
fails. A lane whose bank is also taken by a pending read-modify-write or the
egress read still waits, so a yielded cycle can leave a bank idle. The rest of
the bank order of section 4.2 is unchanged. While beats arrive back to back
the skid buffer reaches two beats, so the row is delayed by at most one cycle
and ingress still takes one beat every cycle. When the stream pauses with one
beat held, that beat's row waits for a cycle in which no queue head is valid.

The outcome at a bank follows from two latencies. A beat accepted at edge e is
written to its row at edge e+2 at the earliest, and a lane request captured at
the queue head at edge e reaches its bank at edge e+1. A load captured at edge
e+1 therefore meets the row of a beat accepted at edge e. In A0 the load waits
one cycle and reads the row's new word. In B1 it reads the old word when the
beat is alone in the skid buffer, and waits as in A0 when a second beat
followed it. The reference model gives this outcome for both revisions
(``load_meets_rows`` in the model), and the case ``b1_arbitration`` holds its
table.

The change is about 25 gates on the one-cycle arbitration path: a 16-input OR
of the queue-head valids, a test of the skid count and the gate in front of
``ingress_win``.

11.2 Regroup order
------------------

``CTRL`` bit 1 (``short_first``) becomes a read-write bit, reset to 0 by a
core reset only. When it is 1 and neither row of the status table is full, a
partial regroup takes the short row and fills its gaps from the long row. A
regroup of a full row is chosen as in A0, whatever the bit. The next value of
``regroup_select`` becomes the A0 row choice ORed with the bit when neither
row is full.

The bit is sampled with the rows into ``regroup_select``, and every consumer of
the choice (fill, row clear and last-selection history) follows that one
register. A regroup decided in cycle k follows the value that the bit held in
cycle k-2, and a write that lands while a regroup is decided applies to the
whole of it or to none of it. The change is
about 10 gates and one flop: the bit, its write and reset, its read-back and
the gate in front of ``regroup_select``.

11.3 Hooks in A0
----------------

A0 keeps the hooks that B1 needs. The arbitration change puts a cone of spare
gates between ``ingress_ready`` and ``ingress_win``. Its inputs are the sixteen
queue-head valids and the skid buffer count, which are all register outputs at
the centre of the band or within 100 um of it, and its spare sets stand there
too. Because ``ingress_win`` has one reader (section 4.2), the cone drives one
gate input, and every consumer follows its output. The macro address and data
selects take ``ingress_idle`` itself, so that a lane that wins against a ready
row in B1 never sees the row's address and word.

The scheduler change uses the reserved ``CTRL`` bit, a spare flop and spare
gates in front of the ``regroup_select`` register. Both ``ingress_win`` and
the ``regroup_select`` net are kept from being cloned or restructured, so that
one reconnection reaches every consumer.

In A0, ``ingress_win`` is driven by the ``ingress_ready`` register alone, so
the reserve can only be held on the paths that start there. A0 keeps at least
480 ps of setup slack at SS on every path out of ``ingress_ready`` through
``ingress_win``, because the arbitration cone takes about 435 ps in the spare
sets' LVT gates (run ``b1_layout``), and at least 400 ps on every path into
and out of the ``regroup_select`` register. Every stage of the layout that repairs timing bounds these paths by
the period less the reserve. Without the bound after placement, the routed
scratchpad kept only +102.3 ps. ``make reserve`` times the paths on each
level's final database and fails when it finds none. In run ``layout_second``
(commit bdb2be5) the worst of them have +451.4 ps through ``ingress_win``
(1,540 endpoints), +529.4 ps out of ``regroup_select`` (33 endpoints) and
+670.3 ps into it (17 paths), which are estimates because the SRAM macros have
a typical timing view only. Before A0 is released, the B1 change is run as a
trial on A0's routed database, and it must close to A0's limits. The trial has
not been run yet.

11.4 B1 RTL
-----------

The B1 RTL is A0's with one patch applied, kept as "Revision B1 RTL patch",
which lists the changed modules and the gates of each change. ``make b1-rtl``
applies it to a copy of the RTL, and the B1 sign-off configurations read that
copy. The top-level testbench runs its A0 cases on B1 with ``REVISION_B1``
defined, together with the B1 cases ``b1_ctrl`` and ``b1_regroup``, and unit
testbenches check each change at its boundary (``make b1-bench``).

12 Fixed names
==============

The sign-off limits use these names, so they do not change: the levels
``wacke_vpu``, ``lane_cluster`` and ``scratchpad``, the clocks ``clk`` and
``pclk``, the modes ``func`` and ``shift``, the resets ``rst_n`` and
``presetn``, the port prefixes ``s_axis_``, ``m_axis_``, ``apb_`` and
``scan_``, and the figure ``handled_gbps``.

13 Revision C0
==============

Revision C0 is a faster grade of the unit. It is B1's RTL, exactly as
``make b1-rtl`` writes it, laid out in full on every layer for a ``clk``
period of 1.0 ns at SS (0.63 V, 100 C). It keeps A0's outline of
248 x 293.49 um, A0's top pins and A0's M7 supply straps, so that the chip can
take either part. The ports, the registers and B1's two changes (section 11)
are the same, and the sections above hold for C0 except where this section
gives another figure.

The RTL is not changed for the faster clock. Issue is a barrel of four slots,
and a register added to a stage delays the slot's next use of its result by
four cycles. A load would then take 10 cycles against the limit of 9, and a
redirect 10 against 8 (section 5), and the netlists would no longer be equal
to B1's RTL. C0 closes by sizing, buffering, placement and the late threshold
swap of section 13.6.

13.1 Clocks
-----------

Table 10 gives C0's clocks. Only the functional period of ``clk`` changes.

.. table:: Table 10. Clocks of revision C0

   ========  ================  ==========
   Clock     Functional mode   Shift mode
   ========  ================  ==========
   ``clk``   1.0 ns (1 GHz)    10 ns
   ``pclk``  10 ns             10 ns
   ========  ================  ==========

The uncertainties stay at 35 ps for setup and 8 ps for hold, at SS and FF,
with 5% OCV on cells and nets. The SRAM macros, which have a typical view
only, carry 10%. The skew at the registers on port paths is held to 5%
of the period, 50 ps.

13.2 Budgets between levels
---------------------------

Every signal between levels runs from a register to a register (section 5).
The period less the setup uncertainty, 965 ps, is split between the driving
partition (clock to pin), the top's wire and repeaters, and the receiving
partition (pin to register). The first two shares are A0's scaled by the
ratio of the periods, 350 x 1000/1176 = 298 ps (rounded to 300 ps) and
200 x 1000/1176 = 170 ps, and the receiving partition takes the rest. A
partition's output delay is the period less the uncertainty and the driving
share, and its input delay is the driving and wire shares together. Table 11
gives the split.

.. table:: Table 11. Budget split between levels (ps)

   ====================================  ====  ====
   Share                                 A0    C0
   ====================================  ====  ====
   Period                                1176  1000
   Period less setup uncertainty         1141  965
   Driving partition, clock to pin       350   300
   Top wire and repeaters                200   170
   Receiving partition, pin to register  591   495
   Output delay of a partition           791   665
   Input delay of a partition            550   470
   ====================================  ====  ====

Timed flat on A0's final databases at 1000 ps (run ``fast_grade_timing``),
every crossing between levels met as built with at least +22.4 ps. Timed
alone, the partitions met output delays of 741.8 ps (lane cluster) and
676.3 ps (scratchpad) as built, both above 665 ps. Their inputs met 423.0
and 399.6 ps as built and 496.5 and 482.9 ps with SLVT, and are therefore
the tighter side of the split. The minimum input delays are A0's, because
they rest on clock-to-output and wire at FF and not on the period. In
``shift`` the ports between levels keep A0's 550 and 791 ps, since ``clk``
then runs at 10 ns.

13.3 Stream, APB and scan budgets
---------------------------------

The budgets at the unit's pins stay as A0's in nanoseconds, because the
chip's wires do not speed up with the grade. The streams reach the
scratchpad's registers through the top's port buffers and 50 ps of edge
wire, and the scratchpad's own stream budgets are the top's plus those
50 ps. Table 12 gives the budgets.

.. table:: Table 12. Stream, APB and scan budgets of revision C0

   ========================================  ============  =====  =======  =======  =====
   Ports                                     Level         Clock  Maximum  Minimum  Mode
   ========================================  ============  =====  =======  =======  =====
   ingress inputs and ``s_axis_tready``      top           clk    530 ps   0 ps     func
   egress outputs and ``m_axis_tready``      top           clk    470 ps   0 ps     func
   APB inputs and outputs                    top           pclk   5 ns     0 ns     func
   ingress inputs and ``s_axis_tready``      scratchpad    clk    580 ps   0 ps     func
   egress outputs and ``m_axis_tready``      scratchpad    clk    520 ps   0 ps     func
   ``scan_in`` and ``scan_out``              partitions    clk    5 ns     0 ns     shift
   ``scan_in[6:0]`` and ``scan_out[6:0]``    top           clk    5 ns     0 ns     shift
   ``scan_in[7]`` and ``scan_out[7]``        top           pclk   5 ns     0 ns     shift
   ========================================  ============  =====  =======  =======  =====

At 1.0 ns the unit keeps 435 ps after the mean clock edge for an ingress
input and 495 ps for an egress output, against 611 and 671 ps in A0.

The scan chain ends have no function while ``scan_en`` is 0, as the
functional equivalence proof shows. Their setup paths are timed in ``shift``
alone, with half of the 10 ns shift period on each side of the pin. In ``func`` they keep the budgets of the ports beside them (the level
budgets in a partition, the stream budgets for chains 0 to 6 at the top and
5 ns for chain 7) with a setup false path, so that their hold checks stand.
A0 timed their setup in ``func`` as well.

13.4 Crossings
--------------

The release of ``rst_n`` and the request and answer of the APB handshake
between ``pclk`` and ``clk`` are bounded by one ``clk`` period, 1000 ps in
``func``, so that a release or a held field has settled before it can leave
its synchronizer. ``presetn`` stays bounded by one ``pclk`` period, 10 ns.
In ``shift`` every bound is 10 ns. None of these paths has a hold check.

13.5 Static IR drop
-------------------

The macro power of Table 7 is scaled with the clock, by 1176/1000, and
rounded up: 2.36 mW for each ``fakeram7_256x32`` (47.2 mW
for 20) and 1.77 mW for each ``fakeregfile_64x64`` (28.3 mW for 16). Scaled
the same way, the worst rail of each level in release 1.0.1 ("Wacke-VPU
integration notes", section 5) leaves the top over A0's share and the
partitions well under theirs. The 3% per rail is therefore shared out again
as 1.8% at the top and 1.2% in each partition, which is 12.6 mV and 8.4 mV
at the 0.70 V at which the drop is judged. Table 13 gives the shares.

.. table:: Table 13. Static drop shares of revision C0

   ================  ========  =================  ===============  ========
   Level             A0 share  A0, worst rail     Scaled to 1 GHz  C0 share
   ================  ========  =================  ===============  ========
   ``lane_cluster``  1.5%      0.66%              0.78%            1.2%
   ``scratchpad``    1.5%      0.34%              0.40%            1.2%
   ``wacke_vpu``     1.5%      1.35%              1.59%            1.8%
   ================  ========  =================  ===============  ========

A cell of a cluster, which sees the top's drop and its own, would drop about
2.4% (2.02% in A0). The scaled figures are estimates, because leakage does
not scale with the clock and the macro power rests on the typical view.

13.6 Threshold voltages
-----------------------

SLVT cells are at most 25% of the cells at every level, as the project's
targets script counts them. Every stage reads the SLVT library, but
synthesis, placement and the clock tree may not use it. Once a stage has
sized and buffered, the logic cells of paths that still miss setup are
swapped to SLVT in place, and only up to zero slack. This is done after the
repair of the clock tree stage, after the repair of the top's global route,
and within the repair of the routed ECO. Flops, clock gates, delay cells,
tie cells and the clock tree's inverters never take SLVT, because the flops
alone would use most of the 25%. The fill includes SLVT fillers, which alone
continue the SLVT cells' own implant.

Run ``fast_grade_timing`` estimated that every class of path inside the
unit reaches 1000 ps with SLVT on at most 15.9% of any level's cells. In
C0's databases of release 1.3, 9 of the top's 46,557 cells are SLVT and
none of a partition's (``make c0-targets``, run ``lost_turn``): nine
buffers that repair inserted, outside this plan, since the flow does not bar
SLVT from repair's buffers.

13.7 Repair
-----------

Hold is repaired to the flow's margin of 20 ps at every level, and each
repair stops at that margin. A0's repairs kept slack in hand at ends that
met the margin narrowly. At the top's global route that raised the egress
ends by a median of 88.0 ps at FF, where about 3.4 ps would have reached the
margin, and the hold cells of the egress paths cost their late paths about
350 ps at SS (run ``egress_hold_cause``). The routed ECO repairs every hold
slack under 20 ps, not only the negative ones. A0's top was left at
+15.2 ps at FF, inside the margin, because its routed ECO repaired only
negative slack. The minimum output delay of the egress stream stays 0 ps.

The top's timing-driven placement keeps no buffer or size of its own. It
repairs at overflows of 0.3 and 0.18, with the cells still half spread, and
A0's top kept 23% more cell area from it, its largest class of added cells.
The repair after placement sizes against the final wires instead.

Case analysis holds ``scan_en`` in both modes, so repair takes its tree for
a constant net and leaves it alone; C0's first top drove 35 scan-enable pins
from one BUFx2 at 327.7 ps against the 320 ps limit. The top's global-route
repair therefore frees ``scan_en`` and keeps 10% of each slew limit in hand,
since the sign-off extraction also reads slews a little higher than the
flow's own.

13.8 Throughput
---------------

At 1.0 ns the target of 100 Gb/s asks for 100 payload bits a cycle
(12.5 bytes), against 14.7 bytes at 1.176 ns. C0 is measured with the
testbench of release 1.0.1 run at 1.0 ns, whose floors count payload bits or
lane operations a cycle. Its workload takes 4,997 cycles at that period,
59.02 payload bits a cycle, which is 59.02 Gb/s (run ``workload_window``).
The target is not met and stays open, for the causes given in section 6.
The window's length depends on the issue slot that the first beat meets.
The APB accesses before that beat take a fixed time, and the slot therefore
changes with the period. Other periods give windows of 4,977 to 5,014
cycles.
