Header store and payload buffer stacked on the band
===================================================

The first SRAM stack alternated columns from the band upward: header store
(west), upstream buffer 3 (east), downstream payload buffer (west), mailbox
(east), upstream buffer 2 (west). That met every rule, but it put the
payload buffer 470 um above the band, with an east SRAM's height between it
and the header store, while the router that writes both sits on the band's
north edge. The order is now header store, payload buffer, upstream
buffer 3, mailbox, upstream buffer 2, so that the two downstream SRAMs
stand one above the other on the band's north edge, with one gap between
them, and the two mid-core upstream buffers stay staggered.

.. list-table:: Places in core coordinates, core side 1935.36
   :header-rows: 1

   * - Instance
     - Before, y
     - After, y
     - After, free channel at its pins
   * - ``u_hdrstore`` (west)
     - 604.80
     - 604.80
     - the link band
   * - ``u_dnbuf`` (west)
     - 1077.30
     - 812.70
     - 143.5
   * - ``u_upbuf3`` (east)
     - 812.70
     - 1077.30
     - the link band
   * - ``u_mailbox`` (east)
     - 1341.90
     - 1341.90
     - 145.8
   * - ``u_upbuf2`` (west)
     - 1549.80
     - 1549.80
     - 618.3
   * - ``u_upbuf1``, ``u_upbuf4`` (north row)
     - 1814.40
     - 1814.40
     - 145.8, 408.1

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells without synthesis buffers
     - 52,688
     - 53,173
   * - utilization after placement
     - 54.3 %
     - 54.2 %
   * - worst setup slack, func, ns
     - -1.21
     - -1.14
   * - setup TNS, func, ns
     - -12.90
     - -11.85
   * - worst hold slack, func, ns
     - -1.00
     - -1.00
   * - global placement overflow
     - 613
     - 747
   * - legalized wirelength, m
     - 3.71
     - 3.89

The RTL changed between the two runs (485 more cells), so the timing and
wirelength figures do not isolate the SRAM order, and the order was chosen
on the data flow alone. Both runs pass the placement gate and the floorplan
check. In both, the worst setup path runs from a link's LTSSM state through
the router to ``g_link[4].u_link.u_lcmd.rt_tag``, about 30 cells deep, which
is beyond what placement can fix.
