First placement on the unit shells
==================================

The flow first ran end to end on the shells with a stand-in PHY abstract of
the planned size and a scratch SDC that held only the three clocks. It
stopped twice before it placed.

::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_core.u_pclk_mux.u_cell/S' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net test_mode_c

The clock gates and clock muxes had been set ``dont_touch`` to keep the
resizer from swapping them, which also forbids buffering any net that
reaches them. The flag is gone: the RTL instantiates these cells directly,
and nothing in the flow removes an instantiated cell.

::

   [ERROR GRT-0029] Pin u_phy/lane0_rx_n does not have geometries below the max routing layer (Metal5).

The routability pass of global placement routes every net, the PHY's pad
ports included, and those pins lie on TopMetal2 by design. The floorplan
now marks the nets of the PHY's pad ports special, since each port pin is
drawn on the PHY pin that it connects to and needs no wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after scan replacement
     - 6,039
   * - utilization as planned
     - 34.0 %
   * - worst setup slack, scratch SDC
     - -3.75 ns

The slack is not a result: without the mode's case analysis, TCK reached
the PCLK registers through the test clock mux, and the worst path ran from
TCK to PCLK. The utilization is low because the core was sized by the SRAM
stack, not by cells, at this point of the RTL.
