Verification
============

The top-level testbench drives the whole die, ``sshub``, from its pins. Five
link partners stand at the far end of the PHY model's lanes: a host on lane
0 and a device on each of lanes 1 to 4. An SPI master, a JTAG driver and
the board pins (``port_oc_n``, ``up_vbus``, ``local_pwr``) complete the
board. A reference model predicts what every lane must carry, and a
scoreboard compares each packet that a partner accepts with that
prediction. The bench was written from :doc:`interface` and the pages of this
specification, without reading the RTL. The checks added later to answer
surviving mutants (see Mutant check) were found by reading the RTL, but each
of them rests on a rule of the specification.

Running the bench
-----------------

``tests/bench.sh`` builds the bench once with Verilator (``--binary
--timing``) and runs each case, printing one line per run and a closing
``N passed, N failed``. Give run names to run a subset, for example
``tests/bench.sh workload latency``. ``BENCH_JOBS`` runs up to four cases side
by side (one by default), ``BENCH_BUILD_JOBS`` sets the compile jobs (two by
default, four at most), ``BENCH_RTL`` builds against another folder of RTL
and ``BENCH_BUILD`` names another build folder. Build products and one log per
run go to ``build/bench/``.

Each run is selected by ``+test=NAME`` and takes ``+period_ns`` for the
reference clock (8 ns). ``+trace=LANE`` prints every word that the partner
of that lane sends and receives, with link commands decoded, which is the
first thing to look at when a run fails. A run ends with ``BENCH PASS`` or
``BENCH FAIL``, and every failed check prints a line starting ``ERROR``
with the PCLK cycle in brackets.

While the RTL is still the empty shells, every run fails within about
5,500 cycles: the SPI never reports ready and the bring-up gives up.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/sshub_model.sv``
     - reference model: CRC-16, CRC-5 and CRC-32, the scrambler, link
       control words, link commands, routing, the action for each port
       state, the credit rule and the merge rotation
   * - ``tb/sshub_tb_pkg.sv``
     - packets, the link partner (training, scrambling, SKP, flow control,
       power states, resets, fault injection) and the scoreboard
   * - ``tb/sshub_tb_runs.sv``
     - the runs, register access, bring-up and waits
   * - ``tb/spi_master.sv``, ``tb/jtag_driver.sv``
     - SPI mode 0 at 25 MHz and a TAP driver at 20 MHz, served one request
       at a time
   * - ``tb/sshub_tb.sv``
     - the die, the drivers, the reference clock and the per-cycle step of
       the partners
   * - ``tests/bench.sh``
     - build and run script

The partners follow the link protocol of :doc:`interface` at both ends: they
train from Rx.Detect through Polling, scramble, send SKP words, number
headers, answer LGOOD, LBAD and LRTY, count credits with the advertisement
at each U0 entry, enter U1, U2 and U3 and leave them by LFPS, and take part
in hot and warm resets. A partner can reject or ignore headers, hold its
receive buffers, lose its LCRDs, corrupt a header or a CRC-32, and add or
remove SKP symbol pairs on its line. It can also hold back its LGOODs and
release them together, send an LCRD that breaks the credit rules, and put
idle words between a data packet header and its DPPSTART.

Packets carry a bench identifier in DW2 (bits 31:28 name the source) and a
payload that follows from it, so the scoreboard can check every header
field, payload word and CRC-32 word on delivery.

Checks made in every run
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Every header that a partner accepts was predicted for that lane,
       arrives once, carries the DW0 to DW2 that were sent and the expected
       deferred bit, and nothing predicted as required is missing at the end
     - Interface, Hub behaviour seen at the links
   * - Headers for one port, and from one port to lane 0, arrive in the
       order in which they were sent
     - Interface, Port states and Upstream order
   * - A data payload arrives whole with the CRC-32 word that was sent, or,
       where the hub may not have stored it, as DPPABORT; a header passed
       directly (delayed bit clear) always brings its payload, except a
       payload that the host itself cut by leaving U0, which must end in
       DPPABORT
     - Interface, Payloads; Specification, Downstream path
   * - An upstream data packet starts on lane 0 only after its payload has
       ended on its port
     - Interface, Payloads
   * - Credits: LCRD indices in order, never more than four held, LGOOD
       naming the oldest header, the advertisement after each U0 entry, no
       header sent without a credit, four LCRDs within 160 cycles of U0
       entry on an idle link
     - Interface, Header flow control; Specification, Credits
   * - Idle credits: at the end of the run, every partner in U0 holds four
       credits within 400 cycles once no partner has anything left to send
       or unacknowledged, so a header slot or payload region that the hub
       never frees shows as a missing credit
     - Specification, Credits
   * - Credit rule after the fact: whenever a partner gained a credit, the
       rule must have allowed it against the headers and payloads that the
       hub certainly held then (see Assumptions)
     - Specification, Credits
   * - SKP only as whole words, between items, 256 to 536 words apart
     - Interface, Symbols
   * - Training sets well formed, no special symbol inside an item, no data
       word outside one, no Recovery, link loss or warm reset that the run
       did not cause
     - Interface, Link protocol
   * - Every LGO_U1, LGO_U2 or LGO_U3 that a partner sends is answered by
       LAU or LXU within 1,000 cycles (see Assumptions)
     - Interface, Link training and power states
   * - PIPE: receiver detection only in P2, transmitter active only in P0
     - Interface, PIPE
   * - SPI: MISO low outside the read data and status fields, reserved
       status bits zero, not-ready reads return zero
     - Interface, SPI
   * - TDO not driven outside the shift states (with a board pull-up)
     - Interface, Test access port
   * - No memory enabled next to an ``A_BIST_EN`` change (reported by the
       SRAM models, which fails the run)
     - Test and infrastructure units, Start and handshake

Runs
----

Cycle counts are PCLK cycles of 8 ns. Each run has its own watchdog.

.. list-table::
   :header-rows: 1
   :widths: 10 40 36 14

   * - Run
     - What it drives
     - What it checks
     - Findings
   * - ``workload``
     - The peak workload: every device streams 1,024-byte data packets up
       (at most two outstanding each) while the host streams 1,024-byte data
       packets to the four ports. After 2,000 cycles of settling it measures
       a window of 10,000 cycles.
     - ``FIGURE upstream_payload_pct`` (payload bytes on lane 0 in the
       window over 4 bytes a cycle, target 90) and ``FIGURE
       downstream_payload_pct`` (lanes 1 to 4 together, reported); whole
       payloads both ways; the merge rotation. This is the activity run for
       power.
     - DR-1, DR-10
   * - ``latency``
     - 24 headers, six to each idle port holding a credit, with SKP pairs
       added and removed on lane 0 in the second half; then 15 data packets
       to idle ports whose DPPSTART follows DW3 after 1 to 15 idle words.
     - ``FIGURE header_latency_cycles``, the largest latency (limit 17);
       each header arrives with the delayed bit clear; every late payload
       arrives whole (Interface, Header packets).
     - DR-12
   * - ``credits``
     - A burst of 24 headers to a port whose device holds its buffers, then
       released one at a time; 16 maximum data packets while every device
       holds two buffers; one data packet stored while both payload regions
       are free. Then four times a maximum data packet from device 1 and an
       8-byte one sent while the first is at payload word 32 on lane 0; the
       host holds back its LGOODs for 0 to 3 transaction packets from device
       2 until the long packet's header arrives, so that the long packet
       takes each entry of the lane 0 retry buffer in turn.
     - The host sends exactly 20 of the burst and then holds no credit;
       nothing is lost or reordered; the credit rule after the fact; the
       stored payload is sent whole; both packets of each pair arrive whole
       with their own CRC-32 (Interface, Payloads).
     - DR-1, SR-3
   * - ``retry``
     - A device rejects a maximum data packet and a later header; the host
       rejects a maximum data packet from a device; a corrupted header in
       each direction; bad CRC-32 words both ways; a device whose LCRDs are
       lost after U0 entry. Then every event select written with a value of
       its own; four good data packets from device 3, and a bad and a good
       one from device 4, with counter 0 of both ports on event 11; an LCRD
       from device 4 beyond four credits, and one out of order while device
       4 holds a buffer. SKP pairs change on lanes 0, 2 and 4 throughout.
     - Resent packets arrive once and in order with the original payload
       and CRC-32; LBAD answers each corrupted header; a bad CRC-32 is
       forwarded unchanged; the hub recovers the port with lost credits once
       and delivers; event counters for LBAD sent and received, headers
       resent and Recovery entries, and a counter write clears it. Every
       event select reads back its own value; port 3 counts no payload
       CRC-32 error and port 4 exactly one; each stray LCRD takes port 4 to
       Recovery within 300 cycles (Interface, Header flow control).
     - DR-10, SR-1
   * - ``overcurrent``
     - Port 4 powered off and on, port 1 disabled and enabled, an
       over-current on port 3 while a burst for it fills the header store,
       then 6,000 cycles of maximum data packets to ports 1, 2 and 4.
     - ``port_pwr_en``, PORT_STATUS, IRQ_STATUS and ``irq_n``; headers for
       an unpowered port are dropped; after the over-current the other ports
       get every header and at least 50% of 4 bytes a cycle; the over-current
       flag stays latched until power is written again. In release 1.3's
       bench (``eco/tb.patch``) the run then checks the over-current filter,
       below.
     - DR-2
   * - ``port_reset``
     - A hot and then a warm reset of port 2 written exactly when payload
       word 100 of its packet is on lane 0, with the host's LBAD for that
       packet held until after the reset; a warm reset of port 4 while its
       device sends a maximum payload; a hot reset of port 1 and a warm
       reset of port 3 under traffic on every port.
     - The packet on lane 0 completes, lane 0 stays in U0, and the packet is
       resent whole after the LBAD; the reset port trains again and its first
       packets go through; traffic on the other ports is unaffected. The
       device of every reset port sees exactly the hot or warm reset that was
       written. After the warm reset in mid-payload the idle device 4 holds
       four credits, so the region of the lost packet was freed, and two
       maximum packets then go up whole (Specification, Resets and
       Credits).
     - DR-3
   * - ``spi``
     - A write frame across the rising edge of ``rst_n``; reads while PhyStatus
       is held high (PLL lock set to 4,000 cycles); a soft reset and a
       ``rst_n`` pulse under traffic; writes cut by ``spi_cs_n``; a frame
       with an unknown command.
     - The frame across ``rst_n`` has no effect and MISO stays low; reads
       before PhyStatus falls return status 02 and zero; every register is
       at its reset value after the soft reset; the first header after lane
       0 trains again reaches the hub endpoint; pins take their reset values
       at once in ``rst_n``; cut and unknown frames have no effect.
     - DR-4
   * - ``mbist``
     - Every group started from the TAP under traffic; group G1 alone with a
       stuck-at-0 fault in ``u_upbuf4`` row 200 bit 63; a ``rst_n`` pulse
       after the second test; a start of every group written while
       ``rst_n`` is low, with TCK kept running after ``rst_n`` rises.
     - The core is in reset during the test; the TAP clears start; done in
       every group and no fail; G1 reports fail, macro 1 and address 200;
       registers at reset values and no packet from before the test appears
       afterwards; after ``rst_n`` no test runs again. The start left from
       ``rst_n`` is acknowledged and dropped: the core is out of reset in
       four status frames over 1,200 cycles, start reads 0 and no group
       reports done (Test and infrastructure units, Reset).
     - DR-5
   * - ``tap``
     - Power-up with TCK idle and ``jtag_trst_n`` low; every instruction and
       four unused codes; SAMPLE/PRELOAD, EXTEST, ``rst_n`` low during
       EXTEST, Test-Logic-Reset by TMS, ``jtag_trst_n`` under traffic.
     - The core drives its pins and no memory test runs while the TAP is held
       in reset; IDCODE on the first period after ``jtag_trst_n``; capture
       0001; one-bit bypass; the 17-bit boundary register in the documented
       order; EXTEST drives the pins, and ``rst_n`` disturbs neither them nor
       the TAP; traffic is undisturbed by ``jtag_trst_n``.
     - DR-6, SR-6
   * - ``enum``
     - Packets before ``CTRL.depth_valid`` with route strings for ports, the
       mailbox full and released, a payload of 300 bytes, mailbox transmit,
       then routing at depths 1 and 0 with invalid hops and a link management
       packet.
     - Every packet reaches the hub endpoint before depth_valid; the mailbox
       rows, lengths and flags; NRDY for each packet while full and ERDY for
       the last one after release; the transmitted packet's payload and
       CRC-32; routing by the hop at the hub depth; invalid hops and link
       management packets are dropped.
     - DR-7
   * - ``deferred``
     - Ports in U1 and U2 by timeout and in U3 by request; an ITP with ports
       in U0, U1 and U3; U1 requested by a device with its enable clear and
       set, and once more while the hub sends that device a maximum payload;
       a device that misses two headers and enters Recovery; a credit
       returned to a port at 21 offsets around a new header's arrival; the
       host suspending lane 0 to U3 and U1, woken by the host and by
       ``CTRL.up_wake``.
     - Deferred returns upstream and deferred delivery after the wake with
       the delayed bit and no payload; a port in U3 only returns the header;
       ITP to the ports in U0 alone; LXU then LAU, and exactly one answer to
       the request made during the payload; both missed headers resent in
       order after Recovery; no overtaking; ``suspend``, STATUS and the lane
       0 interrupt.
     - DR-11, DR-12, SR-2, SR-5
   * - ``resets``
     - A hot and then a warm reset from the host under traffic, a header sent
       on the first credit after each; a hot reset from the host while port 1
       is disabled, which is enabled afterwards; VBUS removed and restored.
     - Every downstream port is hot-reset once; ``CTRL.depth_valid`` is clear
       and the first header reaches the hub endpoint; IRQ_STATUS bit 6 and
       ``irq_n``; no packet from before the reset appears afterwards; port 1,
       disabled during the reset, trains and then stays in U0 for 600 cycles
       without a hot reset, because a port honours a hot reset only in U0,
       U1, U2, U3 and Recovery (Link layer, Decisions beyond the interface
       page); lane 0 disabled without VBUS.
     - SR-4

Over-current filter (release 1.3)
---------------------------------

Release 1.3's bench is ``eco/tb.patch``, which ``make eco-sources`` applies
to a copy of ``tb/``. After its release 1.2 checks, with OC_FILTER at 1 for
the mid-burst over-current, the ``overcurrent`` run checks the filter from
the pins alone. The prescaler's phase is not visible there, so after each
reset the run measures it once from a low at OC_FILTER 1, whose fall must
lie in the window of 4 to 1,027 cycles, and predicts every later fall to the
cycle from it. The delay from an SPI frame to its register write is
measured the same way, from a power-off write.

.. list-table::
   :header-rows: 1

   * - Case
     - Checked
   * - OC_FILTER after reset, and written
     - reads ``7A``; bits 31:8 read 0 after writes of ones
   * - 1 us lows at the reset value on each port, then on all four, under
       traffic
     - power, U0, ``irq_n`` and IRQ_STATUS bit 7 unchanged, no link loss,
       packets delivered
   * - OC_FILTER 1 and 2 on every port, with the low starting just after and
       just before a tick
     - the fall at the predicted cycle at both ends of the window, ``irq_n``
       one cycle later, one port only
   * - OC_FILTER 0
     - power falls three cycles after the pin, as in release 1.2
   * - OC_FILTER written during a count: lowered below the time, written 0,
       raised
     - the fall two cycles after the write, or at the new value's
       prediction
   * - power-1 writes while the pin is low, with the latch set
     - the latch holds and no second interrupt is raised
   * - ports low together and staggered; lows of 1,025 and 1,026 samples
       from a tick
     - each port's fall at its own prediction; the shorter low never
       latches
   * - soft resets during a count, with the pin held low
     - OC_FILTER reads 122 afterwards, the latch is clear and the count
       starts again, and the latch sets with power 0
   * - an access just after ``rst_n`` and after a memory test
     - OC_FILTER reads ``7A`` and takes a write; the access lands five or
       six cycles after the block leaves reset, not in its first cycle

The run also writes the unmapped word ``001C`` beside OC_FILTER, which must
read 0 and leave OC_FILTER alone, clears IRQ_STATUS bit 7 in the cycle
before, in and after a fault's cycle, faults a second port while the first
is latched, faults two ports in the same cycle, and writes power 0 during a
count, which turns the port off two cycles after the write while the time
runs on to the latch.

On release 1.2's RTL the run fails, since its 1 us low turns the port off.
Of 28 mutants of the new logic, 27 fail the run. The one left makes the
time wrap from 255 to 0 instead of stopping there. A k-induction proof of a
miter of the register block against that mutant
(``tests/formal/oc_time_wrap``) shows that every output is the same in
every cycle: the wrap comes only where the time has reached any
OC_FILTER value, so the latch sets in the same cycle and masks the port
until the pin is high, which clears the time in both.

Resets and the first access after them
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Run
     - Access after it ends
   * - ``rst_n``
     - ``spi``, ``mbist``, ``tap``
     - an SPI read at once; ready with the right data or not ready with the
       reset bit set
   * - ``jtag_trst_n``
     - ``tap``
     - an IDCODE scan starting on the first TCK period
   * - Test-Logic-Reset
     - ``tap``
     - an IDCODE scan at once
   * - soft reset
     - ``spi``
     - the next SPI frame, and the host's first header on its first credit
   * - ``spi_cs_n``
     - ``spi``
     - a frame whose first SCK edge follows the fall of ``spi_cs_n`` by half
       a period
   * - port warm and hot reset
     - ``port_reset``
     - the device sends as soon as it holds a credit
   * - warm and hot reset on lane 0
     - ``resets``
     - the host sends as soon as it holds a credit
   * - memory test
     - ``mbist``
     - the next SPI frame

An SPI frame lasts 64 to 72 SCK periods, so no SPI access can land inside a
16-cycle reset or on its first cycle after. The read after the soft reset
reaches the registers about 150 PCLK cycles after the reset ends. The end of
a memory test is found by polling MBIST_STATUS, so the first access after
it comes up to about 800 cycles later.

Assumptions
-----------

Where the specification leaves a choice, the bench assumes the following.

- Latency is measured between the edges named in the specification. The
  bench writes the far end at edge *n*, the PHY model shows it on
  ``pipe0_rx_data`` one edge later, and its near copy shows a transmitted
  word one edge after ``tx_data``, so the latency is the cycle at which the
  device partner sees HPSTART less *n* less 3.
- A header sent from the direct path has the delayed bit clear and its whole
  payload. A deferred header sent down has the delayed bit set.
- A deferred data header returned upstream may be followed by nothing, by
  DPPABORT, or by DPPSTART and DPPABORT, but never by a whole payload. Sent
  down after the wake, it is followed by DPPABORT, with or without DPPSTART.
- An ITP may overtake other headers to the same port. It goes to the ports
  that are in U0 when it arrives.
- A hot reset converges as follows. The end that started it stops sending
  the reset bit after eight TS2 with it, or as soon as the other end sends
  TS2 without it. The other end keeps the reset bit until it has eight and
  has seen TS2 without it. Both then send at least ten TS2 without it.
- An LFPS burst is one cycle of ``tx_lfps`` 1; a partner in Polling repeats
  its burst after 128 cycles without a training set. A port is not woken
  within 100 cycles of entering U1.
- The U2 timeout counts in U0 on its own, with the U1 timeout zero.
- PORT_CTRL wake with u3 clear in the same write brings a port out of U3.
  PORT_STATUS enabled is clear while the disable bit is set, and is not
  checked while a port is unpowered or over-current.
- Every register, ID included, belongs to the PCLK domain. For the status
  command only bit 1 and the reserved bits are checked.
- A mailbox payload of over 240 bytes may be reported in MBOX_RX_LEN as 240
  or as its received length.
- MBIST_STATUS lists each group's fields from bit 0: done, fail, macro index
  (2 bits), failing address (8 bits). The failing address of a stuck bit is
  its row.
- The event counters count link events of the downstream port: LBAD sent and
  received one each per LBAD, headers resent once per header, Recovery once
  per entry from either end. In the ``retry`` run exactly one header is
  resent to port 1, because the transaction packet behind the rejected data
  packet is sent after LRTY as a new header.
- The bench resets the die twice at power-up, releasing it once and pulling
  ``rst_n`` low again before each run, so that every internal reset has a
  falling edge whatever the simulator's start values. It waits a fixed
  ``lock_cycles`` + 32 cycles between the two, which is not checked against a
  slower reset release.
- A host partner that has started a warm reset ignores whatever it receives
  until the reset ends.
- After a warm or hot reset on lane 0, a memory test, a soft reset or
  ``rst_n``, a packet already on a downstream lane may still arrive within
  500 to 600 cycles. Anything older that arrives later is an error.
- A port reset may lose headers that the hub had already acknowledged, except
  one whose packet was being sent on lane 0.
- The credit rule is checked conservatively. On lane 0 a header holds a slot
  from its first HPSTART until the device's LGOOD, and a data packet holds a
  payload region over the same time if it was later sent whole from the
  store. On a downstream port a header holds an entry until 310 cycles
  before it first appears on lane 0, since the merge may take it a whole
  packet ahead, and a whole payload holds a region until the host's LGOOD.
  A restart of lane 0 or of the port ends every such interval. A hub that
  frees later still passes.
- A device's packet counts as ready for the merge once its payload ended
  310 cycles before the packet chosen instead started on lane 0, which
  covers a merge that decides a whole packet ahead.
- The specification gives no bound for the answer to LGO_U1, LGO_U2 or
  LGO_U3. The bench allows 1,000 cycles, which covers several maximum
  packets ahead of the answer.
- A receiver that waits at most 16 words after the header for DPPSTART
  takes a DPPSTART after up to 15 idle words, that is as the 16th word after
  DW3. A later one is not sent by the bench.

Mutant check
------------

Sign-off's mutant check changes one bit of one operator, condition,
constant or register in the RTL at a time and repeats the twelve runs. A
mutant is caught when a run fails. The bars are 26 of 30 mutants drawn over
all modules and 14 of 20 drawn in control logic. ``signoff run
signoff/sshub.toml --only bench,mutants`` on these sources gives the
figures below.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - all modules
     - 27 of 30 (90%), two more proved equivalent
     - 26 of 30
   * - control logic
     - 19 of 20 (95%)
     - 14 of 20

The survivors change nothing that a check of the specification can see,
for the reasons below.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no run catches it
   * - The pad reset reaches the PCLK domain without its synchronizer
       (``sshub_rstsync``, bypass select stuck in test mode)
     - The PHY model holds ``phy_status`` high from ``rst_n`` until at least
       the second PCLK edge after ``rst_n`` rises, whatever its lock time.
       The PhyStatus synchronizer therefore sees the same samples either way,
       and the PCLK domain is released on the same edge. Only a PHY that
       locks at the first edge would see the release one cycle earlier, and
       the specification gives no cycle for the release.
   * - The clock gate of counter 3 of port 3 is always enabled
       (``sshub_evcnt_counter``)
     - The counter and its select keep their values in every cycle without
       an event, a clear or a select write, so only clock power changes.
   * - Port 1 keeps taking link commands in U1 (``sshub_link_ltssm``, the U0
       compare of the flow-control enable also matches U1)
     - Commands are then taken only in the few cycles after U1 entry, before
       P1 silences the receive data. Credits and indices taken then are
       cleared at the flow-control restart that every exit from U1 passes
       through. Only an LBAD in that window would change anything (event 5).
       A partner sends none there, because the handshake needs both ends
       without unacknowledged headers, and the specification does not say
       whether such an LBAD counts.
   * - Lane 4 passes a word while a half word is pending even if the word
       holds only SKP symbols (``sshub_link_rx``, realignment)
     - While a half word is pending the stream is displaced by two symbols,
       so every SKP group starts in symbols 2 and 3 of a line word and no
       word of four SKP symbols can arrive. The ``retry`` run changes SKP
       pairs on lane 4 and, as expected, does not catch it.

Not covered
-----------

- Scan shift and test mode (their own script), and the PIPE isolation in
  test mode.
- SS.Inactive and the 65,536-cycle training time-outs, the hub's 1,024-cycle
  acknowledgement time-out, detection repeated every 4,096 cycles.
- Lost or out-of-order LGOOD, link commands with a bad CRC-5, payloads
  aborted by a partner, and a DPPSTART later than 16 words after the
  header.
- U2 reached from U1, LXU for U2 or U3, U1 and U2 requested by a device
  with its own refusal, a device waking a port held in U3.
- Hub depths above 1 and routing with ``hub_depth`` above 4.
- Events other than 4 to 7 and 11 on a counter, counters 8 to 15, and
  counter wrap.
- Mailbox transmit payloads over 240 bytes.
- Memory faults in groups G0 and G2, more than one fault, and faults in the
  64-row macros.
- Clocks other than the nominal periods, and any gate-level timing.
