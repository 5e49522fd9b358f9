ECO rounds: clock buffers parted at the SRAMs, a second repair round
====================================================================

The run at commit f57f922 (``runs/23_eco_passes.rst``) met setup and hold
in every mode and corner, but left sign-off's clock slew at 170.86 ps on 6
of 10,619 clock pins at the typical corner, against 150 ps. This record
gives the cause of each slow pin, the ECO changes of commits bf70a75,
983dd1f and e58cee6, the trials that shaped them, and the run from a clean
checkout that judged them.

The build
---------

``make route`` ran in a fresh clone at commit 02dae2a, with an empty
``build/``, from synthesis to detailed routing. Its routed database is
byte for byte the one of the f57f922 run (``cmp``), so the trials below,
which ran on copies of that database, start from the same die as the run.
The clone was then moved on to commit e58cee6, which changes only
``flow/eco.tcl``, the ECO section of ``flow/settings.tcl`` and documents,
and ``make signoff SIGNOFF_FLAGS=--record`` ran in it: make found every
stamp up to routing unchanged and ran the ECO and everything after it.
Every stage's inputs are those of a clean checkout at e58cee6. The lock
check is N/A in the clone, which has no lock folder beside it.

.. list-table:: Stage times, 2 threads, routing 12, on a machine shared
   with the trials below
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, scan swap, floorplan, SRAMs, grid
     - 134 s, 7 s, 3 s, 7 s, 19 s
   * - placement, chains, clock trees, shift balance
     - 462 s, 7 s, 225 s, 238 s
   * - global routing with two repair rounds
     - 1,395 s
   * - detailed routing with its antenna rounds
     - 4,657 s
   * - ECO at e58cee6: two func rounds and the shift pass
     - 5,208 s
   * - fill cells and the final database; seal ring, stream with fill
     - 62 s; 2,523 s
   * - sign-off command (``-j 6``), then the project's checks
     - about 57 minutes, then about 24 minutes

Where the slow clock pins hang
------------------------------

Read on the f57f922 database with its ECO extraction (typical cells, the
slow corner's parasitics, so each figure reads about 13% over sign-off's
typical one; ``u_upbuf2``'s words_q registers read 193.8 ps here against
sign-off's 170.86 ps):

- Four ``words_q`` registers of ``u_upbuf2``'s region 0 hang on the leaf
  ``clkbuf_3_7__f_...g_region[0].region_clk``, which stands at (1830,
  1481) um, south of ``u_upbuf3`` and ``u_mailbox``; four of its five
  registers stand north of both SRAMs. Its sibling leaf of the same parent,
  ``clkbuf_3_5__f_...``, stands beside the fifth register.
- ``u_core.u_mailbox.dout[39]_reg`` hangs on ``clkbuf_8_248_0_u_core.clk_regs``
  at (1713, 1489) um, south of the same SRAMs, whose loads are that
  register and three of the tree's balancing buffers north of
  ``u_mailbox``, and one register south of ``u_upbuf3``.
- ``g_region[1]``'s ``crc_q[28]`` register hangs, south, on a leaf north of
  the SRAMs.

The tree stage moves a buffer to its loads' side only when every load lies
there, so a buffer whose loads lie on both sides stays and reaches the far
ones round the SRAM's end.

Trials
------

Both trials ran the ECO on copies of the routed database, with four
routing threads, while the clean clone routed beside them.

- Split, each far group given a new buffer fed from the straddling
  leaf's input (bf70a75's rule, one round, overloaded-net buffering off).
  After its func pass, extracted: setup 0.060 ns (slow), hold -0.027 ns
  (fast, one endpoint), shift hold -0.008 ns (fast, one endpoint); 28 slew
  and 63 capacitance violators. Clock pins over 150 ps in the reading
  above: 2 (the f57f922 database: 13); the one register left was
  ``u_mailbox.dout[39]_reg`` at 182.6 ps, on a net with balancing buffers
  among its loads, which the rule did not take. But the two region parents
  of ``u_upbuf2`` already drove 8 buffers each, the kit's fanout limit on
  clocks that sign-off's electrical check applies, antenna diodes aside;
  each split made them 9. Not adopted: the rule was changed to hand a
  group to a sibling of the same parent (983dd1f), and to take every
  buffer at a tree's foot, balancing buffers counted as loads (e58cee6).
- The same split with overloaded-net buffering on and two rounds (bf70a75
  as committed) was stopped once the clean clone's routing was done: the
  clean run would be the test of whatever rule the run took.

The rule that the run took (e58cee6), on the routed database before any
other change, parted 18 buffers: 14 by handing a group of one to four
loads to a buffer of the same parent within 150 um on its side (in 10 of
them the buffer's own side went, and the buffer moved to its far loads;
one far load of ``clkbuf_leaf_23`` went to the new buffer of
``clkbuf_leaf_24``), and 4 by a new buffer on a parent with room
(``clkbuf_leaf_37``, ``_24``, ``_14`` and ``_13`` of ``u_core.clk``). Counted
on the database written by the func pass of the run below, antenna
diodes aside, no clock buffer drives more than 8 loads.

Changes (bf70a75, 983dd1f, e58cee6)
-----------------------------------

- ``eco_part_clock_leaves 1``, ``eco_leaf_reach 150``: the parting rule
  above, in the first round of the func pass, after the leaves are sized.
- ``eco_rounds 2``: the second round measures the first one's routed die
  on its own extraction and repairs what the first round's estimates
  missed.
- ``eco_shift_setup 1``: the shift pass repairs setup by sizing too. In
  the trial of ``runs/23_eco_passes.rst`` three recovery paths to the
  TAP's ``bs_pad_out`` registers missed by 0.12 ns in shift only.
- ``eco_buffer_overloaded`` stays 0.

The ECO stage
-------------

The ECO's first measurement read every figure of the release run's and of
f57f922's (-0.734 ns of setup at the slow corner over 17 endpoints, hold
-0.159 ns slow and -0.281 ns fast, 49 slew and 77 capacitance violators).

.. list-table:: Extracted, clocks not derated, the ECO's own measuring
   sessions
   :header-rows: 1

   * - Figure
     - before the ECO
     - f57f922, end of the ECO
     - e58cee6, after round 1
     - e58cee6, after round 2
     - e58cee6, after the shift pass
   * - worst setup, slow, func (ns)
     - -0.734
     - 0.065
     - 0.092
     - 0.092
     - 0.092
   * - worst hold, slow / fast, func (ns)
     - -0.159 / -0.281
     - 0.299 / 0.092
     - 0.252 / 0.045
     - 0.343 / 0.082
     - 0.343 / 0.094
   * - worst hold, fast, shift (ns)
     - -0.269
     - 0.067
     - 0.025
     - 0.067
     - 0.067
   * - slew, capacitance violators, slow, func
     - 49, 77
     - 28, 62
     - 27, 62
     - 27, 61
     - 27, 61

Round 1 sized 20 leaves, parted 18 clock buffers, added 46 cells in
design repair and 800 in all, moved 7 new cells more than 20 um in
legalization (the farthest 45.2 um), and routed 1,710 nets with no
violation in 1,912 s. Round 2 met every endpoint before it repaired; to
its 0.1 ns margins it sized one more leaf, added 6 cells in design repair
and 100 in all, and routed 204 nets with no violation in 1,609 s, most of
it in the router's passes over the whole die. The shift pass found nothing missing in shift at either
corner; to its margins it added 17 cells and routed 34 nets with no
violation in 715 s (984 s with its measurements). The stage took 5,208 s.

Of the 27 slew and 61 capacitance violators in the ECO's own count, 8 and
8 are the output pads' ``pad`` pins with the board's 10 pF. The run left
the overloaded nets as f57f922 did, since their buffering stays off.

Sign-off
--------

The command ended ``SIGNOFF FAIL`` with 24 checks passed. It failed
clocks only because ``signoff/pending`` still held the clocks row
("nothing fails under the pending row sshub:clocks: remove the row"): its
clock slew items passed at 72.076 ps, 0 of 10,619 pins over (f57f922:
170.86 ps on 6), worst ``u_core.g_link[1].u_link.u_tx.hold_hdr[39]_reg/CLK``.
It left drc, parasitics and electrical open under their rows. With the
row taken out, ``signoff run --only clocks`` on the same database (an
output folder of its own) passed 21 of 21 items in 784 s.

.. list-table:: Slack by mode and corner (ns), worst path of each report
   :header-rows: 1

   * - Mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - func, mbist
     - 0.063 / 1.929 / 2.992
     - 0.222 / 0.134 / 0.034
   * - shift
     - 2.746 / 3.533 / 4.031
     - 0.162 / 0.110 / 0.015

The worst setup path runs from ``u_core.u_route.cm_direct_reg`` to
``g_link[4].u_link.u_tx.hold_hdr[93]_reg``; the EXTEST drive of
``port_pwr_en[2]`` arrives at 7.589 ns against its 8 ns bound. Shift's
worst recovery path, ``jtag_trst_n`` to ``u_core.u_tap.bs_pad_out[6]_reg``,
has 0.417 ns.

.. list-table:: Checks that stay open
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - 16 of 28: at the slow corner 19 pins over slew in every mode, worst
       3.879 ns at ``g_link[1..4].u_link.u_tx.hold_hdr[93]_reg/D`` behind
       the same three ``sg13g2_a22oi_1`` as at f57f922 (``_138752_``,
       ``_137961_``, ``_138708_``); 52 pins over capacitance in func and
       mbist, 55 in shift, worst ``_099995_/Y`` 362.1 fF against 300 fF;
       12 at the typical corner; the ``jtag_tdo`` pad 10.25 pF against
       10 pF at every corner. Fanout passes at every corner, the most
       loaded clock buffers at 8 (antenna diodes aside; OpenROAD's own
       fanout report, which counts the diodes, gives 12 for
       ``clkbuf_8_168_0_u_core.clk_regs``, which took three loads in the
       parting).
   * - drc
     - 3 of 9: the 800 um density windows centred at (1200, 400) and
       (1600, 400) um, over the PHY's empty footprint, as before
       (``tool:`` row); the project's density check passes, lowest window
       30.86% (Activ).
   * - parasitics
     - 0 of 3: the same 21 lane and ``refclk`` nets of 69,930, joined in
       place (``tool:`` row); the project's check finds 45 nets without a
       wire, every terminal joined in place.

Passed besides: design, size, bench 17 of 17, structure, placement, grid,
antenna, equiv 6 of 6, crossings 21 of 21, corners, slack 63 of 63,
coverage (lines 95.4%, branches 92.6%), macros, gatesim 24 of 24,
exceptions, constrained, sdc 34 of 34, power (110.9 mW at the typical
corner), routing 6 of 6, ir (VDD 0.489%, VSS 0.537%), lvs 27 of 27,
mutants (90%), rtl 6 of 6 and goals. The project's checks after it: density
without the PHY's footprint, nets joined in place, current density (worst
42.5%, VDD Metal1), four-state, bench figures and clocks passed, and the scan shift of the
final netlist passed (4 chains of 2,634 flops, 2,890 bits each, 0 wrong, 0
unknown, in 525 s); its four bad cases (a broken chain, a lost bit, no lockup latch, an open
scan input) were each caught. make ended with an error from the command's
verdict alone.

``scripts/report_clocks.tcl`` on sign-off's parasitics: PCLK reaches its
10,430 registers 2.841 to 4.440 ns after ``refclk`` at the slow corner,
mean 3.801 ns, with the PHY's ``pclk`` pin at 1.354 ns: mean insertion
2.45 ns, spread 1.599 ns (f57f922: 1.751 ns, release run: 1.717 ns).

Next
----

- The electrical row: ``eco_buffer_overloaded`` with a round after it
  (``eco_rounds 3``), judged on a copy of the routed database first.
- PCLK skew stays open after three attempts; its best figure is this
  run's.
