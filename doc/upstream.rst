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
arrive (``rx_hidx`` 0 to 2). DW3 is not kept, because lane 0's link builds
its own. The entry is committed at ``rx_hend`` with ``rx_hgood``, and a bad
header is simply overwritten by the next one.

The oldest header is offered to the merge (``pk_valid``) at once if it has
no payload, and otherwise once its payload has ended. The merge takes it
by raising ``pk_take`` in a cycle in which ``pk_valid`` is high, and the
entry is free from the next cycle. ``pk_valid`` is a flip-flop, and the
offered header does not change until it is taken or cleared.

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
each grant and down with each good header, never below zero. Because a
grant needs *H* plus the entries held to stay below four, every header that
the device sends with a credit finds a free entry.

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
not taken. Deferred returns are headers only and are sent with the deferred
flag set.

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
   * - deferred
     - 1
     - ``tx_hflags[1]``, while ``tx_hflags[0]`` (delayed) stays 0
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

While ``rt_req`` is high, the merge presents the entry named by ``rt_tag``
with ``tx_hretry`` set. Otherwise it presents the waiting header. After
every acceptance, one cycle without ``tx_hvalid`` follows, so that a resend
is presented only once the link has moved ``rt_tag`` on. ``tx_hvalid`` is
also masked by the link's own signals. A resend is shown only while
``rt_req`` is high and ``rt_tag`` names it, and a new header only while
``rt_req`` is low. So a header loaded in the cycle before a resend started
is never shown as new, and acceptance means the same on both sides.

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
     - dropped
   * - Credits before the first advertisement
     - none
   * - LCW flags of headers from a downstream hub
     - not forwarded. The interface carries no flags from the buffers, so
       headers from ports are sent with both flags clear.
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
(``--binary --timing``, one thread) and runs it. The testbench connects four
upstream buffers, each with a behavioural 256x64 memory (2-cycle read,
output held between reads), to the merge. Stand-ins model the downstream
links' receive side with device credits, the hub endpoint, the deferred
returns and lane 0's transmit side. The lane 0 stand-in has one holding
place, a wire busy for five cycles per header, in-order acknowledgements,
resends and flushes. A scoreboard checks every header, flag, payload word,
CRC-32 word and abort flag on lane 0 against what each source sent. It also
checks the order per source. Checks that run in every test catch these
faults:

- a device holding more than four credits
- a header arriving at a full buffer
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
   * - ``stress``
     - 400 random packets from all sources, random lane 0 readiness and
       resends, bad CRC-32 words, aborted payloads and bad headers

The run with seed 1 ends with ``12 passed, 0 failed``, and runs with seeds
2 to 11 of ``stress`` alone pass too. ``run.sh --show-fail`` runs each test
again with one of its expectations broken (``+break``), and every test
fails as it must.

Size and timing
---------------

The figures come from the quick synthesis check (Yosys 0.69 with ``abc -D
8000``, slow corner Liberty, 1.08 V, 125 C) and OpenSTA with an 8 ns clock.
The flow inserts no buffers, so the timing was also estimated after
OpenROAD's ``repair_design`` (fanout 16, no placement). Both are estimates
before placement, scan and the clock tree.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Worst register path, unbuffered
     - Worst register path, after fanout repair
   * - ``sshub_upbuf`` (each of four)
     - 1,643
     - 603
     - 6.57 ns
     - 3.87 ns
   * - ``sshub_merge``
     - 2,792
     - 535
     - 9.88 ns
     - 5.28 ns

Both units exceed the plan's estimates (550 cells per upstream buffer and
900 for the merge). The flip-flops that the specification places in them
make up most of the difference. These are 384 for the four receive headers
of each buffer and 412 for the four retry entries, plus their data
registers. The library has no enable flip-flop, so each of these needs a
hold multiplexer (644 ``mux2`` cells per buffer). Clock gates through
``sshub_clkgate`` would replace them, but neither shell has a ``scan_en``
port for the gates' test enable. The merge's worst path is the enable of
one retry entry, which drives 206 loads. The unbuffered figure is
dominated by it, and placement-based buffering is expected to shorten it
further.
