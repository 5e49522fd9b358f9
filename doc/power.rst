Power grid
==========

The core runs on one supply, VDD at 1.2 V with VSS, fed only by the six VDD
and six VSS core pads on the north, east and west sides. A ring round the
core takes the pads' current, and a mesh of TopMetal1 straps running north
to south and TopMetal2 straps running east to west spreads it over the
core. Via stacks join the straps to the Metal1 rails under the rows. The
link band above the PHY is farthest from every pad and carries the PHY's
core current as well, so it gets twice the TopMetal2 straps. Each SRAM is
reached through Metal5 stripes across its Metal4 supply pins. The fuse
keep-out holds no grid. The power grid step (``flow/pdn.tcl``) draws all of
it, with the widths and pitches of the ``# Power grid`` section of
``flow/settings.tcl``.

Grid
----

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch of each net (um)
   * - Metal1
     - rails under the rows
     - 0.44
     - 7.56
   * - TopMetal1
     - straps north to south over the core and the SRAMs, VSS centred
       12.5 um and VDD 37.5 um east of the core's west edge
     - 4.0
     - 50
   * - TopMetal2
     - straps east to west, VSS centred 12.5 um and VDD 37.5 um north of
       the core's south edge
     - 4.0
     - 50, and 25 up to the link band's top
   * - Metal5
     - stripes over each SRAM, joined to the TopMetal1 straps above
     - 2.0
     - 20
   * - TopMetal1, TopMetal2
     - core ring, VDD outside, 4 um from the core, lines 5 um apart
     - 10.0
     - one line each

Each supply pad has one feed from the ring, drawn by the power grid step
and described with the floorplan (:doc:`floorplan`). Where a feed crosses
its ring line on the other layer, a grid of single TopVia2 cuts 1.96 um
apart joins them.

The PHY's core supply
~~~~~~~~~~~~~~~~~~~~~

The PHY has its own pads for its PLL, lanes and pad drivers, but its PIPE
side runs on the core supply. Its abstract gives it a VDD and a VSS pin
on TopMetal1, each a set of 4 um straps in its part inside the core,
straight under the grid's TopMetal1 straps that cross it: 18 of each net,
from 2 um inside the core's edge to the PHY's north edge. pdngen stops
every strap a few um short of the PHY, so the power grid step draws a
TopMetal1 stub of the strap's width from each pin to its strap, and fails
on a pin with no strap of its net above it. The pins' places follow the
die side, the core margin and the PHY's place in ``flow/floorplan.tcl``,
so you must regenerate the PHY's views when any of them changes.

The PHY's core power is an estimate of 5 mW a lane, 25 mW at the
workload. Its Liberty views state it as 100 pJ on each edge of ``refclk``,
whose PLL output is PCLK, so the power run counts 25 mW while the
workload runs ``refclk`` at 8 ns. The same figure stands in every corner's
view.

Budget
------

The specification allows a static drop of 2% of the supply on each rail
at 1.25 times the workload's power, 1.5% in the die's grid and 0.5% inside
the PHY. The drop scales with the current, so the die's grid must hold
1.5 / 1.25 = 1.2% (14.4 mV) at the workload, which is the figure that
sign-off's IR check judges (``ir_drop_pct``). In the same way, current
density must stay at or below 70% of the technology LEF's DC limit at 1.25
times the workload's current, which is 56% at the workload. The current
density script (:doc:`checks`) judges every wire and via at that share.

The tightest items are the Metal1 rails. A 0.44 um rail at 1 mA/um may
carry 0.25 mA at the workload, and the via stacks at 0.4 mA per cut on
Via1 to Via4 may carry 0.22 mA a cut. The straps are far from their
limits: a 4 um TopMetal1 strap may carry 34 mA, and the whole PHY draws
about 21 mA over 18 straps of each net.

Measuring
---------

Sign-off's IR check runs the workload's power at the typical corner,
feeds each rail at its pads' TopMetal2 pins and writes each rail's solved
currents to ``ir/NET.current.csv``. You measure the drop and the density
of a build with::

   signoff run signoff/sshub.toml --only ir,macros -D build=build/flow \
     --out build/signoff_ir -j 4
   python3 scripts/check_current_density.py build/signoff_ir

The IR check needs a routed database, since the power run extracts its
parasitics. ``runs/ir_map.py`` draws the worst drop in each pixel of the
die from the run's ``ir/NET.voltage.csv`` files.

Measured drop and density
-------------------------

Release 1.2's run (``runs/29_release_1_2.rst``, commit 44e8646) counted
93.7 mW at the typical corner on the bench's ``test=workload`` run, the
peak traffic of four downstream ports streaming up while the upstream port
streams down, with 100% of 223,219 pins annotated from that run. Sign-off
reports its power in these groups, beside release 1.1's
(``runs/27_release_1_1.rst``, commit a557cb7):

.. list-table:: Sign-off's power groups, workload, typical corner (mW)
   :header-rows: 1

   * - Group
     - release 1.1
     - release 1.2
   * - total (``power_mw``)
     - 110.85
     - 93.66
   * - internal (``internal_power_mw``)
     - 90.11
     - 76.92
   * - switching (``switching_power_mw``)
     - 20.73
     - 16.73
   * - leakage (``leakage_power_mw``)
     - 0.02
     - 0.02
   * - sequential cells (``sequential_power_mw``)
     - 42.39
     - 42.40
   * - combinational cells (``combinational_power_mw``)
     - 40.53
     - 23.33
   * - macros (``macro_power_mw``), the PHY's 25 mW estimate among them
     - 27.91
     - 27.91
   * - pads (``pad_power_mw``)
     - 0.02
     - 0.02
   * - clock (``clock_power_mw``)
     - 0.01
     - 0.01

Sign-off's clock group holds none of the clock tree's buffers, which its
power tool counts as combinational cells. The project's own reading of the
clock network, ``scripts/report_clock_power.tcl``, walks every clock tree
from its root through buffers, inverters, delay cells, muxes and clock
gates, and sums the power that sign-off's ``power/instances.tsv`` gives
each cell that drives a clock net::

   CLOCK_POWER_DB=build/flow/12_final.odb CLOCK_POWER_SIGNOFF=build/signoff/sshub \
     openroad -no_init -exit scripts/report_clock_power.tcl

.. list-table:: Cells that drive clock nets, the project's reading (count, mW)
   :header-rows: 1

   * - Cells
     - release 1.1
     - release 1.2
   * - ``buf_16``
     - 675, 12.22
     - 198, 4.96
   * - ``buf_8``
     - 32, 0.43
     - 281, 1.76
   * - ``buf_4``
     - 2,063, 11.32
     - 1,185, 9.82
   * - ``buf_2``
     - 3,610, 9.68 (the tree stage's balancing steps)
     - 56, 0.06 (tree buffers on light loads)
   * - inverters, delay cells and the two clock muxes
     - 22, 0.01
     - 23, 0.01
   * - the clock network without the gates
     - 6,402, 33.7
     - 1,743, 16.6
   * - clock gates (``slgcp_1``)
     - 145, 0.38
     - 145, 0.34

Release 1.2's PCLK tree by matched levels (:doc:`floorplan`, *PCLK tree*)
has no balancing steps and under a third of the ``buf_16``, and its routed
clock wire fell from 378 to 303 mm (``scripts/report_clock_wire.py``). The
clock network's 17.1 mW saving shows up as 17.2 mW less in ``power_mw``,
nearly all of it in the combinational group. The flops and latches draw
most of the sequential group, the macros 27.9 mW, and the clock network
now a sixth of the whole. Sign-off's IR check and the project's current
density check pass on release 1.2:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Worst current density
     - Where
   * - VDD
     - 5.29 mV, 0.441 % (release 1.1: 0.489 %)
     - 45.0 %, Metal1 (42.5 %)
     - a rail at (1794.96, 585.90) um, beside the TopMetal1 strap at
       x = 1800 um east of the PHY's north-east corner
   * - VSS
     - 5.77 mV, 0.481 % (0.537 %)
     - 29.6 %, Metal1 (35.1 %)
     - a rail at (1772.83, 582.12) um, by the same strap

Every layer above Metal1 stays at or below 10.6 % (VSS TopMetal2, in a west
pad's feed); the worst vias are the TopVia1 arrays at 8.8 %. The drop is
at the PHY's pins, where its current climbs the straps. The worst VDD
rail carries a little more than in release 1.1 although the die draws
less; the cause was not traced.

The closure run (``runs/20_closure_run.rst``) had read 66.3 % on the same
Metal1 rails at 135.1 mW. The grid did not change: the tree stage had made
every clock buffer a ``buf_16``, leaves too, and sixteen of them stood
round the PHY's north-east corner. With the leaves sized to their loads,
and the tree stage's hold buffers down from 10,146 to 651, the die drew
24 mW less and those rails a third less current
(``runs/21_repair_estimates.rst``).

.. figure:: ../runs/ir_map.png
   :width: 600

   Worst drop in each 7.3 um pixel, VDD on the left and VSS on the right,
   from blue at no drop to red at the limit of 14.4 mV (white above it,
   which no pixel reaches), release 1.2's run (``runs/29_release_1_2.rst``). Dark pixels
   hold no node, as over the SRAMs, the keep-out, the PHY and the pad
   ring.

The map shows the drop rising toward the PHY's middle. The PHY's current
climbs its straps from the band's TopMetal2 straps, so the rows just above
it read the worst drop of any cell. Where the rails meet the strap east of
the PHY, which comes straight up from the ring's south side, they share
the PHY's current with the straps, and that is where the density is
highest.

What rests on an estimate
-------------------------

- The PHY's core power (25 mW at the workload) is the PHY views' estimate.
  Its real figure and the spread of its current over the pins will come
  with the PHY's own views.
- The power is that of the typical corner and of the workload, without
  glitches.
- The PHY's own network and its 0.5% share are not modelled. The solver
  lumps the PHY into one node on its pins.
