Core ring fed through every pad instead of the supply pads
==========================================================

The first power grid used ``add_pdn_ring -connect_to_pads``. Counting the
ring-to-pad straps by the pad they land on gave:

.. list-table::
   :header-rows: 1

   * - Pad
     - VDD straps
     - VSS straps
   * - sg13g2_IOPadVdd
     - 0
     - 4
   * - sg13g2_IOPadVss
     - 4
     - 4
   * - signal and I/O supply pads
     - 24
     - 24
   * - north side, any pad
     - 0
     - 0

pdngen connects a pad over its full-width ring rails, so it joined the ring
to every pad on the east and west sides, and none on the north, where the
rails run parallel to the ring. It skipped the VDD pads altogether, because
their TopMetal2 ``vdd`` pin lies over their TopMetal1 rail, which pdngen
reads as an obstruction. ``check_power_grid`` was clean all the same, since
current can reach the ring through the pad ring's own rails. The grid was
therefore not fed as planned, and nothing in the checks showed it.

The ring is now built without pad connections, and ``flow/pdn.tcl`` draws a
feed from the ring to each of the twelve core supply pads. VDD is the ring's
outer line. A VDD feed runs on TopMetal2 into the pad's TopMetal2 pin. A VSS
feed reaches the pad's TopMetal1 rail 2 to 20 um inside the pad: on
TopMetal2 with vias on the east and west sides, and on TopMetal1 straight
into the rail on the north side. Each feed is trimmed clear of the other
net's straps, and the step fails unless all twelve are drawn.

::

   Feed u_pad_east_vdd0      east  VDD on TopMetal2  65.0 um wide, 165 vias
   Feed u_pad_east_vss0      east  VSS on TopMetal2  23.5 um wide, 154 vias
   Feed u_pad_north_vdd0     north VDD on TopMetal2  65.0 um wide, 0 vias
   Feed u_pad_north_vss0     north VSS on TopMetal1  36.0 um wide, 90 vias

After the change no strap lands on a signal or I/O supply pad, every core
supply pad has one feed, and ``check_power_grid`` is clean on VDD and VSS.
The feeds' overlap with the pads' pins and obstructions has not been
through DRC yet.
