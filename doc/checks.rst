Project checks
==============

Sign-off is the ``signoff`` command, configured in ``signoff/``. Short
scripts of the project cover what it does not measure: the current density
of the supply grid, a four-state simulation of the die netlist, the
testbench figures against their targets, the clock arrivals at the
registers in each mode, the fill against the kit's filler rules, which a
release run of sign-off leaves out, the antenna ratios counted layer by
layer, and two checks that stand in where the command
cannot serve the design: the density windows with the PHY's empty
footprint taken out, and the nets that are joined in place without a wire. Each script prints its progress, ends with a
``PASS`` or ``FAIL`` line and exits with 1 on a failure. A check that
cannot read its input fails.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Input
   * - ``scripts/check_current_density.py``
     - current density of every supply wire and via
     - a sign-off run folder with its drop analysis
   * - ``scripts/sim_fourstate.sh``
     - no control output unknown after reset
     - a gate-level netlist of ``sshub``
   * - ``scripts/check_figures.py``
     - throughput and header latency
     - the logs of the ``workload`` and ``latency`` runs
   * - ``scripts/report_clocks.tcl``
     - insertion delay, skew and port spread of each clock, and the slew
       at the clock gates' clock pins
     - a database, the mode constraints, slow, typical and fast Liberty,
       and sign-off's extracted parasitics when ``CLOCKS_SPEF`` names
       their folder
   * - ``scripts/check_density.py``
     - the kit's density windows and die densities, with named boxes (the
       PHY's footprint) taken out
     - the GDS and the final stage's boxes file
   * - ``scripts/check_nets_in_place.tcl``
     - every net without a wire has all its terminals joined by touching
       shapes on one layer
     - the final database, or LEF files and a DEF
   * - ``scripts/check_fill.py``
     - the kit's filler rules on the fill of every layer
     - the GDS
   * - ``scripts/check_antenna.py``
     - cumulative antenna ratios, with a diffusion counted from the layer
       that joins it to the gate
     - the GDS

Current density
---------------

The grid must keep the current density of every wire and via at or below
70% of the technology LEF's DC limit (``DCCURRENTDENSITY``) at 1.25 times
the sustained workload's current. The drop analysis of sign-off runs at
the workload's current, so the script holds each item to 56% of the limit
at that current (:doc:`design_review`, DR-15). Limits are read from the LEF
in mA per um of width for a metal and in mA per cut for a via.

Run it on a sign-off run folder that contains ``ir/``::

   scripts/check_current_density.py build/signoff/sshub

The script reads each ``ir/NET.current.csv``. Each row is a resistor of the
solved grid: the layer and place of both nodes, and the current in
amperes. The widths and cut counts are not in the file, so the script reads
the supply wiring of the run's ``layout/final.odb`` through OpenROAD:
special wires, via arrays, and the pins of cells, macros and pads on each
supply net.

- A row with both nodes on one layer is a wire segment. Its width is that
  of the widest shape holding both nodes, measured across the segment. If
  the nodes lie in different shapes (a rail and a cell's pin finger), the
  narrower of the two is taken.
- A row between two layers is part of a via array. The solver joins a via
  to nodes beside it, so the row is given to the nearest array of that cut
  layer within 10 to 20 um. The currents of an array's rows are summed and
  divided by its number of cuts.
- Single-cut vias within one cut spacing of each other (the cut layer's
  ``SPACING`` in the LEF) are first joined and judged as one array with
  all their cuts, because the solver lumps such a grid into a few rows.
  The pad feeds are drawn that way, with single TopVia2 cuts 1.96 um
  apart. The script prints how many single vias it joined into how many
  arrays.

For each rail and layer the script prints the number of items, the worst
share of the DC limit and its place in um. Give ``--lef`` for another
technology LEF (default: the platform's ``sg13g2_tech.lef``) and
``--layout`` for another database or a DEF.

It fails when any item is over 56%, and also when:

- a file is missing, empty or has no rows, or its header differs;
- a row has the wrong number of fields or a value that is not a number;
- a layer has no DC limit in the LEF, or two layers of a row are not joined
  by one cut layer;
- a supply net with wiring has no current file, or a file names a net that
  is not a supply net of the layout;
- a via array of the layout carries no row, which is how a file cut at a
  line boundary shows.

Note that the limit of a cut layer is taken per cut. If the kit meant it
per um² of cut area, the limit of every cut here (0.036 to 0.81 um²) would
be lower, so this reading is the looser one. A segment whose node lies in
no shape is judged at the layer's minimum width, a via row with no array
nearby as a single cut, and both are counted in the output. Segments inside
the supply pins of cells, macros and pads are judged at the pin's width as
its LEF draws it.

The check covers the average (DC) current of the supply nets only. Signal
wires, peak and RMS limits, and the metal of a cell, macro or pad beyond its
pin shapes are not covered. Supply nets with no wiring of their own (the pad
ring's ``IOVDD`` and ``IOVSS``) are listed and not judged.

Four-state simulation
---------------------

The simulation shows that every control output of the die and of the PIPE
interface is known (neither ``x`` nor ``z``) once reset has ended. Run it
on a netlist of ``sshub``::

   scripts/sim_fourstate.sh build/flow/1_synth.v

The bench ``tests/fourstate/sshub_fourstate_tb.sv`` instantiates the
netlist with the kit's cell, UDP and pad models, the SRAM models of
``tb/models/`` and the PHY model. It is compiled with Icarus
(``iverilog -g2012``), and its build goes to ``build/checks/fourstate/``
(``FOURSTATE_BUILD`` names another folder). The sequence is:

#. ``refclk`` runs at 125 MHz and ``jtag_tck`` at 20 MHz with ``jtag_tms``
   high. The far end of every lane is in electrical idle with a receiver
   present, SPI is idle, ``port_oc_n`` is high and ``test_mode`` and
   ``scan_en`` are low.
#. ``rst_n`` and ``jtag_trst_n`` are held low for 50 refclk periods, and the
   outputs are sampled once at the end.
#. Both are released. The bench waits until ``phy_status`` has fallen on
   every lane and the core's functional reset register (net
   ``u_core.u_rstctl.func_q``) has risen.
#. For 2,000 cycles every output below is sampled between clock edges.

.. list-table::
   :header-rows: 1

   * - Sampled at
     - Signals
   * - die pins
     - ``irq_n``, ``suspend``, ``port_pwr_en[3:0]``, ``spi_miso``
   * - ``u_pad_jtag_tdo``
     - ``c2p_en``, the enable of ``jtag_tdo``
   * - ``u_phy`` pins, each lane
     - ``tx_elecidle``, ``tx_detectrx``, ``tx_lfps[1:0]``,
       ``powerdown[1:0]``

The first unknown sample of each signal is printed with its time. The run
fails if any sample was unknown, in reset or after it, or if the PHY does
not lock within 1,000 cycles or the core does not leave reset within 200
cycles after that.

With zero delays, Icarus can update a flip-flop's output before a register
behind more clock buffers or a clock gate has seen the same edge, so values
are lost behind a clock tree. To avoid this, the script compiles a copy of
the kit's cell models in the build folder in which every flip-flop and
latch output (``Q``, ``Q_N``) has a delay of 10 ps, the models'
resolution. Nothing else of the kit is changed and no copy is kept in the
repository. Bond pads (``bondpad_70x70``), which a placed netlist contains,
get an empty model.

The bench finds the PHY, the TDO pad and the core's reset by their instance
and net names, so a netlist that renames them fails to compile. It does not
cover a power-up without ``rst_n``, random start values, test mode, the
PIPE data buses, timing, or any behaviour after the first 2,000 cycles.

Testbench figures
-----------------

The ``workload`` and ``latency`` runs of the top-level testbench print the
figures below. Run the script on their logs::

   scripts/check_figures.py build/bench/run.workload.log build/bench/run.latency.log

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
   * - ``upstream_payload_pct``
     - at least 90
   * - ``downstream_payload_pct``
     - reported; must read as a percentage (0 to 100)
   * - ``header_latency_cycles``
     - an integer of at most 17

Each log must hold ``BENCH PASS`` and no ``BENCH FAIL``, because a figure
from a failed run does not count. Where a figure is printed more than once,
the lowest percentage and the highest latency are taken. The script fails
when a figure is missing, cannot be read or is out of bounds. It does not
check how the bench measured the figures.

Clock arrivals
--------------

The script reports, for each clock in each mode at the slow, typical and
fast corners, the insertion delay (minimum, mean and maximum arrival at
the register clock pins), the skew (maximum less minimum), and the spread
of the registers on port paths around their mean. In ``shift`` a spread
of more than 1.5 ns is marked ``over 1.5 ns``. Sign-off's clock check
judges that limit (:doc:`design_review`, DR-9), and this script only
reports it.

With propagated clocks and extracted parasitics (``CLOCKS_SPEF``), the
script also reads the slew at the clock pin of every clock gate
(``sg13g2_slgcp_1``) in each mode and corner. Sign-off's clocks check
holds register clock pins to 150 ps at the typical corner, and the clock
gates' pins are not among the pins it counts, so this script holds them
to the same 150 ps at the typical corner and fails when one is over; the
slow and fast figures are reported only. On the trial die of commit
73c72cd (sign-off's parasitics of that die) it failed, as it should: the
gate ``u_core.g_upbuf[2].u_upbuf_ctl.g_entry[3].g_beat[1].u_gate`` read
158.1 ps at the typical corner (196.1 ps slow, 130.9 ps fast).
After clock tree synthesis, run it on that stage's database::

   CLOCKS_DB=build/flow/STAGE.odb openroad -no_init -exit scripts/report_clocks.tcl

.. list-table::
   :header-rows: 1

   * - Variable
     - Use
     - Default
   * - ``CLOCKS_DB``
     - database to read
     - ``build/flow/6_place.odb``
   * - ``CLOCKS_MODES``
     - modes
     - ``func shift mbist``
   * - ``CLOCKS_SDC_DIR``
     - folder of ``sshub_MODE.sdc``
     - ``constraints``
   * - ``CLOCKS_IDEAL``
     - 1 keeps the clocks ideal, for a database without a tree
     - 0

Each mode and corner is measured in an OpenROAD session of its own, with
parasitics estimated from placement. An arrival is the latest arrival of
the rising edge at a register's clock pin, less the clock's edge time. The
PHY's ``refclk`` pin is the source of PCLK's tree, not a sink, and is left
out, while the SRAMs' clock pins count. A register is on a port path when a
timed path of the mode starts at a board input other than a clock and ends
at it, or starts at it and ends at a board output.

PCLK, SCK and TCK must be defined in every mode. Every one of them must
reach registers in ``func`` and ``mbist``, and TCK in ``shift``, where the
test clock muxes take every register from PCLK and SCK. The script fails on
a missing clock, an expected clock that reaches no register, a missing
constraint file or a session that fails.

Before clock tree synthesis the times are delays through nets that have no
tree yet, and are no estimate of insertion delay. After it they rest on
estimated parasitics, not on extracted ones.

Fill
----

The fill's own width and space (AFil, GFil, M1Fil to M5Fil, TM1Fil and
TM2Fil) are rules of the kit's extra DRC deck, which sign-off leaves out
of a ``--release`` run of a die this size. Run the check on the GDS::

   python3 scripts/check_fill.py build/eco/flow/sshub.gds --top sshub --threads 4 \
     --work build/eco/flow/fill_check

The script copies the fill layers (datatype 22) with TRANS and PWell:block
into a layout of their own and runs the kit's extra deck on the copy at
four threads, which takes about seven minutes on this die. It counts the
deck's 30 filler rules and no other, since the copy holds nothing else for
them to judge. It fails on a marker of any of them, on a rule that does
not report, on a GDS without fill, and when the deck itself fails. The
markers are in ``fill.lyrdb`` in the work folder.

The cases ``fill_good``, ``fill_neck``, ``fill_corner``, ``fill_diagonal``,
``fill_narrow`` and ``fill_empty`` are run by
``tests/cases/run_layout_cases.sh``, and ``tests/unit/fill/run.py`` cuts
pieces from gaps with steps and bridges as the stream does, and requires
the deck to fail them as cut and to pass them as the stream keeps them.

Antennas
--------

The technology LEF limits the cumulative ratio of metal area to gate area
to 200 (``ANTENNACUMAREARATIO``). Two existing checks miss some of these
ratios. OpenROAD's ``check_antennas``, which the routing stages and
sign-off run, takes a macro's gate and diffusion areas from the figures on
its LEF pins, so the wire inside an SRAM macro is never counted. The kit's
antenna deck counts the whole layout, but it gives a net
a protection diode as soon as any source or drain diffusion joins it on any
layer, and then holds it to the with-diode limit of 20000. A gate whose
long wire reaches a driver only through a higher metal is charged while the
lower metals are etched, and still passes that deck.

``scripts/check_antenna.py`` runs a copy of the kit's deck that counts the
strict way. No net has a diode as a whole. The deck joins the layers one at
a time (Metal1, Via1, Metal2 and so on), and a layer's metal adds to a
gate's ratio only while the net joined so far has no diffusion over
0.16 um². The copy is made at run time in the work folder by four edits of
the kit's deck. Each edit must match exactly one line, so a changed deck in
a new kit fails instead of giving a looser count. Run the check on the
GDS::

   python3 scripts/check_antenna.py build/eco/flow/sshub.gds --top sshub --threads 4 \
     --work build/eco/flow/antenna_check

The deck stores each gate's ratios as values of its marker in
``antenna.lyrdb`` in the work folder, and the check reads them from there.
It lists every marker with its rule, its place in um and its ratio. A
marker in a cell below the top is listed at each placement of that cell in
the GDS. The strict count is pessimistic, so a cumulative metal ratio
(Ant.b) from 200 up to 220 (``--stand``) is listed as standing and passes.
The check fails on:

- an Ant.b marker over 220;
- a marker of any other rule, because the via limit (Ant.d) is 20 with no
  margin, no net has a diode for Ant.e and Ant.f, and the markers of Ant.a,
  Ant.c, Ant.g, Ant.h and Ant.i carry no ratio;
- a rule of the deck that is missing from the report;
- an edit that does not match, a deck that exits with an error or logs
  one, and a report that is missing or cannot be read.

Give ``--report`` to judge a report of the strict deck without running it.
The script named in that report must be the strict copy of the kit's deck.
Without the GDS, a marker in a lower cell is placed by the report's first
reference of that cell only.

The cases ``antenna_good``, ``antenna_standing_good``,
``antenna_long_wire``, ``antenna_higher_diffusion``, ``antenna_over_stand``,
``antenna_via``, ``antenna_contacts``, ``antenna_deck_changed`` and
``antenna_rule_missing`` are run by ``tests/cases/run_layout_cases.sh`` and
take about 3 s each. The kit's own deck passes ``antenna_higher_diffusion``,
whose Metal2 wire meets its diffusion on Metal3.

Bad inputs
----------

``tests/cases/run_check_cases.sh`` runs every case below and passes when
each bad case makes its check fail with the finding given, and each good
case passes. ``FOURSTATE_NETLIST`` names the netlist for the four-state
case (default ``build/flow/1_synth.v``), and its finding must not appear on
the unmodified netlist.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Finding
   * - ``current_density_good``
     - a rail, a strap and a three-cut via per net, well inside the limits
     - passes
   * - ``current_density_over``
     - 0.3 mA in a 0.44 um Metal1 rail
     - ``VDD Metal1 68.2 %``
   * - ``current_density_via_over``
     - 0.7 mA through three Via1 cuts
     - ``VSS Via1 58.3 %``
   * - ``current_density_truncated``
     - a file cut inside a row
     - the row cannot be read
   * - ``current_density_truncated_rows``
     - a file cut at a line boundary, losing the via row
     - a via carries no row
   * - ``current_density_unknown_layer``
     - a row on ``Metal9``
     - no DC limit for the layer
   * - ``current_density_empty``
     - an empty file
     - empty file
   * - ``current_density_missing``
     - no file for ``VSS``
     - supply net with no current file
   * - ``fourstate_no_reset.sed``
     - the reset of the port power register behind ``port_pwr_en[2]`` tied
       high
     - ``port_pwr_en[3:2] is 0x``
   * - ``figures_good``
     - both logs pass, figures inside their bounds
     - passes
   * - ``figures_upstream_low``
     - upstream 89.9
     - out of bounds
   * - ``figures_latency_high``
     - latency 18
     - out of bounds
   * - ``figures_missing``
     - no latency line
     - missing
   * - ``figures_unparsable``
     - ``61,3`` as a value
     - cannot be read
   * - ``figures_failed_run``
     - ``BENCH FAIL`` in the workload log
     - the run did not pass
   * - ``clocks_no_tck``
     - constraints without TCK
     - clock not defined
   * - ``clocks_no_registers``
     - TCK created on ``spi_mosi``
     - clock reaches no register

Checked so far
--------------

.. list-table::
   :header-rows: 1

   * - Script
     - Run on
     - Result
   * - ``check_current_density.py``
     - the cases, the drop analysis of a small routed block outside this
       die, and the die's drop analysis recorded in
       ``runs/ir_first_drop.rst``
     - cases as expected; the block passed at a worst of 25.9% (Metal1
       inside a cell pin). The die passed at a worst of 51.7% against 56%
       (VDD, Metal1 at (1797.62, 615.40), beside the strap at x = 1800 um
       just east of the PHY's north-east corner). That analysis ran on a
       copy of the routed die of ``runs/18_first_signoff.rst`` patched with
       the PHY's new views and stubs, not on a die that the flow built and
       sign-off ran on.
   * - ``sim_fourstate.sh``
     - netlists synthesized from the RTL with ``flow/synth.tcl``, and one
       written from ``build/flow/6_place.odb`` (scan inserted, no tree)
     - pass on each; the bad case fails on ``port_pwr_en[2]`` on each
   * - ``check_figures.py``
     - the cases, and ``build/bench`` logs of the bench
     - cases as expected; the bench logs fail, because neither run passes
       yet
   * - ``report_clocks.tcl``
     - ``build/flow/6_place.odb`` before clock tree synthesis, ideal and
       propagated clocks
     - runs and reports; real insertion delays come after clock tree
       synthesis
