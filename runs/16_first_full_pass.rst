First full pass: routing the die
================================

The flow of commit f1571c9 ran from synthesis into detailed routing in
``build/flow`` with ``ALLOW_OVERFLOW=2000 make route``. This is the first
pass through the back end on the full die, run to learn where the die
stands: global routing kept an overflow of 346, the global route stage did
no timing repair, and detailed routing was stopped in its 19th of 20
iterations, with violations left, when the session's time ran out. No
routed database was written.

Stage times
-----------

.. list-table:: Stage times, ``build/flow``, 2 threads but detailed routing (12)
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 70 s
   * - scan swap
     - 5 s
   * - floorplan, SRAMs, power grid
     - 15 s
   * - placement
     - 241 s
   * - chains
     - 4 s
   * - clock trees and repair
     - 200 s
   * - shift balance and hold repair
     - 208 s
   * - global routing (30 overflow iterations)
     - 823 s
   * - detailed routing, 18 iterations
     - about 75 minutes, stopped in the 19th

Clock trees and shift balance
-----------------------------

The chains came out as four of 2,634 flops, with one lockup latch where
chain 1 passes from the SCK tree to the PCLK tree:

::

   chain  in            out              flops  lockups  wire (um)
   0      port_oc_n[0]  port_pwr_en[0]    2634        0      45748
   1      port_oc_n[1]  port_pwr_en[1]    2634        1      50254
   2      port_oc_n[2]  port_pwr_en[2]    2634        0      49995
   3      port_oc_n[3]  port_pwr_en[3]    2634        0      53201

After the tree, 15,716 endpoints missed hold by up to 0.56 ns at the slow
corner, nearly all of them scan inputs (``SCD``), which the functional mode
times too. The repair inserted 11,172 hold buffers, where the runs of
``runs/15_macro_edge_channels.rst`` inserted 1,337 with
``-allow_setup_violations``: without that option the repair pads each
endpoint on its own. That is about a seventh of the cells, and it costs
area and tracks; the next pass should pad the scan inputs in shared
stages. After repair:

::

   slow corner, worst setup slack -12.122
   slow corner, worst hold slack 0.107
   fast corner, worst setup slack -9.91
   fast corner, worst hold slack -0.112
   tns max -24.19

The two setup misses that remain are the boundary-scan captures of
``spi_cs_n`` and ``spi_mosi`` (see the constraints page). PCLK reaches its
registers 3.0 to 4.1 ns after ``refclk`` at the slow corner, SCK's
registers lie within 0.36 ns of each other and TCK's within 1.05 ns.
In ``shift`` the TAP's branch was balanced to the muxed trees: TCK reaches
the 10,430 registers behind the PCLK mux at a mean of 3.705 ns and the
TAP's 82 at 3.838 ns, all within 2.99 to 4.52 ns at the slow corner.

Global routing
--------------

Thirty overflow iterations left 346 overflowing global cells, 159 of them
over the mailbox, which the nets between the hub endpoint south of the
east SRAMs and the mailbox's pins cross::

   Metal2          343113        127276           37.09%             0 /  1 / 76
   Metal3          649649        247051           38.03%             3 /  1 / 41
   Metal4          843086        180226           21.38%             1 /  1 / 165
   Metal5         1094303        263243           24.06%             4 /  0 / 64
   Total          2930151        817796           27.91%             8 /  3 / 346

With global-routing parasitics, timing fell far from the tree stage's:

::

   Global route, before repair
   slow corner, worst setup slack -12.565
   slow corner, worst hold slack -2.396
   fast corner, worst hold slack -2.203
   tns max -1424.65
   tns min -1380.65

The worst paths run through single gates driving nets of several
millimetres (7.04 ns on one ``o21ai_1``, 5.74 ns on a ``nor3_1``), the nets
that detour round the SRAMs, and PCLK's insertion grew from 3.95 to 4.40 ns.
The slew repair of those nets alone had not finished after ten minutes,
and each antenna repair round reran the 30 overflow iterations, so this
pass switched both off (``global_route_repair``, ``antenna_iterations``)
and left antennas to the round after detailed routing.

Detailed routing
----------------

Detailed routing on 12 threads went from 24,101 violations after its first
iteration to 615 after the fourth, and then stayed between 460 and 682
through its 18th; the middle iterations took about three and a half minutes
each, and the 19th, which reroutes in larger boxes, had reached half of the
die after eight minutes, with a CI rehearsal sharing the machine. The run
was stopped there. Where the violations lie was not read, since the router
writes its violation report only at the end.

What was not run
----------------

The antenna round after detailed routing, fill, the GDS of the routed die,
the hand-off views, the whole sign-off run and the project's checks on the
final netlist (scan shift, four-state simulation, current density, clock
report) have not run on this floorplan. sign-off's lock,
design, size, bench, coverage, mutants and goals checks passed on the same
RTL in this session, and gatesim passed on the synthesized netlist.
