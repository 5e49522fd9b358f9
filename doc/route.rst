Router and downstream buffers
=============================

``sshub_route`` takes the headers and payloads that lane 0 receives, sends
each header to its downstream port, the hub endpoint or back upstream as a
deferred copy, and keeps every header that may still be needed in the
header store ``u_hdrstore``. ``sshub_dnbuf`` keeps the payloads in the
downstream payload buffer ``u_dnbuf``. Both run on PCLK under the packet
reset. The submodule ``sshub_route_elastic`` is the elastic line of the
direct payload path.

Header pipeline
---------------

The link passes DW0 to DW3 in cycles 4 to 7 and the check result in
cycle 8 (Specification, Header latency). The router works on them as
follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Router
   * - 4 to 6
     - DW0, DW1 and DW2 are captured. DW3 is not kept, because the link
       builds a new one.
   * - 5
     - The destination is decoded from DW0 and registered.
   * - 7
     - The lowest free slot is reserved and the write of row 2\ *s*
       ({DW1, DW0}) is scheduled.
   * - 8
     - Row 2\ *s* is written whatever the check result. With a good
       result the router decides the header's fate from the port state of
       this cycle, opens a payload region when the payload will be needed
       later, and registers the decision.
   * - 9
     - Commit: row 2\ *s* + 1 ({zero, DW2}) is written, and a header that
       qualifies for the direct path is presented to its link from the
       capture registers. The slot is filled and, if the link did not take
       the header in this cycle, queued for its port.

A header takes the direct path when its port is in U0, the port's queue is
empty and ``rt_req`` is low. A data header also needs the elastic line to be
idle and the payload read stream not to be serving or reserved for that
port, because that port's link would then ask for the payload too late for
the line. The direct offer lasts one cycle. If ``tx_hready`` is low in the
commit cycle the header waits in the store like any other.

All store port operations are registered one cycle ahead. The two header
writes have priority; reads take the cycles between them, and headers
arrive at most one per five cycles.

Destinations
------------

.. list-table::
   :header-rows: 1

   * - Header
     - Port state or condition
     - Action
   * - transaction or data
     - ``depth_valid`` low, or hop 0
     - to the hub endpoint in the commit cycle, with its payload; no slot
   * - transaction or data
     - hop 1 to 4, port in U0 or Recovery
     - slot; direct path or queued; payload stored if a region is free
   * - transaction or data
     - hop 1 to 4, port in U1 or U2
     - slot marked deferred, copy returned upstream, ``port_wake`` pulse;
       payload not stored
   * - transaction or data
     - hop 1 to 4, port in U3
     - slot held only until the copy is loaded for the merge; no wake
   * - transaction or data
     - hop 1 to 4, any other port state; hop 5 to 15; ``hub_depth`` above 4
     - dropped
   * - isochronous timestamp
     - every port in U0 at the check result
     - offered in the commit cycle, then held in the timestamp register
   * - link management, reserved types
     - any
     - dropped

``ev_deferred`` pulses in the commit cycle of every header that is
returned deferred, for a port in U1, U2 or U3.

Slots
-----

A slot holds one header in rows 2\ *s* and 2\ *s* + 1 of the store and its
state in flip-flops: the port, the data and deferred flags, whether it
waits or has been sent, whether its deferred copy is still to be returned,
and the index of the next waiting slot of the same port.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on the slot
   * - commit, port in U0, Recovery, U1 or U2
     - taken; sent if the direct offer was accepted, otherwise waiting at
       the tail of the port's queue
   * - commit, port in U1, U2 or U3
     - copy to return marked
   * - header accepted from the store
     - waiting becomes sent
   * - ``tx_acked`` with the slot's tag
     - released (the sending part)
   * - ``tx_flush`` from the slot's link
     - released if sent
   * - port state other than U0, U1, U2, U3 and Recovery
     - released, whether waiting or sent, and the port's queue is emptied
   * - copy loaded for the merge
     - copy mark cleared
   * - both parts clear
     - free

Recovery and U3 keep every slot. A port lost is checked as a level, so a
header committed in the very cycle its port is lost is released one cycle
later. An acknowledgement is matched by tag alone, because a tag is only
ever given to one link at a time.

Per-port order
--------------

Each port has a queue of its waiting slots, linked through the slot state,
with a head, a tail and a busy flag. A header is appended at commit unless
its direct offer was accepted, and leaves the queue only when its link
accepts it from the store. A header that is being read for presentation is
still in the queue, so a newer header for the same port never takes the
direct path while an older one waits, is being read or is being resent.
A credit that returns to the link just before a newer header commits does
not change this (the queued order test runs exactly that case).

Stored headers
--------------

One reader serves every port. It looks at one port per cycle in rotation
and picks it when the port is in U0 with ``tx_hready`` high and either
``rt_req`` is high (the header with ``rt_tag``) or its queue is not empty
(the head). It reads row 2\ *s* + 1, keeps DW2, reads row 2\ *s* and
presents {DW2, DW1, DW0} in the cycle that row is in the wrapper register,
with ``tx_hflags[0]`` (delayed) set, ``tx_hflags[1]`` set for a deferred
header and ``tx_hretry`` set for a resend. The wrapper holds a row for that
cycle only, so a presentation that meets a commit or a timestamp on the
shared header bus reads the row again. A presentation that the link does
not take is withdrawn and the port is looked at again later.

A data header whose payload is stored is picked only when the payload read
stream is free and reserved for it, and, while its payload is still
arriving, only once four words have been written. The read cannot then pass
the write, because both run at one word per cycle.

Resends
-------

The links keep no header copies. While ``rt_req`` is high the reader
presents exactly the header named by ``rt_tag`` with ``tx_hretry`` set, and
no new header is offered to that link. A resent data header reads its
payload from its region again with the received CRC-32 word. A resend of
tag ``TAG_ITP`` is served from the timestamp register, which by then may
hold a newer timestamp.

Deferred headers
----------------

The deferred copy {DW2, DW1, DW0} is loaded from the store into
``dfr_hdr`` and held with ``dfr_valid`` until ``dfr_take``. Copies are
loaded in slot order, starting after the slot returned last, so copies
waiting together are not returned in arrival order. The merge sets the
deferred bit. When the port reaches U0 the header is sent from the store
with both flags set, and a data header's payload request is answered with
an abort end beat. A port lost before its copy is returned still returns
the copy.

Timestamps
----------

An isochronous timestamp is offered in its commit cycle, from the capture
registers and with no flag, to every port that was in U0 at the check
result and whose ``rt_req`` is low. Each port that does not take it is
offered it later from the timestamp register, with the delayed flag, when
its link is ready and the reader is not serving it. A port that leaves U0
is no longer offered it, and a newer timestamp replaces an older one. A
timestamp takes no slot and is not ordered with the port's queued headers.

Payloads
--------

Every data payload for a port in U0 or Recovery is written into a free
region while it arrives, whatever path its header takes. Payloads of
deferred, U3, dropped and hub endpoint headers are not stored, because they
are never sent. With no free region the payload is not stored, and every
later send of that header gets an abort end beat.

A link asks for a payload with ``tx_dreq`` and ``tx_dtag``. The router
answers from one of three sources. Word, end and abort beats from the line
and the read stream leave the router from a register, because the link
decodes a beat into its framing and scrambler in the same cycle.

.. list-table::
   :header-rows: 1

   * - Source
     - Used for
     - First beat after ``tx_dreq``
   * - elastic line
     - the header sent on the direct path
     - 2 cycles, or 2 cycles after the first word arrives from lane 0
   * - region read stream
     - every header sent from the store whose payload is stored
     - 5 cycles
   * - abort end beat
     - deferred headers, payloads not stored, cancelled requests
     - 1 cycle

The elastic line is 16 stages of {word, end, abort} that shift every
cycle. When the link asks, the reader is set to the stage that the first
word will reach in the next cycle, and it then follows the stream down the
line, so a payload without gaps on lane 0 leaves without gaps. If lane 0
leaves a gap inside the payload (an end beat one cycle after the last word,
for example), the reader moves to the next younger beat instead of passing
the gap on, because the link ends a payload with DPPABORT at the first
missing beat. It can close as many gaps as it was stages behind lane 0 when
the link asked, which is five with the link's usual timing. The CRC-32 word
travels in the end beat.

If the link asks more than 15 cycles after the first payload word, the
stream is served from its region when the read stream is free within six
cycles of the request, so that the first beat still arrives within the
link's 12 cycles with one cycle to spare, and is otherwise ended with an
abort. An armed line or read is given up when its port leaves U0, its link
flushes, its ``rt_req`` rises or its slot is released.

``tx_dword`` and ``tx_dcrc`` carry the same bus per port. The CRC-32 word is
on it in the end beat.

Elastic line depth
~~~~~~~~~~~~~~~~~~

The depth follows from when the link asks. The link raises ``tx_dreq`` when
it frames DW3, six cycles after it takes the header, and the first payload
word reaches the router one cycle after the header is taken, so the usual
request finds the first word four stages down the line. A header waits
behind whatever the link frames first, which delays the request as follows.

.. list-table::
   :header-rows: 1

   * - What the link frames from the acceptance to ``tx_dreq``
     - Cycles
   * - HPSTART and DW0 to DW3, at once
     - 6
   * - the DPPABORT of the previous header, whose payload was an abort
       end beat
     - 2 more
   * - a SKP word that is due
     - 1 more
   * - each link command waiting (LCSTART and its word)
     - 2 more

With all of these and two link commands the request comes 13 cycles after
the header, when the first word is 11 stages down. The line serves a
request up to 16 cycles after the header, which leaves three cycles for
changes in the link's timing. In the top-level runs latency, workload,
credits, deferred and retry, each with Verilator seeds 1 to 8, every direct
request came 6 or 7 cycles after the header was taken, and in the resets
run (seed 1) at most 8. These delays were read with a temporary monitor
bound to the router's ports, which is not kept in the repository.

Regions
-------

Each region is opened at the check result and given to the header's slot
at commit. It is released through ``db_rel`` once its slot has been
released and it is neither being written nor reserved or read. A header
that is acknowledged while its payload is still being read therefore keeps
its region until the read ends, and the slot can be reused at once.

Payload buffer
--------------

``sshub_dnbuf`` keeps two regions of 128 rows in ``u_dnbuf``, word 0 of a
pair in the low half of a row. Each region's word count, CRC-32 word and
abort flag are in flip-flops.

.. list-table::
   :header-rows: 1

   * - Signal
     - Behaviour
   * - ``wr_start``
     - answered in the same cycle by ``wr_ok`` and ``wr_region`` from
       registered state (region 0 first); no word comes in that cycle
   * - ``wr_valid``, ``wr_end``
     - one word per cycle, then the end beat with ``wr_crc`` and
       ``wr_abort``
   * - ``rd_start``
     - accepted while ``rd_busy`` is low; the first ``rd_valid`` or the
       ``rd_end`` of an empty region follows three cycles later
   * - ``rd_valid``, ``rd_end``
     - one beat per cycle without gaps, from the wrapper register through
       one multiplexer
   * - ``rel``
     - frees the region in that cycle
   * - ``free_regions``
     - count of free regions, from flip-flops only

Reads take a row every other cycle from the start and have priority. A
completed row waits at most one cycle for the port, and the row register
holds it for two cycles, so writes never fall behind a gap-free stream. A
read may start while its region is still being written if it trails the
write by at least one row. A read that reaches a word not yet written ends
with an abort, which the router's start rule prevents. Rows read ahead of
the end of a stream are marked with the stream and dropped, so ``rd_busy``
falls right after the end beat.

Credits
-------

The router counts the credits *H* that the host holds: one more for each
``cred_grant`` pulse, one less for each good header (never below zero).
``cred_grant`` is high, at most once per cycle, while *H* is below four,
*H* plus the headers between check result and slot allocation is below the
registered free slot count, and *H* is below ``db_free_regions`` + 2
(Specification, Credits). A header counts as holding a slot for the two
cycles after its check result, which covers the one-cycle-old free count.
``cred_adv`` sets *H* to zero and suppresses the grant in that cycle. An
idle host ends up with four credits.

Interface notes
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Note
   * - ``tx_hvalid``
     - may fall without acceptance; a link must take a header only when
       ``tx_hvalid`` and ``tx_hready`` are both high
   * - ``tx_hdr``, ``tx_htag``, ``tx_hflags``, ``tx_hdata``, ``tx_hretry``
     - one bus shared by the four ports, meaningful where ``tx_hvalid`` is
       high; a header is presented only while the link is ready, so a link
       that counts cycles of ``tx_hvalid`` without ``tx_hready`` sees only
       the commit-cycle offers
   * - ``tx_dreq``
     - for a direct header within 15 cycles of the first payload word
       (see Payloads)
   * - ``tx_dvalid``, ``tx_dend``, ``tx_dabort``, ``tx_dword``
     - ``tx_dvalid`` from a register, ``tx_dend`` and ``tx_dabort`` from an
       OR of two registers, ``tx_dword`` from a multiplexer between two
       registers
   * - ``hep_dcrc_ok``, ``hep_dabort``
     - valid with ``hep_dend``
   * - ``port_wake``
     - one pulse per header deferred for a port in U1 or U2

Verification
------------

The unit testbench in ``tests/unit/route`` runs ``sshub_route`` and
``sshub_dnbuf`` against behavioural memories with the wrapper's two-cycle
read latency, which show a row only in that cycle and flag a read and write
in one cycle. Stand-ins for the four links follow the port semantics of the
link (credits, four headers unacknowledged, resends by tag, payload
requests six cycles after acceptance by default as the link makes them,
a first beat within 11 cycles of the request, one cycle tighter than the
link, no gaps, acknowledgement after the payload, advertisement at U0
entry). The lane 0 driver gives the first payload word in the commit
cycle, one cycle earlier than the link does, which is the harder case for
the elastic line. Monitors check the credit rule in every cycle against the free
slots, which they read from the router's slot table, and the free regions.
Run ``tests/unit/route/run.sh``, or with ``--selftest`` to show that each
test fails when its key expectation is inverted. Plusargs ``+seed=N`` set
the seed of the random test, and ``+trace_from``, ``+trace_to`` and
``+trace_port`` print one port's signals over a window of cycles.

.. list-table::
   :header-rows: 1

   * - Test
     - What it shows
   * - direct
     - launch in the commit cycle, payload through the line, release
   * - queued order
     - a credit returning in the check-result cycle of a newer header does
       not let it overtake the older one waiting in the store
   * - resend
     - ``rt_req`` resends by tag with the stored payload and CRC-32
   * - deferred U1
     - copy to the merge, wake, later send with both flags and an abort
   * - U3 return
     - copy only, no wake, slot freed, nothing sent later
   * - drop
     - other port states, bad hops, link management, reserved types and
       rejected headers leave nothing behind
   * - port loss and Recovery
     - Recovery keeps order and payloads; loss and flush release slots and
       regions
   * - ITP
     - commit-cycle offer to ports in U0, later send from the register, none
       to a port in U1
   * - hub endpoint and routing
     - header and payload before ``depth_valid``, hop 0, hop at depth 2
   * - no free region
     - the direct payload still passes, a stored send gets an abort
   * - credit rule
     - four credits when idle, 16 headers into 16 slots, restart, regions
   * - store read during the write
     - cut-through from the region, and a payload that starts 12 cycles late
   * - late payload request
     - line overflow served from the region, or aborted without a region
   * - late request behind a read
     - a request past the line while the read stream is busy, with the
       stream freed one cycle later each time: served from the region while
       the first beat can still meet the link, aborted after that
   * - line depth
     - with both regions held, every request delay from the link's own to
       the longest the line holds passes whole, and one cycle more is
       aborted
   * - lane 0 gaps
     - an end beat one cycle after the last word and gaps inside the
       payload are closed on the direct path; the same payload read from
       its region
   * - payload sizes
     - 256, 0 and 1 words, resent; aborted payloads direct and stored
   * - acknowledgement during a stored stream
     - region kept until the read ends while its slot is reused
   * - presentation meets a launch
     - a stored presentation that meets a commit reads its row again
   * - ITP resend
     - resend of ``TAG_ITP`` from the register
   * - U2 and a slow merge
     - four copies held back by the merge, then sent in order per port
   * - random traffic
     - 400 headers with busy links, LBAD and Recovery, request delays from
       the link's own to two cycles past the line, and gaps in a quarter of
       the payloads; per-port order, no corrupted payload, every stored
       payload delivered unless its line stream was cut, nothing left
       allocated

The run closes with ``22 passed, 0 failed``, and ``--selftest`` shows
each of the 22 tests failing alone when its key expectation is inverted.
The random test passed with seeds 1 to 40 (``+seed=N``). A set of 29
seeded faults in the RTL, each built and run against the whole testbench,
was each caught by at least one test. Examples are a direct path that
ignores the queue, Recovery treated as a loss, a credit rule without its
slot or region term, a line tapped one stage early, an eight-stage line, a
line that passes gaps on, a read stream awaited one cycle longer, a region
matched without its owner and a payload buffer that skips a row. The last
of these had survived once, when the new header happened to be picked
after the old region was released, so the acknowledgement test now also
checks that a header without a stored payload leaves while another
region is still read.

The top-level testbench was also run with a copy of the link whose
receiver gives the end beat one cycle after the last payload word, as the
link did while it waited for DPPEND. With the eight-stage line read at a
fixed stage, every direct data packet in the 12 runs ended in DPPABORT.
With this line only the two whose payload the host abandoned, by a hot and
a warm reset in the resets run, did.

Synthesis estimate
------------------

Figures from the quick synthesis check (Yosys 0.69 with ``abc -D 8000``
against the slow-corner Liberty, 1.08 V and 125 C), then an OpenROAD global
placement at 50% utilization with ``repair_design`` and ideal clocks. They
are estimates: no clock tree, no uncertainty, no scan.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um²)
     - Worst register path (ns)
   * - ``sshub_route`` with its elastic line
     - 5,426
     - 1,328
     - 107,816
     - 5.09 (reader port rotation to read stream state)
   * - ``sshub_route_elastic`` alone
     - 1,093
     - 560
     - 35,381
     - part of the row above
   * - ``sshub_dnbuf``
     - 774
     - 263
     - 20,003
     - 2.53

Most of the router's cells are data registers and multiplexers: the
capture registers, the timestamp register and the deferred copy (96 bits
each), the 96-bit header bus from three sources, the 16-stage elastic line
and the payload beat registers. The line and the beat registers cost 362
flip-flops and about 23,600 um² over the eight-stage line with
unregistered beats, which took 4,525 cells and 84,190 um². With
unregistered beats the path from the line through the link's framing to its
PIPE transmit register came to about 7.9 ns in this estimate (3.8 ns in the
router and 4.1 ns in ``sshub_link_tx``), more than the 7.8 ns left after the
register's setup time. With the beat registers the router's share is
0.5 ns.

Limits
------

- A direct payload whose link asks more than 15 cycles after the first
  word is served from its region, or ended with an abort when no region
  holds it or the read stream stays busy for six cycles. So is every send
  from the store of a payload that found no free region.
- A direct payload with more gaps on lane 0 than the stages the reader was
  behind lane 0 at the request reaches the link with a gap, and the link
  ends it with DPPABORT.
- Deferred copies waiting together are returned in slot order, not arrival
  order.
- A resend of a timestamp sends the timestamp register, which a newer
  timestamp may have replaced.
- A read stream already running to a port that leaves U0 runs to its end;
  the link ignores the beats.
