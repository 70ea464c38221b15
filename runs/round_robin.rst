.. ============================================================================
.. round_robin.rst : the bank's round-robin order seen at the top's ports
.. ============================================================================

======================================================
The bank's round-robin order seen at the top's ports
======================================================

1 Fault and case
================

Each bank grants lanes by round robin from the lane after the last one
granted, and its pointer moves only on a lane grant (section 4.2 of "Scratchpad
partition"). The one-line fault of ``spad_round_robin.sv``

.. code-block:: text

   line 44, old: end else if (advance) begin
            new: end else if (!(advance)) begin

holds the pointer while the bank grants a lane and moves it in every other
cycle: to zero in an idle cycle, past the lane that would have been granted
in a cycle that the bank gives to another access. It changes only which lane
waits, and it reaches the top's ports only through the order between lanes
at a bank. The specification leaves that order free for handlers
("Wacke-VPU interface", section 6), so every other handler of the benches
avoids a same-word store by two lanes without a barrier between, and the
model refuses one as a race; the other cases check data and counts, not the
cycle at which a lane is granted, and none of them shows the fault.

The order becomes visible at the ports where two lanes store one word in one
cycle: the lane granted last leaves its word (rule 2 in section 9 of
"Scratchpad partition").
The handler ``round_robin`` (0:0, alone in its image) takes c from bits 3:0
of the packet's length. Lane l first stores 0x100 + l to word (l + c) & 15 of
row 0, so that every bank b takes the store of one lane, P = (b - c) & 15.
Then, for b = 0 to 15, each after a ``vpu.sync``, which waits for the stores
before it, every lane stores 0x500 + l to word b of row 1. The iteration has
not diverged, so the sixteen stores issue in one turn and reach bank b in one
cycle; the round robin from the lane after P grants lane P last, and word b
of row 1 must leave as 0x500 + P. With the fault the pointer is at zero after
the barrier's idle cycles, so lane 15 comes last unless a cycle of the burst
goes to another access, and the word is 0x50F instead. The case ``round_robin`` has 16 packets of 209 to 1,993 bytes, one for
each c, so that every bank meets every lane as the last one granted before its
burst; each packet is offered after the one before has left, since another
packet's lanes would move the pointers.

The model settles such a store (``settle_bursts`` in the model): where every
lane stores a word once in an epoch at one PC, on a path that took no
transfer since the entry, and nothing else uses the word's bank in that
epoch, the word is that of the last lane granted at the bank before, which
the model keeps over the packet's epochs (a settled burst's lane, or the one
lane whose stores alone used the bank in the last epoch that used it). Any
other store of one word by two lanes without a barrier is still a race, which
the model refuses, and so is every burst of a case that the bench does not
run one packet at a time (the model settles bursts only for the cases it
lists as run alone, ``round_robin`` alone). Five unit tests of the model
cover the rule: a settled burst, a second burst after an epoch that did not
use its bank, and three that are refused (without the packets run alone,
after every lane loaded the bank, and after a taken branch).
``reference.py`` computes the case's result directly from the length.

2 Runs
======

Table 1 gives the case in the simulator on the RTL of each revision, with
and without a fault (commit f94b70f; C0 carries B1's RTL). The second fault
is the sign-off command's mutant 7 of the top, put by hand into a scratch
copy of ``spad_round_robin.sv`` (bit 7 of bank 2's pointer held at 1).

.. table:: Table 1. Case round_robin in the simulator, commit f94b70f

   ===================  ==================================  ======================================
   RTL                  fault                               outcome
   ===================  ==================================  ======================================
   A0                   none                                passes: 16 packets, cycles 5028 to
                                                            18551
   B1 (patched copy)    none                                passes: 16 packets, cycles 5096 to
                                                            18619
   A0                   line 44, ``!(advance)``             fails at packet 0: word 0 of row 1 is
                                                            0000050f, expected 00000504
   B1 (patched copy)    line 44, ``!(advance)``             fails the same way
   A0                   bank 2's ``above[7]`` held at 1     fails at packet 2: word 2 of row 1 is
                                                            00000506, expected 0000050f
   ===================  ==================================  ======================================

On A0's RTL with the fault at line 44, each of the ten bench groups of the
top's list without ``round_robin`` passed in the simulator (commit 717e534),
so no other case shows the fault.

A probe of A0's banks in the case's run (a scratch copy of ``spad_bank.sv``
that prints each cycle in which more than one lane requests, not committed)
saw all sixteen requests of each of the 256 bursts arrive in one cycle, and
the grants of each burst follow the lanes in turn from one lane round to the
one before it (the last grant, with one request left, is not printed).

The case runs in the group ``regroup_sync-egress_mixed-status_idle-redirect_join-round_robin``
of every bench list of the tops and the scratchpads, which keeps the number
of runs of each list (12 at B1 and C0, the sign-off command's most).
3 Checks by the sign-off command
================================

The mutant checks (``make mutants-LEVEL``, the sign-off command's draw) ran
at commit f94b70f on the six levels whose bench lists hold the case, two at a
time at 7 or 8 cores each. Table 2 gives their outcome beside run
``lost_turn``'s.

.. table:: Table 2. Mutants caught, all / control

   ==============  ===============  ================================  ============================
   Level           run lost_turn    run round_robin                   survivors now
   ==============  ===============  ================================  ============================
   wacke_vpu       27 / 20          28 / 20                           16, 21
   wacke_vpu_b1    27 / 20          28 / 20                           16, 21
   wacke_vpu_c0    27 / 20          28 / 20                           16, 21
   scratchpad      28 / 19          29 / 19                           0, control 100
   scratchpad_b1   29 / 19          29 / 19 (28 / 19 by the           0, control 100
                                    top-level bench alone)
   scratchpad_c0   29 / 19          29 / 19 (28 / 19 by the           0, control 100
                                    top-level bench alone)
   ==============  ===============  ================================  ============================

The mutants newly caught are the top's 7 (bit 7 of bank 2's round-robin
pointer stuck at 1) and A0's scratchpad's 15 (``lane_any`` stuck at 1 in a
bank's ``advance``, which moves the pointer in idle cycles), both in the
group that holds ``round_robin``. For B1's and C0's scratchpads the command
notes 93.3% (28 of 30) by the design's own bench alone, the top-level bench,
against 90.0% in run ``lost_turn``; the 29th, mutant 8 (``lane_waiting`` held
at 0 in B1's row-write rule), is caught by B1's unit bench of the scratchpad
alone.

The lock, design and bench checks (``make design-LEVEL``) ran at commit
25f6e7a, one level at a time with nothing else running. Each passed, with the
figures of run ``lost_turn`` (payload 50.39 Gb/s in 4,977 cycles at A0 and
B1, 59.02 Gb/s at C0). Table 3 gives the bench's time, which the command
notes when it is over 40 s; this machine is not the one of run
``bubble_read``, so the times are not comparable with that run's.

.. table:: Table 3. Bench runs by the sign-off command, commit 25f6e7a

   ==============  ====  ====================  ===========================
   Level           runs  checks                runs' time in all (note)
   ==============  ====  ====================  ===========================
   wacke_vpu       10    14 of 14 passed       no note (at most 40 s)
   wacke_vpu_b1    12    16 of 16 passed       43 s
   wacke_vpu_c0    12    16 of 16 passed       45 s
   scratchpad      10    13 of 13 passed       no note
   scratchpad_b1   12    15 of 15 passed       45 s
   scratchpad_c0   12    15 of 15 passed       48 s
   ==============  ====  ====================  ===========================

The lines of each run are in ``runs/excerpts/round_robin/``.

4 Build
=======

The machine was new, so the main build ran its chain (``make final views
top-final handoff b1-rtl b1-synth b1-layout b1-handoff c0-build``) from an
empty build folder at commit 3a8e820. The release guard found the final DEF,
netlist, SPEF and GDS of every level of A0, B1 and C0 equal to release 1.3's.
No RTL changed, so no layout, equivalence or whole sign-off run was needed
for the case, and none was made.

The CI command, ``.ci/run`` on a clean clone of commit 717e534 with HOME an
empty folder and nothing else running, ended with ``ci: 21 passed, 0 failed``
after 23 minutes. Its coverage of A0's three levels equals run
``lost_turn``'s (cluster and scratchpad 100 / 100%, top 99.2 / 98.2% of lines
and branches), and its mutants are those of Table 2 for A0 (the cluster
30 / 19, with control mutant 108 surviving as before).

Not run for this change: coverage of B1's and C0's levels, the mutants of
C0's cluster (the cluster's bench does not hold the case) and whole sign-off
runs.
