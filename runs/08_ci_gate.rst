The placement gate's first run
==============================

The CI target's gate (``flow/checks.tcl``) failed twice on its first run.

::

   FAIL 10623 unconstrained endpoints
   FAIL 24132 supply pins on no net

Scan replacement had left every scan input open, and an open input is an
endpoint without an arrival. Each scan input now loops back from its own
flop's output until the chains are stitched, which times it and gives it
about the load of a chain. The floorplan check reports the chains as
skipped while every scan input still loops back.

The cells that placement adds (buffers, tie cells) came without supply
connections, since ``global_connect`` had only run at the power grid step.
The place step now runs it again after legalization.

The next run left 10 unconstrained endpoints, all of them ``lane_tx_p``
and ``lane_tx_n``: analog PHY outputs that its view gives no timing arc by
design. The gate now lists a port wired to the PHY alone as an analog pad
and does not count it. Every other unconstrained endpoint still fails it.

.. list-table::
   :header-rows: 1

   * - Gate item
     - First run
     - Now
   * - constraints matching nothing
     - 0
     - 0
   * - unconstrained endpoints
     - 10,623
     - 0 (10 analog pads listed)
   * - supply pins on no net
     - 24,132
     - 0
   * - SRAM and PHY rules
     - pass
     - pass
   * - check_power_grid, VDD and VSS
     - clean
     - clean

``make test-gate`` now also runs the gate on two bad constraint files in
``tests/cases``, and fails unless the gate fails on each:

::

   Case gate_clocks_only.sdc
     found: FAIL 11200 unconstrained endpoints
   Case gate_unmatched.sdc
     found: FAIL 2 warnings while reading tests/cases/gate_unmatched.sdc
   2 passed, 0 failed
