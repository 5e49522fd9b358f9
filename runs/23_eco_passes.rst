ECO passes: nets past an SRAM repaired, clock leaves sized, hold in shift
=========================================================================

The release run (``runs/22_release_run.rst``, commit 0d82717) left four
classes open after its ECO round: the EXTEST drive of ``port_pwr_en[2]``
0.177 ns over its bound, one fast hold miss in func and five in shift, 33
slew and 66 capacitance violators at the slow corner, and 176 ps of clock
slew behind one ``u_upbuf2`` leaf. This record reads each back to the ECO
stage, gives the changes of commit f57f922 and the run that judged them,
and one trial that was not adopted.

The build
---------

The machine was new, with an empty ``build/``. ``make eco`` ran at commit
b122a47, whose flow is that of 0d82717 (the commits between change a scan
bad case and the records only), and was stopped once detailed routing had
written its database. The ECO's first measuring session then read every
figure of the release run's (-0.734 ns and -3.18 ns of setup at the slow
corner, 17 endpoints; hold -0.159 ns slow and -0.281 ns fast, 9 and 98
endpoints; 49 slew and 77 capacitance violators), so the stages up to
routing repeat exactly on this machine at their fixed thread counts. At
commit f57f922 ``make signoff SIGNOFF_FLAGS=--record`` ran in the same
build: make found every stamp up to routing unchanged and ran the ECO and
everything after it.

What the release run's ECO left, and why
----------------------------------------

- The ECO kept 830 nets with pins on both sides of an SRAM, their 3,002
  cells and the 3,687 nets into those cells from repair, and the release
  run's record found its slew and capacitance violators on such nets. The
  fast hold miss and the EXTEST drive, which its repair also left, were
  not traced net by net; that they lay there too is an inference. The rule
  came from a trial whose incremental global route ended with congestion
  allowed and guided such nets straight across an SRAM; the route has
  since ended without congestion allowed.
- The ECO repaired in func only, so the shift mode's hold misses at the
  fast corner (four ``scan_en`` inputs and one scan path) were never seen
  by a repair session after routing.
- The tree stage sizes leaf clock buffers on placement parasitics. The
  ``u_upbuf2`` leaf that sign-off found at 176 ps is a ``buf_8`` sized for
  at most 120 fF, with 229 fF of extracted load at the slow corner.

Changes (f57f922)
-----------------

- ``eco_keep_straddling 0``: no net is kept from repair.
- Each clock leaf buffer is sized up, never down, to the size that the
  tree stage's own bounds give its extracted load. Twenty leaves changed:
  11 to ``buf_8`` (60 to 76 fF) and 9 to ``buf_16`` (122 to 280 fF, the
  two ``u_upbuf2`` leaves at 227 and 229 fF among them).
- ``eco_shift_hold 1``: after the func pass writes the ECO database, a
  session of its own reads it with the shift constraints and its own
  extraction, repairs hold only, routes the changed nets and measures
  again.

The ECO stage
-------------

.. list-table:: Extracted, clocks not derated, the ECO's own measuring
   sessions
   :header-rows: 1

   * - Figure
     - before the ECO
     - release run after it
     - f57f922, after the func pass
     - f57f922, after the shift pass
   * - worst setup, slow, func (ns)
     - -0.734
     - -0.196
     - 0.065
     - 0.065
   * - worst hold, slow / fast, func (ns)
     - -0.159 / -0.281
     - 0.299 / -0.020
     - 0.299 / 0.075
     - 0.299 / 0.092
   * - worst hold, fast, shift (ns)
     - -0.269
     - -0.003
     - 0.040
     - 0.067
   * - endpoints missing: setup slow func, hold fast func, hold fast shift
     - 17, 98, 79
     - 1, 1, 1
     - 0, 0, 0
     - 0, 0, 0
   * - slew, capacitance violators, slow, func
     - 49, 77
     - 43, 77
     - 28, 62
     - 28, 62

The func pass added 42 cells in design repair and 748 in all (706 hold
buffers), cleared 1,587 nets and routed them with no violation in 1,801 s;
6 new cells moved more than 20 um in legalization, the farthest 26.0 um.
The shift pass found 26 hold endpoints below its margin, added 25 cells
(the resizer's summary counts 10 hold buffers),
and routed 50 nets with no violation in 675 s. The stage took 3,160 s.

Of the 28 slew and 62 capacitance violators that remain in the ECO's
count, 8 and 8 are the output pads' ``pad`` pins against the pads' own
limits with the board's 10 pF. Of the other 20 slew pins, 15 lie on the
nets of three ``sg13g2_a22oi_1``, a cell with no larger size, each
driving the ``hold_hdr`` registers of the four links below ``u_hdrstore``
through 0.29 pF at 3.9 ns of slew, and 5 are within 0.11 ns of the limit;
the other 54 capacitance pins are drivers just over their 0.30 pF limit,
the worst at 0.364 pF. Design repair found these nets (its log counts 40
slew and 118 capacitance violations before it ran) and left them; the
reading here is that it plans its buffers on a Steiner tree, which crosses
the thin SRAM where the route goes round its end, and so sees nothing to
fix.

Trial: buffers at the drivers of the overloaded nets (not adopted)
-----------------------------------------------------------------

On a copy of this run's routed database, the ECO of f57f922 with one step
more before design repair: each net over a slew or capacitance limit on
its extracted load at the slow corner, clock and pad nets aside, gets a
``buf_8`` at its driver (``eco_buffer_overloaded``, committed off). The
step buffered 76 nets; the func pass added 824 cells and routed 1,673
nets with no violation.

.. list-table:: Extracted, clocks not derated, after the trial's func pass
   :header-rows: 1

   * - Figure
     - f57f922
     - trial
   * - worst setup, slow, func (ns)
     - 0.065
     - -0.866 (1 endpoint)
   * - worst hold, fast, func (ns)
     - 0.075
     - -0.019 (1 endpoint, an SRAM address pin)
   * - slew, capacitance violators, slow, func (pads among them)
     - 28, 62 (8, 8)
     - 11, 12 (8, 8)

The violators went, and the trial's shift pass then met hold (fast,
0.087 ns in func), but setup stayed at -0.866 ns: hold repair put three
delay cells on a path of ``u_core.u_route`` (``dw0[4]_reg`` to ``dec_dest[1]_reg``) on which two
nets became 0.17 and 0.18 pF long, with 3.11 ns of slew at a
``sg13g2_nand4_1``: setup -0.87 ns. One round cannot repair the nets that
its own repair makes, so the step waits for a second ECO round that sizes
and buffers on the first round's extraction.

A second trial, the ECO of f57f922 with the nets past an SRAM still kept,
was started beside it as a fallback and stopped once the first pass of
f57f922 had routed clean.

Sign-off
--------

The command ended ``SIGNOFF FAIL`` with 24 checks passed; it failed
slack only because ``signoff/pending`` still held the release run's slack
row ("nothing fails under the pending row sshub:slack: remove the row"),
and left drc, parasitics, clocks and electrical open under their rows.
With the row taken out, ``signoff run --only slack`` on the same database
(an output folder of its own) passed 63 of 63 items. make ended with an
error from the command's verdict alone; every project check after it
passed.

.. list-table:: Slack by mode and corner (ns), worst path of each report
   :header-rows: 1

   * - Mode
     - setup slow / typical / fast
     - hold slow / typical / fast
   * - func, mbist
     - 0.043 / 1.931 / 2.933
     - 0.214 / 0.120 / 0.019
   * - shift
     - 0.403 / 2.263 / 3.301
     - 0.160 / 0.109 / 0.014

The worst setup path runs from ``u_core.u_route.itp_offer[0]_reg`` to
``g_link[3].u_link.u_tx.hold_hdr[8]_reg`` through one of the three
overloaded ``sg13g2_a22oi_1``; the EXTEST drive of ``port_pwr_en[2]``
arrives at 7.60 ns against its 8 ns bound (release run: 8.18 ns).

.. list-table:: Checks that stay open
   :header-rows: 1

   * - Check
     - Result
   * - clocks
     - 18 of 21: clock slew 170.86 ps at the typical corner on 6 of 10,619
       pins in every mode, worst
       ``u_core.g_upbuf[2].u_upbuf_ctl.g_region[0].words_q[0]_reg/CLK``
       (release run: 176.3 ps); TCK port skew in shift 0.950 ns against
       1.5 ns. Read afterwards on the final database with sign-off's
       typical SPEF: the leaf ``clkbuf_3_7__f_...g_region[0].region_clk``,
       a ``buf_16`` since the ECO, stands at (1835, 1484) um, south of
       ``u_upbuf3`` and ``u_mailbox``; four of its five registers stand
       north of them at y = 1722 to 1763 um, and its net carries 0.202 pF
       of wire round the SRAMs. The tree stage's move of buffers to their
       loads' side did not take this leaf, whose loads lie on both sides.
   * - electrical
     - 16 of 28: at the slow corner 19 pins over slew (release run: 33),
       worst 3.927 ns at ``g_link[1].u_link.u_tx.hold_hdr[8]_reg/D``, and 54
       over capacitance in func and mbist, 57 in shift (release run: 66),
       worst ``place13586/X`` 364.3 fF against 300 fF; 12 over capacitance
       at the typical corner; the ``jtag_tdo`` pad at 10.25 pF at every
       corner, the only violator at the fast corner
   * - drc, parasitics
     - the two ``tool:`` rows, unchanged

Every other check passed: design, size, structure, bench (17 of 17),
antenna, grid, equiv (6 of 6), crossings (21 of 21), placement, coverage
(lines 95.4%, branches 92.6%), corners, macros, exceptions, constrained
(26 of 26), sdc (34 of 34), gatesim (24 of 24), routing, power (111.0 mW,
the PHY's 25 mW an estimate), ir (worst 0.538%, VSS), mutants (90% and
95%), lvs (27 of 27), rtl and goals. The command wrote ``runs/signoff.csv``.

.. list-table:: The project's checks
   :header-rows: 1

   * - Check
     - Result
   * - density without the PHY's footprint
     - pass: lowest window 30.86% (Activ, at (400, 400) um); over the die
       Activ 39.05%, Metal1 to Metal5 47.15 to 55.20%
   * - nets joined in place
     - pass
   * - current density at 56% of the DC limits
     - pass: worst 42.5%
   * - four-state simulation of the final netlist
     - pass
   * - bench figures
     - pass: 16 cycles, 92.8% upstream and 95.2% downstream payload
   * - clocks on sign-off's parasitics
     - pass; PCLK at the slow corner 2.818 to 4.569 ns after ``refclk``,
       mean 3.795 ns: mean insertion 2.44 ns, spread 1.751 ns (release
       run: 2.45 and 1.717)
   * - scan shift through the final netlist
     - pass: 4 chains of 2,634 flops, 2,890 bits each, no wrong or unknown
       bit
   * - scan bad cases
     - 4 of 4 caught (broken chain, lost bit, no lockup latch, open
       input), the unmodified netlist passing

Static drop at the workload: VDD 5.87 mV (0.489%), VSS 6.45 mV (0.538%),
as in the release run; ``runs/ir_map.png`` and ``runs/routed.png`` come
from this run.

Stage times
-----------

On this machine, 2 threads and 12 in detailed routing: synthesis 114 s,
placement 387 s, clock trees 170 s, shift balance 186 s, global routing
1,042 s, detailed routing 3,457 s, ECO 3,160 s (the func pass's routing
1,801 s, the shift pass's 675 s), fill and the final database 67 s, stream
2,631 s, the sign-off command about 49 minutes (LVS 2,516 s, DRC
2,832 s), the project's checks about 22 minutes. Routing and the
stream took about twice the release run's times for the same work; the
trials beside the run shared the machine.

After the run, ``make routed-picture`` at commit a113563, whose ECO
settings differ, found the ECO's inputs changed and started the ECO
again; it was stopped before it wrote a database, but it had already
replaced the stage's ``eco.txt``. The ECO figures above were read from
that report before then.
