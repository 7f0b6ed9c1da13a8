Fragment tracker specification
==============================

The fragment tracker is an inline filter for two Ethernet segments. Ports 0
and 1 form segment A and ports 2 and 3 form segment B. A frame received on
port *p* leaves on port *p* xor 1, or is dropped. Frames that are not IPv4
fragments are forwarded without a table access. Every IPv4 fragment is
matched to a reassembly context, the context is updated, and the fragment is
forwarded or dropped by the rules of this document. The table holds
4,194,304 contexts of 64 bytes in four SDR SDRAM channels, and each channel
is fronted by an on-chip cache bank.

The device is an LFE5U-85F, speed grade 8, in the CABGA756 package. Pins,
banks and I/O standards are in the pin and bank plan, and the host bus and
registers in the interface manual.

.. contents::
   :local:
   :depth: 1

Frame path
----------

A receive MAC writes a frame into its receive FIFO and commits it only when
the frame is whole, its FCS is good and its length is legal. The fragment
parser of the port reads committed frames at 64 bits per core cycle, copies
each into the port's hold buffer and, for a fragment, sends one table request
to the cache bank of the channel that the hash selects. Every frame in the
hold buffer has a verdict slot. The head frame waits until its slot is
filled, then it is copied to the transmit FIFO of the paired port or
discarded. Transmission starts only when the whole frame is in the transmit
FIFO.

Every frame receives exactly one verdict, and each verdict carries one
reason. The reasons and their codes are used in the requests, the
statistics and the counters.

.. list-table:: Verdict reasons
   :header-rows: 1
   :widths: 6 26 10 58

   * - code
     - name
     - action
     - given when
   * - 0
     - ``PASS_NONFRAGMENT``
     - pass
     - the frame is not an IPv4 fragment
   * - 1
     - ``PASS_FRAGMENT``
     - pass
     - the fragment was accepted into its context
   * - 2
     - ``OVERLAP``
     - drop
     - the fragment partly overlaps received data, or contradicts the
       datagram's known end
   * - 3
     - ``DUPLICATE``
     - drop
     - the fragment lies wholly inside received data
   * - 4
     - ``TOO_LONG``
     - drop
     - header length plus fragment end exceeds 65,535 bytes
   * - 5
     - ``TOO_MANY_RANGES``
     - drop
     - accepting the fragment would leave more than eight disjoint ranges
   * - 6
     - ``EXPIRED``
     - drop
     - the fragment's own context has passed the timeout
   * - 7
     - ``DATAGRAM_DROPPED``
     - drop
     - the fragment's own context was dropped by an earlier rule
   * - 8
     - ``TABLE_FULL``
     - drop
     - the slot is held by a live context of another datagram and the
       policy is to drop new datagrams
   * - 9
     - ``MALFORMED``
     - drop
     - the fragment's IPv4 header fails a parser check
   * - 10
     - ``BYPASS_PASS``
     - pass
     - the fragment's channel is not tracking and the bypass action is pass
   * - 11
     - ``BYPASS_DROP``
     - drop
     - the fragment's channel is not tracking and the bypass action is drop
   * - 12
     - ``HOLD_OVERFLOW``
     - drop
     - the hold buffer had no room for the frame
   * - 13
     - ``SHORT_TRANSPORT``
     - drop
     - reserved for the transport header rule
   * - 14
     - ``HEADER_OVERWRITE``
     - drop
     - reserved for the transport header rule
   * - 15
     - reserved
     - drop
     - never issued

Frames with a bad FCS, an illegal length or a receive error never enter the
core. They have no verdict and are counted by the port counters only.

Parser
~~~~~~

A frame is an IPv4 frame when its EtherType, after at most two VLAN tags
(TPID 0x8100 or 0x88A8), is 0x0800. It is a fragment when it is an IPv4
frame and its header has the MF flag set or a non-zero fragment offset.
Every other frame gets ``PASS_NONFRAGMENT`` without further checks, so a
non-fragment with a bad header checksum is forwarded unchanged. A third VLAN
tag is not looked through, so such a frame is a non-fragment.

A fragment is ``MALFORMED`` when any of these holds:

* the version field is not 4, or the IHL is below 5;
* the header checksum over IHL x 4 bytes does not verify;
* the total length is not larger than IHL x 4, so the fragment carries no
  payload;
* the total length runs past the end of the frame (Ethernet padding after
  the total length is allowed and ignored);
* MF is set and the payload length is not a multiple of 8 bytes.

The parser checks a fragment before it looks at tracking, so a malformed
fragment gets ``MALFORMED`` whether or not its channel tracks.

For an accepted fragment the parser derives these request fields, all in
bytes unless stated:

* header length *H* = IHL x 4;
* payload length *P* = total length - *H*;
* start *s* = fragment offset, in 8-byte units (13 bits);
* end *E* = 8 *s* + *P*, in bytes (17 bits, at most 131,055);
* last = not MF;
* the key and the hash (below), and the arrival tick.

The arrival tick is the value of the core's tick counter in the cycle in
which the parser reads the first eight bytes of the frame's IPv4 header. The
parser issues a frame's verdict or request only after the frame's last word
is in the hold buffer, and it handles one frame at a time, so a request that
the crossbar cannot take holds up its port. A 64-byte frame takes at most 28
of the 63 cycles it may use.

Key and hash
~~~~~~~~~~~~

The key of a datagram is 102 bits. The ingress port is part of it, so the
same datagram seen on two ports, or two networks that reuse addresses on the
two segments, never share a context.

.. list-table:: Key layout
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - ingress port
   * - 13:2
     - outer VLAN ID, 0 for an untagged frame
   * - 45:14
     - source address
   * - 77:46
     - destination address
   * - 85:78
     - protocol
   * - 101:86
     - identification

Addresses are taken as 32-bit numbers in network order, so 10.0.0.1 is
0x0A000001. The hash is SipHash-2-4 of the key, packed as a 13-byte message
whose byte *i* holds key bits 8 *i* + 7 down to 8 *i* (bits 103 and 102 are
zero). The 128-bit secret comes from the ``HASH_KEY`` registers with
k0 = {``HASH_KEY1``, ``HASH_KEY0``} and k1 = {``HASH_KEY3``,
``HASH_KEY2``}, so the key bytes 00 01 ... 0F of the published test vectors
are ``HASH_KEY0`` = 0x03020100 up to ``HASH_KEY3`` = 0x0F0E0D0C. Of the
64-bit result *h*, bits 1:0 select the channel and bits 21:2, masked to the
table size, select the slot within the channel. SipHash uses only additions,
rotations and exclusive-or, so it needs no multipliers, and a sender who
does not know the secret cannot aim at one channel or one slot.

The table size is 2^n slots per channel with *n* from ``TABLE_BITS``
(8 to 20). The hash key and the table size are captured when tracking is
enabled and stay fixed until it is enabled again.

Requests and verdicts
~~~~~~~~~~~~~~~~~~~~~

A table request is 199 bits. The crossbar uses the channel field to pick the
bank and drops it from what it forwards.

.. list-table:: Table request
   :header-rows: 1

   * - bits
     - field
   * - 19:0
     - slot
   * - 21:20
     - channel
   * - 123:22
     - key, in the key layout
   * - 136:124
     - start *s*, 8-byte units
   * - 153:137
     - end *E*, bytes
   * - 157:154
     - IHL, 32-bit words
   * - 158
     - last
   * - 190:159
     - arrival tick
   * - 198:191
     - hold buffer slot

A verdict is 14 bits: ingress port (bits 1:0), hold buffer slot (bits 9:2)
and reason (bits 13:10). The bank also reports three events with each
operation, used only by the statistics: an expiry, an eviction and a
takeover, each at most once per operation.

Context record
--------------

A context is a 64-byte record, stored in SDRAM as sixteen 32-bit words with
word 0 holding bits 31:0. The key fields sit at bits 109:8, so the record's
key is the request's key shifted by eight.

.. list-table:: Context record
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - state
     - 0 free, 1 open, 2 complete, 3 dropped, 4 expired
   * - 3
     - last seen
     - a fragment with MF clear has been accepted
   * - 7:4
     - range count
     - number of valid ranges, 0 to 8
   * - 109:8
     - key
     - port, VLAN, source, destination, protocol, identification
   * - 141:110
     - created
     - arrival tick of the fragment that opened the context
   * - 158:142
     - last end
     - *E* of the accepted last fragment, 0 until one is seen
   * - 162:159
     - first IHL
     - IHL of the accepted fragment with offset 0, 0 until one is seen
   * - 170:163
     - fragment count
     - accepted fragments, saturating at 255
   * - 191:171
     - reserved
     - written as zero
   * - 192 + 26 *i* + 12 : 192 + 26 *i*
     - range *i* start
     - 8-byte units, *i* = 0 to 7
   * - 192 + 26 *i* + 25 : 192 + 26 *i* + 13
     - range *i* end
     - 8-byte units, exclusive
   * - 511:400
     - reserved
     - written as zero, kept for later policy rules

Valid ranges occupy entries 0 to count - 1, sorted by start, disjoint and
never adjacent (two ranges that touch are merged). Unused entries are zero.
A record of all zeros is a free slot, which is what the table clear writes.

A fragment covers the units [*s*, *e*) with *e* = ceil(*E* / 8). Testing
overlap in 8-byte units is exact because every fragment starts on a multiple
of 8 bytes and every fragment other than the last is a multiple of 8 bytes
long. The 65,535-byte limit and the datagram's end are judged in bytes. A
stored range never ends past unit 8,190 because the length rule drops any
fragment with *E* above 65,515, so 13-bit fields suffice. The exception is a
fragment that ends inside the datagram's last 8-byte unit, which the byte
test of rule 2 in "Applying a fragment" catches before the unit tests run.

The cache line is 576 bits across sixteen 512 x 36 EBRs. EBR *j* holds
record word *j* in bits 31:0 and one even parity bit per byte in bits 35:32.

Verdict rules
-------------

Verdicts depend only on the stored context, the request and three registers
(``TIMEOUT`` as *T*, the policy and the bypass action). The bank applies the
rules below to one request at a time, in the order in which it commits
requests for that slot. The order in which requests from different ports
reach a slot is free, and the testbench gives the model the order the banks
chose.

Age
~~~

The age of a context at tick *t* is *t* - created, computed as a signed
32-bit difference. A negative age counts as zero. A frame stamped one tick
earlier than the fragment that created its context, because it waited
longer in the crossbar, therefore sees a young context, never one that is
four billion ticks old.

Occupancy
~~~~~~~~~

Let *a* be the age at the request's arrival tick and take the stored state
as the effective state, with two changes made in this order:

1. an open context with *a* >= *T* becomes expired, and one expiry event is
   counted;
2. any context other than free with *a* >= 2 *T* becomes free.

Then the first matching row decides.

.. list-table:: Slot occupancy
   :header-rows: 1
   :widths: 12 20 68

   * - key
     - effective state
     - outcome
   * - same
     - open
     - apply the fragment to the context
   * - same
     - expired
     - ``EXPIRED``; the record is written with state expired
   * - same
     - dropped
     - ``DATAGRAM_DROPPED``
   * - any
     - complete
     - takeover event; open a new context
   * - any
     - free
     - open a new context
   * - other
     - expired
     - open a new context
   * - other
     - dropped, *a* >= *T*
     - open a new context
   * - other
     - open, or dropped with *a* < *T*
     - the slot is full: with the drop policy ``TABLE_FULL`` and the record
       is unchanged; with the evict policy an eviction event and a new
       context

A complete context therefore never holds its slot, not even against its own
key, so a sender that reuses an identification soon after a datagram
completes starts a new datagram. A late duplicate of a completed datagram
opens a context of its own that times out unseen.

A new context starts as the all-zero record with state open, the request's
key and created set to the request's tick, and the fragment is then applied
to it.

Applying a fragment
~~~~~~~~~~~~~~~~~~~

The checks run in this order and the first that fires gives the verdict.
Here ``max_end`` is the end of the highest range, or 0 when there is none.

1. If *H* + *E* > 65,535 the state becomes dropped: ``TOO_LONG``.
2. The state becomes dropped with ``OVERLAP`` when the fragment contradicts
   the datagram's end in bytes: a last fragment has been seen and *E* >
   last end; or a last fragment has been seen, this fragment is a last
   fragment and *E* differs from the last end; or no last fragment has been
   seen, this fragment is a last fragment and 8 x ``max_end`` > *E*.
3. If [*s*, *e*) lies inside one stored range: ``DUPLICATE``, and the record
   is not changed.
4. If [*s*, *e*) intersects a stored range the state becomes dropped:
   ``OVERLAP``.
5. Merge [*s*, *e*) into the ranges, joining it with a range that ends at
   *s* and with one that starts at *e*. If more than eight ranges would
   remain, the ranges are left as they were and the state becomes dropped:
   ``TOO_MANY_RANGES``.
6. Otherwise the fragment is accepted with ``PASS_FRAGMENT``: the merged
   ranges are stored, the fragment count is incremented, a last fragment
   sets last seen and last end, a fragment with *s* = 0 sets first IHL,
   and when last seen is set and the ranges are exactly [0,
   ceil(last end / 8)) the state becomes complete.

Rule 2 gives an inconsistent end the same reason as an overlap because both
show two fragments that disagree about the datagram's bytes. It runs before
the range tests because those work in 8-byte units. A fragment that ends
inside the last unit of the datagram, past its last byte, lies inside a
stored range in units, and only the byte comparison of rule 2 sees it.

Scanner visits
~~~~~~~~~~~~~~

A scanner visit at tick *v* judges the age with *v* - 1. An open context
with *a* >= *T* is written as expired and counts one expiry event. A context
other than free with *a* >= 2 *T* is written as free (an open one counts its
expiry first). A visit writes nothing otherwise.

A visit carries the tick at which the scanner issued it and is judged with
that tick less one, however long it waits behind refusals or in a waiter
queue. A visit judged with the tick of its replay could expire a context
that a frame queued behind it still sees as live.

Every request reaches its bank no later than one tick after its stamp,
which the testbench asserts. A frame applied after a scanner visit has
therefore been stamped no earlier than *v* - 1, and it sees the context at
least as old as the visit did. Verdicts and final counts do not depend on
when the scanner visits, provided that every slot is visited at least once
every *T* ticks, so that no open context reaches 2 *T* uncounted.

Slot collisions
~~~~~~~~~~~~~~~

Each key has exactly one slot, so a new datagram meets a full table
whenever its slot holds a live context of another key, even while most of
the table is free. With *n* live contexts spread over the 4,194,304 slots,
a new datagram finds its slot live with probability *n* / 4,194,304: 25 %
with a million live contexts. Under a flood the table is full in under a
second and either organization drops or evicts alike, so the difference
shows only under partial load.

A set of *k* slots per key, searched on every lookup, would need the *k*
records read per fill. At *k* = 2 that is 32 data cycles a fill and the
worst-case channel load rises from 63.5 % to about 82 %, past the 70 %
allowance. A directory of fingerprints read ahead of the record would need
memory beyond the 64-byte records, which fill the 256 MB of the four
channels. The table therefore stays direct-mapped, and this behaviour is
listed as an open issue.

Bypass
~~~~~~

A channel tracks when tracking is enabled, its controller is ready and its
table clear has finished since the last enable, core reset or channel reset.
A fragment whose channel is not tracking gets ``BYPASS_PASS`` or
``BYPASS_DROP`` from the parser and no table request. A request already
queued for a bank whose channel stops tracking, or waiting on one of its
fills, gets the bypass verdict from the bank.

Events and counters
~~~~~~~~~~~~~~~~~~~

Each verdict increments the counter of its ingress port and reason. An
expiry, eviction or takeover event increments ``EXPIRED_COUNT``,
``EVICTED_COUNT`` or ``TAKEOVER_COUNT``. The expiry count is final only
after the traffic has drained and every open context has been visited by
the scanner after passing the timeout, which one full revolution after
*T* ticks guarantees. The register map is in the interface manual.

The one-tick bound runs from a request's stamp to its grant, the cycle in
which the bank applies it, queues it as a waiter or allocates a line for
it. A refused offer is not a grant.

A table clear discards open contexts without counting them, but a visit
before the clear may already have counted one. After a clear
``EXPIRED_COUNT`` therefore lies in a range: its low end is the count of the
same traffic without scanner visits, and its high end adds every open
context the clear discarded whose age, judged with the reset tick less one,
had reached *T*. Verdicts are not affected.

RGMII port
----------

Each port is one ``rgmii_port``. Its receive MAC runs on the PHY's receive
clock, its transmit MAC on ``clock_tx`` and its interface to the core on
``clock_core``. Received frames are stored whole in a receive FIFO and each
is reported by one status entry. Frames to send are stored whole in a
transmit FIFO, and a frame leaves only when all of it is there.

.. list-table:: Port signals
   :header-rows: 1
   :widths: 34 8 10 48

   * - signal
     - dir
     - domain
     - function
   * - ``rgmii_rx_clock``, ``rgmii_rx_data[3:0]``, ``rgmii_rx_control``
     - in
     - receive
     - RXC, RXD and RX_CTL pins
   * - ``rgmii_tx_clock``, ``rgmii_tx_data[3:0]``, ``rgmii_tx_control``
     - out
     - transmit
     - TXC, TXD and TX_CTL pins
   * - ``core_reset``
     - in
     - core
     - resets the whole port
   * - ``tx_reset``
     - in
     - transmit
     - resets the transmit MAC and both sides of the transmit FIFO
   * - ``rx_status_valid``, ``rx_status_ready``, ``rx_status_code[2:0]``,
       ``rx_status_length[10:0]``
     - out, in, out, out
     - core
     - one status entry per received frame
   * - ``rx_data_valid``, ``rx_data_ready``, ``rx_data[63:0]``,
       ``rx_data_last``
     - out, in, out, out
     - core
     - words of good frames
   * - ``rx_clock_present``
     - out
     - core
     - level, high while the receive path is running
   * - ``rx_clock_lost_event``
     - out
     - core
     - one-cycle pulse per receive clock loss
   * - ``tx_valid``, ``tx_ready``, ``tx_data[63:0]``, ``tx_last``,
       ``tx_bytes[2:0]``
     - in, out, in, in, in
     - core
     - words of frames to send
   * - ``tx_short_gap``
     - in
     - core
     - level, selects the 8-byte gap
   * - ``tx_fifo_free[9:0]``
     - out
     - core
     - free words in the transmit FIFO
   * - ``tx_frame_sent``
     - out
     - core
     - one-cycle pulse per frame sent whole

Every transfer takes place in a cycle with valid and ready both high. Byte 0
of a frame is in bits 7:0 of its first word, and the bytes of a word are in
little-endian order.

Receive
~~~~~~~

RXD and RX_CTL are captured by IDDRX1F cells on RXC. The rising-edge sample
gives RXD[3:0] and RX_DV, and the falling-edge sample after it gives RXD[7:4]
and RX_DV xor RX_ER. The PHY is assumed to delay RXC by about 2 ns so that
data is centred on both edges (an assumed figure of the RGMII budget).

While RX_DV is high the receiver skips preamble bytes (0x55) and starts a
frame at the first 0xD5. A carrier that shows any other byte, or RX_ER,
before the SFD is ignored until RX_DV falls and produces no status. The frame
ends when RX_DV falls. Its *N* bytes are those after the SFD, FCS included.
After any reset the receiver waits for RX_DV to be low before it looks for a
frame.

Every frame produces exactly one status entry, in frame order. Its length is
*N* - 4, or 0 when *N* is below 4, and it saturates at 2,047. Its code is the
first of these that applies:

.. list-table:: Receive status codes
   :header-rows: 1
   :widths: 8 18 74

   * - code
     - name
     - condition
   * - 3
     - receive error
     - RX_ER was asserted with RX_DV on a byte after the SFD
   * - 2
     - length error
     - *N* is below 64 or above 1,526
   * - 1
     - FCS error
     - the last four bytes are not the CRC-32 of the others
   * - 4
     - FIFO overflow
     - a word of the frame found no room in the receive FIFO
   * - 0
     - good
     - none of the above
   * - 5
     - statuses lost
     - not a frame: the status FIFO was full at the end of one or more
       frames, which were dropped whole, and the length field holds their
       number (saturating at 2,047)

An entry with code 5 is written as soon as the status FIFO has room again,
so it follows the entries that were already waiting. Codes 6 and 7 are never
issued.

A good status is followed by exactly ceil(length / 8) words. ``rx_data_last``
marks the last word, bytes past the end of the frame in that word are zero,
and the FCS is never delivered. Other statuses have no words. The port
enforces three rules:

* A good status is presented only once all of its words have reached the
  core side, and a status is presented at most every second cycle.
* ``rx_data_valid`` is high only for words of good statuses already accepted.
  The reader may accept later statuses first, and words always come in frame
  order.
* From the cycle after a good status is accepted until its last word is
  taken, ``rx_data_valid`` stays high, so a reader that holds
  ``rx_data_ready`` high takes one word per cycle.

Transmit
~~~~~~~~

A frame is written as words with ``tx_last`` on its last word and
``tx_bytes`` giving the valid bytes of that word (0 meaning 8). ``tx_bytes``
is ignored on other words. The frame carries no FCS and should be at least 60
bytes long. A frame is committed when its last word is accepted, and the MAC
starts it only after the commit has crossed into the transmit domain.

On the wire the MAC sends seven bytes 0x55, the SFD 0xD5, the frame, zero
bytes up to a length of 60 when it is shorter, and the FCS. It then holds
TX_EN low for 12 byte times, or for 8 when ``tx_short_gap`` was high at the
end of the FCS. ``tx_short_gap`` is synchronized into the transmit domain, so
a change takes effect within three transmit cycles. A frame that is ready in
the transmit domain before the gap ends follows after exactly that gap. TX_ER is never asserted. TXD and
TX_CTL are launched by ODDRX1F cells on ``clock_tx``, and TXC by an ODDRX1F
on ``clock_tx90`` with D0 high and D1 low, so TXC edges fall 2 ns after the
data changes.

``tx_ready`` is high when the FIFO has room for a word and its core side is
not in reset. ``tx_fifo_free`` is registered and lags both pointers, so it can
be below the true free space but never above it. Its largest value is 511. A
writer that starts a frame only when the frame's word count is at most
``tx_fifo_free`` never waits for ``tx_ready`` within the frame. A frame longer
than 511 words can never be committed and stalls the port.

``tx_frame_sent`` pulses once for every frame whose last FCS byte has been
launched, a few core cycles later. Frames lost or cut short by a reset
produce no pulse.

FIFOs
~~~~~

.. list-table:: Port FIFOs
   :header-rows: 1
   :widths: 18 26 56

   * - FIFO
     - memory
     - capacity
   * - receive frames
     - two EBRs as 512 x 72, 65 bits used
     - 511 words in the EBRs and 3 in the output slots, so 514 words of
       committed frames while the reader is stalled
   * - receive status
     - LUT RAM, 32 x 14
     - 31 entries in the LUT RAM and 1 in the output register, so 32
       statuses while the reader is stalled
   * - transmit frames
     - two EBRs as 512 x 72, 68 bits used
     - 511 words in the EBRs and 3 in the output slots

Room in the receive FIFO is judged word by word, from the read pointer as
seen through its synchronizer and one cycle late, so the judgement is
conservative. Two frames of 1,514 bytes (190 words each) fit in a stalled
FIFO, and a third is dropped with code 4. Each FIFO commits a frame on the
writer's side only when the frame ends good (receive) or its last word is
accepted (transmit). Only the committed pointer crosses to the reader, so a
reader never sees part of a frame. A receive frame that ends bad rewinds the
write pointer to the last commit.

Receive clock loss
~~~~~~~~~~~~~~~~~~

A toggle in the receive domain changes every fourth RXC edge and is sampled
through a two-flop synchronizer. When it has not changed for 64 core cycles
the clock is lost. ``rx_clock_present`` falls and ``rx_clock_lost_event``
pulses in the same cycle, between 60 and 72 core cycles after the last RXC
edge. A clock slower than about 6 MHz, such as the 2.5 MHz of 10 Mb/s
operation, is therefore never present.

From that cycle the core side freezes its view of both receive FIFOs. The
reader receives exactly the frames committed before the loss. The frame in
progress is never committed and has no status, and frames that arrive later,
for instance after the clock returns during the drain, are lost without a
status. A good status whose words had not reached the core side when the
view froze is discarded unseen. This happens only with a slow clock, not a
stopped one.

Once the reader has accepted every status and taken every word owed, both
sides of both receive FIFOs and the receive MAC are held in reset together.
The receive side's reset is asserted asynchronously, so it takes effect while
RXC is stopped. The hold ends once the clock has run for 16,384 consecutive
core cycles of the hold without a 64-cycle gap, and any gap restarts the
count. ``rx_clock_present`` then rises and both sides leave reset together,
the receive side two RXC edges later. While held, ``rx_status_valid`` and
``rx_data_valid`` are low. Neither Gray pointer changes under a running
reader, and no signal is shared with the other ports.

Resets
~~~~~~

.. list-table:: Port resets
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect on the port
   * - ``core_reset``
     - everything. The receive path starts held as after a clock loss, so
       ``rx_clock_present`` rises between 16,384 and 16,484 core cycles after
       the reset ends if RXC runs. The transmit path is reset as by
       ``tx_reset``.
   * - ``tx_reset``
     - the transmit MAC and both sides of the transmit FIFO. A frame on the
       wire is cut short, committed frames are lost, and the remaining words
       of a frame that was being written are accepted and dropped up to its
       ``tx_last``. ``tx_ready`` falls within three core cycles, and words
       accepted in those cycles are lost with the FIFO. The receive path does
       not see it.
   * - receive clock loss
     - as described above

Either reset clears both sides of the transmit FIFO. Each side enters reset
within three cycles of its own clock and leaves it ten of its own cycles
after both reset inputs have ended. A reset must not end while ``clock_tx``
or ``clock_core`` is stopped, because the stopped side would then clear its
pointer after the other side has resumed.

Crossings
~~~~~~~~~

.. list-table:: Port crossings
   :header-rows: 1
   :widths: 10 10 40 40

   * - from
     - to
     - signals
     - method
   * - receive
     - core
     - receive FIFO committed write pointer (10 bits), status FIFO write
       pointer (6 bits)
     - Gray code, two-flop synchronizer, frozen on clock loss
   * - core
     - receive
     - receive FIFO read pointer, status FIFO read pointer
     - Gray code, two-flop synchronizer
   * - receive
     - core
     - frame words, status entries
     - EBR and LUT RAM, read only behind the synchronized pointer
   * - receive
     - core
     - clock activity
     - toggle every fourth edge, two-flop synchronizer, 64-cycle timeout
   * - core
     - receive
     - hold, and ``core_reset`` for the activity toggle
     - asynchronous assertion, release through two flops on RXC
   * - core
     - transmit
     - transmit FIFO committed write pointer
     - Gray code, two-flop synchronizer
   * - transmit
     - core
     - transmit FIFO read pointer
     - Gray code, two-flop synchronizer
   * - core
     - transmit
     - frame words
     - EBR, read only behind the synchronized pointer
   * - core
     - transmit
     - ``tx_short_gap``
     - two-flop synchronizer on a level
   * - transmit
     - core
     - frame sent
     - toggle, two-flop synchronizer, edge detect
   * - core, transmit
     - transmit, core
     - ``core_reset`` or ``tx_reset`` to both sides of the transmit FIFO
     - asynchronous assertion into an 8-flop chain in each domain, then a
       two-flop synchronizer
   * - core
     - transmit
     - ``core_reset`` for the frame sent toggle
     - asynchronous assertion, release through two flops on ``clock_tx``

Cache bank
----------

Each bank is the single ordering point for the slots of its channel. Frame
requests from the crossbar, fill returns and scanner visits enter through
one arbiter into a read-modify-write pipeline.

Organization
~~~~~~~~~~~~

The cache holds 512 records as 128 sets of four ways. The set index is
slot bits 6:0 and the tag is slot bits 19:7. A tag RAM entry per set holds,
for each way, a valid bit, a dirty bit and the 13-bit tag. Line data
occupies sixteen EBRs addressed by {way, set}. A miss status table of 16
entries holds the fills in flight, each with its set, way and slot, and
each entry owns a waiter queue of four requests.

The line, tag and waiter memories are block RAMs with one write and one
read port, and a read of the word being written in the same cycle returns
an undefined word. No operation uses such a read: the set interlock keeps a
grant's tag read and stage 4 line read off a set whose write stage is in
progress, a fill word is written only into a filling line, whose reads in
stage 4 belong to appends and refusals that do not use the line, and a
waiter is written three or more cycles before any replay or flush reads
it. Reads nobody uses, such as the idle cycles' reads of address 0, do
collide. In simulation a colliding read returns the word inverted, so a use
would show as a mismatch against the reference model; the bank's bench
fails when every read during a write is inverted and passes with only the
colliding reads inverted.

A line is *idle* when it is valid and has no miss status entry, *filling*
while its entry waits for the fill, and *replaying* while its entry still
has waiters after the fill has been installed.

Four ways close a rate hazard of a direct-mapped cache. Two datagrams that
map to one line, sent alternately on all four ports, would make every
request miss, write back and refill the line, which concentrates the full
5.95 M fragments a second on one channel at 32 data cycles each. With four
ways, five live slots of one set must be hit in rotation before any request
misses, and a sender who does not know the hash secret finds such a group
with a probability of about 512^-4 per try.

Operations
~~~~~~~~~~

A frame request or scanner visit for slot *X* in set *S* is handled as
follows, with the first matching case deciding.

.. list-table:: Bank operations
   :header-rows: 1
   :widths: 30 70

   * - case
     - action
   * - *X* in an idle way
     - hit: apply the rules and write the line, mark it dirty if the record
       changed, send the verdict
   * - *X* in a filling or replaying way
     - append to that line's waiter queue
   * - *X* absent, a way of *S* is invalid or idle, a miss status entry is
       free
     - allocate the way (first invalid way, else the idle way after the
       set's round-robin pointer); if the victim is dirty copy it to the
       controller's write buffer and queue its writeback; queue the fill
       read of *X*; the request becomes the line's first waiter
   * - anything else
     - refuse: the request stays at the head of its queue and is offered
       again later

A request is also refused when its line's waiter queue is full or the
controller cannot take both the writeback and the fill. A refused request
has not been applied, and nothing behind it from the same source has been
granted, because the arbiter keeps at most one request of each port and of
the scanner in the pipeline.

When a fill returns, the line is written with the record and its state
becomes replaying. Its waiters re-enter the pipeline in arrival order ahead
of any new request and are applied as hits. A new request for the line that
arrives while it is filling or replaying joins the back of the queue, so it
never overtakes a waiter. When the queue is empty the miss status entry is
freed and the line becomes idle.

The arbiter grants no operation whose set matches an operation still in the
pipeline. Operations on one set therefore never overlap in the
read-modify-write loop, and no update needs to be forwarded from a later
stage to an earlier one. The SDRAM controller executes its commands in
order, so a fill queued after the writeback of the same slot reads the
written data.

The arbiter serves, in order of priority: a fill return, a waiter replay,
then the four ports and the scanner in round robin.

The miss status table and the controller's command queue are shared by all
sets, so the set interlock does not protect them. The compare and decide
stage claims the miss status entry and the command slots an allocation
needs in the cycle of its decision, and every later decision counts them
as taken. The write stage turns the claim into the allocation and queues
the commands. The controller's command queue must hold both commands of one
miss, a writeback and a fill: with room for one, a dirty victim could never
be evicted and the bank would deadlock.

An allocation writes the tag entry in the write stage with the valid bit
set, the dirty bit clear and the new tag, and the miss status entry marks
the way as filling. The fill return writes the line data and clears the
dirty bit. A set's round-robin pointer moves to the way it chose as victim,
and it does not move when an invalid way is allocated. Fill returns are
granted in the order the controller delivers them, and when several lines
are replaying the lowest-numbered miss status entry is served first.

Waiter order is kept by two measures. The arbiter grants a replay ahead of
any new request, and the interlock keeps new requests for a set out of the
pipeline while an operation on it is there, so a new request never meets a
line with waiters. The replaying state makes such a request join the back
of the queue if it ever does. Either measure alone keeps the order, and the
bank keeps both. The set interlock spans every stage from grant to write,
so one set starts at most one operation every six cycles in a six-stage
pipeline.

Pipeline
~~~~~~~~

Each operation passes eleven stages. The set interlock covers all of them,
and at most one operation is granted every second cycle.

.. list-table:: Bank pipeline
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - 0
     - grant (fill return, replay, then round robin of the ports and the
       scanner) and tag RAM read address
   * - 1
     - tag read, and the set's miss status entries per way (entry, taken,
       waiter queue full)
   * - 2
     - tag compare and victim choice; the payload is taken from the
       crossbar's block RAM, read at the port named in stage 1, from the
       captured waiter or from the visit
   * - 3
     - decision; a miss claims its miss status entry, its command slots and
       the write buffer
   * - 4
     - line read address and waiter position
   * - 5
     - record into the rules, waiter write, dirty victim into the write
       buffer
   * - 6 to 9
     - rules
   * - 10
     - line, tag, entry and command writes, verdict, head pop, trace and
       events

The free entry and the command room are registered a cycle ahead of the
decision and leave out that cycle's claim, which is exact because no grant
follows a grant, and a claim also clears the next cycle's free flag. The
replay candidate is the lowest-numbered replaying entry with no operation in
flight, chosen three cycles ahead and checked again a cycle before its
grant. A request is popped in stage 10, so an operation cancelled by a clear
leaves its request at the head to receive the bypass verdict. A port request
is granted only when the bank's 16-entry verdict queue has room for every
operation in flight plus one. Timeout and policy are sampled when the
operation enters the rules.

The bank keeps its own four-entry command queue and one line of write
buffer. A miss is refused when queued plus claimed commands plus those it
needs exceed four, or when it has a dirty victim while the buffer is busy.
Fill words are written into the filling line as they arrive, because its old
contents were copied out before the fill was queued, and the fill operation
still passes the pipeline to make the line replaying. A line is marked dirty
only when the record changed. Byte parity is written but not checked.

A clear starts on ``clear_start`` or while ``channel_ready`` is low. The
bank registers ``channel_ready`` once, because it comes from the channel's
crossing at the chip edge; the channel closes its handshakes in the cycle it
drops ready, so nothing is transferred in the cycle between. The
operations in flight are cancelled, waiters get the bypass verdict one per
three cycles (visit waiters are dropped), port heads get it one per cycle
while the channel does not track, the tags are swept in 128 cycles, and the
scanner sends zero lines for slots 0 to 2^n - 1, restarting on every
trigger. Fill returns outstanding at the trigger are discarded, and tracking
waits for them. The scanner issues a visit every ``SCAN_INTERVAL`` cycles
only while the channel tracks, takes the tick at issue, offers a refused
visit again with the same tick, and restarts at slot 0 after each clear.

Protocol models
~~~~~~~~~~~~~~~

The bank's protocol was model-checked in Murphi before its RTL was written.
The message model uses two ports, one scanner, two slots in one set of one
way, a waiter queue and a command queue of two, two frames per port, two
visits, one channel reset, and ticks 0 to 3 with *T* = 1. It checks one
authoritative copy per slot, fills returning the last write, per-port order
for each slot, one verdict per frame, verdicts equal to those of the same
commit order without visits, the expiry count range, and deadlock freedom.
The pipeline model checks the same data and order properties cycle by
cycle, that no two operations of one set are in the pipeline together, that
no new request overtakes a waiter, that no table overflows and that every
run can finish. It uses one set of two ways with three slots, and two sets
of one way for the shared tables, with two miss status entries and waiter
queues of two.

The models leave out parts to finish within five minutes. Data versions are
one bit per copy (current or stale), ports, slots and keys are
interchangeable, liveness is checked at ticks 0 to 2 only, and the pipeline
model sends three frames on port 0, two on port 1 and one visit. The
message model has no range rules, dropped or complete states, evict policy,
tick wrap or arbiter priority, and its table clear is a single step. The
pipeline model has no tick, verdict rules, reset or fairness between
sources. The run record gives the states and times.

Table clear
~~~~~~~~~~~

When tracking is enabled, after a core reset and after a reset of its
channel, a bank invalidates every line without writeback, drops its miss
status entries, gives every waiting request the bypass verdict, and has its
scanner write a zero line to every slot of the table size. At 2^20 slots and
16 data cycles a slot the clear takes about 0.13 s. The channel tracks again
when the clear has finished.

Scanner
~~~~~~~

Each channel's scanner visits slot 0, 1, 2 and so on up to the table size
and wraps, one visit every ``SCAN_INTERVAL`` core cycles. At the reset value
of 88 cycles a revolution of 2^20 slots takes 0.984 s at 93.75 MHz, which is
below the smallest timeout of 1 s. A refused visit is offered again, and
the scanner does not advance until the visit is granted.


SDRAM channel
-------------

Each channel controller owns one SDR SDRAM and serves its cache bank.
Commands cross from the core domain in a 16-entry dual-clock FIFO in LUT
RAM, and write data and read data each cross in one 512 x 36 EBR FIFO. All
three use Gray-coded pointers with two-flop synchronizers.

.. list-table:: Core-side port
   :header-rows: 1
   :widths: 35 65

   * - signal
     - meaning
   * - ``command_valid``, ``command_ready``, ``command_op``, ``command_slot``
     - one line command; op 0 reads a line, 1 writes a line, 2 writes a zero
       line, and 3 is reserved and is executed as a read line
   * - ``write_data_valid``, ``write_data_ready``, ``write_data``
     - the sixteen words of a write line, word 0 first, all pushed before its
       command
   * - ``read_data_valid``, ``read_data_ready``, ``read_data``,
       ``read_data_last``
     - sixteen words per read line in command order, with
       ``read_data_last`` on word 15
   * - ``channel_ready``
     - initialization is done and neither reset is asserted

Command execution
~~~~~~~~~~~~~~~~~

Commands are executed strictly in queue order, so a read queued after a
write of the same slot returns the written data. A line is an ACTIVATE of
its bank and row, a READ or WRITE of the first eight columns after tRCD, and
a second READ or WRITE of the last eight columns with auto-precharge exactly
eight cycles later, so its sixteen data words are contiguous. A zero line
drives zero without taking write data.

While one line transfers data, the controller activates the next queued
line once that line's bank has finished its precharge, tRRD has passed and
its line buffer is ready. A read line is ready when the read FIFO has room
for its sixteen words on top of every read already activated, and a write
line when its sixteen words are in the write FIFO beyond those claimed by
earlier writes. Room and data are reserved at the activate, and at most one
line is activated ahead of the line in transfer. Once activated, a line
waits only for SDRAM timing, so a core that stops reading can never delay
refresh or keep a row open.

.. list-table:: Cycles between the first column commands of two lines
   :header-rows: 1

   * - first line
     - next line
     - other bank
     - same bank
   * - read
     - read
     - 16
     - 22
   * - read
     - write
     - 20
     - 22
   * - write
     - read
     - 16
     - 23
   * - write
     - write
     - 16
     - 23

The first WRITE after a READ is placed at least 12 cycles after it (burst
length plus CAS latency plus one), so the memory has released the data
lines before the FPGA drives them. A line to the bank just used waits for
the auto-precharge, which ends 11 cycles after a second READ and 12 cycles
after a second WRITE, and then for tRCD.

.. list-table:: Command addresses
   :header-rows: 1

   * - command
     - bank
     - address
   * - ACTIVATE
     - slot[1:0]
     - slot[19:7]
   * - first READ or WRITE
     - slot[1:0]
     - A10 = 0, A[8:0] = {slot[6:2], 0000}
   * - second READ or WRITE
     - slot[1:0]
     - A10 = 1, A[8:0] = {slot[6:2], 1000}
   * - PRECHARGE ALL
     - 0
     - A10 = 1
   * - LOAD MODE REGISTER
     - 0
     - 0x033 (burst length 8, sequential, CAS latency 3, burst writes)

DQM is high from reset to the end of initialization and low afterwards, and
the controller never masks data.

Refresh
~~~~~~~

A refresh debt counter gains one every 1,041 cycles, starting when
initialization ends. While the debt is not zero no new line is activated,
the lines already activated finish, and AUTO REFRESH is issued once every
bank has finished its precharge and tRFC has passed since the last refresh.
A due refresh waits about 40 cycles at most, so the debt never exceeds one,
and one refresh per 1,041 cycles covers 8,192 refreshes in every 64 ms.

Reset and initialization
~~~~~~~~~~~~~~~~~~~~~~~~

Either reset input resets both sides of the channel, because each is
synchronized into the other domain and combined with that domain's own
reset. ``core_reset`` takes the port's ready and valid outputs low in the
same cycle, and ``sdram_reset`` within three core cycles. Each reset must
stay asserted for at least eight cycles of the slower clock (86 ns).
Everything queued is lost, and a write line cut by a reset can leave its
slot partly written. While a reset is asserted the memory pins show NOP
with DQM high and the data lines released, through the asynchronous set and
clear of the I/O registers. The SDRAM-side reset comes from the reset block
at the other edge of the chip, so each channel copies it locally: the
controller and the SDRAM sides of the crossing FIFOs take it through one
register, and the I/O registers through one that is set asynchronously
and released a cycle after the reset ends.

The first initialization after configuration waits 200 us with NOP and DQM
high, then issues PRECHARGE ALL, eight AUTO REFRESH spaced by tRFC and LOAD
MODE REGISTER, waits tMRD, and raises ``channel_ready`` about 200.6 us
after the reset ends. After any later reset the sequence starts with
PRECHARGE ALL 12 cycles after the release, without the power-up wait, and
``channel_ready`` rises about 0.7 us after the reset ends. The early
PRECHARGE ALL closes any row that the reset left open, well within the tRAS
maximum. No refresh is issued during a reset, so a reset longer than about
60 us loses the memory contents, and the bank clears its table after every
channel reset in any case.

Efficiency
~~~~~~~~~~

With random slots the next line goes to another bank three times in four.
When fills and writebacks alternate, a read is followed by a write one time
in two, so a line costs 0.75 x 18 + 0.25 x 22.5 = 19.1 cycles, and refresh
multiplies that by 1.016, giving 19.4 cycles (82 % of the data bus). A
random mix of reads and writes costs 18.7 cycles. The unit testbench
measured 19.4 and 18.6 cycles over 4,000 lines. A read into an idle channel
returns its first word 19 core cycles after the command is accepted and its
last word after 35.

SDRAM timing budget
~~~~~~~~~~~~~~~~~~~

Every address, command, DQM, write data and output enable register and
every read data register sits in the I/O cell of its pin and runs on
``clock_sdram``. The SDRAM clock pin is driven by an ODDRX1F from
``clock_sdram_phase``, which lags by 3.375 ns (162 degrees, 18 steps of one
eighth of the 1.5 ns VCO period of PLL 1), so the memory clock rises 3.375
ns after the edge that launched each command. Read data is captured on the
fourth ``clock_sdram`` edge after the edge that launched the READ. No
transfer between clocks of different phase occurs in the fabric. Every
figure in the table is assumed.

.. list-table:: Assumed figures
   :header-rows: 1

   * - figure
     - value
     - of
   * - tAC at CAS latency 3, maximum
     - 5.4 ns
     - SDRAM (assumed)
   * - tOH, minimum
     - 2.5 ns
     - SDRAM (assumed)
   * - tIS and tIH
     - 1.5 ns and 0.8 ns
     - SDRAM (assumed)
   * - tHZ, maximum
     - 5.4 ns
     - SDRAM (assumed)
   * - I/O register to pad, LVCMOS33, 8 mA, fast slew
     - 2.0 to 4.0 ns
     - FPGA (assumed)
   * - skew between outputs of one channel
     - 0.4 ns
     - FPGA (assumed)
   * - input register setup and hold at the pad
     - 0.8 ns each
     - FPGA (assumed)
   * - phase error between CLKOS and CLKOP
     - 0.1 ns
     - FPGA (assumed)
   * - trace delay each way, matched within 0.1 ns
     - 0.5 ns
     - board (assumed)

At the memory, a command, address or write data line settles 3.375 ns
before the clock edge that samples it, less the output skew, trace skew and
phase error. That leaves a setup margin of 3.375 - 0.4 - 0.1 - 0.1 - 1.5 =
1.28 ns and a hold margin of 7.5 - 3.375 - 0.4 - 0.1 - 0.1 - 0.8 = 2.73 ns.

For reads, let R be the round trip of 3.375 ns plus the clock pin's
clock-to-pad time plus both traces. Word *k* of a READ launched at time *L*
is valid at the FPGA pads from *L* + R + (2 + *k*) T + tAC to *L* + R +
(3 + *k*) T + tOH, and it is captured at *L* + (4 + *k*) T. Setup needs
R <= 2T - tAC - 0.8 = 8.8 ns and hold needs R >= T + 0.8 - tOH = 5.8 ns. R
lies between 6.375 and 8.375 ns, which leaves 0.33 ns of setup margin and
0.48 ns of hold margin after the phase error. This is the tightest part of
the budget. When the board and device figures are known, the phase can be
moved in 0.1875 ns steps to centre R in its window.

The memory releases the data lines tHZ after the edge that follows its last
read word, and the FPGA starts to drive about 3.8 ns before the memory edge
of its WRITE. A WRITE 12 cycles after the READ leaves 15 - 5.4 - 3.8 = 5.8
ns, whereas 11 cycles would overlap by 1.7 ns. Testbenches must model the
I/O and board delays, because the capture edge depends on them. Capture
works when every FPGA output reaches the memory 1.25 to 5.5 ns late with
0.5 ns back, against a predicted 1.125 to 5.725 ns; the unit tests use 3.0
ns out and 0.5 ns back.

Crossbar, verdict merge and statistics
--------------------------------------

Request crossbar
~~~~~~~~~~~~~~~~

The crossbar holds one queue of four requests for every port and bank, so
a bank that does not pop blocks no other bank. Queue (*b*, *p*) is numbered
4 *b* + *p*, which is the bit order of ``head_valid`` and ``head_pop``. A
head is the request without its channel field: bits 19:0 slot, 121:20 key,
134:122 start, 151:135 end, 155:152 IHL, 156 last, 188:157 tick and 196:189
hold buffer slot.

Each port has a staging register for one request. ``request_ready`` of a
port is high exactly while its staging register is empty and the core is
out of reset, so it depends on no input, and the parser holds the request
stable while it is valid. The staging registers take turns on one shared
bus, port *t* in the cycles where a two-bit counter, cleared by the core
reset and advanced every cycle, equals *t*. In its turn a staged request is
taken unless its queue is full, and the staging register empties at the
edge that ends the turn; a staged request whose queue is full waits for a
later turn. A taken request is registered once more and written into its
queue at the next edge, so the bus never reaches the banks in the cycle of
its decision. A request taken from the parser at a clock edge is therefore
at the head of its queue between three and six cycles later, when the
queue has room. The full flag that a turn reads is a register set from the
queue's next pointers, which is exact because a port's turn comes round
three cycles after the write of its previous turn.

Each bank's queues keep two parts. The slot, the key's port field (head
bits 21:20) and the hold buffer slot form a 30-bit field word per request,
``{hold, port, slot}``, in distributed RAM; the bank sees the four field
words of its heads (``head_fields``, port *p* at bits 30 *p* + 29 : 30 *p*)
in the cycle it grants. The 177-bit payload, head bits 196:20, is held in
one block RAM per bank of 16 words addressed by {port, position}. The bank
names a port on ``payload_port`` in each cycle, and the payload of that
port's head is on ``head_payload`` in the next cycle. A write goes to the
tail of a queue that is not full, which is never the head of a non-empty
queue, so a read of the position being written in the same cycle is a read
of an empty queue and is never used; the block RAM returns an undefined
word for it, and in simulation the word is returned inverted so that a use
shows as a mismatch.

A bank pops a head only in the cycle it accepts it. A bank reset or channel
stop needs nothing from the crossbar, because the bank drains its own
queues and answers each request with the bypass verdict. Only the core
reset empties the staging registers, the write register and the queues,
and a request in any of them is lost. During the core reset only
``request_ready`` is defined; ``head_valid`` is low from the first cycle
after it.

Verdict merge
~~~~~~~~~~~~~

Each port's output carries one verdict a cycle, taken from the next
non-empty bank queue in round robin. Each bank has a queue of 16 verdicts
for every port. ``bank_verdict_ready`` of a bank is low only while the queue
for the offered verdict's port is full, and such a queue is served within
four output cycles, so a bank is refused for at most four cycles in a row.
When all four banks stream verdicts for one port at once each queue grows
by three quarters of an entry a cycle, and 16 entries absorb a burst of 21
verdicts from every bank, which is more than the 64 waiters a bank can
hold for one port at once. Parser verdicts go to the hold buffer directly
on its own port.

Statistics
~~~~~~~~~~

Events are summed in free-running tallies that are never cleared: seven
bits for frame and event counts, nine bits for the table events and 18 bits
for byte counts. The counters are held in one 256 x 50 store in two EBRs,
each word holding a 32-bit count and the value its tally had at the last
fold. A scan folds one of the 103 counters each cycle and adds the tally's
advance since the last fold, modulo the tally width. A host read takes the
scan's cycle at most once every eight cycles, so every counter is folded at
least every 118 cycles. That bounds a tally's advance at 118 frames, 472
table events or 242,018 bytes, within every tally width, even with every
source active in every cycle. The testbench asserts the bound on every
fold.

A read returns the stored count plus the tally's advance in the cycle the
read is issued, so it counts every event up to that cycle. It answers 6 to
12 cycles after the request. Offsets with no counter read as 0. Receive
byte counts add the status length plus four FCS bytes. A release with a
pass reason also counts one transmitted frame, and its length plus four
bytes, on the paired port. A receive status with code 5 adds its length
field, the number of frames lost while the receive status queue was full,
to ``RX_OVERFLOWS``.

Hold buffer and transmit
------------------------

Each port's hold buffer stores 16 KB of frame data as 2,048 words of 64
bits in eight EBRs, and a ring of 256 frame descriptors (start, length,
verdict valid, reason) in a ninth. The parser writes a frame into it only
when the frame and its descriptor both fit, judged from the length in the
receive status. A frame that does not fit is read from the receive FIFO and
discarded with ``HOLD_OVERFLOW``, and it sends no table request.

A frame is accepted when its length is at most eight times the free words
and fewer than 256 frames are held. Verdicts are kept apart from the
descriptors in a 256 x 5 distributed RAM of a lap bit and the reason, so a
bank verdict and a parser verdict can be written in the same cycle. After a
reset the hold buffer clears this store in 256 cycles, and it accepts no
frame and no verdict until the sweep ends.

The buffer releases frames strictly in arrival order. The head frame is
released once its verdict is in its descriptor: a passed frame is copied to
the transmit FIFO of the paired port when the FIFO has room for all of it,
and a dropped frame is discarded. The verdict of a later frame can arrive
first, because different banks answer at different speeds, and it waits in
its descriptor.

The transmit MAC uses a 12-byte inter-frame gap and shortens it to 8 bytes
while the backlog of the hold buffer that feeds it exceeds ``GAP_BYTES`` or
its head frame has waited longer than ``GAP_AGE`` core cycles. The shorter
gap gives the transmitter 4.8 % more capacity for 64-byte frames and 0.26 %
for 1,518-byte frames, both well above the 200 ppm by which a sender's clock
may exceed the local transmit clock, so the backlog never grows past the
mark by more than about one frame.

Added latency is the time from the first bit of a frame at the receive pins
to its first bit at the transmit pins. Its bound is the sum of:

.. list-table:: Latency budget
   :header-rows: 1

   * - part
     - worst case
   * - receive store and forward of a 1,526-byte frame with preamble
     - 12.3 us
   * - parser and hold buffer write
     - 2.1 us
   * - wait behind older frames until the gap shortens (``GAP_AGE``)
     - 15.0 us
   * - one 1,526-byte frame ahead on the wire when the gap shortens
     - 12.4 us
   * - copy into the transmit FIFO
     - 2.1 us
   * - total before verdict delay
     - 43.9 us

A verdict that takes longer than the frames ahead of it adds to the wait,
so the verdict delay must stay below 6 us. Its worst case at the worst rate
is measured by the full-length run. The reset values are ``GAP_AGE`` = 1,406
core cycles (15 us) and ``GAP_BYTES`` = 2,048, which is 32 frames of 64
bytes or 21.5 us on the wire. A buffer of 16 KB holds 50 us at line rate
(6.25 KB) plus a frame of 1,522 bytes with a margin of more than two.

Rates and budgets
-----------------

The worst case is 64-byte fragments with random keys on all four ports.
With 8 bytes of preamble and a 12-byte gap each takes 672 ns on the wire,
which is 1,488,095 fragments a second per port and 5,952,381 in all. At
93.75 MHz that leaves 15.75 core cycles per fragment for the whole device,
and 63 cycles per fragment for each parser and, on average, for each bank.

SDRAM figures
~~~~~~~~~~~~~

The memory figures below are assumed. They are those of a typical 512 Mbit
x32 SDR SDRAM at 133 MHz and must be checked against the chosen device.

.. list-table:: Assumed SDRAM timing at 7.5 ns
   :header-rows: 1

   * - parameter
     - value
     - cycles
   * - CAS latency
     - 
     - 3
   * - tRCD, tRP
     - 18 ns
     - 3
   * - tRAS
     - 42 ns
     - 6
   * - tRC
     - 60 ns
     - 8
   * - tRRD
     - 12 ns
     - 2
   * - tWR
     - 15 ns
     - 2
   * - tRFC
     - 66 ns
     - 9
   * - refresh
     - 8,192 per 64 ms
     - one per 1,041

A slot maps to SDRAM bank slot[1:0], row slot[19:7] and columns {slot[6:2],
word}, so consecutive slots rotate over the four banks. A line is sixteen
words, read or written as two bursts of eight with auto-precharge on the
second.

Channel load
~~~~~~~~~~~~

Each fragment of a random-key flood misses, so it costs one fill, and the
new context makes the line dirty, so it later costs one writeback. Each
scanner visit also misses. At ``SCAN_INTERVAL`` = 88 a channel makes
1,065,341 visits a second. With the evict policy and a 1 s timeout a slot
is hit 1.42 times a second, so a visit finds the context older than *T*
with probability exp(-1.42) = 0.242 and older than 2 *T* with probability
0.059, and writes it back. The drop policy writes back less, because a
dropped new datagram leaves the line clean.

.. list-table:: Demand per channel, evict policy, 1 s timeout
   :header-rows: 1

   * - operation
     - per second
   * - fragment fills
     - 1,488,095
   * - fragment writebacks
     - 1,488,095
   * - scanner fills
     - 1,065,341
   * - expiry writebacks
     - 257,726
   * - free writebacks
     - 62,348
   * - line accesses in all
     - 4,361,604

With the drop policy a new datagram that meets a full table leaves its line
clean. Under a flood a slot then changes owner about once per timeout, so a
channel writes back about 1.05 M new contexts and 0.3 M expiries a second,
about 3.9 M line accesses in all. The evict policy is the worse case and
sets the budget.

The evict figures come to 279 MB/s, 52 % of the channel's raw 533 MB/s and 75 % of the 373
MB/s that the specification's 70 % efficiency allows.

The SDRAM channel section derives 19.4 cycles a line for alternating
fills and writebacks, and its unit test measured the same, so the load is
4,361,604 x 19.4 / 133.33 M = 63.5 % of the channel's cycles.

Bank capacity
~~~~~~~~~~~~~

Each miss passes through the pipeline three times (request, fill install,
replay), so a bank makes about 7.7 M passes a second at the worst rate
against 93.75 M cycles. The limits are the line ports to the controller:
installing 2,553,436 fills at 16 words each keeps the read-data port 44 %
busy, and 1,808,168 writebacks keep the write-data port 31 % busy.

The fill round trip is about 0.6 us (crossing FIFOs, a queue at 66 % load,
CAS latency and 16 words), so by Little's law a bank has 1.5 fills in flight
on average. Sixteen miss status entries cover bursts in which all four
ports and the scanner miss in one bank together several times over. A line
waits for its fill with at most one or two later fragments of the same
datagram, which arrive every 672 ns on one port, so four waiters per entry
leave room for colliding keys from other ports. A full queue refuses, and
loses nothing.

Memory budget
~~~~~~~~~~~~~

.. list-table:: EBRs
   :header-rows: 1

   * - unit
     - count
     - EBRs each
     - total
   * - MAC receive and transmit FIFOs
     - 4
     - 4
     - 16
   * - parser
     - 4
     - 1
     - 4
   * - hold buffer
     - 4
     - 9
     - 36
   * - cache bank (16 data, 2 tag, 5 waiter queues)
     - 4
     - 23
     - 92
   * - request crossbar payloads
     - 4
     - 5
     - 20
   * - SDRAM controller line FIFOs
     - 4
     - 2
     - 8
   * - scanner
     - 4
     - 2
     - 8
   * - statistics
     - 1
     - 8
     - 8
   * - registers
     - 1
     - 2
     - 2
   * - total
     -
     -
     - 194 of 208

The table is the budget. The parser, the scanner and the registers need
no EBR as built, so the design uses 174; the packed count is in the README.

RGMII timing budget
~~~~~~~~~~~~~~~~~~~

Both directions run DDR at 125 MHz, so each bit has a 4 ns window. The
figures marked assumed are those of the RGMII specification and of the
board, and must be checked against the chosen PHY.

.. list-table:: Assumed RGMII figures
   :header-rows: 1

   * - figure
     - value
     - of
   * - data valid around RXC with the PHY's receive delay on (TsetupT,
       TholdT)
     - 1.2 ns, 1.2 ns
     - PHY (assumed)
   * - setup and hold required at the PHY's transmit inputs (TsetupR,
       TholdR)
     - 1.0 ns, 1.0 ns
     - PHY (assumed)
   * - skew between the clock and data traces of one port
     - 0.1 ns
     - board (assumed)
   * - skew between the DDR outputs of one port, TXC included
     - 0.3 ns
     - FPGA (assumed)

On transmit, TXD and TX_CTL leave ODDRX1F cells on ``clock_tx`` and TXC
leaves an ODDRX1F on ``clock_tx90``, 2 ns later. At the PHY each edge of TXC
sits 2 ns into a 4 ns data window, less 0.3 ns of output skew and 0.1 ns of
board skew on each side, which leaves 1.6 ns against the 1.0 ns required,
a margin of 0.6 ns for setup and for hold.

On receive, the PHY delays RXC so that its edges sit in the middle of the
data window, and the IDDRX1F cells sample RXD and RX_CTL with RXC taken
through its PCLK pin and the primary clock network. The sampling point
moves later by the difference between the clock's insertion delay to the
input cells and the data's delay from pad to cell. With the 1.2 ns windows
above, that difference must lie between -1.1 and +1.1 ns after the board
skew. It is read from the routed design, and the PHY's receive delay, which
is set over MDIO, can be turned off to move the sampling point by about 2
ns when the insertion delay alone centres it.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - frequency
     - source
   * - ``clock_reference``
     - 25 MHz
     - oscillator on the dedicated PLL input LRC_GPLL0T_IN
   * - ``clock_tx``
     - 125 MHz
     - PLL 0 CLKOP, divide 6, also the feedback
   * - ``clock_tx90``
     - 125 MHz, +90 degrees
     - PLL 0 CLKOS, divide 6
   * - ``clock_core``
     - 93.75 MHz
     - PLL 0 CLKOS2, divide 8
   * - ``clock_sdram``
     - 133.33 MHz
     - PLL 1 CLKOP, divide 5
   * - ``clock_sdram_phase``
     - 133.33 MHz, phase from the SDRAM budget
     - PLL 1 CLKOS, divide 5
   * - receive clock *p*
     - 125 MHz
     - PHY RXC on a PCLKT pin

PLL 0 runs its VCO at 750 MHz (CLKI_DIV 1, CLKFB_DIV 5 from CLKOP). PLL 1
runs at 666.7 MHz with CLKI_DIV 3, CLKFB_DIV 16 and CLKOP_DIV 5, so its
phase detector sees 8.33 MHz and its VCO stays clear of the 800 MHz limit
with any oscillator tolerance. No clock is divided in fabric. MDC and the
host bus sampling use clock enables in the reference domain.

Resets
------

The board reset, the PLL lock signals, the ``RESET`` register and each
port's clock monitor drive one reset per domain. Every reset is asserted
asynchronously and released synchronously to its own clock. A reset of one
domain alone has the effects below, and no interface accepts a transfer
while the logic behind it is in reset: its ready and valid outputs are held
low.

.. list-table:: Reset of one domain
   :header-rows: 1
   :widths: 20 80

   * - domain
     - effect
   * - receive *p*
     - the frame in progress is lost; the core reads the committed frames,
       then both sides of the port's receive FIFOs are held in reset and
       released together; other ports do not see it
   * - transmit
     - the four transmit MACs and both sides of their FIFOs reset and the
       frames in them are lost; hold buffers stop releasing and drop new
       frames with ``HOLD_OVERFLOW`` when full
   * - SDRAM channel *c*
     - both sides of the channel's crossing FIFOs reset and queued fills
       and writebacks are lost; the bank invalidates its lines without
       writeback and gives every request waiting on it the bypass
       verdict; the channel stops tracking until its table clear ends
   * - core
     - every frame held in the core is lost, counters clear, every bank
       invalidates its lines, and every channel's core side resets with its
       SDRAM side; all channels clear their tables again before tracking
   * - reference
     - registers return to their reset values, so tracking is disabled;
       this is the board reset and every other domain resets with it
   * - PLL 0 lock lost
     - core and transmit reset
   * - PLL 1 lock lost
     - every SDRAM channel resets

A reset longer than the refresh period loses the SDRAM contents, which is
why a channel always clears its table after a reset.

The core reset leaves its synchronizer on one net and is copied into one
register per unit (each port's core side, parser and hold buffer, each bank,
each channel's core side, the crossbar, the merge, the statistics and the
shared top-level registers), so no unit's logic reads a net that spans the
chip. Every copy is one cycle behind the synchronizer, so all units enter
and leave reset in the same cycle. The register block uses the
synchronizer's output directly.

After a core reset each receive port starts as if its clock had been lost,
so frames that arrive in the first 175 us (16,384 core cycles) are dropped
without a status. A core or transmit reset cuts a frame that is on the wire,
and the cut frame leaves with a bad FCS. Ready and valid outputs fall at
the first clock edge of a reset at the latest.

The SDRAM model of the testbench counts a refresh debt that starts at zero
with the first AUTO REFRESH and grows by one every 7.8125 us. Each refresh
lowers it by one, a refresh that finds no debt restarts the interval, and a
debt above 8 is an error. The model also requires PRECHARGE ALL first and at
least two AUTO REFRESH and a LOAD MODE REGISTER before the first ACTIVATE,
and it allows a WRITE only when no unmasked read word is due at its edge or
the one before.

Receive clock loss
~~~~~~~~~~~~~~~~~~

A toggle in the receive domain is sampled in the core domain. When it has
not changed for 64 core cycles the clock is lost: the partial frame is never
committed, the core keeps reading up to the last committed frame, which
stays fixed while the clock is stopped, and then both sides of the receive
FIFOs are held in reset together. They are released together after the
clock has toggled for 16,384 core cycles without a gap. Neither Gray pointer
can move under a running reader, and the other ports are unaffected.

Heartbeat
~~~~~~~~~

The heartbeat pin toggles every millisecond while the core makes progress
or has nothing pending. When work has been pending for 10 ms without
progress it stops, which lets the board's bypass relays close.

Clock crossings
---------------

.. list-table:: Crossings
   :header-rows: 1
   :widths: 14 14 36 36

   * - from
     - to
     - signals
     - method
   * - receive *p*
     - core
     - frames and receive status
     - dual-clock FIFOs with Gray pointers, frames committed whole
   * - receive *p*
     - core
     - clock presence
     - toggle, two-flop synchronizer, timeout counter
   * - core
     - transmit
     - frames
     - dual-clock EBR FIFO with Gray pointers
   * - core
     - transmit
     - short gap
     - two-flop synchronizer on a level
   * - core
     - SDRAM
     - commands and write data
     - dual-clock FIFOs with Gray pointers
   * - SDRAM
     - core
     - read data, channel ready
     - dual-clock FIFO with Gray pointers, two-flop synchronizer on a level
   * - reference
     - core
     - tick
     - Gray-coded counter, two-flop synchronizer
   * - reference
     - core
     - configuration
     - request and acknowledge with held data
   * - core
     - reference
     - counter reads, status
     - request and acknowledge with held data, two-flop synchronizers on
       levels
   * - core
     - reference
     - progress for the heartbeat
     - toggle synchronizer
   * - reference
     - every domain
     - resets
     - asynchronous assert, synchronized release

Each synchronizer's first flop carries the ``async_reg`` attribute. The
routed delay of each crossing path is checked against the period of the
faster clock by the timing flow.

Trace formats
-------------

Test cases
~~~~~~~~~~

Hand-written cases live in ``tests/cases`` as text files with the
extension ``.case``. A ``#`` starts a comment. Each line is one of:

.. list-table:: Case lines
   :header-rows: 1
   :widths: 35 65

   * - line
     - meaning
   * - ``config NAME VALUE``
     - sets ``timeout`` (ticks), ``policy`` (``drop`` or ``evict``),
       ``bypass`` (``pass`` or ``drop``), ``table_bits``, ``hash_key``
       (four 32-bit words, ``HASH_KEY0`` first) or ``tracking``
       (``1`` or ``0``); defaults are 1000, drop, pass, 20, zero key and 1
   * - ``frame FIELD=VALUE ...``
     - one frame, described below
   * - ``expect REASON``
     - the verdict reason of the previous frame, by name
   * - ``scan tick=T``
     - a scanner visit of every slot at tick *T*
   * - ``expect_counter NAME VALUE``
     - a counter value after everything above has been applied

Frame fields are ``port`` (0 to 3), ``tick``, ``src`` and ``dst`` (dotted
quad), ``proto``, ``id``, ``offset`` (bytes, a multiple of 8), ``mf`` (0 or
1), ``len`` (payload bytes), and optionally ``ihl`` (default 5), ``vlan``
and ``vlan2`` (outer and inner VLAN IDs), ``ethertype`` (default 0x0800),
``df``, ``version`` (default 4), ``checksum=bad``, ``total`` (overrides the
total length) and ``fcs=bad``. The frame is built with destination MAC
02:00:00:00:00:01, source MAC 02:00:00:00:00:02, TTL 64, options filled with
NOP bytes (0x01), payload byte *i* equal to *i* mod 256, and zero padding
to 60 bytes. Frames are applied in file order, which is also the commit
order.

Simulation traces
~~~~~~~~~~~~~~~~~

The top-level testbench writes the frames it sends as ``send PORT TIME_NS
HEX`` lines (frame bytes without preamble and FCS, followed by ``fcs=bad``
or ``rx_error`` where it corrupted one) and the registers it writes as
``register TIME_NS NAME VALUE``. From the design it records:

* ``request PORT SEQ TICK`` when a parser stamps fragment number SEQ of its
  port (SEQ counts the frames committed to that port's core side from 0);
* ``commit PORT SEQ`` when a bank applies that request, in the order the
  banks applied them (operations of different banks are merged by cycle);
* ``given PORT SEQ REASON`` for verdicts that depend on timing and that the
  model takes as given: ``HOLD_OVERFLOW``, ``BYPASS_PASS`` and
  ``BYPASS_DROP``;
* ``verdict PORT SEQ REASON`` for every frame as it leaves the hold buffer;
* ``counter NAME VALUE`` for every counter read back over QSPI at the end.

The testbench writes a ``send`` line when the core takes the frame's
receive status, with the time at which the frame started on the pins, so a
frame lost before the core sees it has no ``send`` line. A lost receive
clock is written as ``given PORT - CLOCK_LOSS``, frames lost to a full
receive FIFO as ``given PORT INDEX FIFO_OVERFLOW``, and the rise of a bank's
clearing signal as ``clear CHANNEL``, after which the model starts that
channel's table empty. A core reset starts a new epoch: the register writes
are repeated, sequence numbers restart at 0 and the model judges the last
epoch. The added latency of a frame is measured from the time it is queued
at the PHY model, at most 8 ns before its first nibble, to its first nibble
with TX_EN on the transmit pins.

Counter names in traces and cases are ``VERDICT_COUNT.P.REASON`` (for example
``VERDICT_COUNT.2.OVERLAP``), ``EXPIRED_COUNT``, ``EVICTED_COUNT``,
``TAKEOVER_COUNT`` and ``PORT_COUNT.P.NAME``, with NAME one of
``RX_FRAMES``, ``RX_BYTES``, ``RX_FCS_ERRORS``, ``RX_LENGTH_ERRORS``,
``RX_ERRORS``, ``RX_OVERFLOWS``, ``TX_FRAMES``, ``TX_BYTES`` and
``RX_CLOCK_LOSSES``, in the order of the port counter registers.

The reference model reads the sent frames, the register writes and the
recorded ticks, commit order and given verdicts, checks that the commit
order keeps each port's order for each slot, computes every verdict and
counter, and reports each difference.
