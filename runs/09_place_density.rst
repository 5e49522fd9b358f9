Target density of global placement
==================================

At a target density of 0.62, global placement packed the cells into the
middle of the core and left the strips beside the PHY and the channels
between the west SRAMs nearly empty. With about 40 % of the free area needed
by cells, a lower target should spread them. Both targets ran on one frozen
copy of the RTL (51,974 cells without synthesis buffers), one after the
other, with nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.62
     - 0.50
   * - global placement overflow, last routability pass
     - 686
     - 640
   * - overflowed tiles
     - 8.97 %
     - 10.57 %
   * - legalized wirelength, m
     - 3.71
     - 3.92
   * - worst setup slack, func, ns
     - -0.42
     - -0.95
   * - setup TNS, func, ns
     - -2.04
     - -4.66
   * - worst hold slack, func, ns
     - -1.02
     - -0.98
   * - worst setup slack, shift, ns
     - 2.07
     - 1.70
   * - place step
     - 362 s
     - 338 s

The lower target made the wires 5 % longer and the slack worse, and spread
the overflow over more tiles without lowering it much. The target stays at
0.62. Both overflow figures are global placement's own estimate; global
routing has not run, so neither is a routing result.

The worst setup path at 0.62 runs from ``g_link[3].u_link.u_ltssm.state``
through the router to ``g_link[4].u_link.u_lcmd.rt_tag``, 28 cells deep.
