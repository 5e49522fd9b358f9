Upstream path
=============

Each downstream port has its own upstream buffer (``sshub_upbuf``). It keeps
the headers that the port's link receives and writes their payloads into
the port's 256x64 macro. The merge (``sshub_merge``) forwards whole packets
to lane 0 from six sources: the four buffers, the hub endpoint and the
router's deferred returns. It also keeps lane 0's header retry buffer, so
that a resent header is followed by its payload, read again from the
source's macro. Both units run on PCLK and are reset by the packet reset.
This page describes how they work and the choices that
:doc:`specification` and :doc:`interface` leave open.

Receive header buffer
---------------------

The buffer holds four headers in flip-flops and is used as a FIFO. DW0 to
DW2 of a header are written into the entry at the write pointer as they
arrive (``rx_hidx`` 0 to 2). Of DW3 only the deferred and delayed flags of
the link control word are kept (``rx_hword`` bits 26 and 25), because lane
0's link builds the rest of its own DW3. The entry is committed at
``rx_hend`` with ``rx_hgood``, and a bad header is simply overwritten by the
next one. A header whose DW0 arrives while all four entries are held is
dropped, even if the merge frees an entry before the header ends, because
its DW0 was never written.

The oldest header is offered to the merge (``pk_valid``) at once if it has
no payload, and otherwise once its payload has ended. The merge takes it
by raising ``pk_take`` in a cycle in which ``pk_valid`` is high, and the
entry is free from the next cycle. ``pk_valid`` is a flip-flop, and the
offered header does not change until it is taken or cleared. The read
pointer is one-hot, so that the selects of the offered header come straight
from flip-flops.

.. list-table::
   :header-rows: 1

   * - Output
     - Value
   * - ``pk_hdr``
     - {DW2, DW1, DW0} of the oldest header
   * - ``pk_data``
     - the header's type is data (``08``)
   * - ``pk_stored``
     - 1 only for a data packet whose payload is in a region
   * - ``pk_region``
     - that region, 0 when nothing is stored
   * - ``pk_flags``
     - {deferred, delayed} from the header's link control word
   * - ``empty``
     - no header held, no payload expected and both regions free

Regions
-------

The macro is split into two regions of 128 rows, region *r* taking rows
128\ *r* to 128\ *r* + 127. Payload word 2\ *k* goes into the low half of
row 128\ *r* + *k* and word 2\ *k* + 1 into its high half. A region is
allocated when a data header ends (``rx_hend`` with ``rx_hgood``), region 0
first. If neither region is free, the payload is not stored and the header
is still offered, with ``pk_stored`` low. The region's word count, the
received CRC-32 word and the abort flag are kept in flip-flops and loaded
at ``rx_dend``.

.. list-table::
   :header-rows: 1

   * - State
     - Entered at
     - Left at
   * - free
     - reset, ``rel``, or a clear while its header is not yet taken
     - a data header that ends with the region free
   * - filling
     - the header's ``rx_hend``
     - the payload's ``rx_dend``
   * - waiting
     - ``rx_dend``
     - ``pk_take`` of its header
   * - held
     - ``pk_take``
     - ``rel`` with ``rel_region``, after the host's acknowledgement

Reads and writes share the macro's single port. A read stream needs the
port in every second cycle, and it always gets it. Payload words are paired
in a 32-bit register, and a row is written in the cycle in which its second
word arrives. If that cycle carries a read, the second word is held in a
second register and the row is written in the next cycle. Rows come every
second cycle and reads use every second cycle, so a deferred write never
meets another read or row. A payload with an odd number of words writes its
last row at ``rx_dend``. A payload longer than 256 words is cut at 256
words and marked aborted, so it can never write into the other region.

The flag ``rx_dcrc_ok`` is not kept. The received CRC-32 word is forwarded
unchanged, and the host checks it.

Credit counter
--------------

The buffer counts the credits that the device holds (*H*). It grants one
more (``cred_grant``, one registered pulse) in every cycle in which the
rule of the specification's Credits section allows it: *H* < 4, *H* < the
free receive entries, and *H* < the free regions + 2. *H* counts up with
each grant and down with each header that the buffer commits, never below
zero. A header that is dropped at a full buffer was sent without a credit,
so it leaves *H* unchanged. Because a grant needs *H* plus the entries held
to stay below four, every header that the device sends with a credit finds
a free entry.

After reset and after ``wr_clear`` nothing is granted until the next
``cred_adv``, because credits only mean something once the link is back in
U0. Every reset that clears the buffer also takes its link through U0
entry: ``wr_clear`` comes from that link's own hot or warm reset, and the
packet reset comes with a hot reset of every downstream port. At
``cred_adv``, *H* is set to zero and granting resumes in the next cycle.

The test ``credit_rule`` holds lane 0 closed and sends, from one port, three
data packets and then header-only packets. The merge takes the first packet
out of the buffer and holds it. The device then holds these credits.

.. list-table::
   :header-rows: 1

   * - After
     - Entries held
     - Regions held
     - Credits held
   * - reset and ``cred_adv``
     - 0
     - 0
     - 4
   * - data packet 1
     - 0
     - 1
     - 3
   * - data packet 2
     - 1
     - 2
     - 2
   * - data packet 3, not stored
     - 2
     - 2
     - 2
   * - header-only packet 1
     - 3
     - 2
     - 1
   * - header-only packet 2
     - 4
     - 2
     - 0

Merge rotation
--------------

The merge serves its sources in the order port 1, port 2, port 3, port 4,
hub endpoint, deferred returns. It starts after the source served last and
skips sources with nothing to offer. The pointer is reset to the deferred
returns, so port 1 comes first after a reset. In each cycle in which the
merge has a free retry entry and no header waiting for the link, it grants
the next source that offers. In the following cycle it takes that source's
header, if it still offers it, and writes the header into the free entry.
A source whose offer disappears in between (a cleared buffer) is simply
not taken. A header from a source keeps the flags that the source offers
(``pk_flags``). A deferred return is sent with the deferred flag set and
the delayed flag clear.

Only one header at a time waits for the link, and the merge goes on to the
next source only when the link has accepted it. One header can be taken and
presented every three cycles.

Lane 0 retry buffer
-------------------

The retry buffer has four entries in flip-flops, and the tag that the merge
gives the link (``tx_htag``) is the entry's index.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - header
     - 96
     - {DW2, DW1, DW0}, presented again on a resend
   * - flags
     - 2
     - ``tx_hflags``, {deferred, delayed}: ``pk_flags`` of the source, or
       ``10`` for a deferred return
   * - data
     - 1
     - ``tx_hdata``
   * - source
     - 3
     - 0 to 3 ports 1 to 4, 4 hub endpoint, 5 deferred returns
   * - stored, region
     - 2
     - where the payload is, and whether to send ``rel``

.. list-table::
   :header-rows: 1

   * - Entry state
     - Entered at
     - Left at
   * - free
     - reset or release
     - the take of a header
   * - waiting
     - the take
     - acceptance by the link (``tx_hvalid`` and ``tx_hready``)
   * - sent
     - acceptance
     - ``tx_acked`` with its tag, or ``tx_flush``
   * - releasing
     - the acknowledgement or flush
     - release, when its payload is not being read

While ``rt_req`` is high, the merge presents the entry named by ``rt_tag``,
flags included, with ``tx_hretry`` set. Otherwise it presents the waiting
header. After every acceptance, one cycle without ``tx_hvalid`` follows, so
that a resend is presented only once the link has moved ``rt_tag`` on.
``tx_hvalid`` is also masked by the link's own signals. A resend is shown
only while ``rt_req`` is high and ``rt_tag`` names it, and a new header only
while ``rt_req`` is low. So a header loaded in the cycle before a resend
started is never shown as new, and acceptance means the same on both sides.

Entries are released one per cycle, lowest first. A release sends ``rel``
and ``rel_region`` to the entry's source if the entry's payload was stored.
A header-only packet, a data packet that was not stored and a deferred
return release nothing. An entry is not released while its own payload is
being read, because the host can acknowledge a header while its payload is
still on the wire. ``tx_flush`` releases every sent entry. A waiting header
is not affected by a flush, because the link never took it, and it is
presented once the link is ready again.

Read pipeline
-------------

At ``tx_dreq`` the merge looks up the entry of ``tx_dtag``. If the entry
holds a stored data packet, the merge starts the source's read as soon as
the source's ``rd_busy`` is low. Otherwise it gives a single end beat with
``tx_dabort``. This happens for a data packet that found no free region and
for a deferred data header. Beats pass from the source through two
registers to the link. The word of a data beat and the CRC-32 word of the
end beat share these registers, so ``tx_dword`` and ``tx_dcrc`` carry the
same value.

.. list-table::
   :header-rows: 1

   * - Cycle after ``tx_dreq``
     - Step
   * - 0
     - ``tx_dreq``, the entry is looked up
   * - 1
     - the source's ``rd_busy`` is checked
   * - 2
     - ``rd_start`` at the upstream buffer
   * - 3
     - first row read request to the macro
   * - 4
     - macro access
   * - 5
     - wrapper register, ``rd_valid`` with the low half
   * - 6
     - first merge register
   * - 7
     - second merge register, ``tx_dvalid``

The link needs the first beat within 12 cycles. An upstream buffer delivers
it in 7, which leaves 5 cycles for a source that is still busy or slower.
The hub endpoint must therefore give its first beat within 8 cycles of
``rd_start``, counting any cycles in which it keeps ``rd_busy`` high. An
upstream buffer gives its beats without gaps and then the end beat in the
next cycle. A payload of no words gives only the end beat, 3 cycles after
``rd_start``. ``rd_busy`` is high from the cycle after ``rd_start`` to the
end beat.

Port and packet resets
----------------------

``wr_clear`` clears the write side of one upstream buffer. It drops the
receive header buffer (finished headers not yet taken included), a header
or payload being received, their regions and the credit count. The read
side stays live. A region whose header the merge has taken stays held until
its ``rel``, so the packet being sent on lane 0 and every later resend of
it read the same data. The test ``port_reset`` clears a port in the middle
of a payload while the merge sends an older packet from the same macro.

The packet reset clears both units entirely. Neither unit asserts an output
towards another unit while it is in reset. An offer that already stands
when the reset ends is taken in the normal way.

Clock gates
-----------

The library has no flip-flop with an enable, so every wide register bank
that loads only now and then sits behind its own clock gate
(``sshub_clkgate``) in place of hold multiplexers. Each gate's test enable
is ``scan_en``, so scan shift clocks every flip-flop behind it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Bank
     - Flip-flops
     - Gates
     - Loaded at
     - Reset
   * - ``sshub_upbuf``
     - header words
     - 4 x 96
     - 12
     - a DW0, DW1 or DW2 beat for that entry
     - none
   * - ``sshub_upbuf``
     - LCW flags
     - 4 x 2
     - 4
     - the DW3 beat for that entry
     - none
   * - ``sshub_upbuf``
     - region record
     - 2 x 42
     - 2
     - the end of a stored payload in that region
     - length and abort flag
   * - ``sshub_upbuf``
     - payload words
     - 2 x 32
     - 2
     - an even word, and an odd word that meets a read
     - none
   * - ``sshub_merge``
     - retry entry
     - 4 x 104
     - 4
     - the take into that entry
     - source, region, stored and data bits

A register without reset is never used before it is written. An entry of
the receive header buffer is offered only after all four beats of its
header were written into it, which is why a header that starts at a full
buffer is dropped. A region's CRC-32 is read only after its payload has
ended, a held payload word only in the row write that follows it, and a
retry entry's header and flags only after its take. The fields that steer
releases, reads and the read pipeline keep their reset, so that every
control output is known once reset has been applied.

Note that the clock of a gated register stops during reset, so in
simulation its asynchronous reset takes effect only at a falling edge of
``rst_n``. A testbench that holds ``rst_n`` low from time zero without an
edge leaves these registers unknown until their first load.

Decisions
---------

.. list-table::
   :header-rows: 1

   * - Question left open
     - Decision
   * - Handshake of ``pk_take`` and ``dfr_take``
     - asserted only in a cycle with the offer high. The merge registers its
       grant, so the take is one gate after the offer.
   * - ``pk_stored`` of a header-only packet
     - 0, and ``rel`` is sent only for stored packets. The hub endpoint must
       offer NRDY and ERDY with ``pk_stored`` low, or ignore their ``rel``.
   * - When a region is allocated
     - at the end of a good data header, region 0 first
   * - Payload over 1,024 bytes
     - cut at 256 words, sent with ``tx_dabort``
   * - Header arriving at a full buffer (a device that overruns its
       credits)
     - dropped, also when an entry frees up before the header ends. It does
       not count against the device's credits.
   * - Credits before the first advertisement
     - none
   * - LCW flags of headers from a downstream hub
     - forwarded. Each upstream buffer keeps the deferred and delayed flags
       of DW3, and the merge sends them with the header and with every
       resend of it. The hub endpoint offers no flags, so its ``pk_flags``
       is tied to ``00`` in the core.
   * - Acknowledgement during a payload read
     - the release waits for the end of the read
   * - When a retry entry is taken
     - when its header is taken from the source. The entry counts as sent
       from its acceptance.
   * - Flush with a header waiting for the link
     - the header is kept and sent later
   * - ``tx_dreq`` while a payload is still being read
     - ignored. The link asks for the next payload only after the end beat
       of the last one.

The merge relies on two properties of the link. A data header is never
acknowledged before the link has asked for its payload, because LGOOD
follows the whole header. A flush while a payload is being read lets the
read finish into the link, which ignores it.

Verification
------------

``tests/unit/upstream/run.sh`` builds the unit testbench with Verilator
(``--binary --timing``, one thread) and runs it. The clock gates are
simulated with the cell model in ``tb/models/kit_cells.sv``. The testbench
connects four upstream buffers, each with a behavioural 256x64 memory
(2-cycle read, output held between reads), to the merge. Stand-ins model the
downstream links' receive side with device credits, the hub endpoint, the
deferred returns and lane 0's transmit side. The device stand-ins send DW3
with the LCW flags in bits 26 and 25 and ones in the bits on either side.
The lane 0 stand-in has one holding place, a wire busy for five cycles per
header, in-order acknowledgements, resends and flushes. A scoreboard checks
every header, flag, payload word, CRC-32 word and abort flag on lane 0
against what each source sent. It also checks the order per source. Checks
that run in every test catch these faults:

- a device holding more than four credits
- a header ending at a full buffer
- a macro read and written in the same cycle
- a gap in a payload
- a first beat later than 12 cycles
- a take without an offer
- a release before its acknowledgement, or during its own read
- any output active in reset

.. list-table::
   :header-rows: 1

   * - Test
     - What it covers
   * - ``credits_idle``
     - no credit before ``cred_adv``, four after it, again after a second one
   * - ``round_robin``
     - port 1 first after reset, full rotation with every source ready,
       skipping empty sources
   * - ``max_payload``
     - two 1,024-byte payloads in both regions, one with a bad CRC-32
       forwarded unchanged, an aborted payload, an empty payload, a
       1,040-byte payload cut at 256 words, first beat 7 cycles after
       ``tx_dreq``
   * - ``credit_rule``
     - the credits in the table above, a device that cannot overrun the
       buffer, all packets delivered afterwards
   * - ``no_region``
     - a data packet with no free region offered unstored and sent with an
       abort
   * - ``resend``
     - ``rt_req`` resends a data packet and a header, the payload is read
       again, a header waiting at the resend is not shown as new
   * - ``ack_release``
     - credits return region by region as acknowledgements release them,
       acknowledgements arriving while payloads are on the wire
   * - ``port_reset``
     - ``wr_clear`` in mid-payload while an older packet of the port is
       read, no grant until ``cred_adv``, region reuse, a finished packet
       not yet taken dropped
   * - ``hub_deferred``
     - hub endpoint header-only and data packets, deferred data and header
       returns, a resend that waits for the hub endpoint's ``rd_busy``
   * - ``flush``
     - ``tx_flush`` releases stored regions and frees all four entries
   * - ``packet_reset``
     - reset in mid-traffic, an offer standing when reset ends, traffic
       again
   * - ``flags``
     - all four flag values from the four entries of one port, from every
       port and from the hub endpoint, ``10`` on a deferred return, flags
       kept on resends of a data packet and a header
   * - ``overrun``
     - a header sent without a credit into a full buffer, while the merge
       frees an entry before the header ends, is dropped and leaves the
       device's credits right
   * - ``stress``
     - 400 random packets from all sources with random flags, random lane 0
       readiness and resends, bad CRC-32 words, aborted payloads and bad
       headers

The run with seed 1 ends with ``14 passed, 0 failed``, and runs with seeds
2 to 11 of ``stress`` alone pass too. ``run.sh --show-fail`` runs each test
again with one of its expectations broken (``+break``), and every test
fails as it must.

Size and timing
---------------

The figures come from the quick synthesis check of each unit (Yosys 0.69,
``synth -flatten``, ``dfflibmap`` and ``abc -D 8000`` with the slow corner
Liberty, 1.08 V, 125 C) and OpenSTA on that netlist with an 8 ns clock,
ideal clocks, 2 ns input and output delays and no buffering. They are
estimates before placement, scan and the clock tree. The earlier figures
are from the same check on the units before the clock gates and flags were
added.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um²)
     - Flip-flops
     - Clock gates
     - Worst register path
   * - ``sshub_upbuf`` (each of four), earlier
     - 1,643
     - 47,606
     - 603
     - 0
     - 6.57 ns
   * - ``sshub_upbuf`` (each of four)
     - 1,348
     - 38,302
     - 613
     - 20
     - 2.59 ns
   * - ``sshub_merge``, earlier
     - 2,792
     - 47,529
     - 535
     - 0
     - 9.88 ns
   * - ``sshub_merge``
     - 1,982
     - 41,570
     - 547
     - 4
     - 3.49 ns

The clock gates removed 530 hold multiplexers from each upstream buffer and
the 206-load enable net of a retry entry, which now drives one gate. A
binary read pointer in the upstream buffer would drive the select pins of
about 100 four-input multiplexers and take 4.9 ns from the flip-flop alone.
That version has 1,143 cells, 205 fewer than the one-hot pointer, and a
path of 6.70 ns, 4.1 ns longer. The merge presents its retry entries and
collects payload beats with one-hot registers for the same reason.

A synthesis of the four buffers and the merge together, with the same
check, gives 3.66 ns for the slowest register path, which lies inside the
merge. The slowest path found between the units takes 3.35 ns (the merge's
grant, through ``pk_take``, into a buffer's pointers).

Fourteen nets of about 100 loads, most of them one-hot selects, exceed the
0.30 pF limit of the driving cell's output by up to 0.04 pF in the
unbuffered netlists. The fanout repair at placement buffers them.

Both units remain above the plan's estimates (550 cells per upstream buffer
and 900 for the merge). The flip-flops that the specification places in
them are already more than the estimates: 613 per upstream buffer, most of
them the four receive headers, and 547 in the merge, most of them the four
retry entries. The rest is mainly the multiplexing of 96-bit headers from
four entries and six sources and of 32-bit payload words from five sources.
