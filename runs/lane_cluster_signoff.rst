.. ============================================================================
.. lane_cluster_signoff.rst : whole sign-off runs of the lane cluster
.. ============================================================================

=======================================
Whole sign-off runs of the lane cluster
=======================================

1 Runs
======

The lane cluster was taken from synthesis to GDS with the flow of this
record's commit and signed off as a whole
(``signoff run signoff/lane_cluster.toml``) three times. Each layout stage
runs on 4 threads, and the flow's results repeat exactly at that count: the
three builds behind runs 2 and 3 gave the same slack, cells and wire to the
last digit.

Run 1 was made on a layout of the earlier macro clock feed. Besides the
function checks it failed two layout checks::

    FAIL  structure    4 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 1.5011 % (at most 1.5), 10.5 mV at g_pair[0].u_pair.u_regfile_b.u_macro (18.48, 24.48)

The scan stitch had taken the tied-low ``scan_out`` off its port but left the
buffer that synthesis put between the tie and the port, on a net of the port's
name, which sign-off reads as a second driver. The stitch now removes the
whole chain of buffers behind the tie. The cluster never reads ``test_mode``,
because the reset bypass of test mode stands at the top, so the port is listed
under ``[[allow]]`` with that reason. The drop was at the register macros,
each of which draws 6.2 mW in sign-off's power (its Liberty power and the
specification's 1.5 mW), while the core grid crossed each macro with one or two
M5 straps. Each macro now gets M5 straps of its own at 2.7 um, half the core
pitch, joined to its M4 bars and to the M6 straps. On the floorplan, with
sign-off's layer resistances and the macro power alone, the worst drop fell
from 21.3 mV to 7.1 mV. The ``bench``, ``coverage`` and ``mutants`` failures of
run 1 came from the byte-store case of the shared bench, which failed on the
RTL of that hour and passed in the later runs.

Runs 2 and 3 were made after those fixes and after the clock tree stage began
to hang each macro's clock buffer on the tree net whose arrival meets the mean
arrival of the macro's data partners. Run 3 is on the GDS, abstract and timing
views that the top reads, and was recorded in ``runs/signoff.csv``. Its verdict
lines are these::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    FAIL  gatesim      0 of 14 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL lane_cluster (not signed off): 25 passed; failed: gatesim; open: mutants

2 Open items
============

``gatesim`` fails in every bench run from two of the three random start
states, with the cluster's synthesized and final netlists alike::

    fail synth/test=workload: fails from seed2, seed3: %Error: vpu_status_table.sv:478: Assertion failed in
        vpu_tb.dut.u_core.u_status_table.unnamedblk24: short row cell 0 names a context that is not suspended

The assertion belongs to the top's core, and fires at 1 ns, at the first clock
edges, before any reset has reached the core's registers. In run 2 the same
runs stopped at another of the core's assertions (``vpu_core.sv``, "pair 7
uses the load result of its slot's previous turn") at the same time. The
cluster's netlists are not involved: the core's checks must wait for a reset
that has been seen. Once they did, a partial run (``--only
rtl,equiv,gatesim,structure``) on the cluster rebuilt from the RTL of that
hour passed all four checks, gatesim with 14 of 14 items. The rebuild gave the
same cells, slack and wire as run 3. A fourth whole run on that GDS, with
``--record``, had passed 23 checks when this record was written, with ir,
gatesim, drc and mutants still running. The
mutants stay open as the pending list states, now 25 of 30 caught against 26,
and 15 of 20 in control logic.

3 Figures
=========

Table 1 gives sign-off's figures of run 3 against run 1. Router violations and
DRC violations are sign-off's own counts. The DRC count leaves out the 12 rules
that stock blocks break too (15,692 markers).

.. table:: Table 1. Lane cluster sign-off figures

   ==============================  ============  ==========================
   Figure                          Run 1         Run 3
   ==============================  ============  ==========================
   Setup WNS SS / TT / FF (ps)     +33.4 (SS)    +39.7 / +195.3 / +257.9
   Setup TNS (ps)                  0             0
   Hold WNS SS / TT / FF (ps)      +18.5 (FF)    +50.0 / +31.6 / +17.8
   Placed cells                    not kept      11,077
   Cell area (um2)                 1,490.4       1,456.5
   Utilization (%)                 not kept      57.0
   Hold buffers in the database    889 (1)       586
   Static drop, VDD                1.50%         0.66% (4.6 mV)
   Clock skew at the registers     not kept      12.5 ps
   Router violations               0             0
   DRC violations                  0             0
   Signal wire (um)                82,722        82,204
   Power (mW)                      27.3          27.3
   ==============================  ============  ==========================

(1) From the record of the cluster's first routing, which used the same clock
tree stage.

The shift mode has +4.75 ns of setup at SS and the same hold as the functional
mode. The flow's own extracted figures of the same layout are +33.9 ps of
setup and +52.0 ps of hold at SS, and +248.7 ps and +17.2 ps at FF. Repair put
in 561 hold buffers at the clock tree and 90 after global route, and 586 of
them are left in the final database. The four macro clock buffers arrive within
1 to 13 ps of their partners' mean late arrival (197 to 202 ps), where the
older feed clocked them about 50 ps early.

4 Run on the aligned lane pins
==============================

The cluster was rebuilt with its lane pins packed at the inner corner and its
operation pins on its outer edge (record ``layout_second``), eight spare sets
and the ECO stage, at commit bdb2be5, and signed off again as a whole. The run
ended ``SIGNOFF OPEN lane_cluster``: 26 checks passed and mutants stayed open
at 25 of 30, the item listed in ``signoff/pending``. The lines of the report
are in ``runs/excerpts/lane_cluster_signoff.txt``. Table 3 gives the figures.

.. table:: Table 3. Whole run on the aligned lane pins

   ==============================  ======================================
   Figure                          Value
   ==============================  ======================================
   Setup WNS, func SS              +40.8 ps
   Hold WNS, func (worst corner)   +20.2 ps
   Port-register skew, SS          6.7 ps (at most 58.8)
   Clock slew at TT                24.6 ps (at most 60)
   Static drop, VDD / VSS          0.65% / 0.66% (at most 1.5%)
   DRC, LVS                        passed (36 of 48 windows)
   Gate-level runs                 every run from three random starts and
                                   from all ones, synthesized and final
   Coverage, lines / branches      100% / 100%
   Mutants, all / control          25 of 30 / 15 of 20
   Die, core, cell area            4,384.8 / 4,222.6 / 1,478.8 um2
   Power, workload                 27.3 mW
   ==============================  ======================================

The cluster has no net of the metal-only revision, so the 400 ps reserve does
not apply to it.

5 Not checked
=============

Sign-off ran the deck on 36 of the die's 48 windows of 10 um, and the macros
have no layout, so drc and lvs take them as their LEF pins. Power and drop
rest on the macros' typical Liberty power and the specification's figure, and
slack into the macros on their typical view. The partition views are written
from this layout by the flow and no check at this level reads them back.
