PCLK tree by matched levels
===========================

Release 1.1's tree stage builds PCLK with the tool's tree builder, splits
every net to eight loads and then delays each early leaf with ``buf_2``
steps to the 90th percentile (``runs/19_clock_trees.rst``). On that die
the buffers that drive clock nets draw 34.0 mW of the 110.9 mW at the
workload, 9.7 mW of it in 3,610 balancing buffers, and the extracted
arrivals still spread over 1.503 ns. This record covers a tree built by
the flow's own script instead (``flow/pclk_tree.tcl``, described in the
floorplan page under *PCLK tree*) and the trials that decided it.

How the figures were taken
--------------------------

Every trial rebuilt the tree stage on the same chained database, that of
release 1.1's netlist, at 2 threads; T6 is what ``PCLK_TREE=levels``
builds.
``scripts/report_tree.tcl`` then read the tree stage's database, after its
timing repair: the late PCLK arrival after ``refclk`` at each of the 10,430
register and SRAM clock pins at the slow corner, with placement parasitics,
the func constraints and their 5% clock derate, the cells that drive clock
nets (SCK and TCK trees and the buffers beside the clock gates included)
and the half-perimeter wire of the clock nets. The PHY's ``pclk`` pin is at
1.35 ns, so insertion is the mean less 1.35 ns. These are estimates; the
repair sessions read the same trees with the clock derate at 1.0 and
Metal5 at 0.20 fF/um, so their own figures differ by a few percent.

Trials at the tree stage
------------------------

Each row below is one build of the tree stage, in the order they were
tried. The first is release 1.1's tree. T1 groups the registers bottom-up
into matched levels and sizes every buffer by the load bounds alone. T2
sizes the levels from the leaves up to one stage delay each, the weakest
size that reaches the target. T3 sizes every buffer above the leaves by
the load bounds and each leaf to one stage delay. T4 adds to T3 a pass
that makes the buffers of early branches smaller, from the top down, and
sizes each leaf to a target arrival. T5 is T3 with the scan chains taken
leaf by leaf. T6, the tree carried on, is T5 with every level above the
leaves sized from the top down to one stage delay a level.

.. list-table:: PCLK arrivals after ``refclk`` (ns, slow corner, estimate), clock cells and hold buffers of the tree stage
   :header-rows: 1

   * - Tree
     - min
     - 1 %
     - mean
     - 99 %
     - max
     - spread
     - mean insertion
     - ``buf_16`` / ``buf_8`` / ``buf_4`` / ``buf_2``
     - clock wire (HPWL, mm)
     - hold buffers
   * - release 1.1
     - 2.826
     - 3.585
     - 3.662
     - 3.858
     - 3.877
     - 1.051
     - 2.31
     - 659 / 29 / 2,081 / 3,610
     - 303.4
     - 651
   * - T1
     - 3.252
     - 3.385
     - 3.771
     - 4.028
     - 4.085
     - 0.833
     - 2.42
     - 128 / 30 / 60 / 1,473
     - 223.4
     - not read
   * - T2
     - 4.286
     - 4.425
     - 5.111
     - 5.621
     - 5.666
     - 1.380
     - 3.76
     - 20 / 109 / 1,359 / 203
     - 223.7
     - 65
   * - T3
     - 3.019
     - 3.123
     - 3.487
     - 3.752
     - 3.764
     - 0.745
     - 2.14
     - 263 / 139 / 1,233 / 56
     - 223.7
     - 1,634
   * - T4
     - 3.171
     - 3.270
     - 3.610
     - 3.992
     - 4.009
     - 0.838
     - 2.26
     - 186 / 178 / 1,271 / 56
     - 223.6
     - 1,761
   * - T5
     - 3.019
     - 3.123
     - 3.487
     - 3.752
     - 3.764
     - 0.745
     - 2.14
     - 263 / 139 / 1,233 / 56
     - 223.7
     - 1,129
   * - T6
     - 3.068
     - 3.126
     - 3.483
     - 3.745
     - 3.757
     - 0.689
     - 2.13
     - 202 / 181 / 1,252 / 56
     - 223.6
     - 1,123

The cell counts are of every cell that drives a clock net, so they include
the SCK and TCK trees and the 145 buffers beside the clock gates. The new
trees use about a quarter of the cells and three quarters of the wire. T2
shows why the levels above the leaves must be sized after the levels
above them: sized from the bottom up, the weak buffers' slow edges slowed
each stage below, and the mean insertion rose by 1.3 ns over T1. T4's
smaller buffers made 106 branches later and widened the spread to
0.838 ns. Sorting the chains by leaf took
505 hold buffers out of T3's 1,634.

Where T6's spread comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arrival at the inputs of each level, and each buffer's delay to its
latest load, read in the same way:

.. list-table:: T6 by level (ns, slow corner, estimate)
   :header-rows: 1

   * - Level
     - buffers
     - input arrival
     - delay to the latest load
   * - 6
     - 1
     - 1.909
     - 0.492
   * - 5
     - 5
     - 2.237 to 2.401
     - 0.219 to 0.395
   * - 4
     - 19
     - 2.439 to 2.759
     - 0.177 to 0.322
   * - 3
     - 17
     - 2.615 to 3.074
     - 0.161 to 0.360
   * - 2
     - 96
     - 2.785 to 3.368
     - 0.146 to 0.258
   * - 1
     - 754
     - 2.929 to 3.563
     - 0.106 to 0.235

Each level adds 0.1 to 0.15 ns to the spread. The top buffer reaches its
five loads over up to 1,000 um. Levels 3 to 5 mix buffers and clock gates,
so some of their nets carry one buffer and a few gates and others eight
buffers. And the load bounds leave most buffers one or two sizes to
choose from, so the sizing cannot slow an early branch by much. By place,
the registers south of y = 1,100 um, fed from two level-5 buffers whose
nets carry the nine large gates of the link transmitters and the merge,
come about 0.3 ns after those in the middle of the core.

The routed trial
----------------

Commit a7badf0, which builds T6 as its only PCLK tree (the ``PCLK_TREE``
setting came after it, and its later fix of a level count chose the same
cells), was cloned with an empty ``build/`` and ``make signoff
SIGNOFF_FLAGS=--record`` ran in it beside release 1.1's run. It is a
trial, not a release: the figures below compare it with release 1.1
(``runs/27_release_1_1.rst``).

.. list-table:: Release 1.1 and the routed trial of T6
   :header-rows: 1

   * - Figure
     - release 1.1
     - T6 trial
   * - sign-off verdict
     - OPEN, 26 passed; drc, parasitics, electrical open
     - the same
   * - worst setup, slow corner: func / shift (ns)
     - 0.156 / 0.479
     - 0.050 / 2.209
   * - worst hold, fast corner: func / shift (ns)
     - 0.047 / 0.018
     - 0.082 / 0.053
   * - PCLK after ``refclk``, extracted, slow: min / mean / max (ns)
     - 2.903 / 3.803 / 4.406
     - 3.033 / 3.491 / 3.979
   * - PCLK spread / mean insertion after the ``pclk`` pin (ns)
     - 1.503 / 2.45
     - 0.946 / 2.14
   * - spread at the typical / fast corner (ns)
     - 1.043 / 0.776
     - 0.723 / 0.571
   * - sign-off's clock skew figure; TCK port skew in shift (ns)
     - 1.783; 0.956
     - 1.324; 0.608
   * - clock slew at register clock pins, typical (ps)
     - 71.3
     - 76.1
   * - clock gates' clock pins, typical / slow (ps), 150 ps limit
     - 81.4 / 120.5
     - 167.6 / 232.1, fails
   * - cells that drive clock nets: ``buf_16`` / ``buf_8`` / ``buf_4`` / ``buf_2``
     - 675 / 32 / 2,063 / 3,610
     - 203 / 262 / 1,170 / 56
   * - clock network power, without / with the 145 gates (mW)
     - 33.7 / 34.1
     - 16.4 / 16.7
   * - ``power_mw``; ``combinational_power_mw``; ``sequential_power_mw``
     - 110.85; 40.53; 42.39
     - 93.50; 23.27; 42.29
   * - ``internal_power_mw``; ``switching_power_mw``; ``macro_power_mw``
     - 90.11; 20.73; 27.91
     - 76.80; 16.69; 27.90
   * - hold buffers: tree stage, shift balance, ECO rounds
     - 651, 66, 755 + 323 + 2
     - 1,123, 156, 17 + 6 + 0
   * - ECO clock leaves parted past an SRAM
     - 18
     - 1 (a TCK leaf)
   * - cell area (um2); wire (m)
     - 1,265,018; 5.05
     - 1,199,734; 5.16
   * - IR drop VDD / VSS (%); current density (%)
     - 0.489 / 0.537; 42.5
     - 0.440 / 0.481; 45.0
   * - stage times: tree, shift, global route, route, ECO (s)
     - 97, 124, 667, 1,413, 2,905
     - 131, 148, 710, 1,261, 2,518

The clock network's power is the project's reading
(``scripts/report_clock_power.tcl`` on the final database and sign-off's
``power/instances.tsv``); every other figure is sign-off's or the project
checks'. The trial halves the clock network, which takes the whole die
from 110.9 to 93.5 mW at the workload, and the ECO's hold buffers fall
from 1,080 to 23, so the die ends with 495 fewer hold buffers in all. The
extracted spread falls from 1.503 to 0.946 ns, and the mean insertion from
2.45 to 2.14 ns.

Two results keep it from replacing release 1.1's tree. The clock pins of
the clock gates read up to 167.6 ps at the typical corner, over the
project's 150 ps, at ``g_link[4].u_tx.u_hold_gate``, one of the large
gates that hang on the long nets of level 5, as the review's CT-2 foresaw;
``scripts/report_clocks.tcl`` fails on it, so make fails. And setup keeps
0.050 ns at the slow corner against 0.156, on ``g_link[2]``'s receive
``lc_class[1]_reg`` to its LTSSM's ``renumber_reg``: met, but with a third
of release 1.1's margin. The ECO's last func round could not take that path
above -0.161 ns in its own reading with the clocks not derated, and its
repair reported RSZ-0062.

The scan shift of the trial's netlist passed on four chains of 2,634 flops
in leaf order, 2,890 bits each with none wrong, and caught its four bad
cases; the four-state simulation, the bench figures, density and current
density passed as well. Make ended with an error, for the clock check
alone.

T7: nets of one reach a level
-----------------------------

The review's CT-2 and CT-5 and the trial agree on the cause of the gates'
slow edges: a level-3 or level-5 buffer placed at the middle of loads up
to 1,000 um apart leaves the far loads, often clock gates, at the end of a
long wire. T7 splits a group of levels 2 to 5 while its loads span more
than 300, 400, 500 and 700 um, so that the nets of a level reach about as
far as each other. That gives a seventh level (1, 2, 10, 26, 28, 100 and
754 buffers from the top), and at the tree stage:

.. list-table:: T6 and T7 at the tree stage (estimate)
   :header-rows: 1

   * - Figure
     - T6
     - T7
   * - PCLK min / mean / max after ``refclk``, slow (ns)
     - 3.068 / 3.483 / 3.757
     - 3.228 / 3.423 / 3.685
   * - spread, all / free / gated / SRAM (ns)
     - 0.689 / 0.689 / 0.664 / 0.484
     - 0.457 / 0.286 / 0.430 / 0.150
   * - mean insertion after the ``pclk`` pin (ns)
     - 2.13
     - 2.07
   * - gate clock pins over 150 ps, typical; worst (ps)
     - 15; 227
     - 0; 129
   * - ``buf_16`` / ``buf_8`` / ``buf_4`` / ``buf_2``
     - 202 / 181 / 1,252 / 56
     - 197 / 205 / 1,262 / 56
   * - clock wire (HPWL, mm)
     - 223.6
     - 224.7
   * - hold buffers of the tree stage
     - 1,123
     - 899
   * - worst setup / hold after the tree stage's repair (ns)
     - 0.164 / 0.100
     - 0.164 / 0.100

The gate pins were read at the typical corner with placement parasitics
(the routed trial read T6's worst gate at 167.6 ps against this estimate's
227 ps). The free registers now spread over 0.286 ns; the gated branches
keep 0.430 ns, since the gates' own delays are not balanced. Global routing of T7 (``make groute PCLK_TREE=levels``, 757 s) ended
with no overflow after its two repair rounds, and its own reading at the
end, with routed parasitics and the clocks not derated, is the best of the
three trees at this stage:

.. list-table:: End of global routing, worst slack (ns)
   :header-rows: 1

   * - Tree
     - setup, slow
     - hold, slow
     - hold, fast
   * - release 1.1
     - -0.371
     - -0.299
     - -0.518
   * - T6 (routed trial)
     - -1.522
     - -0.132
     - -0.289
   * - T7
     - 0.071
     - 0.188
     - -0.119

Detailed routing and the ECO followed in the same build (``make final
PCLK_TREE=levels``, 1,366 s and 2,105 s). In the ECO's own
readings (extracted, clocks not derated) the tree started with -0.172 ns of
setup and -0.180 ns of fast hold (release 1.1: -0.734 and -0.281), and
ended with +0.095 ns of setup and +0.101 ns of hold in func and +0.043 ns
of hold in shift, every round routed with no violation; round 1 parted one
TCK leaf and no PCLK leaf. ``scripts/report_clocks.tcl`` then read the
final database with the ECO's last extraction (the same rules and corner
scales as sign-off's; the typical file is the nominal one at a scale of
1.0), in func:

.. code-block:: text

   mode   corner clock registers      min     mean      max     skew
   func   slow  PCLK     10430    3.399    3.639    4.236    0.837
   func   typ   PCLK     10430    2.313    2.485    2.964    0.651
   func   fast  PCLK     10430    1.622    1.750    2.136    0.514
   func   typ   clock gates 145, worst clock pin slew 102.6 ps at u_core.u_merge.g_entry[2].u_gate.u_cell/CLK
   CLOCKS PASS

So T7 keeps every clock gate under 150 ps once routed (102.6 ps at the
typical corner, 146.8 ps slow), with a spread of 0.837 ns and a mean
insertion of 2.29 ns after the ``pclk`` pin. These are the project's
readings on its own extraction: sign-off, its power run and the project's
other checks have not run on T7, so its power and its sign-off slack are
not known yet.

T7 through sign-off
-------------------

``make signoff PCLK_TREE=levels`` then ran on the same build at commit
61606d3 (the views, the sign-off command at ``-j 6`` and the project's
checks, no stage of the flow again). The command ended ``SIGNOFF FAIL``:
25 passed; failed slack and record; open drc, parasitics and electrical.
Against release 1.1's run (``runs/27_release_1_1.rst``):

.. list-table:: T7's sign-off run against release 1.1's
   :header-rows: 1

   * - Figure
     - release 1.1
     - T7
   * - ``power_mw``; combinational; sequential; switching (mW)
     - 110.853; 40.533; 42.386; 20.727
     - 93.663; 23.331; 42.398; 16.727
   * - clock network without the gates; gates (mW, project's reading)
     - 33.7; 0.4
     - 16.6; 0.3
   * - setup, slow: func; shift (ns)
     - 0.156; 0.479
     - 0.125; 1.703
   * - hold, fast: func; shift (ns)
     - 0.047; 0.018
     - 0.024; **-0.007**
   * - clock slew (ps); TCK port skew in shift (ns)
     - 71.3; 0.956
     - 76.4; 0.641
   * - PCLK min / mean / max, slow (ns); spread
     - 2.903 / 3.803 / 4.406; 1.503
     - 3.399 / 3.639 / 4.236; 0.837
   * - worst clock gate clock pin, typical (ps)
     - 81.4
     - 102.6
   * - cell area (um2); placed cells
     - 1,265,018; 69,989
     - 1,193,307; 64,628
   * - IR drop (%); current density (%)
     - 0.537; 42.5
     - 0.481; 45.0

Two items kept T7 from release:

- Hold in shift at the fast corner: -0.007 ns from ``port_oc_n[1]`` to
  the scan input of ``u_core.g_link[0].u_link.u_lcmd.tags[1]_reg``. The
  ECO's shift pass read +0.043 ns on the same path with the clocks not
  derated; sign-off's 5% derate on the clock paths takes the rest. The
  pass had one round, so what routing changed after its repair was never
  repaired.
- Capacitance: ``fanout23642``, a ``buf_1`` that design repair put in the
  ECO's third and last func round, drives 0.36 pF of routed wire at the
  slow corner against its 0.30 pF limit, and no round came after it. The
  electrical row's pending reason names only the ``jtag_tdo`` pad, so this
  would widen it.

The record check failed as it must on a changed die (power 93.7 against
110.9 mW recorded). The project's checks all passed: clocks on sign-off's
parasitics gave the same PCLK figures as the ECO's extraction above and
CLOCKS PASS, scan shift of the four chains (one lockup latch in all) and
its bad cases, four-state, bench figures, density without the PHY's
footprint, current density 45.0%.

The ECO now takes two rounds in its shift pass, and each shift round
buffers overloaded nets at their drivers as the func rounds do
(``flow/settings.tcl``, ``eco_shift_rounds``), so that the second round
repairs on the first round's extraction what the last func round and the
first shift round left.

T8: gated branches held to a level's reach
------------------------------------------

On T7's routed die the latest registers are all behind clock gates: the
free registers reach 3.408 to 3.832 ns, the gated ones 3.399 to 4.236 ns,
and 724 of the 10,430 pins arrive after 3.85 ns. In the latest branch
(``g_upbuf[2]``'s ``g_region[1]`` gate) the buffer beside the gate drives
seven leaves 330 um apart, with 0.25 ns of wire delay and a 0.48 ns edge at
the far leaf, which then takes 0.38 ns: the nets beside 23 gates span more
than 300 um, and up to 604 um, because the span limits of T7 apply to the
free tree's levels only. T8 held the net beside each gate, and each level
below it, to the span of the free tree's level that it stands for, adding
a level below the gate where its loads lie farther apart. Rebuilt on the
same chained database (``make cts`` at 71e2bd3 with that change), at the
tree stage (estimate, as above):

.. list-table:: T7 and T8 at the tree stage (estimate)
   :header-rows: 1

   * - Figure
     - T7
     - T8
   * - PCLK min / mean / max after ``refclk``, slow (ns)
     - 3.228 / 3.423 / 3.685
     - 3.146 / 3.654 / 3.950
   * - spread, all / free / gated / SRAM (ns)
     - 0.457 / 0.286 / 0.430 / 0.150
     - 0.804 / 0.285 / 0.804 / 0.187
   * - mean insertion after the ``pclk`` pin (ns)
     - 2.07
     - 2.30
   * - gated branches by height (2 / 3 / 4 / 6)
     - 21 / 115 / 9 / 0
     - 21 / 112 / 11 / 1
   * - ``buf_16`` / ``buf_8`` / ``buf_4`` / ``buf_2``
     - 197 / 205 / 1,262 / 56
     - 196 / 211 / 1,273 / 56
   * - hold buffers of the tree stage
     - 899
     - 920

T8 is worse at the tree stage in every figure, so it was not routed and
the change is not kept. The ``g_link[4]`` descrambler's gate, 18 registers
604 um apart, took a branch of height 6 whose single-load buffers arrive
0.5 ns early (3.146 ns), and the deeper gated branches raised the stage
targets of the upper levels, which moved the whole tree 0.23 ns later. The
estimate at the tree stage also reads the wire beside the gates as short:
T7's gated registers spread over 0.430 ns there and 0.837 ns once routed.
A fix has to keep the registers of one gate together in placement, or
place the gate's buffer at its loads, rather than add levels.

Next
----

Release 1.2 is cut from T7 with the ECO's two shift rounds
(``runs/29_release_1_2.rst``). What is left of the spread is in the gated
branches: the wire beside the gates (see T8) and the gates' own delays,
which the sizing does not balance; and the SRAMs want an early clock
by structure: the old tree clocked them about 0.5 ns before the registers,
and 348 of the trial's 1,123 tree-stage hold buffers stand at SRAM inputs
(review finding CT-9). The PCLK skew stays open at its best figure,
0.837 ns on T7, which release 1.2's sign-off parasitics read too, against
0.946 ns in the T6 trial's sign-off run and 1.503 ns on release 1.1.
