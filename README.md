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

Figures name the commit and the run that made them. Timing here is at
global placement with ideal clocks and estimated wires, so every timing
figure is an estimate; the PHY's timing rests on its own abstract views.
Nothing here has been routed or signed off yet.

| Target (specification) | Measured | Commit, run | State |
|---|---|---|---|
| PCLK 125 MHz, slow corner, 240 ps uncertainty, 5% derates: placed setup within 5% of the period (-0.40 ns) | `func` and `mbist`: +0.75 ns on every endpoint but two; the two boundary-scan captures of `spi_cs_n` and `spi_mosi` miss their 8 ns crossing bound by 9.83 ns | 8dbccc7, `runs/12_router_offers.rst` | met but for the two paths; see below |
| TCK 20 MHz in `shift` | +1.75 ns | 8dbccc7, `runs/12_router_offers.rst` | met at placement |
| Hold at the slow and fast corners | -1.04 ns at the PHY's PIPE inputs with ideal clocks | 8dbccc7, `runs/12_router_offers.rst` | open: for the clock tree |
| Constraints by mode, I/O budgets, crossings bounded at 8 ns | sign-off's early run: sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3 | 44dafb8, early run on the placed die | met |
| Header latency at most 17 cycles | 16 cycles | 1bfed50, bench run `latency` | met |
| Upstream payload at least 90% of 4 bytes a cycle in the peak workload | 92.8% | 1bfed50, bench run `workload` | met |
| Downstream payload (reported) | 95.2% | 1bfed50, bench run `workload` | reported |
| Bench on RTL | 12 of 12 runs; sign-off bench 17 of 17, coverage 3 of 3 | 1bfed50, `runs/11_signoff_function.rst` | met |
| Mutants: 85% of 30, 70% of 20 in control logic | 27 of 30 (90%), 19 of 20 in control logic | 19541cf, `runs/11_signoff_function.rst` | met |
| About 31,000 cells; `EVENT_COUNTERS` 4 to 12 | 54,613 cells at 8 (first synthesis); 49,403 at 4, the setting chosen | flow run 07; 8dbccc7 synthesis | see below |
| Utilization 52% (cells after scan, SRAMs, PHY and keep-out in the core) | 51.8% at the floorplan, 54.1% placed; core 1905.12 um, die 2630.88 um | 8dbccc7, `runs/12_router_offers.rst` | met |
| Signals on Metal1 to Metal5, grid on TopMetal1, TopMetal2 and Metal5 over the SRAMs, fed by the 12 core supply pads | held by the floorplan check and the CI gate | 8dbccc7 | met at placement |
| Static IR drop 2% per rail at 1.25 times the peak power (1.6% at the workload) | not measured | | open: needs the routed die |
| Current density 70% of the DC limits at 1.25 times (56% at the workload) | not measured; the check script exists | | open: needs the routed die |
| DRC, LVS, antennas, full sign-off in every mode and corner | not run | | open |

## Status

Closed: the specification and review record, the protocol models, the
reference model, the full-size RTL of every unit, the PHY's views, the
self-checking bench (all twelve runs pass on RTL), constraints for the three
modes, and the flow through global placement on the designed floorplan, with
placed setup met in every mode except for the two paths below.

Open:

- The two boundary-scan captures of `spi_cs_n` and `spi_mosi` run from the
  specification's 16 ns SPI input budget on SCK into TCK flip-flops. The
  specification bounds every crossing at 8 ns, and that bound counts the
  16 ns spent outside the die, so these two paths cannot meet it in any
  layout. They are constrained as the limits ask and reported as misses.
- The die is larger than the plan's estimate: 49,403 cells with four event
  counters per port, against about 31,000. Every unit came out above its
  estimate; the links, upstream buffers, router and merge most. The core
  grew to 1905 um to keep 52% utilization.
- The back-end stages are written and ran once to global routing
  (`runs/14_backend_first_pass.rst`): four scan chains of 2,634 flops, the
  clock trees with the TAP's TCK branch balanced in shift, and hold met at
  the slow corner. PCLK's 3.9 ns insertion delay leaves the PIPE transmit
  paths about 1.3 ns of their 5.2 ns, so the tree likely needs a short
  branch for the PIPE registers; setup after the tree is not yet judged,
  and global routing had not converged. Routing, GDS, the power
  and IR analysis and the whole sign-off run are still to come. The design
  is not signed off.

## Using it

The project needs the installed `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. `rumur` (Debian) is needed for `make model` only.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the flow through global placement with its gate checks, sign-off's early constraint run on the placed die, the floorplan check and the own check scripts against their bad cases |
| `make bench` | the twelve top-level bench runs |
| `make unit` | the unit benches of the RTL units |
| `make place`, `make reports` | the flow through global placement, and its timing, density map and pictures |
| `make model` | the Murphi models of the link and router (about six minutes, not in CI) |

Build outputs go under `build/`. Each flow stage reruns only when the
content of its inputs changes.
