First whole sign-off run of the routed die
==========================================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran at commit
f21c04f in ``build/flow``, whose stages up to detailed routing had been
built by the flow files of commit 3e4abac (identical to f21c04f's; the
stamps of every stage matched, so make reran nothing before ``final``).
The stages through placement were those of ``runs/17_mailbox_onto_buffer.rst``;
synthesis and the scan swap came from the first pass's build, whose inputs
had the same content. The sign-off command wrote ``runs/signoff.csv``.

Stage times
-----------

.. list-table:: Stage times of the run, 2 threads but detailed routing (12)
   and sign-off (12 jobs)
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, scan swap (first pass's build)
     - 70 s, 5 s
   * - floorplan, SRAMs, power grid
     - 16 s
   * - placement
     - 334 s
   * - chains, clock trees, shift balance
     - 4 s, 211 s, 229 s
   * - global routing, repair, second global routing
     - 1,164 s
   * - detailed routing, one antenna round, routing again
     - 1,393 s
   * - fill and the final database
     - 36 s
   * - seal ring and stream with fill
     - 12 minutes (the stream 720 s)
   * - hand-off views (LEF, SPEF, Liberty and SDC, a session each)
     - 4.5 minutes
   * - the sign-off command
     - 39 minutes, LVS the longest check (2,339 s), DRC 2,111 s

Detailed routing
----------------

The router went from 22,336 violations after its first iteration to 4,668,
4,121, 76, 9, 9 and none after its seventh, in about 15 minutes. The
antenna check then found 155 nets; 420 diodes went in, and the second
routing ended with no violations after four iterations. Ten nets still
broke the antenna rule. Wire length was 5.52 m (Metal2 18%, Metal3 30%,
Metal4 22%, Metal5 28%) with 562,293 vias.

Verdict
-------

The run ended ``SIGNOFF FAIL``: 18 checks passed, and crossings, macros,
antenna, ir, parasitics, clocks, electrical and sdc failed outside the
pending list of the time, which named only slack, routing and drc. The
pending list now holds a row for each of them with its figure and cause.

::

   PASS  lock, design, bench (17 of 17), placement, size, structure,
         equiv (6 of 6), grid (11 of 11), corners, coverage, exceptions,
         constrained, gatesim (24 of 24), power, mutants, rtl (6 of 6),
         lvs (27 of 27), goals
   OPEN  slack (42 of 63), routing (5 of 6), drc (3 of 11)
   FAIL  antenna (10 nets), parasitics (21 lane nets without wires),
         electrical (1 of 28), crossings (10 of 21), sdc (28 of 34),
         clocks (17 of 21), macros (14 of 15)
   ERROR ir: the PHY's supply pins are on no supply net
   N/A   rebuilt, frozen, levels, faults, record (written, not compared)

Figures of the run (``runs/signoff.csv`` holds the main ones):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack, func, slow / typical / fast
     - -11.96 / -10.50 / -9.62 ns (the boundary-scan captures of ``spi_cs_n``)
   * - worst hold slack, func, slow / typical / fast
     - -0.613 / -0.723 / -0.732 ns
   * - shift, worst setup slack at the slow corner
     - +1.44 ns
   * - mean clock arrival, slow corner: PCLK, TCK (func), TCK (shift), SCK
     - 4.24, 3.15, 3.87, 1.90 ns
   * - clock skew, port skew, worst clock slew
     - 2.58 ns, 1.70 ns, 776 ps
   * - power at the workload (typical corner), of it macros
     - 103.0 mW, 2.90 mW
   * - placed cells, cell area, utilization (sign-off's count)
     - 74,755, 1.432 mm2, 67.4%
   * - wire length, vias, router violations
     - 5.52 m, 562,293, 0
   * - DRC markers counted
     - 552

What the failures say
---------------------

- Setup: apart from the boundary-scan pair, the worst paths (to -4.09 ns,
  an MBIST comparator and the LTSSM timer of link 1) run through single
  small gates driving 160 to 480 fF at the extracted slow corner, where
  repair at global routing saw far less; and the PCLK mux alone adds
  0.77 ns with 301 fF on its output. Those read in the final database join
  cells on both sides of a thin SRAM: ``_125461_`` (a ``nand2_2`` at
  (874.6, 948.8) um, just south of ``u_hdrstore``) drives three loads at
  y = 1,047 to 1,055 um, north of it, and ``_165175_`` and ``_125452_``
  cross it the other way, so each wire passes round the SRAM's end. The
  placer does not know that an SRAM blocks Metal2 to Metal4. A repair round
  on the routed database with the extracted parasitics is the next step,
  and the placement of logic around the thin SRAMs the one after.
- Hold: 401 endpoints at the slow corner and 993 at the fast one miss, by
  up to 0.73 ns; hold was repaired after the tree stage, with placement
  parasitics, and not since.
- DRC: besides the density windows, 520 NW.b1 markers lie along the top
  edge of ``u_upbuf2``, where the first row of cells stands 2.2 um above
  the SRAM's edge. The row cut needs a halo.
- sdc: the TAP and SPI budgets were set from the mean clock arrival for
  their minimum as well as their maximum, which the check reads as easing
  hold by that arrival. With the input minimums counted from the pin's
  clock, a run of the sdc check alone on the same database
  (``signoff run --only sdc``, separate output folder, 604 s) passed the
  input items, 31 of 34; the three output items still read the budgets
  3.15 ns (TCK) and 1.90 ns (SCK) short, and setting the output maximum
  from the pin's clock in place of the mean arrival did not change that
  reading, so it was left as it was.
- crossings: the entries of the configuration named registers without
  the ``_reg`` of the netlist's register cells, and 177 crossings in func
  matched none of them. With the names as the netlist gives them
  (``NAME_reg``, or ``NAME[*]_reg`` for a vector), a run of the crossings
  check alone on the same database (``signoff run --only crossings``,
  separate output folder) passed every item, 21 of 21 but the pending row
  that it no longer needed.
- ir and macros: the PHY's black-box LEF has no supply pins. Until it has,
  the static drop and the current density cannot be measured; the
  project's current-density script fails for want of current files.

The project's own checks
------------------------

``make signoff`` ran them after the sign-off command:

.. list-table::
   :header-rows: 1

   * - Script
     - Result on the final netlist or database
   * - current density (``scripts/check_current_density.py``)
     - CURRENT DENSITY FAIL: the check could not run, since the IR check
       wrote no current files
   * - four-state simulation (``scripts/sim_fourstate.sh``)
     - FOURSTATE PASS: no control output unknown in or after reset
   * - bench figures (``make bench``, ``scripts/check_figures.py``)
     - 12 of 12 runs pass; upstream 92.8%, downstream 95.2%, header
       latency 16 cycles; FIGURES PASS
   * - clocks (``scripts/report_clocks.tcl``, estimated parasitics)
     - CLOCKS PASS; PCLK at the slow corner 3.10 to 4.34 ns (mean 3.84,
       skew 1.24 ns), TCK in shift 2.96 to 4.47 ns (mean 3.70, skew
       1.52 ns), SCK 2.24 to 2.28 ns
   * - scan shift (``scripts/sim_scan.sh``)
     - SCAN PASS: 4 chains of 2,634 flops shift 2,890 bits each, none wrong
       or unknown (350 s)
   * - scan bad cases (``tests/cases/run_scan_cases.sh``)
     - 4 of 4 cases fail the simulation as expected; the unmodified
       netlist passes

The clock script's figures rest on estimated parasitics and differ from
sign-off's extracted ones (PCLK mean 4.24 ns at the slow corner). The
MBIST runs of the bench passed on the final netlist within sign-off's
gatesim check. ``make signoff`` took 4,368 s from the final stage on,
and ended with an error because the sign-off command and the current
density script failed.
