Sign-off's function checks on the RTL
=====================================

``signoff run signoff/sshub.toml --only lock,design,bench,mutants,coverage
-j 6`` ran on commit 1bfed50 (four event counters per port), from a fresh
clone, in 7 minutes 29 seconds. Lock was not judged there, since the clone
had no locked limits beside it; in the working checkout it passes.

::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 28 s
   PASS  coverage     3 of 3 items passed, 34 s
   FAIL  mutants      1 of 2 items passed, 448 s
           fail all: 66.667 % (at least 85), 20 of 30 caught (2 others proved equivalent)
   figures: bench_upstream_payload_pct=92.8 bench_downstream_payload_pct=95.2 bench_header_latency_cycles=16

The bench and coverage pass. The control draw of the mutant check passes;
the draw over all modules catches 20 of 30. The ten survivors are in the
links (a flow-control restart, one bit of a receive CRC-32 check), the
merge (a retry entry freed during its own payload read), the memory test
start, the event counter decode and enable, the router's direct payload
line, the pad reset synchronizer's test bypass and an upstream buffer's
release. None changes the header and payload traffic that the scoreboards
check in the runs as they stand, so each needs a directed check.

An earlier run on commit 21113b2, with eight counters per port, caught 19
of 30 and 13 of 20 in control logic; four of its survivors sat in counters
4 to 7, which no run reads. Lowering the counters to four moved them.

.. list-table::
   :header-rows: 1

   * - Check
     - 21113b2 (8 counters)
     - 1bfed50 (4 counters)
   * - bench
     - 17 of 17
     - 17 of 17
   * - coverage
     - 3 of 3
     - 3 of 3
   * - mutants, all modules
     - 19 of 30
     - 20 of 30
   * - mutants, control logic
     - 13 of 20
     - passed (70% or more)

Each survivor was then traced to what it changes at the die's pins, and the
bench gained a check for those it can reach (commit 19541cf): the retry
entries hit in turn by a long upstream packet, a memory test start dropped
across ``rst_n``, CRC-32 error counting, one reset per port request, event
select read-back, direct payloads after 1 to 15 idle words, a warm reset in
mid-payload, stray and out-of-order LCRDs, and four credits held by every
idle partner at the end of each run. The same command on that commit:

::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 24 s
   PASS  mutants      2 of 2 items passed, 282 s

.. list-table::
   :header-rows: 1

   * - Draw
     - 1bfed50
     - 19541cf
   * - all modules
     - 20 of 30
     - 27 of 30
   * - control logic
     - passed
     - 19 of 20

Three survivors over all modules remain, and doc/verification.rst gives the
reason for each: a window of a few cycles after U1 entry in which no
conforming partner sends LBAD, a clock-gate enable that only costs power,
and the pad reset synchronizer's bypass, which the PHY's lock time hides.
