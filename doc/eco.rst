Over-current filter ECO
=======================

Release 1.3 is release 1.2's die with an over-current filter added late, as
a functional ECO. Release 1.2 set a port's over-current latch on the first
low of ``port_oc_n`` that passed the synchronizer, so a power switch that
pulls its fault output low while it limits the inrush current at plug-in,
or a glitch on the board trace, switched the port off. The filter holds the
latch off until the pin has stayed low for the time in OC_FILTER (the
control page, Over-current). Release 1.2 stays the frozen design: its RTL,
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
   * - ``eco/tb.patch``
     - the bench's change: the filter's checks, which the ``overcurrent``
       run makes after its own at the new timing
   * - ``eco/registers.txt``
     - the registers whose next state the change alters; the new registers
       are those that release 1.2's database lacks
   * - ``eco/patch.py``
     - the patch step on release 1.2's final database
   * - ``eco/repair.tcl``
     - the frozen ECO stage, ``flow/eco.tcl``, run with the cells that it
       adds named apart from those that release 1.2's own ECO stage made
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
them, with ``model/sshub_model.sv``, to ``build/eco/src`` and applies every
patch in ``eco/`` there without fuzz, so a patch that no longer fits the
frozen sources stops the build.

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
   * - ``eco-final``
     - fill, the final database and the chain report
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
   names. Buffers of the new netlist are passed through. Each copied input
   takes the net of its driver's buffer tree with the nearest pin.
#. Every cell that nothing reads once the changed registers take their new
   cones is swept, back to the registers, with the antenna diodes on its
   nets.
#. The new flops are scan twins, as the scan step makes them, on the nearest
   old scan flop's scan enable.
#. Every PCLK leaf near the register block already drives eight flops, the
   Liberty fanout limit, so the new flops take seven leaves of their own
   under one new branch buffer, a copy of its neighbours, on the nearest
   branch-level net that has room. The new branch is as deep as the others.
#. The new flops are stitched into the four chains in groups of neighbours,
   each group ahead of the PCLK flop of its chain nearest to it, so that
   the chains' lengths stay within one flop.
#. New cells are placed at the mean of the pins that they join and
   legalized with every start cell locked. The step stops if any start cell
   moves.
#. The nets whose pins changed are cleared and routed incrementally, with
   antenna rounds. The step stops on any routing violation or any net left
   without a wire, since the ECO stage after it would reject every round
   that routes over them.

New cells that would stand in an SRAM's rows within 60 um of its end are
placed on the nearer side of those rows instead. In the development run a
cone cell just past the east end of ``u_hdrstore`` joined a net from the
SRAM's south side, the incremental global route guided that net straight
over the SRAM, and the detailed router left ten shorts with the SRAM's
Metal4 supply pins after 20 iterations, in two runs, the second with the
global router's capacity below Metal5 over the SRAMs set to zero.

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
     - 609 cells from the patch (50 flops, 551 cone cells, 8 clock
       buffers), and for repair one hold buffer for each new flop and one
       drive or hold buffer for every ten new cells
   * - ``cells_removed``
     - 170
     - 155 cells that the sweep removes, and 10% for cells that repair
       takes out
   * - ``cells_moved``
     - 0
     - every start cell is locked while the new cells are legalized, and
       the frozen placement allows no moved start cell
   * - ``nets_rerouted``
     - 5,000
     - 868 nets whose pins the patch changes, the nets of the cells that
       the repair rounds add or size, and the neighbours that the detailed
       router moves in six routing passes, bounded at 5% of the die's
       nets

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
