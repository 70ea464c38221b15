.. ============================================================================
.. regroup_trigger.rst : partial regroup trigger study
.. ============================================================================

==========================
Partial regroup trigger
==========================

1 Cause
=======

A partial regroup starts, as built, only when the deciding slot is free, the
other three slots are free, the status table holds contexts and no packet can
be dispatched. Packets leave in acceptance order, so a packet whose pairs wait
in a row that never fills holds every later packet, and the unit drains all
four slots before the waiting pairs run again.

The failing case, taken from the workload with the filter classed long and
short (the shorter handlers before the class change), runs as follows. The
first filter packet is dispatched at cycle 21 and suspends with some pairs
long and some short, so neither row fills. The reduction and conversion
packets dispatched at cycles 38 and 55 finish, but they cannot be released
ahead of the filter packet. The second filter packet (cycle 72) suspends in
the same way, and every later dispatch waits for a free register set in every
pair. Ingress stops at eight resident packets. Because some slot is busy with
a running or regrouped iteration at almost every decision, the partial regroup
condition is rarely met, and the first release comes at cycle 1,401. Egress
is idle for the first 1,400 cycles of a run in which a 1,024-byte packet is
due about every 70.

2 Variants
==========

Three variants were measured on a scratch copy of the RTL. The design was not
changed.

.. table:: Table 1. Trigger variants

   =======  ======================================================================
   Variant  Partial regroup condition at a free slot
   =======  ======================================================================
   V0       as built: table not empty, other three slots free, no dispatch possible
   V1       table not empty, no dispatch possible
   V2       table not empty, ahead of dispatch
   V3       table not empty, and no dispatch possible or a context of the oldest
            unreleased packet is suspended (a registered flag from the packet table)
   =======  ======================================================================

V2 follows from the egress order: every suspended context belongs to a packet
older than any packet not yet dispatched, so running it first never delays the
egress head. V3 applies the same reasoning only to the head packet.

3 Result
========

Each variant was run with every testbench case on three handler sets: the
handlers before the length work (H0), the shorter handlers with the filter
classed long and short (H1), and the committed handlers (H2). All thirteen
runs pass in every combination. Table 2 gives the workload figure and the
cycles of the cases that suspend.

.. table:: Table 2. Figures by variant

   =======  ========  ==============  ==============  ================  ==================
   Variant  Handlers  handled_gbps    shared_buffer   lone_packet       partial regroups
                                      cycles          cycles            (workload)
   =======  ========  ==============  ==============  ================  ==================
   V0       H0        23.11           13,635          6,444             8
   V0       H1        27.75           11,708          5,594             8
   V0       H2        52.64           9,288           6,411             0
   V1       H0        43.55           2,907           2,637             12
   V1       H1        52.64           2,653           2,223             12
   V1       H2        52.64           2,653           2,744             0
   V2       H0        43.55           2,907           2,265             12
   V2       H1        52.64           2,653           1,795             12
   V2       H2        52.64           2,653           2,263             0
   V3       H0        43.55           2,907           2,637             12
   V3       H1        52.64           2,653           2,223             12
   V3       H2        52.64           2,653           2,744             0
   =======  ========  ==============  ==============  ================  ==================

``conversion_gbps`` (62.27 with H0, 70.45 otherwise) and
``lane_ops_per_cycle`` (6.17) do not change with the trigger. V1, V2 and V3
give the same workload figure, so on the workload every partial regroup that
they add falls at a decision where no dispatch was possible anyway. V2 is best
on ``lone_packet`` and never worse elsewhere. ``shared_buffer``, whose
``convert_sus`` packets are classed long and short, takes 3.5 times as long
under V0 even with the committed handlers.

4 Proposed change
=================

The change measured as V2 is the following. ``others_free`` is left unused by
it and would be removed with it.

.. code-block:: diff

   --- a/rtl/core/vpu_scheduler.sv
   +++ b/rtl/core/vpu_scheduler.sv
   @@ -457,7 +457,7 @@
      assign pass           = occupied && !any_run && !any_pend && any_wait && all_stored;
      assign free_now       = !any_run && !any_pend && !any_wait;
      assign dispatch_ready = packet_ready && dispatch_enable && pair_has_free == 8'hFF;
   -  assign regroup_go     = free_now && (table_full || (table_nonempty && others_free && !dispatch_ready));
   +  assign regroup_go     = free_now && (table_full || table_nonempty);
      assign dispatch_go    = free_now && !regroup_go && dispatch_ready;
      assign event_any      = regroup_go || dispatch_go || launch || pass;

It changes the rule of the plan and of the specification ("whenever every
resident iteration is suspended and no packet can be dispatched"), so it needs
the review that an architecture change gets before the RTL is touched.

5 Not checked
=============

Only the testbench cases were run, with egress always ready. V2 can take a
row that is still being refilled after a suspension and so spread one
packet's pairs over two regrouped iterations. No case was built to show that
or to measure it. Timing and area of the variants were not looked at, and
the V3 flag adds a 32-context compare against the head in the packet table.
The interaction with the B1 short-first bit was not simulated.
