Control units
=============

The board's microcontroller reaches the hub through four units. The SPI
target (``sshub_spi``) decodes frames on SCK and passes each access to the
PCLK domain through a bridge. The register block (``sshub_regs``) holds the
registers of :doc:`interface`, drives port power and the interrupt, and
forwards counter and mailbox accesses. The event counters
(``sshub_evcnt``) count link events per downstream port. The hub endpoint
(``sshub_hubep``) writes packets for the hub into the mailbox, offers the
microcontroller's answers to the merge, and shares the mailbox's single
port between the router's stream, the merge's payload reads and the
register window. This page describes how the units work and the choices
that :doc:`specification` and :doc:`interface` leave open.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Reset
   * - ``sshub_spi`` frame logic (``sshub_spi_frame``)
     - SCK
     - ``spi_cs_n`` high or ``rst_n`` low, the held request and the
       synchronizers by ``rst_n`` alone
   * - ``sshub_spi`` bridge (``sshub_spi_bridge``)
     - PCLK
     - hard reset, the bus request by the functional reset
   * - ``sshub_regs``
     - PCLK
     - functional reset, the soft reset pulse by the hard reset
   * - ``sshub_evcnt``
     - PCLK, one gated clock per counter
     - functional reset
   * - ``sshub_hubep``
     - PCLK
     - packet reset

SPI frame logic
---------------

The frame logic is held in reset while ``spi_cs_n`` is high or ``rst_n`` is
low, so it needs no SCK edge to leave reset and the first bit of a frame is
sampled on the first rising edge. In test mode it is reset by ``rst_n``
alone. The release by the fall of ``spi_cs_n`` is a recovery path against
SCK.

A frame that was under way when ``rst_n`` rose must be ignored. A flip-flop
reset only by ``spi_cs_n`` high is set by every SCK edge of the frame. On
its own first edge, the frame logic records whether that flip-flop was
already set, and if so it ignores the whole frame. A frame logic that left
reset in mid-frame therefore never decodes the rest of the frame as a new
one.

Edges are counted from 1 at the first rising edge. The command is decoded
at edge 8. The request crosses to PCLK at edge 24 for a read and at edge 56
for a write, and its address and data are then held in flip-flops that
``spi_cs_n`` does not reset, so that a write whose status is left
unclocked still completes. MISO is a flip-flop on the rising edge, and
every bit is launched one edge ahead of the edge that samples it.

.. list-table::
   :header-rows: 1

   * - Command
     - Request at edge
     - Data launched at edges
     - Status bit 1 / bit 0 launched at edges
   * - read ``0B``
     - 24
     - 32 to 63, bit 31 first
     - 70 / 71
   * - write ``02``
     - 56
     - none
     - 62 / 63
   * - read status ``05``
     - none
     - none
     - 14 / 15

MISO is low at every other edge, for any other command and in an ignored
frame. The ready bit of a read is decided at edge 32, when the data is
loaded, and the data is zero when it is clear. The ready bit of a write is
decided at edge 63. The ready bit of a read status frame reports the last
access of an earlier frame, so you can check a write whose status you left
unclocked. It is clear when no access has been made since ``rst_n``. A
read or write whose request has gone out (edge 24 or 56) is an access even
if its frame is then cut. The core-in-reset bit is ``core_in_reset``
through a synchronizer on SCK.

A frame issues its request only if the previous request has been answered.
Otherwise the frame's access is not carried out and its status is not
ready. This happens only while the PCLK domain is in hard reset or PCLK has
stopped.

PCLK bridge and crossings
-------------------------

A request crosses as a toggle (``req_toggle``) through ``sshub_sync``, with
the address, data and direction held stable in SCK flip-flops until it is
answered. The bridge copies them into its own flip-flops when it starts the
access. The answer crosses back the same way: ``ack_toggle`` through
``sshub_sync`` on SCK, with ``resp_ready`` and ``resp_data`` held in PCLK
flip-flops until the next answer.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Method
   * - ``req_toggle``
     - SCK flip-flop
     - bridge
     - ``sshub_sync``, reset by the hard reset
   * - ``req_we``, ``req_addr``, ``req_wdata``
     - SCK flip-flops
     - bridge
     - held while the request is pending, captured when the access starts
   * - ``ack_toggle``, ``core_in_reset``
     - PCLK flip-flops
     - frame logic
     - ``sshub_sync`` on SCK, reset by ``rst_n``
   * - ``resp_ready``, ``resp_data``
     - PCLK flip-flops
     - frame logic
     - held until the next answer, used once ``ack_toggle`` is seen
   * - ``port_oc_n``, ``up_vbus``, ``local_pwr``
     - pins
     - register block
     - ``sshub_sync``, with ``port_oc_n`` inverted ahead of it so that its
       reset value reads as no over-current

Every crossing path is bounded by ``set_max_delay`` of 8 ns with its hold
check cut, as :doc:`specification` requires.

The bridge is reset by the hard reset only, so the answer to the write that
starts a soft reset survives that reset and reports ready. While
``core_in_reset`` is high, every request is answered not ready at once. For
three cycles after the hard reset ends, a pending request is also answered
not ready, because it was issued before the PCLK domain could take it.

An access that is not acknowledged within 12 cycles is withdrawn, and an
acknowledgement is still accepted for 4 more cycles, from a mailbox access
committed just before the withdrawal. With the synchronizers, every
request is therefore answered within 184 ns of the SCK edge that issued
it. The ready bit of a write is taken from the answer that the SCK
synchronizer samples at edge 61, 200 ns after the request at SCK's highest
rate of 25 MHz, so the status of a write always matches its effect. A read
has 8 more edges.

Register bus
------------

The bridge, the register block, the event counters and the hub endpoint
talk over simple level handshakes. Addresses and data stay stable while a
request is high.

.. list-table::
   :header-rows: 1

   * - Signals
     - Rule
   * - ``req``, ``we``, ``addr``, ``wdata``, ``ack``, ``rdata``
     - ``req`` stays high until the cycle after ``ack``, or until the bridge
       withdraws it. A register access is acknowledged two cycles after
       ``req`` rises, a mailbox access when the hub endpoint has done it.
   * - ``mb_req``, ``mb_we``, ``mb_addr``, ``mb_wdata``, ``mb_ack``,
       ``mb_rdata``
     - ``mb_addr`` is byte address bits 8:2, with bit 0 selecting the high
       half and bits 6:1 the row. ``mb_ack`` can only follow a cycle in which
       ``mb_req`` was high, so once ``mb_req`` has been low for a cycle no
       acknowledgement comes and nothing was written.
   * - ``mb_rx_release``, ``mb_tx_go``
     - one-cycle pulses from MBOX_CTRL writes
   * - ``ec_port``, ``ec_index``, ``ec_sel_wdata``
     - byte address bits 7:6 and 5:2, write data bits 3:0
   * - ``ec_clear``, ``ec_sel_we``
     - one-cycle pulses from EVCNT and EVSEL writes
   * - ``ec_count``, ``ec_sel``
     - the addressed counter and select, one cycle after the address

Register block
--------------

The registers are those of :doc:`interface`. Writes to read-only registers
and to unmapped addresses are ignored, unmapped addresses and counters
beyond ``EVENT_COUNTERS`` read zero, and such accesses are reported ready.
A self-clearing bit gives a one-cycle pulse on its output in the cycle that
acknowledges the write. Writing CTRL bit 0 holds ``soft_reset`` high for
exactly 16 cycles. The lane 0 reset pulse ``up_reset`` clears
``depth_valid``, ahead of a write in the same cycle. ``suspend`` is lane
0's state compared with U3 and registered. ``up_enable`` is ``up_vbus``
after its synchronizer. The register block's ``scan_en`` port is unused,
because the block has no clock gate.

Over-current
------------

Each port's ``port_oc_n`` is inverted and synchronized (``oc_active``) and
then filtered, so that only an over-current that lasts turns the port off.
Many VBUS switches pull their fault output low while they limit the inrush
current into a device's bulk capacitance at plug-in, for up to a few
milliseconds, and a board trace can carry a glitch of a few nanoseconds.
Release 1.2 has no filter and sets the latch on the first low that passes
the synchronizer, so it can switch a port off at an ordinary plug-in.

A 10-bit prescaler (``oc_prescale``) counts every cycle and wraps from 1023
to 0. It ticks in each cycle in which it reads 1023, once in 1,024 cycles,
and all four ports share it. It is cleared only by the block's reset, so a
low pin does not restart it. Each port has an 8-bit time (``oc_time``),
which is cleared at the end of every cycle in which ``oc_active`` is 0.
While ``oc_active`` is 1, the time counts the ticks and stops at 255. The
port's fault (``oc_fault``) is 1 while ``oc_active`` is 1 and the time is at
least *N*, the value of OC_FILTER. With *N* = 0 the fault is ``oc_active``
itself, and the port behaves as in release 1.2, cycle for cycle. OC_FILTER,
the prescaler and the four times are reset with the rest of the block.

The fault sets the port's over-current latch (``oc_latched``) at the end of
its cycle. Both outputs are registered:

.. list-table::
   :header-rows: 1

   * - Output
     - High while
   * - ``port_pwr_en``
     - power is set, the latch is clear and the fault is 0
   * - ``port_enable``
     - power is set, disable is clear, the latch is clear and the fault
       is 0

IRQ_STATUS bit 7 is set at the end of every cycle in which a port has its
fault at 1 and its latch clear, which is the cycle that sets the latch.
While the pin is low and the time is still below *N*, the port stays powered
and enabled, its link is not disturbed and no interrupt is raised. A high
synchronized pin clears the time, so the next low counts from 0 again.

Writing PORT_CTRL with the power bit set clears the latch only in a cycle in
which ``oc_active`` is 0. Such a write while the synchronized pin is low
never clears it, whether or not the time has reached *N*, so the latch
cannot be cleared, and no second interrupt is raised, while the
over-current lasts. The power bit itself is not changed by an over-current.
The time counts whatever the power bit, so a pin that stays low past the
window also sets the latch and bit 7 of an unpowered port.

Let *t* be the first cycle whose edge samples ``port_oc_n`` low, so that
``oc_active`` is 1 from cycle *s* = *t* + 2, and let *k* (0 to 1,023) be the
number of cycles from *s* to the first tick at or after *s*. For *N* from 1
to 255, while the synchronized pin stays low:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - *s* + *k* + 1024(*N*-1) + 1
     - the time reaches *N* and the fault is 1
   * - *s* + *k* + 1024(*N*-1) + 2, that is *t* + *k* + 1024(*N*-1) + 4
     - the latch is set, ``port_pwr_en`` and ``port_enable`` are low, and
       IRQ_STATUS bit 7 is set
   * - one cycle later
     - ``irq_n`` falls, if bit 7 is enabled

Port power therefore falls between 1024(*N*-1) + 4 and 1024\ *N* + 3
cycles after the first low sample. A low that the synchronizer passes for
fewer than 1024(*N*-1) + 2 consecutive cycles never sets the latch, and a
low of 1024\ *N* + 1 consecutive samples or more always sets it. At the
reset value of 122 the port is switched off 123,908 to 124,931 cycles after
the first low sample, 991.3 to 999.4 us at 125 MHz. At *N* = 255 the time
stops at 255, and the fault holds for as long as the pin stays low. With
*N* = 0 the fault is 1 from cycle *s*, and the latch and outputs change from
cycle *s* + 1 = *t* + 3, three cycles after the pin (two in the
synchronizer and one output register).

Interrupts
----------

Each IRQ_STATUS bit is set by a one-cycle event: a change of a port's or
lane 0's link state, ``mb_ev_rx``, ``mb_ev_txdone``, ``up_reset``, or a
latch that sets. An event in the cycle of a clearing write is kept.
``irq_n`` is a flip-flop, low from the cycle after an enabled bit is set.

Event counters
--------------

Each port has ``EVENT_COUNTERS`` counters of 32 bits. Each counter has a
4-bit select, reset to its index modulo 16, that picks one bit of the
port's event vector. The selected bit is registered, and the counter and
its select are clocked through their own ``sshub_clkgate``, enabled by the
registered event, a clear or a select write, with ``scan_en`` on the test
enable. The count includes an event two cycles after it. A clear sets the
counter to zero, and an event in the cycle of the clear is counted after
it. A select write takes effect from the next cycle. The addressed counter
and select are registered every cycle for the read path.

Hub endpoint
------------

Receive
~~~~~~~

A packet from the router is accepted when the receive area is neither full
nor still being written. Its header is held in flip-flops, because its
first payload word, or the end beat of an empty payload, can come in the
header's own cycle. Payload words are packed two to a row from row 2, and
the two header rows are written in free port cycles during or after the
payload. DW3 is not passed by the router and is stored as zero. Words
beyond the 60th are not stored. When every row is written, ``mb_rx_full``
rises and ``mb_ev_rx`` pulses.

.. list-table::
   :header-rows: 1

   * - Packet
     - MBOX_RX_LEN
     - ``rx_crc_ok``
   * - no payload
     - 0, not present
     - 1
   * - payload of *n* bytes (the header's length), *n* up to 240
     - *n*, present
     - the router's CRC-32 check
   * - payload of more than 240 bytes
     - 240, present
     - 0
   * - aborted payload
     - not flagged, because the packet is discarded without an answer
     -

Transmit
~~~~~~~~

MBOX_TX_LEN is sampled at ``tx_go``, and a length above 240 is sent as 240
bytes. A ``tx_go`` while ``tx_busy`` is set is ignored. The hub then reads
the header rows and the payload once, through low-priority reads, and
folds the payload into the CRC-32 two bytes per cycle. A payload of 240
bytes takes about 250 cycles. Only then is the packet offered, so the
payload stream to the merge carries no CRC logic and a resend reuses the
stored sum. You must not write the transmit area while ``tx_busy`` is set.
DW3 of the transmit header is not read.

The merge reads the payload with ``rd_start``. Rows are read every second
cycle and the words are taken straight from the wrapper's register, so the
first ``rd_valid`` comes three cycles after ``rd_start``, the beats follow
without gaps and ``rd_end`` with ``rd_crc`` comes in the cycle after the
last beat. An empty payload ends in the cycle after ``rd_start`` with
``rd_crc`` zero. A ``rd_start`` with no data packet held ends at once with
``rd_abort``.

``rel`` carries no tag, so only the transmit packet with a payload waits
for it. Header-only packets (NRDY, ERDY and a transmit packet without
payload) are offered with ``pk_stored`` low and are complete when taken.
``pk_region`` is always 0. A transmit packet completes at ``rel`` or, with
no payload, at ``pk_take``. ``tx_busy`` then falls and ``mb_ev_txdone``
pulses.

NRDY and ERDY
~~~~~~~~~~~~~

A packet that arrives while the receive area is full or being written is
dropped. Every drop is answered by an NRDY, but drops that come while an
NRDY is still waiting to be offered share one NRDY, which carries the last
dropped address. A release after one or more drops is answered by one ERDY
with the last dropped address. A drop in the cycle of the release counts
as before it. One packet is offered at a time, with one idle cycle between
offers, in the order NRDY, ERDY, transmit packet. An offered packet does
not change until it is taken.

Mailbox port
~~~~~~~~~~~~

The port's controls and write data are registered in the hub endpoint. One
use is chosen for each cycle, in this order:

.. list-table::
   :header-rows: 1

   * - Priority
     - Use
     - Rule
   * - 1
     - payload read for the merge
     - every second cycle from the cycle after ``rd_start``
   * - 2
     - receive payload row
     - written in the cycle after it completes, or in the next one when a
       payload read takes that cycle
   * - 3
     - last half row, header rows 0 and 1
     - any free cycle
   * - 4
     - transmit header and payload reads at ``tx_go``
     - any free cycle, one read at a time
   * - 5
     - register window
     - any free cycle

No read may use the cycle right after a payload read, because the high
half of that row is taken from the wrapper's register a cycle later. With
both streams under way every cycle is taken, so a register access waits
until one stream ends, and the bridge withdraws it after 12 cycles. Such an
access is reported not ready and has no effect. The register window reads
a 32-bit half by reading its row. A write reads the row, merges its half
with the other half and writes the row back in a later free cycle, so you
can write either half alone. If you write a row of the receive area while
a packet is being received into it, the result for that row is not
defined.

Decisions
---------

.. list-table::
   :header-rows: 1

   * - Question left open
     - Decision
   * - read status ready bit
     - reports the last access of an earlier frame
   * - a frame while the previous request is unanswered
     - not issued, not ready
   * - unmapped addresses, counters beyond ``EVENT_COUNTERS``
     - read zero, writes ignored, ready
   * - over-current latch while the pin is still low
     - cannot be cleared, no new interrupt
   * - over-current filter time while the port is unpowered
     - counts as when powered, so the latch can set with power 0
   * - phase of the over-current filter's ticks
     - one prescaler for the four ports, not restarted by a low pin
   * - event and clearing write in one cycle
     - IRQ_STATUS keeps the event, and an event counter counts it after
       the clear
   * - DW3 of a received packet
     - stored as zero
   * - ``rx_crc_ok`` of a packet without payload
     - 1
   * - aborted payload to the hub endpoint
     - packet discarded without NRDY
   * - transmit length above 240
     - sent as 240 bytes
   * - when the transmit CRC-32 is computed
     - once, at ``tx_go``
   * - ``pk_stored`` of header-only packets
     - 0, complete when taken
   * - several drops before the NRDY is offered
     - one NRDY with the last address
   * - order of NRDY, ERDY and the transmit packet
     - NRDY, ERDY, transmit packet
   * - 32-bit writes to the 64-bit mailbox
     - read-modify-write of the row
   * - register access against a busy mailbox port
     - withdrawn after 12 cycles, not ready, no effect

Verification
------------

The unit testbenches in ``tests/unit/control`` run on Verilator. Run
``tests/unit/control/run.sh`` to build and run them with two build jobs, or
add ``--inject`` to also run each test with a fault injected into its
stimulus and require that it fails. ``tb_control`` joins the four units
with the reset controller, a behavioural 64x64 memory with the wrapper's
two-cycle read latency, and stand-ins for the router and the merge. It
drives SPI frames bit by bit with SCK at 40 ns against PCLK at 8 ns, from a
random phase in each frame. ``tb_hubep`` drives the hub endpoint directly:
every transmit length from 0 to 240 bytes, a register write withdrawn
while both streams run, drops timed around an NRDY load and a release, and
a random run of both streams with register traffic. ``tb_evcnt`` runs at
``EVENT_COUNTERS`` of 4, 8 and 12. The CRC-32 is checked against a
bit-serial reference written from :doc:`interface` (CRCs), which the bench
first checks against the CRC-32 check value of ``123456789``.

Every flip-flop starts at 1 in these runs (``+verilator+rand+reset+1``),
so that the first reset is an edge for every flop, the clock-gated ones
included.

.. list-table::
   :header-rows: 1

   * - Bench
     - Tests
     - Result of ``run.sh --inject``
   * - ``tb_control``
     - registers, self-clearing pulses, status byte, core in reset,
       ``rst_n`` released in mid-frame, ``spi_cs_n`` cut-off, over-current,
       interrupts, soft reset, upstream reset, event counters, mailbox
       receive and transmit, PCLK stopped, time-out sweep, clearing write
       race, busy port, NRDY and ERDY, board status
     - 19 passed, 0 failed
   * - ``tb_hubep``
     - CRC-32 sweep, withdrawal, response timing, random streams
     - 4 passed, 0 failed
   * - ``tb_evcnt``, three sizes
     - counting and clearing, clock gating
     - 6 passed, 0 failed
   * - injected faults
     - one for each test of ``tb_control``, ``tb_hubep`` and ``tb_evcnt``
       at 8 counters
     - 25 caught, 0 missed

Release 1.3's ``tb_control`` is ``eco/control_tb.patch``, which
``make eco-sources`` applies to a copy of the benches in
``build/eco/src/tests/unit/control``. ``make eco-unit`` runs it on the
patched RTL, with its injected faults::

   tests/unit/control/run.sh --inject --rtl build/eco/src/rtl \
     --tb build/eco/src/tests/unit/control --build build/eco/unit_control --bench control

``--rtl`` and ``--tb`` name the sources, ``--build`` keeps their builds
apart from release 1.2's, and ``--bench`` runs one bench alone. The tests
that ``--inject`` runs are read from the bench. In ``registers`` the
patched bench reads OC_FILTER's reset value ``7A``, writes it, and moves
the unmapped probe to ``001C``, which shares OC_FILTER's address bits 7:3.
``overcurrent`` writes OC_FILTER 0 first and then requires release 1.2's
response to the cycle: power and enable fall three cycles after the pin
and ``irq_n`` one cycle later, also for a single low sample. Two new tests
take the filter's window from the interface page, with a step of 1,024
PCLK cycles (8.192 us at 8 ns):

.. list-table::
   :header-rows: 1

   * - Test
     - Lows on ``port_oc_n``
     - Checked
   * - ``oc_short_lows``
     - *N* - 1 steps: 1,024 lows of 1,024 cycles at OC_FILTER 2, one from
       each phase of the step; four lows of 121 steps at the reset value,
       a quarter step apart
     - no fall of ``port_pwr_en``, ``port_enable`` or ``irq_n``;
       IRQ_STATUS 0 and every PORT_STATUS powered and enabled afterwards
   * - ``oc_long_lows``
     - *N* steps and a cycle: 1,024 lows of 2,049 cycles at OC_FILTER 2,
       one from each phase; four lows of 122 steps and a cycle at the
       reset value; then a power write with port 1's pin low again
     - each port falls once, with ``port_enable``, 1024(*N*-1) + 4 to
       1024\ *N* + 3 cycles after its pin; ``irq_n`` a cycle after the
       first port; 1,024 different fall delays at OC_FILTER 2; the latch
       and its interrupt held through the power write

The bench cannot see the prescaler, so the lows start at every residue of
the PCLK count modulo 1,024, four ports a cycle apart at each start. The
injected faults make the short lows two cycles longer and the long lows a
cycle shorter, which must turn one port off at one phase and leave one on.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result of the patched ``tb_control``
   * - patched, ``make eco-unit``
     - 21 passed, 0 failed; 21 injected faults caught, 0 missed
   * - release 1.2, ``rtl/``
     - 18 passed, 3 failed: ``registers`` (OC_FILTER reads 0),
       ``oc_short_lows`` and ``oc_long_lows`` (every low turns the port off
       three cycles after the pin)

Eight hand mutants of the patched register block were run once against
the patched bench, outside CI. Seven fail it: ``>`` for ``>=`` in the
fault, a prescaler of 1,023 cycles, a time that a high pin does not clear,
the interrupt and the power output taken from the synchronized pin, a
latch cleared with the pin low, and OC_FILTER written at ``001C`` too. The
time wrapping at 255 passes, and ``make eco-formal`` proves it alike at
every output.

Synthesis estimates
-------------------

``tests/unit/control/synth.sh`` synthesizes each unit with Yosys and the
slow-corner Liberty (1.08 V, 125 C) and times it with OpenROAD's timer
three times: as synthesized, after ``repair_design`` has buffered high
fanout, and after ``repair_timing`` has sized it against a 6 ns PCLK. The
design is unplaced and has no wires, scan or clock tree, so these figures
are estimates. Inputs arrive 2 ns after the clock. The table gives the
worst path from a register and from an input, in nanoseconds.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
     - Buffered
     - Sized for 6 ns
   * - ``sshub_spi``
     - 602
     - 800
     - 3.56, 5.25
     - 3.56, 5.25
   * - ``sshub_regs``
     - 682
     - 1,600
     - 2.20, 4.52
     - 2.20, 4.52
   * - ``sshub_evcnt``, 8 per port
     - 5,359
     - 4,400
     - 3.85, 4.97
     - 3.85, 4.97
   * - ``sshub_hubep``
     - 2,422
     - 1,500
     - 5.98, 7.77
     - 4.85, 5.67

``sshub_evcnt`` has 2,675 cells at 4 counters per port and 8,051 at 12, so
each counter per port adds about 670 cells against the plan's 550. The
counter, its clear and the 36-bit read multiplexer take most of them.
``sshub_hubep`` is over its plan because it holds the received header (96
bits) and the transmit header (96 bits) in flip-flops, and because of the
read-modify-write and the CRC-32. Its worst buffered paths run through
``accept``, a net of 105 loads that ``repair_design`` left unbuffered, and
sizing brings them under 6 ns. The cell counts are those before buffering.
