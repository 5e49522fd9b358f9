Placement repair limits, long-net slews and the output pads
===========================================================

Placed databases show nets with slews of 1.5 to 2.1 ns, most of them long
nets between units driven by X1 gates. The place step reads the ``func``
constraints before ``repair_design``, and its reports are written after the
repair and legalization; the timing reports read the saved database again.
The constraints set no slew, capacitance or fanout limit, so the repair
works to the standard cell Liberty's defaults, which sign-off also holds:

::

   default_max_capacitance : 0.3;
   default_max_fanout : 8;
   default_max_transition : 2.5074;

With ``-slew_margin 10`` the repair fixes slews above 2.26 ns and leaves
the rest, as intended. After it only the eight output pads break a limit
(their own 1.2 ns slew and 2.2 to 2.6 pF capacitance limits, under the
10 pF board load, which sign-off lists).

.. list-table:: Core pins over a slew, slow corner, estimated parasitics
   (pads and board pins left out)
   :header-rows: 1

   * - Slew over
     - 5bb0b02, 8 counters: pins (drivers)
     - with the router change, 4 counters: pins (drivers)
   * - 2.0 ns
     - 19 (4)
     - 9 (1)
   * - 1.5 ns
     - 96 (21)
     - 52 (8)
   * - 1.0 ns
     - 2,149 (442)
     - 1,792 (363)

Such nets cost time only where a path is tight. On the paths that failed
before the router change they cost 1.4 to 1.6 ns each (a ``nor2_1`` into
0.17 pF and a ``nand3_1`` into 0.13 pF on link 4's path); after it, no
path but the two SPI boundary-scan paths fails at placement.

The asynchronous outputs show the same effect. The Liberty gives the 30 mA
pad 4.13 ns and the 16 mA pad 4.29 ns at the slow corner (rise, 0.17 ns
input slew, interpolated at 10 pF), so the change of pads gains about 0.16 ns. The rest
of each path is the register and the boundary-scan multiplexer's
``o21ai_1`` on a net to the pad, and that part moves by about 1 ns from one
placement to the next:

.. list-table:: Worst path to ``suspend``, ``irq_n`` or ``port_pwr_en``, 8 ns bound
   :header-rows: 1

   * - Run
     - Pads
     - Slack, ns
     - Gate before the pad
   * - reference run of Floorplan
     - 16 mA
     - -0.29
     - ``o21ai_1`` into 0.14 pF, 1.73 ns
   * - 5bb0b02, 8 counters
     - 30 mA
     - 0.39
     - ``o21ai_1`` into 0.12 pF, 1.53 ns
   * - router change, 4 counters, earlier boundary-scan constraints
     - 30 mA
     - -0.03
     - ``inv_1`` into 0.13 pF and ``o21ai_1`` into 0.07 pF, 2.02 ns
   * - 1bfed50, 4 counters
     - 30 mA
     - 0.87
     - not read
   * - router change, 8 counters
     - 30 mA
     - 1.00
     - not read
   * - router change, 4 counters
     - 30 mA
     - 0.75
     - ``o21ai_1`` into 0.02 pF, 0.56 ns, then a ``buf_8``

The place step stays as it is. Its repair keeps to the limits that
sign-off checks, and sizing for setup on these nets belongs after the
clock tree, where the clock arrival at the pads' registers is known. The
output pad paths remain the closest endpoints after the SPI boundary-scan
paths, and one placement missed them by 0.03 ns, so they are the first
place to look when a later run fails by a small margin. No routed timing
has been checked.
