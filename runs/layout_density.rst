Metal fill in the gaps between wires
====================================

The first sign-off run (``runs/18_first_signoff.rst``) failed 31 of the
kit's 800 um density windows and the global Metal2 density (M2.j, 34.57%
against 35%). The windows lie on the kit's grid of 400 um steps from the
die's corner, plus a row and a column flush with the far edges (36 in
all). Two kinds failed:

- the two windows that the PHY covers most, (800, 0) and (1200, 0) um, on
  Activ and every metal. The PHY is a black box without layout, drawn as
  outline, pins and labels only, and fill is kept out of it, so 57% and
  44% of these windows are bare.
- nine more windows across the middle and south of the core on Metal2
  (down to 15.77% at (800, 400)), and some of them on Metal3 to Metal5.

Cause
-----

A probe of 100 um squares in the core read Metal2 at 11 to 17% drawn and
6 to 11% fill, where 32 to 42% of the area lay in free gaps at least
1.0 um wide and 0.42 um from any wire. The fill placed squares of 3.0,
2.0 and 1.0 um on fixed grids, and the gaps between routed wires are too
narrow or too short for a square on its grid. Metal2 is also the layer
that the routing adjustment (0.65) keeps emptiest.

The change
----------

``flow/stream.py`` keeps the squares and then fills what they leave on
Metal2 to Metal5 with pieces. The free region, less 0.42 um round the
squares and shrunk by another 0.01 um, is cut on a 5.0 um grid with
0.42 um gaps, parts narrower than 1.0 um are dropped, and the cut is
repeated on a grid shifted by 2.5 um for the gaps that the first grid
split. Each piece is 1.0 to 4.58 um wide, at least 0.43 um from every
drawn shape and 0.42 um from every other piece, with upright edges and
every corner on the 5 nm grid. A piece that fails the last test, beside a
slanted edge, is dropped (none on Metal2, about 870 on each of Metal3 to
Metal5). Metal2 also takes 3.4 um squares in place of 3.0 um on the same
4.2 um pitch. Fill stays out of the keep-out box, the PHY's box and the
bond pads as before, and Activ is unchanged.

Measuring the windows
---------------------

``scripts/check_density.py`` measures Activ and Metal1 to Metal5 in the
kit's windows, with the kit's limits read from its rule files, and fails
on any window or die figure outside them. It names a window by its lower
left corner, where sign-off's report names its centre. With no box taken
out it gives the figures of the kit's density deck to the third decimal,
on the GDS of the first sign-off run (Activ at (800, 0): 15.035%, Metal2
over the die 34.57%) and on the first GDS with pieces (Metal2 at (800, 0):
15.127%). With ``--cut blackbox_phy`` it takes the PHY's box from
``12_final.boxes`` out of every window and out of the die::

   python3 scripts/check_density.py build/flow/sshub.gds --top sshub --jobs 4 \
     --boxes build/flow/12_final.boxes --cut blackbox_phy

``tests/cases/run_layout_cases.sh`` builds six small layouts. The check
passes on a uniform one and on an empty black box taken out, and fails on
a sparse Metal3 window, a low Metal2 die, the same black box counted as
bare die, and a box name missing from the boxes file.

Before and after
----------------

The stream ran on the ``12_final.def`` of the first sign-off run with the
Makefile's arguments. Windows outside the minimum, and the lowest figure:

.. list-table::
   :header-rows: 1

   * - Rule
     - Before (sign-off's deck)
     - After, PHY counted as bare die
     - After, PHY taken out
   * - AFil.g2 (Activ)
     - 2 (15.04%)
     - 2 (15.04%)
     - 0 (31.88%)
   * - M1Fil.h
     - 1 (17.26%)
     - 1 (17.26%)
     - 0 (38.06%)
   * - M2Fil.h
     - 11 (9.96%)
     - 2 (14.97%)
     - 0 (30.99%)
   * - M3Fil.h
     - 7 (11.31%)
     - 2 (15.30%)
     - 0 (31.39%)
   * - M4Fil.h
     - 5 (12.57%)
     - 1 (16.54%)
     - 0 (35.23%)
   * - M5Fil.h
     - 5 (13.21%)
     - 1 (17.50%)
     - 0 (36.17%)
   * - Metal2 over the die (M2.j)
     - 34.57%
     - 44.96%
     - 48.08%

Every window left under its minimum is (800, 0) or (1200, 0). Of the
others, the lowest is Metal2 at (800, 400) with 25.68%, a window that the
PHY covers by a fifth. The fullest window is 62.59% (Metal5 at (1830.88,
1830.88)), under the 75% maximum, and the densest layer over the die is
Metal5 at 51.14%, under 60%. The stream took 1,238 s against 720 s, and
the GDS grew from 150 to 173 MB.

Three versions on the way were measured and dropped. Pieces cut from the
leftover region shrunk by 0.21 um, in place of 0.42 um round the squares,
added only 141,029 um2 of Metal2. Without the shifted grid and the larger
Metal2 squares, Metal2 at (800, 400) stayed at 24.24%, and with the larger
squares alone at 24.42%. The version with both, without the 0.01 um
margin, put 90 pieces too near slanted Metal3 to Metal5 edges in the die's
corners (sign-off's drc below).

The PHY's footprint
-------------------

Sign-off's deck counts the black box's footprint as bare die, and the
project has no layout to put there. The candidate row for the drc check
reads:

::

   sshub:drc  tool: the kit's density deck counts the PHY black box's footprint
   (864 to 1764 by 70 to 569 um, drawn as outline, pins and labels only) as bare
   die. Only the two windows it covers most, centred at (1200, 400) and (1600, 400)
   um, stay under 25%: Activ 15.04 and 21.59%, Metal1 17.26%, Metal2 14.97 and
   23.77%, Metal3 15.30 and 24.23%, Metal4 16.54%, Metal5 17.50% (AFil.g2 2,
   M1Fil.h 1, M2Fil.h 2, M3Fil.h 2, M4Fil.h 1, M5Fil.h 1). scripts/check_density.py
   stands in: with the footprint taken out, every window and the die meet the
   kit's limits (lowest window 30.99%, Metal2).

Sign-off's drc
--------------

``signoff run signoff/sshub.toml --only drc -D build=build/flow --out
build/signoff_drc -j 4`` ran on the first GDS with pieces (before the
0.01 um margin) in 1,835 s. The gds, cells and deck items passed. It found
the same density windows as the table above, to the third decimal, no
M2.j, NW.b1 520 as before, and the new fill markers::

   fail rule/M3Fil.c: 28 of '5.18. M3Fil.c : Min. Metal3:filler space to Metal3 is 0.42 um'
     at (247.25, 2377.33) in sshub, (244.75, 2374.83) in sshub, ...
   fail rule/M4Fil.c: 34 of ... at (302.10, 312.17) in sshub, ...
   fail rule/M5Fil.c: 28 of ... at (247.25, 2377.33) in sshub, ...

After the margin, the kit's deck with only its metal filler table
(``ihp-sg13g2.drc``, ``tables=metalnfiller``, 202 s) found nothing in the
new GDS, and the same sign-off command (``--out build/signoff_drc2``) ran
on it in 1,603 s::

   OPEN  drc          3 of 10 items passed, 1603 s
           fail rule/AFil.g2: 2 of ... at (1200.00, 400.00) in sshub, (1600.00, 400.00) in sshub
           fail rule/M1Fil.h: 1 of ... at (1200.00, 400.00) in sshub
           fail rule/M2Fil.h: 2 of ... at (1200.00, 400.00) in sshub, (1600.00, 400.00) in sshub
           fail rule/M3Fil.h: 2 of ... at (1200.00, 400.00) in sshub, (1600.00, 400.00) in sshub
           fail rule/M4Fil.h: 1 of ... at (1200.00, 400.00) in sshub
           fail rule/M5Fil.h: 1 of ... at (1200.00, 400.00) in sshub
           fail rule/NW.b1: 520 of ...

Its density report gives the figures of the table above to the third
decimal (Metal2 at (800, 0): 14.965%, over the die 44.96%). No fill rule
and no M2.j marker is left. NW.b1 is the row cut beside ``u_upbuf2`` and
is not a fill matter.

What is not checked
-------------------

LVS was not run on the GDS with pieces, which holds about 340,000 more
fill polygons than before, so its time and result are unknown. The kit's
extra rules were not run, as in every sign-off run of this die. The fill
ran on the routed die of the first sign-off run, not on a database routed
with the new antenna rounds.

Again with signoff 1.6d
-----------------------

Sign-off's drc check was run alone (``--only drc``) with signoff 1.6d on
the closure run's GDS (commit a0af5dd, ``runs/20_closure_run.rst``). It
failed the same six density rules at the same two windows, (1200, 400)
and (1600, 400) um, and nothing else; the PHY is not among the cells that
it notes as black boxes not checked inside, which are the kit's.

A black box, as sign-off describes one, has a LEF, a Liberty and a model,
and no GDS. A scratch copy of the configuration without the PHY's ``gds``
entry was run on the same die with ``--only drc,lvs,macros``: macros 15 of
15, LVS 27 of 27 (noting ``usb_ss_phy`` as a black box with no transistors
drawn), and drc again the same six rules at the same two windows. So the
deck counts the footprint as bare die whichever way the PHY is declared;
the configuration keeps the PHY's GDS, which the final GDS merges, and the
tool row stays with ``scripts/check_density.py`` standing in.
