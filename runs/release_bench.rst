.. ============================================================================
.. release_bench.rst : the design's own bench against the release bars
.. ============================================================================

=============================
Release bench of partitions
=============================

1 Lane cluster
==============

1.1 Cause
---------

At a release only the design's own bench counts for mutants and coverage. The
lane cluster's bench was the top-level testbench with the cluster as
``dut.u_cluster0``, and its own bench (``cluster_tb``) stood as an extra
bench. By the top-level bench alone the cluster's mutants stood at 25 of 30
against the bar of 26 (control 15 of 20), in a trial run of the cluster's
configuration without the extra bench. The survivors were 4, 6, 11, 26 and 29.
Survivors 4 and 26 cannot be seen from the top's ports (the top never sends
``src1_pc`` with a kind other than ALU, and resolves ``vpu.sync`` without the
lanes' outcome). Survivor 6 keeps ``hold_busy`` of slot 3 at zero, survivor 11
drops bit 1 of the slot in the on-time window of local lane 2, and survivor 29
lets lane 0 of pair 0 lead the write port when it has no word to write but its
window matches.

1.2 Top-level cases
-------------------

A case of 16 packets (``late_hold``, handler ``late_pair``) was tried in the
third run of the top-level bench. Every lane loads word 0 of every row and then
a second word of the row whose bank is the low four bits of word 0, so both
loads of every turn fall on one bank for all sixteen lanes. Each word is read
in the first turn that the pipeline rules allow and then replaced by its
complement, and the sums cancel unless a word was read before it was written.
It raised the words held in ``u_cluster0`` in that run from 208 to 1,042, and
the count stayed at 25 of 30 with the same survivors.

The three survivors change only when a held word is written, never its value
or its row, and the top-level bench judges payloads and counts. After the last
late grant of a slot at edge G, the resumed turn reads its registers at G+9 at
the earliest. The other words of the pair and the ALU results of slots that
wait for no word cannot fill all seven edges from G+2 to G+8, because a slot
that waits for a word issues no ALU result, so the held word is always written
in time. With mutant 6 the last egress beat of the run came at cycle 62,178
instead of 62,186, and with mutant 29 at 62,162, with every payload and count
right. The case was not kept, because it caught nothing and the top-level
bench is near its limit of 40 seconds (section 3).

1.3 Port monitor
----------------

A monitor of the cluster's ports, written from the cluster's datasheet, was
then tried in the top-level bench, one instance for each of
``dut.u_cluster0`` to ``dut.u_cluster3``, connected by hierarchical
references. It models the issue and execute registers, the lane masks, the
squash bits, the on-time window, and the write port of each pair with its
ranks and hold buffers, and predicts ``req_valid``, ``st_issued``,
``ctl_valid``, ``hold_busy`` and the fields that the datasheet fixes at every
edge. It agreed with the RTL at every edge of every run and with both
netlists from three random starts and from all ones, and it caught 28 of 30
mutants (6, 26 and 29 besides the others)::

    BENCH FAIL u_cluster0 edge 49613: hold_busy 0101, expected 1101

The sign-off rules do not allow a bench to reach inside the design, and the
design check failed on it::

    fail bench/inside: 48 places where the bench reaches inside the design: tb/vpu_tb.sv:137 dut.u_cluster0, ...

The monitor was therefore taken out again.

1.4 Cluster bench as the design's bench
---------------------------------------

The cluster's own bench, which drives the cluster's ports and checks every
output at every edge against a model of the lanes (run ``cluster_bench``),
became the lane cluster's design bench with all four of its runs, and the
extra bench entry was removed. The top-level cases still reach the four
clusters in the top's own sign-off runs, but no longer in the lane cluster's.

Run on the final netlist, the bench failed at once on ``scan_out``, which it
held to 0 as in the RTL, where the port is tied low. In the layout the scan
chains are stitched after placement, so the netlist's ``scan_out`` carries the
chain's last flop. The check was removed, because the port is inserted by the
layout and the sign-off configuration lists it under ``[[inserted]]``. Table 1
gives the checks of the configuration run with the new bench before the
release run.

.. table:: Table 1. Lane cluster with its own bench as the design's bench

   ===============================  ==========================================
   Check                            Result
   ===============================  ==========================================
   design, bench                    passed, 4 runs
   coverage                         passed, 3 of 3 items
   mutants, all                     30 of 30
   mutants, control                 19 of 20 (survivor 108)
   gatesim                          passed, 8 of 8 (after the scan_out change)
   power                            29.78 mW (27.3 mW on the top-level workload
                                    in run ``release_1_0``)
   ===============================  ==========================================

The cluster's power is now taken from the bench's first run (random operations
of every kind, 10% of load words late), not from the top-level workload at
``u_cluster0``, so the figure was taken again in the release run, and the tops'
drop reads the new figure.

2 Scratchpad B1
===============

2.1 Cause
---------

The B1 scratchpad's own bench is the top-level testbench with
``REVISION_B1`` defined and the scratchpad as ``dut.u_scratchpad``. By that
bench alone its mutants stood at 25 of 30 against the bar of 26 (control 18 of
20), in the trial run without the unit bench. The survivors were 0, 8, 15, 16
and 28.

Mutant 16 keeps bit 5 of bank 2's held merge word at zero. The word is held
only when an ingress row takes the bank in the cycle after a byte or halfword
store read it, and the bit is lost only when byte 0 is not among the stored
bytes and its old value has bit 5 set. Under B1's rule a row yields to any
valid queue head while the skid buffer holds fewer than two beats, so rows of
back-to-back beats landed behind a merge only where a burst started. A trial
probe counted 33 held merges over all banks in a stream of 40 packets, in
three cycles.

2.2 Case
--------

The case ``narrow_store`` was added to the fifth run of the bench, after
``illegal``. It sends 12 packets of 64 to 2,048 bytes to the handler
``convert_narrow``, which gives the result of ``conversion`` by narrow stores.
Lane l takes word l of every row, so it stays in bank l, and writes the
converted word back with a low halfword and then bytes 2 and 3 on even rows,
and with bytes 0 and 1 and then the high halfword on odd rows. Each beat after
the first of a packet follows one or two idle cycles (``beat_gap`` in the case
generator), so the skid buffer seldom holds two beats. A beat held alone
waits for a cycle without a valid queue head, which is the cycle after a
grant, and most rows are then written over a pending merge. The model checks
the result against ``conversion``, so the reference model needed no change,
and the other cases are generated unchanged.

Table 2 gives what the trial probe counted in the case alone on the B1 RTL.

.. table:: Table 2. Held merge words in narrow_store

   ==============================================  =====
   Count                                           Value
   ==============================================  =====
   held merges, all banks                          369
   held merges, bank 2                             23
   bank 2, byte 0 not stored and its bit 5 set     14
   ==============================================  =====

2.3 Result
----------

Table 3 compares the trial mutants run without the unit bench (``signoff run
build/trial/scratchpad_b1.toml --only mutants -j 4``) before and after, with
the case of 12 packets. A first form of the case, of 20 packets, gave the same
figures.

.. table:: Table 3. B1 scratchpad mutants by the top-level bench alone

   ========================  ======================  ======================
   Figure                    Before                  After
   ========================  ======================  ======================
   Mutants caught, all       25 of 30                26 of 30
   Mutants caught, control   18 of 20                19 of 20
   Survivors, all            0, 8, 15, 16, 28        0, 8, 15, 28
   Survivors, control        100, 102                100
   ========================  ======================  ======================

The run ended ``PASS  mutants      2 of 2 items passed, 527 s``. The failing
lines of the two caught mutants were these::

    16: BENCH FAIL narrow_store: egress beat 0 (packet 0 beat 0): tdata byte 8 is 0c, expected 2c
        (word 2 is 5675540c, expected 5675542c)
    102: BENCH FAIL narrow_store: egress beat 0 (packet 0 beat 0): tdata byte 16 is 7d, expected 99
        (word 4 is b2e7a07d, expected b2738199)

Mutant 102 is the reset of bank 4's held-word flag.

2.4 Why four survive
--------------------

Mutant 0 inverts a constant of the byte mask that a load or word store takes
into the queue entry of lane 0. That mask reaches only the merge of a
read-modify-write, which a load or word store never opens, so the mutant
changes no write. This was found by reading the RTL and the mutated netlist,
and no proof was run. Mutant 28 stays as release 1.0 gives it.

Mutant 15 clears bank 0's round-robin pointer in every cycle in which the bank
is free and no lane asks for it. It changes only which of several lanes at
bank 0 is granted first, and "Wacke-VPU interface", section 6, leaves that
order free, as it does for two stores to one word from two lanes without a
``vpu.sync`` between them. A case built on that order would fail a correct
design, so none was written.

Mutant 8 gives the A0 rule, in which a ready row always wins. Packets, egress
data and counters are the same in both revisions, so it changes only when
rows are written. A lone beat's packet is then accepted earlier while lanes
contend, which ``STATUS`` (``resident``) could show to a bench that polls it
during a long bank conflict. That check needs a new step in the testbench
and was not written.

2.5 A0 scratchpad
-----------------

A0's scratchpad has the same design bench, the top-level testbench with the
scratchpad as ``dut.u_scratchpad``, and no extra bench. By it alone it met the
bars before the change (26 of 30 and 18 of 20, survivors 0, 15, 16 and 30, in a
trial run of the same day), and the new case runs there too.

3 Bench time
============

The sign-off command asks for all runs of a bench under 40 seconds together,
because gate-level simulation and mutants repeat them. The top-level bench was
over that before this change: run ``release_1_0`` noted 42 s for A0's
scratchpad, 40 s for the top and 49 s for B1's scratchpad and top. With
``narrow_store`` the B1 scratchpad's check (``--only design,bench -j 4``, on an
otherwise idle machine) noted::

    note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow

The note is not a failure, and the runs were not shortened for it. The case
``late_hold`` of section 1.2 was not kept, partly for this reason.
