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

![Placed die](runs/placement_small.png)

The specification starts at [doc/specification.rst](doc/specification.rst);
the ports, registers and link protocol are in
[doc/interface.rst](doc/interface.rst).

## Targets and results

RESULTS_TABLE

## Status

STATUS_TEXT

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
