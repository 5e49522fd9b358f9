Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. A second review of
the plan followed, and a third review took the plan's revisions after the
first full pass through the flow. Each finding below gives the failing
case, the fix that the specification now carries (or the reason for none),
and the bench run, flow run or check that covers it. The first two reviews
also give a severity. Bench runs are named by their ``+test=`` argument
(see :doc:`verification`). A check marked open has not yet run on the
revised design, and its result is entered when it has.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Credits inferred from fullness: the host holds four credits when the
       header store fills, so headers 17 to 19 find no slot; payload regions
       overflow the same way, upstream too.
     - serious
     - Credits are counted. A credit is granted only while the partner's
       credits stay below four, below the free header entries and below the
       free payload regions plus two (amended by SR-3); a payload that still
       finds no region is not stored and is replaced by DPPABORT when sent
       from the hub.
     - runs ``credits`` and ``workload`` (occupancy assertions)
   * - DR-2
     - Over-current on a port in mid-burst: its headers hold slots for ever
       and credits are withheld for good.
     - serious
     - A header for a port outside U0, U1, U2, U3 and Recovery takes no
       slot; a port that leaves those states frees its slots and regions.
     - run ``overcurrent``
   * - DR-3
     - A hot reset of port 2 while the merge is in its DPP clears the buffer
       that the rest of the packet and any retry need.
     - serious
     - A port reset covers the link, the receive header buffer and the write
       side of the buffer; the read side stays live until the host has
       acknowledged every header from that port.
     - run ``port_reset``
   * - DR-4
     - The SPI logic cannot leave reset while SCK is idle; reads before the
       PHY locks get no answer.
     - serious
     - ``spi_cs_n`` high resets the frame logic asynchronously and its fall
       releases it; a frame under way when ``rst_n`` rises is ignored; reads
       return not ready while the PCLK domain is in reset.
     - run ``spi``
   * - DR-5
     - Memory test started in mid-traffic breaks the macros' idle-cycle rule,
       forwards March data upstream and reruns after ``rst_n``.
     - serious
     - A start holds the PCLK logic in reset, keeps both enables low around
       every ``A_BIST_EN`` change, leaves the buffers empty and is
       acknowledged and cleared by the TAP.
     - run ``mbist``
   * - DR-6
     - The TAP has no power-up reset, so it can power up in EXTEST.
     - serious
     - Superseded in part by SR-6: the TAP is reset only by ``jtag_trst_n``
       and Test-Logic-Reset, as IEEE 1149.1 requires, and the board must pull
       ``jtag_trst_n`` low (integration notes). A power-up with
       ``jtag_trst_n`` floating high and TCK idle is not supported.
     - run ``tap`` (power-up with ``jtag_trst_n`` low)
   * - DR-7
     - At depth 1 with the depth register still 0, SET_ADDRESS with route
       string 3 goes to port 3.
     - serious
     - A depth-valid bit; until it is set every packet goes to the hub
       endpoint.
     - run ``enum``
   * - DR-8
     - The planned link band cannot hold the five links at 52%.
     - serious
     - The band spans the core east of the keep-out, utilization counts
       SRAMs and blocked areas, macros are staggered so half of every height
       stays open, and the floorplan script checks it.
     - placement run and the floorplan check
   * - DR-9
     - Shift-mode port registers on the TAP's short TCK branch and behind the
       PCLK mux differ by about 2.5 ns.
     - serious
     - The TAP's TCK branch is balanced to the muxed trees.
     - sign-off clock check in ``shift`` (after the clock tree)
   * - DR-10
     - Two maximum payloads with their CRC-32 need 258 rows of 256.
     - serious
     - Buffers hold payload bytes only; CRC-32, length and abort flag sit in
       flip-flops.
     - run ``retry``
   * - DR-11
     - Deferred headers had no path upstream.
     - minor
     - The router is a merge source.
     - run ``deferred``
   * - DR-12
     - The header store is read on the forward path after all; a 16-byte
       header needs two writes.
     - minor
     - Read cases and the two writes are specified.
     - runs ``deferred`` and ``latency``
   * - DR-13
     - Memory test group G2 spanned the macro column.
     - minor
     - Groups follow the floorplan.
     - placement picture
   * - DR-14
     - Shift mode left the PHY's PIPE pins unclocked.
     - minor
     - PCLK kept in ``shift`` with the PIPE paths bounded; PIPE outputs idle
       and the receive register wrapped in test mode.
     - sign-off constraint check in ``shift``
   * - DR-15
     - Current density judged at the wrong current.
     - minor
     - 56% of the DC limits at the workload's current.
     - the project's current-density check (after routing)
   * - DR-16
     - PIPE receive hold at the slow corner.
     - minor
     - Hold padding by the tree stage's repair, which met hold on the PIPE
       inputs at both corners; with 3.8 ns of insertion the PIPE transmit
       paths kept +0.83 ns, so no short branch is needed
       (``runs/15_macro_edge_channels.rst``).
     - hold at slow and fast in sign-off (after the clock tree)
   * - DR-17
     - Asynchronous outputs unbounded; the 4 mA pad takes 8.6 ns into 10 pF.
     - minor
     - Bounded at 8 ns; 30 mA pads on the outputs under that bound,
       which keep about 0.31 ns of it against about 0.15 ns with 16 mA
       pads; 16 mA pads on ``spi_miso`` and the tristate ``jtag_tdo``,
       whose budgets leave over 10 ns (integration notes, output drive).
     - sign-off constraint and SDC checks
   * - DR-18
     - Cell table short of the estimate.
     - minor
     - Wrapper row added.
     - first synthesis count
   * - DR-19
     - PHY pads did not fit its edge.
     - minor
     - Two staggered rows at 45 um.
     - PHY abstract

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Upstream payloads were stored without their CRC-32, so the upstream
       link would send a fresh CRC-32 that matches a payload corrupted on the
       cable, and the host would accept bad data.
     - serious
     - Each upstream region keeps the received CRC-32 word in flip-flops;
       it is sent unchanged, on resends too.
     - run ``retry``
   * - SR-2
     - Freeing a port's slots when it leaves U0 also frees them on entry to
       Recovery, so an unacknowledged header or a deferred one is lost.
     - serious
     - Slots and regions are kept through Recovery (and U3); headers for a
       port in Recovery are queued in the store.
     - run ``deferred``
   * - SR-3
     - With at most two credits when both regions are free, an idle partner
       never holds four credits and its credit timer forces Recovery every
       5 ms.
     - serious
     - Four credits when idle; credits withheld as regions fill (rule in
       DR-1); a payload with no free region is not stored.
     - run ``credits``
   * - SR-4
     - A warm or hot reset from the host leaves upstream buffers waiting for
       acknowledgements that never come, and the old hub depth valid.
     - serious
     - A reset on lane 0 clears all packet state, the host's credits and the
       depth-valid bit, hot-resets the downstream ports and interrupts the
       microcontroller.
     - run ``resets``
   * - SR-5
     - A new header can overtake an older one waiting in the store when a
       credit returns just before it commits.
     - serious
     - The direct path is taken only when no older header for that port
       waits; otherwise headers go in arrival order.
     - run ``deferred``; router and header store model
   * - SR-6
     - Resetting the TAP from ``rst_n`` breaks IEEE 1149.1 and board test of
       the ``rst_n`` net.
     - serious
     - The TAP is reset only by ``jtag_trst_n`` and Test-Logic-Reset.
     - run ``tap``

Review of the revised plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 38 34 20

   * - Finding
     - Failing case
     - Fix
     - Covered by
   * - PR-1
     - The utilization count did not say which cells it counts. The plan
       counted placed cells, while the flow counts the netlist before
       placement. At the fixed core the netlist gives at most 52% and the
       placed die 54.1% once placement has added its buffers. The
       floorplan check allowed 3 points either way, so both counts passed
       it.
     - Utilization counts the standard cells of the netlist that enters
       placement (scan-replaced, synthesis buffers removed), the SRAMs, and
       the parts of the PHY and keep-out inside the core, at most 52%. The
       placed and final figures are reported beside it. The outline stays
       fixed at a 2,630.88 um die and a 1,905.12 um core.
     - The floorplan check holds that count at the fixed core to at most
       52% within the step of the row and site grid, with no wider
       tolerance, and reports the placed figure: 51.84% by the netlist,
       54.1% placed, each on its bad case too (``make check-floorplan``,
       ``make test-floorplan-check``).
   * - PR-2
     - The boundary-scan drive of the pins was timed against other edges.
       In ``func`` the update stage on TCK drives ``spi_miso``, which has a
       20 ns budget against SCK. In ``shift`` an update on the falling edge
       of TCK meets the 25 ns output budget with no time left.
     - The ``func`` path is left to ``shift``, where the same pad path is
       timed against TCK. The falling-edge update is a multicycle path,
       because the board samples a driven pin at Capture-DR, at least two
       TCK periods after Update-DR, which the TAP's state sequence ensures.
     - The TAP bench's assertion that no capture comes within five TCK
       edges of an update (``tests/unit/tap``, with three wrong TAPs that it
       stops), and the EXTEST pad paths timed in ``shift`` on the routed
       die (``runs/constraints_extest.rst``).
   * - PR-3
     - The PHY's pins took the whole IR drop allowance. They are the grid's
       farthest nodes, so with the grid at 1.6% at the workload any drop
       inside the PHY's own network takes the total over 2%.
     - The 2% at 1.25 times the workload is shared: 1.5% for the die's grid
       and 0.5% for the PHY's PIPE-side network behind its pins. Sign-off
       holds the grid to 1.2% at the workload, and the integration notes
       require the PHY's share.
     - Sign-off's IR check at 1.2%: 0.489% on VDD and 0.538% on VSS in the
       release run (``runs/22_release_run.rst``; 0.56% and 0.62% in the
       closure run), and :doc:`integration`, Supplies.
   * - PR-4
     - Dropping sign-off's signal-layer limit left no signal-layer check.
       Sign-off counted the die's ports on their TopMetal2 bond pads, so a
       signal wire on TopMetal1 would have passed.
     - Each die port stands on the Metal5 shape of its pad's pin, the PHY's
       pad pins get a Metal5 shape, and the limit stays at Metal5.
     - Sign-off's routing check: 6 of 6 items pass in the closure run
       (``runs/20_closure_run.rst``) and the release run
       (``runs/22_release_run.rst``), with every die port on Metal5.

Review of the PCLK tree plan
----------------------------

The plan for a PCLK tree by matched levels (:doc:`floorplan`, *PCLK
tree*) was reviewed against the floorplan, the fanout limit of 8, the
clock slew limit and the budgets by a reviewer with no part in it, on the
tree stage's database of that tree (``runs/28_pclk_tree_levels.rst``,
trial T6). Each finding stays open until the check named beside it has
run on a tree that replaces release 1.1's; release 1.2's run
(``runs/29_release_1_2.rst``) is that tree's.

.. list-table::
   :header-rows: 1
   :widths: 8 38 34 20

   * - Finding
     - Failing case
     - Fix
     - Covered by
   * - CT-1
     - The tree misses the plan's targets before extraction: 0.689 ns of
       spread against 0.3 ns, and extraction widened release 1.1's spread
       from 1.05 to 1.50 ns.
     - Open. The levels above the leaves need matched wire, not only
       matched stages (see CT-5 and CT-7).
     - ``scripts/report_clocks.tcl`` on the routed trial: 0.946 ns of
       spread and 2.14 ns of mean insertion, extracted; on release 1.2's
       sign-off parasitics 0.837 ns and 2.29 ns; spread open
   * - CT-2
     - Gates hang on long nets of levels 3 to 5, and 15 of their clock
       pins read over 150 ps at the typical corner, up to 227 ps
       (estimate). The ECO sizes and parts only the trees' feet.
     - A group of levels 2 to 5 is split while its loads span more than
       300 to 700 um (d1418df): at the tree stage no gate's clock pin is
       over 150 ps (worst 129 ps, estimate), and on the routed die the
       worst reads 102.6 ps at the typical corner on release 1.2's
       sign-off parasitics.
     - The clock gate slew in ``scripts/report_clocks.tcl`` on the routed
       trial: 167.6 ps at the typical corner, fails; on release 1.2:
       102.6 ps, passes
   * - CT-3
     - The net below a gate whose registers lie on both sides of an SRAM
       (two ``g_upbuf[2]`` region gates, eight entry gates) crosses the
       SRAM, since grouping cuts only the nets below it.
     - Open. On release 1.2 the nets of the two ``g_upbuf[2]`` region
       gates cross the mailbox SRAM, and their registers arrive latest
       (4.236 and 4.029 ns at the slow corner). Part such a branch at the
       SRAM, or place its gate's buffer on the side of most of its loads.
     - ``scripts/report_clock_straddle.tcl`` on release 1.2's final
       database: 2 of 1,587 nets at level 2 or below straddle an SRAM
   * - CT-4
     - The level of a buffer that drives only gates was counted as 1, so
       seven level-4 buffers were sized as leaves.
     - A gate counts as one stage above its buffer (dff15b1). The cells
       chosen were the same on this netlist.
     - The tree stage's log: 19 buffers sized at level 4
   * - CT-5
     - The root and top nets run 850 to 1,000 um without a repeater, with
       350 to 380 ps of slew at the slow corner (estimate).
     - The span limits of CT-2 shorten the nets of levels 2 to 5; the root
       net and the top's still run far. Open: on release 1.2 the level-6
       net leaves 480 ps of slew at the input of level 5.
     - ``scripts/report_tree.tcl`` with sign-off's slow parasitics on
       release 1.2: worst input slew 96 ps at the root's buffer, 220 ps
       at level 7, 205 ps at level 6, 480 ps at level 5, 147 ps at
       level 4
   * - CT-6
     - The plan called every buffer above the leaves strong, while the
       sizing may take ``buf_4`` there; one setting was unused.
     - The floorplan page gives the sizing as built; the setting is gone.
     - Reading
   * - CT-7
     - Sizing reads each buffer's latest load only, and the load bounds
       leave most buffers one or two sizes, so each level's delays still
       spread over 0.1 to 0.2 ns.
     - Open, with CT-1.
     - Per-level delays in ``runs/28_pclk_tree_levels.rst``
   * - CT-8
     - The gates' own delays, 0.15 to 0.28 ns at the slow corner, are not
       balanced.
     - Open, with CT-2.
     - Gated and free arrivals in ``scripts/report_tree.tcl``
   * - CT-9
     - Hold buffers of the tree stage rose from 651 to 1,123, 348 of them
       at SRAM inputs, which the old tree clocked about 0.5 ns early.
     - Open. The SRAMs should keep an early clock by structure (see the
       routed trial's setup, which needs it too).
     - Hold buffers of the routed trial: 1,123 at the tree stage, 156 in
       the shift balance and 23 in the ECO, against 651, 66 and 1,080;
       release 1.2: 899, 115 and 45, with 4 more in the ECO's shift pass
       (release 1.1: 4), 1,063 in all against 1,801
   * - CT-10
     - The floorplan page put a lockup latch between flops of different
       gated branches, which the chain step never did.
     - The page states the rule that the flow keeps: a lockup latch
       where the clock mux changes.
     - Reading; shift hold in sign-off
   * - CT-11
     - The leaf order of a chain could end a run on a synchronizer's
       first stage without an error when the run holds nothing else.
     - Open, minor; no such run exists on this die.
     - Reading
   * - CT-12
     - The ECO's leaf sizing moves PCLK leaves up to their load bounds
       and so undoes the stage sizing; it never checks ``buf_2`` leaves.
     - Open, with CT-1.
     - Tree figures after the ECO against the tree stage
   * - CT-13
     - ``u_core.u_tap.tdo_en_reg/CLK`` read 167.5 ps at the typical corner
       behind a ``buf_16`` TCK leaf (estimate).
     - None needed: the ECO sizes TCK leaves to their extracted load.
     - Sign-off's clock slew on the routed trial: 76.1 ps at the typical
       corner, 0 of 10,619 register clock pins over, after the ECO sized
       the TCK leaves
   * - CT-14
     - The back-end table still described release 1.1's tree, and the
       shift stage also delays the SCK mux's TCK input.
     - The floorplan page names both trees and both delays.
     - Reading
   * - CT-15
     - The tree figures were read with the 5% clock derate and the
       platform's Metal5 capacitance, not the sizing's settings.
     - The record states the conditions beside the figures.
     - ``runs/28_pclk_tree_levels.rst``
   * - CT-16
     - A leaf whose centre fell on ``u_upbuf4``'s edge was legalized
       10.4 um off it; the move to the loads' side skips PCLK buffers.
     - None needed on this die.
     - The CT-3 query

Review of the over-current filter
---------------------------------

Release 1.3's over-current filter (:doc:`eco`) was reviewed against the
interface page and the floorplan, from the ECO's RTL and bench patches, the
bench's run notes and the patch step's log and report of a development
run. The cycle figures were worked from the RTL and then measured in a
probe simulation of the patched ``sshub_regs`` alone, which is not one of
the project's benches. The window and interrupt probes were also run on a
block with two faults put in (the tick a cycle early, the clear ahead of
the set), and failed there. The severity column
also says whether a finding is a defect, a documentation gap or a test
gap. A check named as not yet run had not run on the ECO'd die when this
review was made.

The filter's bench checks were read as the ``oc_filter`` run of
``eco/tb.patch``, which the table names. While the review was under way
the patch was replaced by one that calls the same checks at the end of the
``overcurrent`` run and takes their timing at the pins instead of from
probes inside the die. Run once on the patched RTL, its ``overcurrent``
run passes in 2.9 s, but the replacement was not read in full (OC-1).

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OC-1
     - The run lists and the bench change disagree with the patch that
       this review read. ``eco/design.py`` keeps only release 1.2's runs
       for sign-off's bench check (``make signoff-eco-function``,
       ``make ci``, ``make signoff``), and ``make eco-bench`` runs the
       default list of ``tests/bench.sh``, so with that patch the
       ``oc_filter`` run runs nowhere, and ``overcurrent`` alone only
       checks that port 3 has lost power 1,027 cycles after the first low
       sample at OC_FILTER 1, which release 1.2's response also meets.
       The lists fit the replacement patch, which puts the checks into
       ``overcurrent``, but its mutants have not been rerun and its new
       pin-level timing has not been read. DR-2's case is now run at
       OC_FILTER 1, not at the reset value, and :doc:`verification` lists
       neither form.
     - serious, test gap
     - Settle one bench change, rerun the mutants of the bench's run notes
       on it, and list the run that holds the checks in
       :doc:`verification`.
     - not covered
   * - OC-2
     - The patched netlist is compared with the patched RTL only by
       sign-off's ``equiv`` and ``rtl`` checks, and no bench runs on it.
       ``eco/registers.txt`` names the changed registers by hand, and a
       register left out of it would keep its old cone. The development
       run's patch step was still in detailed routing (64 violations at
       the last pass logged), so the ECO stage, the chain report and sign-off
       had not run.
     - serious, open check
     - Open until ``make signoff`` has run on the ECO'd die.
     - sign-off's ``equiv`` and ``rtl`` checks, four-state simulation of
       the final netlist; not yet run
   * - OC-3
     - The interface page says that a low shorter than the time set in
       OC_FILTER leaves the port powered, and the integration notes say
       that a flag low for less than the filter time no longer turns the
       port off. By the RTL and the control page, a low of
       1024(*N*-1) + 2 synchronized cycles can latch the port when it
       starts just ahead of a tick. At the reset value a flag of 991.3 us
       can switch a port off, and only lows under 991.2 us always pass.
       A board that sets *N* to its switch's flag time in 8.192 us steps
       can lose a port at plug-in.
     - minor, documentation defect
     - State the window on both pages as the control page gives it:
       lows under (*N*-1) steps always pass and lows of *N* steps and
       8 ns always latch, so *N* is one step above the longest flag.
     - run ``oc_filter`` (both ends at *N* = 1 and 2, the 1,025 and
       1,026 sample lows); *N* = 122 (123,908 and 124,931 cycles) by
       probe only; the page text by reading
   * - OC-4
     - The largest filter, 255 steps, passes every low under 2.080 ms
       and latches every low of 2.089 ms. The control page and the
       integration notes motivate the filter with switches that hold their
       flag low for up to a few milliseconds and tell you to raise
       OC_FILTER for a longer flag, which no setting serves beyond about
       2.08 ms.
     - minor, documentation gap
     - Give the limit in the integration notes, and that a switch with a
       longer flag needs its own deglitch.
     - *N* = 255 by probe only (fall at the predicted cycle, time held at
       255 for five more ticks); not in any bench run
   * - OC-5
     - The control unit bench still runs on ``rtl/`` alone, so the control
       page's results (19 passed) are release 1.2's block. Run on the
       patched sources, ``tb_control`` gives 17 passed and 2 failed:
       ``registers``, whose unmapped probe is ``0018`` (it reads ``FF``
       after the test's write), and ``overcurrent``, which expects the
       response of three cycles.
     - minor, test gap
     - Patch ``tb_control`` for release 1.3, with its unmapped probe at
       ``001C`` and its over-current test at OC_FILTER 0 and at the
       window, and run it with the ECO's checks.
     - not covered
   * - OC-6
     - No run reads or writes an unmapped address of page 0 on the patched
       block. A block that decodes OC_FILTER from byte address bits 7:3
       alone, so that ``001C`` reads and writes it too, passes
       ``oc_filter``, ``overcurrent``, ``spi`` and ``tap``. The RTL itself
       decodes exactly ``0018``: after a write of ``FFFFFFFF`` to ``001C``,
       ``001C`` reads 0 and ``0018`` still reads ``7A`` (probe).
     - minor, test gap
     - Read and write ``001C`` in the ``oc_filter`` run and check both
       words.
     - not covered
   * - OC-7
     - A clearing write of IRQ_STATUS bit 7 in the fault cycle keeps the
       bit, and a second port's fault while the first port is latched and
       bit 7 is clear sets it again. The rule that an event in the cycle
       of a clearing write is kept is tested only on bit 6, by
       ``irq_race`` on release 1.2's block. Two ports low from the same
       cycle fault in one cycle and raise one event at *N* = 2 (probe);
       the run checks them together at *N* = 0 only.
     - minor, test gap
     - Add the clearing write in the fault cycle and the second port's
       fault to the ``oc_filter`` run.
     - probe only (a block that gives the clear priority fails it); not
       in any bench run
   * - OC-8
     - The latch clears on a power write in any cycle in which the
       synchronized pin is high. A switch that releases its flag while it
       is off is therefore powered again into a lasting short by every
       retry, for up to 1024\ *N* + 3 cycles (about 1 ms at the reset
       value, against three cycles in release 1.2), and each retry raises
       bit 7 again. In the probe, a power write one cycle before the
       synchronized pin fell cleared the latch, and the port stayed
       powered for 313 cycles at *N* = 1 before it latched again.
     - minor, documentation gap
     - Tell firmware in the integration notes to space its retries after
       an over-current, since each one runs the switch in current limit
       for the filter time.
     - not covered
   * - OC-9
     - The ID register (``55B50001``) and IDCODE (``15B50001``) are those of
       release 1.2, so firmware and board test can tell release 1.3 only
       by OC_FILTER, which reads ``7A`` after reset where release 1.2 reads
       0.
     - minor, documentation gap
     - Say so on the interface page, or change the version fields.
     - run ``oc_filter`` (reset value of ``0018``, full compare)
   * - OC-10
     - The new flops hang on ``u_pclk_l2_eco`` (``buf_16``, a copy of its
       neighbours) on ``u_pclk_l3_1453_out``, now with 6 loads, through
       seven ``buf_4`` leaves of 8, 8, 8, 8, 8, 8 and 2 flops within 47 um
       of it. The depth matches, but no buffer of the branch is sized by
       the tree's rule (by pin capacitance and wire length, an estimate,
       the branch buffer's load is within the ``buf_4`` bound and the
       2-flop leaf's within the ``buf_2`` bound) or read against its
       level's target. The new flops feed
       ``oc_latched``, ``port_pwr_en``, ``port_enable``, ``irq_status[7]``
       and ``rdata`` on the old leaves, and their skew to them is not
       reported.
     - minor, test gap
     - Read the branch's arrivals with ``scripts/report_tree.tcl`` on the
       ECO's final database and size it to its level if they stray.
     - ``scripts/report_clocks.tcl`` in ``make signoff`` (spread by
       clock), not yet run; the branch's own arrival not covered
   * - OC-11
     - The chains stay within one flop (2,634 each before; 2,647, 2,647,
       2,646 and 2,646 after). Chains 0 and 3 do not pass the new flops,
       which stand at core x 1,215 to 1,282 and y 783 to 840 in the patch
       step's database. Chain 0's group is stitched between two
       ``u_mailbox.dout`` flops at about y 1,335, so each of its two new
       scan nets crosses the height of ``u_upbuf3`` and the mailbox, which
       no Metal2 to Metal4 wire passes upright. Chain 3's group is
       stitched between two link flops at about y 500.
     - minor, floorplan
     - None needed for shift timing at 20 MHz. Keep the nets in mind if
       routing near the SRAM stack runs short of room.
     - the patch step's report (lengths); ``scripts/sim_scan.sh`` in
       ``make signoff`` on the final netlist, not yet run
   * - OC-12
     - In EXTEST and SAMPLE the ``port_oc_n`` cells capture the pad ahead
       of the synchronizer and filter, and the ``port_pwr_en`` cells
       capture the core's value, which now falls only after the window. A
       board test that checks the hub's response to a flag through SAMPLE
       must wait the filter time or write OC_FILTER 0 first. In test mode
       the filter has no function of its own: its 50 flops are scan flops
       on the four chains (OC_FILTER's set bits stored inverted in
       ``sg13g2_sdfrbpq_1``), and ``rst_n`` reloads 122 afterwards.
     - minor, documentation gap
     - Add the note on SAMPLE to the integration notes.
     - not covered
   * - OC-13
     - The window, the concurrency rows and OC_FILTER at 0 agree with the
       RTL cycle for cycle. Measured from the first low sample, power
       falls after 4 and 1,027 cycles at *N* = 1, 1,028 and 2,051 at 2,
       123,908 and 124,931 at 122, and 3 at 0. A write of OC_FILTER takes
       effect from the next cycle and latches a port two cycles after it.
       A power write with the synchronized pin low clears no latch, and a
       soft reset restarts the count with 122.
     - none
     - None needed.
     - runs ``oc_filter`` and ``overcurrent``; *N* = 122 and 255 by probe
       only
   * - OC-14
     - ``u_pin_sync`` is unchanged and stays the pins' only path into the
       block. In the patch step's database the new cones read only its
       second stage, and each first stage still drives only its second
       stage and a scan input.
     - none
     - None needed.
     - sign-off's crossing check (``port_oc_n`` as a synchronizer in
       ``func`` and ``mbist``), not yet run
   * - OC-15
     - The surviving mutant m05 (the time wraps past 255) is equivalent at
       every pin and register: a time of 255 has passed OC_FILTER, so the
       latch is set and masks the outputs and the interrupt, and only a
       cycle with the pin high, which also clears the time, can clear it.
       The saturation term has no function at the pins, and only scan
       sees it.
     - none
     - None needed.
     - reading; not simulated

What followed the review:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Finding
     - Disposition
   * - OC-1
     - Settled: the filter's checks are the second half of ``overcurrent``,
       from the pins alone, with the bench's 12 runs; the 18 mutants were
       run again on it (17 caught, and the wrap mutant proved alike), and
       :doc:`verification` lists the checks.
   * - OC-2
     - Stands until ``make signoff`` has run on the ECO'd die; its first
       run is ``runs/30_oc_filter_eco.rst``.
   * - OC-3, OC-4, OC-8, OC-9, OC-12
     - The interface page and the integration notes now give the window
       as *N* - 1 steps that always pass and *N* steps and a cycle that
       always latch, the 2.080 ms ceiling at 255 and a board deglitch past
       it, the spacing of firmware retries, OC_FILTER's reset value as the
       only way to tell the releases apart, and SAMPLE's wait.
   * - OC-5
     - Settled: ``eco/control_tb.patch`` is release 1.3's ``tb_control``,
       with its unmapped probe at ``001C``, ``overcurrent`` at OC_FILTER 0
       and the window in ``oc_short_lows`` and ``oc_long_lows``
       (:doc:`control`, Verification). ``make eco-unit`` runs it with its
       injected faults on the patched RTL: 21 passed. On release 1.2's RTL
       it gives 18 passed and 3 failed.
   * - OC-6, OC-7
     - ``overcurrent`` now writes ``001C`` beside OC_FILTER, clears bit 7
       in the cycle before, in and after a fault's cycle, faults a second
       port while the first is latched, and faults two ports in one cycle;
       ten more mutants written for these cases are caught.
   * - OC-10, OC-11
     - Open: the new branch's skew to the old flops is read only by the
       project's clock report of the ECO'd die, and the chain insertion
       points stay as the patch step chose them.
   * - OC-15
     - Proved: ``tests/formal/oc_time_wrap`` shows by k-induction that the
       wrap mutant and the patched block agree at every output.
