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

<img src="runs/placement.png" alt="Placed die" width="400"> <img src="runs/routed.png" alt="Routed die" width="400">

The specification starts at [doc/specification.rst](doc/specification.rst);
the ports, registers and link protocol are in
[doc/interface.rst](doc/interface.rst).

## Targets and results

Figures name the commit and the run that made them. The routed figures come
from the first whole sign-off run, `make signoff` at commit f21c04f (flow
files as at 3e4abac), recorded in `runs/18_first_signoff.rst` and
`runs/signoff.csv`. That run is the first pass through every stage: it
routed the die without overflow and without routing violations, but it
repaired no hold after the clock tree stage and misses timing, so it shows
where the die stands, not a closed design. The PHY's timing rests on its
own abstract views. The design is not signed off.

| Target (specification) | Measured | Commit, run | State |
|---|---|---|---|
| PCLK 125 MHz, slow corner, 240 ps uncertainty, 5% derates, setup | func, slow corner, extracted: -11.96 ns worst (the boundary-scan captures of `spi_cs_n` and `spi_mosi` against their 8 ns crossing bound), 366 of 22,597 endpoints miss, -393.3 ns in all; other misses reach -4.09 ns, on nets of 160 to 480 fF driven by single small gates | f21c04f, `runs/18_first_signoff.rst` | open |
| Hold at the slow and fast corners | func: -0.61 ns slow (401 endpoints), -0.73 ns fast (993); removal -0.33 ns fast (158); no hold repair after the tree stage | f21c04f, `runs/18_first_signoff.rst` | open |
| TCK 20 MHz in `shift`, TAP branch balanced to the muxed trees (DR-9) | shift setup met (+1.44 ns at the slow corner); hold -0.61 ns slow, -0.73 ns fast; TCK port skew 1.70 ns against 1.5 ns | f21c04f, `runs/18_first_signoff.rst` | open |
| PIPE transmit within 5.2 ns less insertion, PIPE receive hold (DR-16) | transmit +0.83 ns at 3.83 ns insertion; receive hold met at both corners by padding (placement parasitics) | 86ece4f, `runs/15_macro_edge_channels.rst` | met after the tree; not yet read from the extracted run |
| Constraints by mode, I/O budgets, crossings bounded at 8 ns | sign-off's early run on the placed die passes in CI; on the routed die, sign-off's sdc check failed the TAP and SPI input minimums (3.15 ns and 1.90 ns after the pin, at most 0 allowed), which now count from the pin and pass in a run of that check alone; the output budgets still read 3.15 ns and 1.90 ns short; the crossings check passes once its entries name the netlist's register cells | f21c04f, `runs/18_first_signoff.rst`; crossings alone at the commit that renamed the entries | open (sdc) |
| Header latency at most 17 cycles | 16 cycles | RTL 8dbccc7, sign-off goals | met |
| Upstream payload at least 90% of 4 bytes a cycle in the peak workload | 92.8% | RTL 8dbccc7, sign-off goals | met |
| Downstream payload (reported) | 95.2% | RTL 8dbccc7, sign-off goals | reported |
| Bench, coverage 90% of lines and branches, mutants | bench 17 of 17 items; coverage 95.4% of lines, 92.6% of branches; mutants caught 90% of 30 and 95% of 20 in control logic | f21c04f, sign-off run | met |
| Gate-level bench on the synthesized and final netlists, MBIST in gatesim | gatesim 24 of 24 items | f21c04f, sign-off run | met |
| Final netlist equal to the synthesized one and to the RTL | equiv 6 of 6, rtl 6 of 6 items | f21c04f, sign-off run | met |
| About 31,000 cells; `EVENT_COUNTERS` 4 to 12 | 49,403 logic cells at 4, the setting chosen; sign-off size check passes | RTL 8dbccc7 | see below |
| Utilization 52% (cells after scan, SRAMs, PHY and keep-out in the core) | 54.1% placed; core 1905.12 um, die 2630.88 um | 3e4abac | met |
| Four balanced scan chains, `port_oc_n` to `port_pwr_en` | 4 x 2,634 flops, one lockup latch; the shift simulation passes on the final netlist and fails on each of its four bad cases | f21c04f, `make signoff` | met |
| Signals on Metal1 to Metal5, grid fed by the 12 core supply pads | no signal wire above Metal5 in the routed DEF; sign-off's routing check counts the 45 board ports' pins on their bond pads (TopMetal2) | f21c04f, `runs/18_first_signoff.rst` | open |
| Global routing without overflow | 0 before and after repair | 3e4abac, `runs/17_mailbox_onto_buffer.rst` | met |
| Detailed routing and antennas | 0 violations after 7 iterations; 10 nets over the antenna ratio after one diode round | 3e4abac, `runs/17_mailbox_onto_buffer.rst` | open (antennas) |
| DRC, LVS | DRC: 552 markers in 8 rules, the 800 um density windows over the PHY's empty footprint and elsewhere (AFil.g2, M1Fil.h to M5Fil.h, M2.j) and NW.b1 (520) along the top edge of `u_upbuf2`; LVS: 27 of 27 items pass, with the PHY, SRAMs and pads as black boxes | f21c04f, `runs/18_first_signoff.rst` | open |
| Static IR drop (1.6% at the workload), current density (56% of the DC limits) | not measured: sign-off's IR check stops because the PHY black box's LEF has no supply pins | f21c04f, `runs/18_first_signoff.rst` | open |
| Power at the workload | 103.0 mW at the typical corner, an estimate: the PHY black box adds only what its Liberty states | f21c04f, sign-off power | reported |

## Status

Closed: the specification and review record, the protocol models, the
reference model, the full-size RTL of every unit (frozen at 8dbccc7, see
the specification), the PHY's views, the self-checking bench with 95% line
and 93% branch coverage, constraints for the three modes, and the flow from
synthesis to the GDS and the hand-off views on the designed floorplan, in
one command (`make signoff`). Global and detailed routing end without
overflow or violations. Sign-off's lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, placement, grid, lvs, power,
corners, exceptions and constrained checks pass on the routed die in the
whole run, crossings too once its entries were renamed (run on its own),
and CI runs the function checks.

Open, each with its figure in `signoff/pending`:

- Timing. Setup misses beyond the boundary-scan pair reach -4.09 ns at the
  slow corner, on nets whose extracted loads (160 to 480 fF) are far above
  what the flow's estimates gave; those read so far join cells on both
  sides of a thin SRAM (`u_hdrstore`), so the wire passes round its end.
  Hold misses reach -0.73 ns, since hold is not repaired after the tree
  stage. The next pass needs a repair round on
  the routed database with extracted parasitics, and a look at the clock
  tree, whose PCLK arrivals spread over 1.2 ns.
- The two boundary-scan captures of `spi_cs_n` and `spi_mosi` run from
  the specification's 16 ns SPI input budget on SCK into TCK flip-flops.
  The specification bounds every crossing at 8 ns, and that bound counts
  the 16 ns spent outside the die, so these two paths cannot meet it in
  any layout. They are constrained as the limits ask and listed as misses.
- Constraints after the tree: sign-off's sdc check reads the TAP and SPI
  output budgets as 3.15 ns and 1.90 ns short against the pin, whether
  they are set from the mean clock arrival or from the pin's clock; the
  cause is not found yet. The input minimums, which the whole run also
  failed, now count from the pin, and pass in a run of the check alone. The
  flow has not been rerun with them, so hold at those inputs is unrepaired.
- The PHY black box has no layout and no supply pins: the density windows
  over its footprint cannot reach the Activ and metal minimums, sign-off's
  macros check fails its supply, and the IR check cannot count its
  current, so IR drop and current density are not measured yet.
- Ten nets keep an antenna ratio over 200 after one round of diodes.
- Clock slew at the typical corner reaches 776 ps on 12 clock pins behind
  the register block's gated clock (`u_regs.irq_reg`).
- The die is larger than the plan's estimate: 49,403 cells with four event
  counters per port, against about 31,000. The core grew to 1905 um to
  keep 52% utilization.
- The design is one level, so sign-off has no flat-timing step.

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
content of its inputs changes; comments in the flow's scripts and settings
do not count. `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, and `ALLOW_OVERFLOW=N` lets global routing go on with
up to N overflowing global cells, which a run's record must then say. The
stages of the run in `runs/18_first_signoff.rst`, built over several make
calls, add up to about 1 hour 15 minutes from synthesis to the views; the
sign-off command took 39 minutes after them.
