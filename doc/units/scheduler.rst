.. ============================================================================
.. scheduler.rst : core control and scheduler datasheet
.. ============================================================================

==============================
Core control and scheduler
==============================

1 Design
========

``vpu_core`` is the control of the lanes. It holds the four instruction
buffers and their decoders, the issue crossbar and issue register, the
scheduler with its slot state, the thread contexts, the status table of the
suspension scheme and the packet table. It sits in the top level, not in a
partition, and the top level connects it to the clusters, the scratchpad and
the APB block.

Issue is a barrel of four slots. Each slot holds one vector iteration, either a
packet's iteration or one regrouped from suspended contexts, and slot s issues
at every lane issue edge t with t mod 4 equal to s. The scheduler decides each
turn of a slot four cycles before it issues. It reads the buffers that the
slot's fragments follow, the decoders turn the words into decoded operations,
and the issue stage gives every pair the operation of its own buffer. Branch
outcomes come back from the lanes and are acted on at the slot's turn after
next.

Divergence is handled with the scheme of "Iteration interleaving-based SIMD
lane partition" (sections "IISLP Architecture", "Hardware Components",
"Barrier Suspension Point" and "Instruction Set Architecture"). The unit of
suspension and regrouping is a lane pair, because the two lanes of a pair share
every register-file row. The instruction shuffle unit of the paper is the issue
crossbar here, and its reload control is the context selection of section 6.4.

1.1 Modules
-----------

The unit consists of the modules in Table 1, one per file under
``rtl/core/``.

.. table:: Table 1. Modules

   ======================  ==============================================================
   Module                  Contents
   ======================  ==============================================================
   ``vpu_core``            capture registers, slot counter, fault pulses, status, checks
   ``vpu_fetch``           buffer address registers, four ``vpu_sram_256x32``, APB
                           access, decoded operation registers
   ``vpu_decoder``         one decoder (RV32E, Zbb, custom-0), four instances
   ``vpu_issue``           issue crossbar, bubbles, late hold, issue register, turn
                           records
   ``vpu_scheduler``       slot ring, fragment and outcome rules, launch, pass,
                           dispatch and regroup composition, fetch requests
   ``vpu_contexts``        32 contexts: state, pending entry, tag, store count
   ``vpu_status_table``    long and short rows, binding, refill, ``regroup_select``
   ``vpu_packet_table``    eight accepted packets, dispatch, in-order release
   ======================  ==============================================================

2 Ports
=======

Every input from the clusters, the scratchpad and the APB block is captured in
a register of this unit before use, and every output leaves a register. The
ports are listed in Table 2. ``OPW`` is 77, and the layout of a decoded
operation is the one of "Wacke-VPU interface".

.. table:: Table 2. Ports

   ====================  =====  ==========  ============================================================
   Port                  Dir    Width       Meaning
   ====================  =====  ==========  ============================================================
   ``clk``               in     1           core clock
   ``rst_n``             in     1           synchronized reset, registered once here, synchronous
   ``scan_en``           in     1           unused in RTL (no clock gate in this unit)
   ``issue_op``          out    8 x OPW     issue register, pair p in bits p*OPW and up
   ``ctl_valid``         in     16          lane l executed a control operation
   ``ctl_taken``         in     16          its condition held
   ``ctl_target``        in     16 x 10     jalr word target of lane l
   ``ctl_slot``          in     16 x 2      slot of that operation (checked only)
   ``st_issued``         in     16          lane l sent a store request
   ``hold_busy``         in     16          cluster c, slot s at bit 4c+s: a late load word is held
   ``late_slot``         in     4           a queued request of slot s missed its first cycle
   ``st_done``           in     16          a store of lane l has written its bank
   ``st_done_regset``    in     16 x 2      register set of that store
   ``pkt_new``           in     1           a packet was accepted
   ``pkt_info``          in     32          {base row, ``tuser``} of that packet
   ``pkt_drop``          in     1           unused in this unit
   ``pkt_sent``          in     1           a packet's last beat left egress
   ``pkt_release``       out    1           pulse: the oldest unreleased packet may leave
   ``dispatch_enable``   in     1           ``CTRL`` bit 0
   ``ibuf_req``          in     1           buffer access request, held until ``ibuf_ack``
   ``ibuf_write``        in     1           the access is a write
   ``ibuf_addr``         in     10          {buffer, word}
   ``ibuf_wdata``        in     32          write data
   ``ibuf_ack``          out    1           one-cycle pulse: the access is done
   ``ibuf_rdata``        out    32          read data, valid with ``ibuf_ack``
   ``thread_faults``     out    5           thread faults of one decision
   ``resident``          out    4           accepted packets not yet sent
   ``idle``              out    1           no resident packet
   ====================  =====  ==========  ============================================================

A new buffer access is taken only after ``ibuf_req`` has been seen low
following the previous ``ibuf_ack``.

3 Pipeline
==========

3.1 Stages
----------

The stages of one turn are given in Table 3, with t the edge at which the lane
issue register loads the turn. The decision for the turn takes the two cycles
that end at t-4 and t-3 (section 3.2).

.. table:: Table 3. Stages of a turn

   ======  =================================================================
   Edge    Register
   ======  =================================================================
   t-4     buffer address registers, dispatch and regroup (decision, first cycle)
   t-3     instruction buffer macro read, slot state and context commands
           (decision, second cycle)
   t-2     decoded operation register
   t-1     issue register (crossbar, bubbles and immediates in between)
   t       lane issue register
   t+2     lane outcome and store-issued registers at the cluster edge
   t+3     capture registers of this unit
   t+4     buffer address of the decision for turn t+8, which uses the outcome
   ======  =================================================================

A branch issued at t therefore redirects the slot's turn at t+8, six cycles
after the lane outcome at t+2, against the specification's limit of eight. The
turn at t+4 was decided at t and carries the fall-through operation.

3.2 Decision in two cycles
--------------------------

Only the buffer address registers must hold the result of a decision at t-4.
In the first cycle the captured outcome therefore meets a short cone, which
forms the buffer enables and words, the dispatch and the regroup. Everything
that does not depend on the outcome is worked out one cycle earlier, from the
slot's state at ring stage 1 and record stage 3, and registered: the followed
buffers, the redirecting fragments, the suspending pairs, the lanes that count
for a taken branch, the reference lane of each fragment for ``jalr``, launch
and pass with their words, and whether a packet can be dispatched. A ``jalr``
fragment is taken exactly when its reference lane is, because every running
lane reports the ``jalr`` it executed.

In the second cycle the slot state, the context commands, the binding request
and the expected redirect are completed from registered copies of the first
cycle's results and of the captured outcome, including the comparison of the
``jalr`` targets. The new slot state enters ring stage 2, which the issue
stage reads one cycle later, so no turn sees it late. Dispatch and regroup are
decided in the first cycle, because the next slot's decision, one cycle later,
must see the packet, the contexts and the row cells they take.

The issue stage works the same way. The buffer each pair follows (one-hot),
the fields of the pair's packet for ``vpu.info`` and, per buffer, the
destinations of the loads of the slot's previous turn are registered from ring
stage 2 and record stage 2, so that only a select by buffer remains in front of
the issue register.

3.3 Slot numbering and records
------------------------------

A free-running two-bit counter numbers the slots, and the slot field of every
issued operation carries that number. The slot states rotate through a ring of
four registers, one stage a cycle. Stage 0 is the slot being decided, stage 3
holds it unchanged for the second cycle of its decision, its new state enters
at stage 2, and stage 1 is the slot at the issue stage. No stage needs a
select by slot number.

The issue stage writes a record of every turn into a five-stage delay line. At
a decision, stage 0 describes the slot's previous turn (called *now* below)
and stage 4 the turn before it (called *old*), whose outcome arrives in the
same cycle. The record holds, per buffer, whether the word was consumed,
whether it was a control operation and of which kind, its target and its two
classes. Per pair it holds the register set and whether the pair issued a
load, with its destination. A buffer that no running pair of the slot follows
is recorded as not consumed, although its word is still read once after the
last pair leaves it.

3.4 Reset
---------

``rst_n`` is registered once in this unit and used as a synchronous reset.
While it is asserted, and for one cycle after it is released at the port, every
slot and context is free, the packet and status tables are empty and unbound,
``issue_op`` carries no valid operation, and ``pkt_release``, ``ibuf_ack`` and
``thread_faults`` are 0. No buffer access is taken in that time. A request held
across the reset is served after it. The instruction buffers keep their
contents.

4 Slots and fragments
=====================

4.1 State
---------

The state of each slot and of each context is listed in Table 4.

.. table:: Table 4. Scheduler state

   ===================  ==========================================================================
   Scope                Fields
   ===================  ==========================================================================
   slot, per pair       present, running lane mask, buffer, register set, waiting lane mask,
                        waiting buffer, waiting word (or the PC of a queued jump and its
                        one-past flag)
   slot                 waiting words mixed (pairs of two packets wait at two words of one
                        buffer)
   slot, per buffer     word PC
   context (32)         state (free, active, suspended, parked), packet, stopped lanes, store
                        count, pending entry (valid, PC, mask, one-past flag), jump queued,
                        tag (class, timestamp, resume PC, resume mask), late-word flag and its
                        slot
   status table         long and short rows (per pair: valid, register set), last selection,
                        one bound word per buffer
   packet table (8)     valid, dispatched, {base row, ``tuser``}, stopped lanes
   ===================  ==========================================================================

A pair is *running* when its running mask is not zero. The running pairs of a
slot that follow one buffer form a *fragment* and share the slot's word PC for
that buffer. The word PC of a buffer is the word its fragment read at the
slot's previous turn, and *seq* below is that word plus one if the word was
consumed at that turn. Word addresses wrap within a buffer, so a path never
runs from the last word of a buffer into the next buffer.

4.2 A running turn
------------------

When some pair of the slot runs, the decision applies the rules below to each
fragment, from registered state only. A fragment whose old turn was not a
control operation continues at seq, unless its now turn faulted (section
7.5). A fragment whose old turn was a control operation (a *redirect*)
resolves that operation with the captured lane outcomes:

* ``vpu.stop``: its running lanes stop.
* ``vpu.sync``: its running lanes wait at seq of their buffer (section 4.4).
* ``vpu.sus`` with its target in another buffer: section 6.1.
* a branch, ``jal``, ``jalr``, or a ``vpu.sus`` with its target in its own
  buffer: section 4.3.

Taken lanes are those with ``ctl_valid`` and ``ctl_taken`` set, and not-taken
lanes are the other running lanes of the fragment. The target is the
operation's word target. For ``jalr`` it is the ``ctl_target`` of the lowest
running lane of the fragment, and every lane with a different target stops with
a fault.

4.3 Branch rules
----------------

Let b be the fragment's buffer and q the buffer of its target. A buffer q is
*free* when no pair of the slot ran on it before this decision. A fragment
*wins* a free q when no fragment on a lower buffer wants the same q in this
decision. A fragment *joins* q when a fragment that is not resolving an
operation and whose now turn was no control operation follows q and its seq
equals the target. The outcome follows Table 5, where the case is chosen for
the fragment as a whole.

.. table:: Table 5. Branch outcome of a fragment

   ===========================  =========================================  ====================================
   Case                         Taken lanes                                Not-taken lanes
   ===========================  =========================================  ====================================
   no lane taken                (none)                                     continue at seq of b
   q equal to b                 continue at the target                     go to the pending entry (b, seq)
   q won, or joined             move to q at the target                    continue at seq of b
   otherwise                    go to the pending entry (target)           continue at seq of b
   ===========================  =========================================  ====================================

In the third case a pair with lanes on both sides runs its taken lane on q and
puts its other lane in its pending entry at seq of b.

4.4 Pending entries, sync and launch
------------------------------------

There is one pending entry per context. A lane set that needs an entry at the
PC that the context's entry already holds joins the entry's mask. A transfer
that takes every lane of its fragment and must park while the entry is held
is queued behind the entry. The pair has no waiting lane then, so its waiting
buffer and word keep the jump's PC. When the entry is launched, that PC becomes
the entry, with the pair's lanes outside the launched mask.

Not-taken lanes go to their entry at seq of b, which is the branch's next word
when the slot's fall-through turn did not consume it (an APB access may take
that turn, section 8) and the word after it when it did. The entry keeps a
one-past flag, set when its PC is the word after the next word. When the two
lanes of a pair leave one branch at different iterations and only one of the
two turns consumed the next word, the later lane needs the other of the two
words: it is queued behind the entry as a transfer is, its flag kept beside
the queued PC, and each lane executes the next word once. The test takes the
entry's flag and this turn's to differ, and the entry's PC to be seq plus one
(its flag set) or minus one (this turn's set), in the fragment's buffer. Any other lane set that needs an entry at another PC stops
with a fault, and the entry is kept.

A ``vpu.sync`` turns the fragment's running lanes into waiting lanes of their
pair, at the word after the instruction in their buffer, and the pair keeps
that word. Lanes that reach a ``vpu.sync`` in a buffer where a waiting pair of
their own packet waits at another word, or whose pair already waits in another
buffer, stop with a fault. Paths of a packet that diverge before a sync must
therefore end at the same sync instruction, or at a stop. When a waiting pair
of another packet waits at another word of the buffer, the slot is marked
mixed.

When no pair of a slot runs at its decision, one of the following applies, in
this order:

1. Launch. If a present pair holds a pending entry, the entries whose PC
   equals that of the lowest-numbered such pair are launched together. Their
   lanes run from that PC under the entry masks, and the entries are cleared.
2. Pass. If no present pair holds a pending entry, some lanes wait, the slot
   is not mixed, every present context has a zero store count and no other
   context of the slot's packets is in use, the waiting lanes run again, each
   buffer at its pairs' waiting word, and the waiting words are cleared.
3. Park. If no present pair holds a pending entry, some lanes wait, and a
   context of one of the slot's packets is in use outside the slot or the slot
   is mixed, every waiting pair is parked at the barrier (section 4.5). The
   slot is free from its next decision.
4. Nothing, if lanes wait and some store is outstanding. The slot is decided
   again at its next turn.
5. Free. If nothing runs, waits or is pending, the slot is free, and a
   dispatch or regroup may take it in the same decision (section 6.4 and 7.1).

A pair stays present in its slot while it has a running or waiting lane or a
pending entry. Pending entries and stopped lanes are written two cycles after
the decision, which only the same slot's next decision reads. Launch, pass and
every other slot-level step take effect at the decision after the one that
stopped the last running fragment, so each costs one turn of that slot. The
pass test reads the store counts one cycle before the decision, so a store
that completes in that cycle lets the slot pass at its next turn.

4.5 Packet barrier
------------------

A ``vpu.sync`` is a barrier for every thread of the packet, because threads
pass data to each other through the scratchpad across it. An iteration that
was dispatched holds all of its packet's contexts, so it passes in place.
After a regroup the pairs of one packet can be spread over several slots and
the status table, and a slot that waited for them could hold the only free
slot that they need. The waiting pairs of such a slot are therefore parked:
each context leaves the slot in the parked state, with the word after the
``vpu.sync`` as its resume PC and its waiting lanes as its resume mask.

A packet passes the barrier when every context that it still uses is parked
and has no outstanding store. The test is registered, and one cycle later the
parked contexts of the packet become suspended contexts of the long class,
stamped with the current timestamp. The status table and the regroup of
section 6 then gather them like any other suspended context. A packet whose
eight pairs all reached the barrier fills the long row by itself and is
regrouped at once. Pairs that wait at different ``vpu.sync`` words resume
under different bindings of the table.

The test for the pass in place reads the contexts one cycle before the
decision. A context of the slot's packets can only stop being in use in that
cycle, never start, so a stale answer parks a slot that could have passed and
never the reverse.

4.6 Stop
--------

``vpu.stop`` ends the running lanes of the fragment. Their bits are set in the
context's stopped mask and in the packet's stopped lanes. A faulting lane is
stopped in the same way (section 7.5).

5 Issue stage
=============

5.1 Crossbar
------------

Each pair takes the decoded operation of the buffer it follows and adds its
lane mask, register set, slot number and fall-through flag. An operation is
valid for a pair when the pair runs and its buffer's word is issued. For
``vpu.info`` with sel 1, 2 or 3 the immediate is replaced from the pair's
context's packet: the base byte address (base row times 64), the length in
bytes, or the handler entry (``tuser`` bits 9:0). Unused register fields of a
decoded operation are x0.

5.2 Bubbles
-----------

A buffer's word is not issued, and is read again at the slot's next turn, in
the cases of Table 6. Such a turn is a bubble for every pair of the fragment.

.. table:: Table 6. Bubbles

   ================  =======================================================================================
   Cause             Rule
   ================  =======================================================================================
   fall-through      the turn after a branch, ``jal`` or ``jalr`` carries the next word with the
                     fall-through flag, and it is a bubble if that word is a control operation, a load,
                     a store or illegal
   quiet turn        the turn after ``vpu.sus``, ``vpu.sync`` or ``vpu.stop`` reads nothing for that
                     fragment, so those paths resume exactly at the word after the instruction
   load use          a pair of the fragment issued a load at the slot's previous turn, and the word writes
                     a register or reads that load's destination
   late hold         ``late_slot`` of the slot or any ``hold_busy`` bit of the slot was set at this issue
                     decision or at the slot's previous one (the whole turn)
   displacement      the buffer read was given to an APB access (section 8)
   ================  =======================================================================================

The lanes squash a fall-through operation in each lane whose last control
operation in the slot was taken. The late hold is applied at the issue stage
so that a slot has at most two memory operations per lane outstanding when it
is held, and it ends when two successive issue decisions of the slot see no
late operation and no held word.

A pair can leave its slot while the slot is held, by a suspension, by a park
at a barrier or by a stop, and a load word of the pair can then still be on
its way. Such a context takes a late-word flag and the slot's number, in the
same edge as the command. A slot counts as held when its ``late_slot`` bit or
one of its ``hold_busy`` bits is set, or was set at its previous issue
decision. A flagged context enters no status-table row and is not freed, and
the flag is cleared at the first issue decision of that slot that is not a
late hold. The word carries the old slot in its tag, so the old slot's hold
lasts until the word is written, and the register set never runs in another
slot or for another packet before that.

6 Suspension and regroup
========================

6.1 Suspension
--------------

A ``vpu.sus`` whose target lies in another buffer suspends each running pair
of the fragment that has no waiting lane. The pair leaves its slot and its
context records the tag of Table 7, one cycle after the decision. A pair that
has waiting lanes treats the instruction as a plain branch, because its
waiting lanes belong to the slot's barrier. Not-taken lanes resume at the word
after the instruction, because the turn after a ``vpu.sus`` reads nothing.

.. table:: Table 7. Tag written at suspension

   ==========================  ==================  ===================  =====================================
   Pair lanes                  Resume PC           Resume mask          Class
   ==========================  ==================  ===================  =====================================
   all taken                   target              taken lanes          taken class, or long if it holds an
                                                                        entry
   all not taken               word after          not-taken lanes      not-taken class, or long if it holds
                                                                        an entry
   split                       target              taken lane           long, and the other lane goes to
                                                                        the pending entry at the word after
   ==========================  ==================  ===================  =====================================

The timestamp is a six-bit count of decisions that suspended a pair. Ages are
compared modulo 64, so the oldest-first order holds while the suspended
contexts span fewer than 32 such decisions.

6.2 Status table and binding
----------------------------

The table holds a long row and a short row with one cell per pair. A cell
names a suspended context of that pair by its register set, and a row's flag is
set when all eight cells are valid. The table is bound to one suspension
instruction through one bound word per buffer. A context can enter a row only
if its resume PC equals the bound word of its buffer, so a regrouped
iteration never needs two PCs in one buffer.

* A suspension decision binds, two cycles later and if the table is then
  unbound, the target and the word after the instruction of the lowest buffer
  that suspended pairs.
* Otherwise an unbound table with suspended contexts binds the resume PC of the
  oldest suspended context (one word only). That search runs through four
  register stages, which is safe because no suspended context can leave while
  the table is unbound.
* The binding is released when both rows are empty and no suspended context
  matched it in the cycle before, and it is never changed while bound.

6.3 Refill
----------

In every cycle each empty cell takes, among the suspended contexts of its pair
that are in no row, carry no late-word flag, match the binding and have the
row's class, the oldest one, the lower register set on equal timestamps. The
match is computed one cycle before the refill, and no refill happens in the
cycle after the table was bound or while the binding is released. Suspended
contexts that cannot enter a row wait.

6.4 Regroup
-----------

A free slot at its decision takes, in this order of priority:

1. A regroup, if either row is full.
2. A dispatch (section 7.1).
3. A partial regroup, if the table is not empty, the other three slots are
   free and no packet can be dispatched. A slot that dispatched or regrouped
   in the cycle before counts as occupied.

The row choice is the register ``regroup_select`` (1 for the short row). Each
cycle it selects, from the rows, the row other than the last selection when
both rows are full, the full row when one is, and the long row when neither
is. A copy of both rows is taken at the same edge. The selected row is the
primary row. At the next edge the fill registers take, for each pair, the
primary row's cell if it is valid, otherwise the other row's cell, otherwise
nothing, together with the cells to clear, the selection and the row flags.
A regroup clears those cells, and the last selection takes the registered
selection. These three consumers (fill, row clear and last selection) take the
one register output, which is kept from cloning and restructuring, and no path
through it reaches the decision logic.

A decision therefore sees the rows as they were two edges before it, and a
row that fills is regrouped two cycles later than the rows alone would allow.
After a regroup the view is withheld for two cycles, until it shows the
cleared cells. Cells filled in those cycles stay in their rows for a later
regroup.

The fill from the other row needs no test of its resume buffers. Every valid
cell resumes at the bound word of its buffer, so two pairs in one buffer
always resume at the same word. The pairs take their resume masks, their
buffers follow their resume PCs, each bound buffer's word PC is its bound
word, and the contexts become active. A pending entry stays with its context
and is launched at the new slot's first point with no running pair.

``CTRL`` bit 1 is unused in this revision. The later short-first order for
partly full regroups is one gate in front of the register:
``regroup_select <= row_choice | (neither_full & short_first)``, where
``row_choice`` and ``neither_full`` are existing nets and ``short_first`` is
the new control bit. The paths into the register and out of it keep the
specification's reserve of 400 ps (section 11).

7 Dispatch, contexts and release
================================

7.1 Dispatch
------------

The oldest accepted packet that is not yet dispatched enters a free slot when
``dispatch_enable`` is set and every pair has a free context. These conditions
and the entry are registered one cycle before the decision, and a dispatch
clears them, so a packet, a freed context or a change of ``dispatch_enable``
takes effect one cycle after it appears. Each pair takes its lowest free
register set, runs with mask 11 on the entry's buffer, and the slot's word PC
of that buffer is the entry's word.

7.2 Store counts
----------------

Each context counts its outstanding stores in five bits. ``st_issued`` of lane
l adds one to the context of pair l/2 with the register set that the slot
issued to that pair four cycles before the capture, taken from the turn
record. ``st_done`` of lane l subtracts one from the context of pair l/2 with
``st_done_regset``.

7.3 Contexts
------------

An active context becomes free when both its lanes have stopped, it holds no
pending entry, its store count is zero and it carries no late-word flag. A
suspended context becomes active when a regroup takes it, and a parked context
becomes suspended when its packet passes the barrier (section 4.5).

7.4 Packets and release
-----------------------

The packet table keeps up to eight packets in acceptance order. The oldest one
is released with a ``pkt_release`` pulse when it was dispatched, its sixteen
lanes have stopped and none of its contexts is still in use. That test is
registered, so a release is at least one cycle after the last context is
freed, and never in the cycle right after another release. ``resident`` counts
``pkt_new`` less ``pkt_sent``, and ``idle`` is set while it is zero.

7.5 Faults
----------

A thread stops with a fault when its fragment issues an illegal word that is
not a fall-through, when its ``jalr`` target differs from the fragment's,
when it needs a second pending entry, or when it meets the sync conflict of
section 4.4. A faulting lane counts as stopped. The faults of a decision are
counted together: ``thread_faults`` carries their number, one cycle after the
decision.

8 Instruction buffer access
===========================

An APB access takes the first read cycle of its buffer that is not a redirect
read. At a decision, the buffer may be given to the access unless the slot
resolves a control operation whose fragment or target lies in that buffer, the
operation is a ``jalr``, or the decision launches, passes, dispatches or
regroups. If the slot also reads that buffer at this decision, it loses the
turn for that fragment (a displacement bubble). The access is granted at a
decision edge, the macro performs it at the next edge, and ``ibuf_ack`` and
``ibuf_rdata`` are registered at the edge after that. With the capture
register of ``ibuf_req``, an access to an idle buffer takes four cycles from
the request to the acknowledge. Redirect reads are never displaced.

9 Decoder
=========

Each decoder maps RV32E with Zbb and the custom-0 instructions of "Wacke-VPU
interface" to the decoded operation layout. An encoding is illegal if its
opcode, funct3 or funct7 is not one of these instructions, if it names a
register from x16 up in a field that the instruction uses, or if it is a
shift with bit 25 set. M, ``ecall``, ``ebreak`` and CSR instructions are
illegal. The other fields of an illegal word are left as decoded, because the
word is never issued. ``vpu.info`` with immediate 0 decodes to the lane-index
operation, with immediate 1, 2 or 3 to a pass of the substituted value, and
with any other immediate to a pass of 0. ``fence`` and ``fence.i`` decode to no operation. A ``vpu.sus``
condition code cc maps to the branch funct3 codes 000, 001, 100 and 101. The
target of a branch or ``jal`` is the word PC plus immediate bits 11:2, modulo
1,024 words.

10 Checks
=========

The RTL carries the assertions of Table 8. They are immediate assertions in
clocked blocks, and those that need history registers stand outside
synthesis.

.. table:: Table 8. Assertions

   ================================  ============================================================================
   Module                            Check
   ================================  ============================================================================
   ``vpu_scheduler``                 every regrouped pair resumes at the one word its buffer is read at, and
                                     launched entries agree on their word (one PC per buffer and slot)
   ``vpu_core``                      a taken redirect of a continuing pair is in the issue register with its
                                     target four edges after the capture (at most eight cycles after the
                                     branch issued), unless the turn is held late or the word is illegal; a
                                     pair that joins a fragment in its load-use bubble is there at the slot's
                                     next turn, or at the turn after when an APB access takes that turn's read
   ``vpu_core``                      the turn after a load writes no register and reads no load destination
   ``vpu_core``                      outcomes carry the slot being decided
   ``vpu_fetch``                     no redirect read is displaced by an APB access
   ``vpu_contexts``                  no store count overflows or goes below zero
   ``vpu_contexts``                  no regroup takes a context with a late-word flag
   ``vpu_contexts``                  a context is parked only while active and without a pending entry
   ``vpu_packet_table``              no accepted packet finds the table full
   ``vpu_packet_table``              the oldest packet is released within three cycles once its lanes have
                                     stopped and none of its contexts is in use
   ``vpu_status_table``              every row cell names a suspended context
   ================================  ============================================================================

11 Implementation figures
=========================

The unit was synthesized alone with the SS libraries (LVT and RVT) and the
buffer macro's Liberty, at the 1.176 ns clock with 35 ps uncertainty, 100 ps
port delays and the register flop of four drive strengths excluded. The macro's
Liberty is an abstract, typical-only model, so every figure here is an
estimate. Table 9 gives the result of the medium and the high effort.

.. table:: Table 9. Synthesis of ``vpu_core`` alone

   ==========================================  ================  ================
   Figure                                      Medium effort     High effort
   ==========================================  ================  ================
   cells                                       27,336            26,068
   registers                                   6,228             6,228
   area                                        5,330 um2         5,226 um2
   setup slack, layout estimate                +3 ps             0 ps
   setup slack, ideal wires, before repair     +21 ps            -12 ps
   ==========================================  ================  ================

The registers are shared out as in Table 10. The two-cycle decision, the
registers worked out a cycle ahead and the copy of the status rows account for
the growth over the single-cycle decision, which had 5,157 registers and
25,830 cells at medium effort.

.. table:: Table 10. Registers by module (medium effort)

   ======================  ===========
   Module                  Registers
   ======================  ===========
   ``vpu_scheduler``       1,297
   ``vpu_contexts``        1,560
   ``vpu_issue``           1,520
   ``vpu_status_table``    570
   ``vpu_packet_table``    430
   ``vpu_fetch``           467
   ``vpu_core``            384
   ======================  ===========

In the top's placement (partitions as abstracts and slow timing views, wires
by placement estimate, no clock tree) the paths of this unit end at the buffer
address registers, the issue register and the registers of the decision's
second cycle. The placement moves by up to 500 ps with the partition views it
is given, so the top was placed on four combinations of two sets of cluster
and scratchpad views. Table 11 gives the worst setup slack of the unit's own
paths and of the paths into and out of ``regroup_select``. Columns A and B
take both views from one set, C and D mix the sets. No path of the unit failed
in any of them.

.. table:: Table 11. Placed setup slack at SS

   ======================================  ========  ========  ========  ========
   Paths                                   A         B         C         D
   ======================================  ========  ========  ========  ========
   unit, worst endpoint                    +97 ps    +74 ps    +82 ps    +76 ps
   into ``regroup_select``                 +721 ps   +720 ps   +722 ps   +745 ps
   out of ``regroup_select``               +639 ps   +668 ps   +725 ps   +628 ps
   ======================================  ========  ========  ========  ========

The placement spreads the unit over the top's strip and the channels, and the
issue register stands beside its cluster, so about half of the issue stage's
cycle is wire. The worst paths left are the buffer words of a redirect, the
context commands of the decision's second cycle and the issue register.

The packet barrier (section 4.5) and the late-word flags (section 5.2) were
added after these figures. They add 104 registers to ``vpu_contexts`` (a flag,
its slot and the registered barrier test) and 2 to ``vpu_scheduler``. Table
12 compares the synthesis of the top level before and after, with the
partitions as black boxes, the top's functional constraints and medium
effort. The unit's worst endpoint is taken from a timing run of each netlist
at SS without wires.

.. table:: Table 12. Top-level synthesis before and after the packet barrier

   ==========================================  ================  ================
   Figure                                      Before            After
   ==========================================  ================  ================
   cells of the top's own logic                28,706            30,505
   registers                                   6,555             6,661
   area                                        5,518 um2         5,725 um2
   setup slack, layout estimate                +5 ps             +6 ps
   unit's worst endpoint, no wires             +241.8 ps         +241.3 ps
   ==========================================  ================  ================

The pass test of the barrier lies in the first cycle of the work done a cycle
ahead and ends in the four read enables of a pass. The words of a pass are
worked out for every waiting slot without it, so that the test does not reach
the buffer address.
