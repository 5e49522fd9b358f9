Antenna diodes at the hardened blocks
=====================================

Release 1.3's GDS broke the technology LEF's cumulative antenna ratio of
200 at four gates, while sign-off's antenna check and the flow's own
``check_antennas`` passed. Release 1.4 puts a diode beside each pin of the
SRAMs and the PHY, and a new check counts the ratios on the GDS with the
macros' own metal and gates.

Cause
-----

The flow puts a diode beside each pad input only, since the pads' LEF has
no antenna data, and leaves every pin of the SRAMs and the PHY to
``repair_antennas``. That command works from ``check_antennas``'s count,
which takes a macro's gate area from its LEF pin and leaves out the
macro's own wire to that gate (up to a ratio of 70 in the SRAMs' LEF). The
kit's ``antenna.drc``, which reads the whole layout, gives a net a
protection diode as soon as any diffusion joins it, even through a higher
metal only, so it passes the same gates.

``scripts/check_antenna.py`` runs a copy of the kit's deck, edited at run
time, in which a diffusion protects a gate only from the layer that joins
it to the gate. On release 1.3's GDS (4fb709b) it fails:

.. code-block:: text

   check_antenna: FAIL Ant.b_TopMetal2 ratio 282.75 at (1150.235, 662.800)
   check_antenna: FAIL Ant.b_TopMetal2 ratio 252.90 at (1520.425, 587.060)
   check_antenna: FAIL Ant.b_TopMetal2 ratio 239.92 at (899.900, 1249.438)
   check_antenna: FAIL Ant.b_TopMetal2 ratio 232.84 at (816.715, 478.840)
   check_antenna: FAIL 30 markers fail at 8 places, 74 markers standing from 200 to 220 at 20 places

Each place is one gate (its n and p halves), listed once for each
cumulative rule from the layer where it first goes over:

.. list-table::
   :header-rows: 1

   * - Ratio
     - Gate
     - Net
   * - 282.75
     - ``_165309_`` (``nor2b_1``), input ``B_N``
     - ``pipe2_phy_status`` of the PHY
   * - 252.90
     - ``_167610_`` (``nor4_1``)
     - the ``phy_status`` outputs of PHY links 0, 2 and 4
   * - 239.92
     - inside ``u_dnbuf``'s SRAM, under its fifth address pins
     - the SRAM's address input
   * - 232.84
     - ``_141673_`` (``mux2_1``), input ``A0``
     - ``pipe1_rx_data[11]`` of the PHY

The same strict copy of the deck, run by hand on the same GDS, took
2,283 s and gave the same 104 markers; the check itself took 2,054 s at
two threads. The 74 markers from 200 to 220 are at gates of standard
cells, first over on Metal4 or Metal5.

Fix
---

``eco/antenna.py``, a new ECO step between the repair stage and fill,
puts an ``sg13g2_antennanp`` beside each input of the seven SRAMs and the
PHY, and beside each gate input that their outputs drive, and routes the
nets that the diodes join (``doc/eco.rst``, Antenna diodes). Inputs that a
tie cell drives get none, since the tie cell stands beside the pin and its
output diffusion is joined on Metal1.

The step's report on release 1.3's repaired die (``reports/antenna.txt``):

.. code-block:: text

   Pins that want a diode: 1940; served by a diode within 10 um: 26; diodes added: 1914 (block input 1248, gate driven by a block 666)
   Block inputs tied by a tie cell, left to its diffusion: 904; block outputs that drive no gate: 5
   Diode to pin: 10.3 um on average, 194 over 20 um, farthest 35.9 um (eco_antenna_diode_975, block input u_core.u_upbuf2.g_macro.u_macro/A_DIN[11])
   Nets routed again for length: 66, 9629 um at the start, 14983 um after the first route, 12202 um after the second
   Wire of the nets that the diodes join: 145388 um at the start, 155726 um now
   Repair round 1: 16 nets over a slew or capacitance limit, 5 drivers sized up, 11 buffered at their drivers
   Routing for repair round 1: 2 antenna violations
   Cells added: 1916 sg13g2_antennanp, 11 sg13g2_buf_4; cells sized up: 5
   Routing violations: 0; nets left without a wire: 0 []

``runs/antenna_diodes.png`` (``runs/diode_map.py`` on the final DEF)
shows the new diodes in red along the SRAMs' pin edges and the PHY's top
edge, and the diodes of the earlier stages in blue.

The step took four tries to reach this form, each stopped or judged at
the stage or by sign-off's electrical and slack checks alone:

.. list-table::
   :header-rows: 1

   * - Try
     - What happened
     - Change
   * - global route with the flow's adjustments and no congestion
       allowed
     - still in its maze rounds after 13 minutes; the SRAMs' routing
       boxes, blocked to their edges, left the pins' gcells no Metal2
     - boxes 15 um inside the edges, three congestion rounds with
       congestion allowed
   * - that route, in ``make signoff``
     - routed clean in 265 s with no antenna; the strict count passed
       (40 markers standing, none over 220); but 29 slew and 4
       capacitance violators at the slow corner (``A_BIST_DIN[63]`` of
       the mailbox at 1.073 ns against 0.595 ns), since the rerouted nets
       grew (``net13596`` from 473 um to 1,145 um) round the crowd of
       new nets at the SRAMs' pins
     - every track for the incremental route (guides 283,291 um in
       place of 325,807 um); nets grown by over 50 um and a quarter
       routed again; repair on the extracted die
   * - repair with extraction in the step's session
     - the next detailed route stopped with DRT-1010 on non-orthogonal
       wires that the extraction left at the SRAMs' pins
     - extraction in a session of its own on a copy
   * - repair by sizing, or double spacing where a driver cannot grow
     - ``repair_antennas`` on the re-routed nets stopped with GRT-0232
     - a buffer at the driver in place of double spacing; the step's
       own diodes in place of ``repair_antennas``

With every track and the second route, the slow corner (sign-off's
electrical and slack checks alone, on a trial die without the repair)
had 21 pins left over their limits, by 3.3% at most, and setup slack
0.086 ns.

Release 1.4's run
-----------------

The run went in a clone of 7aac570 whose ``build/`` held release 1.3's
run (``runs/33_fill_rules.rst``): release 1.2's die and the ECO up to the
repaired die, built from an empty build at 1805a90, whose stage inputs
7aac570 leaves unchanged. ``make signoff SIGNOFF_FLAGS=--record`` found
those stages current by their input stamps, and ran the antenna step, fill,
the stream, the views, the ECO's sign-off with the strict antenna count
beside it, and the project's checks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - antenna step (four routes, one repair round with its measuring
       sessions)
     - 1,538 s
   * - fill cells, stream with fill
     - 27 s, 933 s
   * - sign-off command (``-j 6``, the kit's extra rules included)
     - drc 3,789 s, the longest check
   * - strict antenna count beside it (two threads)
     - 2,469 s for the deck

.. code-block:: text

   OPEN  electrical   19 of 28 items passed, 227 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_jtag_tdo/pad 1.025e+04 fF (at most 1e+04) [open: ...]
   OPEN  drc          3 of 9 items passed, 3789 s
           fail rule/AFil.g2: 2 of '5.6. AFil.g2: ...' at (1200.00, 400.00) in sshub, (1600.00, 400.00) in sshub [open: tool: ...]
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN sshub_eco (not signed off): 27 passed; open: drc, parasitics, electrical; not applicable: rebuilt, levels, faults, record
   check_antenna: PASS 31 rules, no marker over 220, 40 markers standing from 200 to 220 at 10 places

Every electrical item that fails is the capacitance of the ``jtag_tdo``
pad, 10.25 pF at the slow corner, the pending row's item; slew and fanout
pass at every mode and corner, the diodes counted as capacitance and not
as fanout. ``slack`` passes 63 of 63 (setup 0.102 ns, hold 0.075 ns;
release 1.3: 0.120 and 0.076), ``frozen`` 7 of 7, ``goals`` 8 of 8 (467
cells added, the diodes aside, 31 removed, 5 sized up, 0 moved, 3,005
nets rerouted against the bound of 5,000), and ``antenna`` (1 of 1),
``routing`` (6 of 6), ``lvs`` (28 of 28), ``equiv``, ``rtl``,
``gatesim`` (24 of 24), ``bench`` (17 of 17), ``crossings`` (22 of 22),
``power`` (94.225 mW, an estimate) and ``ir`` (VDD 0.442%, VSS 0.483%)
pass. ``drc`` fails on the same two density windows over the PHY's
footprint and nothing else, and ``parasitics`` on the same 21 lane nets.
``--record`` renewed the configuration's figures in ``runs/signoff.csv``
(cell area 1,210,361 um2, power 94.225 mW, setup and hold above).

``make signoff`` exited 0 after 7,775 s. The project's checks on the
same die: density without the PHY's
footprint (every window and the die within limits), fill (30 filler
rules, no marker), nets in place (45 nets), current density (45.2%),
four-state, bench figures (92.8% up, 95.2% down, 16 cycles), clocks (PCLK
spread 0.846 ns at the slow corner; release 1.3: 0.839 ns, the diodes on
the SRAMs' clock pins and the PHY's clock output adding their load), the
chain check (2,647, 2,647, 2,646 and 2,646 flops), the scan shift (2,903
bits a chain) and its bad cases, and the strict antenna count above.

What was not run or is left
---------------------------

- Electrical is judged as a whole check against its pending row, so the
  run's violators were read item by item: every electrical item that
  fails is the capacitance of ``u_pad_jtag_tdo/pad``, at every mode and
  corner. The first form of the step, with 29 new slew violators at the
  slow corner, also ended ``SIGNOFF OPEN`` for that reason.
- The strict count lets five gates stand at 200.28 to 200.65, none of them
  on a net of the SRAMs or the PHY; they were left as they are.
- The diodes protect the PHY's pins by its abstract only. The chip-level
  assembly must count antennas again with the PHY's own layout (the
  integration page).
- ``signoff run --release`` was not run on this die for lack of time; the
  release run of release 1.3 failed on the three pending checks alone.
- The antenna step's routes and repair depend on the router's thread count
  (12) and on the session: a trial of the same repair on a copy of the
  routed die found one antenna violation where the step found two.
- ``mutants`` passes, with the survivors in ``sshub_link_ltssm``,
  ``sshub_evcnt_counter``, ``sshub_rstsync`` and ``sshub_link_rx``, for
  which no better test was written.
