First placement with the PHY views and the func constraints
===========================================================

This run was the first on ``views/phy`` and ``constraints/sshub_func.sdc``,
with most units written (54,613 cells without synthesis buffers). Setup was
met at placement, but the design-rule report showed three groups of slews
that repair had left alone.

::

   u_core.g_link[1].u_link.u_tx.scramble[11]_reg/SCE    2.51  291.36 -288.85 (VIOLATED)
   u_core.u_upbuf2.g_macro.u_macro/A_BM[0]    0.60   54.66  -54.06 (VIOLATED)
   2728 RESET_B pins, each driven from one tie cell

``scan_en`` drove every scan enable straight from its pad. The func mode
holds it at 0 by case analysis, and ``repair_design`` skips constant nets.
The place step now lifts the case analysis on ``scan_en`` and ``test_mode``
for the repair and restores it afterwards.

Synthesis maps constants to one tie cell each (``hilomap -singleton``), so
one tie-high cell drove every SRAM mask bit and every reset pin of the
flops that have none in the RTL. The place step now runs
``repair_tie_fanout`` after global placement, which gives each tied pin its
own tie cell beside it (3,826 tie-high cells in that run).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst slew, ns
     - 291.36 (scan enable)
     - 3.83 (output pad)
   * - slew violations on scan enables
     - every scan flop
     - 0
   * - slew violations on tied pins
     - every SRAM mask bit and 2,728 reset pins
     - 0
   * - slew violations left
     - 
     - 13

The 13 left are the 8 output pads, whose Liberty limit lies below the 10 pF
board load, and 5 header store data inputs at 0.61 to 0.63 ns against
0.60 ns. A slew margin of 10 % in ``repair_design`` now covers the latter.
The output pads stay as they are: their limits are the kit's, and the
sign-off configuration names them.
