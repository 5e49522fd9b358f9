Mailbox on the east upstream buffer: global routing without overflow
=====================================================================

The first full pass (``runs/16_first_full_pass.rst``) left 346 overflowing
global cells and a detailed route that stalled at 460 to 682 violations.
This record covers the floorplan change that removed the overflow, global
routing with timing repair, and the routed die that followed.

Where the violations lay
------------------------

The detailed router's report after its tenth iteration of the first pass
listed 498 violations, 486 of them in the box from (1400, 1600) to
(1800, 1800) um: shorts between signal wires on Metal4 and the supply pins
of ``u_mailbox``, which run upright on Metal4 over the whole macro. The
global router's congestion report put its overflow in the same place: 296
of its 315 entries were horizontal congestion between y = 1500 and
1700 um, from x = 1300 to 1800 um, that is in the channel between the top
of ``u_upbuf3`` and the bottom of ``u_mailbox`` and at the channel's west
mouth. The nets named there were those of the port 3 upstream buffer's
control (``g_upbuf[2]``: entry words, beat and region clock gates) and the
hub endpoint's ``tx_hdr``.

The placement picture showed why. ``u_upbuf3``'s pins face south, away
from that channel, and ``u_mailbox``'s pins faced south into it. The
channel, 138 um tall and closed to the east by the empty side channel,
filled with the buffer's control logic, and every net between it and the
rest of the die had to leave westward along the channel's Metal3 and
Metal5, with no vertical exit past either SRAM.

The change
----------

The mailbox is now set onto ``u_upbuf3`` (a new ``onto`` place in
``macro_plan``): flipped (MX) so that its pins face north toward the hub
endpoint and the SPI pads, on the first row above the buffer's top edge.
Neither SRAM has pins on the sides that now face each other, so no
channel is left between them, and the stack's remaining four gaps grew from
139.0 to 173.8 um. The floorplan rules (pin channel of 80 um in front of
the pins, half the core width open at every height) hold, and the macro
stage checks them as before.

Global routing
--------------

From the same synthesized netlist, in a build folder of its own, with the
tree stage's hold margin at 0.05 ns, 30 overflow iterations:

::

   Layer     Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   Metal2      342663   127641     37.25%      0 /  0 /  0
   Metal3      649414   232133     35.74%      0 /  0 /  0
   Metal4      842239   174955     20.77%      0 /  0 /  0
   Metal5     1093611   231493     21.17%      0 /  0 /  0
   Total      2927927   766222     26.17%      0 /  0 /  0

The global route took 7 minutes. Before repair, with the routed
parasitics:

::

   slow corner, worst setup slack -12.315
   slow corner, worst hold slack -0.539
   fast corner, worst setup slack -10.009
   fast corner, worst hold slack -0.639
   tns max -2019.29
   tns min -288.81

The worst slews were on single gates driving nets that pass round the
stacked east SRAMs: ``_007767_`` runs from an ``o21ai_1`` north of the
mailbox to a ``nand2_1`` 431 um south of it, under the SRAMs, and its
guides add up to 4,032 um. A slew of 7.1 ns at its load followed.

Repair at global routing
------------------------

``global_route_repair`` is on again. ``repair_design`` took a minute and
inserted 403 buffers in 329 nets (267 slew, 84 capacitance and 13 fanout
violations). ``repair_timing -setup`` took 455 violating endpoints to 79,
all at or near the boundary-scan captures and the TAP. Hold repair found
1,944 endpoints.

The incremental global route after repair failed twice. Without
``-allow_congestion`` at its start it stopped with GRT-0232 on the
congestion that the rerouted nets left; with it, it stopped with GRT-0229
(an edge's usage at 65,535, an overflow of the router's own counter). The
hold repair before it had run for 45 minutes over the 1,944 endpoints and
left the worst at -0.386 ns on a scan input behind the port 3 buffer's
gated beat clocks. The flow now repairs slew, capacitance, fanout and setup,
leaves hold out at this stage (``global_route_hold_repair``), and routes
the whole die again with the overflow iterations and the same overflow
check. That run (commit 3e4abac, ``ALLOW_OVERFLOW=50``, 1,164 s for the
stage):

::

   repair_design: 403 buffers in 329 nets, 61 cells resized
   repair_timing -setup: 455 violating endpoints to 80, 121 buffers,
     181 cells resized
   Global route overflow after repair: 0

   Global route, after repair
   slow corner, worst setup slack -12.28
   slow corner, worst hold slack -0.562
   fast corner, worst setup slack -9.974
   fast corner, worst hold slack -0.81
   tns max -175.28
   tns min -502.06

The worst setup slack is still that of the boundary-scan captures of
``spi_cs_n`` and ``spi_mosi`` (see the constraints page). The second route
moved nets after the repair had sized for the first, so slews over the
limit are left on the output pads (their Liberty limit, see
``[[timing.macro_pin]]``) and on a few dozen nets of the link transmitters.
Hold is left to a round after detailed routing.

Detailed routing
----------------

From that global route, detailed routing on 12 threads reached no
violations after its seventh iteration (22,336, 4,668, 4,121, 76, 9, 9,
0), in about 15 minutes, where the first pass had stalled at several
hundred. One round of antenna repair put in 420 diodes for 155 nets, and
the second routing ended clean after four iterations; ten nets still break
the antenna rule. The stage took 1,393 s. The sign-off run on this
database is ``runs/18_first_signoff.rst``.
