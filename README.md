# Zaruma-SSHUB

Zaruma-SSHUB is the whole die of a four-port SuperSpeed (5 Gb/s) USB hub in
IHP SG13G2. One upstream and four downstream ports share a five-lane PHY,
which is a black box with its own PLL and lane pads. Headers go downstream
cut-through by route string, with a 16-slot header store and a payload
buffer for resends; each downstream port fills its own upstream buffer,
and a round-robin merge forwards whole packets to the host. Every link
moves one 32-bit word per 8 ns PCLK cycle. A microcontroller serves the
hub's own endpoint over SPI through a mailbox, and a JTAG TAP runs boundary
scan and March C+ on the seven SRAMs. The die is one flat level, `sshub`,
with a 48-pad ring on three sides and the PHY on the fourth.

<img src="runs/placement.png" alt="Placed die" width="480">

The specification starts at [doc/specification.rst](doc/specification.rst);
the ports, registers and link protocol are in
[doc/interface.rst](doc/interface.rst).

## Targets and results

Figures name the commit and the run that made them. The routed figures come
from the first full pass of the back end (`runs/16_first_full_pass.rst`),
which routed the die with global-routing overflow left in it and without
timing repair after the clock tree stage, so they show where the die stands,
not a closed design. The PHY's timing rests on its own abstract views.
The design is not signed off.

| Target (specification) | Measured | Commit, run | State |
|---|---|---|---|
| PCLK 125 MHz, slow corner, 240 ps uncertainty, 5% derates, setup | after the clock tree (placement parasitics): every endpoint met but the two boundary-scan captures of `spi_cs_n` and `spi_mosi` (-12.12 ns against their 8 ns crossing bound); with global-routing parasitics and no repair: -12.57 ns, total -1,424.65 ns | f1571c9, `runs/16_first_full_pass.rst` | open |
| Hold at the slow and fast corners | after the tree's repair: +0.107 ns slow, -0.112 ns fast; with global-routing parasitics: -2.40 ns slow, -2.20 ns fast | f1571c9, `runs/16_first_full_pass.rst` | open |
| TCK 20 MHz in `shift`, TAP branch balanced to the muxed trees (DR-9) | setup +1.41 ns, hold +0.10 ns after balancing; TAP mean arrival 3.84 ns against 3.71 ns behind the PCLK mux | f1571c9, `runs/16_first_full_pass.rst` | met after the tree |
| PIPE transmit within 5.2 ns less insertion, PIPE receive hold (DR-16) | transmit +0.83 ns at 3.83 ns insertion; receive hold met at both corners by padding | 86ece4f, `runs/15_macro_edge_channels.rst` | met after the tree |
| Constraints by mode, I/O budgets, crossings bounded at 8 ns | sign-off's early run on the placed die passes in CI | 69e9e3a, CI rehearsal | met |
| Header latency at most 17 cycles | 16 cycles | RTL 8dbccc7, sign-off goals this session | met |
| Upstream payload at least 90% of 4 bytes a cycle in the peak workload | 92.8% | RTL 8dbccc7, sign-off goals | met |
| Downstream payload (reported) | 95.2% | RTL 8dbccc7, sign-off goals | reported |
| Bench, coverage 90% of lines and branches, mutants | bench 17 of 17 items; coverage 95.4% of lines, 92.6% of branches; mutants 27 of 30, 19 of 20 in control logic | RTL 8dbccc7, sign-off function checks | met |
| Gate-level bench on the synthesized netlist | 12 runs from 4 starts each, all pass | RTL 8dbccc7, sign-off gatesim on the synthesized netlist only | met for the synthesized netlist |
| About 31,000 cells; `EVENT_COUNTERS` 4 to 12 | 49,403 logic cells at 4, the setting chosen; sign-off size check passes | RTL 8dbccc7 | see below |
| Utilization 52% (cells after scan, SRAMs, PHY and keep-out in the core) | 51.8% at the floorplan, 54.1% placed; core 1905.12 um, die 2630.88 um | f1571c9 | met |
| Four balanced scan chains, `port_oc_n` to `port_pwr_en` | 4 x 2,634 flops, one lockup latch; the shift simulation passes on the chained netlist of the earlier floorplan and fails on its four bad cases | f1571c9 chains; 4465fc5 simulation | met; not yet run on the final netlist |
| Signals on Metal1 to Metal5, grid fed by the 12 core supply pads | held by the floorplan check in CI | 69e9e3a | met at placement |
| Global routing without overflow | 346 after 30 iterations, mostly over the mailbox | f1571c9, `runs/16_first_full_pass.rst` | open |
| Detailed routing, antennas, fill, GDS, DRC, LVS, static IR drop (1.6% at the workload), current density (56% of the DC limits), whole sign-off run | detailed routing fell from 24,101 violations to between 460 and 682 and was stopped in its 19th of 20 iterations, so no routed database exists; DRC was rehearsed on the placed die | f1571c9, `runs/16_first_full_pass.rst` | open |

## Status

Closed: the specification and review record, the protocol models, the
reference model, the full-size RTL of every unit (frozen at 8dbccc7, see
the specification), the PHY's views, the self-checking bench with 95% line
and 93% branch coverage, constraints for the three modes, and the flow from
synthesis through the clock trees on the designed floorplan. Sign-off's
lock, design, size, bench, coverage, mutants and goals checks pass, and CI
runs all of them but size and goals.

Open:

- Routing. Every SRAM blocks Metal2 to Metal4, so nets between cells on
  either side of one must pass round its end, and the global router would
  rather overflow. Channels of 140 um between the SRAMs and the core's
  sides brought the overflow from 2,740 to 346 (`runs/15_macro_edge_channels.rst`);
  what remains lies over the mailbox, between the hub endpoint and the
  mailbox's pins. Detailed routing of this pass therefore kept several
  hundred violations, and timing with global-routing parasitics is far
  from met. The next pass should keep each unit's logic on the side
  of its SRAM's pins and repair timing at global routing.
- Hold repair after the tree pads each scan input on its own (11,172
  buffers); padding shared stages would save area and tracks.
- The two boundary-scan captures of `spi_cs_n` and `spi_mosi` run from
  the specification's 16 ns SPI input budget on SCK into TCK flip-flops.
  The specification bounds every crossing at 8 ns, and that bound counts
  the 16 ns spent outside the die, so these two paths cannot meet it in
  any layout. They are constrained as the limits ask and listed as misses.
- The die is larger than the plan's estimate: 49,403 cells with four event
  counters per port, against about 31,000. The core grew to 1905 um to
  keep 52% utilization.
- The PHY black box has no layout, so the density windows over its
  footprint cannot reach the Activ and metal minimums, and it has no core
  supply pin. The power grid's wide pad straps and its TopVia2 arrays at
  the pad straps broke the slit and via rules in a DRC rehearsal. The flow
  now splits the straps and keeps the pad vias clear of the grid's own
  arrays; that was checked with the kit's deck on the grid alone and runs
  through placement in CI, but not yet in a full DRC run.
- The design is one level, so sign-off has no flat-timing step.
- No routed database exists yet: detailed routing of this pass was
  stopped in its last iterations. The whole sign-off run, the IR and
  current-density checks, LVS, the hand-off views and the project's checks
  on the final netlist are still to run.

## Using it

The project needs the installed `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. `rumur` (Debian) is needed for `make model` only.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its gate checks, sign-off's early constraint run on the placed die, the floorplan check and the own check scripts against their bad cases |
| `make bench` | the twelve top-level bench runs |
| `make unit` | the unit benches of the RTL units |
| `make place`, `make reports` | the flow through global placement, and its timing, density map and pictures |
| `make chains cts shift groute route final gds views` | the back end: scan chains, clock trees, the shift-mode balance, global and detailed routing, fill, the GDS with seal ring and fill, and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make signoff` | the flow from a clean checkout to the views, then the whole sign-off run and the project's own checks on the final netlist (scan shift and its bad cases, four-state simulation, current density, clocks, bench figures); hours, not in CI |
| `make routed-picture` | a picture of the routed die |
| `make model` | the Murphi models of the link and router (about six minutes, not in CI) |

Build outputs go under `build/`. Each flow stage reruns only when the
content of its inputs changes.
