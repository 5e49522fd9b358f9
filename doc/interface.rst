Interface
=========

This page gives what is seen at the die's pins, on the PIPE buses, on the
links and through SPI and JTAG. It is written to verify from: every number
that a testbench needs is given here once.

Die pins
--------

.. list-table::
   :header-rows: 1

   * - Pin
     - Side
     - Direction
     - Function
   * - ``spi_sck``
     - north
     - in
     - SPI clock, mode 0, at most 25 MHz, stops between frames
   * - ``spi_cs_n``
     - north
     - in
     - SPI chip select, low during a frame
   * - ``spi_mosi``
     - north
     - in
     - SPI data from the microcontroller
   * - ``spi_miso``
     - north
     - out
     - SPI data to the microcontroller, launched on the rising edge of SCK
   * - ``irq_n``
     - north
     - out
     - interrupt, low while any enabled interrupt status bit is set
   * - ``rst_n``
     - north
     - in
     - die reset, asynchronous, low active, PHY included
   * - ``up_vbus``
     - north
     - in
     - upstream VBUS present, asynchronous
   * - ``local_pwr``
     - north
     - in
     - local supply good, asynchronous, status only
   * - ``jtag_tck``
     - east
     - in
     - test clock, at most 20 MHz
   * - ``jtag_tms``
     - east
     - in
     - test mode select, board pull-up
   * - ``jtag_tdi``
     - east
     - in
     - test data in, board pull-up
   * - ``jtag_tdo``
     - east
     - out
     - test data out, driven only in Shift-IR and Shift-DR, launched on the
       rising edge of TCK
   * - ``jtag_trst_n``
     - east
     - in
     - test reset, low active, board pull-down
   * - ``test_mode``
     - east
     - in
     - scan test mode, low in application
   * - ``scan_en``
     - east
     - in
     - scan shift enable, low in application
   * - ``suspend``
     - east
     - out
     - high while the upstream link is in U3
   * - ``port_pwr_en[3:0]``
     - west
     - out
     - VBUS switch enable of downstream ports 1 to 4 (bit 0 is port 1);
       scan outputs in test mode
   * - ``port_oc_n[3:0]``
     - west
     - in
     - over-current flag of ports 1 to 4, low active, asynchronous;
       scan inputs in test mode
   * - ``refclk``
     - south
     - in
     - PHY reference clock, 125 MHz
   * - ``lane_tx_p[4:0]``, ``lane_tx_n[4:0]``
     - south
     - out
     - PHY transmit pairs, lane 0 upstream
   * - ``lane_rx_p[4:0]``, ``lane_rx_n[4:0]``
     - south
     - in
     - PHY receive pairs, lane 0 upstream

PIPE
----

Each lane has the PIPE signals below, all synchronous to ``pclk``, which
the PHY derives from ``refclk``. Byte *i* of a 32-bit word is bits
``8i+7:8i`` and is the *i*-th symbol in time. ``datak[i]`` marks byte *i* as
a special symbol.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Use
   * - ``pipeN_tx_data[31:0]``, ``pipeN_tx_datak[3:0]``
     - to PHY
     - four symbols per cycle
   * - ``pipeN_tx_elecidle``
     - to PHY
     - transmitter idle; data is ignored while high
   * - ``pipeN_tx_detectrx``
     - to PHY
     - receiver detection request, in P2 only
   * - ``pipeN_tx_lfps[1:0]``
     - to PHY
     - 1: send an LFPS burst (wake or polling); 2: send warm reset LFPS
       while held; 0: none
   * - ``pipeN_powerdown[1:0]``
     - to PHY
     - P0 to P3
   * - ``pipeN_rx_data[31:0]``, ``pipeN_rx_datak[3:0]``
     - from PHY
     - four received symbols, valid while ``rx_valid`` is high
   * - ``pipeN_rx_valid``
     - from PHY
     - received symbols valid
   * - ``pipeN_rx_elecidle``
     - from PHY
     - no signal on the receive pair
   * - ``pipeN_rx_status[2:0]``
     - from PHY
     - 3 with ``phy_status`` after a detection: a receiver is present;
       0 otherwise
   * - ``pipeN_phy_status``
     - from PHY
     - high from reset until the PLL is locked; afterwards a one-cycle pulse
       that completes a power state change or a receiver detection
   * - ``pipeN_rx_lfps[1:0]``
     - from PHY
     - 1 for one cycle when an LFPS burst has been received; 2 while warm
       reset LFPS is received

A power state change is complete at the ``phy_status`` pulse, which the
PHY gives two to eight cycles after ``powerdown`` changes. A detection is
started by raising ``tx_detectrx`` in P2 and ends at the ``phy_status``
pulse. The PHY holds every PIPE output of the receive side at zero while
``rx_elecidle`` is high, except ``rx_elecidle`` and ``rx_lfps``.

In test mode (``test_mode`` high) every link drives ``tx_elecidle`` high,
``powerdown`` to P2 and the other PIPE outputs low, and its receive
register takes the link's own transmit data.

Link protocol
-------------

The links carry a reduced form of the USB 3 SuperSpeed link layer. Both
ends of every link follow this section.

Symbols
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Value (``datak`` set)
     - Use
   * - SKP
     - ``3C``
     - clock compensation
   * - SDP
     - ``5C``
     - data payload start
   * - EDB
     - ``7C``
     - data payload abort
   * - COM
     - ``BC``
     - training ordered set, scrambler reset
   * - SHP
     - ``FB``
     - header packet start
   * - END
     - ``FD``
     - data payload end
   * - SLC
     - ``FE``
     - link command start
   * - EPF
     - ``F7``
     - last symbol of every framing word

Every packet, link command, ordered set and SKP group starts on a word
boundary as transmitted. The framing words are, symbol 0 first:

.. list-table::
   :header-rows: 1

   * - Word
     - Symbols
   * - HPSTART
     - SHP SHP SHP EPF
   * - DPPSTART
     - SDP SDP SDP EPF
   * - DPPEND
     - END END END EPF
   * - DPPABORT
     - EDB EDB EDB EPF
   * - LCSTART
     - SLC SLC SLC EPF
   * - SKP word
     - SKP SKP SKP SKP

Idle
  A data word of zero, scrambled. A transmitter sends idle whenever it has
  nothing else to send in U0, Recovery.Idle and Polling.Idle.

SKP
  A transmitter in U0 sends one SKP word at the first word boundary between
  packets or link commands after 256 words have been sent since the last
  SKP word. SKP words never appear inside a packet or link command. Between
  a transmitter and a receiver, the line may add or remove SKP symbols in
  pairs, so a receiver must drop every SKP symbol wherever it appears and
  realign the rest of the stream, which may then start two symbols into a
  word.

Scrambling
~~~~~~~~~~

Each direction has a 16-bit scrambler register *s* and a descrambler
register of the same form. It is set to ``FFFF`` by every COM symbol, which
is itself not scrambled. For every other symbol except SKP, the register
advances by eight steps, one for each bit of the symbol, bit 0 first. At
each step, the data bit is XORed with ``s[15]`` and then ``s`` becomes
``{s[14:0], 0}`` XOR (``0039`` if the old ``s[15]`` was 1). Only data
symbols outside training ordered sets are XORed; special symbols and the
data symbols of TS1 and TS2 pass unchanged, but still advance the
register. SKP symbols neither change nor advance it.

CRCs
~~~~

All three CRCs are computed serially over the covered bits in transmission
order (byte 0 first, bit 0 of each byte first). For each bit *b*,
``f = b XOR c[W-1]`` and ``c`` becomes ``{c[W-2:0], 0}`` XOR (poly if *f*).
The field sent is the bitwise inverse of the final ``c``, placed with
``c[0]`` in the field's bit 0.

.. list-table::
   :header-rows: 1

   * - CRC
     - Width *W*
     - Poly
     - Start
     - Covers
   * - CRC-16
     - 16
     - ``1021``
     - ``FFFF``
     - header DW0 to DW2
   * - CRC-5
     - 5
     - ``05``
     - ``1F``
     - link control word bits 10:0, or link command bits 10:0
   * - CRC-32
     - 32
     - ``04C11DB7``
     - ``FFFFFFFF``
     - payload bytes (the length in the header), not the padding

Header packets
~~~~~~~~~~~~~~

A header packet is HPSTART followed by four data words: DW0, DW1, DW2 and
DW3. DW3 holds the CRC-16 in bits 15:0 and the link control word (LCW) in
bits 31:16.

.. list-table::
   :header-rows: 1

   * - LCW bits
     - Field
   * - 2:0
     - header sequence number
   * - 5:3
     - reserved, zero
   * - 8:6
     - hub depth, zero
   * - 9
     - delayed: set by the hub on a header sent from its header store
   * - 10
     - deferred
   * - 15:11
     - CRC-5 over bits 10:0

.. list-table::
   :header-rows: 1

   * - Header field
     - Bits
     - Meaning
   * - type
     - DW0 4:0
     - ``00`` link management, ``04`` transaction, ``08`` data,
       ``0C`` isochronous timestamp
   * - route string
     - DW0 24:5
     - five 4-bit hops of a downstream transaction or data packet
   * - device address
     - DW0 31:25
     - as given by the host
   * - subtype
     - DW1 3:0
     - transaction packets: 1 ACK, 2 NRDY, 3 ERDY
   * - data length
     - DW1 31:16
     - data packets: payload bytes, 0 to 1,024

A data packet header is followed by its data payload: DPPSTART, the payload
bytes padded with zeros to a whole word, the CRC-32 word, and DPPEND. A
transmitter may abandon a payload by sending DPPABORT in place of the CRC-32
word and DPPEND. A receiver waits at most 16 words after the header for
DPPSTART; idle words may stand between. A payload that does not start in
time, that is aborted, or that follows a header which failed its checks is
not kept by the receiver. A data packet with a length of zero still carries
DPPSTART, the CRC-32 word (``FFFFFFFF`` inverted, that is ``00000000``) and
DPPEND.

Link commands
~~~~~~~~~~~~~

A link command is LCSTART followed by one word holding the 16-bit command
twice (bits 15:0 and 31:16). A receiver takes it only if both copies are
equal and the CRC-5 in bits 15:11 is good; otherwise it ignores it.

.. list-table::
   :header-rows: 1

   * - Command bits 10:7
     - Name
     - Bits 2:0
   * - 0
     - LGOOD_n
     - header sequence number *n*
   * - 1
     - LCRD_x
     - credit index 0 to 3 (A to D)
   * - 2
     - LRTY
     - zero
   * - 3
     - LBAD
     - zero
   * - 4, 5, 6
     - LGO_U1, LGO_U2, LGO_U3
     - zero
   * - 7
     - LAU
     - zero
   * - 8
     - LXU
     - zero
   * - 9
     - LPMA
     - zero
   * - 10
     - LUP
     - zero

Bits 6:3 are zero.

Header flow control
~~~~~~~~~~~~~~~~~~~

Each direction has a transmitter and a receiver with four header buffers.

- The transmitter numbers each new header with the next sequence number
  (modulo 8) and keeps it until it is acknowledged. It has at most four
  headers unacknowledged.
- Sending a new header takes one credit. The transmitter starts with none
  and gains one with each LCRD_x, whose index must follow A, B, C, D, A in
  order. A resent header takes no credit.
- The receiver checks the CRC-16, the CRC-5 and the sequence number. A good
  header with the expected number is accepted: the receiver sends
  LGOOD_n with its number and expects the next. A header with a bad CRC, or
  with a good CRC but an unexpected number, is dropped and the receiver
  sends LBAD once; it then drops every header until it receives LRTY.
- On LBAD, the transmitter sends LRTY before any new header and then
  resends every unacknowledged header in order, with its original number
  and payload.
- LGOOD_n must name the oldest unacknowledged header. An LGOOD for any
  other number, an LCRD with the wrong index or an LCRD that would give more
  than four credits takes the link to Recovery.
- A header not acknowledged within 1,024 cycles of being sent takes the
  link to Recovery.
- A header waiting to be sent for 4,096 cycles with no credit takes the
  link to Recovery, so that a lost LCRD cannot stop the link for good.
- The receiver sends one LCRD for each header buffer freed. The hub frees
  one when the header has left the link's buffer (see the specification
  for when it withholds credits).

At each entry to U0 from Polling, Recovery or Hot Reset, both ends restart
their flow-control exchange:

- credits held are set to zero, and the next LCRD index on both sides is A;
- each receiver sends LGOOD_n with *n* the number of the last header that
  it accepted (7 after Polling or Hot Reset) and then one LCRD for each free
  header buffer;
- after Polling or Hot Reset, the transmitter starts numbering at 0 and
  forgets all unacknowledged headers; after Recovery, it takes the partner's
  LGOOD_n as acknowledging every header up to *n* and resends the rest, in
  order, once it holds credits for them.

Link training and power states
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A training ordered set is four words: COM COM COM COM; a word with symbol 1
holding the link functions (bit 0 reset) and the other symbols zero; and two
words of the identifier (TS1 ``4A``, TS2 ``45``). Its data symbols are not
scrambled.

.. list-table::
   :header-rows: 1

   * - State
     - What the port does
     - Leaves for
   * - SS.Disabled
     - P3, transmitter idle; entered while the port is disabled, unpowered
       or over-current, or VBUS is absent on lane 0
     - Rx.Detect when enabled again
   * - Rx.Detect
     - P2, transmitter idle; a detection every 4,096 cycles
     - Polling when a receiver is found
   * - Polling
     - P0. LFPS burst and wait for one received; then TS1 until eight
       consecutive TS1 or TS2 have been received; then TS2 until eight TS2
       have been received and 16 sent since the first was received; then
       idle until two idle words have been received and four sent
     - U0; SS.Inactive after 65,536 cycles without progress
   * - U0
     - packets and link commands
     - U1, U2, U3, Recovery, Hot Reset
   * - U1, U2
     - P1 or P2, transmitter idle
     - Recovery on an LFPS burst received or sent
   * - U3
     - P3, transmitter idle
     - Recovery on an LFPS burst received or sent
   * - Recovery
     - P0. TS1 until eight consecutive TS1 or TS2 have been received; then
       TS2 until eight TS2 have been received and 16 sent since the first was
       received; then idle until two idle words have been received and four
       sent
     - U0; Hot Reset if a TS2 with the reset bit is received; SS.Inactive
       after 65,536 cycles without progress
   * - Hot Reset
     - TS2 with the reset bit until eight TS2 with it have been received,
       then TS2 without it until eight have been received, then idle as in
       Recovery
     - U0
   * - SS.Inactive
     - P2, transmitter idle
     - Rx.Detect after warm reset
   * - Warm Reset
     - warm reset LFPS for 1,024 cycles (sent or received)
     - Rx.Detect

A port enters U1, U2 or U3 by a handshake in U0 with no unacknowledged
header on either side: the initiator sends LGO_U1, LGO_U2 or LGO_U3; the
partner answers LAU to accept or LXU to refuse; on LAU the initiator sends
LPMA and both enter the state. A port refuses LGO_U1 or LGO_U2 when its
U1 or U2 enable is clear, or when it has headers to send. Only the host
sends LGO_U3 on lane 0, and only the hub sends it on lanes 1 to 4. A
downstream port starts LGO_U1 (or LGO_U2) after its U1 (or U2) timeout, in
units of 256 cycles, has passed in U0 with nothing sent or received; a zero
timeout disables it. To leave U1, U2 or U3 a port sends an LFPS burst,
returns to P0 and enters Recovery; the partner does the same when it
receives the burst.

A hot reset is started by sending TS2 with the reset bit from Recovery. A
warm reset is started by sending warm reset LFPS. The hub starts both only
on downstream ports, on request from the registers; on lane 0 it answers
them. A requested hot reset is carried out in U0, U1, U2, U3 and Recovery.
A hot reset requested in any other state is dropped.

Hub behaviour seen at the links
-------------------------------

Routing
  Until ``CTRL.depth_valid`` is set, every downstream transaction or data
  packet goes to the hub endpoint. After that, the hop of the route string
  at ``CTRL.hub_depth`` (hop 0 is bits 8:5 of DW0) chooses: 0 the hub
  endpoint, 1 to 4 that downstream port, any other value drops the packet.
  Isochronous timestamp packets go to every downstream port in U0. Link
  management packets are accepted and dropped; the hub sends none.

Port states
  A header for a port in U0 or Recovery is sent to it, in the order of
  arrival for that port. A header for a port in U1 or U2 is returned
  upstream at once with the deferred bit set, and the port is woken; when it
  reaches U0, the header is sent down with the deferred bit set and without
  its payload (a data packet header is then followed by DPPABORT). A header
  for a port in U3 is returned upstream with the deferred bit set and the
  port stays in U3. A header for a port in any other state is dropped.

Payloads
  Data payloads are forwarded unchanged, with the CRC-32 word that was
  received, in both directions. The deferred and delayed bits of a header
  received from a device (a lower-tier hub) are passed upstream unchanged. Upstream, a device's data packet goes to
  lane 0 only after its whole payload has been received. If lane 0 leaves
  U0 in the middle of a payload that is being passed directly to a
  downstream port (for Recovery, or a hot or warm reset from the host), the
  hub ends that payload with DPPABORT, because the rest of it will not
  arrive.

Upstream order
  The merge offers lane 0, one whole packet at a time, to its sources in the
  fixed rotation port 1, port 2, port 3, port 4, hub endpoint, deferred
  returns, starting after the source served last and skipping sources with
  nothing ready.

SPI
---

Mode 0: the microcontroller changes MOSI after the falling edge of SCK and
samples MISO on the rising edge; the hub samples MOSI on the rising edge.
The hub launches each MISO bit on the rising edge before the one at which
it is sampled, so the first bit of a field is launched on the rising edge
that samples the last bit of the field before it. MISO is low outside the
read data and status fields. Fields are sent
most significant bit first. A frame starts at the fall of ``spi_cs_n``; the
rise of ``spi_cs_n`` ends it and resets the frame logic. Hold ``spi_cs_n``
high for at least 20 ns between frames. SCK may stop for any time inside a
frame.

.. list-table::
   :header-rows: 1

   * - Command
     - Code
     - Frame after the command byte
   * - read
     - ``0B``
     - 16-bit address, 8 dummy clocks, 32 data bits, 8 status bits
   * - write
     - ``02``
     - 16-bit address, 32 data bits, 8 status bits
   * - read status
     - ``05``
     - 8 status bits

The status byte: bit 0 ready, set when the access was carried out; bit 1
core in reset, set while the PCLK domain is in reset; other bits zero. A
read whose status is not ready returns zero data. A write with a not-ready
status had no effect. The status bits of a write may be left unclocked, but
the write then still takes effect if it was ready. A frame with any other
command byte, or one already under way when ``rst_n`` rose, is ignored until
``spi_cs_n`` rises. Addresses are byte addresses of 32-bit registers; bits
1:0 are ignored.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - ``0000``
     - ID
     - RO
     - ``55B50001``
   * - ``0004``
     - CTRL
     - RW
     - 0 soft_reset (write 1: the PCLK domain is reset for 16 cycles; reads
       0); 1 depth_valid; 4:2 hub_depth; 8 up_wake (write 1: wake the
       upstream link from U1, U2 or U3; reads 0)
   * - ``0008``
     - STATUS
     - RO
     - 3:0 lane 0 link state; 4 up_vbus; 5 local_pwr; 6 suspended (lane 0 in
       U3); 7 memory test running, which a ready read never shows (see
       Concurrent requests)
   * - ``000C``
     - IRQ_STATUS
     - W1C
     - 3:0 port state change, ports 1 to 4; 4 mailbox packet received;
       5 mailbox packet sent; 6 upstream reset; 7 over-current, any port;
       8 lane 0 state change
   * - ``0010``
     - IRQ_ENABLE
     - RW
     - as IRQ_STATUS
   * - ``0014``
     - TIMEOUT
     - RW
     - 7:0 U1 timeout; 15:8 U2 timeout; units of 256 cycles
   * - ``0018``
     - OC_FILTER
     - RW
     - 7:0 over-current filter time, in units of 1,024 cycles (8.192 us);
       31:8 read 0
   * - ``0020`` + 4(*p*-1)
     - PORT_STATUS *p*
     - RO
     - 3:0 link state; 4 powered (the VBUS switch, as on ``port_pwr_en``);
       5 over-current (set when a low
       ``port_oc_n`` has outlasted the filter time, latched until PORT_CTRL
       power is written 1 while the pin is high); 6 enabled
   * - ``0030`` + 4(*p*-1)
     - PORT_CTRL *p*
     - RW
     - 0 power; 1 disable; 2 hot_reset (write 1, reads 0); 3 warm_reset
       (write 1, reads 0); 4 u3 (hold the port in U3); 5 wake (write 1,
       reads 0); 6 u1_enable; 7 u2_enable
   * - ``0040``
     - MBOX_CTRL
     - RW
     - 0 rx_full (RO; write 1 releases the receive area); 1 tx_go (write 1,
       reads 0); 2 tx_busy (RO); 3 rx_crc_ok (RO)
   * - ``0044``
     - MBOX_RX_LEN
     - RO
     - 10:0 payload bytes received; 16 payload present
   * - ``0048``
     - MBOX_TX_LEN
     - RW
     - 10:0 payload bytes to send; 16 payload present
   * - ``0100`` + 64(*p*-1) + 4*k*
     - EVCNT *p*, *k*
     - RO, write clears
     - counter *k* of port *p*, 32 bits, wraps; *k* runs from 0 to
       ``EVENT_COUNTERS`` - 1 (4 in this die), and higher addresses read
       zero
   * - ``0200`` + 64(*p*-1) + 4*k*
     - EVSEL *p*, *k*
     - RW
     - 3:0 event counted by counter *k* of port *p*, reset value *k*.
       *k* runs from 0 to ``EVENT_COUNTERS`` - 1, and higher addresses read
       zero and ignore writes.
   * - ``1000`` to ``11FC``
     - MAILBOX
     - RW
     - mailbox row *r* at ``1000`` + 8*r*: low half, then high half at +4

Bits that a row does not list read 0 and ignore writes.

A write of the port's power bit to 0 turns the port's VBUS switch off and
takes its link to SS.Disabled. An over-current does the same once
``port_oc_n`` has stayed low for the time set in OC_FILTER. Since the
filter's ticks are shared and free-running, a low of *N* - 1 steps or less
always leaves the port powered and raises no interrupt, and a low of *N*
steps and one cycle or more always turns it off. OC_FILTER at 0 gives
release 1.2's response, which acts on the first low that passes the
synchronizer. Release 1.2 has no filter, and its address ``0018`` is
unmapped, so it reads 0 and ignores writes. The exact window is given in
*Control units*, Over-current. Register reset values are zero except EVSEL,
the U1 and U2 enables (1) and OC_FILTER (122, that is ``7A``, about 1 ms).
ID and IDCODE are the same in both releases, so OC_FILTER's reset value is
what tells release 1.3 from release 1.2.

The link state fields of STATUS and PORT_STATUS read:

.. list-table::
   :header-rows: 1

   * - Value
     - State
   * - 0
     - SS.Disabled
   * - 1
     - SS.Inactive
   * - 2
     - Rx.Detect
   * - 3
     - Polling
   * - 4
     - U0
   * - 5
     - U1
   * - 6
     - U2
   * - 7
     - U3
   * - 8
     - Recovery
   * - 9
     - Hot Reset
   * - 10
     - Warm Reset
   * - 11 to 15
     - not used

Events counted per port: 0 headers received, 1 headers sent, 2 payload
words received, 3 payload words sent, 4 LBAD sent, 5 LBAD received,
6 headers resent, 7 Recovery entries, 8 U1 entries, 9 U2 entries, 10 U3
entries, 11 payload CRC-32 errors, 12 header errors, 13 cycles with a header
waiting and no credit, 14 cycles in U0, 15 headers deferred. Event 7
counts every entry to Recovery, whichever end started it, so the exit from
U1, U2 or U3 counts as well.

Mailbox
-------

Rows 0 to 31 are the receive area and rows 32 to 63 the transmit area. A
packet for the hub endpoint is written with DW0 and DW1 in row 0, DW2 in
the low half of row 1, and its payload from row 2 (byte 0 in bits 7:0 of the
low half). The high half of row 1 reads zero, because DW3 holds only the
link's CRC-16 and link control word. A payload of over 240 bytes is truncated to 240 and
``MBOX_CTRL.rx_crc_ok`` is clear. The transmit area has the same layout from
row 32; the hub computes the CRC-32 of the payload that it sends. While the
receive area is full, a packet for the hub endpoint is dropped and answered
upstream by an NRDY transaction packet; when the area is released after an
NRDY, an ERDY follows. Both carry DW0 = device address of the dropped packet
in bits 31:25, type ``04`` and zero route string; DW1 = subtype (2 for NRDY,
3 for ERDY) with all other bits zero; DW2 = 0. Only the last dropped
packet's address is kept. A packet that arrives while the area is still
being written by the one before is dropped and answered in the same way.
A packet whose payload is aborted is discarded with no answer, and the
area stays free.

Test access port
----------------

The TAP follows IEEE 1149.1, with a 4-bit instruction register that
captures ``0001``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - EXTEST
     - ``0000``
     - boundary scan, 17 bits
   * - IDCODE
     - ``0001``
     - ``15B50001``
   * - SAMPLE/PRELOAD
     - ``0010``
     - boundary scan
   * - MBIST_CTRL
     - ``1000``
     - 5 bits: 2:0 group enables, 3 start, 4 acknowledge (read only)
   * - MBIST_STATUS
     - ``1001``
     - 36 bits, 12 per group from G0 at bit 0: done, fail, 2-bit macro
       index in the group, 8-bit failing address
   * - BYPASS
     - ``1111`` and every unused code
     - one bit

The boundary-scan register holds one cell for each board input, in the
order of ``bs_pad_in`` from TDO: ``spi_sck``, ``spi_cs_n``, ``spi_mosi``,
``rst_n``, ``up_vbus``, ``local_pwr``, ``port_oc_n[0]`` to ``[3]``; then
one cell for each output, ``spi_miso``, ``irq_n``, ``suspend``,
``port_pwr_en[0]`` to ``[3]``, each with a capture and an update stage.
Bit 0, nearest TDO, is ``spi_sck``. Input cells capture the pad; output
cells capture the core's value and, in EXTEST, drive the pad from their
update stage. Only ``jtag_trst_n`` and Test-Logic-Reset reset the TAP and
its registers.

In EXTEST an output pin changes on the falling edge of TCK in Update-DR,
or in Update-IR when EXTEST itself is loaded. The TAP must then pass
Select-DR-Scan before Capture-DR, so the earliest capture of the driven
pin, by this die or by the board, is at least two TCK periods later.

TDO is launched on the rising edge of TCK, a full period ahead of the
tester's capturing edge, rather than on the falling edge that IEEE 1149.1
specifies, so that the 25 ns output budget can be met.

Memory test groups: G0 ``u_upbuf1``, ``u_upbuf2``; G1 ``u_upbuf3``,
``u_upbuf4``, ``u_mailbox``; G2 ``u_hdrstore``, ``u_dnbuf``. The macro index
counts from 0 in that order. Writing MBIST_CTRL with start set and some
group enables starts every enabled group at once; each tests its macros one
after another with March C+ and sets done, and fail with the first failing
macro and address. The PCLK logic is held in reset while a test runs and
for 16 cycles after, so every buffer is empty afterwards. The acknowledge
bit rises when the test has started; the TAP then clears start by itself.

Concurrent requests
-------------------

The microcontroller is the only master of the registers and of the
mailbox's register window, but the hub's own logic changes some registers
and uses the mailbox at the same time, and resets and memory tests can cut
any transfer. This section gives the outcome wherever two of them meet.
Where no row applies, the two act independently and their order is free.

A register access is carried out in a single PCLK cycle, two cycles after
the bridge raises its request. A read returns the register's value in
that cycle, and a write takes effect at its end. A self-clearing bit acts
in the next cycle.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A write of 1 to an IRQ_STATUS bit, and an event that sets the same
       bit in the write's cycle
     - The bit stays set.
   * - A CTRL write that sets ``depth_valid``, and a warm or hot reset on
       lane 0 in the same cycle
     - ``depth_valid`` is clear afterwards. ``hub_depth`` takes the written
       value.
   * - A CTRL write, and a header arriving on lane 0
     - The header is routed by ``depth_valid`` and ``hub_depth`` as they
       stand in the cycle in which its DW1 reaches the router (cycle 5 of
       the header latency). Headers before that use the old values.
   * - A PORT_CTRL write of power 1 while that port's ``port_oc_n`` is
       still low after its synchronizer
     - The over-current latch is not cleared, whether or not the filter
       time has run out. A latched port stays off and no new interrupt is
       raised.
   * - A PORT_CTRL power write while that port's filter time runs
     - Power and the other bits take the written value. Power 0 turns the
       port off at once, but the time counts on whatever the power bit, so
       a pin that stays low past the filter time sets the latch and
       IRQ_STATUS bit 7 even with power 0.
   * - A write to OC_FILTER while a port's filter time runs
     - The count is not restarted, and the new value applies from the cycle
       after the write. A port whose time has already reached it, with its
       pin still low, has its fault in that cycle and its latch and outputs
       change a cycle later. Writing 0 while a pin is low therefore latches
       that port two cycles after the write. A larger value lets the time
       count on to it.
   * - A soft reset or a memory test while a port's filter time runs
     - The reset clears the synchronizer, the prescaler, every port's time
       and latch, and OC_FILTER, which returns to 122. The port is off in
       any case, because its power bit resets to 0. After the reset a pin
       that is still low counts from 0 again, with the reset value and the
       prescaler restarted from 0.
   * - Two or more ports with ``port_oc_n`` low at once
     - Each port's time counts from its own low and sets only its own
       latch. Only the prescaler is shared.
   * - A PORT_CTRL write with both hot_reset and warm_reset set
     - The port makes a warm reset. A write that also clears power or sets
       disable leaves the port in SS.Disabled.
   * - A write to an EVCNT counter, and events of that counter
     - Events up to the write's cycle are discarded, and every later event
       is counted.
   * - A read of an EVCNT counter
     - Returns the count of the cycle before the access, which includes
       every event at least three cycles before it.
   * - A write to an EVSEL select, and events
     - The old event is counted up to the cycle after the write, and the
       new one from the cycle after that.
   * - A read of STATUS bit 7
     - The bit shows the memory test's busy flag, but no access is carried
       out while a test runs, so a ready read returns 0. Bit 1 of the SPI
       status byte shows a running test instead.

Mailbox
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A register-window access while the merge's payload read and a
       received payload both use the mailbox port
     - It waits, and is withdrawn after 12 cycles: not ready, no effect.
   * - A read of the receive area or of MBOX_RX_LEN while ``rx_full`` is
       clear
     - Returns what the packet being received has written so far. The
       receive area and its length stay still only while ``rx_full`` is
       set.
   * - A write to a receive area row while a packet is being received
     - The row's contents are not defined.
   * - A release (MBOX_CTRL bit 0) while ``rx_full`` is clear
     - The receive area is not affected, but the ERDY owed for packets
       dropped since the last release is sent.
   * - A packet for the hub endpoint in the cycle of a release
     - It is dropped as if the area were still full: NRDY, then ERDY.
   * - A write to the transmit area while ``tx_busy`` is set
     - The header was read once after ``tx_go`` and is kept. The payload
       is read again for every send, resends included, while its CRC-32
       was computed once after ``tx_go``, so a payload row written in this
       time can be sent with a CRC-32 that does not match it.
   * - A write to MBOX_TX_LEN while ``tx_busy`` is set
     - No effect on the packet under way, whose length and payload flag
       were taken at ``tx_go``. The register reads back the new value.
   * - ``tx_go`` while ``tx_busy`` is set
     - Ignored. Only one ``mb_ev_txdone`` follows.

Memory test
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A start against traffic
     - From the cycle after the start is accepted, the PCLK logic is in
       reset: every link, lane 0 included, drops to SS.Disabled and
       every packet held in the hub is lost. The registers return to their
       reset values, so port power is off and interrupts are disabled.
       Afterwards lane 0 trains again while VBUS is present, and the
       downstream ports stay off until power is written again.
   * - A start, and an SPI access under way
     - The access is answered not ready, with the core-in-reset bit set.
       An access already carried out is answered ready, and the reset then
       undoes its write. A mailbox write cut in this way can still have
       reached its row.
   * - SPI frames during a test
     - Reads and writes are not ready, and every status byte has the
       core-in-reset bit set.
   * - A start while a test runs, or in its 16-cycle tail
     - Held, and started when the test ends.
   * - A start with no group enabled
     - No macro is tested, but the PCLK logic is still held in reset for
       20 cycles and MBIST_STATUS is cleared.
   * - A start made while ``rst_n`` is low or before the PHY has locked
     - Acknowledged and dropped when the PCLK domain leaves reset, and no
       test runs.
   * - ``rst_n`` during a test
     - The test stops, MBIST_STATUS reads zero, and the test is not run
       again.
   * - ``jtag_trst_n`` or Test-Logic-Reset during a test
     - Start and the group enables are cleared in the TAP. A test whose
       group enables have been sampled, four PCLK cycles after it was
       accepted, runs to its end, and MBIST_STATUS keeps its result.
   * - The memories after a test
     - Every tested macro, the mailbox included when G1 runs, holds zero
       in every bit but a faulty one.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Transfers under way
   * - ``rst_n``
     - Everything but the TAP stops at once: an SPI frame is cut and MISO
       goes low, the PHY and every link are reset, and every packet, the
       registers and the mailbox flags are lost. A frame already under way
       when ``rst_n`` rises is ignored. A running memory test stops. The
       EXTEST drive of the pins is kept. The mailbox rows keep their
       contents.
   * - soft reset
     - The write that starts it is answered ready. For the next 16 cycles
       the PCLK logic is reset as for a memory test, with the same outcome
       for links, packets and registers, and SPI accesses are not ready.
       The mailbox rows keep their contents.
   * - warm or hot reset on lane 0
     - The packet state is reset for one cycle. In the hub endpoint
       ``rx_full`` and ``tx_busy`` clear without ``mb_ev_txdone``, and
       NRDY and ERDY still owed are not sent. The mailbox rows keep their
       contents until the next packet is written. Registers keep their
       values but ``depth_valid``, IRQ_STATUS bit 6 is set, and every
       downstream port in U0, U1, U2, U3 or Recovery is hot-reset. A
       register-window access under way is carried out after the reset,
       within its 12 cycles.
   * - warm or hot reset of a downstream port
     - As in :doc:`specification`, Resets. The registers and the mailbox
       are not affected.
   * - ``spi_cs_n`` rising in a frame
     - A write whose last data bit (SCK edge 56) has not been sampled has
       no effect. Once it has, the write is carried out whether or not the
       frame goes on. A read cut at any point changes no register.
   * - ``jtag_trst_n`` or Test-Logic-Reset
     - A scan under way is lost and the instruction becomes IDCODE. EXTEST
       ends, and the core drives the board outputs again at once. Hub
       traffic is not disturbed.
