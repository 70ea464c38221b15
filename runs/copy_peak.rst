.. ============================================================================
.. copy_peak.rst : copy peak with a copy unrolled over a packet
.. ============================================================================

================================
Copy peak with an unrolled copy
================================

1 Instruction-buffer map
========================

Each case loads one program image into the four buffers of 256 words. The
image holds the common handlers and those that only that case names, and the
``copy`` and ``workload`` cases load the same image. Table 1 gives its map,
printed by ``python3 model/buffer_map.py``, which assembles the handler sources
as the case generator does and fails unless the result equals the case's
``programs.hex``.

.. table:: Table 1. Buffer map of the copy and workload image

   ======  ===========  =====  ===============
   Buffer  Words        Count  Handler
   ======  ===========  =====  ===============
   0       0 to 141     142    filter
   0       142 to 255   114    free
   1       0 to 2       3      split
   1       3 to 15      13     free
   1       16 to 143    128    filter
   1       144 to 175   32     free
   1       176 to 188   13     convert_sus
   1       189 to 255   67     free
   2       0 to 100     101    reduction
   2       101 to 127   27     free
   2       128 to 155   28     copy
   2       156 to 175   20     free
   2       176 to 197   22     load_use
   2       198 to 207   10     free
   2       208 to 227   20     bank_conflict
   2       228 to 239   12     free
   2       240 to 241   2      fault
   2       242 to 247   6      copy
   2       248 to 255   8      free
   3       0 to 80      81     conversion
   3       81 to 95     15     free
   3       96 to 124    29     convert_sus
   3       125 to 159   35     free
   3       160 to 174   15     split
   3       175 to 255   81     free
   ======  ===========  =====  ===============

The generator also assembles every handler into one image, from which it
takes the entry table. No case loads that image, because the handlers that
only one case needs (``illegal``, ``sizes``, ``two_sus`` and the others) fill
most of the free words of Table 1. Table 2 compares the two.

.. table:: Table 2. Free words per buffer

   ======  ========================  ========================
   Buffer  Copy and workload image   Image of every handler
   ======  ========================  ========================
   0       114, longest run 114      16, longest run 11
   1       112, longest run 67       32, longest run 13
   2       77, longest run 27        40, longest run 12
   3       131, longest run 81       14, longest run 6
   ======  ========================  ========================

The remark of run ``payload_account`` that the buffers have no room for
straight-line code holds only for the image of every handler.

2 Unrolled copy
===============

A thread of a 1,024-byte packet owns the sixteen words of its bank, one in
each row. The copy's row shift moves fifteen of them, because row 15 keeps
its contents, so a thread makes 15 loads and 15 stores (30 memory operations,
not 32). The handler ``copy_unrolled`` writes them out in a row. It reads its
inputs, tests the length and forms the word address in seven operations, and
ends with ``vpu.stop``, 38 words in all. Every other length branches to the
copy loop's entry (2:128), so the result equals that of ``copy`` at every
length.

Each load but the first is followed by the store of the word loaded before
it. The first load has no word to store behind it, and the length test
cannot follow it instead, because a packet of one row has no row 1 to load.
The second load therefore waits one turn, and a thread takes 40 turns for its
38 operations, counting the turn after its ``vpu.stop``. That bounds a whole
thread at 16 x 38 / 40 = 15.20 lane operations a cycle.

The 38 words do not fit in buffer 2 beside the copy loop, whose longest free
run is 27 words. Two blocks joined by a jump would fit there, at the cost of
one more turn for the jump, and were not tried. The handler stands at words
142 to 179 of buffer 0, in the free run after the filter. Those words belong
to ``illegal`` and ``two_sus`` in the image of every handler, so the generator
leaves ``copy_unrolled`` out of that image and assembles it only into the
image of its own case. The map script's fit of the new source reads::

    Fit of copy_unrolled: 38 words, placed at 0:142 (38 words)
      case copy: buffer 0 at 142 (114); buffer 1 at 189 (67); buffer 3 at 175 (81)
      case workload: buffer 0 at 142 (114); buffer 1 at 189 (67); buffer 3 at 175 (81)
      every handler: no free run of 38 words

The case ``copy_unrolled`` holds 24 packets of 1,024 bytes, which run the
unrolled code, and then packets of 64, 1, 700, 1,000 and 2,048 bytes, which
take the branch to the loop. The top-level testbench runs it like ``copy``:
the packets wait in the ring with dispatch off, and the egress peak phase
follows.

3 Peak window
=============

The window is that of run ``payload_account``: the first stretch after dispatch
is enabled in which all four slots hold an iteration and no packet has been
released. It holds no row access. Table 3 gives the window with the copy
loop and with the unrolled copy, from ``make account-copy`` and
``make account-copy_unrolled``.

.. table:: Table 3. Copy peak window

   ========================================  ============  ============
   Figure                                    Copy loop     Unrolled
   ========================================  ============  ============
   Cycles                                    221           153
   Operation issued                          1,624         1,176
   Load-use bubble                           0             32
   Branch redirect                           144           16
   Lane operations a cycle                   14.70         15.37
   Lane memory operations a cycle            8.69          12.55
   Longest run with every lane issuing       102 cycles    116 cycles
   Memory operations a cycle in that run     6.90          15.72
   ========================================  ============  ============

The run reports::

    ACCOUNT peak window: 153 cycles, all four slots busy, 0 row accesses
    ACCOUNT   operation issued                     1176
    ACCOUNT   load-use bubble                        32
    ACCOUNT   branch redirect                        16
    FIGURE peak_lane_ops 15.37
    FIGURE peak_memory_ops 12.55
    ACCOUNT longest stretch with every lane issuing: 116 cycles, 15.72 memory operations a cycle

The peak is 15.37 lane operations a cycle against 16. The window holds 1,224
pair-turns, and the 48 that issue nothing follow two rules of the pipeline in
the specification. The 32 load-use bubbles are the turn after each thread's
first load (section 5.1), once for each pair in each of the four slots. The
16 redirect turns are the turns after ``vpu.stop`` (section 5.2) of the two
slots that reached their stop inside the window. Against four whole threads
(160 turns of a slot, 152 issued) the window leaves out five issued turns
(four first turns of the slots dispatched before it opened, and one stop)
and two of the turns after a stop, which is why it reads above the
whole-thread bound of 15.20.

No handler can show 16 in this window. Every thread ends with ``vpu.stop``,
the window closes when the first slot frees, and that slot's turn after its
``vpu.stop`` falls inside it. A window of W cycles therefore reaches at most
16 (W - 1) / W, or 15.90 at 153 cycles. Between the bubbles at the start and
the stops at the end, every lane issued for 116 cycles in a row, and all its
turns but the two ``vpu.stop`` were memory operations. The issue stage, the
request queues and the banks thus sustained the peak of 16 lane operations a
cycle, and the shortfall lies in the rules at the two ends of a thread. The
copy loop also had a run of 102 cycles at 16, before its first taken branch.

The bench's own copy figure, taken over the whole run with dispatch and
egress, is 6.44 lane operations a cycle for this case against 6.45 for
``copy``. It was not analysed further.

4 Checks
========

The monitor holds ``copy_unrolled`` to a window with no row access and no
class but issued, load-use and redirect, as for ``copy``, and to two floors.
The peak must be at least 15.0, which is above the loop's bound of
16 x 14 / 15 = 14.93, and every lane must issue for at least 100 cycles in a
row. With a damaged program in which each word is stored in the turn right
after its own load, the run fails both::

    ERROR: tb/account/vpu_account_tb.sv:304: ACCOUNT copy_unrolled: 11.25 lane operations a cycle at peak, under the floor of 15.0
    ERROR: tb/account/vpu_account_tb.sv:309: ACCOUNT copy_unrolled: every lane issued for 26 cycles in a row at most, under 100

With a program whose first word jumps to the copy loop, the peak reads 14.46
and the run longest at 16 is 60 cycles, and both floors fail again. In both
trials the bench's own copy floor failed as well (5.59 and 5.74 against 5.8).
The trials ran the account target's simulation command, with the same file
list, in a scratch folder whose case held the damaged ``programs.hex``.

The map script fails when a case's ``programs.hex`` differs from its
assembled image, as it did for a copy of the ``copy`` case with one word
changed::

    buffer_map: .../copy/programs.hex differs from the assembled image (word 2:131)

5 Runs and open points
======================

``make account-copy``, ``make account-copy_unrolled`` and
``make account-workload`` pass, and the copy and workload figures are those of
run ``payload_account`` (14.70, and 50.39 Gb/s). The case generator gives the
committed files of every other case unchanged, and the model's unit tests pass
(61 tests, the pending-entry check of the new case among them).

The sign-off benches do not run ``copy_unrolled``, and it ran only in the
simulator on the RTL, not in the sign-off simulator or on a netlist. The
bench prints its ``CASE`` line for it under the name ``copy``. Lengths from 961
to 1,023 bytes also have sixteen rows, but they take the loop. The pending
row for the copy peak stays open at 15.37.
