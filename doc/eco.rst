Over-current filter ECO
=======================

Release 1.3 is release 1.2's die with an over-current filter added late, as
a functional ECO. Release 1.2 set a port's over-current latch on the first
low of ``port_oc_n`` that passed the synchronizer, so a power switch that
pulls its fault output low while it limits the inrush current at plug-in,
or a glitch on the board trace, switched the port off. The filter holds the
latch off until the pin has stayed low for the time in OC_FILTER (the
control page, Over-current). The same ECO mends the memory test engines,
whose A_BIST_EN fell in the same instant as the memory enables when
``rst_n`` cut a test, right after a memory operation. A_BIST_EN now falls at
the first PCLK edge that sees the reset, a cycle after the enables (the
test page, Start and handshake). The ECO also puts an antenna diode beside
every pin of the SRAMs and the PHY, whose own wire and gates the router
cannot see. Release 1.2 stays the frozen design: its RTL,
testbench, constraints and flow scripts are unchanged, and ``make`` still
rebuilds its database.

What the ECO holds
------------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eco/rtl.patch``
     - the register block's change: OC_FILTER, the shared prescaler, each
       port's time and fault, the latch, outputs and interrupt taken from
       the fault
   * - ``eco/mbist_reset.patch``
     - the memory test engines' change: ``bist_en`` is cleared by the
       reset at a clock edge, the memory enables still at once
   * - ``eco/tb.patch``
     - the bench's change: the filter's checks, which the ``overcurrent``
       run makes after its own at the new timing
   * - ``eco/control_tb.patch``
     - the control unit bench's change: OC_FILTER and the unmapped word
       ``001C`` in ``registers``, ``overcurrent`` at OC_FILTER 0, and the
       filter's window in the new tests ``oc_short_lows`` and
       ``oc_long_lows``
   * - ``eco/registers.txt``
     - the registers whose next state the change alters, and with the word
       ``reset`` those whose reset pin it changes too; the new registers
       are those that release 1.2's database lacks
   * - ``eco/rdata_delta.sv``, ``eco/delta_synth.tcl``, ``eco/delta.txt``
     - the read data's delta logic, its mapping with the frozen synthesis
       script's library and ABC script, and the start nets, new flops and
       pins that its ports take
   * - ``eco/patch.py``
     - the patch step on release 1.2's final database
   * - ``eco/repair.tcl``
     - the frozen ECO stage, ``flow/eco.tcl``, run with the cells that it
       adds named apart from those that release 1.2's own ECO stage made
   * - ``eco/antenna.py``
     - the antenna step: a diode beside each pin of the hardened blocks,
       legalized and routed on the repaired die
   * - ``eco/finish.tcl``
     - the frozen fill stage, ``flow/finish.tcl``, run on the antenna
       step's database
   * - ``eco/chains.py``
     - the chain report of a database, traced from the scan-in pads
   * - ``eco/report_cells.py``
     - the cells that the ECO added, removed, moved and resized, and where
       the new ones stand
   * - ``eco/design.py``, ``eco/netlist_json.tcl``
     - the design description of the patched sources, and the resynthesized
       netlist in JSON for the patch step
   * - ``eco/frozen_table.py``
     - writes ``signoff/sshub_eco.frozen.toml`` from the patch step's report
   * - ``signoff/sshub_eco.toml``
     - the ECO's sign-off configuration, with the same limits file as
       release 1.2 and the settings that both share

You never edit ``rtl/`` or ``tb/`` for the ECO. ``make eco-sources`` copies
them, with ``model/sshub_model.sv`` and the control unit benches of
``tests/unit/control``, to ``build/eco/src`` and applies every patch in
``eco/`` there without fuzz, so a patch that no longer fits the frozen
sources stops the build.

Stages
------

Each stage writes its database into ``build/eco/flow`` and reruns only when
the content of its inputs changes, as the main flow's stages do. The ECO's
stages start from release 1.2's final database, ``build/flow/12_final.odb``,
which ``make`` builds first.

.. list-table::
   :header-rows: 1

   * - Target
     - Step
     - Writes
   * - ``eco-synth``
     - the frozen synthesis script on the patched RTL, then the netlist in
       JSON
     - ``1_synth.v``, ``1_synth.json``
   * - ``eco-patch``
     - the patch step: cones copied, dead cells swept, new flops clocked
       and stitched, new cells legalized with every start cell locked,
       changed nets routed incrementally with antenna rounds
     - ``13_patch.odb``, ``13_place.odb``, ``11_route.odb``
   * - ``eco``
     - the frozen ECO stage, through ``eco/repair.tcl``, on the patched die: three
       func rounds and two shift rounds of extraction, repair of slew,
       capacitance, setup and hold, incremental routing and antenna repair
     - ``11_eco.odb``
   * - ``eco-antenna``
     - the antenna step: diodes at the pins of the SRAMs and the PHY,
       legalized with every other cell locked, their nets routed
       incrementally with antenna rounds, long nets routed again, slew and
       capacitance repaired on the extracted die
     - ``13_antenna_patch.odb``, ``13_antenna_place.odb``,
       ``13_antenna_route.odb``, ``11_antenna.odb``
   * - ``eco-final``
     - fill through ``eco/finish.tcl``, the final database and the chain
       report
     - ``12_final.odb``, ``reports/chains.txt``
   * - ``eco-gds``, ``eco-views``
     - stream with seal ring and fill, and the hand-off views
     - ``sshub.gds``, ``views/``

The patch step
--------------

No tool computes a functional patch, so the step copies logic from the
resynthesized netlist into release 1.2's database.

#. Registers are sorted into new and changed. A register of the new netlist
   that the database lacks is new; ``eco/registers.txt`` names the changed
   ones. Synthesis leaves two registers of ``g_upbuf[0].u_upbuf_ctl`` unnamed and numbers
   them afresh in each run, so each is matched to the unnamed register of
   the database whose input cone reaches the same registers.
#. The fan-in cone of each new and changed register's data input is copied
   gate for gate, back to registers, macros and pads, which keep their
   names. Buffers of the new netlist are passed through. A netlist cell
   whose every input is a net of the start die is not copied where a start
   cell of the same function (the same master but for its drive strength)
   already reads the same nets, through buffers, on the same pins: that
   cell's output serves, since it computes the same value.
#. The read data registers ``rdata[7:0]`` keep their start cones.
   Release 1.2 reads zero at OC_FILTER's word, so their next state is
   release 1.2's ORed with OC_FILTER's bits while the bus sequencer is in
   its register state at that word. ``eco/rdata_delta.sv`` holds that
   logic (46 cells once mapped), and ``eco/delta.txt`` binds its ports to
   the start die: each data pin's start net, the address and bus state
   registers, the mailbox acknowledge and the new OC_FILTER flops.
   ``equiv`` compares next states with every register free, so the delta
   also follows the resynthesized netlist where the one-hot bus state is
   not one-hot (the mailbox and drain states hold rdata ahead of the
   register state), and it reads the OC_FILTER bits that reset to 1 from
   flops that hold them inverted, as synthesis keeps them. The delta
   keeps the reads' start timing, about 2 ns of slack into most bits,
   which a copy of the resynthesized read multiplexer (some 500 cells
   spread round the register block) loses (``runs/32_eco_read_delta.rst``).
   ``equiv`` proves the delta against the resynthesized netlist.
#. A changed register whose line in ``eco/registers.txt`` ends in
   ``reset`` takes its reset pin from the new netlist too. The memory test
   engines' ``bist_en`` registers lose their asynchronous reset that way,
   and each gets a tie cell of its own.
#. A new register's reset is the reset net of a start register that reads
   the same reset bit in the new netlist, taken from its buffer tree at the
   nearest pin. A copy of the reset gate would drive the 50 new flops from
   one cell of the smallest size: in the first run that gate's 10.4 ns of
   slew took the new flops' recovery to -8.0 ns.
#. Every cell that nothing reads once the changed registers take their new
   cones is swept, back to the registers, with the antenna diodes on its
   nets.
#. New cells get a first place at the mean of the pins that they join, and
   are then spread: each goes to the nearest 20 um bin whose start cells
   and new cells stay within a density of 0.70 of its row area, without
   jumping across an SRAM or the PHY. In the first run, 20 um bins round
   the register block held 0.7 to 1.3 times their area in cells (each cell
   counted in the bin of its lower left corner), and the ECO stage's
   detailed route stuck there. On the release netlist the spreading moved
   the new cells 87.5 um on average at 0.62 (the global placer's target),
   53.5 um at 0.70, 42.5 um at 0.75 and 35.3 um at 0.80; 0.70 is the lowest
   that keeps the mean near 50 um.
#. The new flops are scan twins, as the scan step makes them, on the scan
   enable of the nearest old scan flop whose scan-enable net is below the
   fanout limit of 8.
#. Each copied input takes, from its driver's buffer tree, the net whose
   driver is nearest and which is below the fanout limit. Judged by the
   nearest pin of any kind, the new flops' resets had gone to the reset
   tree's root net, which spans the die, and recovery at registers far
   from the change fell to -0.44 ns.
#. Every PCLK leaf near the register block already drives eight flops, the
   Liberty fanout limit, so the new flops take seven leaves of their own
   under one new branch buffer, a copy of its neighbours, on the nearest
   branch-level net that has room. The new branch is as deep as the others.
#. The new flops are stitched into the four chains in groups of neighbours,
   each group ahead of the PCLK flop of its chain nearest to it, so that
   the chains' lengths stay within one flop.
#. New cells are legalized with every start cell locked. The step stops if
   any start cell moves.
#. The nets whose pins changed are cleared and routed incrementally, with
   antenna rounds. The incremental global route routes only nets made
   after it starts: a start net whose pins are reconnected inside it keeps
   its old guides (the development run's ``_057178_`` kept its 10 guides
   round its old pins with a new load 420 um away, and the detailed router
   left them for a path straight over ``u_hdrstore``, with 40 shorts).
   Each changed net's pins therefore move to a new net inside the
   incremental route, and the new net takes the old name once routing is
   over. The global router gets no capacity below Metal5 over the SRAMs.
   The step stops on any routing violation or any net left without a wire,
   since the ECO stage after it would reject every round that routes over
   them.
#. The step writes the start cells that it keeps and their masters,
   ``eco_start_cells.txt``, for the ECO stage.

New cells that would stand in an SRAM's rows within 60 um of its end are
placed on the nearer side of those rows instead. In the development run a
cone cell just past the east end of ``u_hdrstore`` joined a net from the
SRAM's south side, and the detailed router left ten shorts with the SRAM's
Metal4 supply pins after 20 iterations.

``--place-only`` stops the step after ``13_place.odb``, to judge a change
of the patch at placement.

The ECO stage
-------------

``eco/repair.tcl`` runs the frozen ECO stage, ``flow/eco.tcl``, with three
changes made to its text as it is read, each checked to apply at exactly
one place:

* the cells that it adds are named apart from release 1.2's
  (``eco_oc_drive_``, ``_oc_split``), which its own ECO stage already made;
* ahead of each round's legalization, every start cell is locked; a start
  cell that repair sized up keeps its new size only where it still fits on
  its own sites, and a start clock buffer always gets its start master
  back, since the ECO keeps release 1.2's placement and clock tree;
* each round's cleared nets move to new nets ahead of its incremental
  global route, for the reason above, and take their names back after
  routing.

Antenna diodes
--------------

The SRAMs' LEF gives each input pin its gate area, and the PHY's abstract
gives estimates of its gate and driver areas, but ``check_antennas`` and
``repair_antennas`` count only the die's own wire to the pin. The SRAM's
wire inside the macro, up to a ratio of 70 (the LEF's
``ANTENNAMAXAREACAR``), is left out, so a net can pass ``check_antennas``
and break the technology LEF's cumulative ratio of 200 in the GDS. The kit's ``antenna.drc`` does not see it either, because it
counts a driver's diffusion as a diode even where only a higher metal
joins it. ``scripts/check_antenna.py`` counts the ratios the strict way on
the final GDS (:doc:`checks`, Antennas).

``eco/antenna.py`` therefore puts an ``sg13g2_antennanp`` beside the pins
whose gates the router cannot see:

* each input pin of the seven SRAMs and the PHY, at the pin;
* each gate input that an output of an SRAM or the PHY drives, at that
  input.

A pin that a diode of its net already serves within 10 um gets no new one.
An input that a tie cell drives gets none either: the tie cell stands
beside the pin, and its output diffusion is the diode, joined on Metal1.
The diodes are placed at their pins and legalized with every other cell
locked, and the step stops if any other cell moves. Their nets are cleared
and routed incrementally on new nets, as in the patch step, with the same
antenna rounds and the same stop on any routing violation or net left
without a wire. The incremental global route counts only the nets that it
routes, so it gets every track, and it ends after three congestion rounds
with the rest left to the detailed router.

A rerouted net can come out longer than it started, because the new nets
crowd the gcells along the SRAMs' pins and the global router takes some
of them round that crowd. Each net that grew by more than 50 um and by
more than a quarter is routed again on its own. The step then extracts the
die, scales the capacitance by 1.15 (the kit's 12% for the slow corner and
a margin), and reads the slow corner's slew and capacitance violators in
``func``. A violator's driver is sized up where the larger cell fits on
its own sites, and any other violating net is routed again with a
double-spacing rule, for at most two rounds.

Goals
-----

The goals bound the ECO from the patch's own synthesis, before its first
sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 720
     - 609 cells from the patch's first cut (50 flops, 551 cone cells, 8
       clock buffers), and for repair one hold buffer for each new flop and
       one drive or hold buffer for every ten new cells; with the read
       data's delta logic the patch adds 443 (50 flops, 382 cone and delta
       cells, 3 tie cells, 8 clock buffers)
   * - ``cells_removed``
     - 170
     - 155 cells that the first cut's sweep removed (31 once the read data
       keeps its start cones), and 10% for cells that repair takes out
   * - ``cells_moved``
     - 0
     - every start cell is locked while the new cells are legalized, and
       the frozen placement allows no moved start cell
   * - ``nets_rerouted``
     - 5,000
     - 868 nets whose pins the patch changes, the nets of the cells that
       the repair rounds add or size, the 1,530 nets that the antenna
       step's diodes join, and the neighbours that the detailed router
       moves in seven routing passes, bounded at 5% of the die's nets

Sign-off configuration
----------------------

``signoff/sshub_eco.toml`` judges the ECO'd die with the same limits file
as release 1.2 and the settings that both releases share,
``signoff/sshub.common.toml``. Its design is ``build/eco/design.json``,
which ``eco/design.py`` writes from ``design.json`` with the patched RTL,
bench and model, and its synthesized netlist is the patched RTL's, so that
``equiv`` compares the ECO'd final netlist with it and ``rtl`` with the
patched RTL. ``signoff/sshub_eco.frozen.toml``, which
``eco/frozen_table.py`` writes from the patch step's report, holds the
``[frozen]`` table: release 1.2's final database is the start, and ports,
pins, pin order, outline, placement and the clock tree are kept. Its
exceptions are the cells that the sweep removes and the new flops and
clock buffers, which join the PCLK tree. Fill is removed ahead of the new
cells and placed again by the fill stage, which the frozen placement does
not count.

``make signoff`` builds release 1.2's die, runs the ECO's stages, the GDS
and the views, and then the ECO's sign-off and the project's own checks on
the ECO'd die. ``make signoff-1.2`` is release 1.2's own sign-off. CI
applies the patches and runs the ECO configuration's lock, design and bench
checks (``make signoff-eco-function``).
