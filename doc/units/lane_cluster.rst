.. ============================================================================
.. lane_cluster.rst : lane cluster partition datasheet
.. ============================================================================

========================
Lane cluster partition
========================

1 Design
========

The lane cluster holds four lanes of Wacke-VPU in two pairs. Local lanes 0 and
1 form pair 0, and lanes 2 and 3 form pair 1. The global lane index is
``cluster_id`` times 4 plus the local lane. Each pair keeps its registers in two
``fakeregfile_64x64`` macros behind ``vpu_regfile_64x64``. Macro A serves read
port rs1 and macro B read port rs2, and both take every write, so they always
hold the same data. A register-file row is {regset[1:0], reg[3:0]}, and each
row holds both lanes of the pair, the even lane in bits 31:0 and the odd lane
in bits 63:32. The write mask selects the lanes that a write changes.

The top sends one decoded operation per pair and cycle on ``issue_op``. The
lanes of a pair execute it under its lane mask, write ALU results back, send
memory requests and control outcomes to the other levels, and write returning
load words into the register file. The cluster is hardened once and placed
four times, and the same netlist serves every copy because ``cluster_id`` is a
strap.

1.1 Modules
-----------

The RTL is split into the modules of Table 1.

.. table:: Table 1. Modules

   =====================  =========================================================
   Module                 Contents
   =====================  =========================================================
   ``lane_cluster``       reset and strap registers, two pairs, ``hold_busy``
                          register
   ``lane_pair``          issue register, decode, execute register, two register
                          macros, two lanes, register-file write port
   ``lane_decode``        operation fields to execute controls
   ``lane``               squash bits, execute, request and outcome registers,
                          load return and held words of one lane
   ``lane_alu``           operand select, adder, comparator, logic, funnel shifter,
                          bit counts, byte operations and result select
   ``lane_zero_count``    leading zero count, five levels of two-input selects
   ``lane_pop_count``     population count, five levels of small adders
   ``lane_load_format``   byte and halfword extraction and extension
   ``lane_size_queue``    access sizes of a lane's outstanding loads
   ``lane_hold_buffer``   late load words, one entry per slot
   ``cluster_pkg``        execute-stage operation types (package)
   =====================  =========================================================

2 Ports
=======

Every output leaves a register and every input is captured by a register,
except that the load response is captured by the register macros themselves
(section 4). Table 2 lists the ports. Bit fields of ``issue_op``, ``req_bits``
and ``resp_tag`` follow the layouts OPW, REQW and TAGW of ``vpu_pkg``, and the
bus of lane or pair n is the n-th slice from bit 0.

.. table:: Table 2. Ports

   ===============  =====  ===========  ============================================================
   Port             Dir    Width        Meaning
   ===============  =====  ===========  ============================================================
   ``clk``          in     1            core clock
   ``rst_n``        in     1            synchronized reset from the top, registered once here and
                                        used as a synchronous reset
   ``scan_en``      in     1            unused in RTL
   ``test_mode``    in     1            unused in RTL
   ``scan_in``      in     1            unused in RTL, the chain is stitched in the layout
   ``scan_out``     out    1            0 in RTL
   ``cluster_id``   in     2            strap, lane index = ``cluster_id`` x 4 + local lane
   ``issue_op``     in     2 x OPW      decoded operation of pair 0 (low bits) and pair 1
   ``req_valid``    out    4            memory request of each lane, loaded at t+2
   ``req_bits``     out    4 x REQW     {tag, write, size, addr[13:0], wdata[31:0]}
   ``resp_valid``   in     4            load response from the scratchpad response register
   ``resp_data``    in     4 x 32       raw bank word
   ``resp_tag``     in     4 x TAGW     tag of the request, returned unchanged
   ``ctl_valid``    out    4            lane executed a control operation, loaded at t+2
   ``ctl_taken``    out    4            condition held (``jal``, ``jalr``: 1, ``vpu.sync``,
                                        ``vpu.stop``: 0)
   ``ctl_target``   out    4 x 10       word target of ``jalr``, (rs1 + imm) >> 2, 0 for others
   ``ctl_slot``     out    4 x 2        slot of the control operation
   ``st_issued``    out    4            lane sent a store request, same register stage as
                                        ``req_valid``
   ``hold_busy``    out    4            per slot, some lane holds a late load word of that slot
   ===============  =====  ===========  ============================================================

3 Pipeline
==========

The lane pipeline is timed from edge t, at which the pair's issue register
captures ``issue_op``. Table 3 gives the register loaded at each edge. The load
and redirect paths of the whole unit are given in "Wacke-VPU specification",
section 5.

.. table:: Table 3. Lane pipeline

   =====  ======================================================================
   Edge   Register loaded
   =====  ======================================================================
   t      issue register, whose rs1, rs2 and register set address both macros
   t+1    macro read, execute register (decoded controls), lane squash decision
   t+2    register-file write of an ALU, ``jal`` or ``jalr`` result, request
          register, outcome register, ``st_issued``, squash bit of the slot
   t+5    scratchpad response register (outside the cluster)
   t+6    register-file write of an on-time load word
   =====  ======================================================================

Nothing in the cluster forwards results. An ALU result written at t+2 is read
by the slot's next turn, which reads the macros at t+5. Different slots use
different register sets, so a write and a read of one row never fall on the
same edge.

3.1 Execution
-------------

Execution runs from the macro outputs after t+1 to the write pins and output
registers at t+2. Operand a is rs1, or the byte PC {pc, 00} for ALU operations
with ``src1_pc``. Operand b is rs2, or ``imm`` for ALU operations with
``src2_imm``. These two selects apply to ALU operations only, so address
generation, branches and store data always use rs1 and rs2. A source register
x0 reads 0, because its row is never written and the operand is masked instead.

Every ALU code of ``vpu_pkg`` is implemented with the RV32E and Zbb meaning
on operands a and b. Shifts and rotates use b[4:0]. ``lane_id`` gives the
global lane index and ``pass_b`` gives operand b. Table 4 states what each
operation kind does in a lane that executes it.

.. table:: Table 4. Operation kinds

   ==============  ===================================================================
   Kind            Action
   ==============  ===================================================================
   alu             rd = result, if ``rd_write`` is set and rd is not x0
   load            request with address rs1 + imm, rd written when the word returns
   store           request with address rs1 + imm and data rs2
   branch, sus     outcome with the condition of ``funct3`` on rs1 and rs2
   jal             outcome taken, rd = byte PC + 4
   jalr            outcome taken, target (rs1 + imm) >> 2, rd = byte PC + 4
   sync, stop      outcome not taken
   nop             nothing
   ==============  ===================================================================

Conditions use the RISC-V branch encoding of ``funct3`` (000 eq, 001 ne, 100
lt, 101 ge, 110 ltu, 111 geu). The link value is {pc + 1, 00} with the 10-bit
word PC wrapping, so it is the byte PC plus 4 modulo 4 KB. An ``auipc`` arrives
as an ALU add with ``src1_pc`` and is not wrapped.

3.2 Memory requests
-------------------

The request register holds {tag, write, size, addr, wdata} at the positions of
``vpu_pkg``. The address is bits 13:0 of rs1 + imm. Size is ``funct3[1:0]``.
The tag is {slot, regset, rd, unsigned, addr_lo}, where rd is 0 for a load
that writes no register, unsigned is ``funct3[2]`` and addr_lo is address bits
1:0. Store data is rs2 with its byte or halfword repeated across the word
(``sb`` sends the low byte four times, ``sh`` the low halfword twice), so a bank
may take it from the low bits or from its own byte lane. ``wdata`` of a load is
undefined.

3.3 Control outcomes and squash
-------------------------------

A lane that executes a branch, ``vpu.sus``, ``jal``, ``jalr``, ``vpu.sync`` or
``vpu.stop`` loads ``ctl_valid``, ``ctl_taken``, ``ctl_target`` and
``ctl_slot`` at t+2. In the same edge it stores the taken value as the squash
bit of that slot. Each lane keeps one such bit per slot, cleared by reset.

An operation is executed by lane l when ``valid`` is set, mask bit l is set,
and it is not squashed. It is squashed when ``fall_through`` is set and the
lane's squash bit of the slot is set. A lane that does not execute an operation
writes no register, sends no request and reports no outcome. The bit is read
in the cycle after t, so a control operation at t governs the fall-through
operation at t+4.

3.4 Load return
---------------

A load word arrives on ``resp_valid``, ``resp_data`` and ``resp_tag`` in the
cycle after the scratchpad's response register is loaded. The tag gives the
destination row ({regset, rd}), the slot, the byte offset and the extension,
but not the access size. Each lane therefore queues the size of every load it
sends, and pairs the sizes with responses in order. The scratchpad serves the
requests of one lane in order, so the order matches. The queue has 8 entries.
A lane has at most one ungranted load per slot (the turn after a load issues
none, and the slot is suspended after that), and at most two granted loads are
in the bank stage and the response register, so 8 entries are enough.

The word is formatted as Table 5 shows and written at the next edge when the
write port allows (section 4). A response whose tag names x0 writes nothing.

.. table:: Table 5. Load formatting

   ======  ================  =================================================
   Size    Lane of word      Result
   ======  ================  =================================================
   byte    addr_lo           byte, sign- or zero-extended by unsigned
   half    addr_lo[1]        halfword, sign- or zero-extended by unsigned
   word    whole word        word (addr_lo ignored)
   ======  ================  =================================================

4 Register-file write port
==========================

Each pair has one write port, shared by both lanes and all slots, and it writes
one row per edge. Its pins are driven from logic without a register, so the
macros capture the write themselves. Table 6 gives the order in which sources
take the port at each edge.

.. table:: Table 6. Write port priority

   =====  =================================  ======================================================
   Rank   Source                             Lanes written
   =====  =================================  ======================================================
   1      ALU, ``jal`` or ``jalr`` result    every executing lane, row {regset, rd} of the
          of the operation issued two edges  operation
          before
   2      load response arriving in this     the leading response, and the other lane's response
          cycle                              if it names the same row
   3      held word                          the lowest slot with a held word, in either lane, and
                                             the other lane's held word of that slot if it names
                                             the same row
   =====  =================================  ======================================================

Among responses, an on-time one leads. A response is on time when its lane
sent a load of the same slot exactly three edges before the response register
was loaded, which is the t+5 arrival of a load sent at t+2. Otherwise the
response in lane 0 leads. An on-time word is therefore written at t+6, in the
write-back position of its slot's next turn. That turn writes no register, and
the scheduler guarantees it.

A response that does not get the port is held. Each lane has a hold buffer of
four entries, one per slot, and a held word is written at the first edge at
which no ALU result and no response take the port. The slot of a late load is
suspended until its word is written, so a lane never holds two words of one
slot. A word for an entry that is already full would overwrite it, and a
simulation assertion in ``lane_hold_buffer`` checks that this never happens.

``hold_busy[s]`` is loaded at every edge with the OR, over the four lanes, of
"a word of slot s is held after this edge". It rises at the edge after the
response arrives, if the word is not written at that edge, and it falls at the
edge that writes the last held word of the slot.

5 Reset and test
================

``rst_n`` is registered once, and the registered value is the synchronous
reset of all control state. Reset clears the issue valid bit, the lanes'
execute enables, squash bits, request, outcome and store valid bits, the
on-time window, the size queues, the hold buffers and ``hold_busy``. The write
port is disabled while the cluster is in reset, so an operation in execute
when reset arrives writes nothing, and a response that arrives during reset is
dropped. Data registers have no reset. An operation captured at the first
edge after reset ends is executed normally.

The register macros keep their contents through a reset. The scan ports have
no function in RTL, and ``scan_out`` is 0. Scan flops and the chain are added
in the layout.

6 Timing
========

The critical path runs from a macro's read data through operand select,
execution and the write-port merge to the data pins of both macros, all inside
one cycle. The macro's read takes 218 ps in its typical-only model, 240 ps with
the 10% derate that such a model carries. The adder sums two rows because the
subtract carry rides on an extra low bit, and slt, min, max and branches use a
separate comparator rather than the adder. The leading zero count, the
population count and the shifter are balanced trees of five levels. Result
selects are cleared in the decode stage when no lane writes, so the ALU result
is zero then and joins the load data with an OR gate at the data pins.

The response path runs from ``resp_*`` through formatting, the on-time test,
the row compare and the port select to the macro pins and the hold buffers.
The partition constraints leave it 591 ps after the input delay.

Synthesis at the slow corner (SS, LVT and RVT cells), with the partition
constraints and an estimate of the layout, gives the results of Table 7. They
rest on the typical-only model of the register macro and are estimates.

.. table:: Table 7. Synthesis results

   ================================================  ======================
   Figure                                            Value
   ================================================  ======================
   Cells (four lanes, registers kept)                9,266
   Registers                                         1,413
   Area, of which 917 um2 are the four macros        2,106 um2
   Setup at 1.176 ns                                 met
   Worst path                                        macro B read data to
                                                     macro write data
   Shortest period reached when timing comes first   943 ps
   Cells of one pair alone (two lanes)               4,522
   ================================================  ======================

7 Size
======

Four lanes come to about 9,300 cells, and two lanes would come to about 4,600.
Four lanes are therefore nearer the planned 18,000 cells, and
``LANES_PER_CLUSTER`` stays at 4. The four hold buffers of each lane take 624 of
the 1,413 registers.

8 Conditions on the other levels
================================

The cluster relies on the following rules, which the scheduler and the
scratchpad must keep:

1. Different slots use different register sets of a pair.
2. The turn of a slot right after a load writes no register and does not read
   the load's destination.
3. The turn of a slot right after a control operation carries either a bubble
   or a fall-through operation that is not a control, load or store operation.
4. A slot with a late memory operation or a held word issues no operation
   until the word is written and ``hold_busy`` has fallen, so a lane never has
   two load words of one slot outstanding after the first is late.
5. The scratchpad answers the loads of one lane in order, returns the tag
   unchanged, and gives no response to stores.

9 Verification
==============

The cluster has a testbench of its own (``tb/cluster/``), which drives its
ports within the conditions of section 8 and checks every output against a
model of the lanes, with directed cases for a late and an on-time word in one
pair, a held word in every slot and a split write (run ``cluster_bench``). It
runs beside the top-level testbench in the cluster's sign-off.
