.. ============================================================================
.. interface.rst : Wacke-VPU ports, registers and programming
.. ============================================================================

=========================
Wacke-VPU interface
=========================

1 Ports
=======

Wacke-VPU takes packets on an AXI4-Stream ingress port, returns them rewritten
on an AXI4-Stream egress port, and is programmed and observed over APB. Both
streams are timed on ``clk`` and the APB port on ``pclk``. Table 1 lists every
port of ``wacke_vpu``.

.. table:: Table 1. Top-level ports

   ====================  ===  =====  =====  ==========  =====
   Port                  Dir  Width  Clock  Budget      Edge
   ====================  ===  =====  =====  ==========  =====
   ``clk``               in   1                         north
   ``rst_n``             in   1             async       north
   ``pclk``              in   1                         north
   ``presetn``           in   1             async       north
   ``s_axis_tdata``      in   512    clk    530 ps      west
   ``s_axis_tkeep``      in   64     clk    530 ps      west
   ``s_axis_tlast``      in   1      clk    530 ps      west
   ``s_axis_tuser``      in   24     clk    530 ps      west
   ``s_axis_tvalid``     in   1      clk    530 ps      west
   ``s_axis_tready``     out  1      clk    530 ps      west
   ``m_axis_tdata``      out  512    clk    470 ps      east
   ``m_axis_tkeep``      out  64     clk    470 ps      east
   ``m_axis_tlast``      out  1      clk    470 ps      east
   ``m_axis_tuser``      out  24     clk    470 ps      east
   ``m_axis_tvalid``     out  1      clk    470 ps      east
   ``m_axis_tready``     in   1      clk    470 ps      east
   ``apb_psel``          in   1      pclk   5 ns        north
   ``apb_penable``       in   1      pclk   5 ns        north
   ``apb_pwrite``        in   1      pclk   5 ns        north
   ``apb_paddr``         in   16     pclk   5 ns        north
   ``apb_pwdata``        in   32     pclk   5 ns        north
   ``apb_prdata``        out  32     pclk   5 ns        north
   ``apb_pready``        out  1      pclk   5 ns        north
   ``apb_pslverr``       out  1      pclk   5 ns        north
   ``scan_en``           in   1                         north
   ``test_mode``         in   1                         north
   ``scan_in``           in   8      clk                north
   ``scan_out``          out  8      clk                north
   ====================  ===  =====  =====  ==========  =====

The budget is the input delay of an input and the output delay of an output,
counted from the mean clock arrival at the unit's registers. Each stream's one
figure applies to both of its directions, so ``s_axis_tready`` has 530 ps and
``m_axis_tready`` 470 ps. Every port is driven by a ``BUFx2_ASAP7_75t_R`` and
loaded with 5 fF in analysis. The test ports have no stated budget. Scan shift
runs at 10 ns on ``clk`` and ``pclk``, and chain n runs from ``scan_in[n]`` to
``scan_out[n]``. In the RTL ``scan_out`` is 0 and ``scan_in`` is unused,
because the chains are stitched in the layout.

Both resets are active low and may be asserted asynchronously. Each is
synchronized inside the unit and needs its clock running. It reaches every
register of its domain a few cycles after the pin falls and ends a few cycles
after the pin rises (section 7). The core reset reaches the streams at the
first ``clk`` edge after the pin falls, and they take transfers again by the
8th ``clk`` edge after the pin rises.

2 Packet streams
================

2.1 Ingress
-----------

Each beat carries 64 bytes. Byte k of a beat is ``s_axis_tdata[8k+7:8k]``,
and 32-bit word w of the beat goes to bank w of a scratchpad row. The first
beat's ``tuser`` gives the packet's handler entry and length, as Table 2
shows. ``tuser`` is ignored on every later beat, and
``tkeep`` is ignored on every beat.

.. table:: Table 2. tuser fields

   =======  ==========  ======================================================
   Bits     Field       Meaning
   =======  ==========  ======================================================
   9:8      buffer      instruction buffer of the handler entry
   7:0      word        word offset of the handler entry in that buffer
   23:10    length      packet length in bytes, L
   =======  ==========  ======================================================

A packet of length L from 1 to 2,048 bytes is accepted when its ``tlast``
arrives exactly on beat ceil(L/64). A packet counts as accepted, in ``PKT_IN``
and ``STATUS``, once its last row is written, which can be some time after its
``tlast`` handshake. It takes ceil(L/64) consecutive rows of the
scratchpad ring (row index modulo 256), ``PKT_IN`` counts it, and it is
dispatched to its handler. Any other packet is malformed, and Table 3 gives the
outcome.

.. table:: Table 3. Malformed packets

   ====================================  ========================================================
   Case                                  Outcome
   ====================================  ========================================================
   L = 0                                 every beat up to and including the ``tlast`` beat is
                                         taken and discarded, ``PKT_DROP`` counts one
   L over 2,048                          as for L = 0
   ``tlast`` before beat ceil(L/64)      as for L = 0
   ``tlast`` after beat ceil(L/64)       as for L = 0
   ====================================  ========================================================

A dropped packet is never dispatched, never appears on egress and leaves no
row occupied. The packets before and after it are handled as if it had not
been sent.

At most eight packets are resident, counting from the acceptance of a packet
to the end of its last egress beat. ``s_axis_tready`` is 0 while the core is in
reset, while eight packets are resident, while every row of the ring is taken
and while the four-beat skid buffer is full. When rows or resident places run
out, the skid buffer can still hold up to four beats that have no row yet, so
the exact beat at which ``s_axis_tready`` falls is not specified. In A0, with
fewer than eight packets resident and a free row, ingress takes one beat in
every cycle.

2.2 Egress
----------

Packets leave in the order in which they were accepted. A packet of length L
leaves as ceil(L/64) beats, each a whole scratchpad row as the handler left it.
Table 4 gives the sideband of each beat.

.. table:: Table 4. Egress sideband

   =================  ============================================================
   Signal             Value
   =================  ============================================================
   ``m_axis_tuser``   the packet's ``tuser`` as received, on every beat
   ``m_axis_tkeep``   all ones on every beat but the last, where bits 0 to
                      ((L - 1) mod 64) are set
   ``m_axis_tlast``   1 on the last beat only
   =================  ============================================================

Bytes whose ``tkeep`` bit is 0 are not part of the packet, and their value is
not specified. A beat is held, unchanged, while ``m_axis_tready`` is 0.
Back-pressure on egress never drops a packet. Packets stay resident, and
ingress continues until eight are resident or the ring is full.
``m_axis_tvalid`` is 0 while the core is in reset.

3 APB registers
===============

3.1 Access
----------

The slave follows APB with wait states and error response (``apb_pready``,
``apb_pslverr``). Registers are 32 bits wide at word-aligned byte addresses.
Every access crosses to ``clk`` and back, so it has at least one wait state. An
access to an instruction buffer also waits for a read cycle of that buffer that
is not a redirect read (section 6). The number of wait states is bounded, at
most 12 with the functional clocks, but not fixed, and a master must not rely
on it.

An access ends with ``apb_pslverr`` set, ``apb_prdata`` 0 and no effect in
these cases:

* its address is not in Table 5, which includes every address whose bits 1:0
  are not 0,
* it writes a read-only register,
* its setup edge falls inside the refusal window of a core reset (section 7),
* its request reached the core before a core reset and the acknowledge was
  lost to that reset.

A write to ``CTRL`` that sets a reserved bit ends without error, and the
reserved bits keep reading 0. One refused access can still have an effect: an
instruction-buffer write cut by a core reset may remain in the buffer although
it ends with ``apb_pslverr`` (section 7). Software that sees ``apb_pslverr``
on a buffer write after a core reset must write the word again.

3.2 Register map
----------------

Table 5 gives the map. The reset values are those after a core reset, and an
APB reset alone changes no register.

.. table:: Table 5. Register map

   ===============  ============  ======  =============  =========================================
   Address          Name          Access  Reset          Content
   ===============  ============  ======  =============  =========================================
   0x0000           ``CTRL``      RW      0x0000_0000    control (Table 6)
   0x0004           ``STATUS``    RO      0x0000_0001    status (Table 7)
   0x0010           ``PKT_IN``    RO      0x0000_0000    packets accepted at ingress
   0x0014           ``PKT_OUT``   RO      0x0000_0000    packets whose last beat left egress
   0x0018           ``PKT_DROP``  RO      0x0000_0000    malformed packets dropped
   0x001C           ``FAULTS``    RO      0x0000_0000    thread faults
   0x1000-0x1FFC    ``IBUF``      RW      not cleared    instruction buffer ``paddr[11:10]``,
                                                         word ``paddr[9:2]``
   ===============  ============  ======  =============  =========================================

The four counters are 32 bits wide and wrap. Table 6 gives the fields of
``CTRL``.

.. table:: Table 6. CTRL fields

   =====  ====================  ======  =====  ===================================================
   Bit    Name                  Access  Reset  Meaning
   =====  ====================  ======  =====  ===================================================
   0      ``dispatch_enable``   RW      0      packets are dispatched to handlers only while 1
   1      ``short_first``       RW      0      B1 only: while 1, a partial regroup takes the
                                               short-path class first (section 8.2); in A0 the
                                               bit is reserved, reads 0 and ignores writes
   31:2   reserved              RO      0      reads 0
   =====  ====================  ======  =====  ===================================================

Table 7 gives the fields of ``STATUS``.

.. table:: Table 7. STATUS fields

   =====  ====================  ===================================================
   Bit    Name                  Meaning
   =====  ====================  ===================================================
   0      ``idle``              no packet is resident
   7:1    reserved              reads 0
   11:8   ``resident``          packets resident, 0 to 8
   31:12  reserved              reads 0
   =====  ====================  ===================================================

While ``dispatch_enable`` is 0, accepted packets wait in the ring and none is
dispatched. Clearing it stops new dispatches only, and handlers already
running finish.

4 Instruction set
=================

4.1 Base
--------

Lanes execute RV32E with the Zbb extension (``andn``, ``orn``, ``xnor``,
``clz``, ``ctz``, ``cpop``, ``max``, ``maxu``, ``min``, ``minu``, ``sext.b``,
``sext.h``, ``zext.h``, ``rol``, ``ror``, ``rori``, ``orc.b``, ``rev8``). There
is no M extension and no CSR access. ``fence`` and ``fence.i`` execute as no
operation.

The byte PC has 12 bits. ``PC[11:10]`` selects the buffer and ``PC[9:2]`` the
word, and the word PC is the 10-bit value {buffer, word}. Sequential execution
wraps within a buffer, so the word after word 255 is word 0 of the same
buffer. Branches, ``jal`` and ``jalr`` work on the byte PC modulo 4 KB, so a
branch can enter another buffer. ``jal`` and ``jalr`` write the byte PC plus 4
modulo 4 KB. ``auipc`` writes the 12-bit byte PC plus its upper immediate,
without a wrap. Every target is taken as a word address and its two low bits
are dropped, so the target of ``jalr`` is the word (rs1 + imm) >> 2.

Loads and stores (``lb``, ``lh``, ``lw``, ``lbu``, ``lhu``, ``sb``, ``sh``,
``sw``) address the scratchpad with byte addresses modulo 16 KB. A word access
ignores address bits 1:0 and a halfword access bit 0, so both are aligned down.
Byte and halfword stores are read-modify-writes in the bank, which affects
only their timing.

4.2 Custom instructions
-----------------------

The unit's own instructions use the custom-0 major opcode (0001011) and are
told apart by funct3. Table 8 lists them.

.. table:: Table 8. Custom-0 instructions

   ======  =======================================  ==============================================
   funct3  Instruction                              Operation
   ======  =======================================  ==============================================
   000     ``vpu.info rd, sel``                     rd = the value selected by the 12-bit
                                                    immediate sel (Table 9)
   001     ``vpu.sync``                             waits for every other thread of the packet
                                                    and for the packet's stores
   010     ``vpu.stop``                             the thread ends
   011     none                                     illegal
   1cc     ``vpu.sus rs1, rs2, target, cT, cN``     branches on condition cc to the absolute
                                                    word PC target and suspends the pair, with
                                                    the classes of both paths
   ======  =======================================  ==============================================

``vpu.info`` is I-type. Table 9 gives its selections.

.. table:: Table 9. vpu.info selections

   =====  =============================================================
   sel    Value
   =====  =============================================================
   0      lane index, 0 to 15
   1      byte address of the packet's first row in the scratchpad
   2      packet length L in bytes
   3      handler entry, ``tuser[9:0]``
   4 up   0 (every selection from 4 to 4,095)
   =====  =============================================================

``vpu.sus`` uses the R-type register fields and places its target and classes
in the remaining bits, as Table 10 shows. Its condition cc is 00 equal, 01 not
equal, 10 less than and 11 greater or equal, signed, on rs1 and rs2. A class
bit of 1 means long and 0 short. cT is the class of the taken path and cN that
of the fall-through path.

.. table:: Table 10. vpu.sus encoding

   =======  ==================
   Bits     Field
   =======  ==================
   31:25    target[9:3]
   24:20    rs2
   19:15    rs1
   14:12    funct3 = 1cc
   11:9     target[2:0]
   8        cT
   7        cN
   6:0      0001011
   =======  ==================

The fields of ``vpu.info``, ``vpu.sync`` and ``vpu.stop`` that carry no operand
are written as 0 and ignored.

4.3 Faults
----------

Four events are thread faults:

* an illegal instruction that is issued, which is any encoding outside the
  sections above, any encoding that names a register x16 to x31 in a field
  that the instruction uses, a shift with bit 25 set, ``ecall``, ``ebreak`` and
  every CSR instruction (an illegal word in a fall-through position is a
  bubble instead),
* a ``jalr`` whose target differs between the lanes of one fragment,
* a divergence that would need a second pending entry in a context,
* a ``vpu.sync`` reached at a word other than the one at which lanes of the
  same packet already wait in that buffer of the slot, or by a pair that
  already waits in another buffer.

A fault stops each thread concerned, which then counts as stopped, and
``FAULTS`` counts one for each such thread. The other threads of the iteration
go on, and the packet is released when all sixteen threads have stopped.

5 Programming
=============

5.1 Thread start
----------------

A thread starts at the handler entry ``tuser[9:0]``, with every pair of the
iteration active. Every register but x0 is undefined at the start, so a
handler reads its inputs with ``vpu.info``. The packet occupies the bytes from
the address that ``vpu.info`` selection 1 returns, for ceil(L/64) rows,
modulo 16 KB.

5.2 Rules
---------

Handlers must keep these rules. The outcome of breaking one of them is given
where it is defined. Otherwise the outcome is not specified.

1. A thread accesses only its own packet's rows. The bytes beyond L in the last
   row belong to the packet and can be used as scratch space.
2. The target of a ``vpu.sus`` lies in another buffer. A ``vpu.sus`` whose
   target lies in its own buffer acts as a plain branch and nothing is
   suspended.
3. Threads exchange data through the scratchpad only across a ``vpu.sync``.
   The barrier holds every thread of the packet, also after a suspension, when
   the packet's pairs may run in regrouped iterations with pairs of other
   packets. A stopped thread counts as arrived.
4. A ``jalr`` has the same target in every lane of a fragment. Otherwise the
   lanes fault.
5. A pair diverges at most once between two synchronizations, since each
   context has one pending entry. Lanes that later wait at the word that the
   entry holds join it. A second divergence to another word faults the lanes
   concerned. Paths that diverge before a ``vpu.sync`` end at the same
   ``vpu.sync`` or at a ``vpu.stop``.
6. Every thread ends with ``vpu.stop``.
7. Instruction buffers are written while ``dispatch_enable`` is 0 and no
   thread runs, or only at words that no running thread reaches.

6 Ordering and contention
=========================

Table 11 gives the outcome wherever two requests can meet on one address or
resource, or states that the order between them is free. A free order means
that either order can occur, so a handler must not rely on it and a test of a
handler's result must accept both. The order between lanes at one bank is
free in that sense only: the scratchpad fixes it (section 4.2 of "Scratchpad
partition"), but it depends on the accesses of every resident packet. The
bench's case ``round_robin`` holds the scratchpad to it, on packets handled one
at a time.

.. table:: Table 11. Requests that meet

   =========================================  ======================================================
   Requests                                   Outcome
   =========================================  ======================================================
   lanes at one bank in one cycle             one lane is granted by round robin from the lane
                                              after the last one granted at that bank, and the
                                              others wait at their queue heads (order between
                                              lanes free)
   ingress row write, pending                 the bank grants in the fixed order ingress row write,
   read-modify-write, egress row read and     pending read-modify-write, egress row read, lane (B1
   lanes at one bank                          changes the ingress rank, section 8.2)
   two read-modify-writes at one bank         each completes before the bank grants another lane,
                                              so byte or halfword stores by two lanes to different
                                              bytes of one word both take effect
   load and store to one word from one lane   program order
   load and store, or two stores, to one      order free, unless a ``vpu.sync`` separates them, in
   word from two lanes of one packet          which case program order across the ``vpu.sync``
   stores of a packet and its egress read     every store is written before the packet's first
                                              egress beat is read
   APB access and issue reads of one buffer   the APB access takes the first read cycle of the
                                              buffer that is not a redirect read, the slot whose
                                              sequential read it displaces loses that turn, and no
                                              redirect is delayed
   APB write and a thread fetching the same   the fetch in the cycle before the write reads the old
   buffer word                                word and every later fetch the new one
   APB access and a core reset                ``apb_pslverr`` and no effect for an access whose
                                              setup edge falls in the refusal window of Table 13;
                                              an access already served before the reset ends
                                              normally or with ``apb_pslverr`` (free), and only
                                              an instruction-buffer write can then remain
   APB access and an APB reset                the access is abandoned, and whether a write in
                                              flight took effect is free
   ``CTRL`` write and a packet arrival        the new ``dispatch_enable`` applies from the first
                                              dispatch decision after the write reaches the core
   ``CTRL`` write and a regroup being         B1: the whole regroup follows either the old or the
   decided                                    new ``short_first`` (free), never a mix of both
   counter read and a count                   the read returns the count before or after it (free)
   ingress beat with the ring full or eight   the beat waits on ``s_axis_tready``, and nothing is
   packets resident                           lost
   egress beat with ``m_axis_tready`` 0       the beat is held unchanged
   malformed packet among good ones           dropped as Table 3 gives, the good ones unaffected
   =========================================  ======================================================

7 Resets of one domain
======================

Each domain can be reset alone, and no port accepts a transfer while the logic
behind it is in reset. Table 12 gives what a reset of one domain does.

.. table:: Table 12. Reset of one domain

   ===================  ================================================================
   Reset                Effect
   ===================  ================================================================
   ``rst_n`` alone      Every ``clk`` register returns to its reset state. Resident
                        packets, a packet partly received and every running thread are
                        lost, ``CTRL`` and the counters are cleared, and ``STATUS`` reads
                        1 afterward. A packet partly sent stops without its
                        ``tlast``. The instruction buffers and the scratchpad keep their
                        contents. The ring starts again at row 0. ``s_axis_tready`` and ``m_axis_tvalid`` are 0
                        throughout. APB accesses in the refusal window of Table 13
                        end with ``apb_pslverr`` and no effect. The core's reset state
                        is held in the APB domain until ``pclk`` has sampled it, so
                        even a reset shorter than a ``pclk`` period is seen.
   ``presetn`` alone    The APB slave returns to its reset state and abandons any access
                        in flight. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are
                        0 from the first ``pclk`` edge after ``presetn`` falls until the
                        slave leaves reset. The core side drops a half-finished
                        handshake. Traffic, ``CTRL``, the counters and the buffers are
                        not affected.
   ===================  ================================================================

Table 13 gives the windows of the APB port, in edges of the clock that observes
each. The figures are those of the functional clocks (``clk`` at 1.176 ns,
``pclk`` at 10 ns). The windows grow with the ``clk`` period.

.. table:: Table 13. APB windows around a reset

   ==========================================  =====  ============================================
   Window                                      Clock  Value
   ==========================================  =====  ============================================
   first refused setup after ``rst_n`` falls   pclk   any setup edge after the fall
   last refused setup, ``rst_n`` held low      pclk   3rd to 5th edge after ``rst_n`` rises
   until the APB side has seen the reset
   last refused setup, ``rst_n`` pulse         pclk   7th or 8th edge after ``rst_n`` falls
   of 2 ns
   last refused setup, ``rst_n`` and           pclk   up to the 10th edge after ``presetn``
   ``presetn`` low together                           rises
   refused access                              pclk   ends with ``apb_pslverr`` after one wait
                                                      state, or after up to four when its setup
                                                      edge comes before the APB side has seen
                                                      the reset
   ``apb_pready`` low after ``presetn`` falls  pclk   from the 1st edge after the fall
   slave acts again after ``presetn`` rises    pclk   4th or 5th edge after the rise
   ==========================================  =====  ============================================

A core reset therefore refuses APB accesses for a few ``pclk`` cycles after
``rst_n`` rises, and a master must expect ``apb_pslverr`` on an access in the
first cycle after a core reset. A transfer offered in the first cycle after
``presetn`` rises is held with ``apb_pready`` low until the slave leaves reset,
and is then served normally. On the streams, a transfer offered in the first
cycle after ``rst_n`` rises is held by its own handshake until the port
accepts it.

An instruction-buffer write whose request reached the core shortly before a
core reset can remain in the buffer although it ends with ``apb_pslverr``.
This happens when ``rst_n`` falls less than about one ``pclk`` period (two with
late synchronizer resolution) after the word was written. A register write
performed before the reset is undone by it, so no other refused access has a
lasting effect.

8 Latency and revision B1
=========================

8.1 Latency
-----------

Without a bank conflict a load takes 6 cycles from lane issue to register
write, against the specification's limit of 9. A branch redirect takes 6
cycles from the lane's outcome to issue from the new buffer, against the limit
of 8. A pair whose new path is the next word of another fragment of its slot
issues with that fragment. When that turn is the fragment's load-use bubble,
because another of its pairs loaded in the slot's previous turn and the word
writes a register or reads the load's destination, the pair issues one turn
later, 10 cycles after its outcome, or a turn later still when an APB access
takes that turn's read (Table 11). "Wacke-VPU specification", section 5,
gives the stages.

8.2 Revision B1
---------------

Revision B1 changes two behaviours, and every other rule of this document
holds for both revisions. Packets, their egress data and the counters are the
same in both. Only the order in which a bank or a regroup serves two requests
changes, and with it the time that packets take.

``CTRL`` bit 1 is ``short_first``, a read-write bit. A core reset clears it,
and an APB reset alone leaves it as it was. While it is 1 and neither row of
the status table is full, a partial regroup takes the pairs suspended on the
short path first and fills its gaps from the long row. A regroup of a full row
is unaffected. The bit can be written at any time. A regroup takes the value
that the bit held two ``clk`` cycles before the regroup is decided, for its
fill, the cells it clears and the record of the last row taken alike. A write
that reaches the core while a regroup is being decided therefore applies to
the whole of that regroup or only from the next one (the order is free), and
never to part of one.

An ingress row write loses its banks to the lanes in any cycle in which the
skid buffer holds fewer than two beats (the beat being written included) and
at least one lane has a request waiting at its queue head. The row is written
at the first edge at which either condition fails. A lane load of a word and
the ingress write of that word's row meet at one bank when the load's request
is captured one edge after the row's beat is accepted. In A0 the load then
returns the row's new word. In B1 it returns the word from before the row when
that beat was alone in the skid buffer, and the new word when the next beat
followed it on the next edge. Handlers never read a row before their packet
is dispatched, so no handler result depends on this order.
