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
     - all four ways of the fragment's set hold live contexts of other
       datagrams and the policy is to drop new datagrams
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
64-bit result *h*, bits 1:0 select the channel, bits 19:2 masked to *n* - 2
bits select the table set *S* within the channel, and bits 34:20 are the
key's 15-bit fingerprint *f*. SipHash uses only additions, rotations and
exclusive-or, so it needs no multipliers, and a sender who does not know the
secret cannot aim at one channel or one set.

The table size is 2^n slots per channel with *n* from ``TABLE_BITS``
(8 to 20). The slots form 2^(n-2) table sets of four ways, and way *w* of set
*S* is slot {*S*, *w*}, a 20-bit number at full size. The hash key and the
table size are captured when tracking is enabled and stay fixed until it is
enabled again.

Requests and verdicts
~~~~~~~~~~~~~~~~~~~~~

A table request is 212 bits. The crossbar uses the channel field to pick the
bank and drops it from what it forwards.

.. list-table:: Table request
   :header-rows: 1

   * - bits
     - field
   * - 17:0
     - set *S*
   * - 19:18
     - channel
   * - 121:20
     - key, in the key layout, so the key's port is in bits 21:20
   * - 134:122
     - start *s*, 8-byte units
   * - 151:135
     - end *E*, bytes
   * - 155:152
     - IHL, 32-bit words
   * - 156
     - last
   * - 188:157
     - arrival tick
   * - 196:189
     - hold buffer slot
   * - 211:197
     - fingerprint *f*

A verdict is 14 bits: ingress port (bits 1:0), hold buffer slot (bits 9:2)
and reason (bits 13:10). The bank also reports the events of each
operation, used only by the statistics: an expiry count from 0 to 4 in
three bits, an eviction and a takeover. A frame operation has at most one
event, and only a scanner visit can count more than one expiry.

Context record
--------------

A context is a 64-byte record, stored in SDRAM as sixteen 32-bit words with
word 0 holding bits 31:0. Words 0 to 7 (bits 255:0) are the record's body and
words 8 to 15 (bits 511:256) its upper half. Each half is read or written as
one burst of eight words.

.. list-table:: Record body
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - last seen
     - a fragment with MF clear has been accepted
   * - 4:1
     - range count
     - number of valid ranges, 0 to 8
   * - 21:5
     - last end
     - *E* of the accepted last fragment, 0 until one is seen
   * - 25:22
     - first IHL
     - IHL of the accepted fragment with offset 0, 0 until one is seen
   * - 33:26
     - fragment count
     - accepted fragments, saturating at 255
   * - 47:34
     - reserved
     - written as zero
   * - 48 + 26 *i* + 12 : 48 + 26 *i*
     - range *i* start
     - 8-byte units, *i* = 0 to 7
   * - 48 + 26 *i* + 25 : 48 + 26 *i* + 13
     - range *i* end
     - 8-byte units, exclusive

Valid ranges occupy entries 0 to count - 1, sorted by start, disjoint and
never adjacent (two ranges that touch are merged). Unused entries are zero.

A fragment covers the units [*s*, *e*) with *e* = ceil(*E* / 8). Testing
overlap in 8-byte units is exact because every fragment starts on a multiple
of 8 bytes and every fragment other than the last is a multiple of 8 bytes
long. The 65,535-byte limit and the datagram's end are judged in bytes. A
stored range never ends past unit 8,190 because the length rule drops any
fragment with *E* above 65,515, so 13-bit fields suffice. The exception is a
fragment that ends inside the datagram's last 8-byte unit, which the byte
test of rule 2 in "Applying a fragment" catches before the unit tests run.

.. list-table:: Record upper half
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 258:256
     - state
     - 0 free, 1 open, 2 complete, 3 dropped, 4 expired
   * - 263:259
     - reserved
     - written as zero
   * - 365:264
     - key
     - port, VLAN, source, destination, protocol, identification
   * - 397:366
     - created
     - arrival tick of the fragment that opened the context
   * - 399:398
     - reserved
     - written as zero
   * - 510:400
     - directory
     - in way 0's record only, zero in ways 1 to 3
   * - 511
     - unused
     - written as zero

The 21 reserved bits of the two halves are kept for later policy rules.

The upper half of way 0's record is the set's *head half*. It holds way 0's
state, key and created tick and the directory of ways 1 to 3, three entries
of 37 bits. The entry of way *w* starts at bit *b* = 400 + 37 (*w* - 1).

.. list-table:: Directory entry of way *w*
   :header-rows: 1

   * - bits
     - field
   * - *b* + 14 : *b*
     - fingerprint
   * - *b* + 17 : *b* + 15
     - state
   * - *b* + 36 : *b* + 18
     - created, low 19 bits

The directory is the authority for the state and created tick of ways 1 to
3. The records of those ways carry state and created fields as well, which
are written but never read. For way 0 the state, key and created fields of
the head half are the authority. The head half alone therefore tells which
ways of a set are in use, how old they are, and which of them can hold a
given key.

A head half is written only as a whole, and way 0's body only as words 0 to
7, so a write of way 0's body leaves the directory alone, and a change of
any way's state or created tick is one burst of the head half in the same
row. The records of ways 1 to 3 are written whole. No write needs a word
mask. A way that the directory marks free is never read before it is written
whole, so a set whose head half is zero is empty, which is what the table
clear writes.

Verdict rules
-------------

Verdicts depend only on the stored contexts of a set, the request and three
registers (``TIMEOUT`` as *T*, the policy and the bypass action). The bank
applies the rules below to one request at a time, in the order in which it
commits requests for that table set. The order in which requests from
different ports reach a set is free, and the testbench gives the model the
order the banks chose.

Age
~~~

The age *a* of a way at tick *t* is the signed 19-bit difference
*t*\ [18:0] - *c*\ [18:0], where *c* is the way's created tick, and a
negative age counts as zero. The rule is the same for every way. Way 0
stores its created tick in 32 bits, of which only the low 19 are read, and
the directory keeps the low 19 bits for ways 1 to 3. A frame judges age with
its arrival tick and a scanner visit with its issue tick less one. A frame
stamped one tick earlier than the fragment that created its context,
because it waited longer in the crossbar, therefore sees a young context,
never one that is 2^19 - 1 ticks old.

A 19-bit difference is exact for ages below 2^18 = 262,144 ticks. Let *R* be
the longest time in ticks from the issue of one visit of a set to the grant
of the next, which is 2^(n-2) x ``SCAN_INTERVAL`` core cycles while visits
are not held up by refusals. A way that is not free survives a visit only
while it is younger than 2 *T* at the visit's judging tick, one tick before
the visit's issue. The next visit of its set is granted at most *R* ticks
later, rounded up to a whole tick, so no frame or visit can see a way that
is not free older than 2 *T* + *R* + 2 ticks. Ages are therefore exact while
2 *T* + *R* + 2 < 2^18.

The registers must keep *R* <= *T*, which exact expiry counting needs as
well. With *T* at most 65,535 the largest age is then 3 x 65,535 + 2 =
196,607 ticks, which leaves 65,537 ticks for visits held up by refusals. A
tick lasts 3.75 x ``TICK_PERIOD`` core cycles, so in register terms the
condition is 2^(n-2) x ``SCAN_INTERVAL`` <= 3.75 x ``TICK_PERIOD`` x
``TIMEOUT``. The reset values give 92,274,688 against 93,750,000 core cycles.
When the registers break the bound, ages wrap modulo 2^19 and a way older
than 2^18 ticks is judged young. The reference model uses the same
arithmetic, so the hardware and the model still agree, but such a way no
longer expires on time.

Occupancy
~~~~~~~~~

A frame request with key *K*, fingerprint *f* and tick *t* is judged on the
four ways of its set. Each way's stored state becomes its effective state
with two changes, made in this order:

1. an open way with *a* >= *T* becomes expired;
2. a way other than free with *a* >= 2 *T* becomes free.

A frame writes these changes only for a way that it matches or takes. The
scanner or a later access writes them for the others.

The ways are then tried in the order 0, 1, 2, 3, and the first match
decides.

* Way 0 matches when its effective state is open, expired or dropped and
  the key of the head half equals *K*.
* Way 1, 2 or 3 is a candidate when its effective state is open, expired or
  dropped and its directory fingerprint equals *f*. The candidate's record
  is read, and the way matches when the record's key equals *K*. A
  candidate with another key costs one record read and changes nothing.

A context of *K* is opened only when no way matches *K*, so normally at
most one way matches. Two can match when a frame stamped earlier than the
fragment that reopened *K* arrives later and still sees the old way as
expired. The lowest matching way then decides, and a candidate in ways 1 to
3 is read only when no lower way has matched.

.. list-table:: Matched way
   :header-rows: 1
   :widths: 20 80

   * - effective state
     - outcome
   * - open
     - The fragment is applied and the record written. A change to
       complete or dropped also writes the head half.
   * - expired
     - ``EXPIRED``. When the stored state was open, it is written as
       expired and one expiry event is counted.
   * - dropped
     - ``DATAGRAM_DROPPED``, and nothing is written.

When no way matches, the frame starts a new datagram. Each way falls into a
class by its effective state and age.

.. list-table:: Way classes for a new datagram
   :header-rows: 1
   :widths: 16 42 42

   * - class
     - effective state
     - way taken within the class
   * - free
     - free
     - the lowest
   * - expired
     - expired, or dropped with *a* >= *T*
     - the greatest age
   * - complete
     - complete
     - the greatest age, with a takeover event
   * - live
     - open, or dropped with *a* < *T*
     - none, the set is full

The new datagram takes a way from the first of the classes free, expired
and complete that has one, and the lowest way on a tie of ages. When all
four ways are live the set is full. The drop policy then gives
``TABLE_FULL`` and writes nothing, and the evict policy takes the live way
of greatest age, the lowest on a tie, with an eviction event. A taken way
whose stored state was open and whose age had reached *T* counts one expiry
event as it is replaced. A frame operation counts at most one event.

The new record has state open, key *K*, created *t* and every other field
zero. The fragment is applied to it, and the result is written whole
without a read: the way's record, and the head half with way 0's state, key
and created tick or with the directory entry of way *w* (fingerprint *f*,
state and *t*\ [18:0]).

A complete context is never matched, not even by its own key, and keeps its
way only while a free or expired way remains in its set. A sender that
reuses an identification soon after a datagram completes therefore starts
a new datagram, and a late duplicate of a completed datagram opens a
context of its own that times out unseen.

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

A scanner visit of a set at tick *v* reads the head half alone and judges
each way's age with *v* - 1. A way stored open with *a* >= *T* is written
as expired and counts one expiry event. Then a way other than free with
*a* >= 2 *T* is written as free (an open one counts its expiry first). The
head half is written only when some way changed. One visit can count up to
four expiry events, so the bank reports an operation's expiries as a count
from 0 to 4.

A visit carries the tick at which the scanner issued it and is judged with
that tick less one, however long it waits behind refusals or in a waiter
queue. A visit judged with the tick of its replay could expire a context
that a frame queued behind it still sees as live.

Every request reaches its bank no later than one tick after its stamp,
which the testbench asserts. A frame applied after a scanner visit has
therefore been stamped no earlier than *v* - 1, and it sees the way at least
as old as the visit did. Verdicts and final counts do not depend on when the
scanner visits, provided that every set is visited at least once every *T*
ticks, so that no open context reaches 2 *T* uncounted.

Set collisions
~~~~~~~~~~~~~~

A key may sit in any of the four ways of its set, so a new datagram meets a
full table only when all four are live. Let the load be the number of live
datagrams divided by the 4,194,304 contexts. With keys spread by the hash,
the number of live datagrams whose keys fall in one set is close to Poisson
distributed with a mean of four times the load. A new datagram finds its set
full when four or more others fall in it. A direct-mapped table, with one
slot per key, would find the slot taken when one or more does.

.. list-table:: Chance that a new datagram meets a full table (derived)
   :header-rows: 1

   * - load
     - four-way sets
     - one slot per key
   * - 25 %
     - 1.9 %
     - 22.1 %
   * - 50 %
     - 14.3 %
     - 39.3 %

Under a flood the table is full within a second in either organization, and
both drop or evict alike, so the difference shows under partial load. A
candidate whose fingerprint matches another key costs one record read in
vain, at most 3 x 2^-15 = 9.2 x 10^-5 per lookup with three ways live.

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
eviction or takeover event increments ``EVICTED_COUNT`` or
``TAKEOVER_COUNT``, and an operation's expiry count, at most 1 for a frame
and at most 4 for a scanner visit, is added to ``EXPIRED_COUNT``. The
expiry count is final only after the traffic has drained and every open
context has been visited by the scanner after passing the timeout, which one
full revolution after *T* ticks guarantees. The register map is in the
interface manual.

The one-tick bound runs from a request's stamp to its grant, the cycle in
which the bank applies it, queues it as a waiter or allocates a head entry
or line for it. A refused offer is not a grant.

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

Each bank is the single ordering point for the table sets of its channel.
Frame requests from the crossbar, fill returns and scanner visits enter
through one arbiter into a read-modify-write pipeline. The bank caches the
head halves of table sets in a head store and the records of ways in record
lines. An operation looks up its set's head first, and the head decides
which way, if any, the operation needs. A record line is read only to apply
a fragment to a way or to check the key of a candidate in ways 1 to 3.

Organization
~~~~~~~~~~~~

The head store and the record lines are each four-way set-associative over
128 cache sets, with the cache set index *S*\ [6:0].

.. list-table:: Bank memories
   :header-rows: 1
   :widths: 16 26 46 12

   * - memory
     - organization
     - contents
     - EBRs
   * - head store
     - 512 entries as 128 sets of 4 ways
     - the lookup fields of a head half: way 0 state (3 bits), key (102),
       created (32) and directory (111), 248 bits
     - 7
   * - head tags
     - 128 entries
     - per way a valid bit, a dirty bit and the tag *S*\ [17:7] (11 bits),
       and a round-robin pointer
     - 2
   * - record lines
     - 512 lines as 128 sets of 4 ways
     - 512 bits, record word *j* in EBR *j*; the line carries no parity,
       like the SDRAM record it copies
     - 16
   * - line tags
     - 128 entries
     - per way a valid bit, a dirty bit and the tag {*S*\ [17:7], *w*}
       (13 bits), and a round-robin pointer
     - 2
   * - waiter memory
     - 128 x 108 bits, two rows per waiter
     - 64 waiters, each the 177-bit payload, the fingerprint and the visit
       flag
     - 3
   * - miss status
     - 16 entries in registers
     - one entry per busy table set
     - 0

The head store owns the head half of every cached table set. A head entry
is filled from half 1 of slot {*S*, 0}, and when dirty it is written back to
that half. A line of way 0 holds the body alone, so only its words 0 to 7
are meaningful, its fill reads half 0 and its writeback writes half 0. A
line of way 1, 2 or 3 is filled and written back whole. The head store and
way 0's line own different words, so no word of the table has a second copy
in the bank. The reserved bits of a head half are not stored and are
written back as zero.

A hot context in any way needs its set's head entry and its own line, so
512 head entries beside 512 lines hold 512 hot contexts in whichever ways
they sit.

A table set is *busy* while an operation on it waits for a fill or while
requests wait behind one. A busy set holds one of the 16 miss status
entries, with the set, a phase (head filling, line filling or replaying),
the pinned head way, at most one pinned line, a 3-bit mask of the ways 1 to
3 whose key was found to differ, and a queue of four waiters in arrival
order. A waiter takes two rows of the waiter memory, so reading or writing
one takes two cycles.

The head store, the lines, the tags and the waiter memory are block RAMs
with one write and one read port, and a read of the word being written in
the same cycle returns an undefined word. No operation may use such a read.
The set interlock keeps the reads of an operation off a cache set whose
write is in progress, a fill word is written only into a filling entry or
line, which no other operation reads, and a waiter is written before any
replay or flush reads it. Reads nobody uses can collide. In simulation a
colliding read returns the word inverted, so a use would show as a mismatch
against the reference model.

Four ways close a rate hazard of a direct-mapped cache. Two table sets that
share a cache set, sent alternately on all four ports, would make every
request miss, write back and refill its head, which concentrates the full
5.95 M fragments a second on one channel. With four ways, five table sets of
one cache set must be hit in rotation before any request misses, and a
sender who does not know the hash secret finds such a group with a
probability of about 512^-4 per try.

Operations
~~~~~~~~~~

A frame request, scanner visit or replayed waiter for table set *S* is
handled as follows, with the first matching case deciding.

.. list-table:: Bank operations
   :header-rows: 1
   :widths: 28 72

   * - case
     - action
   * - *S* is busy and the operation is a new request
     - Join the back of the set's waiter queue.
   * - head miss
     - Allocate a head way (the first invalid way, else the idle way after
       the set's round-robin pointer, never a pinned way) and a miss status
       entry in the head filling phase. A dirty victim's head half is
       written back to half 1 of its slot {*S'*, 0}, and the fill reads half
       1 of {*S*, 0}. The request becomes the first waiter, and the head way
       is pinned.
   * - head hit, no line needed
     - A scanner visit, an ``EXPIRED`` or ``DATAGRAM_DROPPED`` verdict on
       way 0, or ``TABLE_FULL``. Apply the rules, write the head entry and
       mark it dirty when it changed, and send the verdict.
   * - head hit, new datagram
     - Take a way by the rules and write its line without a read. A hit is
       overwritten. A miss allocates a line by the same victim rule, writes
       back a dirty victim (half 0 for way 0, both halves otherwise) and
       writes the new record into the line. The line and the head entry are
       marked dirty, and the verdict is sent without a fill or a wait.
   * - head hit, the line of the matched way or candidate is cached
     - Apply the rules to the matched way, or compare the candidate's key
       and apply them when it equals *K*. A candidate with another key sets
       its bit in the mask, and the operation stays or becomes the first
       waiter to go on with the next candidate or with a new datagram.
   * - head hit, that line is not cached
     - Allocate a line by the same victim rule, write back a dirty victim,
       fill the line (half 0 for way 0, both halves otherwise), and wait as
       the first waiter in the line filling phase with that line pinned.
   * - anything else
     - Refuse. The request stays at the head of its queue and is offered
       again later.

A request is refused when it finds no unpinned way, no free miss status
entry, a full waiter queue or no room for its commands, or when it has a
dirty victim while the write buffer is busy. The bank keeps a four-entry
command queue and a write buffer of one line, and a miss is refused when
queued plus claimed commands plus those it needs exceed four. A refused
request has not been applied, and nothing behind it from the same source
has been granted, because the arbiter keeps at most one request of each
port and of the scanner in the pipeline.

A replayed waiter leaves its queue only when its operation completes. When
it needs another fill, or it met a candidate with another key, it stays
first. An operation that needs another line releases its pinned line before
it asks for the next.

When a fill returns, its words are written into the filling head entry or
line as they arrive, because the victim was copied out before the fill was
queued, and the fill passes the pipeline once to make the set replaying.
The waiters re-enter the pipeline in arrival order ahead of any new
request. A new request for a busy set joins the back of the queue, so it
never overtakes a waiter. When the queue is empty the miss status entry is
freed and the set is idle again.

The interlock is on *S*\ [6:0]. The arbiter grants no operation whose cache
set index matches that of an operation still in the pipeline, and the head
store and the lines share that index, so the interlock covers both.
Operations on one table set therefore never overlap in the read-modify-write
loop, and no update needs to be forwarded from a later stage to an earlier
one. An operation owns its table set from its grant to its last write, and
the first waiter of a busy set owns it until the queue is empty.

The arbiter serves, in order of priority: a fill return, a waiter replay,
then the four ports and the scanner in round robin.

The miss status table and the command queue are shared by all sets, so the
interlock does not protect them. The decision claims the miss status entry,
the command slots and the write buffer that an allocation needs in the
cycle it is made, and every later decision counts them as taken. The
commands of one miss, a writeback and a fill, are queued together, and the
command queue must hold both. With room for one, a dirty victim could never
be evicted and the bank would deadlock. The SDRAM controller executes its
commands in order, so a fill queued after a writeback of the same half reads
the written data.

An allocation writes the tag entry with the valid bit set, the dirty bit
clear and the new tag. A fill leaves the dirty bit clear, and an operation
that changes an entry or line sets it. A set's round-robin pointer moves to
the way it chose as victim and does not move when an invalid way is
allocated. Fill returns are granted in the order the controller delivers
them, and when several sets are replaying the lowest-numbered miss status
entry is served first.

Waiter order is kept by two measures. The arbiter grants a replay ahead of
any new request, and the interlock keeps new requests for a cache set out of
the pipeline while an operation on it is there, so a new request never meets
a set whose waiters are in the pipeline. The busy state makes such a request
join the back of the queue if it ever does. Either measure alone keeps the
order, and the bank keeps both.

Requests that meet on one table set have these outcomes:

* two fragments of one port are applied in arrival order;
* fragments of two ports are applied in a free order, and the bank's commit
  order decides which way each takes, which finds the set full and which
  way is evicted;
* a fragment and a scanner visit are applied in a free order, with the same
  verdicts and final counts either way, given the one-tick bound;
* a new request and the waiters of a busy set are applied in arrival order,
  because the new request joins the back of the queue.

Deadlock freedom
~~~~~~~~~~~~~~~~

The bank is free of deadlock by construction, not by timing. Four rules make
it so:

* an operation acquires its head before any line and never waits for a head
  while it holds a line;
* an operation pins at most one line and releases it before it asks for
  another;
* a pinned line belongs to an operation whose fill is in flight or whose
  replay needs nothing more, and pinned heads and lines are never victims;
* a request that finds no unpinned way, no free miss status entry, a full
  waiter queue or no command room is refused and offered again, and holds
  nothing while it waits.

An operation can then wait only for a fill, which the controller completes
in queue order, or for a way pinned by other operations. A pinned line is
released once its fill is installed and its replay has run, and neither
needs another resource. A pinned head belongs to an operation that waits
only for fills and for lines, which are released as above. Miss status
entries, waiter places and command slots are freed as these operations
complete, so no cycle of operations can wait on one another.

Pipeline
~~~~~~~~

Each operation passes fifteen stages. The set interlock covers all of them
and the cycle after the last, in which the line, head store and tag writes
take effect, so one cache set index starts at most one operation every 15
cycles (6.25 M a second, above the 5.95 M fragments a second of all four
ports). No grant follows a grant.

The head entry and the tag words are not carried down the pipeline. Only
the four ways' states travel from stage 5 to the writes; the head store
and both tag RAMs are read a second time near the end, and the entry and
words for the writes are built from that read. The interlock keeps every
other operation off the cache set in between, and because grants never
come in consecutive cycles the second read always finds its read port free
in stage 11 or 12.

.. list-table:: Bank pipeline
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - 0
     - grant; head tag and line tag read address
   * - 1
     - tag words; the set's miss status entry (busy, queue full); head ways
       and lines pinned in the cache set
   * - 2
     - head tag compare and victim; line compare per way and line victim;
       the payload from the crossbar, the waiter's two rows or the visit
   * - 3
     - judged tick (a frame's arrival tick, a visit's issue tick less one);
       head store read address
   * - 4
     - head entry registered
   * - 5
     - 19-bit ages, way 0 key compare, fingerprints of ways 1 to 3; timeout
       and policy sampled
   * - 6
     - ages against *T* and 2 *T*; age order
   * - 7
     - effective states, match, candidate, classes, way taken, events; the
       decision short of the shared tables; the line of the chosen way
   * - 8
     - line read; decision and claims (miss status entry, commands, write
       buffer); head template; waiter position
   * - 9
     - record into the rules; a dirty line victim into the write buffer;
       waiter row 0
   * - 10
     - waiter row 1; candidate key compare
   * - 11 to 13
     - rules; second read of the head entry and the tag words (stage 11,
       or 12 when a grant or the operation in stage 3 uses the read port)
   * - 14
     - line, head, tag, entry and command writes, registered once more
       before they reach the memories; a dirty head victim into the write
       buffer; verdict, pop, trace and events

The arbiter serves a fill return first, then a replay (round robin over the
replaying entries with nothing in the pipeline), then the four ports and the
scanner in round robin, and chooses its source a cycle ahead. Replaying
entries are served in round robin rather than lowest first, because a
replay can now be refused and a fixed order could starve an entry. A port
request or replay is granted only when the bank's 16-entry verdict queue
has room for every operation in flight plus one. A request leaves its
crossbar queue in stage 14, so an operation cancelled by a clear leaves its
request at the head to receive the bypass verdict.

A request is refused, changing nothing, and offered again when it meets a
busy set whose queue is full; a head miss with no unpinned head way, no free
miss status entry, no room for one or two commands, or a dirty victim while
the write buffer is busy; a needed line that misses with no unpinned line
way, no free entry, no command room or a dirty victim while the buffer is
busy; a cached candidate of ways 1 to 3 with no free entry; or a new
datagram whose line misses with no unpinned way, or with a dirty victim and
no room for its command or a busy buffer.

A candidate whose key differs is handled through a miss status entry: an
offer that reads a candidate claims an entry at the decision, releases it in
stage 14 when the key matches, and otherwise becomes the entry's first
waiter, replaying without a fill with that way added to its mask. Another
entry's pinned line is never a victim, but a replay may evict its own; the
line pin is released when the first waiter completes. A visit writes only
state fields, so a freed way keeps its key, created tick and fingerprint. A
fill word waits while stage 14 may write, and a head fill writes the head
store with its last word.

Protocol models
~~~~~~~~~~~~~~~

The bank's protocol was model-checked in Murphi before its RTL was written.
The message model has two ports, one scanner and two table sets of two ways
that share one cache set, with one head way and one line for that cache set.
It has a miss status entry and a waiter queue of two per set, and one fill
and one writeback in flight. The keys of a set share one fingerprint, so
every candidate way is read, and a fragment's effect on an open context
(accepted, completing or rejected) is chosen freely in place of the range
rules. It checks that each half of a record has at most one cached copy and
that the authoritative copy holds the last write, that every fill and every
use reads the last write, and that the frames of one port are applied to
each table set in arrival order. For every way that the directory marks in
use, it checks that the record's key gives the stored fingerprint and that
its created tick matches the stored one; the state fields of the records of
ways 1 to 3 are never read and are not compared. Verdicts and events must
equal those of a plain table that no visit touches, the expiry count must
lie in its range, and the bank must be free of deadlock. Further runs use
two head ways, one table set at ticks 0 to 3, three keys with either policy,
distinct fingerprints and a channel reset.

The pipeline model runs the same data and order checks cycle by cycle
through six stages. It has the head and line tags, the head store, the
lines, the miss status entries with their pins and waiter queues, and the
fill and writeback claims. It also checks the interlock on the cache set
index, that no new request overtakes a waiter, that no second fill or
writeback is put in flight, and that every run can finish.

The models leave out parts to finish within five minutes. No run has two
table sets and ticks past 1, so scanner timing, the expiry count and the
table clear are checked with one table set. A set has two ways, data
versions are one bit per copy, ages are small integers without the 19-bit
difference, and the table clear is one step. Liveness is proved only at tick
0 in the message model and with one frame per port in the pipeline model.
The pipeline model has no ticks, verdict rules or reset; each request
carries what its head would decide, and one decision stage compares the
head and line tags and claims what the operation needs, where the RTL reads
the head before it knows which line it needs.

Four rules were settled in the models. A replay releases its pinned line
when it starts, so an operation never asks for a line while it holds one;
keeping the pin deadlocks the model. A new request that meets a key in vain
takes a miss status entry and replays as the first waiter with that way in
its mask, and the mask is cleared when that waiter completes. A fill counts
as in flight until the bank takes its return, and a fill return passes the
interlock like any other operation. Every request is assumed to reach its
bank within one tick of its stamp. The run record gives the states, the
times and the planted faults that each check caught.

Table clear
~~~~~~~~~~~

When tracking is enabled, after a core reset and after a reset of its
channel, a bank invalidates every head entry and line without writeback,
drops its miss status entries, gives every waiting request the bypass
verdict, and has its scanner write a zero head half to every set below
2^(n-2), a one-half zero write of words 8 to 15 of slot {*S*, 0}. A zero
head half marks all four ways free with an empty directory. A way that the
directory marks free is never read before it is written whole, so the bodies
and the records of ways 1 to 3 need no clear. The channel tracks again when
the clear has finished.

A clear starts on ``clear_start`` or while ``channel_ready`` is low. The
bank registers ``channel_ready`` once, because it comes from the channel's
crossing at the chip edge. The clear pulse and the registered ready are
kept in four equal copies, one for each group of their consumers, to keep
each group's logic local. The channel closes its handshakes in the cycle it
drops ready, so nothing is transferred in the cycle between. The operations
in flight are cancelled, waiters get the bypass verdict (visit waiters are
dropped), port heads get it while the channel does not track, and the head
and line tags are swept in 128 cycles. The zero writes run over sets 0 to
2^(n-2) - 1 and restart on every trigger. Fill returns outstanding at the
trigger are discarded, and tracking waits for them.

At full size the clear is 2^18 one-half writes. Consecutive sets rotate over
the four SDRAM banks, so each write takes 8 cycles, and with refresh the
clear takes 2^18 x 8 x 1.016 / 133.33 MHz = 16 ms (derived). It would stay
below 0.03 s even if every write waited for its bank's precharge (15
cycles).

Scanner
~~~~~~~

Each channel's scanner visits sets 0, 1, 2 and so on up to 2^(n-2) - 1 and
wraps, one visit every ``SCAN_INTERVAL`` core cycles, only while the channel
tracks. It takes the tick at issue, offers a refused visit again with the
same tick and does not advance until the visit is granted, and it restarts
at set 0 after each clear. At the reset value of 352 cycles a revolution of
2^18 sets takes 2^18 x 352 / 93.75 MHz = 0.984 s, which is below the
smallest timeout of 1 s.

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
   * - ``command_valid``, ``command_ready``, ``command_op[1:0]``,
       ``command_halves[1:0]``, ``command_slot[19:0]``
     - One command. Op 0 reads, 1 writes, 2 writes zeros, and 3 is reserved
       and executed as a read. Halves bit 0 selects words 0 to 7 and bit 1
       words 8 to 15, and 2'b00, which is never issued, is executed as
       2'b11. The slot is {*S*, *w*}.
   * - ``write_data_valid``, ``write_data_ready``, ``write_data``
     - eight words per selected half of a write, in ascending word order,
       all pushed before its command, and none for a zero write
   * - ``read_data_valid``, ``read_data_ready``, ``read_data``,
       ``read_data_last``
     - eight words per selected half of a read, in ascending word order and
       in command order, with ``read_data_last`` on the last word of each
       command
   * - ``channel_ready``
     - initialization is done and neither reset is asserted

Command execution
~~~~~~~~~~~~~~~~~

Commands are executed strictly in queue order, so a read queued after a
write of the same half returns the written data. An access is an ACTIVATE of
its bank and row and, from tRCD on, one READ or WRITE burst of eight for
each selected half, half 0 first. When both halves are selected the second
burst follows the first exactly eight cycles later, so the sixteen data
words are contiguous. The last burst of a command carries auto-precharge. A
zero write drives zero without taking write data.

While one access transfers data, the controller activates the next queued
access once that access's bank has finished its precharge, tRRD has passed
and its buffer is ready. A read is ready when the read FIFO has room for its
words on top of every read already activated, and a write when its words
are in the write FIFO beyond those claimed by earlier writes. Room and data
are reserved at the activate, and at most one access is activated ahead of
the access in transfer. Once activated, an access waits only for SDRAM
timing, so a core that stops reading can never delay refresh or keep a row
open.

.. list-table:: Cycles between the first column commands of two accesses
   :header-rows: 1

   * - first access
     - next access
     - other bank after one half
     - other bank after two halves
     - same bank after one half
     - same bank after two halves
   * - read
     - read
     - 8
     - 16
     - 14
     - 22
   * - read
     - write
     - 12
     - 20
     - 14
     - 22
   * - write
     - read
     - 8
     - 16
     - 15
     - 23
   * - write
     - write
     - 8
     - 16
     - 15
     - 23

The first WRITE after a READ is placed at least 12 cycles after it (burst
length plus CAS latency plus one), so the memory has released the data lines
before the FPGA drives them. An access to the bank just used waits for the
auto-precharge, which ends 11 cycles after a READ with auto-precharge and 12
cycles after a WRITE with auto-precharge, and then for tRCD. The figures
are derived from the assumed timing, and the channel's unit test measures
them.

.. list-table:: Command addresses
   :header-rows: 1

   * - command
     - bank
     - address
   * - ACTIVATE
     - slot[3:2]
     - slot[19:7]
   * - READ or WRITE of half 0
     - slot[3:2]
     - A10 = 1 when half 1 is not selected and 0 when it is, A[8:0] =
       {slot[6:4], slot[1:0], 0000}
   * - READ or WRITE of half 1
     - slot[3:2]
     - A10 = 1, A[8:0] = {slot[6:4], slot[1:0], 1000}
   * - PRECHARGE ALL
     - 0
     - A10 = 1
   * - LOAD MODE REGISTER
     - 0
     - 0x033 (burst length 8, sequential, CAS latency 3, burst writes)

The SDRAM bank is *S*\ [1:0], the row *S*\ [17:5] and the column
{*S*\ [4:2], *w*, word}. The four records of a set are therefore consecutive
in one bank and row, and consecutive sets rotate over the four banks.

DQM is high from reset to the end of initialization and low afterwards, and
the controller never masks data.

Refresh
~~~~~~~

A refresh debt counter gains one every 1,041 cycles, starting when
initialization ends. While the debt is not zero no new access is activated,
the accesses already activated finish, and AUTO REFRESH is issued once every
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
Everything queued is lost, and a write cut by a reset can leave its halves
partly written. While a reset is asserted the memory pins show NOP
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

With random sets the next access goes to another bank three times in four.
When reads and writes alternate, a two-half access costs 0.75 x 18 + 0.25 x
22.5 = 19.1 cycles and a one-half access 0.75 x 10 + 0.25 x 14.5 = 11.1
cycles. Refresh multiplies these by 1.016, which gives 19.4 cycles for a
two-half access (82 % of them carry data) and 11.3 cycles for a one-half
access (71 %). A random mix of reads and writes costs 18.7 and 10.5 cycles.
These figures are derived, and the channel's unit test measures them. A
two-half read into an idle channel returns its first word 19 core cycles
after the command is accepted and its last word after 35.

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
head is the request without its channel field, kept as a field word and a
payload.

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

Each bank's queues keep two parts. The set, the key's port field (request
bits 21:20), the hold buffer slot and the fingerprint form a 43-bit field
word per request in distributed RAM, with the set in bits 17:0, the key's
port in bits 19:18, the hold buffer slot in bits 27:20 and the fingerprint
in bits 42:28. The bank sees the four field words of its heads
(``head_fields``, 172 bits, port *p* at bits 43 *p* + 42 : 43 *p*) in the
cycle it grants. The 177-bit payload, request bits 196:20 from the key to
the hold buffer slot, is held in one block RAM per bank of 16 words
addressed by {port, position}. The bank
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
bits for frame and event counts, eleven bits for the table events
(expiries, evictions and takeovers) and 18 bits for byte counts. The
counters are held in one 256 x 50 store in two EBRs, each word holding a 32-bit count and the value its tally had at the last
fold. A scan folds one of the 103 counters each cycle and adds the tally's
advance since the last fold, modulo the tally width. A host read takes the
scan's cycle at most once every eight cycles, so every counter is folded at
least every 118 cycles. That bounds a tally's advance at 118 frames, 472
evictions or takeovers, 1,888 expiries or 242,018 bytes, within every tally
width, even with every source active in every cycle and every bank reporting
four expiries in each. Evictions and takeovers would fit nine bits; they
share the expiry tally's eleven, which placed and timed better out of
context. The testbench asserts the bound on every fold.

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
its head frame's expected wait exceeds ``GAP_AGE`` core cycles. The expected
wait is the time since the head frame's stamp, or zero with no frame held,
plus 8 core cycles for every word in the transmit FIFO (0.68 us for a
64-byte frame, whose 672 ns on the wire it covers, and more than the wire
time of longer frames). A backlog
held in the FIFO therefore ages like one held in the buffer: the FIFO's 511
words take 63 frames of 64 bytes, 42 us on the wire, and a rule on the head
frame's age alone let them fill before the gap shortened. The shorter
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
   * - wait behind older frames, in the buffer and the transmit FIFO, until
       the gap shortens (``GAP_AGE``)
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

A slot {*S*, *w*} maps to SDRAM bank *S*\ [1:0], row *S*\ [17:5] and
columns {*S*\ [4:2], *w*, word}, so consecutive sets rotate over the four
banks. A one-half access is one burst of eight words, and a two-half access
reads or writes the sixteen words of a record as two bursts with
auto-precharge on the second.

Channel load
~~~~~~~~~~~~

Every figure in this section is derived from the rules, the assumed SDRAM
timing and the access costs under "Command execution". None has been
measured yet. The SDRAM channel's unit test and the full-length run measure
them.

Every operation starts with its set's head. A bank holds 512 of the 2^18
heads of its channel, so a random key finds its head cached one time in 512,
and every fragment of a random-key flood and every scanner visit costs a
head fill, a one-half read. At ``SCAN_INTERVAL`` = 352 a channel makes
266,335 visits a second. A random key matches no way. A fragment that takes
a way writes a new record into a line and changes its head, and each is
written back once when it is evicted: the head half and the body of way 0
as one-half writes, and the record of way 1, 2 or 3 as a two-half write.
Reads in vain for a fingerprint that matches another key occur at most 3 x
2^-15 times per lookup and are left out.

With the evict policy every fragment of the flood takes a way. A set
receives 5.68 new datagrams a second and its four ways hold the last four,
so each way is equally likely to be taken and the age of the oldest way
follows an Erlang distribution of order four. With a 1 s timeout a visit
finds that way past *T* with probability 0.182 and writes the head half.
A longer timeout makes visit writes rarer, so 1 s sets the budget.

.. list-table:: Demand per channel, random-key flood, evict policy, 1 s timeout (derived)
   :header-rows: 1

   * - access
     - per second
     - words per second
   * - head fill for a fragment, one half
     - 1,488,095
     - 11.9 M
   * - head fill for a visit, one half
     - 266,335
     - 2.1 M
   * - head writeback after a new datagram, one half
     - 1,488,095
     - 11.9 M
   * - head writeback after a visit, one half
     - 48,599
     - 0.4 M
   * - body writeback of way 0, one half
     - 372,024
     - 3.0 M
   * - record writeback of way 1, 2 or 3, two halves
     - 1,116,071
     - 17.9 M
   * - in all
     - 4,779,219
     - 47.2 M

The drop policy costs less. A fragment that meets a full set costs its head
fill alone. Under the flood a taken way holds an open context for at least
*T*, so a channel takes at most 2^20 ways per timeout (1.05 M a second at
1 s), and a visit writes at most one head half. That bounds the flood's
demand at 39.2 M words a second.

The worst pattern found is a flood of two-fragment datagrams in ways 1 to 3
whose head and line are both evicted between the fragments. The first
fragment costs a head fill, a head writeback and a two-half record
writeback. The second costs a head fill, a two-half record fill, a head
writeback and a two-half record writeback. That is 3.5 accesses and 40
words a fragment, and the scanner is charged here with a head writeback on
every visit. Longer datagrams cost the same 40 words a fragment in fewer
accesses, because a middle fragment changes no state and leaves its head
clean. Duplicates, dropped datagrams and expired fragments write less, and
a datagram in way 0 costs 28 words a fragment because its body and head are
single halves. A sender who does not know the hash secret cannot aim
fingerprint matches, so reads in vain stay negligible.

The cycles of a channel follow from the access costs with a random bank for
every access and as many turns between reads and writes as the mix allows.

.. list-table:: Demand per channel (derived)
   :header-rows: 1

   * - traffic
     - accesses per second
     - MB/s
     - share of 373 MB/s
     - cycles per access
     - channel busy
   * - random-key flood, evict policy, 1 s
     - 4.78 M
     - 188.6
     - 51 %
     - 12.8
     - 46 %
   * - random-key flood, drop policy, 1 s, bound
     - 4.12 M
     - 156.9
     - 42 %
     - 12.6
     - 39 %
   * - two-fragment datagrams in ways 1 to 3
     - 5.74 M
     - 255.1
     - 68 %
     - 14.3
     - 62 %

Every case stays inside the allowance of 373 MB/s, 70 % of the channel's
raw 533 MB/s, and leaves at least 38 % of the channel's cycles free.

Bank capacity
~~~~~~~~~~~~~

Each fill adds two passes through the pipeline to its operation, the fill's
install and the replay. A fragment or visit of the random flood passes three
times, and the two fragments of the worst pattern pass three and five times.
A bank therefore makes about 5.3 M passes a second under the flood and 6.8 M
under the worst pattern, against 93.75 M cycles.

The limits are the line ports to the controller, which carry one word per
core cycle each.

.. list-table:: Line port load per bank (derived)
   :header-rows: 1

   * - traffic
     - read-data port
     - write-data port
   * - random-key flood, evict policy, 1 s
     - 14.0 M words a second, 15 %
     - 33.1 M words a second, 35 %
   * - two-fragment datagrams in ways 1 to 3
     - 25.9 M words a second, 28 %
     - 37.8 M words a second, 40 %

The fill round trip is about 0.6 us (crossing FIFOs, a command queue at up
to 62 % load, CAS latency and up to 16 words), so by Little's law a bank has
1.1 fills in flight under the flood (1.75 M fills a second) and 1.5 under
the worst pattern (2.50 M). Sixteen miss status entries cover bursts in
which all four ports and the scanner miss in one bank together several
times over. A busy set waits for its fill with at most one or two later
fragments of the same datagram, which arrive every 672 ns on one port, so
four waiters per entry leave room for colliding keys from other ports. A
full queue refuses, and loses nothing.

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
   * - hold buffer
     - 4
     - 9
     - 36
   * - cache bank (16 lines, 7 head store, 2 head tags, 2 line tags, 3
       waiters)
     - 4
     - 30
     - 120
   * - request crossbar payloads
     - 4
     - 5
     - 20
   * - SDRAM controller line FIFOs
     - 4
     - 2
     - 8
   * - statistics
     - 1
     - 2
     - 2
   * - total
     -
     -
     - 202 of 208

The parser, the scanner and the registers use no EBR. Six EBRs remain, so
the crossbar's payload RAMs and the other large memories must be sized from
their specified depths, never rounded up.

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
       and writebacks are lost; the bank invalidates its head entries and
       lines without writeback and gives every request waiting on it the bypass
       verdict; the channel stops tracking until its table clear ends
   * - core
     - every frame held in the core is lost, counters clear, every bank
       invalidates its head entries and lines, and every channel's core side resets with its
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
     - progress and pending work for the heartbeat
     - toggle synchronizer for progress, a registered level through two
       flops for pending work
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
     - a scanner visit of every table set at tick *T*
   * - ``force fingerprint N``
     - every frame's fingerprint is *N* (0 to 32,767), in the model and in
       the top-level testbench, which forces the parsers' fingerprint
       outputs. The line must come before any frame. Any two keys of one
       set then share a fingerprint.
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
order keeps each port's order for each table set, computes every verdict and
counter, and reports each difference. It also prints the channel, set and
fingerprint of a given key, so that cases can pick keys that share a set.
