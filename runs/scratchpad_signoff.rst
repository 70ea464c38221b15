.. ============================================================================
.. scratchpad_signoff.rst : whole sign-off run of the scratchpad
.. ============================================================================

====================================
Whole sign-off run of the scratchpad
====================================

1 Runs
======

The scratchpad was taken from synthesis to GDS with the flow of this record's
commit, on 8 threads at every layout stage, and checked by partial sign-off
runs and the project's reserve script before its whole sign-off run
(``signoff run signoff/scratchpad.toml``). Two builds from the same sources
gave the same slack, cells and wire to the last digit.

The clock tree stage now hangs each bank's clock buffer on the tree net whose
arrival meets the mean arrival of the bank's data partners. The banks' late
arrivals at SS lie 18 ps below to 17 ps above that mean (466 to 502 ps against
483 to 486 ps), where the earlier feed clocked them about 250 ps early.

A partial run (``--only slack,electrical,clocks,structure,ir``) passed
structure, electrical and slack, but power and drop could not run::

    ERROR ir           0 of 1 items passed
            error run: the parasitics do not fit the layout (instance scan_out\[1\]_buffer:Y not found)

The scan stitch named each chain's output buffer and net after its port, so
``scan_out[1]_buffer`` carried brackets that the parasitics read as a bus bit.
The stitch now names them ``scan_out_1_buffer`` and ``scan_out_1_chain``. The
same stitch fix as in the lane cluster removes the tie and buffer that
synthesis left on each scan output, and ``test_mode`` and ``s_axis_tkeep`` are
listed under ``[[allow]]``: the first is read only at the top, and ingress
ignores tkeep because a packet's length comes from tuser.

The setup reserve of the metal-only revision was then measured on the routed
band with the project's reserve script::

    reserve: FAIL ingress_win out: 1540 endpoints, worst +102.3 ps (at least 400), 1046 under;
        ingress_ready$_DFF_P_/QN to g_bank[12].u_bank.u_sram.u_macro/wd_in[14]

Placement bounds every path through ``ingress_win`` by the period less the
reserve, but the later stages read the sign-off SDC alone, so their repairs
let the net's fan-out tree grow to twelve buffers and put a 127 ps hold buffer
in front of the macro. The repairs on routed wires now carry the same bound.
The reserve is then met on every path::

    reserve: PASS ingress_win out: 1540 endpoints, worst +460.1 ps (at least 400), 0 under;
        ingress_ready$_DFF_P_/QN to g_bank[8].u_bank.u_sram.u_macro/wd_in[4]

The bound also left more slack elsewhere: the flow's extracted setup at SS went
from +14.2 to +17.8 ps and hold at FF from +8.6 to +12.8 ps. A first whole
run on the layout before this fix was stopped after its first 16 minutes
(lock, design, size, structure, equiv and lvs had passed), so that the whole
run could be made on the GDS with the bound.

2 Sign-off
==========

The whole run was made on the GDS with the reserve bound, with ``--record``,
and passed every check in 85 minutes. Its verdict lines are these::

    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        10 of 10 items passed
    PASS  rtl          6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      14 of 14 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    SIGNOFF PASS scratchpad: 27 passed

The SDC audit behind ``clocks``, ``sdc``, ``constrained`` and ``exceptions``
took about 50 minutes of the run, on one thread for each mode.

3 Figures
=========

Table 1 gives the flow's figures after each stage of the final build, on
extracted parasitics after routing and on estimates before it.

.. table:: Table 1. Scratchpad by stage (ps)

   ==========================  ===========  ===========  ===========  ===========  ========
   Stage                       Setup SS     Hold SS      Setup FF     Hold FF      Area um2
   ==========================  ===========  ===========  ===========  ===========  ========
   Placement (ideal clock)     +76.6        +8.3         not read     not read     15,573
   Clock tree, repaired        +3.1         +38.8        +201.2       +20.0        16,611
   Global route (1)            -327.6       +29.5        +182.6       +1.4
   Global route, repaired      +6.7         +43.1        +196.3       +4.2
   Routed and filled           +17.8        +37.9        +205.2       +12.8        16,797
   ==========================  ===========  ===========  ===========  ===========  ========

(1) With the reserve bound, so the setup figure is the reserve paths' shortfall
against 400 ps.

Table 2 gives sign-off's figures of the whole run.

.. table:: Table 2. Scratchpad sign-off figures

   ==============================  ==========================
   Figure                          Whole run
   ==============================  ==========================
   Setup WNS SS / TT / FF (ps)     +31.0 / +194.3 / +225.0
   Setup TNS (ps)                  0
   Hold WNS SS / TT / FF (ps)      +22.1 / +13.2 / +8.8
   Setup WNS, shift, SS (ns)       +4.65
   Placed cells                    74,719
   Cell area (um2)                 11,037.6
   Utilization (%)                 54.4
   Hold buffers in the database    12,893
   Clock latency and skew          435 ps, 47.2 ps
   Port skew                       33.1 ps
   Static drop, VSS (worst)        0.27% (1.9 mV)
   Router violations               0
   DRC violations                  0
   Signal wire (um)                788,084
   Power (mW)                      85.3
   Mutants caught                  26 of 30, 16 of 20
   ==============================  ==========================

The DRC count leaves out the 12 rules that stock blocks break too (39,557
markers).

Repair put in 10,634 hold buffers at the clock tree and 2,276 after global
route, and 12,893 are left in the final database. Most of them stand on inputs
whose minimum delay is 0 (``req_bits``, ``s_axis_tdata``) and on the scan
paths. Global route ended with 959 gcell edges over the adjusted capacity, all
with free tracks, and 965,355 um of wire. Detailed route ended with 0
violations, and the router's checker finds 0 markers after fill.

4 Run on the aligned lane pins
==============================

The scratchpad was rebuilt with each lane pin straight across the channel from
the cluster pin that it joins (record ``layout_second``), evenly spread spare
sets and the ECO stage, at commit bdb2be5, and signed off again as a whole.
The run ended ``SIGNOFF PASS scratchpad: 27 passed`` in 75 minutes. The lines of
the report are in ``runs/excerpts/scratchpad_signoff.txt``. Table 4 gives the
figures.

.. table:: Table 4. Whole run on the aligned lane pins

   ==============================  ======================================
   Figure                          Value
   ==============================  ======================================
   Setup WNS, func SS / TT / FF    +45.0 / +193.6 / +227.9 ps
   Hold WNS, func SS / TT / FF     +52.6 / +33.1 / +19.4 ps
   Setup WNS, shift SS             +4.57 ns
   Clock latency, skew, port skew  361.6 ps, 31.5 ps, 17.7 ps (at most 58.8)
   Clock slew at TT                24.9 ps (at most 60)
   Static drop, VDD / VSS          0.30% / 0.36% (at most 1.5%)
   DRC, LVS                        passed, 0 violations
   Coverage, lines / branches      100% / 98.9%
   Mutants, all / control          26 of 30 / 16 of 20
   Placed cells, cell area         73,888, 10,913 um2 (54.0% with macros)
   Power, workload                 85.2 mW, of which 70.7 mW in the banks
   Reserve through ingress_win     +451.4 ps over 1,540 endpoints (make
                                   reserve-scratchpad, 0 under 400 ps)
   ==============================  ======================================

5 Not checked
=============

Sign-off ran the deck on 68 of the die's 336 windows of 10 um. The banks have
no layout, so drc and lvs take them as their LEF pins, and
slack into them, power and drop rest on their typical view and the
specification's 2 mW. The reserve was measured by the project's own script at
SS on the functional mode alone. The partition views are written from this
layout by the flow and no check at this level reads them back.
