.. ============================================================================
.. scratchpad.rst : scratchpad partition datasheet
.. ============================================================================

======================
Scratchpad partition
======================

1 Design
========

The scratchpad partition holds the 16 KB packet memory of Wacke-VPU and both
packet streams. The memory is 16 banks of ``fakeram7_256x32`` behind
``vpu_sram_256x32``. Bank w holds word w of every row, and a row is addressed
by byte address bits 13:6, so a 512-bit row lies at one address in all sixteen
banks. Ingress writes whole rows into a ring of 256 rows, sixteen lanes load
and store single words, bytes and halfwords, and egress reads whole rows of the
oldest released packet.

Every bank has its own arbiter. The requests of each lane wait in a queue of
eight entries whose head is the input register of the arbitration stage. Bank
decode, arbitration and the request crossbar take one cycle from the queue
heads to the macro pins, and the response crossbar takes the next cycle from
the macro outputs to the response registers.

1.1 Modules
-----------

The RTL is split into the modules of Table 1.

.. table:: Table 1. Modules

   =======================  =========================================================
   Module                   Contents
   =======================  =========================================================
   ``scratchpad``           reset and release registers, ``ingress_ready``,
                            ``ingress_win`` and ``ingress_idle``, instances, lane
                            grant
   ``spad_ingress``         beat classification, four-beat skid buffer, ring write
                            pointers, next row-write decision, packet reports
   ``spad_packet_table``    user fields and row counts of resident packets, resident
                            and released counts
   ``spad_request_queue``   one lane's queue (head register and seven stored entries)
   ``spad_bank``            one bank: arbiter, crossbar select, read-modify-write,
                            macro
   ``spad_round_robin``     sixteen-way round-robin arbiter
   ``spad_response``        response crossbar and response registers
   ``spad_completion``      store completion and late flags
   ``spad_egress``          row reader, output buffer, egress stream registers
   =======================  =========================================================

2 Ports
=======

Every output leaves a register, and every input is captured by a register
through at most a few gates. Table 2 lists the ports. The bus of lane n is the
n-th slice from bit 0, and ``req_bits`` and ``resp_tag`` follow the layouts
REQW and TAGW of ``vpu_pkg``.

.. table:: Table 2. Ports

   =====================  =====  ===========  ======================================================
   Port                   Dir    Width        Meaning
   =====================  =====  ===========  ======================================================
   ``clk``                in     1            core clock
   ``rst_n``              in     1            synchronized reset from the top, registered once here
                                              and used as a synchronous reset
   ``scan_en``            in     1            test enable of the queue clock gates
   ``test_mode``          in     1            unused in RTL
   ``scan_in``            in     2            unused in RTL, the chains are stitched in the layout
   ``scan_out``           out    2            0 in RTL
   ``s_axis_tdata``       in     512          ingress beat, word w for bank w
   ``s_axis_tkeep``       in     64           ignored
   ``s_axis_tlast``       in     1            last beat of a packet
   ``s_axis_tuser``       in     24           {length in bytes, entry}, taken from the first beat
   ``s_axis_tvalid``      in     1            beat valid
   ``s_axis_tready``      out    1            a beat is taken at this edge if ``tvalid`` is high
   ``m_axis_tdata``       out    512          egress beat, one row
   ``m_axis_tkeep``       out    64           all ones, but bytes 0 to (L-1) mod 64 on the last beat
   ``m_axis_tlast``       out    1            last beat of a packet
   ``m_axis_tuser``       out    24           ``tuser`` of the packet as received
   ``m_axis_tvalid``      out    1            beat valid
   ``m_axis_tready``      in     1            the beat leaves at this edge if ``tvalid`` is high
   ``req_valid``          in     16           lane request, from the cluster request registers
   ``req_bits``           in     16 x REQW    {tag, write, size, addr[13:0], wdata[31:0]}
   ``resp_valid``         out    16           load response
   ``resp_data``          out    16 x 32      raw bank word
   ``resp_tag``           out    16 x TAGW    tag of the load, returned unchanged
   ``late_slot``          out    4            some request of the slot missed its first cycle
   ``st_done``            out    16           a store of the lane has written its bank
   ``st_done_regset``     out    16 x 2       register set of that store
   ``pkt_new``            out    1            pulse, a packet was accepted
   ``pkt_info``           out    32           {base row, tuser} of that packet, held until the next
   ``pkt_release``        in     1            pulse, the oldest unreleased packet may leave
   ``pkt_drop``           out    1            pulse, a malformed packet was dropped
   ``pkt_sent``           out    1            pulse, the last beat of a packet left egress
   =====================  =====  ===========  ======================================================

3 Ingress
=========

3.1 Skid buffer
---------------

Beats are captured straight into a skid buffer of four beats. ``s_axis_tready``
is a register that is set when the buffer will have a free slot after the
current edge, fewer than eight packets are resident and the ring has a free
row. The free slot at the write pointer is loaded on every ready cycle, and the
pointer moves only when ``tvalid`` is high.

Each beat is stored with its packet's ``tuser`` and two flags, computed as it
is captured: good (the length is 1 to 2,048 bytes and no earlier beat of the
packet was its last row without ``tlast``) and on-last-row (the beat's index
equals ceil(L/64) - 1). Together with ``tlast`` these give the kind of each
beat, listed in Table 3.

.. table:: Table 3. Beat kinds

   ===========================  ==========================================================
   Beat                         Action when it leaves the skid buffer
   ===========================  ==========================================================
   good, not ``tlast``          written to the next ring row
   good, ``tlast`` on last row  written, and the packet is accepted (``pkt_new``)
   good, ``tlast`` early        consumed, the packet is dropped (``pkt_drop``)
   not good, not ``tlast``      consumed
   not good, ``tlast``          consumed, the packet is dropped
   ===========================  ==========================================================

A length of 0 or over 2,048 makes every beat of the packet not good. A packet
whose ``tlast`` is late has its ceil(L/64) rows written, and the following
beats are consumed until ``tlast``, which drops it. A drop returns the ring
write pointer to the packet's first row, so its rows are reused, and a dropped
packet is never reported by ``pkt_new``. The first beat after a reset starts a
packet.

3.2 Row writer
--------------

``ingress_ready`` is a register that is set when the beat at the head of the
skid buffer in the next cycle is a row write and every condition for it holds:
the ring has a free row and fewer than eight packets are resident. It is the
only driver of the net ``ingress_win``, which carries ``(* dont_touch *)`` so
that synthesis neither merges it with the register's output nor connects a
consumer to the register directly. The net has exactly one reader, the
inverter that drives ``ingress_idle`` (no row write in this cycle), and layout
buffers ``ingress_idle`` to every consumer: the banks' grant gating and macro
selects, the skid pop, the ring write pointer, the packet accept, the egress
read, the read-modify-write hold and the grant report. A cone placed between
the register and ``ingress_win`` therefore drives one gate input next to it,
and every consumer follows its output.

Every consumer settles its two outcomes from registers and lets
``ingress_idle`` pick between them in its last gate. The next value of
``ingress_ready``, the skid count and ``s_axis_tready``, the ring and packet
counts, the egress reader state, the queue state and each bank's address, data,
chip enable and write enable are built this way. Two nets carry
``(* keep *)`` only to hold this order in synthesis: the row word at the head
of the skid buffer (otherwise the grant is folded into its four-way select and
drives four selects of 512 bits) and each bank's access without the ingress row
(otherwise the grant is folded into the crossbar select). The head valid bits
of the sixteen queues and the skid count are register outputs.

The macro address and data select must take ``ingress_idle`` itself and not a
registered copy of ``ingress_ready``. Once the revision lets a lane win
against a ready row, such a copy would present the row address and word to a
bank that serves the lane.

A beat that enters an empty skid buffer is written two edges later, because
the decision considers only beats already held. A stream of beats is still
written at one row per cycle. A beat that is only consumed leaves through a
separate register and takes no bank cycle.

The ring has a write pointer, a commit pointer (the first row of the packet
being received) and the egress read pointer, each nine bits wide. A row is
free while the write pointer is less than 256 rows ahead of the read pointer.
Rows read by egress become free one cycle after the read. An accepted packet
occupies ceil(L/64) consecutive rows, wrapping at row 255, and ``pkt_info``
gives its first row. ``pkt_new`` rises at the edge after the last row write.

4 Lane requests
===============

4.1 Queues
----------

Each lane queue has a head register and seven stored entries. A request
arriving at edge t+3 enters the head directly when the queue is empty, or when
the head leaves at that edge and nothing is stored. Stored entries are clocked
through ``vpu_clock_gate``, one gate per entry and one for the head. The pop
comes from the arbitration, so the pointers, valid bits and count are worked out
both for a head that is loaded and for one that stays, and the load picks
between them at the end. An entry
keeps 54 bits: the address bits 13:2, slot, register set, kind and, for a
store, its data placed on its bytes with a byte mask, or, for a load, the low
seven tag bits. A queue never holds more than eight requests, because a slot
with a late request issues no more. No logic guards an overflow, and a
simulation assertion in ``spad_request_queue`` checks it from the edge after
the first reset, so that a simulation started from random states is checked
only once the queue state is defined.

4.2 Arbitration
---------------

Each bank grants, in the order of Table 4, one access per edge.

.. table:: Table 4. Bank order

   =====  ======================  ===========================================================
   Rank   Access                  Condition
   =====  ======================  ===========================================================
   1      ingress row write       ``ingress_win``, all sixteen banks
   2      read-modify-write       this bank has a merged word to write
   3      egress row read         egress wants a row and no bank has a read-modify-write
          (all sixteen banks)     pending
   4      one lane                round robin from the lane after the last one granted
   =====  ======================  ===========================================================

A lane requests the bank of address bits 5:2 of its head. The bank decode is
kept as a one-hot register in the head. A store head does not request while
its own lane has a read-modify-write pending, so that two completions of one
lane never fall on one edge. That test is registered (``head_eligible``) from
the next head and the next read-modify-write state, so the request of a lane is
one gate from its registers. The round-robin pointer moves only on a lane
grant. The grant of a lane is the bank's choice with the ingress term applied
last and once for all banks.

4.3 Stores
----------

A word store writes the bank at its grant. A byte or halfword store reads the
word at its grant and writes the merged word at the next edge at which no
ingress row is written. The merged word is held in the bank while ingress
writes, and the bank grants no lane and blocks the egress read until the write
is done. ``st_done`` and ``st_done_regset`` are loaded at the edge of the bank
write, so a word store reports at its grant edge and a byte or halfword store
at least one edge later. Stores of one lane complete in order.

4.4 Late flags
--------------

A request is late when it is not granted at the edge after it reached its
queue, which is edge t+4 for a request loaded at t+3. A head that stays at an
edge, a head taken from storage and every stored entry are therefore late.
Each queue keeps a valid bit for every stored entry and a late bit for its
head, and ``late_slot[s]`` is loaded at each edge with the OR, over the lanes,
of "the queue holds a late request of slot s". A request that reaches an
empty queue at t+3 and misses the edge t+4 raises ``late_slot`` at t+5. A
request stored at t+3 behind a late head raises it at t+4. The flag stays high
until the edge after the last late request of the slot is granted.

A request stored behind the late head of another slot is late in its own
right. Its load word returns after the slot's next turns have issued, so that
slot must be held as well, or a later turn reads the destination before the
word is written.

5 Load pipeline
===============

Table 5 gives the register loaded at each edge for a load without a bank
conflict, with t the lane issue edge.

.. table:: Table 5. Load pipeline

   =====  ==============================================================================
   Edge   Register loaded
   =====  ==============================================================================
   t+2    lane request register (in the cluster)
   t+3    queue head
   t+4    bank macro, response bank select and tag
   t+5    ``resp_valid``, ``resp_data`` (bank word), ``resp_tag``
   =====  ==============================================================================

A load granted at edge g returns at g+1. Responses of one lane come in the
order of its requests.

6 Egress
========

The reader takes released packets in acceptance order. The next released
packet waits in registers of its own, and the reader moves on to it at the
edge of the last row read of the packet before. It reads one row per cycle in
which egress wins the banks. Each row read arrives in an output buffer that
holds the output register and two more beats. A row is read only when the
beats held and in flight leave room for it after the current edge, so a low
``m_axis_tready`` never loses a beat. Three places cover the two cycles from
the read decision to the row's arrival, so with ``m_axis_tready`` high the
reader reaches one row a cycle. ``pkt_sent`` rises at the edge after the last
beat leaves.

7 Reset and test
================

``rst_n`` is registered once, and the registered value is the synchronous
reset of all control state: queue valid bits and pointers, the skid buffer,
the ring and packet counts, the read-modify-write state, the late and done
flags, the reader and the output valid bits. ``s_axis_tready`` and
``m_axis_tvalid`` also take the pin value directly, so they fall at the first
edge that samples ``rst_n`` low and stay low until the edge after the
registered reset ends. A reset drops every resident packet, and the banks keep
their contents. ``m_axis_tlast`` and ``m_axis_tkeep`` are reset, and other data
registers are not.

The scan ports have no function in RTL, but ``scan_en`` opens the queue clock
gates. ``scan_out`` is 0.

8 Timing and size
=================

The one-cycle path runs from a queue head through the round-robin arbiter of
the bank and the crossbar select to the macro data pins, about fifteen gates. The second long path runs from the same heads
through the grant to the queue's head clock gate, pointers and count. The
ingress beat flags use only short tests on ``tuser``, because the stream's
input delay leaves about 600 ps.

Synthesis at the slow corner (SS, LVT and RVT cells), with the partition's own
test constraints and the layout estimate of the synthesis tool, gives the
results of Table 6. Port delays other than the streams were set to 200 ps.
The figures rest on the typical-only model of the bank macro and are
estimates.

.. table:: Table 6. Synthesis results

   ================================================  ==============================
   Figure                                            Value
   ================================================  ==============================
   Cells                                             50,500
   Registers (and 128 clock gates)                   13,765
   Area, of which 5,504 um2 are the sixteen macros   12,564 um2
   Setup at 1.176 ns, layout estimate                met, 6 ps to spare
   Worst path, layout estimate                       queue head to macro pins
   Worst setup slack before buffering                -259 ps, ``m_axis_tready`` to
                                                     the egress output register
   ================================================  ==============================

The slacks before buffering come from the netlist as written, in which nets
of high fan-out (``m_axis_tready``, the request fields) are not yet buffered.

The planned 26,000 cells do not hold. Table 7 shows where the cells and
registers lie.

.. table:: Table 7. Cells by module

   ===============================  ===========  =========
   Module (instances)               Cells        Registers
   ===============================  ===========  =========
   ``spad_request_queue`` (16)      15,360       7,472
   ``spad_bank`` (16)               13,940       1,248
   ``spad_round_robin`` (16)        2,540        240
   ``spad_ingress``                 6,960        2,249
   ``spad_response``                6,540        960
   ``spad_egress``                  3,660        1,223
   ``spad_packet_table``            890          254
   ``spad_completion``              390          116
   ===============================  ===========  =========

The request crossbar, sixteen selects of 46 bits from sixteen lanes, is most
of the bank modules, and the response crossbar, sixteen selects of 32 bits
from sixteen banks, is most of ``spad_response``. The count is close to the
specification's limit of 52,000 cells before layout buffers, scan and spare
cells are added.

8.1 Layout and the revision reserve
-----------------------------------

Table 8 gives the partition as the committed flow places it and routes it
globally, and the slack report on every path through ``ingress_win`` in the
placed database. Slacks at global route use the router's wire estimate.

.. table:: Table 8. Layout results

   ================================================  ==============================
   Figure                                            Value
   ================================================  ==============================
   Cells after synthesis                             50,698
   Instances after placement (without taps)          58,601
   Setup after placement                             +74 ps, no failing endpoint
   Setup after global route                          -96 ps, total -211 ps on 5
                                                     endpoints
   Paths through ``ingress_win``                     1,540 endpoints, least slack
                                                     289 ps, 95 under 400 ps
   ================================================  ==============================

The reserve of 400 ps is not yet held. The remaining paths end at macro data
pins, round-robin pointers and the egress read pointer, one to four gates
after the buffer tree of ``ingress_idle``. That tree spans the band and takes
up to 500 ps, because placement repair improves only failing paths, so the
reserve must also be given to layout as a constraint. The paths that fail
after global route run from queue heads through the arbiter and the crossbar
select to a bank.

The figures above are those of the first placement. Every repairing stage now
bounds the paths through ``ingress_win`` by the reserve, which is 480 ps since
the spare sets by the arbitration control hold LVT gates for the B1 cone, and
``make reserve`` holds it on the final database (runs ``reserve_bound`` and
``b1_layout``).

9 Conditions on the other levels
================================

The scratchpad relies on the following rules, which the clusters and the top
must keep:

1. A lane never has more than eight requests queued, which the late-slot
   suspension ensures.
2. Lanes of different iterations do not access one address in the same cycle.
   Where two lanes store to one word, the round-robin order decides which
   write comes last.
3. A handler does not write the rows of a packet after its release.
4. ``pkt_release`` is sent only for an accepted, unreleased packet.
5. ``pkt_info`` is sampled with ``pkt_new``.
