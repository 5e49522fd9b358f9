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

The release run (``runs/22_release_run.rst``, commit 0d82717) counted
110.9 mW at the typical corner on the bench's ``test=workload`` run, the
peak traffic of four downstream ports streaming up while the upstream port
streams down, with 100% of 232,842 pins annotated from that run; the PHY's
25 mW is among it. Sign-off's IR check and the project's current density
check pass. The run after it, at commit f57f922
(``runs/23_eco_passes.rst``), whose ECO stage changed only signal nets and
clock leaf sizes, counted 111.0 mW and read the same worst drops and the
same worst densities, at the same places. The run at commit e58cee6
(``runs/24_eco_rounds.rst``), whose ECO also parted 18 clock buffers,
counted 110.9 mW with 100% of 233,256 pins annotated, VDD 5.87 mV
(0.489 %) and VSS 6.45 mV (0.537 %) at the same places, and current
densities of 42.5 % (VDD Metal1) and 35.1 % (VSS Metal1). The run at
commit 16eabf1 (``runs/25_overloaded_nets.rst``), whose ECO also buffered
overloaded nets at their drivers, counted 110.8 mW with 100% of 233,534
pins annotated and read the same worst drops and densities at the same
places. The run at commit dc25e84 (``runs/26_clock_leaf_moves.rst``), from
an empty build, counted 110.9 mW and read the same worst drops, VDD
5.87 mV and VSS 6.45 mV, and the same worst current density, 42.5 %.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Worst current density
     - Where
   * - VDD
     - 5.87 mV, 0.489 %
     - 42.5 %, Metal1
     - a rail at (1796.69, 616.88) um, beside the TopMetal1 strap at
       x = 1800 um east of the PHY's north-east corner
   * - VSS
     - 6.45 mV, 0.538 %
     - 35.2 %, Metal1
     - a rail at (1809.71, 597.68) um, by the same strap

Every layer above Metal1 stays at or below 12.4 % (VSS TopMetal2, in a west
pad's feed); the worst vias are the TopVia1 arrays at 10.7 %. The drop is
at the PHY's pins, where its current climbs the straps.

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
   which no pixel reaches), run at dc25e84 (``runs/26_clock_leaf_moves.rst``),
   whose worst drops are those of the release run and of the runs since. Dark pixels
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
