.. ============================================================================
.. hold_buffers.rst : buffers added by repair at every level
.. ============================================================================

==============================
Buffers added by timing repair
==============================

1 Cause
=======

The rebuild of commit 0ea0e02 repeats the cell counts of run ``layout_second``
exactly. The scratchpad places 73,888 cells from 50,682 synthesized, 12,961
of them hold buffers, and the top places 54,384 from 30,558, 6,899 of them
hold buffers. Each hold buffer of the final databases was traced back to the
net that it delays and forward to the pins that it feeds. Table 1 gives the
groups, before the change and after it (section 3). At the top, an input from
another level is a partition's output into the top's own logic.

.. table:: Table 1. Hold buffers by the path they delay, before and after

   ======================================  ============  ===============  ===============
   Path                                    lane_cluster  scratchpad       wacke_vpu
   ======================================  ============  ===============  ===============
   Register to the next scan input         453 / 222     8,917 / 1,551    2,922 / 1,165
   Input from another level                207 / 177     1,229 / 1,144    690 / 648
   Stream input of the top's ports         0 / 0         848 / 894        58 / 206
   Egress to the top's ports (``m_axis``)  0 / 0         0 / 0            2,605 / 1,931
   Other logic                             134 / 93      1,967 / 1,380    624 / 603
   ======================================  ============  ===============  ===============

The chains were stitched by location after the first global placement, before
any clock tree exists. Neighbours on a chain then often hang on different clock
leaves, and the shift path from one flop's ``QN`` to the next ``SI`` sees the
whole skew between the leaves. The inputs between levels carried a minimum
input delay of 0, although every one of them is launched from a register of
another level and crosses a channel wire.

2 Changes
=========

The clock tree stage now stitches the chains again right after the tree is
built and before any repair (``flow/scan_reorder.tcl``, sourced by
``flow/cts.tcl``). Each clock domain keeps its chains, their ports and their
lengths. Its flops are grouped by the leaf net that clocks them, and the
leaves by the net that feeds their driver. The groups of leaves are taken by
their centre in rows of 10 um, and within a group the leaves, and within a
leaf the flops, are taken from the one nearest the previous flop. Buffers that
repair had left between two flops of the old order are removed once they drive
nothing. In the scratchpad the stage reports::

    scan reorder: scan_in[0] -> scan_out[0]: 6986 flops on clk
    scan reorder: scan_in[1] -> scan_out[1]: 6985 flops on clk
    scan reorder: clk: 1326 leaves on 210 parents, flop to flop 46012 um before and 33200 um after

The partitions' minimum input delays are now taken from the launching side.
Every input was timed flat at FF on the rebuild, from the earliest data
arrival at the partition pin to the mean clock arrival at that partition's
registers. Table 2 gives the figures and the minimum that each constraint now
carries. The top's own ports keep the locked budgets, so the stream inputs and
the scan inputs, which the top's ports drive, stay at 0.

.. table:: Table 2. Earliest arrival at the partition inputs, flat at FF

   ============  =============================  ========================  ==============
   Partition     Inputs                         Earliest arrival (ps)     Minimum (ps)
   ============  =============================  ========================  ==============
   lane_cluster  ``resp_*`` (scratchpad)        +23.3                     20
   lane_cluster  ``issue_op``, ``rst_n`` (top)  +14.3, +166.1             10
   scratchpad    ``req_*`` (clusters)           +20.0                     15
   scratchpad    ``pkt_release``, ``rst_n``     +93.1, +125.2             15
   scratchpad    ``s_axis_*`` (top's port)      -12.2                     0
   ============  =============================  ========================  ==============

3 Results
=========

The partitions were laid out again from their placed databases of the
rebuild, from the clock tree stage on, in a side folder at their pinned thread
counts, and their views written. The top was laid out from its floorplan on
those views. Table 3 gives the flow's figures after the finishing stage. Power
is the layout tool's ``report_power`` on the final database and parasitics at
TT with its default switching activity, not sign-off's workload, and at the
top it counts the top's own cells and instruction buffers alone.

.. table:: Table 3. Final databases before and after

   ============  ======  =======  =======  =========  =====  =======  =======  =======
   Level         Run     Hold     Placed   Cell area  Power  Setup    Hold     Hold
                         buffers  cells    (um2)      (mW)   SS (ps)  SS (ps)  FF (ps)
   ============  ======  =======  =======  =========  =====  =======  =======  =======
   lane_cluster  before  794      11,407   1,478.8    26.3   +32.7    +57.7    +21.5
   lane_cluster  after   492      11,070   1,457.5    26.5   +42.2    +44.2    +22.4
   scratchpad    before  12,961   73,888   10,912.8   121    +32.5    +49.3    +20.1
   scratchpad    after   4,969    65,863   10,382.1   119    +24.1    +30.5    +20.9
   wacke_vpu     before  6,899    54,384   6,964.1    61.5   +12.6    +55.9    +22.4
   wacke_vpu     after   4,553    54,561   7,004.4    59.0   +10.9    +38.5    +21.8
   ============  ======  =======  =======  =========  =====  =======  =======  =======

The clock tree stage, where most hold buffers are put in, shows the change
first. Table 4 gives its hold repair.

.. table:: Table 4. Hold at the clock tree stage, before and after

   ==============================  ==================  ==================  ==================
   Figure                          lane_cluster        scratchpad          wacke_vpu
   ==============================  ==================  ==================  ==================
   Hold TNS at FF before repair    -1,770 / -418 ps    -29,370 / -11,437   -2,236 / -7,667
   Hold buffers put in             511 / 239           7,985 / 1,465       1,725 / 1,168
   ==============================  ==================  ==================  ==================

Shift paths still take 222, 1,551 and 1,165 hold buffers at the three levels.
In the scratchpad, 817 scan inputs that follow a flop of another leaf take 855
of them. Another 695 scan inputs follow a flop of their own leaf and take one
buffer each, because the clock-to-output at FF (33 ps for ``SDFHx1``) less the
scan input's hold and the 8 ps uncertainty falls short of the flow's hold
margin of 20 ps. The cluster has 55 and 166 such inputs. A first order by
leaves alone, without their parents, left 2,358 shift buffers in the
scratchpad and 198 in the cluster.

The inputs from other levels gained less. The scratchpad's request inputs still
take about 1,100 hold buffers, because the queue entries need the 20 ps margin
and the clock tree's derate on top of the 15 ps that the budget now gives. The
top put 78 hold buffers on its ``issue_op`` paths into the clusters, whose
flat hold is met. The top's egress to its own ports keeps most of its 1,931
hold buffers, since those ports keep the locked minimum of 0.

The top's placement is not the same as the rebuild's, because the placer times
the partitions' new views. It left 126 congested gcell edges after global route
and 210 after its repair, against 150 allowed and 52 and 75 in the rebuild, and
its design repair put in 5,250 buffers for long wires and slew against 3,273.
That stage stopped, so the top was finished in the side folder with the limit
raised to 250, and the detailed route closed every edge with 0 violations. The
first order by leaves alone gave a top within the limit (52 and 75 edges) with
51,738 placed cells and 4,606 hold buffers.

The project's own checks ran on the new databases:

* ``make scan-shift`` passed every chain at its length of the specification's
  table of chains (1,421 four times, 6,986, 6,985, 6,615 and 93), with the same
  scan ports.
* ``make reserve`` passed: ``ingress_win`` +455.6 ps (+451.4 before) and
  ``regroup_select`` +558.6 ps out and +696.3 ps in (+519.1 and +672.8).
* ``make flat-timing`` passed setup and hold in both modes at both corners.
  Hold at FF is +21.7 ps inside the scratchpad and +26.1 ps across the
  boundaries (+20.1 and +31.3 before). It failed the skew of the port
  registers in the functional mode at SS::

      flat: FAIL port skew func  slow    81.5 ps (at most 58.8) from the mean 600.9 ps of 15990 registers, u_core.u_issue.issue_op[312]$_SDFF_PP0_/CLK at 519.5 ps

  The rebuild passed it with 49.6 ps, and the first order by leaves alone
  failed it with 83.5 ps. The top's clock tree stage meets the partitions'
  registers to the top's own on placement estimates, while the partitions'
  latency comes from their extracted views. The top's own tree is then about
  90 ps earlier when extracted, in the rebuild and in both trials (581 ps at
  its latest register in this run, against 676 ps at global route). The error stands in the five trunk stages between
  the root and the strip, each estimated at about 80 ps for an 18 fF load and
  extracted at about 60 ps for 13 fF. The top's registers came out 57 ps
  before the scratchpad's (28 ps in the rebuild).
* Sign-off's ``sdc`` check passed on the cluster with the new budgets
  (20 of 20 items), with port entries for ``resp_*``, ``issue_op*`` and
  ``rst_n`` ahead of its ``*`` entry.

4 Cells added at the top
========================

Table 5 sorts the top's placed cells by the step that made them, from the
names that each step gives. Cells that synthesis made and the layout kept come
first.

.. table:: Table 5. Placed cells of the top, before and after

   ==================================================  ==============  ==============
   Made by                                             Before          After
   ==================================================  ==============  ==============
   Synthesis                                           30,126          29,908
   Timing-driven placement and setup repair buffers    11,361          11,906
   Hold repair                                         6,899           4,553
   Design repair for long wires and slew               3,273           5,250
   Spare cells                                         1,219           1,219
   Logic rebuilt by repair                             417             640
   Port buffers                                        602             602
   Clock tree, partition feeds and delay cells         467             462
   Scan chain ends and renamed synchronizer cells      20              21
   ==================================================  ==============  ==============

The placement buffers are the largest group. Of the 11,825 in the placed
netlist of the rebuild, setup repair after placement put in 1,849, and the
design repair that the placer runs in its timing-driven mode, on a rough
placement, the rest. Among those of the final database, 741 form the
``scan_en`` tree into the four clusters and the scratchpad, about 2,300 repeat
wires to the partitions and the ports, and about 4,900 stand on nets with
fewer than 16 loads inside the top. Only 40 repair cells drive a net that
reaches two clusters, because every cluster has its own issue registers. The
placement log gives the cause::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 1113.956 um^2 (+23.04%)
    [INFO GPL-1013] Total timing-driven delta area: 1212.84 (+25.09%)

A trial placed the top with ``-keep_resize_below_overflow 0`` on its
``global_placement``, which keeps the placer from changing the netlist. It
put in no placement buffers, design repair then added 3,785, and the worst
setup slack after placement was +155 ps against +104 ps. Its global route
stopped with 524 congested gcell edges against the 150 allowed, and the clock
tree stage put in 1,716 hold buffers. A second trial with
``-keep_resize_below_overflow 0.18`` left the placer's repair as it was
(+23.03% of area, 11,340 buffers). Neither change was kept.

5 Not checked
=============

No whole sign-off ran on these databases. Only the ``sdc`` check of the lane
cluster was run to its end. The scratchpad's, with the same kind of port
entries, was stopped unfinished after 87 minutes. The power figures are the
layout tool's estimate and leave out the partitions at the top. The two fixes
were tried together, so their shares are read from Table 1, not from separate
runs. The top's figures rest on a global route limit raised for this run
alone.

6 Final databases
=================

The final databases of run ``release_signoff`` (``make signoff`` on a clean
clone of commit 3e8e9e5) were counted from their DEF files: the hold buffers
by the names that hold repair gives (``hold`` and a number), and the placed
cells without fill, tap and decap cells, macros and partitions included. Cell area and power are the sign-off
command's figures of the same run (power on the workload at TT; the top's
counts each partition with its own run). They are not comparable with Table 3,
whose power is the layout tool's with its default activity, and the design
changed between the trials and this run (the egress reader's third buffer
place, commit 4941e21, and the partitions' new outlines, b59dd56).

.. table:: Table 6. Final databases of run release_signoff

   ============  =======  =======  =========  ==============================
   Level         Hold     Placed   Cell area  Power (mW)
                 buffers  cells    (um2)
   ============  =======  =======  =========  ==============================
   lane_cluster  480      11,051   1,453.7    27.3
   scratchpad    5,568    69,452   10,884.7   85.8
   wacke_vpu     3,618    50,662   6,773.3    223.9 with the partitions, 28.8
                                              of its own
   ============  =======  =======  =========  ==============================

The top's largest group of added cells, the buffers of timing-driven
placement (section 4), was not addressed further.

