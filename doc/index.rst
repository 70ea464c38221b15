.. ============================================================================
.. index.rst : Wacke-VPU documents
.. ============================================================================

=====================
Wacke-VPU documents
=====================

Wacke-VPU is the handler vector unit of a 400 Gb/s SmartNIC, built in ASAP7 at
850 MHz. Its documents are listed below.

1 Unit
======

* `Specification <spec.rst>`_: levels, clocks, execution model, memory system,
  pipelines, throughput, power, test and the metal-only revision
* `Interface <interface.rst>`_: ports, streams, registers, instruction set,
  programming rules, ordering and resets
* `Floorplan <floorplan.rst>`_: arrangement, sizes and margins, routing and
  power grid
* `Revision B1 RTL patch <b1_patch.rst>`_: the two B1 changes, the patch and
  their gates
* `Design review <design_review.rst>`_: review findings and the tests and runs
  that cover them
* `Integration notes <integration.rst>`_: budgets, clocks, hand-off views and
  power for chip integration

2 Units
=======

Each RTL unit has a document of its own, which gives its internal structure
and timing windows.

* `Lane cluster partition <units/lane_cluster.rst>`_: lanes and pairs, lane
  pipeline, register-file write port, load return and held words
* `Scratchpad partition <units/scratchpad.rst>`_: ingress and row writer,
  request queues, bank arbitration, late flags, egress and layout results
* `Core control and scheduler <units/scheduler.rst>`_: instruction buffers,
  decoders, issue stage, the two-cycle decision, suspension and regroup,
  dispatch and release
* `Top level, APB block and resets <units/apb_and_reset.rst>`_: top-level
  wiring, APB crossing, register block, reset synchronizers and the windows
  around a reset of one domain
