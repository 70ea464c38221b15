.. ============================================================================
.. design_review.rst : design review findings and their cover
.. ============================================================================

=======================
Wacke-VPU design review
=======================

1 Findings
==========

The specification was reviewed before design work began, against the
requirements alone. The review worked concrete cases through it and reported
only faults that it could show. Each finding below keeps its number and gives
the failing case, the severity, the change made and the test or run that
covers it. Tests are runs of the testbench with the plusargs shown, and runs
are recorded in ``runs/``.

Table 1 lists the serious findings.

.. table:: Table 1. Serious findings

   ===  ==========================================  =============================================  ==========================================
   No.  Failing case                                Fix                                            Covered by
   ===  ==========================================  =============================================  ==========================================
   R1   ``lw x5`` writes at t+6, but the slot's     The turn after a load issues nothing that      ``+test=load_use``, and an assertion that
        next turn reads at t+5, so a dependent      writes a register or reads the load's          no operation in that turn reads the
        ``beq`` or ``sw`` uses the old x5.          destination. The scheduler makes it a bubble.  destination
   R2   Two handlers share buffer 1 at words 16     A status-table row collects only contexts      ``+test=shared_buffer``, checked against
        and 96. A long row of filter and            suspended at the same ``vpu.sus`` (PC match).  the reference model, and an assertion that
        conversion pairs needs buffer 1 at both                                                    a slot never reads one buffer at two PCs
        PCs in one cycle.
   R3   Pair 2 splits on a ``beq``. Lane 4 goes     A pending entry per pair and slot holds the    ``+test=split``, every pair split on data
        to the target, and lane 5's PC is kept      other lane's PC and mask. Fragments meet at
        nowhere while the other pairs move on.      each ``vpu.sync``, where the split pair runs
                                                    its pending path.
   R4   One 64-byte packet suspends with five       A partial regroup starts whenever every        ``+test=lone_packet`` (a lone packet and
        pairs long and three short. Neither row     resident iteration is suspended and no         the tail of a burst) under the bench's
        fills, and egress order holds every later   packet can be dispatched.                      watchdog
        packet behind it.
   R5   A handler ends with a byte store. An        A pending read-modify-write ranks above the    ``+test=byte_store`` (final byte store in
        ingress burst holds the banks, and the      egress read. Stores complete at the bank       an ingress burst, and a reduction passing
        egress read then wins over the pending      write and are counted per context. Release     partial sums through the scratchpad)
        write, so the old byte leaves.              waits for a zero count, and ``vpu.sync``
                                                    waits for the iteration's stores.
   R6   Four-entry queues and a grant known 7       Queues of eight entries. A slot with a late    ``+test=copy`` (``FIGURE
        cycles after issue cap lane traffic at      operation is suspended, so at most two are     lane_ops_per_cycle``), and an assertion
        16 x 4/7 = 9.1 operations per cycle,        ungranted per slot and lane. No credit count   that no request queue overflows
        against a peak of 16.                       is kept.
   R7   At 48% a 17,000 um2 scratchpad leaves       The band is sized from its register            first synthesis and placement of the
        2,542 um2 for cells, but its registers      inventory, and the die widened to about        scratchpad, with the utilization check
        alone take about 2,160 um2 as scan flops.   240 um.
   R8   With lane ports at the band's corners the   Lane ports, queues, arbiters and both          global route of the placed scratchpad,
        middle cut carries about 1,800 signals      crossbars stand at the centre of the band,     with overflow and the congestion map
        against the tracks available.               so the worst cut carries about 1,150.
   R9   B1's cone starts at queue-head valids up    The cone's inputs and spare sets stand at      slack of those paths in every A0 sign-off
        to 200 um from ``ingress_win`` and adds     the centre. 400 ps is kept on every path       run, and the B1 trial on A0's routed
        450 to 500 ps, against 250 ps kept. A       through ``ingress_win`` and on                 database
        cloned ``ingress_win`` could leave the      ``regroup_select``. Both nets are single and
        skid pop on A0 logic.                       feed every consumer.
   R10  Under full traffic a waiting APB write      An APB access takes the first read cycle of    ``+test=apb_busy``, with the redirect
        hangs ``apb_pready``, and one that takes    the buffer that is not a redirect read. The    latency assertion running
        a redirect read delays the new path to 10   displaced slot loses one turn.
        cycles, against the limit of 8.
   R11  70 um clusters on a 200 um die leave        Partitions abut with channels of at most       the floorplan check, which measures every
        60 um between ``u_cluster0`` and            10 um. The top's logic stands in a strip       gap between partitions
        ``u_cluster1``.                             along the north edge and in the channels.
   ===  ==========================================  =============================================  ==========================================

Table 2 lists the minor findings.

.. table:: Table 2. Minor findings

   ===  ==========================================  =============================================  ==========================================
   No.  Failing case                                Fix                                            Covered by
   ===  ==========================================  =============================================  ==========================================
   R12  A split pair classed as long stretches a    A split pair's class follows its summed        ``+test=workload`` (``FIGURE
        regrouped iteration to long plus short.     remaining length. With one class bit that      handled_gbps``)
                                                    sum is always long, so a long regrouped
                                                    iteration holding a split pair can still run
                                                    long plus short. The throughput run measures
                                                    the cost.
   R13  Squashed memory operations leaked credits.  Removed with the credit count (R6).            the R6 queue overflow assertion
   R14  A core reset shorter than a ``pclk``        The core's reset state is carried into the     ``+test=short_reset`` and
        period is not seen by the APB side.         APB domain and held until sampled. The         ``+test=core_reset`` (both in
                                                    windows are given in cycles.                   ``+test=resets``), with an access in
                                                                                                   flight and in the first cycle after reset
   R15  The band's track and signal counts were     Recounted with R8.                             the R8 global-route run
        wrong (about 1,900 signals, and more
        tracks than stated).
   R16  A two-beat skid buffer makes "less than     The skid buffer holds four beats.              ``+test=skid`` in A0, and the B1 testbench
        half full" mean empty, so B1's change                                                      case
        does nothing.
   ===  ==========================================  =============================================  ==========================================

A second review worked further cases through the specification: barriers
after a regroup, the fill of a partial regroup, the late hold, late loads of a
pair that leaves its slot, the revision's setup reserve, and core resets.
Table 3 lists those that held for the specification as it then stood,
numbered S1 to S6 after the cases of that review so that they are told apart
from the findings above.

.. table:: Table 3. Second review

   ===  ==========================================  =============================================  ==========================================
   No.  Failing case                                Fix                                            Covered by
   ===  ==========================================  =============================================  ==========================================
   S1   Packet P's pairs 0 to 3 and packet Q's      ``vpu.sync`` is a barrier for the whole        ``+test=byte_store`` (two reduce_sus
        pairs 4 to 7 take the long path and are     packet. A slot that does not hold all of its   packets whose halves take opposite paths,
        regrouped into one slot, the rest into      packets' contexts parks its waiting pairs      then two more), and an assertion that a
        another. Each slot passes its own           and is freed. When every thread of the         context is parked only while active
        ``vpu.sync``, and lane 0 sums partial sums  packet has arrived and its stores are
        of the other half before they are stored.   complete, the parked pairs are regrouped
        A slot that waited for them instead could   through the status table.
        hold the slot that they need.
   S2   The long row resumes in buffer 1 at word    None needed in the design: the table binds     ``+test=shared_buffer`` (three two_sus
        3 and the short row at word 228, and a      one word per buffer for both rows, so a        packets, suspensions at 0:187 and 1:227
        partial regroup fills one from the other,   context that resumes elsewhere in a bound      that both resume in buffer 1), and the
        so one slot needs buffer 1 at two words.    buffer waits for a later binding.              one-word-per-buffer assertion
   S3   All four slots store into bank 0 in         None needed in the design: the late hold is    ``+test=bank_conflict`` (six bank_store
        successive turns. A hold decided at t+8     applied at the issue register (t+7), so the    packets, six word stores per lane into
        lets a third store issue, and a queue of    turn at t+8 is a bubble and a slot has at      bank 0) with the queue overflow assertion
        eight overflows.                            most two ungranted operations per lane.
   S4   A ``vpu.sus`` follows a late load. The      A pair that leaves a held slot (suspension,    ``+test=bank_conflict`` (five late_sus
        pair is regrouped into another slot, which  barrier or stop) carries a late-word flag      packets), and an assertion that no regroup
        is not held, and reads the register         with the slot's number. It enters no row and   takes a flagged context
        before the late word is written.            is not freed until that slot's hold ends.
   S5   A0's ``ingress_win`` is driven by the       The bound now holds in every session that      ``make reserve-scratchpad`` and
        ``ingress_ready`` register alone, so the    repairs timing, and the reserve check times    ``make reserve-wacke_vpu`` on the final
        reserve can only be held on paths that      every path out of ``ingress_ready`` through    databases (+451.4 ps; +529.4 and
        start there. Placement bounded them, but    ``ingress_win`` and into and out of            +670.3 ps)
        the clock-tree and routing repairs did      ``regroup_select`` on each level's final
        not, and the routed scratchpad kept         database, failing when it finds no path.
        +102.3 ps of the 400 ps.
   S6   A buffer write reaches the SRAM and a core  None needed in the design: the interface       ``+test=resets`` (ibuf_reset: 24 core
        reset then cuts the acknowledge, so it      states that such a write may remain although   resets, each a little later behind a
        ends with ``apb_pslverr`` but the new word  it ends with ``apb_pslverr``, and that         buffer write)
        stays.                                      software writes the word again.
   ===  ==========================================  =============================================  ==========================================

2 Status
========

Table 4 gives the state of each cover, the bench runs at commit bfd4609 and
the layout covers at commit bdb2be5 (run ``layout_second``). The bench runs
were made by the sign-off command's bench check (all seven runs passed), and
the layout runs are recorded in ``runs/``, where placement figures, and timing
that rests on the SRAMs' typical view, are estimates.
A cover is marked passed only when its run passed on the design of that
commit.

.. table:: Table 4. Status of the covers

   ===================================  ==========  ================================================
   Cover                                Findings    Result
   ===================================  ==========  ================================================
   ``load_use`` case                    R1          passed
   ``shared_buffer`` case               R2          passed
   ``split`` case                       R3          passed
   ``lone_packet`` case                 R4          passed
   ``byte_store`` case                  R5          passed
   ``copy`` run                         R6          passed functionally; 6.1 lane memory operations
                                                    per cycle against 16, open
   ``apb_busy`` case                    R10         passed
   ``workload`` run                     R12         passed; 53.2 Gb/s against 100, open
   ``resets`` run (core, short core     R14         passed
   and APB resets)
   ``skid`` case                        R16         passed in A0
   load-use assertion                   R1          in the RTL, never fired
   load latency assertion (t+6)         R1          in the RTL, never fired; seen firing when
                                                    on-time responses were forced to wait
   redirect latency assertion (8)       R10         in the RTL, never fired
   queue overflow assertion             R6, R13     in the RTL, never fired
   one-word-per-buffer assertion        R2          in the RTL (a regrouped context resumes at its
                                                    buffer's bound word), never fired
   scratchpad synthesis and placement   R7          passed: 50,698 cells at synthesis (run
                                                    ``rtl_timing_merge``), 48.0% at the start and
                                                    53.6% after layout on a 232 um band (run
                                                    ``layout_second``)
   scratchpad global route              R8, R15     passed: no overflow at global route, and no
                                                    violation after detailed routing (run
                                                    ``layout_second``)
   floorplan check                      R11         run on the placed scratchpad and lane cluster
                                                    by CI and ``make signoff``, both passing
                                                    (``make check-floorplan``, run
                                                    ``lost_turn``); channels measured 7.97
                                                    to 8.23 um, aspect 1.18 (run ``layout_second``)
   A0 hook slack                        R9          ``make reserve`` passed on the final databases
                                                    (run ``layout_second``): ``ingress_win``
                                                    +451.4 ps, ``regroup_select`` +529.4 ps out and
                                                    +670.3 ps in, against 400 ps; the sign-off
                                                    runs have not finished
   B1 trial and B1 testbench case       R9, R16     not run
   ===================================  ==========  ================================================

The bench covers of Table 3 were run with the sign-off command's bench check,
on the design before and after the fixes of S1 and S4. The cover of S5 was run
on the final databases of run ``layout_second`` (commit bdb2be5). Table 5
gives the results.

.. table:: Table 5. Status of the second-review covers

   ===================================  ==========  ================================================
   Cover                                Findings    Result
   ===================================  ==========  ================================================
   reduce_sus packets in                S1          failed before the fix (packet 30, word 0 of its
   ``byte_store``                                   sum wrong), passed after it
   two_sus packets in                   S2          passed before and after
   ``shared_buffer``
   bank_store packets in                S3          passed before and after, with request queues
   ``bank_conflict``                                filled to eight entries and never beyond
   late_sus packets in                  S4          failed before the fix (packet 15 stored the
   ``bank_conflict``                                stale register), passed after it
   parked-context, late-word, row-cell  S1, S4      in the RTL, never fired
   and release assertions
   ``make reserve-scratchpad`` and      S5          +102.3 ps on the routed scratchpad before the
   ``make reserve-wacke_vpu``                       fix, passed after it: ``ingress_win``
                                                    +451.4 ps over 1,540 endpoints,
                                                    ``regroup_select`` +529.4 ps out (33
                                                    endpoints) and +670.3 ps in (17 paths)
   ibuf_reset step in ``resets``        S6          passed: 10 writes taken, 10 refused with the
                                                    old word and 4 refused with the new word, which
                                                    the plan's rule of no effect would have failed
   ===================================  ==========  ================================================

3 Review of the egress priority proposal
========================================

The pair-turn account of the workload (run ``payload_account``) proposed that
the egress row read lose a bank to a lane request while the egress output
buffer holds two or more beats. The proposal changes the bank order, so it
was reviewed before any RTL was written, against the specification, the
interface and the account. The review modelled the egress reader cycle by
cycle and ran no simulation, synthesis or layout. Table 6 gives its findings.
The change was not built (finding P1), and the handled payload stays open.

.. table:: Table 6. Egress priority review

   ====  ==================================================  ========  ================================================  ==============================================
   Case  Failing case                                        Severity  Fix or reason for none                            Test or run
   ====  ==================================================  ========  ================================================  ==============================================
   P1    The workload keeps ``m_axis_tready`` high, so the   medium    Not built. A gain needs idle cycles inside a      workload run with the account monitor and a
         buffer never holds more than one beat and the                 packet under a hard bound, measured by the        count of yielded cycles
         rule never fires: a gain of 0, not the +6.9%                  workload run
         estimated from the account
   P2    Receiver ready 4 cycles and stalled 4, a lane       medium    None while the rule is a threshold on the three   bench phase with toggled ready during lane
         request in every cycle: the stream falls from                 places                                            traffic, against A0
         0.500 to 0.375 beats a cycle
   P3    The read grant exists twice (``egress_select``      high      Yield all sixteen banks and drive the reader's    assertion that the reader's read equals the
         and the reader's own); a lane term in one of them             read from the one grant net                       banks' egress grant, and the egress data check
         frees a row that was never read
   P4    A threshold that subtracts this cycle's drain puts  medium    Register the threshold beside the read decision   synthesis and layout timing from
         ``m_axis_tready`` on the one-cycle path to the                                                                  ``m_axis_tready``
         macro pins
   P5    A 16-way OR of queue heads at the start of both     medium    Merge it into the read-modify-write OR, built     scratchpad layout and ``make reserve``
         long paths of the bank arbitration                            from registered head bits
   P6    No revision is named; as a B1 change it breaks      medium    An A0 change, with the bank order restated as a   A0 sign-off and the B1 patch check
         the two-change rule of the metal-only revision                rule in the interface
   P7    Byte stores from two lanes to banks 0 and 1 in      low       A0 behaviour, bounded by resident work; stated    ``byte_store`` with egress streaming, longest
         alternate cycles keep a read-modify-write open,               here                                              egress wait
         so egress waits at any buffer level
   P8    An OR of the queue heads in A0 would be taken by    low       Use the registered head bits, or redo the B1      B1 trial and its gate list
         the B1 cone in place of spare gates                           trial
   ====  ==================================================  ========  ================================================  ==============================================

4 Review of revision C0
=======================

Revision C0 takes B1's RTL to a clock of 1.0 ns in A0's outline and pins
("Wacke-VPU specification", section 13). It changes the budgets, the drop
split and the flow's repair, but not the architecture. Table 7 gives the
cases of the review of C0, with the cause of A0's egress hold cells, which
was settled before C0's hold repair was set up.

.. table:: Table 7. Review of revision C0

   ====  ==================================================  ========  ================================================  ==============================================
   Case  Failing case                                        Severity  Fix or reason for none                            Test or run
   ====  ==================================================  ========  ================================================  ==============================================
   C1    At 1 GHz each level draws about 1.176 times A0's    high      The 3% per rail is shared as 1.8% at the top and  drop checks of the sign-off runs
         power. A0's top dropped 1.35% on VSS against its              1.2% in each partition, whose 0.66% and 0.34%     ``wacke_vpu_c0``, ``lane_cluster_c0`` and
         share of 1.5% (run ``release_1_0_1``), which                  become about 0.78% and 0.40%. The macros are      ``scratchpad_c0``, against 1.8% and 1.2%
         becomes about 1.59%.                                          assumed at 2.36 and 1.77 mW.
   C2    A C0 setting put into a shared stage script, or a   high      C0 has its own SDC by mode, settings file per     ``make release-guard``, with A0 and B1 rebuilt
         default changed there, rebuilds A0 or B1 to other             level and build folder. A shared stage script     to the digests of the release list
         databases, and the released parts can no longer be            takes a new setting only with A0's value as its
         rebuilt from the same checkout.                               default.
   C3    Closing the execute stage (1,125.7 ps as built)     high      None in the RTL, which is B1's unchanged. The     run ``fast_grade_timing``, and the equivalence
         with an added register costs four cycles in the               layout closes the stage by sizing, placement and  check against B1's RTL in ``lane_cluster_c0``,
         barrel. A load then takes 10 cycles against 9, a              the late SLVT swap, and every class of path       ``scratchpad_c0`` and ``wacke_vpu_c0``
         redirect 10 against 8, and the netlist is no                  reaches 1000 ps with SLVT on at most 15.9% of a
         longer equal to B1's RTL.                                     level's cells.
   C4    With the testbench of release 1.0 the lane          medium    The testbench is locked as released in 1.0.1      run ``release_bench``, and the release bars
         cluster's mutants stood at 25 of 30 and the B1                (commit a0f0e02), after the cluster's own bench   (``--release``) of ``lane_cluster_c0`` and
         scratchpad's at 25 of 30, against the release bar             became its design bench and the ``narrow_store``  ``scratchpad_c0``
         of 26, so C0's partitions, which take B1's RTL,               case was added. A bench that C0 needs goes in a
         would fail the release bars.                                  file of its own.
   C5    Floors in Gb/s at the period given stand 15% and    medium    Every floor counts payload bits or lane           runs ``bench_floors`` and ``workload_window``,
         21% under the design's own figures at 1.0 ns, so a            operations a cycle (58.8 and 78.2 bits, 5.8       and the bench of ``wacke_vpu_c0`` at 1.0 ns
         mutant that slows the workload by 7.1% (55.00                 operations). At 1.0 ns the workload takes 4,997
         Gb/s) passes.                                                 cycles, 0.37% above its floor, a length set by
                                                                       the issue slot that the first beat meets.
   C6    About 400 ps of hold cells on every egress path at  high      The cells come from the top's hold repair         run ``egress_hold_cause``, and C0's flat
         SS (2,577 cells on A0's 602 egress paths) hold the            keeping slack in hand (a median of 88.0 ps added  timing at FF and the hold checks of
         unit's ports to 1,081.5 ps with SLVT, while flat              at FF), not from the budget, the view or the      ``wacke_vpu_c0``
         timing at FF meets hold at every egress port by               clock. Every C0 repair stops at the 20 ps
         32.8 ps with no cell.                                         margin, the routed ECO repairs hold under 20 ps,
                                                                       and the minimum output delay stays 0 ps.
   ====  ==================================================  ========  ================================================  ==============================================

Runs ``egress_hold_cause``, ``workload_window``, ``bench_floors``,
``release_bench`` and ``fast_grade_timing`` were made on A0's and B1's RTL
and databases. A cover that names a sign-off run of C0 or the release guard
holds only once that run is recorded in the runs table.
