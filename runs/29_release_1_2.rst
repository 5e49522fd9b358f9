Release 1.2: the run of commit 44e8646
======================================

Release 1.2 is commit 44e8646. It differs from release 1.1 (a557cb7,
``runs/27_release_1_1.rst``) in the back end only; the RTL, the
constraints, the floorplan and the testbench are the same:

- the tree stage builds PCLK by matched levels, T7 of
  ``runs/28_pclk_tree_levels.rst`` (``flow/pclk_tree.tcl``, the default
  ``PCLK_TREE=levels``), with no balancing buffers, and the scan chains
  take their flops leaf by leaf (``flow/scan_order.tcl``);
- the ECO's shift pass takes two rounds, and each of them buffers the
  nets over a slew or capacitance limit at their drivers as the func
  rounds do (``eco_shift_rounds``), after T7's own sign-off run missed
  hold in shift by 0.007 ns and left one 0.36 pF net behind the ECO's
  last func round.

The commit was cloned beside the lock folder, with an empty ``build/``,
and ``make signoff SIGNOFF_FLAGS=--record`` ran in it at 2 threads and 12
for routing, every stage from synthesis. ``signoff run signoff/sshub.toml
--release`` then ran on the same database with its own ``--out``. The
views were written by ``make signoff`` itself; ``make model`` was not run
again, since neither the models nor their inputs changed since their
recorded run at 47020b2.

Stage times
-----------

The ECO of a trial on T7's routed die and two partial sign-off runs on it
ran beside this run on the machine for part of its time; the results do
not depend on the load, since the thread counts are fixed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, scan swap, floorplan, SRAMs, grid
     - 65 s, 5 s, 2 s, 2 s, 7 s
   * - placement, chains, clock trees, shift balance
     - 182 s, 2 s, 125 s, 116 s
   * - global routing, detailed routing
     - 695 s, 1,510 s
   * - ECO: three func rounds and the shift pass's two rounds
     - 2,563 s, 666 s of it in the shift pass
   * - fill cells and the final database; seal ring, stream with fill
     - 24 s; 891 s
   * - sign-off command (``-j 6``), then the project's checks
     - about 28 minutes, then about 15 minutes

From an empty build to the end of make the run took about 147 minutes.

Flow
----

The tree stage built PCLK in seven matched levels with no balancing
buffer and inserted 899 hold buffers; the shift balance inserted 115. The
ECO read -0.172 ns of setup and -0.180 ns of fast hold before its first
round (extracted, clocks not derated). Round 1 sized 70 PCLK leaves and
three TCK leaves up to their extracted load, parted one TCK leaf whose
loads lay on both sides of the mailbox SRAM (no PCLK leaf), buffered 73
overloaded nets at their drivers and inserted 41 hold buffers; round 2
sized three PCLK leaves, buffered seven nets and inserted four hold
buffers; round 3 added one cell. Round 1 of the shift pass buffered the
``fanout23642`` net that round 3 had left at 0.36 pF and inserted four
hold buffers; one of its five new cells was moved off an SRAM, and
legalization moved two of them over 20 um, the farthest 153 um. Round 2 of the shift pass found nothing to repair
and cleared no net, but its routing step still took 222 s; a round that
changes nothing should skip routing, which the flow does not yet do.
Every round routed with no violation. After the ECO the flow's own reading
was +0.095 ns of setup and +0.101 ns of hold in func, +0.115 ns of hold in
shift at the fast corner.

Sign-off
--------

``SIGNOFF OPEN sshub (not signed off): 26 passed; open: drc, parasitics,
electrical``, as in release 1.1. Every open item stands under its row in
``signoff/pending`` with the same items: the ``jtag_tdo`` pad's load
(electrical), the two density windows over the PHY's footprint (drc) and
the 21 lane and ``refclk`` nets with nothing to extract (parasitics).

.. list-table:: Slack by mode and corner (ns), worst path of each report
   :header-rows: 1

   * - Mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - func, mbist
     - 0.124 / 1.967 / 3.007
     - 0.319 / 0.182 / 0.024
   * - shift
     - 1.703 / 3.021 / 3.755
     - 0.319 / 0.182 / 0.076

The worst setup path runs from the ``up_vbus`` port to the TAP's
``dr[4]_reg`` at the slow corner; the worst hold paths are a scan input of
``g_link[1]``'s ``hold_hdr[48]_reg`` in func at the fast corner
(0.024 ns) and ``u_merge``'s ``hdr_q[65]`` to ``g_link[0]``'s
``hold_hdr[65]_reg`` in shift (0.076 ns). The EXTEST drive keeps 0.224 ns
against its 8 ns bound, worst to ``port_pwr_en[2]`` (0.314 ns to
``suspend`` in release 1.1).

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure
     - pass: 3, 14, 2 and 7 items; 49,403 logic cells, 105,052 cells
       synthesized
   * - bench, coverage, mutants
     - pass: 17 of 17; lines 95.4%, branches 92.6%; mutants 90%, control
       mutants 95%
   * - gatesim, equiv, rtl
     - pass: 24 of 24, 6 of 6, 6 of 6
   * - crossings, sdc, constrained, exceptions, corners
     - pass: 21 of 21 (7,897 crossings), 34 of 34, 26 of 26 (101,163
       endpoints), 3 of 3 (1,978 excepted endpoints), 15 of 15
   * - slack
     - pass: 63 of 63
   * - clocks
     - pass: 21 of 21; clock slew 76.4 ps, 0 of 10,619 pins over; TCK port
       skew 0.562 ns in shift, 0.641 ns in func; the command's clock skew
       figure 1.305 ns
   * - electrical
     - open, 19 of 28: slew and fanout pass at every mode and corner;
       capacitance fails only at the ``jtag_tdo`` tristate pad, 10.25 pF
       at the slow corner and 10.24 pF at the others, in every mode
   * - placement, macros, grid, routing, antenna
     - pass: 3, 15, 11, 6 and 1 items; utilization 60.9% of the core by
       cells and SRAMs; 5.10 m of wire, 504,841 vias, no router violation
   * - power, ir
     - pass: 93.7 mW at the typical corner with 100% of 223,219 pins
       annotated; VDD 0.441% (5.29 mV), VSS 0.481% (5.77 mV), both at the
       PHY
   * - drc
     - open, 3 of 9: the 800 um density windows at (1200, 400) and
       (1600, 400) um over the PHY's empty footprint, in Activ and Metal1
       to Metal5 (``tool:`` row)
   * - lvs
     - pass: 28 of 28
   * - parasitics
     - open, 0 of 3: the same 21 lane and ``refclk`` nets with nothing to
       extract (``tool:`` row)
   * - goals
     - pass: header latency 16 cycles, upstream payload 92.8%,
       downstream 95.2%

The run has 4 fewer timed endpoints than release 1.1's and 8 fewer
excepted ones; the netlist that enters placement is the same, and the
cause was not traced.

Against release 1.1
-------------------

Release 1.1's figures come from its run at a557cb7
(``runs/27_release_1_1.rst``), read again where that record does not give
them: the clock cells and the clock wire by ``scripts/report_clock_power.tcl``
and ``scripts/report_clock_wire.py`` on its final database. The clock
network's power is the project's reading of sign-off's
``power/instances.tsv``; PCLK's arrivals are ``scripts/report_clocks.tcl``
on sign-off's parasitics, after ``refclk``, with the PHY's ``pclk`` pin at
1.354 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - release 1.2
   * - PCLK min / mean / max, slow (ns)
     - 2.903 / 3.803 / 4.406
     - 3.399 / 3.639 / 4.236
   * - PCLK spread, slow / typical / fast (ns)
     - 1.503 / 1.043 / 0.776
     - 0.837 / 0.651 / 0.514
   * - PCLK mean insertion after the ``pclk`` pin, slow (ns)
     - 2.45
     - 2.29
   * - worst clock gate clock pin, typical / slow (ps)
     - 81.4 / 120.5
     - 102.6 / 146.8
   * - cells driving clock nets: ``buf_16`` / ``buf_8`` / ``buf_4`` /
       ``buf_2``
     - 675 / 32 / 2,063 / 3,610
     - 198 / 281 / 1,185 / 56
   * - of them balancing buffers (``u_clock_balance_*``)
     - 3,610
     - 0
   * - delay cells in the clock trees (the shift balance's, on TCK)
     - 4
     - 5
   * - clock gates; inverters; clock muxes
     - 145; 16; 2
     - 145; 16; 2
   * - clock wire, routed: PCLK / SCK / TCK (mm)
     - 360.95 / 5.82 / 11.28
     - 287.44 / 5.11 / 10.17
   * - PCLK nets
     - 6,458
     - 1,802
   * - clock network without the gates; the gates (mW)
     - 33.7; 0.4
     - 16.6; 0.3
   * - hold buffers: tree stage, shift balance, ECO func rounds, ECO
       shift pass
     - 651, 66, 1,080 (755, 323, 2), 4
     - 899, 115, 45 (41, 4, 0), 4
   * - hold buffers in all
     - 1,801
     - 1,063
   * - cell area (um2); placed cells
     - 1,265,018; 69,989
     - 1,193,347; 64,630
   * - setup, slow: func; shift (ns)
     - 0.156; 0.479
     - 0.124; 1.703
   * - hold, fast: func; shift (ns)
     - 0.047; 0.018
     - 0.024; 0.076
   * - clock slew (ps); TCK port skew in shift (ns)
     - 71.3; 0.956
     - 76.4; 0.562
   * - IR drop VDD / VSS (%); current density (%)
     - 0.489 / 0.537; 42.5
     - 0.441 / 0.481; 45.0
   * - pending rows
     - electrical, drc, parasitics
     - electrical, drc, parasitics (the same items)

The 56 ``buf_2`` of release 1.2 are tree buffers that the sizing chose for
light loads (35 leaves below gates, 16 buffers beside gates, five free
leaves), not steps in series. The delay cells are the shift stage's: two
ahead of the TAP's TCK branch and three ahead of the SCK mux's TCK input,
which hold the TCK port skew in shift within 1.5 ns (DR-9); TCK stands
still in the workload, so they draw nothing there, but they are a delay
chain in the TCK tree all the same.

Setup lost 0.032 ns at the slow corner in func and hold 0.023 ns at the
fast corner in func, both still met; shift gained on both.

Power
-----

.. list-table:: Sign-off's power groups at the workload, typical corner (mW)
   :header-rows: 1

   * - Group
     - release 1.1
     - release 1.2
   * - ``power_mw`` (total)
     - 110.853
     - 93.664
   * - ``internal_power_mw``
     - 90.108
     - 76.921
   * - ``switching_power_mw``
     - 20.727
     - 16.727
   * - ``leakage_power_mw``
     - 0.018
     - 0.016
   * - ``sequential_power_mw``
     - 42.386
     - 42.398
   * - ``combinational_power_mw``
     - 40.533
     - 23.331
   * - ``macro_power_mw`` (the PHY's 25 mW estimate among it)
     - 27.906
     - 27.907
   * - ``pad_power_mw``
     - 0.017
     - 0.016
   * - ``clock_power_mw``
     - 0.012
     - 0.011

The command's clock group holds none of the tree's buffers, which its
power tool counts as combinational cells; the combinational group fell by
17.2 mW. The project's reading of the clock network:

.. code-block:: text

   cells driving clock nets             count        mW
   buffers and others sg13g2_buf_16       198      4.96
   buffers and others sg13g2_buf_2         56      0.06
   buffers and others sg13g2_buf_4       1185      9.82
   buffers and others sg13g2_buf_8        281      1.76
   buffers and others sg13g2_dlygate4sd3_1       5      0.00
   buffers and others sg13g2_inv_1         16      0.00
   buffers and others sg13g2_mux2_2         2      0.01
   clock gates sg13g2_slgcp_1             145      0.34
   Clock network without the gates: 16.6 mW; clock gates: 0.3 mW

So the clock network draws 16.6 mW against release 1.1's 33.7 mW, within
the 17 mW budget, 17.1 mW less; ``power_mw`` fell by 17.2 mW, at least as
much. The figures rest on the typical corner, a workload simulated without
cell delays and the PHY's power estimate, so they are estimates.

Project checks
--------------

Every check after the command passed, and make ended with no error.

- Density without the PHY's footprint: every window and the die within
  the kit's limits, lowest window 30.48% (Activ).
- Nets joined in place: 45 nets without a wire, every terminal joined by
  touching Metal5 shapes, 0 errors.
- Current density: worst 45.0% of the DC limit (VDD Metal1 at
  (1794.96, 585.90) um) against 56%; VSS 29.6%.
- Four-state simulation of the final netlist: no control output unknown
  in or after reset.
- Bench figures: header latency 16 cycles, upstream payload 92.8%,
  downstream 95.2%.
- Clocks on sign-off's parasitics (``scripts/report_clocks.tcl``):

  .. code-block:: text

     mode   corner clock registers      min     mean      max     skew  ports port_mean   spread
     func   slow  PCLK     10430    3.399    3.639    4.236    0.837     12     3.697    0.174
     func   typ   PCLK     10430    2.313    2.485    2.964    0.651     12     2.528    0.138
     func   fast  PCLK     10430    1.622    1.750    2.136    0.514     12     1.783    0.110
     shift  slow  TCK      10625    2.917    3.512    4.113    1.196  10618     3.512    0.600
     func   typ   clock gates 145, worst clock pin slew 102.6 ps at u_core.u_merge.g_entry[2].u_gate.u_cell/CLK
     CLOCKS PASS

  With the ``pclk`` pin at 1.354 ns, the mean insertion is 2.29 ns and the
  spread 0.837 ns; the slowest gate's clock pin reads 102.6 ps at the
  typical corner (146.8 ps slow, 77.3 ps fast), against 150 ps.
- Scan shift of the final netlist: four chains of 2,634 flops, one lockup
  latch in all (chain 2), 2,890 bits a chain, 0 wrong and 0 unknown, in
  235 s; its four bad cases (``scan_broken_chain``, ``scan_lost_bit``,
  ``scan_no_lockup`` and ``scan_open_input``) each failed as they must.

What limits the spread, read on this die:

- The registers behind clock gates arrive latest: free registers 3.408
  to 3.832 ns, gated ones 3.399 to 4.236 ns (``scripts/report_tree.tcl``
  with sign-off's slow SPEF).
- The nets of the two ``g_upbuf[2]`` region gates cross the mailbox SRAM
  (``scripts/report_clock_straddle.tcl``: 2 of 1,587 nets at level 2 or
  below), and their registers are the latest of the tree, 4.236 and
  4.029 ns; a leaf beyond the SRAM sees a 484 ps edge (review finding
  CT-3).
- The level-6 net leaves 480 ps of slew at the input of level 5 at the
  slow corner (CT-5); the other free levels stay at or below 220 ps.

The release bars
----------------

``signoff run signoff/sshub.toml -D build=build/flow --release -j 6``,
on the same database with its own ``--out``, ended ``SIGNOFF FAIL sshub
(not signed off): 27 passed; failed: drc, parasitics, electrical``. Under
the release bars nothing may be open, so the three checks that the sign-off
run left open under their pending rows fail here, with the same items:
the ``jtag_tdo`` pad's 10.25 pF (electrical), the two density windows over
the PHY's footprint (drc) and the 21 lane and ``refclk`` nets with nothing
to extract (parasitics). Every other check passed as in the sign-off run,
and the record check passed 19 of 19 items: the run's figures agree with
``runs/signoff.csv``, which the ``--record`` run renewed, within its 2%.
``make views`` run after it found every view up to date.

What stays open
---------------

Three rows stand between this die and a sign-off, the same as in release
1.1: the ``jtag_tdo`` pad's load, a listed miss after three attempts that
the kit's pad tables limit, and the two faults of the command, drc and
parasitics, each with the project's own check standing in (tried again in
this run with signoff 1.6d: the same items).

Against the PCLK tree's own targets (``runs/28_pclk_tree_levels.rst``):

- Spread at most 0.3 ns: open, 0.837 ns at the slow corner, the best
  figure of any tree tried (release 1.1: 1.503 ns); what limits it is
  listed under *Project checks* above.
- Mean insertion at most 2.5 ns: met, 2.29 ns.
- No delay chains in any clock tree: met for PCLK (no balancing buffer,
  no delay cell); open for TCK, where the shift stage's balance keeps five
  delay cells for DR-9.
- Clock network at most 17 mW and ``power_mw`` lower by at least as
  much: met, 16.6 mW (17.1 mW less) and 17.2 mW less, by the project's
  reading of sign-off's power run, an estimate.
- Everything release 1.1 passes still passes in every mode and corner,
  and no pending row is wider: met. Setup at the slow corner and hold at
  the fast corner in func have less margin than in release 1.1 (0.124
  against 0.156 ns, 0.024 against 0.047 ns).

The ECO's leaf parting still does work on this die: it parted one TCK
leaf across the mailbox SRAM, though no PCLK leaf, so it stays in the flow.
The leaf sizing of the ECO moved 73 PCLK leaves up a size to their
extracted loads, which undoes some of the tree stage's sizing (review
finding CT-12).
