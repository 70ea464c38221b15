.. ============================================================================
.. apb_and_reset.rst : top level, APB block and reset datasheet
.. ============================================================================

==================================
Top level, APB block and resets
==================================

1 Design
========

``wacke_vpu`` is the top level of the unit. It holds the two reset
synchronizers, the APB block, the scheduler and issue logic (``vpu_core``),
four copies of ``lane_cluster`` and one ``scratchpad``. Between these levels
there is only wiring. Every signal that crosses a partition edge leaves a
register on one side and is captured by a register on the other.

The APB block is the only logic on ``pclk``. Its slave half takes each APB
transfer, holds the address, direction and write data in registers, and passes
a request flag to the ``clk`` domain through a synchronizer. The bridge half
in ``clk`` captures the held fields, performs the access on the control
registers or on an instruction buffer, holds the answer in registers and
returns an acknowledge flag through a second synchronizer. The two flags form
a four-phase handshake, so the held fields never change while the other domain
may sample them. A second four-phase handshake carries a core reset into the
APB domain (section 6).

1.1 Modules
-----------

The RTL owned here is split into the modules of Table 1.

.. table:: Table 1. Modules

   =====================  ======  ======================================================
   Module                 Clock   Contents
   =====================  ======  ======================================================
   ``wacke_vpu``          both    instances and wiring only, scan outputs of chains 6, 7
   ``vpu_reset_sync``     one     ``vpu_sync`` on a reset pin, test-mode bypass mux
   ``vpu_apb``            both    slave, bridge and registers
   ``vpu_apb_slave``      pclk    APB protocol, held request, two synchronizers
   ``vpu_apb_bridge``     clk     request service, held answer, reset notice, two
                                  synchronizers, instruction-buffer port
   ``vpu_registers``      clk     ``CTRL``, ``STATUS``, four counters, address decode
   ``vpu_pkg``            none    widths, field positions and codes (package)
   ``vpu_sync``           one     three flops in series with asynchronous clear
   ``vpu_clock_gate``     one     ``ICGx1_ASAP7_75t_R`` with its test enable on
                                  ``scan_en``
   ``vpu_sram_256x32``    clk     wrapper of ``fakeram7_256x32``
   ``vpu_regfile_64x64``  clk     wrapper of ``fakeregfile_64x64``, both clocks tied
   =====================  ======  ======================================================

The folder of simulation models holds ``fakeram7_256x32`` (a plain write, in
place of the shipped model that ORs the new word into the old one),
``fakeregfile_64x64`` (the pins of the macro's LEF and Liberty, which the
shipped model lacks) and ``ICGx1_ASAP7_75t_R``. Verilator cannot elaborate a
design that instantiates the clock gate cell without a model of it, and the
kit's own model relies on a user-defined primitive and timing checks, so the
project has its own: a latch that is open while ``CLK`` is low and holds
``ENA`` or ``SE``, and an AND gate. These models are read by simulation only.
Synthesis takes the clock gate and both macros from their Liberty views.

2 Top level
===========

2.1 Instances
-------------

Table 2 lists the instances of ``wacke_vpu``.

.. table:: Table 2. Instances

   ====================  ==================  ===============================================
   Instance              Module              Connections
   ====================  ==================  ===============================================
   ``u_core_reset``      ``vpu_reset_sync``  ``clk``, ``rst_n``, ``test_mode``
   ``u_apb_reset``       ``vpu_reset_sync``  ``pclk``, ``presetn``, ``test_mode``
   ``u_apb``             ``vpu_apb``         APB ports, ``vpu_core`` control and status
   ``u_core``            ``vpu_core``        issue, outcomes, packets, buffer port
   ``u_cluster0`` to     ``lane_cluster``    ``cluster_id`` tied to 0 to 3, lanes 4c to 4c+3
   ``u_cluster3``
   ``u_scratchpad``      ``scratchpad``      both streams straight from the ports, all
                                             sixteen lane ports
   ====================  ==================  ===============================================

2.2 Wiring
----------

Lane l belongs to cluster l/4 and pair l/2. Every per-lane vector between the
levels is ordered by global lane index, so cluster c drives or takes the four
lanes at index 4c to 4c+3. Table 3 gives the slices of cluster c.

.. table:: Table 3. Slices of cluster c

   =========================  =====================================
   Signal                     Bits taken by cluster c
   =========================  =====================================
   ``issue_op``               pairs 2c and 2c+1, bits 2c*OPW upward
   ``req_valid``              4c+3 to 4c
   ``req_bits``               REQW*4c upward, four lanes
   ``resp_valid``             4c+3 to 4c
   ``resp_data``              32*4c upward, four words
   ``resp_tag``               TAGW*4c upward, four tags
   ``ctl_valid``              4c+3 to 4c
   ``ctl_taken``              4c+3 to 4c
   ``st_issued``              4c+3 to 4c
   ``ctl_target``             10*4c upward, four targets
   ``ctl_slot``               2*4c upward, four slots
   ``hold_busy``              4c+3 to 4c (one bit per slot)
   =========================  =====================================

The request word is 60 bits wide (``REQW``), because its fields (tag 11, write
1, size 2, address 14, data 32) add up to 60. The scan inputs and outputs of
chains 0 to 3 connect to the clusters and those of chains 4 and 5 to the
scratchpad. Chains 6 and 7 are the top's own ``clk`` and ``pclk`` chains. They
are stitched in the layout, so in the RTL ``scan_out[7:6]`` is 0 and
``scan_in[7:6]`` is not read.

3 Resets
========

Each reset pin drives one ``vpu_reset_sync``. Its three flops are cleared
asynchronously by the pin and load 1 in series, so the synchronized reset
falls with the pin and rises after the third edge of its clock that follows
the pin's rise (the fourth when the first flop resolves late). In
``test_mode`` a multiplexer after the synchronizer passes the pin itself, so
that scan capture controls the reset. These six flops are the only ones
without scan.

The synchronized core reset goes to the bridge, the registers, ``vpu_core``,
the clusters and the scratchpad, which use it as a synchronous reset. The
partitions and ``vpu_core`` register it once more at their inputs, so they
enter and leave reset one ``clk`` cycle after the APB block. The synchronized
APB reset goes to the slave only. Every other synchronizer of the block has
its clear tied inactive, so its flops are replaced by scan flops like any
other.

The block needs both resets asserted together at power-up, with both clocks
running, for at least eight cycles of the slower clock. Table 4 gives the reset
values of the outputs and of the registers that cross a domain.

.. table:: Table 4. Reset values

   ===================  ======  =====  ============================================
   Register             Clock   Value  Note
   ===================  ======  =====  ============================================
   ``apb_pready``       pclk    0
   ``apb_pslverr``      pclk    0
   ``apb_prdata``       pclk    0      also 0 in every cycle without ``apb_pready``
   request flag         pclk    0
   notice answer        pclk    0
   acknowledge flag     clk     0
   notice pending       clk     1      notice rises once the answer is seen low
   ``ibuf_req``         clk     0
   ``CTRL``, counters   clk     0
   ===================  ======  =====  ============================================

The held request fields, the held answer and the notice flag itself have no
reset. The fields and the answer are read only under their flags, and the
notice is set from the pending bit as soon as the answer flag is known.

4 Register access
=================

4.1 Sequence
------------

The slave starts a transfer at the first ``pclk`` edge that samples
``apb_psel`` high outside the completion cycle of the previous transfer. This
is normally the setup phase. After either reset it can also be an access
phase that the master entered while the slave was still in reset. The slave
raises its request flag at that edge, unless the acknowledge of the previous
request is still seen high, in which case it waits for it to fall.

The bridge captures the held fields at the first ``clk`` edge that sees the
request, performs the access at the next edge and raises the acknowledge with
the answer. The slave drives ``apb_pready`` for one cycle at the first edge
that sees the acknowledge, with ``apb_pslverr`` and ``apb_prdata`` from the
held answer, and lowers the request at the same edge. The bridge lowers the
acknowledge once it sees the request low. ``apb_prdata`` is 0 for writes and
for every access that ends with ``apb_pslverr``.

A flag that changes in one domain is acted on at the fourth edge of the other
domain's clock after it changes, or the fifth when the first synchronizer flop
resolves late. Table 5 gives the resulting figures.

.. table:: Table 5. Access timing

   ===============================================  ===========  ==========================
   Figure                                           Clock        Value
   ===============================================  ===========  ==========================
   request seen, fields captured                    clk          4th or 5th edge after the
                                                                 setup edge
   register access and acknowledge                  clk          one edge later
   ``apb_pready`` high                              pclk         4th or 5th edge after the
                                                                 acknowledge rises
   wait states, register access, functional clocks  pclk cycles  4 or 5 (measured 4 to 6
                                                                 with buffer accesses)
   wait states, back-to-back register reads,        pclk cycles  6 (measured 6 to 8)
   functional clocks
   wait states, both clocks at 10 ns                pclk cycles  8 to 25 (measured)
   ===============================================  ===========  ==========================

Every access therefore has at least one wait state. A transfer whose setup
phase directly follows the end of the previous one waits in addition for the
previous acknowledge to be seen low, which costs it two or three cycles. An instruction-buffer
access adds the time that ``vpu_core`` takes to find a free read cycle of that
buffer.

4.2 Decode and registers
------------------------

The register map, the fields and the error rules are those of the interface
specification, section 3. The decode compares the whole 16-bit address. An
address in 0x1000 to 0x1FFF with bits 1:0 equal to 0 goes to instruction
buffer ``paddr[11:10]``, word ``paddr[9:2]``. The six register addresses are
decoded exactly, and a write to any register but ``CTRL`` ends with
``apb_pslverr``. Every other address ends with ``apb_pslverr`` and has no
effect. ``CTRL`` bit 1 is not stored in A0, so it reads 0 and a write to it is
ignored.

The four event inputs (``pkt_new``, ``pkt_sent``, ``pkt_drop`` and
``thread_faults``) are captured by a register before their counters, so an event
sampled at ``clk`` edge t is in its counter from edge t+1 on. The packet
counters add at most one in a cycle, and ``FAULTS`` adds up to sixteen. ``STATUS`` reads ``idle`` and
``resident`` from ``vpu_core`` in the cycle of the access.

5 Instruction-buffer port
=========================

The bridge reaches the instruction buffers through ``vpu_core``. The port
follows the rules of Table 6.

.. table:: Table 6. Instruction-buffer port

   ================  ===  ====  =================================================================
   Signal            Dir  Bits  Rule
   ================  ===  ====  =================================================================
   ``ibuf_req``      out  1     rises for one access and stays high until the edge that samples
                                ``ibuf_ack`` high, then falls; it is never withdrawn earlier
   ``ibuf_write``    out  1     held while ``ibuf_req`` is high
   ``ibuf_addr``     out  10    {buffer, word}, held while ``ibuf_req`` is high
   ``ibuf_wdata``    out  32    held while ``ibuf_req`` is high
   ``ibuf_ack``      in   1     high for exactly one cycle per access
   ``ibuf_rdata``    in   32    valid in the cycle in which ``ibuf_ack`` is high
   ================  ===  ====  =================================================================

``ibuf_req`` is high in the cycle in which ``ibuf_ack`` is high, and the core
must not take it as a new access there. The next access starts only after a
full APB round trip, so the request line is low for many cycles between two
accesses.

6 Core reset
============

6.1 Notice
----------

Every core reset sets a pending bit in the bridge. The bridge then raises the
notice flag as soon as the previous answer from ``pclk`` is seen low, and
holds it through the whole reset. The slave answers by copying the notice
back, and the bridge lowers the notice once the reset is over and the answer
is seen. The notice is a four-phase request of its own, so every core reset is
seen by ``pclk``, however short, and a second reset that starts before the
first answer has fallen is seen too.

While the notice is seen high, the slave refuses every new transfer, which
ends with ``apb_pslverr`` after one wait state, and a transfer waiting for its
acknowledge ends with ``apb_pslverr`` at the same edge and drops its request
flag. An acknowledge seen in the same cycle as the notice wins, because the
bridge raises it only for an access that it finished before the reset. The
answer and the dropped request leave the slave at the same ``pclk`` edge. The
bridge lowers the notice only when it sees the answer high and the request
low in the same cycle, and serves no request while the pending bit or the
notice is set. After a core reset the bridge therefore sees the request low
before it accepts one, and a request that was launched before ``pclk`` saw
the reset is never served after it.

6.2 Windows
-----------

Table 7 gives the windows of a core reset. Edges are counted from the pin
change or flag named in each row. Functional clocks are ``clk`` at 1.176 ns
and ``pclk`` at 10 ns. A reset is long when ``rst_n`` stays low until the
answer is back in ``clk``, which takes about 5 ``pclk`` and 5 ``clk`` periods
from the fall (about 60 ns at functional clocks).

.. table:: Table 7. Core reset windows

   ================================  =====  =================================================
   Window                            Clock  Value
   ================================  =====  =================================================
   bridge stops serving, drops       clk    1st edge after ``rst_n`` falls
   ``ibuf_req`` and the acknowledge
   ``vpu_core`` and partitions in    clk    2nd edge after ``rst_n`` falls to 1 edge after
   reset                                    the synchronized reset rises
   notice rises                      clk    2nd edge after ``rst_n`` falls, if no answer is
                                            still high
   slave acts on the notice          pclk   4th or 5th edge after the notice rises
   notice falls, long reset          clk    5th or 6th edge after ``rst_n`` rises
   slave accepts again               pclk   4th or 5th edge after the notice falls
   last refused setup, long reset,   pclk   3rd to 5th edge after ``rst_n`` rises
   functional clocks                        (measured 4, 5 with late resolution)
   last refused setup, 2 ns pulse,   pclk   7th or 8th edge after ``rst_n`` falls
   functional clocks                        (measured)
   last refused setup, both clocks   pclk   8th to 12th edge after ``rst_n`` rises, or
   at 10 ns                                 12th to 14th after a 2 ns pulse falls (measured)
   ================================  =====  =================================================

6.3 Outcome of an access
------------------------

An access whose setup edge comes after ``rst_n`` falls and no later than the
last refused setup of Table 7 ends with ``apb_pslverr`` and has no effect. An
access whose request reached the bridge before ``rst_n`` fell completes
normally if the slave sees its acknowledge, and ends with ``apb_pslverr``
otherwise. A register write that the bridge performed before the reset is
undone by the reset, and a read has no effect, so such an access has no
lasting effect either way. The one exception is an instruction-buffer write.
The buffers are not reset, so a word that ``vpu_core`` wrote before its own
reset remains even when the access ends with ``apb_pslverr``. This happens
when the reset clears the acknowledge before the first synchronizer flop in
``pclk`` has taken it, that is when ``rst_n`` falls less than one ``pclk``
period (two with late resolution) after the word was written, or when
``vpu_core`` writes the word in the ``clk`` cycle in which the reset reaches
the bridge. In the random test about one refused buffer write in ten was found
written, all with ``rst_n`` falling at most 17 ns after the write. Software
that sees ``apb_pslverr`` on a buffer write after a core reset must write the
word again.

7 APB reset
===========

``presetn`` resets the slave alone. Table 8 gives its windows.

.. table:: Table 8. APB reset windows

   ==========================================  =====  ===========================================
   Window                                      Clock  Value
   ==========================================  =====  ===========================================
   ``apb_pready``, ``apb_pslverr``,            pclk   0 from the 1st edge after ``presetn``
   ``apb_prdata`` and the request flag                falls until the slave leaves reset
   bridge sees the request fall                clk    4th or 5th edge after it falls
   slave leaves reset                          pclk   first acts at the 4th or 5th edge after
                                                      ``presetn`` rises
   register read offered in the first cycle    pclk   6 wait states (measured, functional
   after ``presetn`` rises                            clocks)
   ==========================================  =====  ===========================================

A transfer in flight is abandoned, and the master, which shares the reset,
starts again. Whether an abandoned write takes effect is free. A register
write takes effect if the bridge had captured the request before it saw the
request fall. An instruction-buffer access that had been passed to
``vpu_core`` is finished by the bridge, but its acknowledge is never raised,
so its answer can never be taken for that of a later transfer. A transfer
offered in the first cycle after ``presetn`` rises is held with
``apb_pready`` low until the slave leaves reset, and is then served normally.
It waits, if needed, for the bridge to finish the abandoned access.

8 Verification
==============

A unit testbench, kept outside the repository, drives the APB block, both
reset synchronizers and a model of the instruction-buffer port with a random
service delay, and checks every answer against a reference model of ``CTRL``,
the counters and the buffers. Where a reset makes the outcome of a write free,
the model accepts the old or the new value and then follows what the next read
returns. It runs in Verilator and in the four-state simulator, once with the
project's ``vpu_sync`` and once with a testbench copy whose first flop takes a
change one cycle late at random, to imitate late resolution. Table 9 lists the
cases.

.. table:: Table 9. Unit testbench cases

   ====================================================  ==========================================
   Case                                                  Checks
   ====================================================  ==========================================
   plain accesses to every register and 40 buffer words  data, reserved bit, ``dispatch_enable``,
                                                         counters after random event bursts
   six unmapped addresses, misaligned buffer address,    ``apb_pslverr``, ``apb_prdata`` 0, no
   writes to read-only registers                         effect
   core reset of 1.5 ns during a 200-cycle buffer write  ``apb_pslverr``, word unchanged
   access in the first cycle after a core reset          ``apb_pslverr``, then normal accesses
   setup at each of the first 12 edges after a long      refusal window of Table 7
   reset, and 16 after a 2 ns pulse
   30 accesses during a long core reset                  each refused after one wait state
   second 1.5 ns reset at 48 offsets after a first one   following access refused, no lock-up
   1 ns reset at 60 offsets into a ``CTRL`` write        ``CTRL`` reads 0 afterward
   APB reset during a 100-cycle buffer read, and access  abandoned, next read returns its own word
   in the first cycle after it
   APB reset during a buffer write                       old or new word, never a mix
   20 APB resets at random points of a ``CTRL`` write    next answer belongs to the next access
   600 random accesses with random resets of either      no hang, no ``apb_pslverr`` without a core
   domain                                                reset, reads match the model
   every cycle                                           no buffer request while the core is in
                                                         reset, quiet APB outputs during an APB
                                                         reset, ``apb_pready`` never two cycles
   ====================================================  ==========================================

Table 10 gives the results. Each row was run with seeds 1 to 6 and both
synchronizer models.

.. table:: Table 10. Unit testbench results

   ======================  ======================  ======
   ``clk`` period (ns)     ``pclk`` period (ns)    Result
   ======================  ======================  ======
   1.176                   10                      pass
   0.6                     10                      pass
   1.554                   8.642                   pass
   3.1                     7.7                     pass
   10                      10                      pass
   18                      10                      pass
   ======================  ======================  ======

Planted faults in the notice and the drop logic (a notice that ignores the
pending bit or the answer, a bridge that serves during the notice or the
pending bit, a lost drop of an abandoned buffer access, a slave that launches
before the old acknowledge has fallen, a write to ``STATUS`` without error)
each fail the testbench. Two planted faults survive it. One drops the low
request from the condition that ends the notice, which a skew of at most one
cycle between the synchronizers cannot expose. The other gives the notice
priority over an acknowledge seen in the same cycle, which changes only the
reported outcome of an access that the bridge finished just before the reset,
and the testbench accepts either outcome for such an access. A start from
unknown values in every register, with both resets applied once, leaves no
unknown value on the APB outputs or on the core-side controls.

The whole top level was linted with the RTL of all levels, and built and run
in Verilator with a short smoke test of buffer and register accesses through
``vpu_core``. Nothing else of the top level was simulated here. Scan,
synthesis and timing of the crossings were not run.

9 Limitations
=============

* An instruction-buffer write cut by a core reset can remain in the buffer
  although it ends with ``apb_pslverr`` (section 6.3). The buffer word is
  not restored.
* The windows of Tables 7 and 8 grow with the ``clk`` period, and the figures
  for 10 ns on both clocks are measured, not derived.
* After an APB reset the bridge must see the request line low before it is
  raised again, or it could answer a new transfer with the result of an
  abandoned buffer access. The slave keeps the line low for at least three
  ``pclk`` cycles, which is enough for any ``clk`` period below about three
  ``pclk`` periods.
