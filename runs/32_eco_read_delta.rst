The ECO with the read data's delta logic and the memory test mend
==================================================================

This record covers one ECO'd die of release 1.2, which carries the
over-current filter and the memory test engines' reset mend, with the read
data now patched by hand-written delta logic rather than by a copy of the
resynthesized read multiplexer. It also records the defects mended at the
same time: the PHY model's undefined lanes, the scan chains that CI did not
check, and a crossing reason that did not hold.

How the run was made
--------------------

Release 1.2's die was built in this checkout at f9a2e1c from an empty
``build/``, with the project's flow inputs unchanged since release 1.2.
Its ``12_final.odb`` has MD5 ``958b27d3df7a3facf033ca0e4c5d171e``, the
same as release 1.2's own run. The ECO's resynthesis and patch step ran
during development with the inputs that b12ecd8 holds, and ``make signoff
SIGNOFF_FLAGS=--record`` at b12ecd8 then found them current by content and
ran the repair stage, fill, the GDS, the views, sign-off and the project's
checks. The checkout stands beside the locked files, so ``lock`` ran.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time
   * - release 1.2's die, from an empty build (at f9a2e1c)
     - about 77 minutes, synthesis 50 s, placement 165 s, detailed
       routing 1,156 s
   * - ECO resynthesis, with the delta logic's mapping
     - 55 s
   * - patch step
     - 587 s
   * - repair stage (three func and two shift rounds)
     - 2,366 s
   * - fill
     - 20 s
   * - GDS
     - 686 s
   * - sign-off command
     - 1,664 s (LVS the longest)

Other runs shared the machine for part of the time: the repair stage on the copied
multiplexer's patch, and a CI rehearsal.

The memory test engines' reset
------------------------------

An ``rst_n`` that cuts a memory test cleared each group's ``bist_en`` in
the same instant as ``bist_men``, since both sat in one always block on the
asynchronous reset. The macro under test had an operation at the last edge
with A_BIST_EN high and saw A_BIST_EN low at the next one, against the
datasheet's rule of a cycle with no operation on each side of an
A_BIST_EN change. ``eco/mbist_reset.patch`` clears ``bist_en`` at the
first PCLK edge that sees the reset, with ``bist_men`` still cleared at
once. No other engine or wrapper drives A_BIST_EN, and the wrappers pass
it through.

The new unit bench ``tb_mbist_reset`` starts all three groups through the
TAP and pulls the pad reset low between two PCLK edges, 1,234 to 3,900
cycles after busy rises, while each group has a macro with A_BIST_MEN high.
Its four runs keep PCLK running, or stop it during the reset and start it
again before or after the release, and keep the start request high or let
the TAP clear it. An own monitor checks the idle rule at every macro and
every edge, and the bench checks that the test stops, that MBIST_STATUS
reads zero, that the test is not run again, and that a new test then
passes.

.. list-table::
   :header-rows: 1

   * - RTL
     - Outcome
   * - release 1.2 (``rtl/``)
     - 0 of 4 runs pass; the SRAM model stops each at the first PCLK edge
       after the reset (or after the restart) with "memory enabled next to
       an A_BIST_EN change", in ``u_upbuf1``, ``u_upbuf2``, ``u_upbuf3``
       and ``u_dnbuf``
   * - patched (``build/eco/src/rtl``)
     - 234 of 234 checks pass, 28 A_BIST_EN changes seen at the macros in
       each run
   * - patched, the existing unit benches
     - 370 of 370 checks pass, among them ``tb_mbist``'s cycle counts of
       an ordinary test, which are unchanged

On the die, the three ``bist_en`` registers keep their names and places
and take a tie cell each on their reset pin; ``equiv`` and ``rtl`` prove
the result against the resynthesized netlist and the patched RTL.

Weaknesses left: with the reset between 1,000 and 4,000 cycles the 64-row
mailbox macro is never the one under test at the reset, and an RTL bench
cannot show a reset at a clock edge. ``bist_en`` now samples the
asynchronously asserted reset as data, so the first edge after it can be
metastable; both enables are low by then and the next edge clears it,
which is reasoning and not a tool's result.

The read data's delta logic
---------------------------

In the earlier ECO runs the eight read data registers took a copy of the
resynthesized read multiplexer: 494 cells spread over up to 953 um, and
the read from ``addr[6]`` to ``rdata[1]`` missed setup by 0.239 ns at
sign-off (``runs/31_oc_filter_eco_rework.rst``). On release 1.2's die the
same reads have 2.06 to 2.90 ns of slack, and 0.37 ns into ``rdata[2]``
(extracted, slow corner, the func constraints, on ``12_final.odb``).
Release 1.2 reads zero at OC_FILTER's word, so the patched next state of
``rdata[7:0]`` is release 1.2's ORed with OC_FILTER while the bus
sequencer is in its register state at that word. ``eco/rdata_delta.sv``
holds that logic, ``eco/delta.txt`` binds it to the start nets, and the
read data registers keep their start cones.

The first delta failed ``equiv`` on all eight registers, in 48 s on the
patched database. A simulation of both netlists' cones with every register
free found two causes. Synthesis keeps the five OC_FILTER bits that reset
to 1 inverted, in flops that reset to 0. And ``equiv`` compares next states
with the registers free, where the bus state need not be one-hot: there
the resynthesized netlist lets the mailbox and drain states hold
``rdata`` ahead of the register state. With both in the delta, 4,000
random cases agreed, and sign-off's ``equiv`` and ``rtl`` passed on the
patched database (21 s and 464 s).

.. code-block:: text

   Registers: 50 new, 16 changed
   Delta logic: 34 inputs and 8 outputs bound; 46 cells in its netlist (435 new cells so far)
   Cone cells copied: 382; tie cells: 3; netlist cells found in the start die and reused: 51; new registers on a start register's reset net: 50
   Cells removed: 31
   Spreading at density 0.7 in 20 um bins: new cells moved 46.8 um on average, 187.5 um at most
   Chains after: [2647, 2647, 2646, 2646] flops
   Cells added: 443 (50 flops, 382 cone cells, 3 tie cells, 8 clock buffers)
   Legalization: new cells moved 8.3 um on average, 83.8 um at most
   Nets cleared for routing: 609, 609 of them moved to new nets, 0 joined to a port kept
   Routing violations: 0; nets left without a wire: 0 []

The patch step took 587 s. The 382 copied cells include the delta logic's (46 in its netlist);
with the copied read multiplexer the same step added 548 cells, removed
157 and cleared 890 nets.

Before repair, extracted, at the slow corner with the func constraints:

.. list-table::
   :header-rows: 1

   * - Patched die
     - Worst setup
     - TNS
     - Reads into ``rdata[7:0]``
   * - copied read multiplexer
     - -9.99 ns (``oc_time[26]``)
     - -149.96 ns
     - -2.84 ns (``rdata[0]``) to 0.20 ns
   * - delta logic
     - -3.04 ns (``oc_time[20]``)
     - -8.86 ns
     - -0.01 ns (``rdata[2]``) to 2.39 ns

The repair stage ran its three func rounds and two shift rounds. Its own
reading after each func round (func mode, slow corner, extracted, the
clock derate replaced by the repair margins), against the same stage run
on the patch with the copied read multiplexer beside this run:

.. list-table::
   :header-rows: 1

   * - Round
     - Copied multiplexer: worst, TNS, endpoints
     - Delta logic: worst, TNS, endpoints
   * - 1
     - -2.253 ns, -26.32 ns, 27
     - -1.183 ns, -7.49 ns, 9
   * - 2
     - -0.358 ns, -0.40 ns, 3
     - -0.544 ns, -3.38 ns, 8
   * - 3
     - -0.474 ns, -0.51 ns, 2
     - 0.069 ns, 0, 0

After round 1 the delta run's misses were the filter's own time counters
(``oc_time[24]`` to ``oc_time[31]``, -1.13 ns in a one-corner reading with
the sign-off constraints), a ripple of copied cells whose last gates
drove long wires; rounds 2 and 3 sized them. The copied multiplexer's die
ended at -0.37 ns into ``rdata[6]`` in the same one-corner reading. The
stage took 2,366 s (3,101 s on the copied multiplexer, with other runs
beside both), and no start cell moved or kept a larger size.

The other defects
-----------------

PHY model lanes. The lock's lane package now starts every far end with
nothing attached. The new bench ``tests/unit/phy`` simulates the PHY model
alone, with nothing writing the package, and checks that ten receiver
detections in P2 (each lane, then all five) are answered with
``rx_status`` 0 and that ``rx_lfps`` stays 0 and known on every edge.

.. list-table::
   :header-rows: 1

   * - Lane package
     - Icarus
     - Verilator
   * - before the lock's change
     - fails: ``rx_lfps`` unknown on 1,305 edges, ``rx_status`` unknown
     - fails at seed 1 (``rx_status`` 3 on every lane); passes on 11 of
       seeds 1 to 100, where the random start values happen to say that
       nothing is attached
   * - the lock's package
     - passes
     - passes, seeds 1 to 100

Seven broken copies of the package (a receiver present, warm reset LFPS,
an unknown LFPS, a late lock) each fail their own check.

Scan chains in CI. ``make ci-flow`` now runs the chains stage (2 s) and
``scripts/check_chains.tcl``, which reads the chain settings and traces
each chain by its connections. On release 1.2's stitched database and on
its final one it reads four chains of 2,634 flops, one lockup latch, and
passes 7 of 7 checks. Seven bad cases each fail with their finding: three
chains, swapped pads, a flop moved between chains (2,633 and 2,635), a
chain cut, a loop, the lockup latch bypassed, and a synchronizer's first
stage at a chain's end. ``make signoff`` runs the check on the ECO'd
die's final database too. The CI rehearsal at b12ecd8, on a clean clone
with an empty HOME, passed in 973 s.

Crossing reason. The sign-off entry that exempts EXTEST's drive of the
board outputs in func and mbist now leaves ``port_pwr_en`` to an entry of
its own, whose reason is the 8 ns bound on the asynchronous outputs; the
shift mode leaves those pads out because they carry the chain ends.

Sign-off of the ECO'd die
-------------------------

.. code-block:: text

   SIGNOFF OPEN sshub_eco (not signed off): 27 passed; open: drc, parasitics, electrical; not applicable: rebuilt, levels, faults, record

The three open checks fail on exactly the items of release 1.2's pending
rows: ``jtag_tdo``'s pad at 10.25 pF (10.24 pF typical and fast) in every
mode, the 21 PHY port nets with nothing to extract, and the density
windows at (1200, 400) and (1600, 400) um. ``slack`` passes 63 of 63,
``frozen`` 7 of 7 (no change to ports, pins, pin order, outline,
placement or clock tree, and no exception that matches nothing), ``goals``
8 of 8 (456 cells added, 31 removed, 0 moved, 0 resized, 1,245 nets
rerouted), and ``lock``, ``equiv``, ``rtl``, ``gatesim`` (24 of 24),
``bench`` (17 of 17), ``crossings`` (22 of 22), ``lvs`` (28 of 28),
``routing``, ``antenna``, ``clocks``, ``power`` and ``ir`` all pass.
``mutants`` passes at 90% (95% of the control mutants), with the
survivors that it lists in ``sshub_evcnt_counter``, ``sshub_rstsync`` and
``sshub_link_rx``, none in the ECO's logic. ``record`` wrote the
configuration's 17 figures to ``runs/signoff.csv``.

.. list-table:: Worst slack in ns, release 1.2 (its ``--release`` run) and this die
   :header-rows: 1

   * - Mode, corner
     - setup, 1.2
     - setup, ECO
     - hold, 1.2
     - hold, ECO
   * - func, slow
     - 0.124
     - 0.120
     - 0.319
     - 0.314
   * - func, typ
     - 1.967
     - 1.940
     - 0.182
     - 0.183
   * - func, fast
     - 3.007
     - 2.993
     - 0.024
     - 0.076
   * - shift, slow
     - 1.703
     - 1.702
     - 0.319
     - 0.314
   * - shift, typ
     - 3.021
     - 3.020
     - 0.182
     - 0.183
   * - shift, fast
     - 3.755
     - 3.755
     - 0.076
     - 0.076

The mbist mode reads the same as func at every corner in both dies.
The worst setup path is the EXTEST capture of ``up_vbus`` into
``u_tap.dr[4]`` (0.120 ns). Power 94.168 mW (93.664 mW on release 1.2, an estimate with the
PHY's 25 mW), IR drop 0.483% (5.79 mV), 49,898 logic cells, cell area
1,199,763 um2, wire length 5,157,397 um.

The project's checks on the ECO'd die, from the same ``make signoff``:
density without the PHY's footprint (lowest window 30.48%, Activ), every
net joined in place (45), current density 45.2% at most (limit 56%), the
four-state simulation (only ``jtag_tdo`` high impedance), the patched
bench's figures (92.8%, 95.2%, 16 cycles), the clocks (PCLK from 3.395 to
4.234 ns at the slow corner, mean 3.637 ns, spread 0.839 ns; clock gates'
pins at most 146.9 ps of slew), and the chain check on the final database
(2,647, 2,647, 2,646 and 2,646 flops, one lockup latch, 7 of 7).
The scan shift of the final netlist passes through the four chains
(2,903 bits each, 0 wrong, 0 unknown), and its four bad cases each find
their fault (4 passed, 0 failed). ``make signoff`` ended with exit 0.

``signoff run signoff/sshub_eco.toml --release`` on the same database:
``SIGNOFF FAIL`` on exactly ``drc``, ``parasitics`` and ``electrical``,
with the same items, as on release 1.2, since the release bars take no
pending row; the other 28 checks pass, among them ``record`` (19 of 19
against the figures that the run above wrote).

.. image:: routed_eco.png
   :width: 500
   :alt: The ECO'd die, routed

Open
----

- Release 1.3 is not cut. Its ``make signoff`` must run once from a
  clean checkout with an empty ``build/`` (about three and a half hours
  here); this run found release 1.2's die and the ECO's resynthesis and
  patch step already built from the same inputs in the same checkout.
- The items of release 1.2's pending rows: ``jtag_tdo`` at 10.25 pF, and
  the drc and parasitics faults of the command, with the project's own
  checks standing in.
- The memory test bench with ``rst_n`` never catches the 64-row mailbox
  macro under test at the reset, and no tool judges the metastability of
  ``bist_en`` sampling the asynchronously asserted reset (reasoned safe
  above).
- The PHY model's bench has no bad case for a detection left
  unanswered, since no broken package can make one.
- The control unit bench still runs on release 1.2's block (review
  OC-5).
