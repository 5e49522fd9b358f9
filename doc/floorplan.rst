Floorplan
=========

The die is square. Its north, east and west sides carry 48 library pads,
and the PHY takes the middle of the south side, its own pads along its
south edge and its PIPE pins on its north edge. The fuse keep-out fills the
core's south-west corner. The five links, the router and the merge live in
the link band above the PHY, and the seven SRAMs stand in two columns above
the band, staggered so that no height holds two of them, except the north
row. The flow in ``flow/`` builds all of this from the netlist and
``flow/settings.tcl``, and ``scripts/check_floorplan.tcl`` holds each placed
database to it.

Coordinates below are in micrometres. Core coordinates have their origin at
the core's south-west corner. Figures that depend on the RTL come from the
run recorded in ``runs/10_sram_order.rst`` (after the change), called the
reference run below.

Die and core
------------

The outline is fixed at RTL freeze: a core of 1,905.12 um square and a die
of 2,630.88 um square. The floorplan step still derives the side from the
netlist and prints it beside the fixed one, so that you can see when a
change of the netlist would need a larger core.

Utilization counts the standard cells of the netlist that enters placement
(after scan replacement, with the synthesis buffers removed), the SRAMs,
and the parts of the PHY and keep-out inside the core, over the core area.
The target is at most 52 %. Cells that placement, the clock tree and repair
add are reported beside it, not counted. The derivation takes the square
root of the counted area over 0.52 as the side, with two floors: two SRAMs
abreast with their edge channels (2 x (784.48 + 140)) and the SRAM stack
above the link band (see below). The side is rounded up to a multiple of
30.24 um, the least common multiple of the site width (0.48 um) and the row
height (3.78 um), so that the core is exactly square on both grids.

The core sits 362.88 um inside the die edge on every side. That is the seal
ring offset (70), the bond pads (70), the pads (180) and 30 um for the core
ring, rounded up to 12 x 30.24 um so that rows and Metal1 to Metal5 tracks
share the die origin.

.. list-table:: Core size of the frozen netlist (floorplan log of the flow)
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after scan replacement
     - 1,039,234 um2
   * - SRAMs, five 256x64 and two 64x64
     - 566,881 um2
   * - keep-out, 300 x 300
     - 90,000 um2
   * - PHY inside the core, 900 x 206.1
     - 185,472 um2
   * - side at 52 %
     - 1,902.2
   * - side for two SRAMs abreast
     - 1,849.0
   * - side for the SRAM stack
     - 1,465.6
   * - derived side, on the 30.24 um grid
     - 1,905.12
   * - core side, fixed
     - 1,905.12
   * - die side
     - 2,630.88
   * - utilization by the netlist
     - 51.84 %
   * - utilization after placement
     - 54.1 %

The plan's first estimate was a core of about 1.7 mm and a die of about
2.4 mm for 31,000 cells. The frozen RTL synthesizes to 49,404 cells
(886,302 um2) without the synthesis buffers, as the scan step's log gives
them, and the core grew with it until the RTL was frozen.

Pad ring
--------

Each side has 16 pads between two corner cells, spaced evenly with I/O
fillers in every gap, so that no two pads abut. On the west side the core
supply pads start exactly at the keep-out's north edge, and the pads below
them are spaced evenly beside the keep-out. Bond pads sit 70 um outside the
pads, inside the seal ring offset. The outputs bounded at 8 ns use 30 mA pads, ``spi_miso`` a 16 mA pad and ``jtag_tdo`` a 16 mA tristate pad.

.. list-table:: Pad order (west to east on the north side, south to north
   on the east and west sides)
   :header-rows: 1

   * - Side
     - Pads
   * - north
     - IOVDD, IOVSS, VDD, VSS, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``,
       ``spi_miso``, ``irq_n``, ``rst_n``, ``up_vbus``, ``local_pwr``, VDD,
       VSS, IOVDD, IOVSS
   * - east
     - VDD, VSS, VDD, VSS, IOVDD, IOVSS, ``jtag_tck``, ``jtag_tms``,
       ``jtag_tdi``, ``jtag_tdo``, ``jtag_trst_n``, ``test_mode``,
       ``scan_en``, ``suspend``, IOVDD, IOVSS
   * - west
     - IOVDD, IOVSS (beside the keep-out), VDD, VSS, VDD, VSS,
       ``port_pwr_en[3]`` to ``port_pwr_en[0]``, ``port_oc_n[3]`` to
       ``port_oc_n[0]``, IOVDD, IOVSS
   * - south
     - I/O fillers on both sides of the PHY

The east side's core supply pads sit at its south end and the west side's
just north of the keep-out, both beside the link band, which is the part of
the core farthest from the north pads.

PHY and keep-out
----------------

The PHY is placed R0, centred on the die to a 12 um step so that its Metal2
pins stay on the tracks and the fillers beside it stay whole. Its south
edge sits at the seal ring offset, 70 um from the die edge, and its north
edge reaches 206.1 um into the core. Each of its pad pins carries, on its
Metal5 shape, the pin of the die port that it serves (``refclk`` and
``lane_*``), and those nets are special, so that no router touches them.
Every other signal port stands on the Metal5 shape of its library pad's
``pad`` pin, which the pad draws on Metal2 to TopMetal2, so that no port
lies above the signal layers. The bond pads stay as the pads draw them. Rows under the PHY are cut.

The keep-out is the square from (0, 0) to (300, 300) in core coordinates.
It holds a hard placement blockage and an obstruction on every routing
layer from Metal1 to TopMetal2, its rows are cut back to its east edge, and
the power grid leaves it empty.

Link band
---------

The link band runs from the PHY's top to 400 um above it (core y 206 to
606), from the keep-out's east edge to the core's east edge, with the
strips beside the PHY. At the reference run's core it covers 0.81 mm2,
against the 0.39 to 0.47 mm2 that the five links need at 52 %. Placement
is not fenced. The links settle along the PHY's PIPE pins, which the PHY
orders lanes 1, 2, 0, 3, 4 from west to east, and the router and merge
above lane 0. Note that the placer leaves most of the strip east of the
PHY empty at the present target density.

SRAM places
-----------

Every SRAM but the mailbox is R0, with its pins on its south edge, and
stands 140 um (``edge_channel``) from the west or east edge of the core. An
SRAM blocks Metal2 to Metal4 over its whole area, so a wire can pass it
upright only beside it. The SRAM's own obstructions leave gaps on Metal2
and Metal4 that global routing counts as room to cross but detailed routing
cannot use, so the placement step covers each SRAM with obstructions on
Metal2 to Metal4, all but a 1 um strip along its pin edge. Rows stop one row
height above and below each SRAM and six sites beside it, since a cell's
NWell may stand no nearer than 1.8 um to the SRAM's own (NW.b1). Since wires pass an SRAM upright only beside it, the channel at the core's
side gives the nets between the links and the upstream buffers a way past, as the global
routing runs in the run records showed. The stack rises from the band's
north edge in the order of the data flow. The header store and the
downstream payload buffer come first, one above the other on the west side,
next to the router. The upstream buffers of ports 3 (east) and 2 (west)
follow in mid-core at different heights. The mailbox is set onto the east
one, flipped (MX), with its pins facing north toward the hub endpoint and
SPI: between two SRAMs that have no pins on the sides that face each other,
a channel only filled with logic whose nets all had to leave it westward,
and global routing overflowed there (see the run records). The north row
holds the upstream buffers of ports 1 and 4. No two SRAMs of different
columns share a height. The height between the band's top and the north
row, less the stacked SRAMs, is shared equally among four gaps, one above
each stacked SRAM or pair:

   gap = (side - north row height - band top - stacked heights) / 4

which is 173.8 um at the core of 1905.12 um. Each place is then rounded
down to the site and row grid, and the mailbox stands on the first row
above the buffer's top edge. The core must hold the two north SRAMs abreast
with both side channels, 2 x (784.48 + 140) um.

.. list-table:: SRAM places at the core of 1905.12 um
   :header-rows: 1

   * - Instance
     - Macro
     - Column
     - Origin (core)
   * - ``u_hdrstore``
     - 64x64
     - west
     - (139.68, 604.80)
   * - ``u_dnbuf``
     - 256x64
     - west
     - (139.68, 842.94)
   * - ``u_upbuf3``
     - 256x64
     - east
     - (980.64, 1134.00)
   * - ``u_mailbox``
     - 64x64, MX
     - east, on ``u_upbuf3``
     - (980.64, 1254.96)
   * - ``u_upbuf2``
     - 256x64
     - west
     - (139.68, 1493.10)
   * - ``u_upbuf1``
     - 256x64
     - west, north row
     - (139.68, 1784.16)
   * - ``u_upbuf4``
     - 256x64
     - east, north row
     - (980.64, 1784.16)

The origin is the lower-left corner of the SRAM's box.

The SRAM step finds each SRAM by its instance name, reads its size from the
database, and fails when any of these rules breaks:

- an SRAM is R0 or MX, never rotated, since its supply pins run upright on
  Metal4;
- it lies inside the core on the site and row grid, and overlaps no other
  SRAM, the PHY or the keep-out;
- the 80 um in front of its pin edge, across its width, is free of SRAMs,
  the PHY and the keep-out;
- at every height from the PHY's top to the north row, SRAMs, PHY and
  keep-out together block at most half the core's width.

The MBIST groups follow the columns: G2 is the header store and downstream
payload buffer on the lower west side, G0 the west upstream buffers above
them, and G1 the east upstream buffers with the mailbox.

Power grid
----------

The core grid is fed only by the six VDD and six VSS pads, through a ring
around the core. Metal1 rails under the rows join TopMetal1 straps through
via stacks, and TopMetal1 straps join TopMetal2 straps. Over the link band,
which is farthest from every pad, a second set of TopMetal2 straps sits
between the regular ones. Each SRAM gets Metal5 stripes across its Metal4
pins (``VDD!`` and ``VDDARRAY!`` on VDD, ``VSS!`` on VSS), joined to the
TopMetal1 straps above. The keep-out holds no grid. In the PHY's part
inside the core, the PHY's own TopMetal1 supply pins lie under the
TopMetal1 straps, each joined to its strap by a stub (:doc:`power`).

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch of each net
   * - Metal1
     - rails under the rows
     - 0.44
     - 7.56
   * - TopMetal1
     - straps north to south over the core and SRAMs
     - 4.0
     - 50
   * - TopMetal2
     - straps east to west
     - 4.0
     - 50, and 25 over the link band
   * - Metal5
     - stripes over each SRAM
     - 2.0
     - 20
   * - TopMetal1, TopMetal2
     - core ring, VDD outside, 4 um from the core, lines 5 um apart
     - 10.0
     - one line each

The ring's south side stops at the PHY on both sides. Each supply pad has
one feed from the ring, drawn by the power grid step rather than by
pdngen, whose own pad connection joins every pad's ring rails and skips
the VDD pads (``runs/02_pad_feeds.rst``). A VDD feed runs on TopMetal2
straight into the pad's TopMetal2 pin. A VSS feed reaches the pad's
TopMetal1 rail 2 to 20 um inside the pad, on TopMetal2 with vias on the east
and west sides and on TopMetal1 on the north side. Feeds keep 5 um clear of
the other net.
``check_power_grid`` must be clean on VDD and VSS, and every supply pin of
every instance must be on a net.

The drop and current density of this grid are judged at sign-off and by the
project's current density script. Their first figures are a static drop of
0.54 % on VDD and 0.59 % on VSS against 1.2 %, and a worst current density
of 51.7 % of the DC limit against 56 % (``runs/ir_first_drop.rst``). They
come from a copy of the routed die of ``runs/18_first_signoff.rst``
patched with the PHY's new views and stubs, not from a sign-off run of a
die that the flow built. The feeds' overlap with the pads' own metal has
not been through DRC.

Clock roots
-----------

PCLK leaves the PHY at its ``pclk`` pin, in the middle of its north edge.
The PCLK clock mux, ``u_core.u_pclk_mux``, is fixed in the first row above
that pin, so that the PCLK tree starts at the middle of the link band. TCK
enters at the ``jtag_tck`` pad on the east side and feeds the TAP and both
clock muxes. SCK enters at the ``spi_sck`` pad on the north side, and the
SCK mux is left to the placer, next to the SPI logic.

PCLK tree
---------

The tree stage builds PCLK in one of two ways, chosen by the make variable
``PCLK_TREE``. The default, ``levels``, is the tree planned below, built
by the flow's own script (``flow/pclk_tree.tcl``), so that every register
and SRAM clock pin sits the same number of stages below the root and no
leaf reaches round an SRAM; it is the tree of release 1.2. ``stock`` is
the tree of release 1.1: the
tool's tree builder, every net split to eight loads, and ``buf_2`` steps
ahead of the early leaves (``runs/19_clock_trees.rst``). The tool's
builder still builds the small SCK and TCK trees in both.

The tree starts at the PHY's ``pclk`` pin, in the middle of the south edge
of the core, and runs through the test clock mux and a ``buf_16`` beside it
to one buffer at the middle of the registers, about 850 um to the north.
Below that buffer every register is seven stages down. Each level groups
the nodes of the level below by place into groups of at most eight, the
kit's fanout limit, and puts a buffer at each group's centre: at the mean
of its registers for a leaf, and at the middle of its loads' bounding box
above the leaves, so that the longest wire of a net is as short as it can
be. A group of levels 2 to 5 is also split while its loads span more than
300, 400, 500 and 700 um (``pclk_group_span``), so that every net of a
level reaches about as far as the others, and no clock gate or buffer
hangs at the end of a long wire with a slow edge.

.. list-table:: Levels of the PCLK tree on release 1.1's netlist (tree stage)
   :header-rows: 1

   * - Level
     - Loads of each buffer
     - Buffers
   * - 7, the top
     - level-6 buffers
     - 1
   * - 6
     - level-5 buffers
     - 2
   * - 5
     - level-4 buffers and the gates of 65 to 512 registers
     - 10
   * - 4
     - level-3 buffers and the gates of 9 to 64 registers
     - 26
   * - 3
     - level-2 buffers and the gates of up to 8 registers
     - 28
   * - 2
     - leaves
     - 100
   * - 1, the leaves
     - up to eight register or SRAM clock pins
     - 754

The SRAMs stand in two columns, west from x = 502 to 1,287 um and east
from 1,343 to 2,128 um, each 65 or 119 um tall, with logic in the bands
between them, in the 140 um channels beside the core's sides and in the
56 um channel between the columns. The fuse keep-out fills the core's
south-west corner. Grouping cuts a set of nodes at an SRAM first wherever
the set has nodes both above and below it within its width, so no leaf
holds loads on both sides of an SRAM. The nets above the leaves span the
core and cross the SRAMs over Metal5 or round their ends, and so does the
net below a clock gate whose registers lie on both sides of one.

Each of the 145 clock gates (``sg13g2_slgcp_1``) stands near its registers
with a buffer beside it, and together they take two stages. A gate's
registers are grouped into leaves below that buffer like the free ones, so
a gated branch joins the tree at the level where its depth matches: the
21 gates of up to eight registers as loads of level 3, the 115 of up to 64
as loads of level 4, and the nine of 104 or 108 as loads of level 5. Its
registers are then seven stages below the top like every other. A gate's
own delay (0.15 to 0.28 ns at the slow corner) is not a buffer's, and the
sizing below does not balance it.

The SRAM clock pins (``A_CLK`` and ``A_BIST_CLK``) are loads of leaves
like register clock pins. Each SRAM's Liberty gives its setup, hold and
clock-to-output at the pin, so the tree balances the arrival at the pin and
nothing inside the SRAM.

The buffers are sized from the top down, so that each level is measured
with the edges that the level above gives it. A buffer may take any size
whose bound holds its load (``pclk_buffer_sizes``: ``buf_4`` up to 60 fF,
``buf_8`` up to 120 fF, ``buf_16`` above; ``buf_2`` up to 30 fF at the
leaves only), and takes the one whose delay to its latest load comes
nearest to its level's target, the 90th percentile of the level's best
delays (the 95th at the leaves), read at the slow corner with placement
parasitics. No delay cell is inserted anywhere in the tree. After the
trees, each scan chain takes its flops leaf by leaf (``flow/scan_order.tcl``),
so that neighbours in a chain share a leaf wherever a run between two
lockup latches allows.

In ``shift``, ``test_mode`` selects TCK at both clock muxes, so TCK drives
the whole PCLK and SCK trees, and the TAP's own 82 flops hang on a branch
of their own (``tck_tap``). The shift stage delays that branch and the SCK
mux's TCK input to the PCLK tree's arrival (TCK port skew within 1.5 ns).
The SCK tree serves the 113 flops and one lockup latch of the SPI block
by the north side.

Without the span limits (trial T6), the top net reached its loads over up
to 1,000 um, 15 clock gates' clock pins read over 150 ps at the typical
corner by estimate, and a routed trial's gates reached 167.6 ps
(``runs/28_pclk_tree_levels.rst``). With them (T7), the tree of release
1.2, the tree stage's estimate is 0.457 ns of spread, 2.07 ns of mean
insertion and at most 129 ps at any gate's clock pin; on sign-off's
parasitics the routed die reads 0.837 ns of spread, 2.29 ns of mean
insertion and 102.6 ps at the worst gate, and the buffers that drive
clock nets draw 16.6 mW at the workload against release 1.1's 33.7 mW
(``runs/29_release_1_2.rst``). What remains of the spread is in the gated
branches: the nets of the two ``g_upbuf[2]`` region gates cross the
mailbox SRAM (``scripts/report_clock_straddle.tcl``, review finding CT-3)
and carry the latest registers; the nets beside 23 gates reach over
300 um, since the span limits hold the free levels only; and the gates'
own delays (0.15 to 0.28 ns at the slow corner) are not balanced. The top
levels' long nets leave 480 ps of slew at the input of level 5 at the slow
corner (``scripts/report_tree.tcl`` with sign-off's parasitics, CT-5). A
trial that held the gated levels to the free levels' reach (T8) was worse
at the tree stage and is not kept.

The trees of a build are read with these scripts, each on the named
database (the slow SPEF is sign-off's, under ``build/signoff/sshub``)::

   CLOCKS_DB=build/flow/12_final.odb CLOCKS_SPEF=build/signoff/sshub/parasitics \
     openroad -no_init -exit scripts/report_clocks.tcl
   TREE_DB=build/flow/12_final.odb \
     TREE_SPEF=build/signoff/sshub/parasitics/slow_1p08V_125C.spef \
     openroad -no_init -exit scripts/report_tree.tcl
   openroad -python -no_init scripts/report_clock_wire.py build/flow/12_final.odb
   STRADDLE_DB=build/flow/12_final.odb \
     openroad -no_init -exit scripts/report_clock_straddle.tcl

``report_clocks.tcl`` gives the arrivals by clock, mode and corner and the
clock gates' slew; ``report_tree.tcl`` the PCLK arrivals of free, gated
and SRAM pins, the cells that drive clock nets and each level's worst
input slew (without ``TREE_SPEF``, on placement parasitics, as at the tree
stage); ``report_clock_wire.py`` the routed wire of each tree, failing on a
net without a wire; ``report_clock_straddle.tcl`` the nets at level 2 or
below whose loads lie on both sides of an SRAM.

Non-default rules on the trunk, the root net and the nets of levels 6 and
7 (four nets), are planned but not built. Global routing dropped them one
net at a time from the tool's whole tree, each time after a full round of
overflow iterations, because every clock net carried them. The plan gives
them to those four nets only and has global routing fail if one of them
loses its rule.

Scan
----

Scan replacement runs before the floorplan, so that the core is sized on
the scan flops' area, and long before the power grid, after which the tool
crashes. Every flop except the TAP's (``u_core.u_tap.*``, 82 flops in the
reference run) becomes its scan twin, with its scan enable on ``scan_en``.
The reference run has 11,070 scan flops.

.. list-table::
   :header-rows: 1

   * - Flop
     - Scan flop
   * - sg13g2_dfrbp_1
     - sg13g2_sdfrbp_1
   * - sg13g2_dfrbp_2
     - sg13g2_sdfrbp_2
   * - sg13g2_dfrbpq_1
     - sg13g2_sdfrbpq_1
   * - sg13g2_dfrbpq_2
     - sg13g2_sdfrbpq_2

Until the chains are stitched, each scan input loops back from its own
flop's output, so that it is a timed endpoint and carries about the load of
a chain. The chains will be stitched after global placement, by location:
four chains of equal length, chain *i* from ``port_oc_n[i]`` in to
``port_pwr_en[i]`` out, both on the west side. Flops are taken in a
serpentine over the core, and a lockup latch (sg13g2_dllrq_1, reset tied
high) joins two flops behind different clock muxes (PCLK and SCK, one
latch on this die). Flops behind different clock gates of one mux share
the tree's root, and hold repair in shift covers the skew between them.
No chain ends on a synchronizer's first stage.

Running the flow
----------------

You run ``make place`` from the repository's root. Each step is one Tcl
file and saves its database under ``build/flow``. A step reruns only when
the content of its inputs changes: its script, the stage before it, its
views, the sections of ``flow/settings.tcl`` that it reads, and the make
variables that it uses. An RTL change that leaves the netlist as it was,
for example, reruns synthesis alone. The thread count is fixed at two,
because results depend on it.

.. list-table:: Targets and times, reference run, 2 threads
   :header-rows: 1

   * - Target
     - Step
     - Time
   * - ``synth``
     - Yosys, flat, ``EVENT_COUNTERS`` from make (default 8)
     - 92 s
   * - ``scan``
     - netlist import, synthesis buffers removed, scan replacement
     - 7 s
   * - ``floorplan``
     - die, core, tracks, pad ring, PHY, keep-out
     - 3 s
   * - ``macros``
     - SRAM places and their rules
     - 4 s
   * - ``pdn``
     - power grid and pad feeds
     - 6 s
   * - ``place``
     - timing-driven global placement, tie cells, repair, legalization
     - 266 to 610 s, 1.0 GB at most
   * - ``reports``
     - slack per mode, placement picture, density map
     - about 3 min
   * - ``check-floorplan``
     - the floorplan check on the placed database, the chain check on the
       stitched one
     - 10 s
   * - ``ci-flow``
     - ``place``, ``chains`` (2 s), the placement gate (72 s), the
       floorplan and chain checks
     - about 8 to 14 min from synthesis
   * - ``test-floorplan-check``
     - the floorplan and chain checks on each bad case in ``tests/cases``
     - under 1 min
   * - ``test-gate``
     - the placement gate on each bad constraint file in ``tests/cases``
     - about 2.5 min

The place step's time depends on the machine's load: it took 266 s and
610 s in two runs of almost the same RTL.

The placement gate (``flow/checks.tcl``) fails on any constraint that
matches nothing, any unconstrained endpoint, an SRAM or PHY that breaks the
floorplan rules or leaves the die, a supply pin on no net, and a supply net
that ``check_power_grid`` finds open. The PHY's analog lane outputs have no
timing arc by design, and the gate lists them rather than counting them.

Back end
--------

``make chains cts shift groute route eco final gds views`` takes the
placed die on to the hand-off views, each stage in the same way as above.

.. list-table:: Back-end stages
   :header-rows: 1

   * - Target
     - Step
   * - ``chains``
     - four chains stitched by place, lockup latches between trees
   * - ``cts``
     - the TAP's TCK branch; a ``buf_16`` beside the PCLK mux and beside
       each clock gate; with ``PCLK_TREE=stock`` the tool's
       trees for PCLK, SCK and TCK with a buffer every 400 um, and the
       early leaf nets of PCLK delayed to the 90th percentile; with
       ``PCLK_TREE=levels`` (the default) the PCLK tree by matched levels (see *PCLK
       tree*), the tool's trees for SCK and TCK, and the chains taken leaf
       by leaf; every clock net split to at most 8 loads; tree buffers that
       a macro parts from their loads moved to the loads' side, and leaf
       buffers sized to their load; setup and hold repair at both
       corners, setup again (``runs/19_clock_trees.rst``,
       ``runs/21_repair_estimates.rst``, ``runs/28_pclk_tree_levels.rst``)
   * - ``shift``
     - the TAP branch and the SCK mux's TCK input delayed to the PCLK tree,
       hold repair in shift
   * - ``groute``
     - pad-input diodes, global routing with 30 overflow iterations, then
       two rounds of repair of slew, capacitance, fanout and setup with
       the routed parasitics, each followed by a full global routing
   * - ``route``
     - detailed routing, then up to four rounds of antenna diodes, each
       followed by detailed routing again
   * - ``eco``
     - extraction at the slow and fast corners; leaf clock buffers sized
       up to their extracted load; each buffer at a tree's foot (its loads
       registers, gates and balancing buffers) whose loads lie on both
       sides of an SRAM parted, the smaller side's loads handed to the
       nearest buffer of the same parent on their side within the fanout
       limit (the buffer moving to its far loads if its own side goes), or
       else the far side's loads given a buffer of their own fed from the
       same input, and a leaf that keeps only its own side's loads moved to
       their centre when that lies past ``eco_leaf_reach`` (150 um);
       three rounds of slew, capacitance, setup and hold repair in func on
       the extracted parasitics, each net over a slew or capacitance limit
       on its extracted load (read with the test controls free) first given
       a buffer at its driver, each
       round followed by detailed routing of the
       changed nets, with antenna rounds, and extraction again; then a
       pass of its own of two rounds that buffers overloaded nets at their
       drivers, repairs setup by sizing and hold
       in shift on the func pass's die and routes its changes; the die
       before a round is kept if the round's changed nets do not route
       clean (``runs/23_eco_passes.rst``, ``runs/24_eco_rounds.rst``,
       ``runs/25_overloaded_nets.rst``, ``runs/26_clock_leaf_moves.rst``,
       ``runs/29_release_1_2.rst``)
   * - ``final``
     - fill cells, the final database, DEF and netlist

The repair sessions of the tree, shift, global-routing and ECO stages read
the mode's constraints with the clock derate set to 1.0 and the data derate
kept, and repair to a hold and a setup margin of 0.1 ns. In these sessions,
with parasitics loaded, OpenROAD's timer credits no clock reconvergence
pessimism, so the derate on the shared tree would count against every
path. Every estimate takes Metal5 at 0.20 fF/um, fitted to the extracted
capacitance of the closure run's die, in place of the platform's 0.086
(``runs/21_repair_estimates.rst``).

Global routing stops on any overflow above ``ALLOW_OVERFLOW`` (0 unless
set), after any of its routes. It repairs no hold: that took 45 minutes at
this stage, and hold is repaired after the tree and in the ECO stage. The
stage times of release 1.1's run are in ``runs/27_release_1_1.rst``.

Floorplan check
---------------

``make check-floorplan`` reads the placed database and the flow's settings.
Each check prints PASS or FAIL with its findings, and the script exits
with an error on any FAIL. ``scripts/check_chains.tcl`` then reads the
database of the chains stage and the same settings for the scan chains.

.. list-table::
   :header-rows: 1

   * - Check
     - Holds
   * - outline
     - die and core exactly at the fixed sides
   * - utilization
     - at most 52 % by the netlist, as counted above, with no tolerance
       wider than one site by one row; the placed figure is printed beside
       it
   * - keep-out
     - the blockage and an obstruction on every routing layer cover it, and
       no instance, row, supply metal or signal wire enters it
   * - pad ring
     - every pad on its side, fixed, in the planned order, none on the
       south side, the PHY R0 in the middle of the south edge, and every
       signal port pinned on the Metal5 shape of its pad's pin or on the PHY's
   * - macro places, pin channels, open width
     - the SRAM rules above
   * - scan flops
     - every flop outside the TAP scanned, none inside, every scan enable
       on ``scan_en`` through buffers
   * - routing layers
     - signals on Metal1 to Metal5, tracks at 0.48 um by 0.42 um on each

.. list-table:: Chain check, on the stitched database
   :header-rows: 1

   * - Check
     - Holds
   * - chain count, chain pads
     - ``scan_chains`` is 4, and the scan-in and scan-out pads of chain *i*
       are those of ``port_oc_n[i]`` and ``port_pwr_en[i]``
   * - chain ends
     - each chain, traced by its connections from the ``port_oc_n[i]`` pad
       through every scan input and lockup latch, reaches the test-mode
       mux at the ``port_pwr_en[i]`` pad without a fork, and none ends on a
       synchronizer's first stage
   * - chain flops, chain loops
     - every scan flop and lockup latch on exactly one chain, and no loop
   * - chain balance
     - the four lengths within one flop of each other
   * - chain clocks
     - every chain clocked from TCK under ``test_mode``, with a lockup
       latch wherever its clock source changes

The floorplan step stores the netlist's cell area in the database, so the
check counts the netlist on any later database.

``make test-floorplan-check`` runs the check on the placed database and on
each case in ``tests/cases``, and fails unless every case fails with the
findings named in its ``Expect:`` lines, none of which may appear on the
placed database. One case raises the routing layer, one lowers the
utilization target below the netlist's count, one shrinks the fixed side, and one DEF rotates an SRAM, sets one into the
keep-out, blocks a pin channel, puts two SRAMs abreast in mid-core and
leaves out the pads. ``tests/cases/run_chain_cases.sh`` runs the chain
check with a settings file of three chains and one with the pads swapped,
and on databases that ``tests/cases/chains_edit.tcl`` writes from the
stitched one: a flop moved between chains, a chain cut, a loop, the
lockup latch bypassed and a synchronizer's first stage at a chain's end.
Each must fail with its named finding. In the same way,
``make test-gate`` runs the placement gate with a constraint file that
names a missing port and with one that holds only the clocks, and fails
unless the gate fails on each.

Run notes
---------

.. list-table:: Placement of the reference run, slow corner, ideal clocks,
   estimated parasitics
   :header-rows: 1

   * - Mode
     - Worst setup slack
     - Setup TNS
     - Worst hold slack
   * - func
     - -1.14 ns
     - -11.85 ns
     - -1.00 ns
   * - shift
     - 1.82 ns
     - 0
     - -0.65 ns
   * - mbist
     - -1.14 ns
     - -11.85 ns
     - -1.00 ns

These figures rest on the PHY's abstract views and are estimates. The
worst setup path runs from a link's LTSSM state through the router to
``g_link[4].u_link.u_lcmd.rt_tag``, about 30 cells deep, which the RTL must
shorten. The worst hold is at the PHY's PIPE inputs, whose view asks for
1.4 ns of hold at ``refclk``, with no clock tree yet. The eight output pads
exceed their Liberty's slew and capacitance limits at the 10 pF board
load, as every output pad of the kit does, and one header store data input
sits just over its 0.60 ns slew limit. Global placement's own congestion
estimate ends at an overflow of 747, over 8.9 % of its tiles. No global or
detailed route has run.

The target density of 0.62 was kept after a trial at 0.50, which lengthened
the wires by 5 % and lowered the worst slack without easing the congestion
(``runs/09_place_density.rst``).
