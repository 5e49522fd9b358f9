First pass of the back end: chains, clock trees and global routing
=================================================================

The back-end stages (``make chains cts shift groute route final``, flow
files ``chains.tcl``, ``cts.tcl``, ``shift.tcl``, ``groute.tcl``,
``route.tcl``, ``finish.tcl``) ran once on the placement of commit 1bfed50,
in their own build folder. This record is of a run that was stopped at
global routing; no routed database, GDS or whole sign-off run exists yet.

Chains
------

Four chains from ``port_oc_n[3:0]`` to ``port_pwr_en[3:0]``, stitched by
location, the TAP left out, one lockup latch where chain 2 passes from the
SCK tree to the PCLK tree:

::

   chain  in            out              flops  lockups  wire (um)
   0      port_oc_n[0]  port_pwr_en[0]    2634        0      47549
   1      port_oc_n[1]  port_pwr_en[1]    2634        0      48566
   2      port_oc_n[2]  port_pwr_en[2]    2634        1      53008
   3      port_oc_n[3]  port_pwr_en[3]    2634        0      45336

Clock trees
-----------

After the trees and repair, hold was met at the slow corner (+0.206 ns)
and nearly at the fast one (-0.039 ns). The worst setup slack, -12.03 ns at
the slow corner, is the boundary-scan capture of ``spi_cs_n``, one of the
two SPI paths whose 8 ns bound cannot hold (see the constraints page); the
run did not report the worst slack of the other endpoints, so setup after
the tree is not yet judged.

::

   Startpoint: spi_cs_n (input port clocked by SCK)
   Endpoint: u_core.u_tap.dr[1]_reg
   Path Group: path delay

   Clock PCLK
      3.95 source latency u_core.g_link[1].u_link.u_ltssm.pipe_powerdown[1]_reg/CLK ^
     -0.28 target latency u_phy/refclk ^
      3.89 setup skew

The PCLK tree reaches the link registers about 3.9 ns after the PHY's own
clock pin. The PIPE transmit paths have 5.2 ns from the PHY's clock edge to
its input, less the core's insertion delay, so an insertion of 3.9 ns leaves
about 1.3 ns for the launching register and the wire, where the plan
assumed 2.5 ns of insertion. Whether these paths meet it was not reported
in this run; a shorter branch for the PIPE registers is the likely next
step of the clock work (DR-16 and the transmit budget).

In ``shift``, the TAP's TCK branch was balanced to the muxed trees with
delay cells: TCK arrivals at the TAP's 82 registers moved from a mean of
2.52 ns to 3.78 ns at the slow corner, against 3.68 ns for the 10,430
registers behind the PCLK mux (DR-9).

Global routing
--------------

Global routing on Metal1 to Metal5 was still running extra iterations to
remove overflow (46 of 50) when the session's work was stopped, so the
congestion is not yet known. Not run: detailed routing, antenna repair,
fill, the GDS and sign-off.
