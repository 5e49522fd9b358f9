Link layer
==========

``sshub_link`` runs one lane of the link protocol in :doc:`interface`
(section Link protocol): the receive and transmit paths of the PIPE port,
header flow control with credits, link commands and the LTSSM. The die has
five copies. Lane 0 faces the host and is built with ``UPSTREAM`` = 1; lanes
1 to 4 face devices and are built with ``UPSTREAM`` = 0. The port list in
``rtl/sshub_link.sv`` is the contract with the router, the upstream buffers,
the merge, the registers and the event counters.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``sshub_link``
     - the four blocks below and the event outputs
   * - ``sshub_link_rx``
     - PIPE receive register, SKP removal and alignment, descrambling,
       header beats and checks, payload beats and CRC-32, link command and
       training set decoding
   * - ``sshub_link_tx``
     - header holding register, framing, CRC-16 of sent headers, payload
       path, SKP insertion, training sets, scrambling, PIPE transmit register
   * - ``sshub_link_lcmd``
     - sequence numbers, the record of unacknowledged headers, credits,
       LGOOD, LBAD, LRTY and LCRD, resends, acknowledgements and the
       flow-control timers
   * - ``sshub_link_ltssm``
     - states, power states, detection, LFPS, training counts, resets and
       the U1, U2 and U3 handshake
   * - ``sshub_link_crc``
     - one CRC step over a block of bits (CRC-16, CRC-32 and CRC-5)
   * - ``sshub_link_scramble``
     - the scrambler keystream for one word

Every output to another unit comes from a register, except ``tx_data``,
``tx_datak``, ``tx_elecidle``, ``tx_detectrx``, ``tx_lfps`` and
``powerdown``, which pass one gate that forces the idle values in test
mode. ``rx_hword`` is the descrambling register itself, so it changes every
cycle and holds a header word only while ``rx_hvalid`` is high.

Receive path
------------

Cycle 1 is the PCLK edge at which the receive register takes HPSTART from
``rx_data``, as in the header latency table of the specification.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work before it
   * - 1
     - receive register
     - ``rx_*``, or the own transmit register in test mode
   * - 2
     - aligned word
     - SKP pairs dropped, half words joined into words
   * - 3
     - descrambled word, framing flags
     - keystream XOR, framing words recognized
   * - 4 to 7
     - ``rx_hword`` = DW0 to DW3, ``rx_hvalid``, ``rx_hidx``
     - the descrambled word is the header beat; CRC-16 runs on DW0 to DW2
   * - 8
     - ``rx_hend``, ``rx_hgood``
     - CRC-16, CRC-5, sequence number, LRTY wait

The aligner works on half words. A half word of two SKP symbols is dropped
and the remaining half words are packed into words, so after the line has
added or removed one pair the stream runs two symbols into the word and
every header reaches ``rx_hword`` one cycle later (DW0 at edge 5). Nothing
else in the receive path depends on the offset.

After an accepted data packet header, ``rx_dvalid`` carries one beat per
payload word, exactly ceil(length / 4) of them, and the end beat follows in
the next cycle, when the CRC-32 word is in the descrambling register.
``rx_dcrc`` is the same register as ``rx_dword`` and holds the CRC-32 word
during the end beat. The CRC-32 check feeds each payload into the CRC shifted
by p = (-length) mod 4 leading zero bytes, starting from the state that
reaches FFFFFFFF after p zero bytes, so the last word ends exactly on the
last payload byte and the padding never enters the check.

The payload ends with ``rx_dabort`` set when DPPABORT or any other special
symbol takes the place of a payload or CRC-32 word, when a word is missing
inside the payload, when DPPSTART does not arrive within 16 words of DW3,
when the header gives a length over 1,024 bytes (at DPPSTART), when a new
HPSTART arrives first, or when the link leaves U0. A DPPSTART that no
accepted header announced is skipped up to the next special symbol.

Transmit path
-------------

A header accepted in cycle 9 (``tx_hvalid`` and ``tx_hready`` high between
edges 9 and 10) is in the holding register at edge 10, and HPSTART is on
``tx_data`` from edge 11. Framing and scrambling share the cycle before
the PIPE transmit register, so the transmit part is two cycles against the
four that the specification plans, and the header latency of the die gains
two cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work before it
   * - 10
     - header holding register, 96 bits with flags, tag, sequence number
     - acceptance
   * - 11
     - PIPE transmit register (``tx_data`` = HPSTART)
     - choice of the next word, keystream XOR
   * - 12 to 15
     - DW0 to DW3 on ``tx_data``
     - CRC-16 runs on DW0 to DW2 as they are framed; DW3 adds the LCW and
       its CRC-5

The holding register keeps one header until DW2 has been framed. It follows
``tx_hdr`` in every cycle while it is free, so a header that arrives in the
cycle before DW3 is framed can start straight after DW3, and headers go
back to back. ``tx_dreq`` is high in the cycle in which DW3 is on
``tx_data``. The first beat may come in that cycle or up to 12 cycles
later; DPPSTART goes out in the cycle after the first beat, and a one-word
beat register delays the payload by one cycle. If no beat has come by then,
or a beat is missing inside the payload, the link sends DPPABORT and ignores
beats until the payload's end beat. The CRC-32 word of the end beat is sent
unchanged.

Words are chosen in this order between items: SKP when 256 words have gone
out since the last one, then a link command, then a header. While a data
header waits for its first beat only idle and SKP words go out, and
nothing breaks into a header, link command or payload.

Flow control
------------

The link keeps up to four unacknowledged headers as a record of tags in
sequence order; the upper layer keeps the headers. Sequence numbers follow
from the oldest one. Received link commands are decoded once the
descrambled word after LCSTART holds two equal copies with a good CRC-5.

.. list-table::
   :header-rows: 1

   * - Event
     - Action
   * - LGOOD naming the oldest header
     - ``tx_acked`` with its tag, the next header becomes the oldest
   * - LGOOD for any other number, LCRD out of order or over four
     - Recovery
   * - LBAD
     - LRTY first, then ``rt_req`` from the oldest header; a header in the
       holding register that has not started is dropped and asked for again
   * - LRTY
     - headers are accepted again
   * - first LGOOD after a flow-control restart
     - advertisement: every header up to its number is acknowledged, one
       per cycle, and the rest are asked for through ``rt_req``
   * - ``cred_grant``
     - one more LCRD to send, at most four waiting

Link commands go out in this order of priority: LRTY, LBAD, LAU or LXU,
LGOOD, LCRD, LGO or LPMA. After a U0 entry the first command is always the
advertisement LGOOD and grants from before the entry are dropped.

``tx_hready`` comes from a register, worked out on the next state of the
record without this cycle's acceptance (an acceptance fills the holding
register anyway). While ``rt_req`` is high it stands for the header named by
``rt_tag`` only, and only once ``rt_req`` and ``rt_tag`` have been visible
for a cycle. It stays low while the advertisement is awaited, while LRTY
waits to be sent, while a power management handshake runs and outside U0.

Link training and power states
------------------------------

``ltssm_state`` uses the ``LS_*`` values of ``sshub_pkg``. Each training
state has phases, and the 65,536-cycle limit restarts with every phase.

.. list-table::
   :header-rows: 1

   * - State
     - Power state
     - Behaviour
   * - SS.Disabled
     - P3
     - left for Rx.Detect when ``port_enable`` rises
   * - Rx.Detect
     - P2
     - a detection as soon as P2 is reached, then every 4,096 cycles from
       start to start
   * - Polling
     - P0
     - an LFPS burst when P0 is reached and every 128 cycles; on a received
       burst one more burst, then TS1, TS2 and idle as the interface page
       gives them
   * - U0
     - P0
     - packets; Recovery on a received training set, a flow-control error
       or a timeout
   * - U1, U2, U3
     - P1, P2, P3
     - on a received burst or an own wake: a burst, P0, then Recovery
   * - Recovery
     - P0
     - TS1, TS2, idle; Hot Reset on a received TS2 with the reset bit
   * - Hot Reset
     - P0
     - TS2 with the reset bit, then without it, then idle, then U0
   * - SS.Inactive
     - P2
     - left only by a warm reset or ``port_enable`` low
   * - Warm Reset
     - P2
     - sends warm reset LFPS for 1,024 cycles, or follows the received one
       until it ends; then Rx.Detect

A downstream link starts LGO_U2 or LGO_U1 when its timeout has passed in U0
with nothing sent or received (packets and link commands count, SKP and
idle do not); U2 goes first when both have passed. It starts LGO_U3 while
``u3_req`` is high and wakes from U3 when it falls. After LXU the idle count
starts again, and LGO_U3 is tried again after 256 cycles. The upstream
link never starts a handshake and accepts LGO_U3; a downstream link refuses
it. Either link refuses LGO_U1 or LGO_U2 when the matching enable is clear
or when it has anything to send.

Decisions beyond the interface page
-----------------------------------

The interface page leaves the points below open. Each was decided as
follows and is what the unit testbench checks.

- SKP symbols are dropped in pairs on half words (symbols 0 and 1, or 2
  and 3). A lone SKP symbol is data. Framing words count only when all four
  symbols match, and COM only as a whole COM word: a lone COM symbol is a
  corrupted word and leaves the descrambler in step.
- The four words after HPSTART are the header whatever they hold; a
  special symbol or a missing word among them fails the check.
- The payload end beat comes with the CRC-32 word, in the cycle after the
  last payload beat, and DPPEND is not waited for. The router passes the
  beats to a downstream transmitter, which takes no gap before the end beat.
- A payload that does not start within 16 words of DW3 counts idle words
  and link commands, not SKP.
- A requested hot reset waits until the transmitter is between items, so a
  packet already on the line ends whole; nothing new starts meanwhile. It is
  honoured in U0, U1, U2, U3 and Recovery.
- The initiator of a hot reset stops sending the reset bit after eight TS2
  with it, or as soon as a TS2 without it follows one with it. TS counts
  are consecutive and hold once reached. The sixteen TS2 count from the
  first TS2 received in the phase. The limit of 65,536 cycles also applies
  to Hot Reset.
- Flow control restarts when the link enters the idle phase before U0:
  credits held, the LCRD index expected, the awaited advertisement and the
  resend state are reset there, and link commands are taken from then on,
  because the partner may reach U0 and advertise before this end has counted
  its own idle words. ``cred_adv`` and the own advertisement stay at U0
  entry.
- Headers resent after LBAD take no credit; headers resent after Recovery
  take one each, because the advertisement restarts credits.
- The 1,024-cycle acknowledgement time counts from the first transmission
  of the oldest unacknowledged header and is not restarted by resends. After
  a lost LGOOD and an LBAD, the resend of a header that the partner already
  holds is refused as out of sequence every time, and only Recovery ends
  the loop. The same timer bounds the wait for the advertisement.
- A header counts as waiting for the 4,096-cycle rule from the first cycle
  it is offered while no credit is held, until a credit arrives, a header is
  accepted or the link leaves U0, because an upper layer may withdraw an
  offer and wait for ``tx_hready``. ``EV_NO_CREDIT`` counts the same cycles.
- Beats of an abandoned payload are ignored until its end beat, or until 16
  cycles pass without a beat, which means that the source itself has
  stopped. Only data headers wait for that.
- A downstream link in U1 or U2 also wakes when ``tx_hvalid`` is high.
- The answer to an LGO times out after 1,024 cycles into Recovery. A port
  that answered LAU enters the state on LPMA, or after 1,024 cycles without
  it. An LGO received while the own LGO waits for its answer gets LXU.
- LUP is never sent and is ignored when received. ``rx_elecidle`` is not
  used, since ``rx_valid`` and LFPS carry what the link needs.
- In test mode the receive register takes the own transmit data and
  K flags, ``rx_valid`` is the inverse of the own electrical idle,
  ``rx_lfps`` is the own LFPS request, and ``phy_status`` and ``rx_status``
  read zero.
- ``tx_flush`` is high in the first cycle after reset and at every entry to
  the states that the interface page lists.
- Events: ``EV_HDR_RX`` and ``EV_HDR_ERR`` at the header result,
  ``EV_HDR_TX`` and ``EV_RETRY`` at HPSTART, ``EV_WORD_RX`` with each payload
  beat, ``EV_WORD_TX`` with each payload word framed, ``EV_LBAD_TX`` when
  LBAD goes out, ``EV_LBAD_RX`` when it is received, ``EV_RECOVERY``,
  ``EV_U1``, ``EV_U2`` and ``EV_U3`` at entry, ``EV_CRC32_ERR`` with an end
  beat that failed the check, ``EV_U0_CYCLE`` in every U0 cycle.

Clock gates and test
--------------------

Nine register groups sit behind ``sshub_clkgate``: the header holding
register, the held link command, both CRC-16 registers, both scrambler
states, the CRC-32, the payload word and the length. The link has no scan
enable, so each gate has ``test_en`` tied low and ``test_mode`` in its
enable, which keeps it open in scan shift and capture.

Unit testbench
--------------

``tests/unit/link/run.sh`` builds ``tests/unit/link/link_tb.sv`` with
Verilator (``--binary --timing``, two build jobs) and runs it. The bench
joins an upstream and a downstream link through a PHY model per side
(power state changes and detection answered after four cycles as in
:doc:`interface`, section PIPE) and a line model that can add or remove SKP
pairs, corrupt chosen words, delay one direction, drop chosen link commands
and put link commands in place of idle words. The line also descrambles
what it carries with its own serial scrambler written from the interface
page and checks that every idle word is zero and every link command well
formed. Upper-layer models send headers, answer ``rt_req``, stream payloads
and grant credits, and a monitor checks every beat against what was sent.
``run.sh break`` runs each test once with one of its expectations made
wrong and passes only if every such run fails.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - 1
     - detection, Polling and U0 on both links; advertisement, flush, P0,
       U0 cycle events
   * - 2
     - headers both ways with their DW3 fields; credits withheld
   * - 3
     - payloads of 0 to 1,024 bytes with late first beats; CRC-32 words
       forwarded; payload word events
   * - 4
     - a corrupted header: LBAD once, LRTY, resends through ``rt_req`` in
       order with their sequence numbers
   * - 5
     - a wrong CRC-32 word and a corrupted payload word pass through with
       ``rx_dcrc_ok`` clear
   * - 6
     - SKP spacing; a pair added and removed on the line in traffic; DW0 one
       cycle later with the offset
   * - 7
     - U1 by timeout on both links, P1, exit when a header waits
   * - 8
     - U3 on request, exit when ``u3_req`` falls, remote wake
   * - 9
     - hot reset asked for in mid-payload: the payload ends whole, both
       links reset and renumber
   * - 10
     - header latency: DW0 to DW3 in cycles 4 to 7 and the result in 8
       after HPSTART; HPSTART on ``tx_data`` two cycles after acceptance
   * - 11
     - warm reset: 1,024 cycles of LFPS, detection every 4,096 cycles until
       a receiver appears, training again
   * - 12
     - U1 and U2 refused, U2 by timeout, LGO_U3 from the device refused
   * - 13
     - abort as first beat, gap in mid-payload, late first beat, a source
       that stops, lost DPPSTART, length over 1,024, Recovery in mid-payload
   * - 14
     - lost LCRD, bad CRC-5, four headers without LGOOD, lost LGOOD before
       LBAD, lost LCRDs with a header offered now and then, grants from
       outside U0
   * - 15
     - training with one end late (one-way line delay, slow PHY)
   * - 16
     - 240 packets each way with random corruptions, SKP changes and
       credit stalls
   * - 17
     - idle PIPE outputs in test mode

Every test also checks the wire rules in every cycle: eight training sets
received before moving on, sixteen TS2 sent after the first received,
eight TS2 with the reset bit before dropping it, four idle words before the
first U0 traffic, SKP 256 words or more apart, no header accepted by a
receiver without a credit held, headers delivered once and in order, and
acknowledgements in order.

The last run of ``tests/unit/link/run.sh`` printed ``17 passed, 0 failed``
and took 25 s from a clean build folder; ``run.sh break`` printed ``17
breaks caught, 0 missed``. Test 16 draws its faults from the Verilator seed;
another seed is given with ``+verilator+seed+N``.

Size and timing
---------------

The figures below come from the quick synthesis of the project (Yosys 0.69
with ``read_slang``, ``abc -D 8000``, the slow 1.08 V, 125 C Liberty of the
IHP SG13G2 cells) and OpenSTA on its netlist with an ideal 8 ns clock,
2 ns input delay and 2.8 ns output delay. They are estimates: there is no
placement, no buffering of high fanout nets and no clock tree.

.. list-table::
   :header-rows: 1

   * - ``UPSTREAM``
     - Cells
     - Flip-flops
     - Clock gates
     - Area (um\ :sup:`2`)
     - Worst path
     - Worst register to register
   * - 0
     - 3,934
     - 746
     - 9
     - 72,109
     - 5.26 ns (``warm_reset_req`` in)
     - 4.85 ns
   * - 1
     - 3,745
     - 726
     - 9
     - 69,943
     - 4.88 ns (``port_enable`` in)
     - 4.45 ns

The five links come to about 19,500 cells. Synthesized alone with the same
script, the receive path takes 1,766 cells (the CRC-32 296, each CRC-16 151,
each keystream 114), the transmit path 1,117, flow control 564 and the LTSSM
576 (441 for the upstream link, which never starts a handshake).
