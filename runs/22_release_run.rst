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
     - SIGNOFF_TIME
   * - the project's checks after it
     - SCRIPTS_TIME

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

SIGNOFF_RESULT
