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
answers from one of three sources.

.. list-table::
   :header-rows: 1

   * - Source
     - Used for
     - First beat after ``tx_dreq``
   * - elastic line
     - the header sent on the direct path
     - next cycle, or when the first word arrives
   * - region read stream
     - every header sent from the store whose payload is stored
     - 4 cycles
   * - abort end beat
     - deferred headers, payloads not stored, cancelled requests
     - 1 cycle

The elastic line is eight stages of {word, end, abort} that shift every
cycle and are read at a fixed stage chosen when the link asks, so a
payload without gaps on lane 0 leaves without gaps. The CRC-32 word travels
in the end beat. The link must ask within seven cycles of the first payload
word on lane 0, which with the payload right behind its header means within
seven cycles of accepting the header. If it asks later, the stream is
served from its region when the read stream is free within seven cycles of
the request, so that the first beat still arrives within the link's 12
cycles, and is otherwise ended with an abort. An armed line or read is
given up when its port leaves U0, its link flushes, its ``rt_req`` rises or
its slot is released.

``tx_dword`` and ``tx_dcrc`` carry the same bus per port. The CRC-32 word is
on it in the end beat.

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
     - for a direct header within seven cycles of the first payload word
       (see Payloads)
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
requests six cycles after acceptance by default, first beat within 12
cycles and no gaps, acknowledgement after the payload, advertisement at U0
entry). Monitors check the credit rule in every cycle against the free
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
     - 400 headers with busy links, LBAD and Recovery; per-port order, no
       corrupted payload, every stored payload delivered unless its line
       stream was cut, nothing left allocated

The run closes with ``19 passed, 0 failed``. The random test passed with
seeds 1 to 40 (``+seed=N``). A set of 25 seeded faults in the RTL (for
example a direct path that ignores the queue, Recovery treated as a loss,
a credit rule without its slot or region term, a line tapped one stage
early, a payload buffer that skips a row) was each caught by at least one
test.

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
     - 4,525
     - 966
     - 84,190
     - 5.48 (reader port rotation to read stream state)
   * - ``sshub_route_elastic`` alone
     - 385
     - 280
     - 17,019
     - part of the row above
   * - ``sshub_dnbuf``
     - 774
     - 263
     - 20,003
     - 2.53

Most of the router's cells are data registers and multiplexers: the
capture registers, the timestamp register and the deferred copy (96 bits
each), the 96-bit header bus from three sources, the elastic line and the
per-port payload multiplexers.

Limits
------

- A direct payload whose link asks more than seven cycles after the first
  word, when no region is free or the read stream stays busy, is ended with
  an abort. So is every send from the store of a payload that found no free
  region.
- Deferred copies waiting together are returned in slot order, not arrival
  order.
- A resend of a timestamp sends the timestamp register, which a newer
  timestamp may have replaced.
- A read stream already running to a port that leaves U0 runs to its end;
  the link ignores the beats.
