Integration notes
=================

The die is 2,630.88 um square, with a core of 1,905.12 um in its middle,
and both are fixed. Its north, east and west sides each carry 16 of the
kit's pads with a 70 um bond pad outside each one. The south side carries
no kit pads. The PHY stands in its middle, with its own 35 lane and supply
pads along its south edge. This page gives what you need
to put the die on a package and a board, and what a chip-level assembly
has to add and check again. Coordinates are in micrometres from the die's
south-west corner.

Pads
----

Each pad is a cell of the kit's I/O library:

.. list-table::
   :header-rows: 1

   * - Cell
     - Use
   * - ``sg13g2_IOPadIn``
     - every board input
   * - ``sg13g2_IOPadOut30mA``
     - ``irq_n``, ``suspend``, ``port_pwr_en[3:0]``
   * - ``sg13g2_IOPadOut16mA``
     - ``spi_miso``
   * - ``sg13g2_IOPadTriOut16mA``
     - ``jtag_tdo``, driven only in Shift-IR and Shift-DR
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - core supply, feeding the core ring and grid
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - pad ring supply

Output drive
~~~~~~~~~~~~

Each output pad is the weakest of the kit's pads that meets its budget
with margin into the 10 pF board load. The outputs that the board reads
with no clock (``irq_n``, ``suspend`` and ``port_pwr_en[3:0]``) are bounded
at 8 ns inside the die, the boundary-scan drive in EXTEST included. A
4 mA pad takes more than that bound alone, and a 16 mA pad would leave
about 0.15 ns of it where the 30 mA pad left 0.31 ns in release 1.1
(0.22 ns in release 1.2, worst to ``port_pwr_en[2]``).
The margin has moved by more than that between runs of this flow whose
repair differed, so these pins take the 30 mA pad. ``spi_miso`` (20 ns from SCK) and ``jtag_tdo``
(25 ns from TCK) keep more than 10 ns with a 16 mA pad. Their 4 mA pads
would also meet the budgets, but with an edge of about 14 ns, which leaves
the receiver's input in its threshold region for much of a bit. Both
therefore take 16 mA pads.

.. list-table:: Output pads into 10 pF at the slow corner (1.08 V core, 3.0 V pad supply, 125 C), 0.3 ns at the pad's input, from the kit's Liberty
   :header-rows: 1

   * - Pad
     - Delay, rise and fall
     - Edge, rise and fall
     - Used on
   * - ``sg13g2_IOPadOut30mA``
     - 4.19 and 3.92 ns
     - 2.44 and 2.55 ns
     - ``irq_n``, ``suspend``, ``port_pwr_en[3:0]``
   * - ``sg13g2_IOPadOut16mA``
     - 4.35 and 4.06 ns
     - 3.75 and 3.55 ns
     - ``spi_miso``
   * - ``sg13g2_IOPadTriOut16mA``
     - 4.42 and 4.27 ns
     - 3.83 and 3.61 ns
     - ``jtag_tdo``
   * - ``sg13g2_IOPadOut4mA``
     - 8.72 and 8.61 ns
     - 14.2 and 13.3 ns
     - none

The strong pads cost switching current. The four ``port_pwr_en`` outputs
stand between the west side's two IOVDD and two IOVSS pads, and they switch
together when ``rst_n`` falls, on every scan shift cycle, where they carry
the chain ends, and at each boundary-scan update. Into 10 pF they draw an
estimated 42 mA together on the slow corner's edges and 95 mA on the fast
corner's 1.2 ns edges (10 pF times 80% of the pad supply over the 10 to 90%
edge, without the pads' own current). North and east carry two outputs
each. The kit gives no limit for simultaneous switching, so connect every
IOVDD and IOVSS pad and judge the bounce with your package's inductance.

The bond pad of each kit pad is the 70 by 70 um ``bondpad_70x70``, placed
5 um in from the pad's side and 70 um outside its outer edge, so that it
is centred on the pad and touches its pad pin. The tables give each bond
pad's centre as placed in the final DEF of the first whole sign-off run
(run record *First whole sign-off run of the routed die*). The places
follow from the pad lists and spacing of the floorplan step, rounded to
the 1 um pad site, so they hold while the outline and the pad lists stay
as they are. Pads are listed west to east on the north side and south to
north on the east and west sides.

.. list-table:: North side, bond pads at y = 2,525
   :header-rows: 1

   * - Order
     - Pad
     - Cell
     - Bond pad x
   * - 1
     - IOVDD
     - ``IOPadIOVdd``
     - 402
   * - 2
     - IOVSS
     - ``IOPadIOVss``
     - 524
   * - 3
     - VDD
     - ``IOPadVdd``
     - 645
   * - 4
     - VSS
     - ``IOPadVss``
     - 767
   * - 5
     - ``spi_sck``
     - ``IOPadIn``
     - 889
   * - 6
     - ``spi_cs_n``
     - ``IOPadIn``
     - 1,011
   * - 7
     - ``spi_mosi``
     - ``IOPadIn``
     - 1,133
   * - 8
     - ``spi_miso``
     - ``IOPadOut16mA``
     - 1,255
   * - 9
     - ``irq_n``
     - ``IOPadOut30mA``
     - 1,376
   * - 10
     - ``rst_n``
     - ``IOPadIn``
     - 1,498
   * - 11
     - ``up_vbus``
     - ``IOPadIn``
     - 1,620
   * - 12
     - ``local_pwr``
     - ``IOPadIn``
     - 1,742
   * - 13
     - VDD
     - ``IOPadVdd``
     - 1,864
   * - 14
     - VSS
     - ``IOPadVss``
     - 1,985
   * - 15
     - IOVDD
     - ``IOPadIOVdd``
     - 2,107
   * - 16
     - IOVSS
     - ``IOPadIOVss``
     - 2,229

.. list-table:: East side, bond pads at x = 2,525
   :header-rows: 1

   * - Order
     - Pad
     - Cell
     - Bond pad y
   * - 1
     - VDD
     - ``IOPadVdd``
     - 402
   * - 2
     - VSS
     - ``IOPadVss``
     - 524
   * - 3
     - VDD
     - ``IOPadVdd``
     - 645
   * - 4
     - VSS
     - ``IOPadVss``
     - 767
   * - 5
     - IOVDD
     - ``IOPadIOVdd``
     - 889
   * - 6
     - IOVSS
     - ``IOPadIOVss``
     - 1,011
   * - 7
     - ``jtag_tck``
     - ``IOPadIn``
     - 1,133
   * - 8
     - ``jtag_tms``
     - ``IOPadIn``
     - 1,255
   * - 9
     - ``jtag_tdi``
     - ``IOPadIn``
     - 1,376
   * - 10
     - ``jtag_tdo``
     - ``IOPadTriOut16mA``
     - 1,498
   * - 11
     - ``jtag_trst_n``
     - ``IOPadIn``
     - 1,620
   * - 12
     - ``test_mode``
     - ``IOPadIn``
     - 1,742
   * - 13
     - ``scan_en``
     - ``IOPadIn``
     - 1,864
   * - 14
     - ``suspend``
     - ``IOPadOut30mA``
     - 1,985
   * - 15
     - IOVDD
     - ``IOPadIOVdd``
     - 2,107
   * - 16
     - IOVSS
     - ``IOPadIOVss``
     - 2,229

.. list-table:: West side, bond pads at x = 105
   :header-rows: 1

   * - Order
     - Pad
     - Cell
     - Bond pad y
   * - 1
     - IOVDD
     - ``IOPadIOVdd``
     - 421
   * - 2
     - IOVSS
     - ``IOPadIOVss``
     - 562
   * - 3
     - VDD
     - ``IOPadVdd``
     - 703
   * - 4
     - VSS
     - ``IOPadVss``
     - 821
   * - 5
     - VDD
     - ``IOPadVdd``
     - 938
   * - 6
     - VSS
     - ``IOPadVss``
     - 1,056
   * - 7
     - ``port_pwr_en[3]``
     - ``IOPadOut30mA``
     - 1,174
   * - 8
     - ``port_pwr_en[2]``
     - ``IOPadOut30mA``
     - 1,291
   * - 9
     - ``port_pwr_en[1]``
     - ``IOPadOut30mA``
     - 1,409
   * - 10
     - ``port_pwr_en[0]``
     - ``IOPadOut30mA``
     - 1,527
   * - 11
     - ``port_oc_n[3]``
     - ``IOPadIn``
     - 1,645
   * - 12
     - ``port_oc_n[2]``
     - ``IOPadIn``
     - 1,762
   * - 13
     - ``port_oc_n[1]``
     - ``IOPadIn``
     - 1,880
   * - 14
     - ``port_oc_n[0]``
     - ``IOPadIn``
     - 1,998
   * - 15
     - IOVDD
     - ``IOPadIOVdd``
     - 2,115
   * - 16
     - IOVSS
     - ``IOPadIOVss``
     - 2,233

The west side's first two pads stand beside the fuse keep-out, so its
spacing differs from the other sides.

PHY pads
~~~~~~~~

The PHY's origin is at (864, 70). Its pads are its own, and the die adds
no bond pad to them. Its 35 pads are 40 um square, 22.5 um apart along the
edge, in two staggered rows. Pad *k*, counted from 0 at the west end, is
centred at x = 931.5 + 22.5 *k*, at y = 145 for even *k* and y = 95 for odd
*k*. The 21 signal pads are:

.. list-table::
   :header-rows: 1

   * - *k*
     - Die port
   * - 1, 2, 4, 5
     - ``lane_tx_p[1]``, ``lane_tx_n[1]``, ``lane_rx_p[1]``, ``lane_rx_n[1]``
   * - 7, 8, 10, 11
     - ``lane_tx_p[2]``, ``lane_tx_n[2]``, ``lane_rx_p[2]``, ``lane_rx_n[2]``
   * - 13, 14
     - ``lane_tx_p[0]``, ``lane_tx_n[0]``
   * - 17
     - ``refclk``
   * - 20, 21
     - ``lane_rx_p[0]``, ``lane_rx_n[0]``
   * - 23, 24, 26, 27
     - ``lane_tx_p[3]``, ``lane_tx_n[3]``, ``lane_rx_p[3]``, ``lane_rx_n[3]``
   * - 29, 30, 32, 33
     - ``lane_tx_p[4]``, ``lane_tx_n[4]``, ``lane_rx_p[4]``, ``lane_rx_n[4]``

The other 14 (*k* = 0, 3, 6, 9, 12, 15, 16, 18, 19, 22, 25, 28, 31, 34) are
the PHY's supply pads. Their nets and levels belong to the PHY and are not
given by this die's views.

In the die's LEF and DEF every port stands on the Metal5 shape of its pad's
pin, the kit's pads and the PHY's alike, and not on the bond pad. Signal
wiring stays on Metal1 to Metal5.

Supplies
--------

The core runs from VDD and the pad ring from IOVDD, at 1.2 V and 3.3 V at
the kit's typical corner. The die is timed from 1.08 to 1.32 V on VDD,
with the pads at 3.0 to 3.6 V. Only the six VDD and six VSS pads feed the
core grid, through a ring around the core. Connect every supply pad in the
tables, IOVDD and IOVSS on all three sides included.

The PHY has two supply domains:

- Its lanes and PLL take their supplies from its own 14 supply pads.
- Its PIPE side runs on the core supply, through VDD and VSS pins on
  TopMetal1 in the part of the PHY inside the core, which the die joins to
  its core grid.

Sign-off's power run counts the PHY's current on the core supply as
25 mW at the workload (5 mW a lane). This is an estimate that stands
until the PHY's own figures replace it. The static drop on the core supply
is limited to 2% at 1.25 times the workload, shared between the die's grid
(1.5%) and the PHY's own PIPE-side network behind its VDD and VSS pins
(0.5%). The PHY must therefore keep the drop inside that network to 0.5%
of VDD, 6 mV at 1.2 V, at 1.25 times its workload current. Sign-off holds
the die's grid to 1.2% at the workload, which is the 1.5% share scaled to
the workload's current.

Sign-off's power run on release 1.2's die (``runs/29_release_1_2.rst``)
gave 93.7 mW for the die at the workload at the typical corner, the PHY's
25 mW included, with a static drop of 0.441% on VDD and 0.481% on VSS
(release 1.1: 110.9 mW, 0.489% and 0.537%).
Both power figures are estimates (typical corner, no glitches, the PHY's
share from its views), and neither includes what the PHY draws from its
own supply pads.

Board
-----

- Pull ``jtag_tms`` and ``jtag_tdi`` up and ``jtag_trst_n`` down. The
  kit's pads have no pull resistors, and the TAP is reset only by
  ``jtag_trst_n`` and Test-Logic-Reset, so a floating ``jtag_trst_n`` can
  leave the TAP in EXTEST at power-up. Release ``jtag_trst_n`` only while
  TCK is stopped.
- Tie ``test_mode`` and ``scan_en`` low in the application.
  ``test_mode`` may only change while every clock is stopped or ``rst_n``
  is low, because the clock muxes that it selects are not glitch-free.
- Every output is timed into 10 pF, and every input as driven by a small
  buffer (the kit's ``sg13g2_buf_4``). The drive of each output pad is
  chosen under *Output drive* above.
- The kit's Liberty ends the delay tables of every tristate pad at 10 pF
  and gives the tristate pad's own pad pin 0.249 pF, so at the
  specification's 10 pF the ``jtag_tdo`` pad's delay is read 0.25 pF past
  its tables. A board load of at most 9.75 pF on ``jtag_tdo`` keeps it
  within them.
- ``port_pwr_en[3:0]`` drive the VBUS switches of ports 1 to 4 and
  ``port_oc_n[3:0]`` take their over-current flags; both carry scan data in
  test mode.
- The hub acts only on an over-current that lasts. Many VBUS switches
  pull their fault output low while they limit the inrush current into a
  device's bulk capacitance at plug-in, for up to a few milliseconds, and a
  board trace can carry a glitch of a few nanoseconds. The filter time is
  set in OC_FILTER as *N* steps of 8.192 us. A fault output that stays low
  for *N* - 1 steps or less never turns the port off, and one that stays
  low for *N* steps and one cycle or more always does. The default of 122
  passes every low under 991.2 us. The largest setting, 255, passes every
  low under 2.080 ms, so a switch that can hold its flag low for longer at plug-in
  needs a deglitch of its own on the board. Set OC_FILTER after every
  reset, because a soft reset, a memory test and ``rst_n`` return it to
  122. OC_FILTER at 0 gives release 1.2's immediate response.
  Release 1.2 has no filter, and every low that passes its synchronizer
  turns the port off. The exact window is given in *Control units*,
  Over-current.
- After an over-current, space the firmware's retries. The latch clears on
  a power write while the flag is high, and a switch that releases its flag
  while it is off is then powered into a lasting short for up to the
  filter time before the latch sets again, where release 1.2 switched it
  off within three cycles.
- A board test that checks the hub's response to a flag through SAMPLE
  sees ``port_pwr_en`` fall only after the filter time: wait that long, or
  write OC_FILTER to 0 first. The boundary-scan cells of ``port_oc_n``
  capture the pad ahead of the synchronizer and filter, as before.

Power-up and reset
------------------

#. Hold ``rst_n`` low while VDD and IOVDD come up, and keep it low until
   both are stable and ``refclk`` runs at 125 MHz. ``rst_n`` also resets
   the PHY. With ``jtag_trst_n`` pulled low, the TAP stays in reset and the
   core drives the board outputs.
#. Release ``rst_n``. The PHY's PLL locks, and the hub leaves reset by
   itself once ``phy_status`` has fallen on every lane. Until then SPI
   accesses are answered not ready with the core-in-reset status bit set.
#. The microcontroller polls the read-status command until the core is out
   of reset, then sets up the ports and interrupts.

A die reset during EXTEST leaves the pins driven from the boundary-scan
register, because ``rst_n`` does not reach the TAP.

Clocks and pin timing
---------------------

The three clocks are asynchronous to each other. The budgets below are
the specification's and count from the clock edge at the die's pin. In
the first whole sign-off run, sign-off's constraint check read the die's
output budgets of ``jtag_tdo`` and ``spi_miso`` as 3.15 ns and 1.90 ns
short of these figures at the pin, because the constraints then counted
them from the mean clock arrival at the registers. The constraints now
give every port delay against the clock at the pin, and sign-off's
constraint check passes every item (run record *Port budgets from the pin, the SPI
capture bound and the EXTEST drive*).

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock or budget
   * - ``refclk``
     - 125 MHz, at most 0.5 ns slew, high and low for at least 3 ns
   * - ``spi_sck``
     - at most 25 MHz, mode 0, stopped between frames
   * - ``spi_mosi``, ``spi_cs_n``
     - valid at most 16 ns after the rising edge of SCK, so at least 24 ns
       before the rising edge that samples them, and held until that edge
   * - ``spi_miso``
     - launched on a rising edge of SCK, valid at most 20 ns after it, and
       sampled at the next rising edge
   * - ``jtag_tck``
     - at most 20 MHz
   * - ``jtag_tms``, ``jtag_tdi``
     - valid at most 20 ns after the rising edge of TCK, so at least 30 ns
       before the rising edge that samples them, and held until that edge
   * - ``jtag_tdo``
     - launched on a rising edge of TCK, valid at most 25 ns after it, and
       sampled at the next rising edge
   * - ``rst_n``, ``up_vbus``, ``local_pwr``, ``port_oc_n``,
       ``jtag_trst_n``, ``irq_n``, ``suspend``, ``port_pwr_en``
     - asynchronous, with each path inside the die bounded at 8 ns

Note that a mode 0 controller changes MOSI after the falling edge of SCK,
which at 25 MHz comes 20 ns after the rising edge, later than the 16 ns
budget. Such a controller meets the budget only when SCK's period is at
least 48 ns plus twice its own output delay, so that MOSI still arrives
24 ns before the sampling edge. In the same way, a tester that changes
TMS and TDI on the falling edge of TCK needs a period of at least 60 ns
plus twice its output delay.

TDO departs from IEEE 1149.1, which launches it on the falling edge of TCK.
The die launches it on the rising edge, a full period ahead of the
tester's capturing edge, so that the 25 ns output budget can be met with
the pad's delay into 10 pF. MISO is launched the same way. Both change
again at the edge at which they are sampled, so the sampling device's hold
time rests on the die's own clock-to-output delay.

In SAMPLE/PRELOAD and EXTEST the boundary-scan register captures the board
inputs on TCK, with no relation to their own clocks. The capture of
``spi_mosi`` and ``spi_cs_n``, which the board times against SCK, is
bounded at 24 ns, and every other crossing and asynchronous pin at 8 ns. Hold
the sampled pins still around Capture-DR in a board test. In EXTEST an
output pin changes on the falling edge of TCK in Update-DR (or in
Update-IR when EXTEST is loaded), and the earliest capture of it is at the
next Capture-DR, at least two TCK periods later. A board test must sample
driven pins no earlier than that.

Microcontroller
---------------

The microcontroller serves the hub endpoint over SPI (mode 0, at most
25 MHz, within the budgets above). After ``rst_n`` it polls the read-status
command until the core is out of reset, then enables the ports it wants
powered and the interrupts. It answers the host's requests to the hub
endpoint from the mailbox and writes ``CTRL.hub_depth`` and
``CTRL.depth_valid`` after SET_HUB_DEPTH. Until then every packet reaches
the mailbox. A soft reset, a memory test and ``rst_n`` all return the
registers to their reset values, port power off included, so the
microcontroller must set them up again afterwards (see :doc:`interface`,
Concurrent requests).

PHY
---

The die needs every PIPE output of the PHY to change no earlier than
2.8 ns after ``pclk`` and to be valid by then, at every corner. It has
every PIPE input of the PHY valid 2.8 ns before ``pclk`` and held 0.4 ns
after it.

The PHY's simulation model carries no traffic on the lane pins. A
testbench attaches a partner to a lane by writing that lane's far-end
variables in package ``usb_ss_phy_lanes`` on the rising edge of
``refclk``, and a lane that it leaves alone has nothing attached.

Fuse keep-out
-------------

The square from (362.88, 362.88) to (662.88, 662.88), the core's
south-west corner, is kept free for fuses. The die places nothing there:
no cells or rows, no wiring on any layer from Metal1 to TopMetal2, no
supply grid and no fill. No net of the die reaches it, so whatever is
placed there later brings its own connections.

Chip-level assembly
-------------------

The die's GDS holds the PHY only as a stand-in drawn from its abstract:
its outline, its pins and the openings of its pad pins, with no devices.
Fill is kept out of the PHY's footprint and out of the fuse keep-out. A
chip-level assembly must:

- merge the PHY's own GDS in place of the stand-in, at (864, 70) in R0,
- run DRC again with the PHY's layout in place, density included, since
  the density windows over the PHY's empty footprint are under the kit's
  minimums in the die's own run,
- run LVS again with the PHY as a device-level cell rather than a black
  box, its supply pins on the core grid included,
- check antennas again on the nets that join the PHY's pins,
- time the die again, setup and hold in every mode and corner, with the
  PHY's own timing views,
- repeat the static drop analysis with the PHY's own current and network,
  against its 0.5% share.
