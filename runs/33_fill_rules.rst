Fill against the kit's filler rules
===================================

The GDS of the ECO'd die broke the kit's filler width and space rules
(M2Fil.a1 to M5Fil.b: fill narrower than 1.0 um, or closer than 0.42 um
to other fill) on Metal2 to Metal5. Sign-off did not show it, since the
rules belong to the kit's extra deck, which this project's configuration
had left out and which a release run of a die this size leaves out too.

Cause
-----

The stream cuts the free ground that the routing leaves into pieces on a
5 um grid, and opens each piece with a 1.0 um square to drop the narrow
parts (``flow/stream.py``). An opening by a square keeps every piece
1.0 um wide along x and y, but not across a diagonal. Where a gap between
wires steps, two inner corners of one piece can face each other 0.7 um
apart, and where the opening removes a narrow bridge, the two pieces on
either side of it can meet at a corner or stand closer than 0.42 um
across one. The kit's rules measure in every direction and count corners
that touch.

Fix
---

After each cut of pieces the stream now runs the same width and space
checks as the kit's extra deck (Euclidean, touching corners counted) on
the pieces and the fill beside them. The box of each fault, widened to
the 5 nm grid, is cut out of its pieces, which are opened again, and a
piece still at fault is dropped. Before writing, the stream checks the
fill of Metal1 to Metal5 once more and fails on any fault.

``scripts/check_fill.py`` copies the fill layers of a GDS, with TRANS and
PWell:block, into a layout of their own and runs the kit's extra deck on
it. It counts the deck's 30 filler rules (AFil, GFil, M1Fil to M5Fil,
TM1Fil, TM2Fil) and fails on any marker or on a rule that does not
report. ``make signoff`` and ``make signoff-1.2`` run it, and the
configuration now asks sign-off for the kit's extra rules
(``extra_rules = true`` under ``[decks]``), which a ``--release`` run
still leaves out on a die of this size. Six cases in ``tests/cases``
(``fill_*``) and ``tests/unit/fill`` test the check and the stream's
pieces in CI.

On release 1.2's die
--------------------

The stream before and after the change ran on release 1.2's final
database, rebuilt in the release run below (``12_final.odb`` MD5
``958b27d3…``, the same as release 1.2's), and ``scripts/check_fill.py``
ran on both GDS files.

.. list-table::
   :header-rows: 1

   * - Rule
     - Stream before
     - Stream after
   * - M2Fil.a1, M2Fil.b
     - 1,309, 1,023
     - 0, 0
   * - M3Fil.a1, M3Fil.b
     - 816, 416
     - 0, 0
   * - M4Fil.a1, M4Fil.b
     - 324, 407
     - 0, 0
   * - M5Fil.a1, M5Fil.b
     - 31, 111
     - 0, 0
   * - the other 22 filler rules
     - 0
     - 0
   * - pieces cut back (Metal2 to Metal5)
     -
     - 2,461, 1,132, 864, 195
   * - piece area on Metal2, Metal3
     - 362,548 and 409,833 um2
     - 359,432 and 408,261 um2
   * - stream time
     - 804 s
     - 921 s

Before the change, the places that the faults were reported at each have
a marker of the same rule within 0.001 um (M2Fil.a1 at (331.288,
985.582), M2Fil.b at (302.400, 1092.000), M3Fil.b at (365.775,
2486.515), M4Fil.a1 at (422.970, 681.240) and M5Fil.b at (331.935,
692.875) um). Each check took about 400 s at four threads.

Release 1.3's run
-----------------

The run started from a clean clone of 1805a90 with an empty ``build/``,
and went in two calls of make. ``make eco-final`` built release 1.2's die
and the ECO up to the ECO'd final database. The checkout was then moved
to 4fb709b, whose changes since 1805a90 touch the benches, the docs, the
stream, the fill check and the sign-off configuration, and no input of a
database stage. ``make signoff SIGNOFF_FLAGS=--record`` found every stage
up to ``12_final.odb`` current by its input stamps, and ran the seal ring,
the stream, the views, the ECO's sign-off and the project's checks.
``signoff run signoff/sshub_eco.toml --release`` ran on the same database
beside it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - release 1.2's die: synthesis to detailed routing
     - 77 s, 7 s, 2 s, 5 s, 8 s, 235 s, 4 s, 144 s, 139 s, 873 s, 1,517 s
   * - release 1.2's die: ECO rounds, fill cells
     - 3,029 s, 31 s
   * - the ECO: resynthesis, patch, repair, fill cells
     - 63 s, 717 s, 2,991 s, 26 s
   * - stream with fill
     - 960 s
   * - sign-off command (``-j 6``, the kit's extra rules included)
     - drc 3,977 s, the longest check
   * - ``--release`` run beside it (``-j 6``)
     - 1,964 s

Release 1.2's ``12_final.odb`` came out with MD5 ``958b27d3…``, the same
as release 1.2's run, and the ECO'd ``12_final.odb`` with MD5
``d47eb622…``. ``--record`` wrote the configuration's 17 figures to
``runs/signoff.csv``, which left the file unchanged: the ECO'd die is the
one that ``runs/32_eco_read_delta.rst`` judged.

.. code-block:: text

   OPEN  drc          3 of 9 items passed, 3977 s
           fail rule/AFil.g2: 2 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (1200.00, 400.00) in sshub, (1600.00, 400.00) in sshub [open: tool: ...]
           fail rule/M1Fil.h ... M5Fil.h: the same windows
   SIGNOFF OPEN sshub_eco (not signed off): 27 passed; open: drc, parasitics, electrical; not applicable: rebuilt, levels, faults, record
   check_fill: PASS 30 filler rules, no marker
   SIGNOFF FAIL sshub_eco (not signed off): 28 passed; failed: drc, parasitics, electrical; not applicable: rebuilt, levels

With the kit's extra rules the drc check finds nothing beyond the density
windows over the PHY's empty footprint, which the pending row already
holds; the ``--release`` run, which leaves the extra rules out, finds the
same. ``slack`` passes 63 of 63 (setup 0.120 ns, hold 0.076 ns),
``frozen`` 7 of 7, ``goals`` 8 of 8 (456 cells added, 31 removed, 0
moved, 1,245 nets rerouted), and ``equiv``, ``rtl``, ``gatesim`` (24 of
24), ``bench`` (17 of 17), ``crossings`` (22 of 22), ``lvs`` (28 of 28),
``power`` (94.168 mW, an estimate) and ``ir`` (VDD 0.442%, VSS 0.483%)
pass. ``parasitics`` fails on the same 21 lane nets and ``electrical`` on
``jtag_tdo`` alone, as in release 1.2, and the ``--release`` run's
``record`` passes 19 of 19 against the figures of the run before.

The project's checks all pass (``make signoff`` exited 0 after 6,375 s): density without the PHY's footprint, fill
(30 filler rules, no marker), nets in place (45 nets), current density
(45.2%), four-state, bench figures (92.8% up, 95.2% down, 16 cycles),
clocks (PCLK spread 0.839 ns at the slow corner), the chain check (2,647,
2,647, 2,646 and 2,646 flops), the scan shift (2,903 bits a chain) and
its four bad cases.

What was not run or is left
---------------------------

- The stream runs its own filler checks on Metal1 to Metal5 only; the
  top metals and Activ and GatPoly fill are judged by the kit's deck in
  ``scripts/check_fill.py`` and in sign-off, and passed.
- Release 1.2's GDS as handed over keeps its fill faults; its die was
  streamed with the mended fill and judged for drc only.
- ``mutants`` passes, with survivors in ``sshub_link_ltssm``,
  ``sshub_evcnt_counter``, ``sshub_rstsync`` and ``sshub_link_rx``, none
  in the ECO's logic, for which no better test was written.
