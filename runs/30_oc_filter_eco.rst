The over-current filter ECO: first run on release 1.2's die
============================================================

The over-current filter (the control page, Over-current) is applied to
release 1.2's final database as a functional ECO (``doc/eco.rst``). This
record covers its first run. A clean checkout of eb61bbd, cloned beside
the lock folder with an empty ``build/``, built release 1.2's die with
``make final``. The ECO's commits were then checked out in the same clone
and ``make signoff SIGNOFF_FLAGS=--record`` ran there, which reran none of
release 1.2's stages (make printed no changed input for any of them). The
ECO's stages failed three times on the way, each fixed in a commit of its
own and the run continued from the stage that changed, and the fourth try
of the ECO stage did not route clean and was stopped. So this is not the
single ``make signoff`` from a clean checkout that a release needs, and
release 1.3 is not cut.

Release 1.2 rebuilt
-------------------

The rebuild of release 1.2's die at eb61bbd gave the same final database as
release 1.2's own run (``runs/29_release_1_2.rst``), byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - MD5, both builds
   * - ``12_final.odb``
     - ``958b27d3df7a3facf033ca0e4c5d171e``
   * - ``12_final.v``
     - ``7ba53ddaec58fba5ba2734a15ab873ec``
   * - ``12_final.def``
     - ``b091d79f1769632ada155f34611602be``

Its stage times, at 2 threads and 12 for routing, with other runs beside it
for part of the time: synthesis 76 s, scan swap to grid 22 s, placement
243 s, chains, trees and shift balance 251 s, global routing 917 s,
detailed routing 1,500 s, the ECO stage 3,136 s, fill 21 s; about 103
minutes in all.

The patch
---------

The resynthesis of the patched RTL with the frozen script took 67 s. The
patch step found 50 new registers and the 21 changed ones of
``eco/registers.txt``, and matched the two registers that synthesis leaves
unnamed by their input cones:

.. code-block:: text

   Unnamed register _189093_ is _187092_ of the database (input cone of 13)
   Unnamed register _189094_ is _187093_ of the database (input cone of 13)
   Registers: 50 new, 21 changed
   Cone cells copied: 551; tie cells: 0
   Cells removed: 155
   Clock: 7 new leaves of 8, 8, 8, 8, 8, 8, 2 flops under u_pclk_l2_eco (sg13g2_buf_16) on u_pclk_l3_1453_out, driven by u_pclk_l3_1453, which had 5 loads
   Chains after: [2647, 2647, 2646, 2646] flops
   New cells moved out of the rows beside an SRAM: 4
   Cells added: 609 (50 flops, 551 cone cells, 0 tie cells, 8 clock buffers)
   Legalization: new cells moved 23.5 um on average, 124.7 um at most
   Nets cleared for routing: 868

No start cell moved. Every PCLK leaf near the register block already
drives eight flops (1,271 of the die's leaves do), so the new flops hang on
a new branch at the tree's depth. The 551 cone cells are mostly the read
multiplexer of ``rdata[7:0]``, whose cone reaches the event counters, the
mailbox and every register of the block; they stand from (1175, 860) to
(1981, 1945) um, and the 50 flops within 175 um of the register block's
centre at (1639, 1153) um.

Three faults of the ECO's own scripts were met and fixed:

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix
   * - The patch's detailed routing left ten shorts on one net over
       ``u_hdrstore`` after 20 iterations, in two development runs, the
       second with the global router's capacity below Metal5 over the
       SRAMs set to zero
     - a cone cell just past the SRAM's east end, in its rows, joined a
       net from the SRAM's south side, and the incremental route guided
       that net straight over the SRAM
     - new cells within 60 um of an SRAM's end in its rows are placed on
       the nearer side of the rows (f6abcb1)
   * - The patch's routing left 28 new two-pin nets between cone cells
       without a wire
     - the incremental global route gave them no guide
     - such nets move to nets made after the incremental route starts,
       and are routed again (9f6e507); after that, 0 violations and 0
       nets without a wire, in 1,726 s for the whole step
   * - The frozen ECO stage stopped in round 1: ``no buffer eco_drive_1_0
       created at the driver of eco_oc_net_779``
     - release 1.2's own ECO stage already made buffers of those names on
       the start die
     - ``eco/repair.tcl`` runs the frozen stage with its drive buffers and
       split leaves named apart (e15d2f7, then ce399dd, after the first
       mapping also renamed a settings variable)

Before its first round the ECO stage read the patched die as follows
(extracted, clocks not derated):

.. code-block:: text

   Round 1 before repair, in the func repair session
   slow corner, worst setup slack -8.045
   fast corner, worst hold slack 0.059
   tns max -399.89
   slow corner, endpoints missing setup 61, hold 0; violators of slew 67, capacitance 10, fanout 17

The worst paths, read with the slow SPEF of that measurement: the recovery
of the 50 new flops, at -8.4 ns, and ``rdata[7:0]`` and some ``oc_time``
bits, at down to -3.6 ns. The new flops' reset is a copied cone: the
resynthesized netlist drives their ``RESET_B`` from the register block's
reset gate (``func_q`` and the test-mode bypass), so the patch copied that
gate, an ``sg13g2_o21ai_1`` now driving 50 pins through 0.70 pF at 10.4 ns
of slew, where the start die drives the block's resets through a buffered
tree. The read multiplexer's copied cells drive their loads across the
block at up to 3.2 ns of slew. Both are slew and fanout misses that the ECO
stage's design repair buffers. A better patch would take each new flop's
reset from the start die's reset tree beside it, as it takes the scan
enable; that is not done yet.

Round 1 of the ECO stage then repaired the patched die on its estimate:

.. code-block:: text

   Round 1: 4 nets over a slew or capacitance limit on their extracted load buffered at their drivers
   Round 1: 44 cells added by design repair
   Round 1 after repair, changed nets estimated from the global route
   slow corner, worst setup slack 0.104
   fast corner, worst hold slack 0.1
   slow corner, endpoints missing setup 0, hold 0; violators of slew 8, capacitance 8, fanout 2
   Round 1: 50 new cells, 8 moved over 20 um by legalization, the farthest 59.0 um
   Round 1: 119 nets cleared for routing

Its detailed routing did not converge. The first pass went from 6,142
violations to 68 after 20 iterations, the second, after the antenna
round, from 258 to 136, and it stayed at 136 from its fourth iteration on.
The frozen stage rejects a round that leaves violations and keeps the die
of the round before, which here is the unrepaired patched die, so the run
was stopped in that pass, at about 95 minutes into the ECO stage. The
violations (44 shorts, 24 Metal2 spacing) lie round the register block, at
(1634, 1135) um for the first, on the nets of ``lane0_state_q[1]``,
``port_pwr_en[0]``'s flop and several copied cone cells, with 15 touching
VSS. Round 1 had put the new PCLK leaves up to ``buf_16`` and ``buf_8``
beside the 609 new cells, 44 repair buffers and 4 drive buffers, all within
the block's rows, which were already dense.

The first tries to make next, judged at the patch step's global route and
the ECO stage's first routing pass:

- take each new flop's reset from the start die's reset tree beside it,
  as its scan enable is taken, which removes the copied reset gate and its
  50-pin net, and with them most of round 1's repair near the block;
- place the read multiplexer's copied cells at their loads and drivers
  with the block's local density in view, rather than at the mean of
  their pins alone, so that they spread beyond the register block's rows;
- size the new clock leaves in the patch step from their estimated loads,
  so that round 1 does not grow them in place.

Not run: the ECO's fill, GDS, views and sign-off, so no figure of the
ECO'd die (frozen, goals, slack by mode and corner, power, IR drop,
gate-level bench, equivalence) exists yet; ``signoff run --release`` on
the ECO configuration; the chain report of the ECO'd die (the patch step's
own trace gives 2,647, 2,647, 2,646 and 2,646 flops). The stage times of
the ECO's stages against a full rebuild are the patch step's 1,726 s and
the resynthesis's 67 s so far, against about 103 minutes for release
1.2's die.

Endpoint counts of releases 1.1 and 1.2
---------------------------------------

``runs/29_release_1_2.rst`` left untraced why release 1.2's sign-off timed
4 fewer endpoints (101,163 against 101,167) and excepted 8 fewer (1,978
against 1,986). Both figures come from each mode's audit at the slow
corner: the timed figure sums the distinct path ends over func, shift and
mbist, and the excepted figure sums, over the modes and every exception
line, the pins that the line reaches. The lists were compared by name, and
reproduced with OpenSTA on each release's final database and sign-off
SPEF, matching the audit exactly.

The whole difference is antenna diodes. A diode's input has no timing arc,
so the timer takes it as an endpoint with no check, and it gets a required
time only from a path-delay exception that reaches it. ``async.sdc`` bounds
every path from the asynchronous inputs at 8 ns (``set_max_delay 8.0
-ignore_clock_latency``) and cuts their hold (``set_false_path -hold``), so
the diodes on those inputs' nets are timed in func and mbist, and
``sshub_shift.sdc``, which does not read ``async.sdc``, times none. Release
1.1 had 12 such diodes and release 1.2 has 10 (the router and the ECO's
antenna rounds put them on other nets once the clock tree and hold buffers
changed): 2 fewer in each of func and mbist makes 4 timed endpoints, and 2
fewer for each of the two lines in each of the two modes makes 8 excepted
ones.

.. list-table::
   :header-rows: 1

   * - Mode
     - Timed, 1.1
     - Timed, 1.2
     - Excepted, 1.1
     - Excepted, 1.2
   * - func
     - 30,276
     - 30,274
     - 987
     - 983
   * - shift
     - 40,615
     - 40,615
     - 12
     - 12
   * - mbist
     - 30,276
     - 30,274
     - 987
     - 983

No check lost anything that it judged in release 1.1. With the diodes left
out, the timed pins and their path-delay flags are the same by name in
every mode, the clock-pair endpoint sets are the same before and after the
exceptions, every register, macro pin and port that release 1.1 timed is
timed, and every startpoint of the six asynchronous outputs is still
bounded. The real loads on release 1.1's diode nets (``u_phy/reset_n``, the
reset synchronizer, ``u_pin_sync.meta[2]_reg/D`` and two scan inputs) are
bounded by the same line. Two bounds fell while staying met and were not
traced: ``port_oc_n[1]`` to ``u_pin_sync.meta[1]_reg/D`` from 1.868 to
0.241 ns of slack, and ``port_oc_n[2]`` to ``meta[2]_reg/D`` from 1.795 to
0.626 ns. The reproduction covered the slow corner only, where the audit
runs.
