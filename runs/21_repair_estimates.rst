Repair estimates: clock pessimism, wire capacitance, leaf buffers
==================================================================

The closure run (``runs/20_closure_run.rst``, commit a0af5dd) left setup at
-15.92 ns after its ECO round, about 10,100 hold buffers from the tree
stage, 508 slew and 173 capacitance violators at the slow corner, clock
slew of 327 ps behind a leaf buffer on the far side of an SRAM stack, and
a Metal1 rail at 66% of its DC limit. This record reads each back to its
cause on that run's databases (its ``8_cts``, ``11_route`` and ``11_eco``
stages, with the SPEF files that its ECO stage extracted), and gives the
changes to the flow and the trial runs that judged them.

No clock reconvergence pessimism in the flow's repair sessions
---------------------------------------------------------------

The flow's sessions load the slow and fast corners and estimated or
extracted parasitics; sign-off times one corner a session with its own
SPEF. The func constraints derate cells and nets by 5%, early and late,
clock paths included. One scan path of the tree stage's database, from
``u_core.u_evcnt.g_port[3].g_counter[3].u_counter.count[22]_reg`` to the
``SCD`` pin of ``count[21]_reg``, whose clocks part only at the last
buffer, was timed for hold at the fast corner in OpenROAD sessions that
differed in one thing at a time:

.. list-table:: Clock reconvergence pessimism credited on that path, fast corner
   :header-rows: 1

   * - Session
     - credit (ns)
     - hold slack (ns)
   * - fast corner only, no parasitics
     - -0.145
     - 0.404
   * - fast corner only, ``estimate_parasitics -placement``
     - 0.000
     - 0.242
   * - slow and fast corners, no parasitics
     - -0.145
     - 0.404
   * - slow and fast corners, ``estimate_parasitics -placement``
     - 0.000
     - 0.242
   * - slow and fast corners, ``estimate_parasitics -placement``, analysis
       type set to on-chip variation after the constraints
     - 0.000
     - 0.242

On the routed database with both corners' SPEF read by ``read_spef
-corner``, as the ECO stage reads them, the credit was 0.000 as well, and
the merge's ``hdr_q[28]`` hold path read -0.204 ns. Sign-off's own timing
credits the common path (-0.117 ns on the removal path at the top of its
fast-corner hold report). So every repair session of the flow counted the
5% early and late derate of the whole shared tree against every path:
about 0.15 to 0.3 ns at the fast corner and twice that at the slow one.

What that cost:

- The tree stage found 13,594 endpoints missing hold and inserted 10,146
  delay cells. Their loads were 9,542 scan inputs (``SCD``), 1,009 data
  inputs and 4,220 further delay cells.
- The earlier reading of this, scan chains stitched across clock leaves,
  does not hold: for 400 of those scan inputs, the capturing register's
  clock arrived at the fast corner a median 0.000 ns after the launching
  register's (10% below -0.055 ns, 90% below 0.006 ns).
- The delay cells filled the rows. After the ECO round the merge's area
  between ``u_dnbuf`` and ``u_upbuf2`` (x 960 to 1100 um, y 1380 to
  1700 um) was 89 to 103% full, and the ECO's own hold buffers for
  ``hdr_q[28]`` ended about 200 um south of the gates whose nets they
  split, where legalization found room (``hold32771`` to ``hold32773`` at y 1395 to 1429 um,
  the gates at y 1565 to 1610 um). Those nets went from 6 to 15 fF to
  223 to 295 fF, driven by ``a22oi_1``, ``nand3_1`` and the delay cells
  themselves, and the path to ``u_core.u_merge.g_entry[2].hdr_q[28]_reg``
  went from +0.245 ns before the round to -16.202 ns after it (slow
  corner, extracted). 12,157 hold buffers stood in the die then; 548 of
  them 100 to 300 um and 13 over 300 um from the mean place of the pins
  that they join.

Change: the repair sessions (tree, shift, global routing and ECO stages)
read their constraints through ``read_repair_sdc`` (``flow/setup.tcl``),
which sets the clock derate to 1.0 and keeps the data derate. The branches
after two clocks part lose their derate too, so the hold margin rises from
0.05 to 0.1 ns and the setup margin from 0 to 0.1 ns to stand for it. The
reports of placement, the views and sign-off read the constraints as they
are. The ECO stage now also reports how far legalization moved each new
cell.

Wire capacitance of the estimates
---------------------------------

The flow's estimates use the platform's wire resistance and capacitance,
whose file says they were fitted on small designs. On the closure run's
``11_route`` database, every 20th signal net (3,588 nets with a global
route) was read twice: its wire capacitance from the slow corner's SPEF,
and from ``estimate_parasitics -global_routing`` over the same database's
routing guides.

.. list-table:: Extracted (slow corner) over global-route wire capacitance
   :header-rows: 1

   * - Global-route estimate
     - nets
     - median ratio
     - ratio of sums
   * - under 5 fF
     - 1,712
     - 0.59
     - 0.62
   * - 5 to 20 fF
     - 1,393
     - 0.83
     - 0.89
   * - 20 to 50 fF
     - 341
     - 0.99
     - 1.19
   * - 50 to 100 fF
     - 85
     - 1.41
     - 1.58
   * - over 100 fF
     - 57
     - 1.42
     - 1.42

The nets that break slew, capacitance and setup are the long ones, and on
those the routed die carries 1.4 to 1.6 times the estimate; the three worst
capacitance violators read 0.42, 0.52 and 0.56 pF extracted against 0.25,
0.30 and 0.28 pF from the global routes and 0.08 to 0.13 pF with placement
parasitics.

To find whether the routes were longer than planned or each micron heavier,
the same nets' routed length on each layer was read from the database
(3,567 nets with a wire) and their extracted capacitance, brought back to
nominal (the slow corner's SPEF carries the flow's scale of 1.12), was
fitted to those lengths by least squares:

.. list-table:: Wire capacitance, fF/um
   :header-rows: 1

   * - Layer
     - platform (estimates)
     - fitted to the extraction
     - share of routed length, all nets
     - share, nets over 300 um
   * - Metal2
     - 0.169
     - 0.115
     - 18%
     - 6%
   * - Metal3
     - 0.183
     - 0.173
     - 30%
     - 16%
   * - Metal4
     - 0.166
     - 0.157
     - 22%
     - 27%
   * - Metal5
     - 0.086
     - 0.204
     - 30%
     - 51%

Per routed micron the extraction read 0.166 to 0.183 fF/um in every length
class, so the routes are not much heavier than planned on Metal2 to
Metal4; Metal5, where long nets run half their length, carries 2.4 times
the platform's figure. (Metal2's low fit takes in short pin-access pieces.)
A uniform scale of 1.4 on every layer was tried first and dropped before
its trial ended: it took the global-route estimate of setup to -7.39 ns
before repair, against -2.67 ns without it, by overstating the short nets
that most paths are made of.

Change: ``set_layer_rules`` sets Metal5's capacitance to 0.20 fF/um
(``layer_capacitance`` in ``flow/settings.tcl``), its resistance and every
other layer as the platform has them.

Leaf buffers of the trees
-------------------------

The tree builder made every one of the 2,622 tree and split buffers a
``buf_16``, leaves too, where a leaf drives about 35 fF (eight register
clock pins and 13 fF of wire for ``clkbuf_leaf_824_u_core.clk_regs``).
Sixteen ``buf_16`` stood within 120 by 130 um round the PHY's north-east
corner, where the project's current density check found VDD Metal1 at
66.3% of its DC limit, and the worst 300 Metal1 segments of the IR run's
current file all lie at x 1746 to 1858 um, y 578 to 700 um.

Change: after the trees are built and split, each leaf buffer (one that
drives no other buffer) takes the smallest of ``buf_4`` and ``buf_8`` whose
bound its load at the slow corner meets (60 and 120 fF; at the typical
corner these give about 75 ps of slew), else stays ``buf_16``. Sizing every
tree buffer so, not only the leaves, made the trees 0.45 ns slower (the
balancing target rose from 3.48 to 3.92 ns in a trial) and was dropped.

Tree buffers on the far side of a macro
---------------------------------------

The tree builder puts a buffer at its loads' centre; where that falls on an
SRAM, the legalizer takes it to the nearer row. ``clkbuf_8_225_0`` ended
south of the ``u_upbuf3`` and ``u_mailbox`` stack while its registers
stood north of it. Change: every tree buffer whose loads all lie on one
side of a macro that stands between them and the buffer is moved to the
centre of its loads, or two rows clear of the macro's edge if that centre
lies on it, before legalization. The trials moved 43 buffers.

Trials
------

Each trial ran the flow's scripts from a private copy of the closure run's
build, with 4 threads (the flow pins 2), so its figures are close to but not
the same as a clean run's. Figures with placement or global-route parasitics
are estimates; the repair sessions' figures count no clock derate.

.. list-table:: Tree stage, from the closure run's ``7_chains``
   :header-rows: 1

   * - Trial
     - endpoints missing hold after the tree
     - hold buffers
     - leaf balancing buffers
   * - closure run (a0af5dd): sign-off derates, hold margin 0.05 ns
     - 13,594
     - 10,146
     - 4,362
   * - t1: clock derate 1.0, hold margin 0.05 ns
     - 435
     - 403
     - 4,375
   * - t2: as t1, margins 0.1 ns, leaf buffers sized (2,081 ``buf_4``,
       28 ``buf_8``), 43 buffers moved off the far side of a macro
     - 773
     - 722
     - 3,790

The shift stage of t2 added 79 hold buffers in shift (2,323 endpoints,
most behind one scan-enable net). t2's global routing, with the platform's
Metal5 capacitance, ended with no overflow at -0.472 ns of setup after its
two repair rounds (closure run: -0.711 ns), 0.608 ns of hold to repair
after routing, and slews still over the limit at the output pads and on a
few broadcast nets of the links' ``hold_hdr`` registers.

The clean run that carries all of these changes, with Metal5 at its fitted
capacitance, is recorded in the next run's record.

First clean run with these changes, stopped at the ECO
------------------------------------------------------

``make signoff`` started in a clean clone at commit 47020b2. Synthesis to
detailed routing ran through (synth 92 s, place 282 s, cts 134 s, shift
191 s, groute 841 s, route 2,107 s). Its figures:

- Tree stage: 722 hold buffers and 3,790 balancing buffers, as in t2.
- Global routing: -6.18 ns before repair with Metal5 at its fitted
  capacitance, -1.52 ns before the second round, -1.08 ns (-30.9 ns in
  all) after it, with no overflow.
- Detailed routing: no violations, no antenna left after the diode rounds,
  62% utilization by the cells (the closure run's routed die: 69% after
  its ECO round).
- Extracted, before the ECO (func, clocks not derated): setup -0.848 ns,
  58 endpoints, -27.85 ns in all (closure run: -3.303 ns, 623 endpoints);
  52 slew, 68 capacitance violators at the slow corner (510 and 187).

Two faults stopped it:

- Hold read -0.985 ns at the slow corner on ``u_upbuf2``'s word registers:
  the move of tree buffers had also taken four of the buffers beside the
  clock gates, those of ``u_upbuf2``'s gates, 266 to 415 um away from
  their gates, so that a gate's own output drove 0.32 pF (1.45 ns, 2.0 ns
  of slew). The move now takes only the tree builder's and the splitting's
  buffers.
- The ECO stage stopped in ``repair_design`` with RSZ-3006 (it would buffer
  a net whose loads include a cell kept from repair, and stops rather than
  skip the net). The nets into the kept cells are now kept from design
  repair too; on this run's routed die the repair then went through
  (10 buffers on 41 nets).

make was started again in the same clone at commit 0d82717, which changes
only ``flow/cts.tcl`` and ``flow/eco.tcl``, so it reran from the tree
stage.
