Interface manual
================

The host controls the fragment tracker through 32-bit registers at 16-bit
word addresses, reached over a quad SPI bus. The register block runs on the
25 MHz reference clock. It holds the configuration and sends it to the core
clock domain as one snapshot, keeps the tick counter that times expiry,
forwards counter reads to the statistics block in the core domain, and
drives the resets of every clock domain, the MDIO bus and PHY resets, the
heartbeat and the host interrupt.

In this manual *T*\ :sub:`ref` is the reference clock period of 40 ns and a
core cycle is 10.67 ns (93.75 MHz).

.. contents::
   :local:
   :depth: 1

Host bus
--------

The bus is a quad SPI slave in mode 0. The clock (``qspi_clock``) idles low,
both sides sample the data lines on its rising edge and change them after
its falling edge. Every phase of a transaction uses all four data lines
(``qspi_data``), four bits per clock with the most significant nibble
first. A transaction starts when ``qspi_select_n`` falls and ends when it
rises, which may happen at any point.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 15 15 70

   * - code
     - name
     - effect
   * - 0x02
     - write
     - writes 32-bit words from the given address upwards
   * - 0x0B
     - read
     - reads 32-bit words from the given address upwards

.. list-table:: Transaction layout
   :header-rows: 1
   :widths: 25 20 20 35

   * - phase
     - clocks
     - driven by
     - content
   * - instruction
     - 2
     - host
     - 0x02 or 0x0B
   * - address
     - 4
     - host
     - word address, bits 15:0
   * - write data
     - 8 per word
     - host
     - any number of words
   * - dummy
     - 4
     - nobody
     - read only
   * - read data
     - 8 per word
     - device
     - any number of words

A write takes effect when the eighth nibble of a word has been clocked in.
The address then increments, so a burst writes consecutive registers. A
read returns the word at the address and continues with the following
addresses for as long as the host keeps clocking. The address wraps from
0xFFFF to 0x0000. A word that is cut short by the rise of
``qspi_select_n`` is discarded, and the words before it stay written.

The device drives the data lines only in the read data phase. It starts
after the falling clock edge that follows the fourth dummy clock and stops
when ``qspi_select_n`` rises. The host must stop driving the data lines
before that falling edge. A transaction with any other instruction is
ignored until ``qspi_select_n`` rises, and the device does not drive the
data lines during it. After a board reset the slave decodes a transaction
only once it has seen ``qspi_select_n`` high, so a transaction already under
way when the reset ends is ignored in the same way. Select high during the
reset counts, so a transaction may start in the first reference cycle after
the reset ends.

To keep the data lines busy the device fetches each word while the previous
one is being shifted out, so a read burst fetches up to two words beyond
the last word the host clocks in. Reads have no side effects, so the extra
fetches are invisible to the host, but a counter read is still sent to the
statistics block for each of them.

Timing
~~~~~~

Every bus input passes two flip-flops of the reference clock before it is
used, and a third flip-flop finds the clock edges. An edge on
``qspi_clock`` is therefore acted on two to three reference periods after it
occurs. Write data is taken from the reference edge that first samples the
clock high, which lies within one reference period after the rising edge. A
read nibble is loaded into the output register on the edge after the
falling clock edge has been found, so it reaches the pin between
2 *T*\ :sub:`ref` + *t*\ :sub:`out` and 3 *T*\ :sub:`ref` + *t*\ :sub:`out`
after the falling edge. The output delay *t*\ :sub:`out` of a slow-slew
LVCMOS33 pad and its board trace is assumed to be at most 12 ns, and the
host's input setup time *t*\ :sub:`su` is assumed to be at most 8 ns.

.. list-table:: Bus timing
   :header-rows: 1
   :widths: 12 48 12 12 16

   * - symbol
     - parameter
     - min
     - max
     - note
   * - *f*\ :sub:`clk`
     - ``qspi_clock`` frequency
     -
     - 3.125 MHz
     - 8 *T*\ :sub:`ref`
   * - *t*\ :sub:`low`
     - clock low time
     - 140 ns
     -
     -
   * - *t*\ :sub:`high`
     - clock high time
     - 80 ns
     -
     -
   * - *t*\ :sub:`ds`
     - data setup before the rising edge
     - 10 ns
     -
     -
   * - *t*\ :sub:`dh`
     - data hold after the rising edge
     - 60 ns
     -
     -
   * - *t*\ :sub:`css`
     - select low before the first rising edge
     - 80 ns
     -
     -
   * - *t*\ :sub:`csh`
     - select low after the last rising edge
     - 80 ns
     -
     -
   * - *t*\ :sub:`csw`
     - select high between transactions
     - 160 ns
     -
     -
   * - *t*\ :sub:`v`
     - read data valid after the falling edge
     -
     - 132 ns
     - assumed *t*\ :sub:`out`
   * - *t*\ :sub:`ho`
     - read data hold after the falling edge
     - 80 ns
     -
     -
   * - *t*\ :sub:`dis`
     - data lines released after select rises
     -
     - 132 ns
     - assumed *t*\ :sub:`out`

The low time sets the clock rate. Read data must be valid at the host before
the next rising edge, so the low time must be at least
3 *T*\ :sub:`ref` + *t*\ :sub:`out` + *t*\ :sub:`su` = 120 + 12 + 8 = 140 ns.
The high time must cover the reference period in which write data is
sampled and a second period for the synchronizer's uncertainty, 80 ns. A
host with an even duty cycle therefore needs a period of at least 280 ns
(3.57 MHz). The maximum is set to 3.125 MHz, eight reference periods, which
leaves 20 ns of the 160 ns low time for the tolerance of both clocks and the
host's duty-cycle error. The select high time covers the release of the data
lines, so the host can drive the next instruction at once.

Dummy clocks
~~~~~~~~~~~~

The dummy clocks give a counter read time to reach the statistics block in
the core domain and come back. The worst case runs from the reference cycle
in which the last address nibble is decoded to the cycle in which the answer
is in the slave's word buffer.

.. list-table:: Counter read latency
   :header-rows: 1
   :widths: 60 40

   * - step
     - worst case
   * - read request taken and raised towards the core
     - 2 reference cycles, 80 ns
   * - request synchronized and passed to the statistics block
     - 4 core cycles, 43 ns
   * - statistics block answers
     - 16 core cycles, 171 ns
   * - answer held and acknowledge raised
     - 1 core cycle, 11 ns
   * - acknowledge synchronized into the reference domain
     - 3 reference cycles, 120 ns
   * - answer passed to the word buffer
     - 2 reference cycles, 80 ns
   * - total
     - 505 ns

The first data nibble is loaded at the falling edge after the last dummy
clock. With *d* dummy clocks at the maximum clock rate that edge follows the
last address edge by (*d* + 0.5) x 320 ns, less one reference period of
detection uncertainty. One dummy clock gives 440 ns, which is too short.
Four give 1,400 ns. That is more than twice the 676 ns of the longest case,
in which the statistics block never answers and the core side gives up after
32 core cycles, so four dummy clocks are used.

Register map
------------

Registers are 32 bits wide. Bits that are not listed read as 0 and ignore
writes. Unused addresses read as 0 and ignore writes.

.. list-table:: Registers
   :header-rows: 1
   :widths: 14 18 8 12 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``IDENTITY``
     - RO
     - 0x49504652
     -
   * - 0x0001
     - ``VERSION``
     - RO
     - 0x00010000
     -
   * - 0x0002
     - ``CONTROL``
     - RW
     - 0
     - [0] enable, [1] policy (0 drops the new datagram, 1 evicts the
       occupant), [2] bypass action (0 pass, 1 drop)
   * - 0x0003
     - ``STATUS``
     - RO
     -
     - [0] tracking (every channel tracks), [1] clearing (any bank
       clears), [7:4] channel ready, [11:8] receive
       clock present, [12] core PLL locked, [13] SDRAM PLL locked
   * - 0x0004
     - ``TIMEOUT``
     - RW
     - 1000
     - [15:0] timeout in ticks, where 0 acts as 1
   * - 0x0005
     - ``TABLE_BITS``
     - RW
     - 20
     - [4:0] log2 of the slots per channel, 8 to 20. The 2^n slots form
       2^(n-2) table sets of four ways.
   * - 0x0006
     - ``TICK_PERIOD``
     - RW
     - 25000
     - [15:0] reference cycles per tick, at least 16
   * - 0x0007
     - ``SCAN_INTERVAL``
     - RW
     - 352
     - [15:0] core cycles between two scanner visits in each channel, at
       least 16. Each visit covers one table set.
   * - 0x0008 to 0x000B
     - ``HASH_KEY0`` to ``HASH_KEY3``
     - RW
     - 0
     - hash key bits 31:0 at 0x0008 up to bits 127:96 at 0x000B
   * - 0x000C
     - ``GAP_BYTES``
     - RW
     - 2048
     - [15:0] hold buffer backlog in bytes above which the transmit gap is
       shortened
   * - 0x000D
     - ``GAP_AGE``
     - RW
     - 1406
     - [15:0] expected wait of the head frame in core cycles, its age plus 8
       cycles a word in the transmit FIFO, above which the transmit gap is
       shortened (15 us)
   * - 0x000E
     - ``RESET``
     - RW
     - 0
     - a set bit holds a domain in reset: [0] core, [4:1] SDRAM channel 0
       to 3, [8:5] receive port 0 to 3, [9] transmit
   * - 0x000F
     - ``TICK``
     - RO
     - 0
     - [31:0] current tick
   * - 0x0010
     - ``MDIO_COMMAND``
     - RW
     - 0
     - [15:0] write data, [20:16] register, [25:21] PHY address, [26] read,
       [31] busy (read only)
   * - 0x0011
     - ``MDIO_DATA``
     - RO
     - 0
     - [15:0] data of the last read
   * - 0x0012
     - ``PHY_RESET``
     - RW
     - 0
     - [3:0] a set bit *p* holds PHY *p* in reset
   * - 0x0013
     - ``INTERRUPT_STATUS``
     - RW1C
     - 0
     - [3:0] receive clock of port *p* lost, [4] PLL lock lost, [5]
       heartbeat stopped, [9:6] interrupt line of PHY *p* low
   * - 0x0014
     - ``INTERRUPT_ENABLE``
     - RW
     - 0
     - the bits of ``INTERRUPT_STATUS``
   * - 0x0015
     - ``LED``
     - RW
     - 0
     - [7:0] the ``led`` outputs
   * - 0x0100 + 16 *p* + *r*
     - ``VERDICT_COUNT``
     - RO
     - 0
     - frames from ingress port *p* with verdict reason *r*
   * - 0x0140
     - ``EXPIRED_COUNT``
     - RO
     - 0
     - open contexts expired, each counted once, when a scanner visit or a
       fragment of its own datagram first finds it past the timeout or when
       a new datagram replaces it. One visit can count up to four, one per
       way.
   * - 0x0141
     - ``EVICTED_COUNT``
     - RO
     - 0
     - live contexts evicted, under the evict policy, by a new datagram
       that found all four ways of its set live
   * - 0x0142
     - ``TAKEOVER_COUNT``
     - RO
     - 0
     - complete contexts taken over by a new datagram that found no free
       or expired way in its set
   * - 0x0180 + 16 *p* + *k*
     - ``PORT_COUNT``
     - RO
     - 0
     - port counter *k* of port *p*, *k* from 0 to 8

Writes to a read-only register are ignored. A write of 1 to a bit of
``INTERRUPT_STATUS`` clears it, and a write of 0 leaves it. Three registers
limit the value written and read back the limited value.

* ``TABLE_BITS`` takes bits 4:0 of the written word, raises a value below 8
  to 8 and lowers a value above 20 to 20.
* ``TICK_PERIOD`` and ``SCAN_INTERVAL`` take bits 15:0 and raise a value
  below 16 to 16.

``TIMEOUT`` reads back the value written, and 0 is sent to the core as 1.

Scanner interval
~~~~~~~~~~~~~~~~

Each channel's scanner visits one table set every ``SCAN_INTERVAL`` core
cycles, so a revolution over the 2^(n-2) sets of a table of ``TABLE_BITS``
*n* takes 2^(n-2) x ``SCAN_INTERVAL`` core cycles. At the reset value of 352
a revolution of 2^18 sets takes 0.984 s, below the smallest timeout of
1 s. Every set must be visited at least once per timeout, which with a tick
of 3.75 x ``TICK_PERIOD`` core cycles is

   2^(n-2) x ``SCAN_INTERVAL`` <= 3.75 x ``TICK_PERIOD`` x ``TIMEOUT``,

with ``TIMEOUT`` 0 taken as 1 and *n* the table size captured at the last
rising enable. The reset values give 92,274,688 against 93,750,000 core
cycles. Under this condition the 19-bit ages of the table are exact and the
final expiry count does not depend on when the scanner visits. When the
registers break it, ages wrap modulo 2^19, so a context older than 2^18
ticks is judged young and stays in its way beyond its timeout. The reference
model uses the same arithmetic and still agrees with the hardware. The
register block does not check the condition.

Configuration changes
---------------------

``CONTROL``, ``TIMEOUT``, ``TABLE_BITS``, ``SCAN_INTERVAL``, the four
``HASH_KEY`` registers, ``GAP_BYTES`` and ``GAP_AGE`` reach the core as one
snapshot, which the core domain loads into all of its configuration outputs
in the same core cycle. A new snapshot is sent after every write to one of
these registers. It reaches the core at most 1 us after the last rising
clock edge of the written word, while the core domain is out of reset.
Decoding the word and loading the snapshot into the core take up to 300 ns,
and a snapshot already in flight can add one handshake of about 400 ns.
Writes that are at least one word apart on the bus therefore reach the core
one by one and in order.

.. list-table:: Effect of a write under traffic
   :header-rows: 1
   :widths: 28 72

   * - write
     - effect
   * - enable rises
     - The hash key and table size are captured. Every channel starts a
       table clear, and frames that need the table get the bypass verdict
       until the clear of their channel ends.
   * - enable falls
     - Tracking stops. Frames that need the table get the bypass verdict,
       and requests already waiting in a bank get it too, as described in
       the Bypass section of the fragment tracker specification.
   * - ``HASH_KEY0`` to ``HASH_KEY3``, ``TABLE_BITS``
     - The new value reads back at once but reaches the core only with the
       next rising enable. To change the key or the table size the host
       clears enable and sets it again.
   * - ``TIMEOUT``, policy, bypass action
     - The new value applies to every request that a bank applies after the
       value has reached the core. Frames already in flight may be judged
       with either value, so a test that changes these fields under traffic
       gets no fixed order between the change and its frames. A raise of
       ``TIMEOUT`` leaves a way that a visit has already written as expired
       or free, so the order of a raise and the visits is free.
   * - ``SCAN_INTERVAL``
     - Applies to the scanners' visits from the cycle it reaches the core.
   * - ``GAP_BYTES``, ``GAP_AGE``
     - Apply at once, from the cycle they reach the core. They change only
       the transmit gap, never a verdict.
   * - ``TICK_PERIOD``
     - Applies in the reference domain from the next cycle. A tick period
       in progress ends when its count reaches the new value, or in the
       next cycle if the count has already passed it.
   * - ``RESET``
     - Holds the selected domains in reset while the bit is set, as
       described under Resets.

A write to ``CONTROL`` that leaves enable set is not a rising enable, so it
changes the policy or bypass action without a table clear.

Counters
--------

Counters are 32 bits wide, wrap, and are kept by the statistics block in the
core domain. A core reset clears them. Reading a counter does not change it.
The value returned is the count at some core cycle between the fetch of the
word and the driving of its first nibble. The first word of a read is
fetched when its address has been decoded, and every later word when the
word before it starts to shift out. Counter values are
fixed only once the traffic has drained, as the specification describes
under Events and counters.

.. list-table:: Verdict counter reasons
   :header-rows: 1
   :widths: 10 40 50

   * - *r*
     - reason
     - note
   * - 0
     - ``PASS_NONFRAGMENT``
     -
   * - 1
     - ``PASS_FRAGMENT``
     -
   * - 2
     - ``OVERLAP``
     -
   * - 3
     - ``DUPLICATE``
     -
   * - 4
     - ``TOO_LONG``
     -
   * - 5
     - ``TOO_MANY_RANGES``
     -
   * - 6
     - ``EXPIRED``
     -
   * - 7
     - ``DATAGRAM_DROPPED``
     -
   * - 8
     - ``TABLE_FULL``
     -
   * - 9
     - ``MALFORMED``
     -
   * - 10
     - ``BYPASS_PASS``
     -
   * - 11
     - ``BYPASS_DROP``
     -
   * - 12
     - ``HOLD_OVERFLOW``
     -
   * - 13
     - ``SHORT_TRANSPORT``
     - reserved for the transport header rule
   * - 14
     - ``HEADER_OVERWRITE``
     - reserved for the transport header rule
   * - 15
     - reserved
     - never issued

.. list-table:: Port counters
   :header-rows: 1
   :widths: 10 90

   * - *k*
     - counts
   * - 0
     - good frames received
   * - 1
     - bytes of good frames received
   * - 2
     - frames received with an FCS error
   * - 3
     - frames received with an illegal length
   * - 4
     - frames received with a receive error
   * - 5
     - frames lost to a full receive FIFO
   * - 6
     - frames transmitted
   * - 7
     - bytes transmitted
   * - 8
     - losses of the receive clock

The addresses 0x0143 to 0x017F, 0x0180 + 16 *p* + 9 to 0x0180 + 16 *p* +
15 and 0x01C0 to 0x01FF are unused and read as 0 without a request to the
statistics block. While the core domain is held in reset a counter reads as
0 and no request is sent. A read whose answer is still due when a core
reset begins returns 0, and the request is dropped. A read that meets the
end of a core reset returns either 0 or the count.

Tick
----

The tick counter runs in the reference domain. It advances by one every
``TICK_PERIOD`` reference cycles, 1 ms at the reset value, and wraps after
2^32 ticks. ``TICK`` returns its current value. A board reset sets it to 0,
and no other reset changes it.

The core sees the tick as ``core_tick`` through a Gray-coded crossing. Ticks
are at least 16 reference cycles apart, so ``core_tick`` changes by exactly
one whenever it changes, never steps back, and lags the reference count by
at most 100 ns. The core side has no reset, so a core reset does
not disturb ``core_tick``.

Resets
------

Every clock domain has its own reset output. A reset is asserted without
waiting for the domain's clock and released on the second rising edge of
the domain's own clock after its sources have cleared.

.. list-table:: Reset outputs
   :header-rows: 1
   :widths: 28 18 54

   * - output
     - released by
     - asserted by
   * - ``reset_reference``
     - ``clock_reference``
     - board reset
   * - ``reset_core``
     - ``clock_core``
     - board reset, core PLL unlocked, ``RESET`` [0]
   * - ``reset_tx``
     - ``clock_tx``
     - board reset, core PLL unlocked, ``RESET`` [9]
   * - ``reset_sdram`` [*c*]
     - ``clock_sdram``
     - board reset, SDRAM PLL unlocked, ``RESET`` [1 + *c*]
   * - ``port_rx_reset_request`` [*p*]
     - ``clock_reference``
     - board reset, ``RESET`` [5 + *p*]

``board_reset_n`` and the loss of a PLL lock assert their resets directly. A
domain clocked by a PLL stays in reset until the lock has been high for 256
consecutive reference cycles (10.24 us), because the lock output can chatter
while the loop settles. A ``RESET`` bit asserts its reset within two
reference cycles of the write. ``port_rx_reset_request`` is a level in the reference
domain. Each port synchronizes it into the core clock, and the port's clock
monitor holds the receive side in reset from there, because the receive
clock may be stopped. A receive reset is not a clock loss, so it is not
counted in ``PORT_COUNT`` counter 8, sets no interrupt and shows ``STATUS``
[8 + *p*] low while the port is held.

A ``RESET`` bit holds its own domain only. Logic that spans two domains,
such as a crossing FIFO, must combine the resets of both sides itself.

A reset of the core domain has these effects at the registers.

* The configuration outputs return to their reset values, with enable
  clear. The configuration in force is sent again once the reset ends,
  with the hash key and table size of the last rising enable, so a set
  enable rises again in the core and starts a table clear.
* Counters are cleared and read as 0 while the reset lasts.
* The heartbeat counts the reset as pending work without progress.

The register block itself and the tick are reset only by ``board_reset_n``.

PHY reset
~~~~~~~~~

``phy_reset_n`` [*p*] is low from board reset until 250,002 reference
cycles (10 ms) after ``reset_reference`` is released. From then on it is
the inverse of ``PHY_RESET`` [*p*] and follows a write within two reference
cycles.

MDIO
----

The MDIO master sends IEEE 802.3 clause 22 frames. ``mdio_clock`` (MDC)
runs continuously at 2.5 MHz, made from a clock enable of the reference
domain, 200 ns high and 200 ns low. The master changes MDIO after the
falling edge of MDC, so the PHY sees 200 ns of setup and hold. It samples
read data as the pin stands at the rising edge of MDC, 400 ns after the
previous rising edge, which leaves 100 ns beyond the 300 ns output delay
that clause 22 allows the PHY. MDIO is released between frames and relies
on the board's pull-up.

.. list-table:: Frame
   :header-rows: 1
   :widths: 25 15 60

   * - field
     - bits
     - content
   * - preamble
     - 32
     - all ones
   * - start
     - 2
     - 01
   * - opcode
     - 2
     - 10 read, 01 write
   * - PHY address
     - 5
     - ``MDIO_COMMAND`` [25:21]
   * - register
     - 5
     - ``MDIO_COMMAND`` [20:16]
   * - turnaround
     - 2
     - 10 for a write, released for a read
   * - data
     - 16
     - ``MDIO_COMMAND`` [15:0] for a write, from the PHY for a read

A write to ``MDIO_COMMAND`` while busy is clear stores bits 26:0, sets busy
and starts a frame at the next falling edge of MDC, within 400 ns. A frame
takes 64 MDC periods (25.6 us), and busy clears at the falling edge after
its last bit. A write while busy is set is ignored and leaves the register
unchanged. A read frame stores its data in ``MDIO_DATA`` when it ends. The
turnaround bit of the PHY is not checked, so a missing PHY reads as 0xFFFF.

Heartbeat
---------

The ``heartbeat`` output toggles every 1 ms while the core makes progress or
has no work pending. The millisecond comes from a divider of 25,000
reference cycles that starts at board reset, independent of
``TICK_PERIOD``. The core reports progress by toggling ``core_progress``
whenever a frame leaves a hold buffer by its verdict (a frame dropped with
``HOLD_OVERFLOW`` is not progress), and pending work on the level
``core_pending``, which is high while a receive status waits for a parser,
a request waits at the head of a crossbar queue or any hold buffer holds a
frame.

A stall begins when work is pending and no progress toggle arrives. The
output then toggles once more at the eleventh millisecond boundary after the
stall began, between 10 ms and 11 ms into it, and then holds its level. The
heartbeat restarts at the first millisecond boundary after a progress
toggle or after pending work clears. A core domain held in reset counts as
pending work without progress. During board reset the output is low.

Interrupt
---------

``host_interrupt_n`` is low while any bit of ``INTERRUPT_STATUS`` is set
together with its bit in ``INTERRUPT_ENABLE``. It follows both registers
one reference cycle later.

.. list-table:: Interrupt sources
   :header-rows: 1
   :widths: 12 88

   * - bit
     - set when
   * - 0 to 3
     - the core reports that the receive clock of port *p* was lost
   * - 4
     - the lock of either PLL falls after it had been high
   * - 5
     - the heartbeat stops
   * - 6 to 9
     - ``phy_interrupt_n`` [*p*] of PHY *p* (bit 6 + *p*) is low, sampled
       through a two-flop synchronizer on the reference clock

A status bit stays set until the host writes 1 to it. An event in the same
cycle as the clearing write sets the bit again. A PHY interrupt line is a
level, so its bit is set in every cycle in which the line is low, and a
clear takes effect only after the PHY has released the line (normally after
the host has read the PHY's own interrupt status over MDIO).

Core interface
--------------

The register block meets the core in the core clock domain. Every output in
this table is loaded from one snapshot in one core cycle and holds its reset
value while ``reset_core`` is asserted.

.. list-table:: Configuration outputs
   :header-rows: 1
   :widths: 30 10 60

   * - port
     - width
     - source
   * - ``config_enable``
     - 1
     - ``CONTROL`` [0]
   * - ``config_policy_evict``
     - 1
     - ``CONTROL`` [1]
   * - ``config_bypass_drop``
     - 1
     - ``CONTROL`` [2]
   * - ``config_timeout``
     - 16
     - ``TIMEOUT``, with 0 sent as 1
   * - ``config_table_bits``
     - 5
     - ``TABLE_BITS`` at the last rising enable
   * - ``config_scan_interval``
     - 16
     - ``SCAN_INTERVAL``
   * - ``config_hash_key``
     - 128
     - ``HASH_KEY3`` to ``HASH_KEY0`` at the last rising enable
   * - ``config_gap_bytes``
     - 16
     - ``GAP_BYTES``
   * - ``config_gap_age``
     - 16
     - ``GAP_AGE``
   * - ``core_tick``
     - 32
     - the tick

The status inputs ``status_tracking``, ``status_clearing``,
``status_channel_ready`` and ``status_rx_clock_present`` are synchronized
bit by bit into the reference domain for ``STATUS``, so a field that changes
during a read may show a mix of its old and new bits. A pulse on
``event_rx_clock_lost`` [*p*] sets its interrupt bit, and pulses that follow
one another within a few cycles set it once.

A counter read is a one-cycle pulse on ``counter_read_request`` with
``counter_read_address`` set to the register address less 0x0100. The
address holds until the next request, and at most one read is outstanding.
The statistics block must answer with a one-cycle pulse on
``counter_read_valid`` and the count on ``counter_read_data``, 1 to 16
cycles after the request. An answer more than 32 cycles after the request is
ignored, and the host then reads 0.

Top-level ports
---------------

The ports, their balls, banks and I/O standards are listed in the pin and
bank plan. Each RGMII port follows the RGMII timing with the PHY delaying
its receive clock, and each SDRAM channel the SDRAM timing budget of the
fragment tracker specification.

Shared resources
----------------

Where two requests can meet on one table set, cache set or resource, the
outcome is fixed as below, or the order is free and the testbench takes it
from the design. The order of requests from different ports is free, and the
order of requests from one port is fixed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests that meet
     - outcome
   * - two fragments of one port for one table set
     - applied in arrival order
   * - fragments of two ports for one table set (two keys, since the port
       is part of the key)
     - order free; the bank's commit order decides which way each takes,
       which one finds the set full and which way is evicted, and the
       testbench gives that order to the model
   * - a fragment and a scanner visit for one table set
     - order free; the verdicts and the final counts are the same either
       way, given the one-tick bound of the specification
   * - two operations whose table sets share a cache set (the low seven
       set bits)
     - never in the read-modify-write loop together; the second waits
   * - a new request and the waiters of a busy table set
     - the new request joins the back of the set's queue
   * - a fill and the writeback of the same record half in one channel
     - executed in queue order, so the fill reads the written data
   * - a refused request and requests of other ports or the scanner for
       the same bank
     - while it waits, the bank grants only fill returns, replays and
       requests that were refused; refused sources take turns in the order
       ports 0 to 3, scanner, miss status entries, and the holder of the
       turn keeps the write buffer line, command slots or miss status entry
       it lacked, so it is accepted within the bound of the specification's
       "Verdict delay"; which refused source is served first is otherwise
       free, and the testbench takes it from the design
   * - two operations of one bank with dirty victims
     - each takes one of the two write buffer lines in decision order, and
       the victims' words reach the channel in that order, each ahead of
       its writeback command
   * - a writeback queued before tracking is enabled again, and the table
       clear that follows
     - the writeback is executed first and the zero head write of its set
       after it, so the cleared head half is the last write
   * - verdicts of several banks for one port in one cycle
     - queued, order free; the hold buffer releases frames in arrival
       order whatever the order of their verdicts
   * - a register write and a request in flight
     - order free for ``TIMEOUT``, policy and bypass action
   * - a counter read and an increment of the same counter
     - the read returns the count with or without that increment, and the
       increment is never lost
   * - an interrupt event and the host clearing its bit
     - the bit stays set
