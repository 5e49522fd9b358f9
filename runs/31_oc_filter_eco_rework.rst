The over-current filter ECO: the reworked patch, and the first ECO'd die
=========================================================================

This record follows ``runs/30_oc_filter_eco.rst``, whose ECO stage did not
route clean. It covers the rework of the patch step and the repair stage
(``doc/eco.rst``) and the first ECO'd die to reach sign-off. That die
misses setup by 0.239 ns at two endpoints in func and mbist, so release
1.3 is not cut, and release 1.2 stays the hand-off.

How the run was made
--------------------

A clean checkout of bc328c6 in its own folder, with ``build/`` a link to
an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record``. It built
release 1.2's die, then stopped in the ECO's patch step. Three later
commits were checked out in the same checkout and ``make signoff
SIGNOFF_FLAGS=--record`` ran again each time. Each run rebuilt only the
ECO's stages whose inputs had changed; make printed no changed input for
any stage of release 1.2's die.

.. list-table::
   :header-rows: 1

   * - Commit
     - Outcome
   * - bc328c6
     - release 1.2's die built; the patch step stopped with 60 routing
       violations (below)
   * - 4d16ae1
     - the patch step routed clean in 456 s; the ECO stage stopped in
       round 1, since it read the start cells' names without their
       backslashes and found 13,708 of them missing
   * - e77b324
     - the patch step stopped on a name that its new fanout rule reused
       (a Python error, before any database was written)
   * - f7874dc
     - the patch step, the ECO stage, fill, GDS, views and sign-off ran
       through; the figures below are from this run

So this is not the single ``make signoff`` from a clean checkout that
the release needs. The checkout stood outside the folder that holds the
locked files, so sign-off's ``lock`` check was not applicable in this run
(``N/A: there is no ../shared/lock``); ``make ci`` runs it.

Release 1.2 rebuilt again
-------------------------

``12_final.odb`` of release 1.2's die has MD5
``958b27d3df7a3facf033ca0e4c5d171e``, the same as release 1.2's own run
and the rebuild of ``runs/30_oc_filter_eco.rst``. Its stage times, with
other runs beside it: synthesis 48 s, placement 166 s, trees and shift
balance 188 s, global routing 557 s, detailed routing 1,050 s, the ECO
stage 2,112 s, fill 20 s; about 69 minutes in all.

What went wrong in the first run, and what changed
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Change
   * - The first run's patched die started at -8.0 ns (recovery of the
       50 new flops)
     - the patch copied the reset gate, an ``o21ai_1`` that then drove
       the 50 new flops at 10.4 ns of slew
     - a new register takes the reset net of a start register with the
       same reset bit in the new netlist (50 of 50)
   * - Then recovery at untouched link registers fell to -0.44 ns
     - judged by the nearest pin, the new resets went to the reset
       tree's root net, which spans the die: its ``o21ai_1`` drove 15
       loads at 2.8 ns of slew; such taps also took nets past the fanout
       limit of 8
     - each tap takes the tree's net whose driver is nearest, below the
       fanout limit; the scan enable likewise; after the change the
       recovery group met with 0.72 ns to spare after the first round
   * - The first run's ECO stage stuck at 136 routing violations round
       the register block
     - the new cells stood in bins already near full (0.7 to 1.3 times
       their area in cells, in 20 um bins)
     - the new cells spread into bins kept within a density of 0.70
       (53.5 um of move on average, 189.7 um at most)
   * - The reworked patch's detailed route left 40 to 60 shorts on two
       start nets straight over ``u_hdrstore``
     - the incremental global route routes only nets made after it
       starts: the start net ``_057178_`` kept its 10 guides round its old
       pins, with a new load 420 um away, and the detailed router left
       its guides (a test that reconnected the net's pins inside the
       incremental route left the guides as they were; a new net with
       the same pins got 27 guides reaching the new load)
     - each changed net moves to a new net inside the incremental route
       and takes its old name back after routing, in the patch step and
       in every round of the repair stage; no global-route capacity below
       Metal5 over the SRAMs
   * - The copied read multiplexer held 551 cells
     - synthesis gives some of the cone the same cells as the start die
     - a netlist cell whose function and input nets a start cell already
       has is reused: 54 reused, 494 copied, 150 swept (155 before)
   * - Repair sizes start cells up, and the legalizer may then move them
     - the frozen stage locks only the cells that repair left unchanged
     - ``eco/repair.tcl`` locks every start cell before each round's
       legalization, keeps a resize only where it fits on the cell's own
       sites, and gives start clock buffers their start size back

The patch
---------

.. code-block:: text

   Registers: 50 new, 21 changed
   Cone cells copied: 494; tie cells: 0; netlist cells found in the start die and reused: 54; new registers on a start register's reset net: 50
   Cells removed: 150
   Spreading at density 0.7 in 20 um bins: new cells moved 53.5 um on average, 189.7 um at most
   Inputs tapped from a nearer net of their driver's buffer tree: 91 of 327
   Clock: 7 new leaves of 8, 8, 8, 8, 8, 8, 2 flops under u_pclk_l2_eco (sg13g2_buf_16) on u_pclk_l3_1453_out, driven by u_pclk_l3_1453, which had 5 loads
   Chains after: [2647, 2647, 2646, 2646] flops
   Cells added: 552 (50 flops, 494 cone cells, 0 tie cells, 8 clock buffers)
   Legalization: new cells moved 6.4 um on average, 40.2 um at most
   Nets cleared for routing: 852, 852 of them moved to new nets, 0 joined to a port kept
   Antenna violations after routing round 0: 5
   Antenna violations after routing round 1: 0
   Routing violations: 0; nets left without a wire: 0 []

The step took 456 s (1,726 s in the first run), and its report was the
same line for line in a development run of the same code on the other
rebuild of release 1.2's die.

The repair stage
----------------

Each figure is the ECO stage's own reading, extracted, with clocks not
derated (``reports/eco.txt``):

.. list-table::
   :header-rows: 1

   * - Point
     - func setup, slow
     - endpoints missing
     - cells added
     - nets routed again, violations left
   * - patched die
     - -10.522 ns
     - 55
     -
     -
   * - after round 1
     - -1.534 ns
     - 61
     - 32
     - 152, 0 (475 s)
   * - after round 2
     - -0.531 ns
     - 18
     - 1
     - 43, 0 (1,269 s)
   * - after round 3
     - -0.369 ns
     - 14
     - 3
     - 27, 0 (949 s)

Hold stayed met (0.33 ns slow, 0.10 ns fast in func; shift 0.358 and
0.114 ns), and shift setup at 1.806 ns. The two shift rounds found
nothing to repair. Each round's repair read +0.10 ns on its estimate, and
the start cells that it had sized up but that did not fit on their sites
went back to their start size: ``_106686_`` (``nor2_1`` to ``nor2_2``) and
``port_pwr_en[2]``'s flop in every func round, and the start PCLK leaves
``u_pclk_l1_1082`` and ``u_pclk_lg2_272``, whose extracted loads of 0.061
and 0.062 pF passed the stage's ``buf_4`` bound of 0.06 pF. One start
cell kept its new size in place (``place10844``, ``buf_1`` to ``buf_2``).
The stage took 3,760 s.

Sign-off of the ECO'd die
-------------------------

``signoff run signoff/sshub_eco.toml`` from ``make signoff`` ended:

.. code-block:: text

   SIGNOFF FAIL sshub_eco (not signed off): 25 passed; failed: slack; open: drc, parasitics, electrical; not applicable: lock, rebuilt, levels, faults, record
   FAIL  slack        61 of 63 items passed
           fail setup/func/slow_1p08V_125C: -0.23907 ns (at least 0), u_core.u_spi.u_bridge.addr[6]_reg/Q to u_core.u_regs.rdata[1]_reg/D; 2 of 22668 endpoints miss, by 0.3925 ns in all
           fail setup/mbist/slow_1p08V_125C: -0.23907 ns (at least 0), (the same path)
   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  bench        17 of 17 items passed
   PASS  lvs          28 of 28 items passed

The three open checks fail on exactly the items of release 1.2's rows:
``jtag_tdo``'s pad at 10.25 pF (10.24 pF typical and fast) in every mode,
the 21 PHY port nets without parasitics, and the density windows at
(1200, 400) and (1600, 400) um. Every other check passed, among them
routing, antenna, clocks, electrical's slew and fanout, crossings, sdc,
power and ir. ``record`` wrote the ECO configuration's 17 figures to that
checkout's ``runs/signoff.csv`` and compared none, as a first record does;
they are not committed, since this die is not a release.

The ECO's goals and figures: ``cells_added`` 588 (goal at most 720),
``cells_removed`` 150 (170), ``cells_moved`` 0 (0), ``nets_rerouted``
2,070 (5,000), ``cells_resized`` 1; 50,100 logic cells against release
1.2's 49,403; cell area 1,200,269 um2 (1,193,347); wire length
5,189,512 um (5,096,153); power 94.196 mW (93.664, an estimate, with the
PHY's 25 mW); IR drop 0.483% (0.481%, 5.79 mV).

``eco/report_cells.py`` on the two final databases: 50 flops from (1516,
1049) to (1702, 1280) um and the 8 clock buffers from (1498, 1038) to
(1731, 1280) um, all within 211 um of the register block's centre at
(1641, 1155) um; the copied cone cells and the repair stage's drive
buffers, 530 in all, from (875, 924) to (1880, 1835) um, mean (1636,
1159), 953 um at most from that centre; 27 antenna diodes; no start cell
moved, one resized in place.

The project's checks on the ECO'd die, from the same ``make signoff``:
density without the PHY's footprint passes (lowest window 30.48%,
Activ), every net joined in place (45), current density 45.2% at most
(limit 56%), four-state simulation, the patched bench's figures (92.8%,
95.2%, 16 cycles), and the scan shift of the final netlist through four
chains of 2,647, 2,647, 2,646 and 2,646 flops (2,903 bits each, one lockup
latch in chain 2). The clocks report read PCLK at the slow corner from
3.401 to 4.243 ns, mean 3.646 ns (release 1.2: 3.399 to 4.236, mean
3.639), spread 0.842 ns, and clock gates' pins at most 147.5 ps of slew.
The scan bad cases ran 2 of 4: ``scan_lost_bit`` and ``scan_open_input``
could not be written, since the ECO's fill step wrote only the chain
report and not the ``chain_N.txt`` lists that they read. ``eco/chains.py``
now writes them too; that fix came after this run. With the lists that
the fixed script wrote from the ECO'd final database, the four bad cases
then ran on the same netlist and each found its fault (4 passed, 0
failed).

Against release 1.2 (``runs/29_release_1_2.rst``), by mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup, 1.2
     - setup, ECO
     - hold, 1.2
     - hold, ECO
   * - func, slow
     - 0.124
     - -0.239
     - 0.319
     - 0.319
   * - func, typ
     - 1.967
     - 2.016
     - 0.182
     - 0.181
   * - func, fast
     - 3.007
     - 3.048
     - 0.024
     - 0.024
   * - shift, slow
     - 1.703
     - 1.696
     - 0.319
     - 0.318
   * - shift, typ
     - 3.021
     - 3.017
     - 0.182
     - 0.181
   * - shift, fast
     - 3.755
     - 3.753
     - 0.076
     - 0.075
   * - mbist, slow
     - 0.124
     - -0.239
     - 0.319
     - 0.319
   * - mbist, typ
     - 1.967
     - 2.016
     - 0.182
     - 0.181
   * - mbist, fast
     - 3.007
     - 3.048
     - 0.024
     - 0.024

Slack in ns, release 1.2 from its ``--release`` run's report and the
ECO'd die from this run's sign-off.

The worst path, in func and mbist at the slow corner, runs from
``u_spi.u_bridge.addr[6]`` into ``u_regs.rdata[1]`` through the copied
read multiplexer. In the first routed round the worst paths were the
filter's own time counters (``oc_prescale[0]`` to ``oc_time[13]``, a
ripple of 17 copied cells at -1.53 ns) and start paths slowed by the
taps' new wires: a read-multiplexer tap on a ``buf_1`` of a link's LTSSM
state (0.27 pF, 1.7 ns of slew) took ``u_lcmd.lgood_pend[2]`` to
-0.59 ns, and ``port_pwr_en[2]``'s EXTEST bound read -0.05 ns. Rounds 2
and 3 repaired most of them by sizing the new cells.

A trial that is not kept
------------------------

A development run of the patch gave every start net whose new loads lay
over 80 um from its nearest start pin a new ``sg13g2_buf_2`` beside that
pin (75 buffers, 627 cells added in all), to keep the taps' long wires off
the start paths. After the repair stage's first round it read -2.848 ns
with 58 endpoints missing, against -1.534 ns and 61 without the buffers:
the buffer adds a stage to the read multiplexer's and the counters' paths,
which were the worst. It was stopped there and is not in the patch.

Stage times
-----------

The ECO's stages from release 1.2's die: resynthesis 52 s, patch 456 s,
repair stage 3,760 s, fill 20 s, GDS 654 s, against about 69
minutes for release 1.2's die from an empty build in the same run.

Open
----

- Setup: 2 endpoints miss by up to 0.239 ns in func and mbist at the slow
  corner. The repair stage sizes only (the frozen stage's setup repair
  skips buffering), and the start cells on these paths could not grow
  in place. The next tries: place the read multiplexer's copied cells
  against the timing of their paths rather than by density alone, and
  let the repair stage buffer the new nets that it may change.
- Release 1.3 needs one ``make signoff`` from a clean checkout beside the
  locked files, and ``signoff run --release`` on the ECO configuration.
