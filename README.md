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
2,630.88 um square, with a 48-pad ring on three sides and the PHY on the
fourth.

<img src="runs/routed.png" alt="Routed die" width="500">

The specification starts at [doc/specification.rst](doc/specification.rst);
the ports, registers and link protocol are in
[doc/interface.rst](doc/interface.rst), and the notes for whoever places
the die on a board and in a package in
[doc/integration.rst](doc/integration.rst).

**The die is not signed off.** Only `SIGNOFF PASS` from `make signoff` is
a sign-off. Release 1.4 is the die that this repository hands to
integration: release 1.2's die with a functional ECO and antenna diodes at
the pins of the SRAMs and the PHY, built and judged by `make signoff`
(`runs/34_antenna_diodes.rst`, its stages from the antenna step on at 7aac570). It ends `SIGNOFF OPEN`: setup,
hold, clock slew, slew and fanout are met in every mode and corner, the
ECO's frozen table and goals pass, the antenna ratios counted on the GDS
with the macros' own metal and gates stay within the limit, and three rows
of `signoff/pending` stand in the way, the same as in releases 1.1 to 1.3:

- the `jtag_tdo` tristate pad's load, 10.25 pF against the 10 pF at which
  the kit's Liberty ends its tables, a listed miss after three attempts;
- the density windows over the PHY's empty footprint (drc) and the lane
  nets with nothing to extract (parasitics), two faults of the command,
  each with the project's own check standing in.

`signoff run signoff/sshub_eco.toml --release` on the same database ends
`SIGNOFF FAIL` on exactly these three checks.

The ECO adds an over-current filter: release 1.2 switches a port off on
the first low of `port_oc_n` that passes its synchronizer, so a VBUS
switch that flags its inrush limit at plug-in, or a glitch on the board,
turns the port off, while release 1.3 acts only once the flag has lasted
the time in the new register OC_FILTER (about 1 ms by default). The same
ECO mends the memory test engines, which dropped A_BIST_EN right after a
memory operation when `rst_n` cut a test. The change is a set of patches
of the RTL and the benches in `eco/`, applied by `make` to copies under
`build/`, and a script on release 1.2's final database (`doc/eco.rst`),
with a sign-off configuration of its own, `signoff/sshub_eco.toml`.
`make signoff` builds release 1.2's die, the ECO, and runs the ECO's
sign-off and the project's checks on the ECO'd die.

Release 1.4 puts an antenna diode beside each input of the seven SRAMs
and the PHY and beside each gate that their outputs drive (1,914 diodes,
`doc/eco.rst`; `runs/antenna_diodes.png` shows where they stand). The SRAMs' LEF and the PHY's abstract give the router only
the pins' gate areas, so the flow's antenna repair never counted the wire
inside a macro, and the kit's antenna deck counts a driver that only a
higher metal joins. `scripts/check_antenna.py` counts the ratios the strict
way on the GDS: release 1.3's GDS (4fb709b) fails it at four gates, up to
a ratio of 282.75 against 200, three driven by the PHY and one inside the
downstream payload buffer's SRAM, while sign-off's antenna check passes.

Release 1.3's GDS also keeps the kit's filler rules, which every earlier
GDS broke: the stream cut Metal2 to Metal5 fill pieces with diagonal
necks under 1.0 um and corners closer than 0.42 um, and sign-off had been
run without the kit's extra rules, which hold those rules. Release 1.2's
GDS as handed over (44e8646) has these faults; `make signoff-1.2` now
streams its die with the mended fill.

Release 1.2 (44e8646, `runs/29_release_1_2.rst`) replaced release 1.1
(a557cb7) with a PCLK tree built by matched levels, which halves the
clock network's power. Its flow is frozen: its RTL, bench, constraints
and flow scripts are unchanged, a clean checkout rebuilds its final
database byte for byte (`runs/33_fill_rules.rst`), and `make signoff-1.2`
is its own sign-off.

## Targets and results

Rows that name release 1.2 come from its run, `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of 44e8646 with an empty
`build/`, every stage from synthesis (`runs/29_release_1_2.rst`,
`runs/signoff.csv`). The PHY's timing and power rest on its own abstract
views, and its 25 mW of core power is an estimate, so every power figure
is one too.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| PCLK 125 MHz, slow corner, 240 ps uncertainty, 5% derates, setup | every path meets it in func, shift and mbist; worst slack 0.124 ns at the slow corner, 1.967 ns typical, 3.007 ns fast | release 1.2, sign-off slack 63 of 63 | met |
| Hold at the slow and fast corners, every mode | every path meets it; worst 0.024 ns at the fast corner in func and mbist, 0.076 ns in shift | release 1.2, sign-off slack | met |
| Port budgets from the clock pin, crossings at 8 ns, the boundary-scan capture of SPI inputs at 24 ns | sdc 34 of 34, crossings 21 of 21, constrained 26 of 26, exceptions 3 of 3; the EXTEST drive has 0.224 ns of slack against its 8 ns bound, worst to `port_pwr_en[2]` | release 1.2, sign-off run | met |
| TCK port skew in `shift` within 1.5 ns (DR-9) | 0.562 ns at the slow corner | release 1.2, sign-off clocks | met |
| Clock slew 150 ps, fanout 8 on every clock net | worst clock slew 76.4 ps, 0 of 10,619 register clock pins over; the 145 clock gates' clock pins, which sign-off does not count, at most 102.6 ps typical (146.8 ps slow) in the project's reading; fanout at most 8 on every clock net, antenna diodes aside | release 1.2, sign-off clocks and electrical; `scripts/report_clocks.tcl` | met |
| PCLK insertion at most 2.5 ns and skew at most 0.3 ns, slow corner | extracted: registers 3.399 to 4.236 ns after `refclk`, mean 3.639 ns, with the PHY's `pclk` pin at 1.354 ns: mean insertion 2.29 ns, spread 0.837 ns (release 1.1: 2.45 and 1.503 ns) | release 1.2, `scripts/report_clocks.tcl` on sign-off's parasitics | insertion met; skew open, best 0.837 ns, after three attempts on the old tree and eight trees by levels |
| Clock network at most 17 mW at the workload, half of release 1.1's, with `power_mw` lower by at least as much; no delay chains in a clock tree | the buffers that drive clock nets draw 16.6 mW (release 1.1: 33.7 mW), the clock gates 0.3 mW; `power_mw` 93.664 mW (110.853), 17.2 mW lower; no balancing buffer in PCLK (3,610 before); the shift stage's TCK balance keeps five delay cells | release 1.2, `scripts/report_clock_power.tcl` on sign-off's `power/instances.tsv` (the project's reading) | power met (estimate); delay chains: PCLK met, TCK open |
| Slew, capacitance and fanout | slew and fanout: 0 pins over at every mode and corner; capacitance: only the tristate pad of `jtag_tdo`, at 10.25 pF against its tables' 10 pF | release 1.2, sign-off electrical | open: `jtag_tdo` missed after three attempts, best 10.17 pF (4 mA pad, trial) |
| Header latency at most 17 cycles | 16 cycles | release 1.2, sign-off goals | met |
| Upstream payload at least 90% of 4 bytes a cycle in the peak workload | 92.8% | release 1.2, sign-off goals | met |
| Downstream payload (reported) | 95.2% | release 1.2, sign-off goals | reported |
| Bench, coverage 90% of lines and branches, mutants | bench 17 of 17; lines 95.4%, branches 92.6%, mutants 90% | release 1.2, sign-off run | met |
| Gate-level bench on the synthesized and final netlists, MBIST through the TAP | gatesim 24 of 24 | release 1.2, sign-off run | met |
| Final netlist equal to the synthesized one and to the RTL | equiv 6 of 6, rtl 6 of 6 | release 1.2, sign-off run | met |
| About 31,000 cells; `EVENT_COUNTERS` 4 to 12 | 49,403 logic cells at 4, the setting chosen; sign-off's size check passes | release 1.2, sign-off size | see Status |
| Die fixed at 2,630.88 um, utilization at most 52% by the netlist that enters placement (PR-1) | 51.84% by the netlist, 54.1% placed; 60.9% by cells and SRAMs on the final die | release 1.1, `make check-floorplan` on its placed die (release 1.2's placed database has the same checksum); release 1.2, sign-off placement | met |
| Four balanced scan chains, `port_oc_n` to `port_pwr_en` | 4 x 2,634 flops taken leaf by leaf, one lockup latch; the shift simulation of the final netlist passes (2,890 bits a chain) and fails on each of its four bad cases | release 1.2, `make signoff` | met |
| Signals on Metal1 to Metal5, every die port on a pad pin's Metal5 shape (PR-4) | routing 6 of 6 | release 1.2, sign-off routing | met |
| Static IR drop at most 1.2% at the workload, 12 core supply pads (PR-3) | VDD 0.441%, VSS 0.481% at 93.7 mW (typical corner, the PHY's 25 mW an estimate) | release 1.2, sign-off ir | met |
| Current density at most 56% of the DC limits at the workload | worst 45.0%, VDD Metal1 | release 1.2, `scripts/check_current_density.py` | met |
| Antennas, DRC, LVS | antenna 1 of 1 in sign-off, which reads the macros' LEF figures only; the GDS was not counted with the macros' own metal and gates (release 1.3's GDS, whose SRAM and PHY nets are release 1.2's, breaks that count at four gates); DRC: only the 800 um density windows that the PHY's empty footprint covers most, a fault of the deck on a black box; LVS 28 of 28 | release 1.2, sign-off run; `runs/34_antenna_diodes.rst` | antennas open on release 1.2 (met on release 1.4), DRC a tool row |
| Density without the PHY's empty footprint | every window and the die within the kit's limits (lowest window 30.48%, Activ) | release 1.2, `scripts/check_density.py` | met |

### Release 1.3's ECO and release 1.4's antenna diodes

| Target | Measured | Run | State |
|---|---|---|---|
| Release 1.2's final database rebuilt unchanged from a clean checkout | `12_final.odb`, `.v` and `.def` identical by MD5 to release 1.2's run | `runs/30_oc_filter_eco.rst`, at eb61bbd | met |
| The filter's bench checks (in `overcurrent`) pass on the patched RTL and fail on release 1.2's | all 12 runs pass on the patched RTL; `overcurrent` fails on release 1.2's RTL (its 1 us low turns the port off); sign-off's lock, design and bench pass on the ECO configuration | `make eco-bench`, `make signoff-eco-function` at f6abcb1 | met |
| Mutants of the new logic caught, or a better test | 27 of 28 caught; the one left (the time wrapping at 255) is proved alike at every output of the register block by k-induction | hand mutants; `make eco-formal` | met |
| The ECO'd die: sign-off in every mode and corner, the frozen table and the ECO's goals, gate-level bench, equivalence with the resynthesized netlist and the patched RTL | `SIGNOFF OPEN` on release 1.2's three pending items only; electrical fails only at `jtag_tdo` (10.25 pF), as before the diodes; setup 0.102 ns and hold 0.075 ns at worst (release 1.3: 0.120 and 0.076), slack 63 of 63; `frozen` 7 of 7 (no start cell moved); goals 8 of 8 (467 cells added, the diodes aside, 31 removed, 5 sized up, 0 moved, 3,005 nets rerouted); equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24, bench 17 of 17, crossings 22 of 22, LVS 28 of 28; power 94.225 mW (estimate), IR VDD 0.442%, VSS 0.483% | release 1.4, `runs/34_antenna_diodes.rst`: `make signoff SIGNOFF_FLAGS=--record`, the antenna step onward at 7aac570 | met but for the pending items; release 1.4 cut |
| Fill keeps the kit's filler rules (width 1.0 um, space 0.42 um, and the rest of the extra deck's 30 filler rules) | 0 markers on all 30 rules; sign-off's drc with the kit's extra rules finds only the density windows over the PHY's footprint; on release 1.2's die the stream before the change left 4,437 markers (M2Fil.a1 to M5Fil.b), the stream after it none | release 1.3, `scripts/check_fill.py` and sign-off drc in `make signoff`; `runs/33_fill_rules.rst` | met |
| Antenna ratio on the GDS with the macros' own metal and gates, a diffusion counted from the layer that joins it (the technology LEF's cumulative 200; up to 220 may stand) | no marker over 220; 40 markers (5 gates, n and p halves, every cumulative rule from Metal4 up) from 200.28 to 200.65, standing; release 1.3: 30 markers over 220 at four gates, up to 282.75 | release 1.4, `scripts/check_antenna.py` in `make signoff`; `runs/34_antenna_diodes.rst` | met |
| The strict count fails on release 1.3's GDS | 30 markers over 220 at 8 places, four gates: 282.75 and 252.90 (PHY `phy_status` outputs into `_165309_` and `_167610_`), 239.92 (inside `u_dnbuf`'s SRAM, under its fifth address pins) and 232.84 (PHY `pipe1_rx_data[11]` into `_141673_`); 74 from 200 to 220 | `scripts/check_antenna.py` on release 1.3's GDS (4fb709b), 2,054 s | met |
| A diode beside each input of the SRAMs and the PHY and beside each gate that their outputs drive | 1,916 `sg13g2_antennanp`: 1,248 at SRAM and PHY inputs, 666 at gates that they drive, 2 at pins that the LEF count still found over after a repair route; 26 pins already served within 10 um; 904 inputs driven by a tie cell beside the pin left to its diffusion; 10.3 um from the pin on average, 35.9 um at most; the 1,530 nets that they join grew from 145,388 to 155,726 um | release 1.4, `eco/antenna.py`'s report | met |
| Release 1.2's die rebuilt again from an empty build | `12_final.odb` identical by MD5 (`958b27d3…`) | `runs/31_oc_filter_eco_rework.rst` at bc328c6; `runs/32_eco_read_delta.rst` at f9a2e1c; release 1.3's run (`runs/33_fill_rules.rst`) | met |
| The read data's patch | delta logic on release 1.2's read cones (46 cells) in place of a 494-cell copy of the read multiplexer; before repair the reads into `rdata[7:0]` read -0.01 to 2.39 ns against -2.84 to 0.20 ns; the copy's die had missed setup by 0.239 ns | `runs/32_eco_read_delta.rst`; `runs/31_oc_filter_eco_rework.rst` at f7874dc | met |
| Project checks on the ECO'd die | the strict antenna count, density, fill, nets in place, current density 45.2%, four-state, bench figures, clocks (PCLK spread 0.846 ns; release 1.3: 0.839 ns), chain check (2,647, 2,647, 2,646, 2,646 flops), scan shift (2,903 bits a chain) and its bad cases | release 1.4, `runs/34_antenna_diodes.rst` | met |
| The control unit bench on the patched register block (OC-5) | `tb_control` from `eco/control_tb.patch`: 21 of 21 tests pass on the patched RTL and its 21 injected faults are caught; on release 1.2's RTL 18 pass and `registers`, `oc_short_lows` and `oc_long_lows` fail; lows of *N* - 1 steps and of *N* steps and a cycle at OC_FILTER 2 from all 1,024 phases, and at the reset value | `make eco-unit` at 802bec2 | met |
| A_BIST_EN changes only with both memory enables low, also when `rst_n` cuts a memory test (DR-5) | `tb_mbist_reset` (PCLK running, stopped and restarted; start held or cleared): 0 of 7 runs pass on release 1.2's RTL (three of them cut a test of the 64-row mailbox), 502 of 502 checks on the patched RTL; the other unit benches pass on both | `make eco-unit`; `python3 tests/unit/infra/run.py --bench tb_mbist_reset` at d29f467 | met on the patched RTL and the ECO'd die; release 1.2 has the defect |
| The PHY model with nothing attached answers a detection with `rx_status` 0 and keeps `rx_lfps` at 0 | passes in Icarus and Verilator with the lock's lane package; fails with the package before it (Icarus: unknown; Verilator: `rx_status` 3 at seed 1, passing on 11 of 100 seeds); seven broken packages each fail | `tests/unit/phy/run.sh` at 5c0f33f | met |
| CI fails on chains that depart from four balanced chains from `port_oc_n` to `port_pwr_en` | `make ci-flow` runs the chains stage and `scripts/check_chains.tcl`: 7 of 7 on release 1.2's stitched and final databases; seven bad cases (three chains, swapped pads, unbalanced, cut, loop, no lockup latch, a synchronizer at a chain end) each fail; CI rehearsal 973 s | `make test-floorplan-check`; CI rehearsal at b12ecd8 | met |

## Status

Closed: the specification and review records, the protocol models, the
reference model, the full-size RTL of every unit (frozen at 8dbccc7), the
PHY's views, the self-checking bench, constraints for the three modes,
and the flow from synthesis to the GDS and the hand-off views in one
command. Setup, hold, clock slew, slew and fanout are met in every mode
and corner. How the flow reached this state, stage by stage, is told in
the run records from `runs/19_clock_trees.rst` to
`runs/26_clock_leaf_moves.rst`, and the PCLK tree by matched levels in
`runs/28_pclk_tree_levels.rst`.

Open (the first two items stand in `signoff/pending` with their figures):

- Electrical, a listed miss: the `jtag_tdo` tristate pad sees 10.25 pF,
  past the 10 pF at which the kit's Liberty ends the tables of every
  tristate pad. Three pads were tried; the integration notes hold the
  board load on `jtag_tdo` to 9.75 pF (`runs/26_clock_leaf_moves.rst`,
  `runs/29_release_1_2.rst`).
- DRC and parasitics, faults of the command with the project's own
  checks standing in: the density windows over the PHY's empty footprint
  (`runs/layout_density.rst`) and the lane nets that have nothing to
  extract (`runs/layout_lane_nets.rst`).
- PCLK skew against the plan's 0.3 ns: 1.503 ns on release 1.1 after
  three attempts on the tool's tree (`runs/26_clock_leaf_moves.rst`), and
  0.837 ns on release 1.2, the best of the eight trees by matched levels tried
  (`runs/28_pclk_tree_levels.rst`, `runs/29_release_1_2.rst`); sign-off
  holds no limit on it. What limits it: the registers behind clock gates
  arrive latest, two gates' nets cross the mailbox SRAM, the nets beside
  the gates are not held to a level's reach, and one top-level net leaves
  a 480 ps edge at the slow corner.
- Delay cells in the TCK tree: the shift stage's balance keeps five
  (two ahead of the TAP's branch, three ahead of the SCK mux), which hold
  the TCK port skew in shift (DR-9); the target of no delay chains in any
  clock tree is met for PCLK only.
- The die is larger than the plan's estimate: 49,403 cells with four event
  counters per port, against about 31,000.
- The design is one level, so sign-off has no flat-timing step.
- Mutants that the top-level bench leaves alive, in `sshub_link_ltssm`,
  `sshub_evcnt_counter`, `sshub_rstsync` and `sshub_link_rx` (sign-off's
  `mutants` passes at its bar), have no better test yet.
- Release 1.2 itself keeps the memory test defect: an `rst_n` during a
  memory test drops A_BIST_EN right after a memory operation. The mend is
  part of the ECO.
- Release 1.3's GDS as handed over (4fb709b) breaks the antenna limit at
  four gates of the SRAM and PHY nets (`runs/34_antenna_diodes.rst`), and
  release 1.2's, whose nets there are the same, was not counted. The
  electrical row of `signoff/pending` covers the whole check, so sign-off
  reports any new slew or capacitance violator as open too: each release
  run's violators must be read against the row's one item, as
  `runs/34_antenna_diodes.rst` does.
- The strict antenna count lets ratios from 200 to 220 stand (40 markers
  at five standard-cell gates on release 1.4, 200.28 to 200.65).
- `scripts/check_fill.py` passes a relative `--work` folder to the kit's
  deck, which then cannot save its marker file and logs an error that the
  script does not read. Its verdict comes from the counts that the deck
  prints for each rule, which it requires for all 30 filler rules, but the
  marker file that would place a fault is not written.

## Using it

The project needs the installed `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. `rumur` (Debian) is needed for `make model` only.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the ECO configuration's lock, design and bench checks, the filter's proof, the memory test engines' reset bench and release 1.3's control unit bench on the patched RTL, the flow through the chains stage with its gate checks, sign-off's early constraint run on the placed die, the floorplan check on the placed die and the chain check on the stitched one, and the own check scripts against their bad cases, the TAP's EXTEST bench, the PHY model's bench and the stream's fill pieces among them |
| `make bench` | the twelve top-level bench runs |
| `make unit` | the unit benches of the RTL units, the TAP's EXTEST bench and the PHY model's bench |
| `make place`, `make reports` | the flow through global placement, and its timing, density map and pictures |
| `make chains cts shift groute route eco final gds views` | the back end: scan chains, clock trees, the shift-mode balance, global routing with two repair rounds, detailed routing with antenna rounds, three ECO rounds on the extracted die in func and two setup and hold rounds in shift, fill, the GDS with seal ring and fill, and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode) |
| `make signoff` | release 1.2's die from a clean checkout, then the over-current filter's ECO on it and the antenna diodes (`eco-synth`, `eco-patch`, `eco`, `eco-antenna`, `eco-final`, `eco-gds`, `eco-views`), then the ECO configuration's whole sign-off run, with the kit's extra DRC rules, and the project's own checks on the ECO'd database and netlist (the antenna ratios with the macros' own metal and gates, beside the sign-off command; density without the PHY's footprint, the fill against the kit's filler rules, nets joined in place, current density, four-state simulation, bench figures, clocks on the extracted parasitics, scan shift and its bad cases); hours, not in CI |
| `make signoff-1.2` | the same for release 1.2's die, with `signoff/sshub.toml` |
| `make eco-sources`, `make eco-bench`, `make signoff-eco-function`, `make eco-formal`, `make eco-unit` | the ECO's patched RTL, bench, model and control unit benches under `build/eco/src`; the twelve bench runs on them; sign-off's lock, design and bench checks of the ECO configuration; the proof that the filter time's wrap at 255 is alike at every output; the memory test engines' bench with `rst_n` cutting a test and release 1.3's control unit bench with its injected faults (all in CI but `eco-bench`) |
| `make routed-picture` | a picture of the routed die |
| `make model` | the Murphi models of the link and router (539 s at 8 threads, not in CI) |

Build outputs go under `build/`. Each flow stage reruns only when the
content of its inputs changes; comments in the flow's scripts and settings
do not count. `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, `PCLK_TREE=stock` builds release 1.1's PCLK tree (the
tool's builder with balancing buffers) in place of the default (`levels`,
matched levels), and `ALLOW_OVERFLOW=N` lets
global routing go on with
up to N overflowing global cells, which a run's record must then say. The
stage times of release 1.2's run are in `runs/29_release_1_2.rst`: about
147 minutes from an empty build to the end of `make signoff`, with other
runs beside it on this machine (about 110 minutes alone, in the run at
dc25e84), with detailed routing and the ECO's rounds taking
most of the flow, and about 45 minutes for the
sign-off command and the project's checks. Release 1.3's run took about 168 minutes to the ECO'd final database and 106 more for the stream, the views, the sign-off command with the kit's extra DRC rules (its drc check alone 66 minutes) and the project's checks (`runs/33_fill_rules.rst`); release 1.4's antenna step adds 26 minutes, and its strict antenna count, about 41 minutes, runs beside the sign-off command (`runs/34_antenna_diodes.rst`). To cut a release, run
`make signoff SIGNOFF_FLAGS=--record` in a clean checkout with an empty
`build/`, then `signoff run signoff/sshub_eco.toml --release --out
<folder>` on the same database (release 1.2: `make signoff-1.2` and
`signoff run signoff/sshub.toml -D build=build/flow --release`).
