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
table size are those of the registers at the host's last rising enable, and
a core reset keeps them.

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
as old as the visit did. While ``TIMEOUT`` does not rise, verdicts and final
counts do not depend on when the scanner visits, provided that every set is
visited at least once every *T* ticks, so that no open context reaches 2 *T*
uncounted.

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
     - 511 words in the EBRs and 4 in the output slots, so 515 words of
       committed frames while the reader is stalled
   * - receive status
     - LUT RAM, 32 x 14
     - 31 entries in the LUT RAM and 1 in the output register, so 32
       statuses while the reader is stalled
   * - transmit frames
     - two EBRs as 512 x 72, 68 bits used
     - 511 words in the EBRs and 4 in the output slots

Room in the receive FIFO is judged word by word, from the read pointer as
seen through its synchronizer and one cycle late, so the judgement is
conservative. Two frames of 1,514 bytes (190 words each) fit in a stalled
FIFO, and a third is dropped with code 4. Each FIFO commits a frame on the
writer's side only when the frame ends good (receive) or its last word is
accepted (transmit). Only the committed pointer crosses to the reader, so a
reader never sees part of a frame. A receive frame that ends bad rewinds the
write pointer to the last commit.

A commit moves the committed pointer by a whole frame, so the pointer
crosses by a handshake rather than as a Gray code. The writer copies it
into a holding register (``commit_held``) and toggles a request. The
request reaches the reader through a two-flop synchronizer, and two reader
edges after the first flop samples the change the reader loads the holding
register into its view and toggles an acknowledge, which returns through
two flops of the writing clock. The holding register changes only while no
transfer is in flight, so it has settled when the reader loads it. A commit
that finds the handshake idle is sent at its own writing edge. A commit
made while a transfer is in flight waits, and the next transfer, sent when
the acknowledge returns, carries the latest committed pointer. No commit is
therefore lost, and the reader's view only moves forward, to committed
values. While the view is frozen the reader takes no transfer. A simulation
assertion stops when the view moves backward or past the pointer that was
committed when its request was sent.

A commit that finds the handshake idle reaches the reader's view within
three reader cycles plus the time the first flop takes to sample the
request, which is below one reader period plus the request's path delay. A
transfer and its acknowledge take at most three cycles of each clock plus
both sampling times, under 75 ns in either FIFO, and a commit made just
after a request waits that long before its own request leaves. The delays
below take each path delay at its bound of one destination period (see
"Clock crossings").

.. list-table:: Committed pointer delay, commit to the reader's view
   :header-rows: 1
   :widths: 18 32 25 25

   * - FIFO
     - writing and reading clocks
     - handshake idle
     - transfer in flight
   * - receive frames
     - RXC 125 MHz, ``clock_core`` 93.75 MHz
     - below 42.7 ns
     - below 109.3 ns
   * - transmit frames
     - ``clock_core`` 93.75 MHz, ``clock_tx`` 125 MHz
     - below 32.0 ns
     - below 96.0 ns

A transfer ends within 9 RXC cycles in the receive FIFO and within 6 core
cycles in the transmit FIFO. Good receive frames end at least 65 RXC cycles
apart, and a transmit frame of 60 bytes or more takes at least 8 core
cycles to write, so every commit of such frames finds the handshake idle,
also when minimum-size frames come back to back. Only transmit frames of 40 bytes or
less can be committed during a transfer. The reader's side of a frame FIFO
must be in reset by the time the writer's side clears the holding register,
so a reader never loads a cleared one, and the port's resets meet this.

On the reader's side a frame FIFO moves each word from its EBRs through a
stage register into one of four output slots. A word is fetched while the
EBR output, the stage register and the slots hold at most three words
between them. The reader's ready is left out of this decision, so it never
reaches the EBR clock enable, and a reader that holds ready high still
takes one word per cycle.

Receive clock loss
~~~~~~~~~~~~~~~~~~

A toggle in the receive domain changes every fourth RXC edge and is sampled
through a two-flop synchronizer. When it has not changed for 64 core cycles
the clock is lost. ``rx_clock_present`` falls and ``rx_clock_lost_event``
pulses in the same cycle, between 60 and 72 core cycles after the last RXC
edge. A clock slower than about 6 MHz, such as the 2.5 MHz of 10 Mb/s
operation, is therefore never present.

From that cycle the core side freezes its view of both receive FIFOs. The
reader receives exactly the frames committed before the loss. Every receive
commit finds the handshake of the committed pointer idle (see "FIFOs"), so
its request leaves at the commit's own RXC edge, and the core side takes it
within four core cycles without another RXC edge, long before the view
freezes. A commit made during a transfer would wait for the acknowledge,
which only RXC edges can sample, so a stopped clock would hold it back, but
good frames are too far apart for this to occur. The frame in progress is
never committed and has no status, and frames that arrive later, for
instance after the clock returns during the drain, are lost without a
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
``rx_data_valid`` are low. Neither the status FIFO's Gray pointer nor the
frame FIFO's request and holding register changes under a running reader,
and no signal is shared with the other ports.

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
     - receive FIFO committed write pointer (10 bits)
     - held register, request toggle through a two-flop synchronizer,
       frozen on clock loss
   * - core
     - receive
     - acknowledge of the committed pointer
     - toggle, two-flop synchronizer
   * - receive
     - core
     - status FIFO write pointer (6 bits)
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
     - held register, request toggle through a two-flop synchronizer
   * - transmit
     - core
     - acknowledge of the committed pointer
     - toggle, two-flop synchronizer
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
dirty victim and the write buffer line it would take still holds words. The
bank keeps a four-entry command queue and a write buffer of two lines, and
a miss is refused when queued plus claimed commands plus those it needs
exceed four. A refused request has not been applied, and nothing behind it
from the same source has been granted, because the arbiter keeps at most
one request of each port and of the scanner in the pipeline.

The write buffer holds the victims on their way to the controller's write
port, one per line. A victim's words leave one a cycle, in the order the
victims were claimed, from the cycle after its operation's write stage or
the cycle after the other line's last word, whichever is later. The write
port never waits, because the channel's write FIFO holds 511 words and the
writes queued in the bank and the channel carry at most 23 x 16 = 368. The
words still to leave are therefore known at every decision. A claim takes
the line that the previous claim did not take and is granted when that
line's last word will have left by the cycle in which the victim is loaded
(the decision stage for a line victim, the write stage for a head victim).
Each line keeps a count of the cycles until it is free, set by its claim
to the larger of the decision-to-write-stage distance and the other line's
count, plus the victim's words (8 or 16), and counted down every cycle. A
line is thus busy for about the time its words take to leave, rather than
from the claim to its last word.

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
then the four ports and the scanner in round robin. Refused sources come
first among the ports and the scanner, by the refusal order below.

.. list-table:: Refusal order
   :header-rows: 1
   :widths: 24 76

   * - rule
     - action
   * - mark
     - A source whose operation is refused is marked: a port, the scanner,
       or a miss status entry for its replay. The mark is cleared when an
       operation of that source is accepted (applied, queued as a waiter or
       allocated).
   * - marked first
     - While any source is marked, the arbiter grants fill returns, then
       replays, then marked ports and the scanner, and no unmarked port or
       scanner request.
   * - turn
     - One marked source holds the turn. When the holder's mark clears, the
       turn passes to the next marked source in the fixed order ports 0 to
       3, scanner, miss status entries 0 to 15, after the last holder. A
       source refused while no one holds the turn takes it at once. The
       holder is granted first among the ports and the scanner.
   * - kept resources
     - The bank records what the holder lacked at its last refusal: a write
       buffer line, command room or a miss status entry. While it holds the
       turn, no other decision claims a write buffer line if it lacked one,
       every other decision counts two command slots as claimed if it
       lacked command room, and one miss status entry if it lacked one.

A refused source is therefore served within a bound, derived under
"Verdict delay": it waits for the turns of the sources marked before it in
the order, and in its own turn nothing it lacked can be taken from it. The
turn keeps only what the holder lacked. Keeping command room for a holder
that was refused because every head way of its cache set was pinned
deadlocks the bank, because the replay that would release the pinned way
can need a command.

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
them, and replaying entries are served in round robin.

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
  because the new request joins the back of the queue;
* while a refused request waits, no request of a port or the scanner that
  was not refused is granted, and refused sources are served in the order
  of the turn.

Deadlock freedom
~~~~~~~~~~~~~~~~

The bank is free of deadlock by construction, not by timing. Five rules make
it so:

* an operation acquires its head before any line and never waits for a head
  while it holds a line;
* an operation pins at most one line and releases it before it asks for
  another;
* a pinned line belongs to an operation whose fill is in flight or whose
  replay needs nothing more, and pinned heads and lines are never victims;
* a request that finds no unpinned way, no free miss status entry, a full
  waiter queue, no command room or no free write buffer line is refused and
  offered again, and holds nothing while it waits;
* the turn keeps for its holder only what the holder lacked, and fill
  returns and replays are granted while any source is marked.

An operation can then wait only for a fill, which the controller completes
in queue order, or for a way pinned by other operations. A pinned line is
released once its fill is installed and its replay has run, and neither
needs another resource. A pinned head belongs to an operation that waits
only for fills and for lines, which are released as above. Miss status
entries, waiter places and command slots are freed as these operations
complete, so no cycle of operations can wait on one another.

What the turn keeps is freed without the help of any waiting operation: a
write buffer line empties as its words leave, the controller takes queued
commands on its own, and a miss status entry is freed by the replays of its
waiters, which never claim a new entry. Marking blocks only requests that
were not refused, and those hold nothing. A holder that waits for a waiter
place or an unpinned way keeps nothing, and the replays that free them go
ahead of it.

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
in stage 11 or 12. A simulation assertion stops at a grant in the cycle after
a grant.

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
     - head tag compare; line compare per way; the payload from the
       request queue, the waiter's two rows or the visit
   * - 3
     - head and line victims; judged tick (a frame's arrival tick, a
       visit's issue tick less one); head store read address; the payload
       parked
   * - 4
     - head entry registered
   * - 5
     - 19-bit ages, way 0 key compare, fingerprints of ways 1 to 3; timeout
       and policy sampled
   * - 6
     - ages against *T* and 2 *T*; age order
   * - 7
     - effective states, match, candidate, classes, way taken (one-hot),
       events
   * - 8
     - the chosen way's state and line; the decision short of the shared
       tables; line read
   * - 9
     - decision and claims (miss status entry, commands, write buffer); head
       template; waiter position; record into the rules; a dirty line
       victim into the write buffer
   * - 10
     - the claimed miss status entry written; waiter row 0; candidate key
       compare
   * - 11 to 13
     - rules; waiter row 1 (stage 11); second read of the head entry and
       the tag words (stage 11, or 12 when a grant or the operation in
       stage 3 uses the read port); the last stage's cases decoded and its
       miss status entry read (stage 13)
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
has room for every operation in flight plus two, judged a cycle ahead. A
request leaves its bank's request queue in stage 14, so an operation
cancelled by a clear leaves its request at the head to receive the bypass
verdict.

The set interlock is judged in two cycles: each source's set is compared
with stages 1 to 13 and the result registered, and the next cycle adds
stage 1. A port or the scanner is held from its grant through its last
stage and for the cycle after, and a head that has just appeared or a fill
that has just arrived waits a cycle, so the set compared is the set
granted. Replaying entries are picked from flags registered a cycle
earlier, and the candidate is checked again before its grant. A clear acts
a cycle after its pulse arrives, so the last stage's cases are decoded in
stage 13 together with the cancellation a clear or a channel stop will
cause in stage 14.

The payload is not carried down the pipeline. It is parked in distributed
RAM at a slot that each grant takes in turn, and the stages that need it
read their own copies: the key in stage 5, the rules' fields in stage 9 and
the waiter's row 1 in stage 11; row 0 comes from the rules' input
registers. Grants are at least two cycles apart and an operation lives 14
stages, so a slot is written again only after its operation has left.

A request is refused, changing nothing, and offered again when it meets a
busy set whose queue is full; a head miss with no unpinned head way, no free
miss status entry, no room for one or two commands, or a dirty victim whose
buffer line is not free by the write stage; a needed line that misses with
no unpinned line way, no free entry, no command room or a dirty victim whose
buffer line is not free in stage 9; a cached candidate of ways 1 to 3 with
no free entry; or a new datagram whose line misses with no unpinned way, or
with a dirty victim and no room for its command or no free buffer line. A
resource kept for the turn holder counts as taken for every other
operation.

The decision in stage 9 marks or unmarks its source, passes the turn and
records what the holder lacked in the cycle it is made. The arbiter chooses
a cycle ahead from registered marks, so one grant after a refusal can still
go to a request that was not refused; the derivation counts it with the
operations already in flight. A victim's words leave for the write port
from the cycle after stage 14 at the earliest, one a cycle.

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
two head ways, two table sets at ticks 0 to 2 with one key, one table set at
ticks 0 to 3, three keys with either policy, distinct fingerprints, a
channel reset, and tracking enabled again while writebacks are queued, which
the zero head writes must follow. The refusal order with its marks and turn
is checked for deadlock at tick 0 and with the restart. The larger runs take
requests in any order, which includes every order the refusal rules allow,
so their data and order checks hold under those rules too.

The pipeline model runs the same data and order checks cycle by cycle
through six stages. It has the head and line tags, the head store, the
lines, the miss status entries with their pins and waiter queues, a command
queue of three entries with its claims, a write buffer of two lines whose
words leave one a cycle, a controller that takes a ready command within a
set number of cycles, and the refusal order. It also checks the interlock
on the cache set index, that no new request overtakes a waiter, that no
second fill is put in flight, that no buffer line is loaded before its last
word has left, that every run can finish, and that no source is refused
more often than the bound the rules give at the model's sizes.

The models leave out parts to finish within five minutes. Two table sets at
ticks past 1 are run with one key, and the table clear after a channel
reset with one table set. A set has two ways, data versions are one bit per
copy, ages are small integers without the 19-bit difference, and the zero
head writes are one step per set. Liveness is proved only at tick 0 in the
message model and with one frame per port in the pipeline model.
The pipeline model has no ticks, verdict rules or reset; each request
carries what its head would decide, and one decision stage compares the
head and line tags and claims what the operation needs, where the RTL reads
the head before it knows which line it needs.

Five rules were settled in the models. A replay releases its pinned line
when it starts, so an operation never asks for a line while it holds one;
keeping the pin deadlocks the model. The turn keeps only what its holder
lacked; keeping command room for a holder refused for a pinned head way
deadlocks the model. A new request that meets a key in vain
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
in flight are cancelled, and waiters get the bypass verdict (visit waiters
are dropped). Once no miss status entry is busy, port heads get it for as
long as the channel does not track, also while ``channel_ready`` stays low.
The head and line tags are swept in 128 cycles. The zero writes run over sets 0 to
2^(n-2) - 1 and restart on every trigger. Fill returns outstanding at the
trigger are discarded, and tracking waits for them.

At full size the clear is 2^18 one-half writes. Two consecutive sets are in
different SDRAM banks except at one pair in 256, where *S*\ [8:7] steps from
01 to 10 or from 11 to 00. All other writes take 8 cycles, and with refresh
the clear takes about 2^18 x 8 x 1.016 / 133.33 MHz = 16 ms (derived). It would stay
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

Links
~~~~~

Every signal between a bank and the units that are not placed beside it
leaves a register and enters a register, with no logic between them. Flow
control over such a distance uses credits kept by the sender and returned by
one-cycle pulses from a register of the receiver. A link sender keeps as many
credits as its receiver has places, sends one word a cycle from a register
while it holds a credit, and its ``ready`` is a register. A link receiver
registers each word on arrival, queues it in distributed RAM, and returns a
credit in the cycle after the word leaves its queue.

.. list-table:: Bank links
   :header-rows: 1
   :widths: 28 22 12 38

   * - link
     - direction
     - places
     - content
   * - requests
     - crossbar to bank
     - 4 a port
     - field word and payload (see "Request crossbar")
   * - verdicts
     - bank to merge
     - 16 a port
     - verdict (see "Verdict merge")
   * - commands
     - bank to channel
     - 4
     - halves, operation and slot, 24 bits
   * - write data
     - bank to channel
     - 16
     - 32-bit words
   * - read data
     - channel to bank
     - 16
     - 32-bit words and the last-word flag

The configuration the bank reads (timeout, policy, bypass flag, scan
interval and tick), the channel's ready flag and the bank's tracking and
clearing flags land in registers beside their consumers, and the bank's
events land in registers beside the statistics unit. The channel's ready
flag is registered at the channel and again at the bank. The bank's side of
the channel links resets with the bank and whenever that registered ready
flag is low, and the channel's side with the channel's core side, so both
sides are idle and every credit is home before the channel reports ready
again. Because the ready flag reaches the bank through three registers, an
operation that is in its last stage in the first three cycles of a channel
reset still completes and answers from the state it read.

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
     - slot[3:2] ^ slot[10:9]
     - slot[19:7]
   * - READ or WRITE of half 0
     - slot[3:2] ^ slot[10:9]
     - A10 = 1 when half 1 is not selected and 0 when it is, A[8:0] =
       {slot[6:4], slot[1:0], 0000}
   * - READ or WRITE of half 1
     - slot[3:2] ^ slot[10:9]
     - A10 = 1, A[8:0] = {slot[6:4], slot[1:0], 1000}
   * - PRECHARGE ALL
     - 0
     - A10 = 1
   * - LOAD MODE REGISTER
     - 0
     - 0x033 (burst length 8, sequential, CAS latency 3, burst writes)

The SDRAM bank is *S*\ [1:0] XOR *S*\ [8:7], the row *S*\ [17:5] and the
column {*S*\ [4:2], *w*, word}. The four records of a set are therefore
consecutive in one bank and row, and each aligned group of four sets uses
the four banks. A victim shares the cache set *S*\ [6:0] of the fill that evicts it
but not, in general, its *S*\ [8:7], so its bank does not follow the
fill's. The row holds *S*\ [8:7], so the bank and row give *S*\ [1:0] back
and every slot has its own address.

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
transfer between clocks of different phase occurs in the fabric.

The memory and board figures are assumed.

.. list-table:: Assumed SDRAM and board figures
   :header-rows: 1
   :widths: 50 16 14 20

   * - figure
     - symbol
     - value
     - of
   * - access time from the clock at CAS latency 3, maximum
     - tAC
     - 5.4 ns
     - SDRAM (assumed)
   * - output hold, minimum
     - tOH
     - 2.5 ns
     - SDRAM (assumed)
   * - input setup
     - tIS
     - 1.5 ns
     - SDRAM (assumed)
   * - input hold
     - tIH
     - 0.8 ns
     - SDRAM (assumed)
   * - data out to high impedance, maximum
     - tHZ
     - 5.4 ns
     - SDRAM (assumed)
   * - phase error between CLKOS and CLKOP
     - phase error
     - 0.1 ns
     - FPGA (assumed)
   * - trace delay each way
     - trace
     - 0.5 ns
     - board (assumed)
   * - mismatch between the traces of one channel
     - trace skew
     - 0.1 ns
     - board (assumed)

The FPGA figures are those of the Trellis timing data for speed grade 8,
applied by ``tools/io_budget.py`` to the I/O types, I/O logic modes and pins
of the routed design, with the 50 ps that nextpnr counts for each fixed pip
of the link between an I/O logic cell and its pad buffer. Seeds 3 and 4 of
``3a74cd5`` give the same figures on all four channels. They hold at the
load of Lattice's timing model, not at the memory's input load, and they
leave out the primary clock network, which neither nextpnr nor the Trellis
data times. Both clocks reach the I/O cells of a channel over global
networks from PLL 1, and their insertion delays are taken as equal.

.. list-table:: FPGA figures of the SDRAM pins (LVCMOS33, 8 mA, fast slew)
   :header-rows: 1
   :widths: 40 36 24

   * - path
     - cells
     - delay
   * - memory clock, clock to pad
     - ODDRX1F, link, output buffer
     - 2.66 to 3.04 ns
   * - address, bank, command, DQM and DQ, clock to pad
     - output register, link, output buffer
     - 2.94 to 3.31 ns
   * - DQ output enable, clock to pad
     - tristate register, link, tristate buffer
     - 2.93 to 3.36 ns
   * - DQ, pad to the capture register
     - input buffer, link
     - 0.97 to 1.02 ns
   * - DQ setup and hold at the pad
     - input register, 0.317 ns setup and 0.258 ns hold at its input
     - 1.34 ns and -0.71 ns

At the memory, a command, address or write data line must be stable tIS
before and tIH after the memory clock edge that samples it. The line leaves
its pin 2.94 to 3.31 ns after the launching edge and the memory clock 3.375
+ 2.66 to 3.375 + 3.04 ns after it, and the phase error and the trace
mismatch count against both margins.

.. list-table:: Command and write data at the memory, phase 3.375 ns
   :header-rows: 1
   :widths: 16 14 70

   * - margin
     - value
     - derivation
   * - setup
     - 1.02 ns
     - 3.375 + 2.66 - 0.1 - 3.31 - 0.1 - 1.5
   * - hold
     - 3.03 ns
     - 7.5 + 2.94 - 3.375 - 3.04 - 0.1 - 0.1 - 0.8

For reads, let R be the round trip of 3.375 ns plus the memory clock's
clock-to-pad time plus both traces. Word *k* of a READ launched at time *L*
is valid at the FPGA pads from *L* + R + (2 + *k*) T + tAC to *L* + R +
(3 + *k*) T + tOH, and it is captured at *L* + (4 + *k*) T. Setup needs
R <= 2T - tAC - 1.34 = 8.26 ns and hold needs R >= T - 0.71 - tOH = 4.29
ns. R lies between 7.03 and 7.41 ns.

.. list-table:: Read capture at the FPGA, phase 3.375 ns
   :header-rows: 1
   :widths: 16 14 70

   * - margin
     - value
     - derivation
   * - setup
     - 0.75 ns
     - 8.26 - 7.41 - 0.1
   * - hold
     - 2.65 ns
     - 7.03 - 4.29 - 0.1

The window for R is 3.98 ns wide: the clock period less the memory's
invalid time (tAC - tOH) and the setup and hold at the pad. The memory
clock's clock-to-pad range takes 0.38 ns of it and the phase error 0.2 ns,
which leaves 3.40 ns of margin, 0.75 ns of it on the setup side. With the
register-to-pad time assumed earlier instead (2.0 to 4.0 ns, and 0.8 ns
setup and hold at the pad), the window was 3.0 ns wide and the 2.0 ns range
of the memory clock left 0.8 ns, split 0.33 ns for setup and 0.48 ns for
hold. That range set the margin, and the phase could not widen it.

The phase moves R in steps of 0.1875 ns. On its own the read window would
be centred at about 2.43 ns, but a later memory clock gains the command
setup at the memory exactly what it costs the read setup at the FPGA: the
two add up to 1.77 ns at every phase. The setting with the largest smallest
margin is 3.1875 ns, one step earlier than the present one, with 0.83 ns of
command setup and 0.94 ns of read setup against 1.02 ns and 0.75 ns now. A
pin load above that of Lattice's model slows the memory clock and the
command lines alike, so it leaves the command setup unchanged and takes its
whole amount from the read setup. The phase must therefore be chosen from
the clock-to-pad times measured on the board.

The memory releases the data lines tHZ after the edge that follows its last
read word, and the FPGA starts to drive 3.48 ns before the memory edge of
its WRITE (3.375 + 3.04 - 2.93). A WRITE 12 cycles after the READ leaves
15 - 5.4 - 3.48 = 6.12 ns, whereas 11 cycles would overlap by 1.38 ns.
Testbenches must model the I/O and board delays, because the capture edge
depends on them. Capture works when every FPGA output reaches the memory
1.25 to 5.5 ns late with 0.5 ns back, against 3.16 to 3.81 ns on the
figures above; the unit tests use 3.0 ns out and 0.5 ns back.

Crossbar, verdict merge and statistics
--------------------------------------

Request crossbar
~~~~~~~~~~~~~~~~

Requests pass from the parsers to the banks in two parts. The crossbar, at
the centre of the die, takes requests from the four ports. A set of request
queues beside each bank holds one queue of four requests for every port, so
a bank that does not pop blocks no other bank. Queue (*b*, *p*) is the
queue of port *p* beside bank *b*, and it owns bit 4 *b* + *p* of
``credit_return`` and bit *p* of the bank's ``head_valid`` and
``head_pop``. Every signal between the crossbar and a set of request queues
leaves a register and enters a register with no logic between them. The
crossbar learns that a queue has room through credits, so nothing from a
bank enters a decision of the crossbar in the cycle it is made.

Each port has a staging register for one request. ``request_ready`` of a
port is high exactly while its staging register is empty and the core is
out of reset, so it depends on no input, and the parser holds the request
stable while it is valid. The staging registers take turns on one shared
bus, port *t* in the cycles where a two-bit counter, cleared by the core
reset and advanced every cycle, equals *t*. In its turn a staged request is
taken when the crossbar holds a credit for its queue, which is the queue of
port *t* beside the bank named by the request's channel field (bits 19:18).
The staging register empties at the edge that ends the turn. A staged
request without a credit waits for a later turn.

The crossbar keeps a three-bit credit count for each of the 16 queues. The
core reset sets every count to 4, the depth of a queue. A count drops by
one at the edge where a request for its queue is taken. ``credit_return``
first enters a landing register in the crossbar, and a pulse held there
adds one to its count at the next edge. A take and a landed pulse in the
same cycle leave the count unchanged. The take reads the count registers
only. A credit therefore stands for one free entry of a queue, and the
requests in flight to a queue, in the queue and represented by pulses on
their way back never exceed four, so a write never finds its queue full.

A taken request leaves in the write registers at the edge that ends its
turn. The four sets of request queues share these registers, and each set
is written only when its own bit of ``bank_write`` is set.

.. list-table:: Request link signals
   :header-rows: 1
   :widths: 24 8 68

   * - signal
     - bits
     - content
   * - ``bank_write``
     - 4
     - bit *b* set for one request to bank *b*, never more than one bit set
   * - ``bank_write_port``
     - 2
     - the port whose turn took the request
   * - ``bank_write_fields``
     - 43
     - field word, with the set in bits 17:0, the key's port (request bits
       21:20) in bits 19:18, the hold buffer slot in bits 27:20 and the
       fingerprint in bits 42:28
   * - ``bank_write_payload``
     - 177
     - request bits 196:20, from the key to the hold buffer slot
   * - ``credit_return``
     - 16
     - bit 4 *b* + *p* high for one cycle for every head popped from queue
       (*b*, *p*)

The request queues register the four write signals in landing registers and
write the queue from them at the next edge. Each queue keeps its field words
in distributed RAM, and the bank sees the field words of its four heads
(``head_fields``, 172 bits, port *p* at bits 43 *p* + 42 : 43 *p*) in the
cycle it grants. The payloads of the four queues are held in one block RAM
of 16 words of 177 bits, addressed by {port, position}. The bank names a
port on ``payload_port`` in each cycle, and the payload of that port's head
is on ``head_payload`` in the next cycle. A write goes to the tail of a
queue that is not full, which is never the head of a non-empty queue, so a
read of the word being written in the same cycle is a read of an empty
queue and is never used. The block RAM returns an undefined word for it,
and in simulation the word is returned inverted so that a use shows as a
mismatch.

``head_valid`` of a queue is a register set from the queue's next pointers,
so it equals the pointers' own state in every cycle out of reset. A head
stays in place until it is popped. ``head_pop`` pops a valid head at the
next edge, and the next head, or a low ``head_valid``, shows from that edge
on. The pop also sets the queue's bit of ``credit_return``, a register, at
the same edge for one cycle.

.. list-table:: Request timing, in edges after the handshake with the parser
   :header-rows: 1
   :widths: 80 20

   * - event
     - edge
   * - the turn ends and the request is in the write registers
     - 1 to 4
   * - the request is in the landing registers beside the bank
     - 2 to 5
   * - ``head_valid`` is high, for a request to an empty queue
     - 3 to 6

The table holds when the crossbar has a credit for the queue in the port's
turn. A head popped at edge *n* sends its pulse after edge *n*, the pulse is
in the landing register after edge *n* + 1 and in the count after edge *n* +
2, so a take at edge *n* + 3 can use the credit. One credit thus carries at
most one request every six cycles, from a take at edge *t* through a pop at
*t* + 3 at the earliest to the next take at *t* + 6. A port's turn comes
every four cycles, so four credits keep a port at its full rate toward a
bank that pops each head as it arrives.

A bank pops a head only in the cycle it accepts it. A bank reset or channel
stop needs nothing from the crossbar, because the bank drains its own
queues, answers each request with the bypass verdict and returns a credit
for every pop. Only the core reset empties the staging registers, the write
registers, the landing registers and the queues, and a request in any of
them is lost. It also clears the crossbar's credit landing register and the
``credit_return`` registers and sets every count to 4. The crossbar and all
four sets of request queues must enter and leave reset in the same cycle,
because a count is exact only against a queue that was emptied at the same
edge. During the core reset only ``request_ready`` is defined.
``head_valid``, ``bank_write`` and ``credit_return`` are low from the first
edge of the reset. In simulation a count outside 0 to 4, a write into a
full queue and a pop of an empty queue stop the run with an error.

Verdict merge
~~~~~~~~~~~~~

Each bank sends its verdicts over a link to the merge at the centre of the
die, and the merge hands them to the hold buffers. Every signal of the link
leaves a register and enters a register with no logic between them. The
merge keeps a queue of 16 verdicts for every bank and port. Queue (*b*,
*p*) holds the verdicts of bank *b* for port *p* and owns bit 4 *b* + *p*
of ``credit_return``.

.. list-table:: Verdict link signals
   :header-rows: 1
   :widths: 24 8 68

   * - signal
     - bits
     - content
   * - ``bank_verdict_valid``
     - 4
     - bit *b* high for one cycle for every verdict of bank *b*
   * - ``bank_verdict_flat``
     - 56
     - the verdict of bank *b* in bits 14 *b* + 13 : 14 *b*, with the port
       in bits 1:0, the hold buffer slot in bits 9:2 and the reason in bits
       13:10
   * - ``credit_return``
     - 16
     - bit 4 *b* + *p* high for one cycle for every verdict that leaves
       queue (*b*, *p*)

There is no ready signal. Every cycle in which a bank's bit of
``bank_verdict_valid`` is high carries one verdict. The merge registers the
valid bits and the verdicts in landing registers and pushes each verdict
into the queue of its bank and port at the next edge. The bank side holds
a credit count for each port, which the core reset sets to 16. It sends a
verdict only while the count for the verdict's port is not zero, and the
count drops by one at the edge where the verdict enters the bank's output
register. A pop of queue (*b*, *p*) sets bit 4 *b* + *p* of
``credit_return``, a register, at the pop edge for one cycle. The bank side
registers the pulse and adds one to its count at the next edge. A push is
therefore never refused, and no more than 16 verdicts of one bank for one
port are on their way to the hold buffer at a time. In simulation a push
into a full queue stops the run with an error.

Each port's output carries one verdict a cycle. A parser verdict goes to
the hold buffer directly on its own port and takes the output cycle ahead
of the bank queues, and it is on the output in the cycle after the one in
which it is offered. Otherwise
the output takes the head of the next non-empty queue for that port in
round robin over the banks, starting after the bank served last.

A verdict that enters a bank's output register at edge 0 is in the landing
register after edge 1 and in its queue after edge 2, and it leaves on the
output at edge 3 at the earliest. Its credit is on ``credit_return`` after
edge 3, in the bank's landing register after edge 4 and in the count after
edge 5, so it can carry the verdict that enters the output register at
edge 6. A bank that sends to a port served for it alone keeps sending every
cycle with six credits, and 16 leave ten to spare. When all four banks send
to one port in every cycle from idle, each queue is served every fourth
cycle, so each bank sends 19 or 20 verdicts before its first wait,
depending on its place in the round robin, and one in every four cycles
after that.

The core reset empties the landing registers and the queues, clears
``credit_return`` and the round robin, and holds ``verdict_valid`` low. The
bank sides of the links must set their counts to 16 in the same cycle, and
the verdicts on the links are lost.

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
and fewer than 256 frames are held, and its first word is written in the
next cycle at the earliest. Verdicts are kept apart from the descriptors in
a 256 x 5 distributed RAM of a lap bit and the reason, so a bank verdict
and a parser verdict can be written in the same cycle. After a reset the
hold buffer clears this store in 256 cycles, and it accepts no frame and no
verdict until the sweep ends.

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
   * - receive store and forward of a 1,526-byte frame with preamble, and
       the receive port's commit to the receive status (1,534 byte times
       and at most 97.7 ns)
     - 12.4 us
   * - parser and hold buffer write (191 core cycles)
     - 2.1 us
   * - wait behind older frames, in the buffer and the transmit FIFO, until
       the gap shortens (``GAP_AGE``)
     - 15.0 us
   * - one 1,526-byte frame ahead on the wire when the gap shortens
     - 12.4 us
   * - copy into the transmit FIFO (191 core cycles) and the transmit
       port's commit to TX_CTL at the pin (at most 71.8 ns)
     - 2.2 us
   * - total before verdict delay
     - 44.1 us

The fixed delays of the receive and transmit ports are those that the
port's bench measures from the end of carrier to the receive status and
from the transmit commit to TX_CTL rising at the pin, the Gray-code stages
around the committed pointer's handshake. The budget holds for
``GAP_AGE`` at most 1,406 and ``GAP_BYTES`` at most 2,048.

A verdict that takes longer than the frames ahead of it adds to the wait,
so the verdict delay must stay at or below 5.9 us, 553 core cycles. Its
bound is derived under
"Verdict delay", and the full-length run measures it. The reset values are ``GAP_AGE`` = 1,406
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

A slot {*S*, *w*} maps to SDRAM bank *S*\ [1:0] XOR *S*\ [8:7], row
*S*\ [17:5] and columns {*S*\ [4:2], *w*, word}, so each aligned group of
four sets uses the four banks and a victim's bank is independent of its
fill's. A one-half access is one burst of eight words, and a two-half access
reads or writes the sixteen words of a record as two bursts with
auto-precharge on the second.

Channel load
~~~~~~~~~~~~

The demand below is derived from the rules, the assumed SDRAM timing and
the access costs under "Command execution". The end of this section compares
it with counts taken at the memory pins.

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

On the derived figures every case stays inside the allowance of 373 MB/s,
70 % of the channel's raw 533 MB/s, and leaves at least 38 % of the
channel's cycles free.

The channel busy share charges each access the cycles from its first column
command to that of the next access when the two follow each other without a
gap. These are the eight data cycles of each half, four idle cycles when a
read is followed by a write to another bank, and six idle cycles after a
read or seven after a write when the next access goes to the same bank,
which must wait for the auto-precharge and tRCD. Refresh adds about 1.6 %.
The ACTIVATE of an access is issued while the previous access transfers its
data, the precharge is automatic and about one cycle in ten carries a
command, so activates, precharges and command slots add no cycles of their
own. The load tests hold both this share and the data rate to the allowance
of 70 %.

The SDRAM channel's unit load test and the long-run probes of the top-level
testbench count the same quantities at the memory pins. The data bus share
is the fraction of memory clock edges with a word on the data lines, and the
command slot share the fraction with a command other than NOP. The access
cost charges each access the spacing of the table under "Command execution"
to the next access, whatever gap the traffic left, and an AUTO REFRESH
between two accesses charges the first one its same-bank spacing plus tRFC.
It is therefore the share of cycles that the same access stream would take
back to back, which is what the derived busy share estimates. In the unit
test's back-to-back runs these charges account for 99.9 to 100.0 % of the
cycles, and in no run did an access follow the previous one sooner than its
charge.

.. list-table:: Channel load per channel, like for like
   :header-rows: 1

   * - traffic
     - figures from
     - accesses per second
     - data bus
     - command slots
     - same bank
     - cycles per access
     - access cost
   * - random-key flood, evict policy, 1 s
     - derivation
     - 4.78 M
     - 35 %
     - 
     - 25 %
     - 12.8
     - 46 %
   * - 
     - unit test, random victims
     - 4.68 M
     - 34.7 %
     - 7.9 %
     - 26.0 %
     - 12.86
     - 45.7 %
   * - 
     - unit test, victims of the fill's cache set
     - 4.85 M
     - 35.9 %
     - 8.2 %
     - 26.4 %
     - 12.90
     - 45.7 %
   * - 
     - top level, 20 ms run, 2 to 20 ms
     - 4.73 to 4.80 M
     - 35.0 to 35.5 %
     - 8.0 to 8.1 %
     - 24.7 to 25.2 %
     - 12.86 to 12.91
     - 45.8 to 46.4 %
   * - two-fragment datagrams in ways 1 to 3
     - derivation
     - 5.74 M
     - 48 %
     - 
     - 25 %
     - 14.3
     - 62 %
   * - 
     - unit test, random victims
     - 5.77 M
     - 48.1 %
     - 10.4 %
     - 34.1 %
     - 14.49
     - 62.4 %
   * - 
     - unit test, victims of the fill's cache set
     - 5.56 M
     - 46.2 %
     - 10.0 %
     - 34.7 %
     - 14.39
     - 62.2 %
   * - 
     - top level, 20 ms run, 2 to 18 ms
     - 5.47 to 5.57 M
     - 46.1 to 46.9 %
     - 10.0 to 10.1 %
     - 24.8 to 25.2 %
     - 14.40 to 14.42
     - 59.1 to 60.2 %

Same bank is the share of consecutive accesses that go to one bank. The
unit test's figures come from 1 ms of random arrivals each, with the access
cost scaled to the mean rate of one fragment per 63 core cycles. The
top-level figures are the range over the four channels of the steady
windows. The figures come from the run record of 2026-12-23 on the SDRAM
bank map. The unit test counts a record read of way 1, 2 or 3 after its
set's head read as a same-bank pair, while the top level more often has
another access between them.

A fill evicts a head or line of its own cache set *S*\ [6:0] and the bank
writes the victim back soon after the fill. With the SDRAM bank taken from
*S*\ [1:0] alone, which the cache index contains, every writeback went to
its fill's bank, half of all consecutive accesses went to one bank and the
worst pattern cost 16.6 cycles an access, 71.4 % at the derived demand. The
bank *S*\ [1:0] XOR *S*\ [8:7] puts a victim in any of the four banks, and
the top level now shows the quarter that the derivation assumes.

The worst pattern takes 59.1 to 60.2 % of a channel's cycles, and no steady
channel window of 1 ms exceeds 62.5 %. At the derived 5.74 M accesses a
second its measured 14.42 cycles per access take 62.1 %, within the
allowance of 70 %. The evict flood takes 45.8 to 46.4 % against the derived
46 %. The data rate, 46 to 47 % of the raw rate under the worst pattern, and
the command slots, about 10 %, are far from any limit.

The full-length runs also report a busy share, 62.9 to 64.0 % for the worst
pattern in the run above. It counts a cycle busy from an ACTIVATE until the
bank has precharged, and for tRFC after a refresh, so an access that does
not directly follow another is charged its tRCD and auto-precharge as well.
It measures how long the banks are occupied, lies above the access cost and
is not the derived quantity. The unit test's busy share counts only the
cycles with a command or a data word on the pins, leaves out the idle
cycles that timing forces and lies below the access cost.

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

Verdict delay
~~~~~~~~~~~~~

The verdict delay of a request runs from its handshake into the crossbar to
its verdict in the hold buffer. Its bound follows from the bank's rules. The
terms below are in core cycles of 10.67 ns, with *P* = 15 stages from the
grant to the write stage, the decision in stage *D* = 9, and *R* = *P* + 1 =
16 cycles between two grants of one cache set, which is also the period at
which a refused source is offered again. An access of the channel starts at
most 23 SDRAM cycles (16.2 core cycles) after the access before it (same
bank, two halves, write before read), and *b* is the number of accesses
that a fill finds ahead of it in the bank's command queue and the channel:
at most 3 in the bank's queue, its own writeback included, and 19 in the
channel (16 in the command FIFO, one waiting to be activated, one activated
and one transferring), so *b* <= 22.

.. list-table:: Terms of the verdict delay (derived)
   :header-rows: 1
   :widths: 56 26 18

   * - term
     - bound
     - cycles
   * - crossbar entry, staging register to the head of the queue
     -
     - 6
   * - arbitration: one operation of the same cache set in the pipeline,
       then the round robin of four ports and the scanner, grants two
       cycles apart
     - *R* + 10
     - 26
   * - grant to decision
     - *D*
     - 9
   * - fill *F*: the victim's words (the write stage, then 32 words of two
       victims), *b* accesses ahead, one refresh (49 SDRAM cycles), the
       command link, a two-half read into an idle channel counted from the
       command accepted at the channel (see "Efficiency"), the read data
       link, and the grant of the fill pass
     - 37 + 16.2 *b* + 34.5 + 3 + 35 + 3 + *R*
     - 128.5 + 16.2 *b*
   * - fill pass until the set replays, and a last pass until the verdict
     - *P* - 1
     - 14 each
   * - grant of a replay, round robin over 16 entries
     - 2 x 16
     - 32
   * - bank verdict queue, merge and hold buffer write
     -
     - 8

The worst pattern's second fragment waits for a head fill, its first
replay, a line fill and a second replay:

*V* = 6 + 26 + *D* + *F* + 14 + 32 + *D* + *F* + 14 + 32 + 14 + 8 = 164 + 2 *F*
= 421 + 32.4 *b*

which is 453 cycles (4.8 us) when each fill finds only its own writeback
ahead (*b* = 1), and 1,134 cycles (12.1 us) when both find a full command
FIFO (*b* = 22). A link moves a word from the sender's handshake to the
receiver's output in 3 cycles: the sender's link register, the receiver's
landing register, and the queue's pointer (see "Links"). The command link
and the read data link each add 3 cycles to a fill. The write data link
runs beside the command link and its words are sent before the command, and
the channel's write FIFO and command FIFO cross to the SDRAM clock with the
same pointer synchronizers, so a writeback's words are in the SDRAM domain
by the time its command is and the write data link adds nothing further. Reads in vain, and a waiter queue holding requests of
another key ahead, add a fill and a replay each; a sender who does not know
the hash secret cannot aim them, and they are left out as under "Channel
load".

A refused source waits for the turns of the sources marked before it in the
order, at most 20, and then for its own turn. A turn ends at the holder's
first retry that finds what it lacked, since nothing it lacked is taken from
it meanwhile.

.. list-table:: Length of a turn (derived)
   :header-rows: 1
   :widths: 30 50 20

   * - refused for
     - what frees it
     - turn
   * - a write buffer line
     - the next line is free within 5 + 16 cycles of the last claim, so the
       holder is accepted at its second retry
     - 2 *R* = 32
   * - command room
     - queued writes leave once their words have (37 cycles), or, behind a
       full command FIFO, the channel takes two commands (two accesses and
       a refresh, 67 cycles)
     - 3 *R* = 48, or 5 *R* = 80
   * - a miss status entry, a waiter place or an unpinned way
     - another set's fills and replays; an entry lives at most 2 *F* + 7 *R*
       (head fill, line fill, their passes and four replays)
     - 2 *F* + 7 *R*

A refused source is refused at most twice in its own turn for a write
buffer line and three or five times for command room, plus once for each
retry during the turns before it. A request is accepted within *A* = 26 +
its turns. While *A* is at most 63 cycles, the spacing of one port's
64-byte fragments, no earlier request of the same port waits in the same
queue. Beyond that up to three do, and the last is accepted 4 *A* - 189
cycles after it reaches the queue. A refused replay adds its turns to the
passes above. The rules bound every case, but the extremes are long: with
all 20 other sources marked ahead, each refused for command room behind a
full command FIFO, a request waits 21 x 80 = 1,680 cycles (17.9 us) for its
acceptance, and a turn spent waiting for a miss status entry lasts up to
2 *F* + 7 *R* = 1,082 cycles at *b* = 22.

.. list-table:: Worst verdict delay of the second fragment (derived)
   :header-rows: 1
   :widths: 60 20 20

   * - case
     - cycles
     - us
   * - no refusal, *b* = 1 at both fills
     - 453
     - 4.8
   * - no refusal, *b* = 4 at both fills
     - 551
     - 5.9
   * - no refusal, *b* = 5 at both fills
     - 583
     - 6.2
   * - the offer and both replays refused for command room, own turns only,
       *b* = 1: 453 + 3 x 3 *R*
     - 597
     - 6.4
   * - no refusal, *b* = 22 at both fills
     - 1,134
     - 12.1

Added to the 44.1 us that the latency budget leaves before the verdict
delay (see "Hold buffer and transmit"), the worst added latency of a frame
is 44.1 us + *V*, with a 1,526-byte frame behind the longest wait. The
50 us limit therefore holds for every frame while *V* stays at or below
5.9 us (553 cycles), which the rules give for a request that is not
refused and whose fills find at most four accesses ahead (551 cycles at
*b* = 4; 583 cycles or 6.2 us at *b* = 5). A full command FIFO ahead of
both fills gives 56.2 us, and refusals add their turns. These bounds are derived and have not been measured; the
full-length runs measure the delay itself.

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

Both directions run DDR at 125 MHz, so each bit has a 4 ns window. The PHY
and board figures are those of the RGMII specification and of the board,
and must be checked against the chosen PHY.

.. list-table:: Assumed RGMII and board figures
   :header-rows: 1
   :widths: 50 16 14 20

   * - figure
     - symbol
     - value
     - of
   * - data valid before RXC with the PHY's receive delay on
     - TsetupT
     - 1.2 ns
     - PHY (assumed)
   * - data valid after RXC with the PHY's receive delay on
     - TholdT
     - 1.2 ns
     - PHY (assumed)
   * - setup required at the PHY's transmit inputs
     - TsetupR
     - 1.0 ns
     - PHY (assumed)
   * - hold required at the PHY's transmit inputs
     - TholdR
     - 1.0 ns
     - PHY (assumed)
   * - delay of RXC against the data when the receive delay is on
     - receive delay
     - 2.0 ns
     - PHY (assumed)
   * - skew between the clock and data traces of one port
     - board skew
     - 0.1 ns
     - board (assumed)

The FPGA figures are those of the Trellis timing data for speed grade 8,
applied by ``tools/io_budget.py`` to the LVCMOS25 pins and the IDDRX1F and
ODDRX1F cells of the routed design, with nextpnr's 50 ps for each fixed pip
of the link between an I/O logic cell and its pad buffer. Seeds 3 and 4 of
``3a74cd5`` give the same figures on all four ports.

.. list-table:: FPGA figures of the RGMII pins (LVCMOS25)
   :header-rows: 1
   :widths: 40 36 24

   * - path
     - cells
     - delay
   * - RXD and RX_CTL, pad to the IDDRX1F
     - input buffer, link
     - 0.88 to 0.93 ns
   * - IDDRX1F setup and hold at its input
     - IDDRX1F
     - 0.305 ns and 0.197 ns
   * - RXC, pad to the primary clock network
     - input buffer
     - 0.83 to 0.88 ns
   * - RXC, primary clock network to the IDDRX1F
     - PCLK pin, global buffer, spine and branch
     - not timed
   * - TXD, TX_CTL and TXC, clock to pad
     - ODDRX1F, link, output buffer
     - 2.58 to 2.61 ns

On transmit, TXD and TX_CTL leave ODDRX1F cells on ``clock_tx`` and TXC
leaves an ODDRX1F on ``clock_tx90``, 2 ns later. All three have the same
clock-to-pad range, so at the PHY each edge of TXC sits 2 ns into its 4 ns
data window, less the 0.03 ns spread of that range and the board skew on
each side. This takes the insertion delays of ``clock_tx`` and
``clock_tx90`` at the I/O cells as equal, which the timing data cannot
confirm.

.. list-table:: Transmit at the PHY
   :header-rows: 1
   :widths: 16 14 70

   * - margin
     - value
     - derivation
   * - setup
     - 0.87 ns
     - 2.0 - 0.03 - 0.1 - 1.0
   * - hold
     - 0.87 ns
     - 2.0 - 0.03 - 0.1 - 1.0

On receive, the PHY delays RXC so that its edges sit in the middle of the
data window, and the IDDRX1F cells sample RXD and RX_CTL with RXC taken
through its PCLK pin and the primary clock network. Let C be the insertion
delay of RXC from its pad to the clock input of the IDDRX1F cells. Setup
needs C >= 0.305 + 0.93 - (1.2 - 0.1) = 0.13 ns and hold needs C <=
(1.2 - 0.1) - 0.197 + 0.88 = 1.78 ns. With the receive delay off the data
window moves 2 ns against the clock, and both bounds move with it.

.. list-table:: Insertion delay C of RXC that the capture needs
   :header-rows: 1
   :widths: 40 30 30

   * - PHY's receive delay
     - C
     - primary clock network
   * - on
     - 0.13 to 1.78 ns
     - at most 0.90 ns
   * - off
     - 2.13 to 3.78 ns
     - 1.31 to 2.90 ns

The input buffer takes 0.83 to 0.88 ns of C, and the rest is the primary
clock network, to which neither nextpnr nor the Trellis data gives a delay.
The routed design therefore cannot choose between the two settings. The
network's delay must be taken from Lattice's data for the device or
measured on the board, and the PHY's receive delay is set over MDIO to
match.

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

Every register clock reaches its loads on one of the 16 primary clock
networks, each driven by its own DCCA. nextpnr 0.11.1 puts a clock that
also drives a block RAM clock or a PLL input on one of networks 0 to 7,
and eight clocks need one of them: the core, SDRAM, transmit and reference
clocks and the four receive clocks. ``clock_tx90`` and
``clock_sdram_phase`` drive only the ODDRX1F cells of the RGMII transmit
clocks and the SDRAM clocks, and the clock generation instantiates their
DCCAs itself. nextpnr gives the lowest free network to each buffer in turn
and leaves a clock unrouted, without a message, once networks 0 to 7 are
taken. It routes the buffers of the netlist after those it inserts, so
these two take networks 8 and 9 (seed 3 of the work tree after
``3e58dda``, in the record "Clock routing on the global networks"). The
PLL feedback is taken from CLKOP over fabric routing and uses no network.

The clock routing check reads the routed netlist and fails when a
register clock pin (flip-flop, LUT RAM write clock, block RAM or I/O
register) is on a net not driven by a DCCA, when the routing of that net
does not reach the pin, when a global net or a DCCA input carries no
routing, or when a clock that reaches a block RAM or PLL input is on
network 8 or above.

Hold is checked on the routed design. nextpnr analyses the minimum delay of
every path into a register input, from the minimum clock-to-output delay,
the routed delay and the hold time of speed grade 8, and the flow's timing
check fails when the log of the routed run counts a path with a hold slack
of 0 ns or less, or does not show that analysis. The analysis covers paths
within one clock and paths between two clocks that reach one common net
through fabric logic. It takes the primary clock network, which carries
every clock of the design, as free of delay and skew, and it does not
check paths between PLL outputs (the phase of ``clock_tx90`` and
``clock_sdram_phase`` included), between the two edges of one clock, or
from and to pins. The DDR cells are modelled on their fabric side only,
with a hold time of 0 ns. These paths are covered by the methods of the
clock crossings and by the RGMII and SDRAM timing budgets. No clock may be
gated in fabric either, because nextpnr 0.11.1 applies the logic delay
between two such clocks with the wrong sign, so a capture clock made late
by that logic can pass unreported.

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
clock has toggled for 16,384 core cycles without a gap. Neither crossing
pointer of the receive FIFOs can move under a running reader, and the other
ports are unaffected.

Heartbeat
~~~~~~~~~

The heartbeat pin toggles every millisecond while the core makes progress
or has nothing pending. When work has been pending for 10 ms without
progress it stops, which lets the board's bypass relays close.

Clock crossings
---------------

A path from a register of one clock to a register of another passes one of
the synchronizers below, and the table lists every such path of the design
with the bound its routed delay must meet. A row with *p* holds for each of
the four ports, and a row of an SDRAM channel for each of the four
channels. ``clock_tx90`` and ``clock_sdram_phase`` clock only the ODDRX1F
cells of TXC and of the SDRAM clock pins, whose data inputs are constant,
so no path reaches or leaves them.

.. list-table:: Synchronizers
   :header-rows: 1
   :widths: 26 74

   * - synchronizer
     - operation and bound
   * - two-flop
     - A level or a toggle is sampled by two registers of the destination
       clock. The path delay stays below one destination period, so it adds
       at most one cycle of latency.
   * - two-flop, fed through logic
     - As two-flop, but LUTs between the source registers and the first
       stage can glitch when two of their inputs change together, and the
       glitch can be sampled as a one-cycle level. This is allowed only for
       the status levels, which the host reads, and for the channel's core
       reset, an OR of two reset copies whose glitch can only be a short
       release within a reset.
   * - Gray-coded pointer, two-flop
     - A pointer that moves by at most one step per source cycle crosses in
       Gray code, each bit through two registers. The arrivals of its bits
       at the first stage, from the earliest to the latest, span less than
       one source period, so every sample holds the old or the new value.
   * - handshake, data held
     - The source holds the data from its request until the acknowledge
       returns, and the destination loads it two destination edges after
       its first stage samples the request. The data path delay plus setup
       stays below two destination periods, so the data has settled by then
       whatever the request path's delay.
   * - RAM read behind the synchronized pointer
     - An entry is written before the pointer that covers it changes, and
       it is read at least two destination edges after the new pointer is
       first sampled. The bound is that of held data. The EBR FIFOs keep
       this crossing inside the block RAM, with no fabric path.
   * - reset synchronizer
     - The reset asserts the destination's registers asynchronously and is
       released through two registers of the destination clock. The
       assertion path has no bound, and the release is timed within the
       destination clock.

.. list-table:: Clock crossings
   :header-rows: 1
   :widths: 13 13 34 20 20

   * - from
     - to
     - signal
     - synchronizer
     - bound
   * - receive *p*
     - ``clock_core``
     - receive frame FIFO commit request
     - two-flop
     - delay below one destination period
   * - receive *p*
     - ``clock_core``
     - receive frame FIFO committed write pointer, held (10 bits)
     - handshake, data held
     - settled within two destination periods
   * - ``clock_core``
     - receive *p*
     - receive frame FIFO commit acknowledge
     - two-flop
     - delay below one destination period
   * - ``clock_core``
     - receive *p*
     - receive frame FIFO read pointer (10 bits)
     - Gray-coded pointer, two-flop
     - skew between bits below one source period
   * - receive *p*
     - ``clock_core``
     - receive frame words, through the EBR
     - RAM read behind the synchronized pointer
     - settled within two destination periods
   * - receive *p*
     - ``clock_core``
     - receive status FIFO write pointer (6 bits)
     - Gray-coded pointer, two-flop
     - skew between bits below one source period
   * - ``clock_core``
     - receive *p*
     - receive status FIFO read pointer (6 bits)
     - Gray-coded pointer, two-flop
     - skew between bits below one source period
   * - receive *p*
     - ``clock_core``
     - receive status entries, from LUT RAM
     - RAM read behind the synchronized pointer
     - settled within two destination periods
   * - receive *p*
     - ``clock_core``
     - receive clock activity, toggled every fourth edge
     - two-flop
     - delay below one destination period
   * - ``clock_core``
     - receive *p*
     - port core reset, to the activity toggle
     - reset synchronizer
     - none, asynchronous assertion
   * - ``clock_core``
     - receive *p*
     - receive hold, to the receive MAC and the write sides of both receive FIFOs
     - reset synchronizer
     - none, asynchronous assertion
   * - ``clock_reference``
     - ``clock_core``
     - receive reset request of the RESET register
     - two-flop
     - delay below one destination period
   * - ``clock_core``
     - ``clock_tx``
     - transmit FIFO commit request
     - two-flop
     - delay below one destination period
   * - ``clock_core``
     - ``clock_tx``
     - transmit FIFO committed write pointer, held (10 bits)
     - handshake, data held
     - settled within two destination periods
   * - ``clock_tx``
     - ``clock_core``
     - transmit FIFO commit acknowledge
     - two-flop
     - delay below one destination period
   * - ``clock_tx``
     - ``clock_core``
     - transmit FIFO read pointer (10 bits)
     - Gray-coded pointer, two-flop
     - skew between bits below one source period
   * - ``clock_core``
     - ``clock_tx``
     - transmit frame words, through the EBR
     - RAM read behind the synchronized pointer
     - settled within two destination periods
   * - ``clock_core``
     - ``clock_tx``
     - short gap select of the paired hold buffer
     - two-flop
     - delay below one destination period
   * - ``clock_tx``
     - ``clock_core``
     - frame sent toggle, removed by synthesis because the port output is unused
     - two-flop
     - delay below one destination period
   * - ``clock_core``
     - ``clock_tx``
     - port core reset, to the transmit side of the transmit FIFO
     - reset synchronizer
     - none, asynchronous assertion
   * - ``clock_tx``
     - ``clock_core``
     - transmit reset, to the core side of the transmit FIFO
     - reset synchronizer
     - none, asynchronous assertion
   * - ``clock_core``
     - ``clock_tx``
     - port core reset, to the frame sent toggle, removed with it
     - reset synchronizer
     - none, asynchronous assertion
   * - ``clock_core``
     - ``clock_sdram``
     - command FIFO write pointer (5 bits)
     - Gray-coded pointer, two-flop
     - skew between bits below one source period
   * - ``clock_sdram``
     - ``clock_core``
     - command FIFO read pointer (5 bits)
     - Gray-coded pointer, two-flop
     - skew between bits below one source period
   * - ``clock_core``
     - ``clock_sdram``
     - commands, from LUT RAM
     - RAM read behind the synchronized pointer
     - settled within two destination periods
   * - ``clock_core``
     - ``clock_sdram``
     - write FIFO write pointer (10 bits)
     - Gray-coded pointer, two-flop
     - skew between bits below one source period
   * - ``clock_sdram``
     - ``clock_core``
     - write FIFO read pointer (10 bits)
     - Gray-coded pointer, two-flop
     - skew between bits below one source period
   * - ``clock_core``
     - ``clock_sdram``
     - write data, through the EBR
     - RAM read behind the synchronized pointer
     - settled within two destination periods
   * - ``clock_sdram``
     - ``clock_core``
     - read FIFO write pointer (10 bits)
     - Gray-coded pointer, two-flop
     - skew between bits below one source period
   * - ``clock_core``
     - ``clock_sdram``
     - read FIFO read pointer (10 bits)
     - Gray-coded pointer, two-flop
     - skew between bits below one source period
   * - ``clock_sdram``
     - ``clock_core``
     - read data, through the EBR
     - RAM read behind the synchronized pointer
     - settled within two destination periods
   * - ``clock_sdram``
     - ``clock_core``
     - initialization done, for channel ready
     - two-flop
     - delay below one destination period
   * - ``clock_sdram``
     - ``clock_core``
     - SDRAM reset, into the channel's core-side reset
     - two-flop
     - delay below one destination period
   * - ``clock_core``
     - ``clock_sdram``
     - channel core reset, into the channel's SDRAM-side reset
     - two-flop, fed through logic
     - delay below one destination period
   * - ``clock_sdram``
     - ``clock_core``
     - SDRAM reset, to the channel's core-side reset synchronizer
     - reset synchronizer
     - none, asynchronous assertion
   * - ``clock_reference``
     - ``clock_core``
     - configuration request
     - two-flop
     - delay below one destination period
   * - ``clock_core``
     - ``clock_reference``
     - configuration acknowledge
     - two-flop
     - delay below one destination period
   * - ``clock_reference``
     - ``clock_core``
     - configuration registers (200 bits)
     - handshake, data held
     - settled within two destination periods
   * - ``clock_reference``
     - ``clock_core``
     - tick (32 bits)
     - Gray-coded pointer, two-flop
     - skew between bits below one source period
   * - ``clock_reference``
     - ``clock_core``
     - counter read request
     - two-flop
     - delay below one destination period
   * - ``clock_reference``
     - ``clock_core``
     - counter read offset (8 bits)
     - handshake, data held
     - settled within two destination periods
   * - ``clock_core``
     - ``clock_reference``
     - counter read acknowledge
     - two-flop
     - delay below one destination period
   * - ``clock_core``
     - ``clock_reference``
     - counter read data (32 bits)
     - handshake, data held
     - settled within two destination periods
   * - ``clock_core``
     - ``clock_reference``
     - receive clock loss flags (4 bits)
     - two-flop
     - delay below one destination period
   * - ``clock_reference``
     - ``clock_core``
     - receive clock loss acknowledge (4 bits)
     - two-flop
     - delay below one destination period
   * - ``clock_core``
     - ``clock_reference``
     - status levels: tracking, clearing, channel ready, receive clock present
     - two-flop, fed through logic
     - delay below one destination period
   * - ``clock_core``
     - ``clock_reference``
     - heartbeat progress toggle
     - two-flop
     - delay below one destination period
   * - ``clock_core``
     - ``clock_reference``
     - heartbeat pending work
     - two-flop
     - delay below one destination period
   * - ``clock_reference``
     - ``clock_core``
     - core reset request
     - reset synchronizer
     - none, asynchronous assertion
   * - ``clock_reference``
     - ``clock_tx``
     - transmit reset request
     - reset synchronizer
     - none, asynchronous assertion
   * - ``clock_reference``
     - ``clock_sdram``
     - SDRAM reset request
     - reset synchronizer
     - none, asynchronous assertion

A frame FIFO's committed write pointer moves by all the words of a frame
at a commit, so it crosses by a handshake rather than as a Gray code (see
"FIFOs" under "RGMII port"). Its request and acknowledge are two-flop
crossings, and the holding register is held data, loaded by the reader two
edges after the first stage samples the request.

The first stages of ``synchronizer``, ``async_fifo`` and the channel's
three level synchronizers carry ``async_reg``, and the other synchronizers
do not. The placement does not keep the two stages of a synchronizer
together, and the routed path between them is timed as a path of the
destination clock.

``tools/check_crossings.py`` reads a routed netlist and finds every path
from a register, LUT RAM or block RAM output of one clock, through any
LUTs, to a register input of another clock, each clock pin traced through
the global buffers to its PLL output or pin. It fails on a path that no row
names, on a row without a path unless the row expects none, on a bound not
met, on logic before a synchronizer that does not allow it, on a row whose
pointer is marked as moving by more than one step, and on a clock net left
without routing. The
table above is generated from ``constraints/crossings.csv``, which adds to
each row the cell names that identify its paths, and
``tools/check_crossings.py table --spec`` compares the two. nextpnr's own
cross-domain report names only the worst path of each clock pair, and its
``set_false_path`` has no effect, so the check walks the netlist itself.

Delays are the arrival times of nextpnr's detailed timing report where it
gives them. Otherwise they are computed from the pips of the routed nets
with the interconnect classes and cell delays of the Trellis timing data
for speed grade 8, which is the model nextpnr times with. On the two-clock
test design of the check, built from the FIFO and handshake RTL of
``3a74cd5``, the computed latest arrivals agree with nextpnr's within 5 ps,
and nextpnr's earliest arrivals are up to 0.1 ns later than the computed
ones, so the computed skews are the larger. Neither source gives the
primary clock network a delay, so no figure includes a difference in clock
insertion.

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
