.. ============================================================================
.. reserve_bound.rst : the revision's setup reserve after placement
.. ============================================================================

============================================
The revision's setup reserve after placement
============================================

1 Cause
=======

``ingress_win`` is driven by the ``ingress_ready`` register alone, through
the register's inverted output and one inverter, and its fan-in holds no other
startpoint. No path from a queue-head valid or from the skid count reaches it
in A0, so the reserve of the B1 arbitration cone can only be kept on the paths
that start at ``ingress_ready`` and pass ``ingress_win``. The reserve report
timed exactly those paths (1,540 endpoints), but only on the placed database,
and only the placement session bounded them. The clock tree and routing
sessions read the sign-off SDC alone and repair only failing paths.

On the routed scratchpad the worst of them had +102.3 ps against 400 ps, and
1,046 of the 1,540 endpoints were under the reserve. The worst path runs from
``ingress_ready`` through the buffer tree of ``ingress_idle`` and a hold
buffer into the data pins of a bank::

    459.2 ^ ingress_ready$_DFF_P_/CLK (SDFHx4_ASAP7_75t_R)
    ...     the inverter to ingress_idle and eleven repair buffers
   1282.4 ^ _061294_/Y (AO32x2_ASAP7_75t_L)
   1409.0 ^ hold11319/Y (HB1xp67_ASAP7_75t_R)
   1409.4 ^ g_bank[12].u_bank.u_sram.u_macro/wd_in[14] (fakeram7_256x32)
   1511.8   data required time

2 Change
========

The bound of the period less the reserve is now set after every read of the
SDC in a session that repairs timing: placement, the clock tree, the global
route, and at the top the repair on routed wires. The reserve report reads the
final database with its extracted parasitics, times the paths into and out of
``regroup_select`` as well as those through ``ingress_win``, and fails when it
finds no path.

3 Result
========

Both runs below took the scratchpad's placement of this session through the
clock tree, routing and fill with the same scripts, once with the bound after
placement and once without. Table 1 gives the reserve report and the flow's own
final slack at each corner.

.. table:: Table 1. Reserve through ``ingress_win`` (1,540 endpoints)

   ====================  ===============  ===============
   Stage                 Without bound    With bound
   ====================  ===============  ===============
   placement             +486.8 ps        +486.8 ps
   clock tree            +148.7 ps        +430.1 ps
   final (extracted)     +102.3 ps        +472.3 ps
   final, under 400 ps   1,046            0
   final setup, SS       +14.2 ps         +19.7 ps
   final hold, FF        +8.6 ps          +13.0 ps
   design area           16,845 um2       16,797 um2
   ====================  ===============  ===============

Placement and clock-tree figures rest on the placement estimate of the wires,
and the final ones on extracted parasitics. Most of the reserve is lost in the
clock-tree session, whose hold repair puts delay cells on the banks' data pins
behind the ``ingress_idle`` tree. The bound costs neither slack nor area. The
run without it gives the same figures as the scratchpad's first build of this
session, and the build made since with the bound reads +460.1 ps, with no
endpoint under the reserve.

The top's clock tree was built the same way from its committed placement.
Table 2 gives the reserve on ``regroup_select`` after it, on the placement
estimate of the wires.

.. table:: Table 2. Reserve on ``regroup_select`` after the top's clock tree

   ====================  ===============  ===============
   Paths                 Without bound    With bound
   ====================  ===============  ===============
   out (33 endpoints)    +354.1 ps        +517.1 ps
   in (17 paths)         +549.4 ps        +566.3 ps
   ====================  ===============  ===============

4 Not checked
=============

The flow bounds the paths through ``regroup_select`` but not yet those into
its register, which the report measures.

The trial copies left out the check for unconstrained endpoints after the
clock tree, which stopped both runs on the stream's ``s_axis_tkeep`` inputs.
The top's reserve was measured at placement (+544.0 ps out, +617.2 ps in) and
after the clock tree only, because its global route still overflows and it has
no routed database yet.
