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
a sign-off. Release 1.0 is commit 0d82717: its run from a clean checkout
(`runs/22_release_run.rst`) ends `SIGNOFF OPEN`, with every failing check
listed in `signoff/pending`, but three of those rows (slack, clocks,
electrical) are real misses of the layout, not faults of the command, and
`signoff run --release` on the same database ends `SIGNOFF FAIL`. The latest
run, from a clean checkout at commit 16eabf1 (`runs/25_overloaded_nets.rst`),
ends `SIGNOFF OPEN`: it meets setup, hold, clock slew and slew in every
mode and corner; one row (electrical) remains a real miss, on two scan
enable buffers in shift and the `jtag_tdo` pad.

## Targets and results

Rows that name 16eabf1 come from `make signoff` from a clean checkout at
that commit (`runs/25_overloaded_nets.rst`, `runs/signoff.csv`): the
clone routed at 02dae2a, whose stages up to routing are those of 16eabf1,
and make reran the ECO and everything after it at 16eabf1. The command's
verdict was `SIGNOFF OPEN`, with drc, parasitics and electrical open under
their rows. Rows that name 0d82717
come from the release run (`runs/22_release_run.rst`); its stages up to
routing are the same. The PHY's timing and power rest on its own abstract
views, and its 25 mW of core power is an estimate.

| Target (specification) | Measured | Commit, run | State |
|---|---|---|---|
| PCLK 125 MHz, slow corner, 240 ps uncertainty, 5% derates, setup | every path meets it in func, shift and mbist; worst slack 0.138 ns at the slow corner, 1.981 ns typical, 3.007 ns fast (e58cee6: 0.063 ns; release run: -0.177 ns; closure run: -15.92 ns) | 16eabf1, sign-off slack 63 of 63 | met |
| Hold at the slow and fast corners, every mode | every path meets it; worst 0.018 ns at the fast corner in func and mbist, 0.014 ns in shift (e58cee6: 0.034 and 0.015 ns; release run: -0.049 ns, 1 endpoint in func and 5 in shift) | 16eabf1, sign-off slack | met |
| Port budgets from the clock pin, crossings at 8 ns, the boundary-scan capture of SPI inputs at 24 ns | sdc 34 of 34, crossings 21 of 21, constrained 26 of 26, exceptions 3 of 3; the EXTEST drive has 0.311 ns of slack against its 8 ns bound, worst to `suspend` (release run: 0.18 ns over it, to `port_pwr_en[2]`) | 16eabf1, sign-off run | met |
| TCK port skew in `shift` within 1.5 ns (DR-9) | 0.955 ns at the slow corner | 16eabf1, sign-off clocks | met |
| Clock slew 150 ps, fanout 8 on every clock net | worst clock slew 71.8 ps, 0 of 10,619 clock pins over (f57f922: 170.9 ps on 6; closure run: 326.8 ps on 39), since the ECO parts the clock buffers whose loads lie on both sides of an SRAM (e58cee6); fanout at most 8 on every clock net, antenna diodes aside | 16eabf1, sign-off clocks and electrical | met |
| PCLK insertion at most 2.5 ns and skew at most 0.3 ns, slow corner | extracted: registers 2.866 to 4.428 ns after `refclk`, mean 3.803 ns, with the PHY's `pclk` pin at 1.354 ns: mean insertion 2.45 ns, spread 1.562 ns (e58cee6: 2.45 and 1.599; release run: 2.45 and 1.717; closure run: 2.63 and 2.075) | 16eabf1, `scripts/report_clocks.tcl` on sign-off's parasitics | insertion met; skew open after three attempts, best 1.562 ns (this run) |
| Slew, capacitance and fanout | slew: 0 pins over at every mode and corner (e58cee6: 19 at the slow corner; closure run: 508); capacitance: 2 pins over in shift at the slow corner, two `sg13g2_buf_1` of the `scan_en` tree at 310.5 and 310.2 fF against 300 fF (e58cee6: 52 in func, 55 in shift), and the tristate pad of `jtag_tdo` at 10.25 pF against its tables' 10 pF at every mode and corner; fanout passes | 16eabf1, sign-off electrical | open |
| Header latency at most 17 cycles | 16 cycles | RTL 8dbccc7, sign-off goals | met |
| Upstream payload at least 90% of 4 bytes a cycle in the peak workload | 92.8% | RTL 8dbccc7, sign-off goals | met |
| Downstream payload (reported) | 95.2% | RTL 8dbccc7, sign-off goals | reported |
| Bench, coverage 90% of lines and branches, mutants | bench 17 of 17; lines 95.4%, branches 92.6%, mutants 90% | 16eabf1, sign-off run | met |
| Gate-level bench on the synthesized and final netlists, MBIST through the TAP | gatesim 24 of 24 | 16eabf1, sign-off run | met |
| Final netlist equal to the synthesized one and to the RTL | equiv 6 of 6, rtl 6 of 6 | 16eabf1, sign-off run | met |
| About 31,000 cells; `EVENT_COUNTERS` 4 to 12 | 49,403 logic cells at 4, the setting chosen; sign-off's size check passes | RTL 8dbccc7 | see below |
| Die fixed at 2,630.88 um, utilization at most 52% by the netlist that enters placement (PR-1) | 51.84% by the netlist, 54.1% placed; 62.6% by cells and SRAMs on the final die | 0d82717, `make check-floorplan`, sign-off | met |
| Four balanced scan chains, `port_oc_n` to `port_pwr_en` | 4 x 2,634 flops, one lockup latch; the shift simulation of the final netlist passes (2,890 bits a chain); its bad cases: see the run record | f57f922, `make signoff` | met |
| Signals on Metal1 to Metal5, every die port on a pad pin's Metal5 shape (PR-4) | routing 6 of 6 | 16eabf1, sign-off routing | met |
| Static IR drop at most 1.2% at the workload, 12 core supply pads (PR-3) | VDD 0.489%, VSS 0.537% at 110.8 mW (typical corner, the PHY's 25 mW an estimate; e58cee6: 0.489% and 0.537% at 110.9 mW) | 16eabf1, sign-off ir | met |
| Current density at most 56% of the DC limits at the workload | worst 42.5% (VDD Metal1; VSS Metal1 35.1%; closure run: 66.3%) | 16eabf1, `scripts/check_current_density.py` | met |
| Antennas, DRC, LVS | antenna 1 of 1; DRC: only the 800 um density windows that the PHY's empty footprint covers most, a fault of the deck on a black box; LVS 27 of 27 | 16eabf1, sign-off run | met, DRC a tool row |
| Density without the PHY's empty footprint | every window and the die within the kit's limits (lowest window 30.90%, Activ) | 16eabf1, `scripts/check_density.py` | met |

## Status

Closed: the specification and review records, the protocol models
(`make model`: 3 of 3, 539 s, at commit 47020b2), the reference model, the
full-size RTL of every unit (frozen at 8dbccc7), the PHY's views with its
core supply pins and Metal5 pad shapes, the self-checking bench,
constraints for the three modes, and the flow from synthesis to the GDS and
the hand-off views in one command. The floorplan is fixed at the outline
of RTL freeze. Sign-off's design, bench, coverage, mutants, gatesim, equiv,
rtl, size, structure, placement, grid, macros, crossings, sdc, constrained,
exceptions, corners, power, antenna, routing, ir, lvs and goals checks pass
on the release run and on the runs at e58cee6 and 16eabf1, and so do the
project's density, current density, four-state, bench-figure, clock and
scan checks. Sign-off's slack and clocks checks pass on the runs at
e58cee6 and 16eabf1: setup, hold and clock slew are met in every mode and
corner, and at 16eabf1 slew is met too.

The flow's repair now times what sign-off times: OpenROAD credits no clock
reconvergence pessimism once parasitics are loaded, so its repair sessions
leave the clock derate out and keep hold and setup margins of 0.1 ns, and
its estimates take Metal5 at the capacitance fitted to the extracted die
(`runs/21_repair_estimates.rst`). The tree stage's hold buffers fell from
10,146 to 651 and setup from -15.9 to -0.18 ns. The ECO stage then
stopped keeping the nets that pass an SRAM from repair, sizes the clock
leaves to their extracted load, and repairs hold in shift in a pass of its
own, which closed the last setup and hold misses
(`runs/23_eco_passes.rst`). It now also parts each clock buffer at a
tree's foot whose loads lie on both sides of an SRAM, handing one side's
loads to a buffer of the same parent on their side within the fanout
limit, and runs two repair rounds, which closed the clock slew
(`runs/24_eco_rounds.rst`). In three rounds, each net that its extracted
load takes over a slew or capacitance limit now gets a buffer at its
driver before design repair, which closed slew and all but two capacitance
pins (`runs/25_overloaded_nets.rst`).

Open, each with its figure in `signoff/pending`:

- Electrical: in shift at the slow corner, two `sg13g2_buf_1` of the
  `scan_en` tree drive 310.5 and 310.2 fF against 300 fF. The ECO looked
  for overloaded nets under func's case analysis, where `scan_en` is held
  at 0, and so did not read them. The flow now reads them with the test
  controls free. A trial of that on a copy of the routed database (6
  routing threads, finished by hand, not a clean-checkout run) left only
  the `jtag_tdo` pad over its limit in sign-off's electrical check, with
  slack 63 of 63 (setup 0.051 ns, hold 0.015 ns) and clocks 21 of 21; no
  whole sign-off run has judged it yet. The `jtag_tdo` pad sees
  0.25 pF past its tables, which every tristate pad of the kit ends at
  10 pF: the board's 10 pF and the 0.249 pF that the kit's Liberty gives
  the tristate pad's own pad pin.
- PCLK skew against the plan's 0.3 ns: 1.562 ns in the run at 16eabf1,
  the best so far, after three attempts.
- Two rows are faults of the command, each with the project's own check
  standing in: the density windows over the PHY's empty footprint, and the
  lane nets that have nothing to extract (both tried again in the run at
  16eabf1 with signoff 1.6d: the same two windows and the same 21 nets;
  `runs/layout_density.rst`, `runs/layout_lane_nets.rst`).
- Clock gates' clock inputs appear not to be among sign-off's 10,619
  clock pins (at f57f922 three gates of `u_upbuf0` read about 290 ps in
  the reading described next, and sign-off named none of them). Read on
  the final database of the run at 16eabf1 with typical cells, the slowest
  gate clock input, `u_core.g_upbuf[2].u_upbuf_ctl.g_entry[3].g_beat[1].u_gate`,
  sees 144.2 ps with the flow's typical parasitics and 160.7 ps with the
  ECO's slow-corner parasitics, against 150 ps; every other gate reads
  below 90 ps. These are estimates of the project's own reading, not
  sign-off figures.
- The die is larger than the plan's estimate: 49,403 cells with four event
  counters per port, against about 31,000.
- The design is one level, so sign-off has no flat-timing step.

## Using it

The project needs the installed `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. `rumur` (Debian) is needed for `make model` only.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its gate checks, sign-off's early constraint run on the placed die, the floorplan check and the own check scripts against their bad cases, the TAP's EXTEST bench among them |
| `make bench` | the twelve top-level bench runs |
| `make unit` | the unit benches of the RTL units and the TAP's EXTEST bench |
| `make place`, `make reports` | the flow through global placement, and its timing, density map and pictures |
| `make chains cts shift groute route eco final gds views` | the back end: scan chains, clock trees, the shift-mode balance, global routing with two repair rounds, detailed routing with antenna rounds, three ECO rounds on the extracted die in func and a setup and hold pass in shift, fill, the GDS with seal ring and fill, and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode) |
| `make signoff` | the flow from a clean checkout to the views, then the whole sign-off run and the project's own checks on the final database and netlist (density without the PHY's footprint, nets joined in place, current density, four-state simulation, bench figures, clocks on the extracted parasitics, scan shift and its bad cases); hours, not in CI |
| `make routed-picture` | a picture of the routed die |
| `make model` | the Murphi models of the link and router (539 s at 8 threads, not in CI) |

Build outputs go under `build/`. Each flow stage reruns only when the
content of its inputs changes; comments in the flow's scripts and settings
do not count. `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, and `ALLOW_OVERFLOW=N` lets global routing go on with
up to N overflowing global cells, which a run's record must then say. The
stage times of the release run are in `runs/22_release_run.rst`: about 75
minutes from synthesis to the final database on this machine, with detailed
routing and the ECO round taking most of it, then about 20 minutes to the
views and about 43 for the sign-off command and the project's checks.
