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
own and the run continued from the stage that changed. So this is not yet
the single ``make signoff`` from a clean checkout that a release needs, and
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
