.. ============================================================================
.. second_review_cases.rst : packet barrier and late-word flags
.. ============================================================================

=====================================
Packet barrier and late-word flags
=====================================

1 Cause
=======

Directed cases for the second review (S1 to S4 of the design review record)
were added to existing bench cases and run on the design at commit 5a58633.
Two failed:

.. code-block:: text

   BENCH FAIL byte_store: egress beat 306 (packet 30 beat 0): tdata byte 0 is a3,
     expected 43 (word 0 is 2343bfa3, expected 08d78d43)
   BENCH FAIL bank_conflict: egress beat 214 (packet 15 beat 0): tdata byte 0 is 00,
     expected 09 (word 0 is 00000000, expected 5c4f7809)

In ``byte_store`` two reduce_sus packets were regrouped half and half into two
slots. Each slot passed its own ``vpu.sync``, and lane 0 of the second packet
summed partial sums that the other slot had not stored yet. In
``bank_conflict`` a late_sus pair suspended right behind a late load, was
regrouped into another slot, which was not held, and stored the register
before the load word arrived. The two_sus packets (S2) and the bank_store
packets (S3) passed, the latter with request queues filled to eight entries.

2 Change
========

``vpu.sync`` became a barrier for the whole packet. A slot passes in place
only when no other context of its packets is in use; otherwise its waiting
pairs are parked and the slot is freed. When every context of a packet is
parked with no store outstanding, the parked contexts become suspended
contexts of the long class and the status table regroups them. A pair that
leaves a held slot (suspension, park or stop) keeps a late-word flag with the
slot's number, enters no row and is not freed until that slot issues again
without a late hold. The reference model's barrier now orders a packet's
threads also after a suspension, and the handler rule that forbade exchanges
after a ``vpu.sus`` was dropped.

3 Result
========

Table 1 gives the bench check of the sign-off command and the top-level
synthesis before and after. The simulation times were taken on a shared,
loaded machine.

.. table:: Table 1. Before and after

   ==========================================  ================  ================
   Figure                                      Before            After
   ==========================================  ================  ================
   bench runs passed                           7 of 7            7 of 7
   ``handled_gbps``, workload                  53.24             52.97
   ``conversion_gbps``                         70.45             70.25
   lane operations per cycle, copy             6.14              6.14
   simulation time of all runs                 29.6 s            30.9 s
   coverage, lines and branches                98.0% and 96.6%   98.1% and 96.7%
   mutants, all and control                    26 of 30, 20/20   25 of 30, 20/20
   top cells, synthesis                        28,706            30,505
   top registers                               6,555             6,661
   setup slack, layout estimate                +5 ps             +6 ps
   ==========================================  ================  ================

The mutant draw moved with the edits of ``vpu_contexts``. Mutant 21, a
dispatch-state mutant that the workload caught, became an inverted address
bit of the store-count view, which only the pass in place reads. That check
is covered in practice by the late hold and by the banks' read-modify-write
order, so no data test sees the mutant. The other four survivors (8, 16, 19
and 20) survived before as well and change only timing. Put into the RTL by
hand, mutant 20 (a packet released only while no context at all is in use)
lowers ``handled_gbps`` to 44.69, ``conversion_gbps`` to 63.98 and the copy
figure to 5.50, and mutant 19 (the fall-through class of a ``vpu.sus`` in
buffer 0 inverted) lowers ``handled_gbps`` to 27.67. A floor on the workload
figure in the bench would catch both.

4 Not checked
=============

A buffer write cut by a core reset (S6) is covered by the ibuf_reset step of
the resets run, added after this record's first runs. Over 24 rounds, with the
reset 3 cycles later in each, 10 writes ended without ``apb_pslverr``, 10 were
refused with the old word kept and 4 were refused with the new word in the
buffer, which is the exception that the interface states. The bench checks
the late-word flag only behind a suspension. A stop or a park behind a late
load sets it by the same rule, but no case checks their data. The coverage
figures before are those of the previous session's sign-off run.
