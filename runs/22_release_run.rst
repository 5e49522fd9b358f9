Release run: repair on estimates that match sign-off
====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone with an empty
``build/``. It started at commit 47020b2 and stopped at the ECO stage
(``runs/21_repair_estimates.rst``, last section). The clone was moved on
to commit 0d82717, which changes ``flow/cts.tcl`` and ``flow/eco.tcl``
only, and ``make signoff`` was started again in it: make found the stamps
of synthesis, the scan swap, the floorplan, the SRAMs, the grid, placement
and the chains unchanged, and reran everything from the tree stage on. Every
stage's inputs are those of a clean run at 0d82717, so the figures below are
that run's; the stages from synthesis to the chains come from the first
start. The lock check is N/A in the clone, which has no lock folder beside
it. The sign-off command wrote ``runs/signoff.csv``.

What changed since the closure run
----------------------------------

All of it is in ``runs/21_repair_estimates.rst``:

- The repair sessions read the constraints with the clock derate set to
  1.0, since OpenROAD credits no clock reconvergence pessimism once
  parasitics are loaded; hold and setup margins of 0.1 ns stand for the
  derate of the branches after two clocks part.
- Metal5 takes 0.20 fF/um in every estimate, fitted to the closure run's
  extraction, in place of the platform's 0.086.
- Leaf buffers of the clock trees are sized to their load (2,081
  ``buf_4``, 28 ``buf_8``, the rest ``buf_16``), and 38 tree buffers that a
  macro parted from their loads were moved to the loads' side.
- Design repair at global routing and in the ECO frees the test controls,
  as placement does, and the ECO keeps design repair off the nets into the
  cells that it keeps.

Stage times
-----------

.. list-table:: 2 threads, but detailed routing and the ECO's routing (12)
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, scan swap, floorplan, SRAMs, grid (first start)
     - 92 s, 7 s, 3 s, 3 s, 10 s
   * - placement, chains (first start)
     - 282 s, 3 s
   * - clock trees, shift balance
     - 124 s, 156 s
   * - global routing with two repair rounds
     - 767 s
   * - detailed routing with its antenna rounds
     - 1,790 s
   * - ECO: extraction, one repair round, routing of the changed nets,
       extraction again
     - 1,214 s
   * - fill cells and the final database
     - 23 s
   * - seal ring, stream with fill
     - 984 s
   * - views
     - about 3 minutes
   * - sign-off command
     - about 33 minutes (LVS 1,971 s and DRC 1,721 s side by side)
   * - the project's checks after it
     - about 10 minutes

From synthesis to the final database the flow took about 75 minutes, the
closure run's two hours less its hold buffers: the ECO round changed 1,441
nets and routed them in 923 s, against 4,642 nets and 2,810 s.

Tree stage
----------

651 hold buffers after the trees (closure run: 10,146) and 3,610 leaf
balancing buffers (4,362), to a target of 3.459 ns at the slow corner with
placement parasitics. The shift stage's hold repair followed.

Global routing
--------------

No overflow after any route. Slow corner, clocks not derated, routed
parasitics with Metal5 at 0.20 fF/um: -5.78 ns and -935.8 ns in all before
repair, -1.22 ns and -38.2 ns before the second round, -0.371 ns after it.
Hold after global routing: -0.299 ns slow, -0.518 ns fast, left to the ECO.

The ECO round
-------------

.. list-table:: func, extracted, the ECO stage's own measuring sessions
   (clocks not derated)
   :header-rows: 1

   * - Figure
     - before the round
     - after it
   * - worst setup, slow (ns)
     - -0.734
     - -0.196
   * - total negative setup slack, slow (ns)
     - -3.18
     - -0.20
   * - endpoints missing setup, slow
     - 17
     - 1
   * - worst hold, slow / fast (ns)
     - -0.159 / -0.281
     - 0.299 / -0.020
   * - endpoints missing hold, slow / fast
     - 9 / 98
     - 0 / 1
   * - slew, capacitance violators, slow
     - 49, 77
     - 43, 77
   * - hold, fast, in shift (ns)
     - -0.269, 79 endpoints
     - -0.003, 1 endpoint

The round kept 830 nets that pass an SRAM, their 3,002 cells and the 3,687
nets into those cells from repair, added 12 cells in design repair and 716
in all, and moved 5 of them off an SRAM to its side. Legalization moved 7
new cells more than 20 um, the farthest 26.0 um (the closure run's round:
about 200 um in the merge's full rows). Routing of the 1,441 changed nets
ended with no violation, no antenna and no net without a wire.

A second round was tried on a copy of this run's ECO database (the
stage's script with the written ECO die as its input): it found
the same two misses, added 12 cells, and left every figure as it was, so
``eco_rounds`` stays 1.

Sign-off
--------

The command ended ``SIGNOFF OPEN``: 23 checks passed, and the five that
failed are all on ``signoff/pending`` (lock, frozen, rebuilt, levels,
faults and record N/A). make itself ended with an error, from one of the
project's scan bad cases (below).

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Result
   * - design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       structure, crossings, placement, macros, grid, routing, antenna,
       power, ir, lvs, corners, sdc, constrained, exceptions, goals
     - pass (bench 17 of 17, gatesim 24 of 24, equiv 6 of 6, crossings 21
       of 21, sdc 34 of 34, constrained 26 of 26, lvs 27 of 27)
   * - slack
     - open, 58 of 63: setup at the slow corner misses only the EXTEST
       drive of ``port_pwr_en[2]``, -0.177 ns against its 8 ns bound in
       func and mbist; hold at the fast corner misses
       ``u_core.u_hdrstore.dout[58]_reg`` to ``dout[56]_reg/SCD`` by
       0.049 ns (func, mbist), and in shift that path and four
       ``scan_en`` inputs, 0.181 ns in all
   * - clocks
     - open, 18 of 21: clock slew 176.3 ps at the typical corner on 6 of
       10,619 pins, behind one ``u_upbuf2`` leaf; port skew passes (TCK in
       shift 0.956 ns against 1.5)
   * - electrical
     - open, 16 of 28: 33 pins over slew and 66 over capacitance at the
       slow corner (closure run: 508 and 173), worst 3.89 ns at the four
       links' ``hold_hdr[8]_reg/D``; the tristate pad of ``jtag_tdo`` at
       10.25 pF against its tables' 10 pF
   * - drc
     - open, a tool row: the six density rules at the two windows over the
       PHY's empty footprint, nothing else
   * - parasitics
     - open, a tool row: the 21 nets joined in place at the PHY

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - func, mbist
     - -0.177 / 1.925 / 2.936
     - 0.192 / 0.107 / -0.049
   * - shift
     - 0.536 / 2.346 / 3.351
     - 0.106 / 0.059 / -0.049

Against the closure run: setup from -15.92 to -0.177 ns, and every PCLK
path now meets it (the worst, the hub endpoint's ``tx_hdr`` registers, at
+0.07 ns in the ECO's own figures); hold misses fall from 1 endpoint in
func and 28 in shift to 1 and 5.

Figures: 49,403 logic cells (sign-off's count, buffers and ties aside),
69,421 placed cells, 62.6% utilization by cells and SRAMs, 5,063 mm of
wire and 524,156 vias, no router violation. Power 110.9 mW at the typical
corner on the bench's ``test=workload`` run (closure run: 135.1 mW), with
100% of 232,842 pins annotated from that run; the PHY's 25 mW is its
views' estimate. Static drop: VDD 0.489% (5.87 mV), VSS 0.538% (6.45 mV)
against 1.2%, fed by the 12 core supply pads.

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - density without the PHY's footprint
     - pass: lowest window 30.85% (Activ, at (400, 400) um); over the die
       Activ 39.04%, Metal1 to Metal5 47.2 to 55.2%
   * - nets joined in place
     - pass: 45 nets without a wire, 0 errors
   * - current density at 56% of the DC limits
     - pass: worst VDD Metal1 42.5% at (1796.69, 616.88) um (closure run:
       66.3% there), VSS Metal1 35.2%; every other layer at or below
       12.4% (VSS TopMetal2)
   * - four-state simulation of the final netlist
     - pass: no control output unknown in or after reset
   * - bench figures
     - pass: 16 cycles of header latency, 92.8% upstream and 95.2%
       downstream payload
   * - clocks on sign-off's parasitics
     - pass (every clock reaches its registers); figures below
   * - scan shift through the final netlist
     - pass: 4 chains of 2,634 flops, 2,890 bits each, no wrong or unknown
       bit
   * - scan bad cases
     - 3 of 4 caught; ``scan_broken_chain`` changed nothing, since its
       edit looked for ``test_mode_c`` on the output mux's select, which
       design repair now buffers. The case was rewritten to take any net
       on that select (commit f725981) and run again on this run's final
       netlist (``tests/cases/run_scan_cases.sh`` in the clone at f725981): 4 of
       4 caught, the unmodified netlist passing

.. list-table:: PCLK arrival after ``refclk`` at the registers, slow
   corner, sign-off's parasitics (``scripts/report_clocks.tcl``)
   :header-rows: 1

   * - Run
     - min
     - mean
     - max
     - max less min
     - mean insertion (less the PHY's 1.354 ns)
   * - closure run (a0af5dd)
     - 2.951
     - 3.986
     - 5.026
     - 2.075
     - 2.63
   * - this run
     - 2.862
     - 3.802
     - 4.579
     - 1.717
     - 2.45

The plan's mean insertion of at most 2.5 ns is met; its skew of at most
0.3 ns is not. This run's tree is the third attempt at that skew (the
tree builder's own options, ``runs/19_clock_trees.rst``; strong roots,
buffered gates, splitting and balancing, run 20; leaf sizing and the moved
buffers, this run), so the target stays open with its best figure,
1.717 ns. What limits it: balancing pads only the leaf nets below the 90th
percentile, on placement parasitics, and the routed tree is slower than
that estimate where its nets pass round the SRAMs. On this run's shift
database, with placement parasitics, the same script read 2.826 to
3.877 ns, a spread of 1.05 ns.

``signoff run --release``
-------------------------

Run on the same database with ``--release --out`` a folder of its own,
while the project's checks ran: ``SIGNOFF FAIL`` (24 passed; failed drc,
parasitics, slack, clocks and electrical, the release bars allowing
nothing open; record passed, 19 of 19 against the ``runs/signoff.csv``
that the first run wrote).

``make model``
--------------

Run once more at commit 47020b2 (8 threads): 3 of 3 models, no error, in
539 s (link 3,548,424 states in 37 s, route 2,833,560 in 228 s,
route_credits 11,854,080 in 264 s).
