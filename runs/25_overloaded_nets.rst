ECO: overloaded nets buffered at their drivers, three rounds
============================================================

The run at commit e58cee6 (``runs/24_eco_rounds.rst``) met setup, hold
and clock slew, and left sign-off's electrical check with 19 pins over
slew and 52 over capacitance at the slow corner (55 in shift), besides the
``jtag_tdo`` pad. This record gives the ECO change of commit 16eabf1, the
run from a clean checkout that judged it, and a trial of one more change
made after it.

The build
---------

The clone of ``runs/24_eco_rounds.rst`` still held its build: every stage
up to detailed routing made by ``make route`` at 02dae2a, whose inputs are
those of 16eabf1 (``cmp`` had shown its routed database to be byte for
byte the one of the f57f922 run). The clone was moved on to commit 16eabf1,
which changes only ``flow/eco.tcl`` and the ECO section of
``flow/settings.tcl``, and ``make signoff SIGNOFF_FLAGS=--record`` ran in
it: make found every stamp up to routing unchanged and ran the ECO and
everything after it. The lock check is N/A in the clone, which has no lock
folder beside it.

.. list-table:: Stage times, 2 threads, routing 12, on a machine shared
   with the trial below from the ECO's second round on
   :header-rows: 1

   * - Stage
     - Time
   * - ECO: three func rounds and the shift pass
     - 5,465 s
   * - fill cells and the final database; seal ring, stream with fill
     - 55 s; 2,452 s
   * - sign-off command (``-j 6``), then the project's checks
     - about 54 minutes, then about 25 minutes

Changes (16eabf1)
-----------------

- ``eco_buffer_overloaded 1``: in every func round, each net that its
  extracted load takes over a slew or capacitance limit at the slow corner,
  clock nets and the nets of pads and ports aside, gets a ``buf_8`` at its
  driver before design repair. A driver that is itself such a buffer is
  passed over, since a second buffer in front of it would not shorten its
  wire. The new cells' names carry the round.
- ``eco_rounds 3``: the trial of ``runs/23_eco_passes.rst`` had shown that
  the round which buffers the nets also makes new long nets through its
  hold buffers (one path at -0.87 ns); the later rounds size and buffer
  them on the earlier round's extraction.

The ECO stage
-------------

The ECO's first measurement read every figure of the runs before (-0.734
ns of setup at the slow corner over 17 endpoints, hold -0.159 ns slow and
-0.281 ns fast, 49 slew and 77 capacitance violators).

.. list-table:: Extracted, clocks not derated, the ECO's own measuring
   sessions
   :header-rows: 1

   * - Figure
     - before the ECO
     - e58cee6, end of the ECO
     - 16eabf1, after round 1
     - after round 2
     - after round 3
     - after the shift pass
   * - worst setup, slow, func (ns)
     - -0.734
     - 0.092
     - 0.033
     - 0.124
     - 0.124
     - 0.124
   * - worst hold, slow / fast, func (ns)
     - -0.159 / -0.281
     - 0.343 / 0.094
     - 0.147 / -0.038
     - 0.344 / 0.096
     - 0.345 / 0.100
     - 0.345 / 0.100
   * - worst hold, fast, shift (ns)
     - -0.269
     - 0.067
     - -0.026
     - 0.067
     - 0.066
     - 0.066
   * - slew, capacitance violators, slow, func (8 and 8 of them the
       output pads' ``pad`` pins with the board's 10 pF)
     - 49, 77
     - 27, 61
     - 11, 11
     - 8, 8
     - 8, 8
     - 8, 8
   * - the same in shift
     - 49, 80
     - not read
     - 11, 14
     - 8, 10
     - 8, 10
     - 8, 10

Round 1 sized 20 clock leaves and parted 18 clock buffers as at e58cee6,
buffered 76 nets at their drivers, added 120 cells in design repair and
875 in all, moved 8 new cells more than 20 um in legalization (the
farthest 45.2 um), and routed 1,795 nets with no violation in 1,679 s. Its
own hold buffers left 7 fast hold endpoints at -0.038 ns. Round 2
buffered 4 nets, added 157 cells, routed 321 nets with no violation in
1,435 s; it met every endpoint, the fast hold slack of 0.096 ns just
under the repair's 0.1 ns margin. Like round 2 at e58cee6, it sized one
more clock leaf to its extracted load (``clkbuf_leaf_36_u_core.clk``, a
``buf_8`` at 62 fF). Round 3 buffered nothing, added 6 cells and
routed 12 nets in 698 s. The shift pass added 6 cells and routed 12 nets
with no violation in 641 s (882 s with its measurements).

The two capacitance violators that shift reads beyond the pads are
``fanout21330`` and ``fanout20987``, two ``sg13g2_buf_1`` at 0.31 pF.
Traced back on the final database, both lie in the tree of ``scan_en``
behind ``u_pad_scan_en``. Func holds ``scan_en`` at 0, so the func
session's search for overloaded nets, which runs under func's case
analysis, does not read them, and design repair, which frees the test
controls, plans on a Steiner estimate below its margin.

Sign-off
--------

The command ended ``SIGNOFF OPEN`` with 25 checks passed; drc,
parasitics and electrical stayed open under their rows. Slew now passes
at every mode and corner: 0 pins over (e58cee6: 19 at the slow corner).

.. list-table:: Slack by mode and corner (ns), worst path of each report
   :header-rows: 1

   * - Mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - func, mbist
     - 0.138 / 1.981 / 3.007
     - 0.218 / 0.132 / 0.018
   * - shift
     - 0.365 / 2.265 / 3.331
     - 0.161 / 0.109 / 0.014

The worst setup path runs from ``g_link[3].u_link.u_rx.rx_dvalid_reg`` to
the write enable of ``u_upbuf3``'s SRAM. The EXTEST drive has 0.311 ns
of slack against its 8 ns bound, worst to ``suspend`` (e58cee6: 0.411 ns,
to ``port_pwr_en[2]``). Shift's worst recovery path,
``jtag_trst_n`` to ``u_core.u_tap.bs_pad_out[5]_reg``, has 0.365 ns.

.. list-table:: Checks that stay open
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - 19 of 28: slew passes at every mode and corner; capacitance fails
       at every mode and corner on the ``jtag_tdo`` pad, 10.25 pF at the
       slow corner and 10.24 pF at the others against the 10 pF end of its
       tables (the board's 10 pF and the 0.249 pF that the kit's Liberty
       gives the tristate pad's own pad pin), and in shift at the slow corner on ``fanout21330/X``
       (310.5 fF) and ``fanout20987/X`` (310.2 fF) against 300 fF; fanout
       passes, the most loaded clock buffers at 8 (antenna diodes aside).
   * - drc
     - 3 of 9: the 800 um density windows centred at (1200, 400) and
       (1600, 400) um, over the PHY's empty footprint, as before
       (``tool:`` row); the project's density check passes, lowest window
       30.90% (Activ).
   * - parasitics
     - 0 of 3: the same 21 lane and ``refclk`` nets of 70,057, joined in
       place (``tool:`` row); the project's check finds 45 nets without a
       wire, every terminal joined in place.

Passed besides: design, size, structure, bench 17 of 17, placement,
crossings 21 of 21, coverage, antenna, equiv 6 of 6, slack 63 of 63, grid,
corners, power (110.8 mW at the typical corner), exceptions, clocks 21 of
21 (clock slew 71.8 ps, 0 of 10,619 pins over; TCK port skew in shift
0.955 ns), constrained 26 of 26, sdc 34 of 34, gatesim 24 of 24, ir (VDD
0.489%, VSS 0.537%), routing 6 of 6, macros, mutants, rtl 6 of 6, lvs 27
of 27 and goals. The project's checks after it: density without the PHY's
footprint, nets joined in place, current density (worst 42.5%, VDD
Metal1), four-state, bench figures and clocks passed, and the scan shift of the
final netlist passed (4 chains of 2,634 flops, 2,890 bits each, 0 wrong, 0
unknown, in 405 s); its four bad cases (a broken chain, a lost bit, no
lockup latch, an open scan input) were each caught. make ended with no
error: with every failing check under a row of ``signoff/pending``, the
verdict ``SIGNOFF OPEN`` did not fail the command.

``scripts/report_clocks.tcl`` on sign-off's parasitics: PCLK reaches its
10,430 registers 2.866 to 4.428 ns after ``refclk`` at the slow corner,
mean 3.803 ns, with the PHY's ``pclk`` pin at 1.354 ns: mean insertion
2.45 ns, spread 1.562 ns (e58cee6: 1.599 ns). The ECO aimed at no clock
figure, and what moved the spread was not traced.

Trial: overloaded nets read with the test controls free (adopted)
------------------------------------------------------------------

Started once the run's ECO had ended, on a copy of the same routed
database, with 6 routing threads in place of the flow's 12, beside the
run's stream and sign-off: the ECO of 16eabf1 with one change, the search
for overloaded nets run with the case analysis of ``scan_en`` and
``test_mode`` taken off, as design repair already runs, and put back
after it. Round 1 buffered 80 nets (the run: 76), round 2 5, round 3
none; the rounds added 879, 220 and 6 cells and routed their nets with no
violation in 2,674 s, 2,444 s and 1,150 s, and the shift pass added 3
cells and routed 6 nets with no violation in 827 s.

.. list-table:: Extracted, clocks not derated, after the trial's shift
   pass
   :header-rows: 1

   * - Figure
     - 16eabf1 (the run)
     - trial
   * - worst setup, slow, func (ns)
     - 0.124
     - 0.107
   * - worst hold, slow / fast, func (ns)
     - 0.345 / 0.100
     - 0.310 / 0.100
   * - worst setup, slow, shift (ns)
     - 0.444
     - 1.709
   * - worst hold, fast, shift (ns)
     - 0.066
     - 0.068
   * - slew, capacitance violators, slow, func / shift
     - 8, 8 / 8, 10
     - 8, 8 / 8, 8

Every violator that the trial's ECO reads at the slow corner is an output
pad's ``pad`` pin with the board's 10 pF.

The trial's ECO database was then given the fill cells and final database
of ``flow/finish.tcl``, run by hand in the trial's folder, and sign-off
ran three of its checks on that die, each ``--only`` run in an output
folder of its own:

- electrical: 19 of 28, the ``jtag_tdo`` pad alone over its limit at
  every mode and corner (10.25 pF at the slow corner, 10.24 pF at the
  others); slew and fanout pass, and no other pin is over capacitance.
- slack: 63 of 63; setup 0.051 ns at the slow corner (func and mbist,
  ``g_upbuf[2].u_upbuf_ctl.wcount[8]_reg`` to the write enable of
  ``u_upbuf3``'s SRAM), hold 0.050 ns at the fast corner in func and
  0.015 ns in shift; the EXTEST drive 0.317 ns inside its bound.
- clocks: 21 of 21, clock slew 71.0 ps, TCK port skew in shift 0.954 ns.

The change is committed with this section, after the run. This die was
not made by ``make`` from a clean checkout, its routing ran at 6 threads
where the flow's runs at 12 and may route differently, and the other
checks did not run on it: it is a trial, not a sign-off run.

Next
----

- A run from a clean checkout with the search above, to judge it at
  sign-off. If it repeats the trial, the electrical row narrows to the
  ``jtag_tdo`` pad, a miss of the kit's tables against the board's load
  that stays listed.
- The ``jtag_tdo`` pad stays a miss of the kit's tables against the
  board's load.
- PCLK skew stays open after three attempts; its best figure is this
  run's.
