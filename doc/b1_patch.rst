.. ============================================================================
.. b1_patch.rst : revision B1 RTL patch
.. ============================================================================

=======================
Revision B1 RTL patch
=======================

1 Design
========

Revision B1 is A0's RTL with one patch, ``eco/b1/rtl.patch``, which makes the
two changes of the specification's metal-only revision and nothing else.
A0's files in ``rtl/`` stay as frozen. ``make b1-rtl`` copies ``rtl/`` to
``build/b1/rtl/`` and applies the patch there without fuzz, so a hunk that no
longer fits A0 stops the build. The B1 versions of the changed modules are
kept whole in ``eco/b1/rtl/``. ``make b1-patch`` writes the patch again from
them, and ``make b1-patch-check`` confirms that the patched copy equals them.
After a change of A0 in one of these files, the A0 change is carried into the
B1 module before the patch is written again.

Table 1 lists the changed modules.

.. table:: Table 1. Changed modules

   ====================================  ====================================================
   Module                                Change
   ====================================  ====================================================
   ``scratchpad/spad_ingress.sv``        the skid count leaves as ``skid_count``
   ``scratchpad/scratchpad.sv``          the cone in front of ``ingress_win``
   ``top/vpu_registers.sv``              ``CTRL`` bit 1 (``short_first``), its write, reset
                                         and read-back
   ``top/vpu_apb.sv``                    ``short_first`` out of the APB block
   ``top/wacke_vpu.sv``                  ``short_first`` from the APB block to the core
   ``core/vpu_core.sv``                  ``short_first`` to the status table
   ``core/vpu_status_table.sv``          the gate in front of ``regroup_select``
   ====================================  ====================================================

The three pass-through modules only carry the bit through the hierarchy, which
the top's flat netlist does not keep.

2 Changes
=========

2.1 Scratchpad arbitration
--------------------------

A ready row yields every bank to the lanes while the skid buffer holds fewer
than two beats and any request queue has a valid head:

.. code-block:: systemverilog

   assign skid_low     = (skid_count < 3'd2);
   assign lane_waiting = (head_valid != '0);
   assign ingress_win  = ingress_ready & !(skid_low & lane_waiting);

Every input is a register output: the sixteen ``head_valid`` flops of the
request queues, ``count[2:1]`` of the skid buffer and ``ingress_ready``. The
cone drives the single reader of ``ingress_win``, so every consumer of
``ingress_idle`` follows it.

2.2 Regroup order
-----------------

``CTRL`` bit 1 is a flop in the register block, written with ``CTRL`` and
cleared by a core reset, and the status table ORs it into the row choice when
neither row is full:

.. code-block:: systemverilog

   regroup_select <= row_choice | (neither_full & short_first);

3 Gates
=======

Table 2 compares the fan-in cones of the changed register inputs in the
netlists that synthesis made from each revision's RTL in run ``b1_rtl``. A
whole-level count does not show the change, because synthesis arranges the
rest of each level a little differently (the B1 scratchpad came out 215 cells
smaller).

.. table:: Table 2. Synthesized cones, run b1_rtl

   ==================================================  ======  ======  ==========================
   Cone                                                A0      B1      B1 cells added
   ==================================================  ======  ======  ==========================
   ``ingress_win`` (scratchpad)                        1       8       7: AND2, 2 AND4, 2 AND5,
                                                                       AO32, INV
   inputs of ``regroup_select``, ``short_first``,      61      75      14, and the flop
   ``dispatch_enable`` and ``resp_rdata[1:0]`` (top)
   ==================================================  ======  ======  ==========================

Spare sets hold NAND2, NOR2, AOI21, OAI21, XOR2, INV and BUF gates and one
scan flop. The sets by the arbitration control also hold one group of LVT
gates (two NAND4, two INV, one AOI21 and one NAND2), because six levels of x1
RVT gates missed the reserve by 259.5 ps (run ``b1_layout``). Table 3 gives
the arbitration cone in those gates, 11 in all, in four levels. Signals are
named by their true value. The queue heads and ``ingress_ready`` give their
inverted outputs, and ``skid_high`` (at least two beats held) is a net of A0.

.. table:: Table 3. Arbitration cone in spare gates

   =====  =====  ============================  ==============================================
   Count  Cell   Output                        Inputs
   =====  =====  ============================  ==============================================
   4      NAND4  ``quad_busy[i]``, i = 0..3    inverted ``head_valid[4i]`` to ``[4i+3]``
   4      INV    ``quad_idle[i]``, i = 0..3    ``quad_busy[i]``
   1      NAND4  ``lane_waiting``              ``quad_idle[0]`` to ``quad_idle[3]``
   1      INV    ``skid_low``                  ``skid_high``
   1      AOI21  ``ingress_win``               ``skid_low`` and ``lane_waiting``, inverted
                                               ``ingress_ready``
   =====  =====  ============================  ==============================================

Table 4 gives the scheduler change, 13 gates and the spare flop. It taps four
A0 signals: the ``CTRL`` write strobe (``access``, ``write`` and the ``CTRL``
address), the ``CTRL`` read select (``access``, no ``write`` and the ``CTRL``
address), the released core reset, and the A0 input of each register that
changes. A0 decodes the same strobe and select for ``dispatch_enable``, so
they lie in the input cones of ``dispatch_enable`` and ``resp_rdata[0]`` in
A0's netlist. Which nets carry them there was not traced.

.. table:: Table 4. Scheduler change in spare cells

   =====  =====  ============================  ==============================================
   Count  Cell   Output                        Inputs
   =====  =====  ============================  ==============================================
   1      INV    ``write_low``                 ``CTRL`` write strobe
   1      NAND2  ``keep_low``                  ``write_low``, ``short_first``
   1      NAND2  ``load_low``                  ``CTRL`` write strobe, ``wdata[1]``
   1      NAND2  ``next_value``                ``keep_low``, ``load_low``
   1      NAND2  ``next_low``                  ``next_value``, core reset released
   1      INV    D of ``short_first``          ``next_low``
   1      flop   ``short_first``               spare scan flop on ``clk``
   1      NAND2  ``read_low``                  ``CTRL`` read select, ``short_first``
   1      INV    ``rdata_low``                 A0 input of ``resp_rdata[1]``
   1      NAND2  D of ``resp_rdata[1]``        ``rdata_low``, ``read_low``
   1      NOR2   ``neither_full``              ``flag_long``, ``flag_short``
   1      NAND2  ``order_low``                 ``neither_full``, ``short_first``
   1      INV    ``select_low``                A0 input of ``regroup_select``
   1      NAND2  D of ``regroup_select``       ``select_low``, ``order_low``
   =====  =====  ============================  ==============================================

``make b1-spare-cones`` compares both gate lists with the RTL expressions over
every input pattern (2^20 for the arbitration cone, 2^9 for the scheduler). In
run ``b1_rtl`` it found no difference, and it found a copy with ``count[0]`` in
place of ``count[1]`` wrong.

4 Patch
=======

The patch follows, as ``make b1-patch`` writes it.

.. include:: ../eco/b1/rtl.patch
   :literal:
