ECO: test controls free, clock leaves moved to the loads they keep
==================================================================

The run at commit 16eabf1 (``runs/25_overloaded_nets.rst``) left
sign-off's electrical check with two ``scan_en`` buffers over capacitance
in shift and the ``jtag_tdo`` pad. This record gives the two runs that
judged the ECO changes made after it, the trials on the ``jtag_tdo`` pad,
the project's new reading of the clock gates' clock pins, and the run from
an empty build that closes the series.

Changes
-------

- 73c72cd: the ECO's search for overloaded nets runs with the case
  analysis of ``scan_en`` and ``test_mode`` taken off, as design repair
  already runs, and puts it back after it (the trial of
  ``runs/25_overloaded_nets.rst``).
- c1ddd46: ``scripts/report_clocks.tcl`` adds the typical corner and,
  with extracted parasitics, reads the slew at the clock pin of every
  clock gate (145 ``sg13g2_slgcp_1``), failing when one is over 150 ps at
  the typical corner. Sign-off counts registers' clock pins against that
  rule, not the gates', so the project holds them to it. See
  ``doc/checks.rst``.
- 946453c: in ``part_clock_leaves``, once a clock leaf's loads past an
  SRAM have gone to a sibling or a new buffer, the leaf itself moves to the
  centre of the loads it keeps when that centre lies more than
  ``eco_leaf_reach`` (150 um) away. At 73c72cd ``clkbuf_leaf_14`` kept one
  clock gate 665 um from it after its three far loads went to a new
  buffer, and that gate's clock pin saw the worst slew of the die.

Run A: 27b0e86 (the ECO of 73c72cd)
-----------------------------------

A clone whose build held every stage up to detailed routing from
``make route`` at 02dae2a (the inputs of every stage up to routing are the
same at 16eabf1, 27b0e86 and 946453c) was moved to 27b0e86 and ran
``make signoff SIGNOFF_FLAGS=--record``: make found every stamp up to
routing unchanged and ran the ECO and everything after it, at 2 threads
and 12 for routing, beside run B from its ECO on. The lock check is N/A
in such a clone, which has no lock folder beside it.

The command ended ``SIGNOFF OPEN`` with 25 checks passed; drc,
parasitics and electrical stayed open under their rows.

- electrical: the ``jtag_tdo`` pad alone over its limit, 10.25 pF at the
  slow corner and 10.24 pF at the others, in every mode. The two
  ``scan_en`` buffers of 16eabf1 are gone.
- slack 63 of 63: setup 0.051 ns at the slow corner
  (``g_upbuf[2].u_upbuf_ctl.wcount[8]_reg`` to the write enable of
  ``u_upbuf3``'s SRAM), hold 0.050 ns at the fast corner in func and
  0.015 ns in shift; the EXTEST drive 0.317 ns inside its 8 ns bound, to
  ``suspend``.
- clocks 21 of 21: clock slew 71.0 ps, TCK port skew in shift 0.954 ns.
- ir: VDD 0.489%, VSS 0.537% at 110.8 mW; current density worst 42.5%.
- ``scripts/report_clocks.tcl`` (the script before c1ddd46): PCLK reaches
  its registers 2.831 to 4.418 ns after ``refclk`` at the slow corner,
  mean 3.801 ns, with the PHY's ``pclk`` pin at 1.354 ns: spread 1.587 ns.

The clock-gate reading of c1ddd46 was first run on this die, by hand, and
failed: ``u_core.g_upbuf[2].u_upbuf_ctl.g_entry[3].g_beat[1].u_gate``
sees 158.1 ps at the typical corner (196.1 ps slow, 130.9 ps fast) against
150 ps. Its leaf, ``clkbuf_leaf_14``, had handed its three loads past
``u_upbuf2`` to a new buffer and kept this one gate, 665 um away. That is
the cause that 946453c acts on; it is also the check's failure on a bad
input.

Run B: 946453c (leaf moves)
---------------------------

The same kind of clone, moved to 946453c, ran ``make signoff
SIGNOFF_FLAGS=--record`` in the same way. Its ECO moved four leaves to the
centre of the loads they kept: ``clkbuf_leaf_37`` 199 um,
``clkbuf_leaf_23`` 274 um, ``clkbuf_leaf_14`` 663 um and
``clkbuf_leaf_13`` 308 um.

.. list-table:: Extracted, clocks not derated, the ECO's own measuring
   sessions
   :header-rows: 1

   * - Figure
     - run A
     - run B
   * - worst setup, slow, func, after round 1 (ns)
     - -0.34
     - 0.068
   * - worst setup, slow, func, end of the ECO (ns)
     -
     - 0.123
   * - worst hold, fast, func / shift, end of the ECO (ns)
     -
     - 0.100 / 0.070

The command ended ``SIGNOFF OPEN`` with 25 checks passed; drc,
parasitics and electrical stayed open under their rows.

- electrical: the ``jtag_tdo`` pad alone, 10.25 pF slow, 10.24 pF typical
  and fast.
- slack 63 of 63: setup 0.156 ns at the slow corner (``g_link[0]``'s
  transmit ``data_q[4]_reg`` to the PHY's ``pipe0_tx_data[4]``), hold
  0.047 ns at the fast corner in func and 0.018 ns in shift
  (``local_pwr`` to ``u_pin_sync.meta[5]``); the EXTEST drive 0.314 ns
  inside its bound; shift's worst recovery path 0.479 ns.
- clocks 21 of 21: clock slew 71.3 ps, TCK port skew in shift 0.956 ns.
- ir: VDD 0.489%, VSS 0.537% at 110.9 mW.
- drc and parasitics: the same two density windows, centred at (1200, 400)
  and (1600, 400) um, and the same 21 lane nets (of 70,234).
- The project's checks after it passed, with the clock script of the
  commit before c1ddd46; the scan shift passed (4 chains, 2,890 bits
  each) and caught its four bad cases; make ended without error.

The clock-gate reading of c1ddd46 was started on run B's die by hand,
but the machine that held both clones was replaced before it ended, and
both builds went with it: no gate figure of run B was read.

Trials on the ``jtag_tdo`` pad
------------------------------

The ``jtag_tdo`` pad drives the board's 10 pF through its own ``pad``
pin, which the kit's Liberty gives 0.249 pF for ``sg13g2_IOPadTriOut16mA``,
and every tristate and bidirectional pad of the kit ends its capacitance
tables at 10 pF (pad pin capacitance 0.166 to 0.366 pF across them).
``scripts/swap_pad_master.tcl`` wrote copies of a routed trial database
with the pad's master swapped, and sign-off's electrical check ran on each
with ``--only``:

.. list-table:: ``jtag_tdo`` pad, sign-off electrical, worst over corners
   :header-rows: 1

   * - Master
     - load at the pad pin (pF)
     - result
   * - ``sg13g2_IOPadTriOut16mA`` (the design)
     - 10.25
     - over the 10 pF end of the tables
   * - ``sg13g2_IOPadTriOut30mA``
     - 10.35 (10.33 typical, 10.32 fast)
     - over
   * - ``sg13g2_IOPadTriOut4mA``
     - 10.17
     - over, the best of the three

The bidirectional pads have other pins and cannot stand in, and an output
pad without a tristate control would drive TDO outside Shift-IR and
Shift-DR, which IEEE 1149.1 forbids. The target
is missed after three attempts, best 10.17 pF, limited by the kit's tables
and the pad's own pin; the board load that keeps the design's pad within
its tables, 9.75 pF, is in the integration notes.

Run C: dc25e84, from an empty build
-----------------------------------

The machine that held runs A and B was replaced, and their builds went with
it. Commit dc25e84 (946453c merged with c1ddd46 and the integration notes)
was cloned beside the lock folder, with an empty ``build/``, and
``make signoff SIGNOFF_FLAGS=--record`` ran in it alone on the machine,
every stage from synthesis, at 2 threads and 12 for routing.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, scan swap, floorplan, SRAMs, grid
     - 44 s, 3 s, 1 s, 2 s, 6 s
   * - placement, chains, clock trees, shift balance
     - 155 s, 2 s, 74 s, 82 s
   * - global routing, detailed routing
     - 425 s, 1,172 s
   * - ECO: three func rounds and the shift pass
     - 2,227 s
   * - fill cells and the final database; seal ring, stream with fill
     - 19 s; 636 s
   * - sign-off command (``-j 6``), then the project's checks
     - about 19 minutes, then about 8 minutes

From an empty build to the end of make the run took about 110 minutes.

The tree stage inserted 651 hold buffers and the shift balance 66, as in
the runs before.

.. list-table:: ECO, extracted, clocks not derated, the ECO's own
   measuring sessions
   :header-rows: 1

   * - Figure
     - before
     - after round 1
     - after round 2
     - after round 3
     - after the shift pass
   * - worst setup, slow, func (ns)
     - -0.734
     - 0.068
     - 0.079
     - 0.123
     - 0.123
   * - worst hold, slow / fast, func (ns)
     - -0.159 / -0.281
     - 0.116 / -0.093
     - 0.349 / 0.098
     - 0.349 / 0.100
     - 0.349 / 0.100
   * - worst hold, fast, shift (ns)
     - -0.269
     - -0.086
     - 0.070
     - 0.070
     - 0.070

Round 1 sized 20 clock leaves, parted 18 clock buffers and moved four
leaves to the loads they kept (``clkbuf_leaf_37`` 199 um,
``clkbuf_leaf_23`` 274 um, ``clkbuf_leaf_14`` 663 um, ``clkbuf_leaf_13``
308 um, as in run B), buffered 80 nets at their drivers, added 879 cells
(755 of them hold buffers) and routed 1,803 nets with no violation in
609 s. Round 2 buffered 6 nets, added 335 cells and routed 674 nets in
549 s; round 3 added 3 cells and routed 8 nets in 457 s; the shift pass
added 4 cells and routed 8 nets in 219 s, all with no violation. Every
violator of slew or capacitance that the ECO reads at the end is an output
pad's ``pad`` pin with the board's 10 pF.

Sign-off
~~~~~~~~

The command ended ``SIGNOFF OPEN`` with 26 checks passed (the lock check
ran and passed here); drc, parasitics and electrical stayed open under
their rows. Every figure that run B gave is repeated to the last digit:
the inputs of every stage are the same and the thread count is fixed.

.. list-table:: Slack by mode and corner (ns), worst path of each report
   :header-rows: 1

   * - Mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - func, mbist
     - 0.156 / 1.983 / 3.019
     - 0.228 / 0.125 / 0.047
   * - shift
     - 0.479 / 2.317 / 3.348
     - 0.159 / 0.107 / 0.018

The worst setup path runs from ``g_link[0]``'s transmit ``data_q[4]_reg``
to the PHY's ``pipe0_tx_data[4]``; the worst hold paths are
``g_upbuf[0]``'s ``high_last_reg`` to a scan input in func at the fast
corner (0.047 ns) and ``local_pwr`` to ``u_pin_sync.meta[5]_reg`` in
shift (0.018 ns). The EXTEST drive has 0.314 ns of slack against its 8 ns
bound, worst to ``suspend``; shift's worst recovery path,
``jtag_trst_n`` to ``u_core.u_tap.bs_pad_out[5]_reg``, has 0.479 ns.

.. list-table:: Checks that stay open
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - 19 of 28: slew and fanout pass at every mode and corner; capacitance
       fails only on the ``jtag_tdo`` pad, 10.25 pF at the slow corner and
       10.24 pF at the others, in every mode. The two ``scan_en`` buffers
       of 16eabf1 are gone.
   * - drc
     - 3 of 9: the 800 um density windows centred at (1200, 400) and
       (1600, 400) um, over the PHY's empty footprint (``tool:`` row,
       tried again here with signoff 1.6d); the project's density check
       passes, lowest window 30.91% (Activ).
   * - parasitics
     - 0 of 3: the same 21 lane and ``refclk`` nets of 70,234, joined in
       place (``tool:`` row, tried again here); the project's check finds
       45 nets without a wire, every terminal joined in place.

Passed besides: lock, design, size, structure, bench 17 of 17, placement,
antenna, crossings 21 of 21, equiv 6 of 6, grid, corners, slack 63 of 63,
coverage, clocks 21 of 21 (clock slew 71.3 ps, 0 of 10,619 pins over;
TCK port skew in shift 0.956 ns; the command's clock skew figure 1.783
ns), constrained 26 of 26, sdc 34 of 34, exceptions, macros, routing 6 of
6, power (110.9 mW at the typical corner), gatesim 24 of 24, ir (VDD
0.489%, VSS 0.537%, both at the PHY), lvs 27 of 27, mutants, rtl 6 of 6
and goals. The project's checks after it: density without the PHY's
footprint, nets joined in place, current density (worst 42.5%), four-state
and bench figures passed; the scan shift of the final netlist passed (4
chains of 2,634 flops, 2,890 bits each, 0 wrong, 0 unknown, in 103 s) and
caught its four bad cases; make ended with no error.

``scripts/report_clocks.tcl`` on sign-off's parasitics passed:

- PCLK reaches its 10,430 registers 2.903 to 4.406 ns after ``refclk`` at
  the slow corner, mean 3.803 ns, with the PHY's ``pclk`` pin at 1.354
  ns: mean insertion 2.45 ns, spread 1.503 ns, the best of every run
  (16eabf1: 1.562 ns; run A: 1.587 ns). At the typical corner the spread
  is 1.043 ns, at the fast corner 0.776 ns.
- The slowest clock gate's clock pin reads 81.4 ps at the typical corner
  (120.5 ps slow, 58.1 ps fast), at
  ``u_core.g_link[1].u_link.u_tx.u_scramble_gate``, against 150 ps; run
  A's 158.1 ps gate in ``u_upbuf2`` is gone with its leaf's move.

Closed and open
---------------

The leaf moves closed the clock-gate slew (158.1 to 81.4 ps at the typical
corner) and took the ECO's first round from -0.34 to +0.068 ns of setup,
which left the run 0.156 ns of setup at sign-off. The electrical row
narrows to the ``jtag_tdo`` pad, a miss after three attempts limited by
the kit. PCLK skew stays open against the plan's 0.3 ns, best 1.503 ns.
The drc and parasitics rows stay faults of the command, tried again at
this run.
