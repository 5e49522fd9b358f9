Header offers and the memory test compare from flip-flops
=========================================================

The placement of commit 5bb0b02 (eight event counters per port) missed
setup at 234 endpoints in ``func`` and ``mbist``, besides the two SPI
boundary-scan paths. Every one of them started at a downstream link's LTSSM
state:

::

   -1.918 u_core.g_link[4].u_link.u_ltssm.state[2]_reg/Q -> u_core.g_link[4].u_link.u_lcmd.rt_tag[0]_reg/D
   -1.099 u_core.g_link[4].u_link.u_ltssm.state[2]_reg/Q -> u_core.g_link[4].u_link.u_ltssm.timer[3]_reg/D
   -0.319 u_core.g_link[4].u_link.u_ltssm.state[2]_reg/Q -> u_core.u_dnbuf_ctl.count[16]_reg/D
   -0.114 u_core.g_link[4].u_link.u_ltssm.state[2]_reg/Q -> u_core.g_link[3].u_link.u_ltssm.timer[3]_reg/D

The router drove each port's ``tx_hvalid`` from three offers. The offer of
a stored header was qualified by ``in_u0``, ``rt_req`` and ``rt_tag`` of the
port that ``pr_port`` selects, so the states of all four ports met in one
multiplexer and its output went back to all four links. A link takes
``tx_hvalid`` into ``rt_tag``, ``rt_req`` and its training timers in the same
cycle. In this placement the path crossed the link band three times (die
coordinates): from link 4's LTSSM at x = 1,668 um to the multiplexer at x = 817 um, back to link
4's command logic at x = 1,450 um, and on to its ``rt_tag`` register at
x = 889 um, which the router reads. Two of the crossings were driven by X1
gates (a ``nor2_1`` into 0.17 pF, 1.60 ns, and a ``nand3_1`` into 0.13 pF,
1.42 ns). The commit-cycle offer added a second route into the same nets,
from ``cm_itp`` through ``cm_launch``.

The router now keeps one offer flip-flop per port for launches and
timestamps (``offer_new``) and one for stored headers (``offer_pr``). They
are loaded from the next-state terms of the commit registers, the timestamp
offers and the reader, and only the port's own state, ``rt_req`` and
``rt_tag`` are gated in after them. No port's state reaches another port's
``tx_hvalid``, and ``tx_hvalid`` is the same in every cycle as before. A
comparator beside the old expressions, in a copy of the router that is not
kept, found no difference in the router's unit testbench (22 tests, the
default seed and seeds 2 to 9, about 203,000 cycles) or in the 12 top-level
runs (about 229,000 cycles), and it flagged a copy with one term left out.

The memory test engine of group 2 stood at -0.04 ns in the reference run of
Floorplan and at 0.78 to 1.28 ns in the runs below, on the path from the
header store's read register through two 64-bit reductions and the macro
select to the failure fields. Each macro's all-zero and all-one
reductions are now registered, and the compare follows one cycle later, so
the mismatch of a read issued in cycle *n* is recorded at the end of cycle
*n* + 3 instead of *n* + 2. ``done`` still rises after the last failure
field is written, one cycle after it instead of two.

.. list-table:: Placement, slow corner, ideal clocks, ``func``
   :header-rows: 1

   * - Figure
     - 5bb0b02, 8 counters
     - with the change, 8 counters
     - 1bfed50, 4 counters
     - with the change, 4 counters
   * - worst setup slack, all endpoints, ns
     - -11.61
     - -10.04
     - -10.05
     - -9.83
   * - worst setup slack without the two SPI boundary-scan paths, ns
     - -1.92
     - 0.45
     - 0.71
     - 0.75
   * - setup TNS without them, ns
     - -83.12
     - 0
     - 0
     - 0
   * - failing endpoints without them
     - 234
     - 0
     - 0
     - 0
   * - worst path into a link's ``rt_tag``, ns
     - -1.92 (link 4 to link 4)
     - 0.90 (link 3 to link 3)
     - 0.98 (link 4 to link 1)
     - 0.97 (link 4 to link 4)
   * - SRAM read register to a memory test engine, ns
     - 1.28
     - 3.62
     - 0.78
     - 2.56
   * - worst setup slack, ``shift``, ns
     - 1.40
     - 1.04
     - 1.54
     - 1.75
   * - worst hold slack, ``func``, ns
     - -1.00
     - -1.02
     - -1.01
     - -1.04
   * - global placement overflow, last routability pass
     - 755
     - 694
     - 662
     - 636
   * - standard cells after scan, um2
     - 1,099,448
     - 1,104,418
     - 1,036,583
     - 1,039,234

The first column was placed under the earlier boundary-scan constraints and
timed again under the present ones; the others were placed under the
present ones. ``mbist`` gives the same figures as ``func`` in every column.
At four counters the placement without the change also met these paths,
which is why the change is judged on the eight-counter pair. The remaining
``rt_tag`` path still runs from a link's state through the router's gates
and back, now for that link alone, and the link's command logic still takes
``tx_hvalid`` combinationally into ``rt_tag``.

The two SPI boundary-scan paths (-9.8 to -11.6 ns) are those that Timing
constraints names as unmeetable under the 8 ns crossing bound; no layout
changes them. The worst hold is at the PHY's PIPE inputs with ideal
clocks, as before. No clock tree, global route or routed timing has run on these
databases.
