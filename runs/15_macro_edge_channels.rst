Global routing across the SRAMs, and channels beside them
=========================================================

The first global routes of the placed die ended with overflow that further
iterations barely moved. Each run below went from the same synthesized
netlist through placement, chains, the clock trees and the shift-mode
balance to ``global_route`` with 10 overflow iterations, in a build folder of
its own, with the allowance raised so that the congestion report was
written.

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          344215        119469           34.71%             1 /  2 / 570
   Metal3          650461        230301           35.41%             6 /  1 / 75
   Metal4          846054        176934           20.91%             1 /  6 / 2047
   Metal5         1096132        220545           20.12%             4 /  1 / 48
   Total          2936862        747249           25.44%            12 / 10 / 2740

Usage was 25% over the die, so the overflow was not a lack of tracks. Of
the 2,451 overflowing global cells, 2,321 had a vertical capacity of zero,
and they lay in rows across the SRAMs: 257 nets crossed ``u_upbuf3``, 125
``u_hdrstore`` and 115 ``u_mailbox``. An SRAM blocks Metal2 and Metal3, and its
supply pins and obstructions cover Metal4 completely, so over an SRAM only
Metal5, which runs east-west, is left. A net from a cell north of an SRAM to
one directly south of it has to pass round the SRAM's open end, up to the
full 785 um width away, and the global router gave up on such detours and
kept the overflow. The SRAMs stood flush with the core's sides, so only one
end was open. Forty iterations in place of ten took 25 minutes and left
2,477.

Each remedy was judged at global routing:

.. list-table::
   :header-rows: 1

   * - Run
     - Change from the first floorplan
     - Overflow
   * - first floorplan
     - none
     - 2,740
   * - same, 40 iterations
     - more overflow iterations
     - 2,477
   * - same, other global router
     - ``global_route -use_cugr``
     - 6,296 (its own count)
   * - A
     - soft placement blockages over the channels between two SRAMs of one side, up to 450 um tall
     - 3,164
   * - B
     - soft blockages over every such channel
     - 19,142
   * - C
     - A, and 80 um between each SRAM and the core's side
     - 3,028
   * - D
     - A, and 140 um between each SRAM and the core's side
     - 1,558
   * - H
     - soft blockages up to 200 um only, and 140 um at the side
     - 1,429
   * - F
     - 140 um between each SRAM and the core's side, no blockages
     - 624

The blockages kept global placement out of the channels but not the repair
and hold buffers, and the cells that would have sat in a channel went to the
nearest place below the SRAM, so the nets still crossed it. In run A the
router sent the west links' nets to the west SRAMs round the outside of the
core, over the pads. A channel between each SRAM and the core's side gives
those nets a way up beside the SRAM, which the router takes. Two further
runs failed before global routing: 200 um at the side left no room for the
two north SRAMs abreast, and moving the mailbox to the bottom of the east
stack, with blockages, packed the cells so tightly that legalization after
the clock tree failed (``DPL-0036``).

The flow now places each SRAM 140 um from its side of the core
(``edge_channel``), which leaves 1,120 um of the core's 1,905 um open beside
any one SRAM, and the core's width check counts the channels. The global
router runs 30 overflow iterations.

Run F also stopped at the chains: two synchronizer first stages of the SCK
tree came last in its segment, and the step that moves such a flop away
from the end moved it to the front instead and then failed. It now moves
the last flop that is not a first stage to the end.

Clock tree repair
-----------------

In the same runs the hold repair after the tree inserted 1,337 buffers,
mostly on scan paths, whose hold the functional mode times too, and a few of
them sat on drivers shared with functional logic. Setup then failed on nine
endpoints by up to 0.75 ns (event counters and the router's line buffer).
Dropping ``-allow_setup_violations`` changed nothing, because the setup cost
appeared only after legalization. A second setup repair after the hold
repair now follows it. The PIPE transmit paths met setup after the tree with
+0.83 ns at the slow corner (3.83 ns insertion), and the PIPE receive paths
met hold at both corners after the repair padded them, so the PCLK tree
needs no short branch for the PIPE registers.
