# Committed write pointer of the frame FIFOs

The committed pointer of both frame FIFOs was first made to cross as a
published copy that walked one word per cycle, and then by a handshake.
Every figure was taken on the work tree of `e8a55ce` with the changes of
this record to `rtl/frame_fifo.v`, `constraints/crossings.csv` and the
specification, not yet committed, and with other uncommitted edits in files
this record does not touch. "Gray" below is `rtl/frame_fifo.v` of
`e8a55ce`, which still has the original crossing, and the walking pointer's
bench figures come from a copy of its RTL. The walking pointer's unit
timing and size were taken on the work tree of `2054bf6` when it was
written.

## Cause

A frame FIFO sent its committed write pointer to the reading clock as a
Gray code through a two-flop synchronizer. A commit moves that pointer by
all the words of a frame in one writing cycle, so several Gray bits changed
at once. A reading edge that fell while they changed could take some bits
old and some new and decode a pointer that was never written, possibly past
the committed words. On the receive side the fetch could then take words of
the frame still being written, and the level could let the port show a
good status before its words had reached the output slots.

## First fix: a walking pointer

The committed pointer stayed on the writing side, and a published copy
stepped one word per writing cycle towards it, so its Gray code changed in
one bit at a time. That was correct, but the last word of a frame of *W*
words reached the reader *W* writing cycles after the commit: 191 RXC
cycles (1.53 us) for a 1,526-byte frame. The latency budget grew from 43.9
to 45.6 us and the verdict delay allowance shrank from 6 to 4.4 us. A frame
committed less than *W* RXC cycles before RXC stopped was lost, which broke
the rule that the reader receives every frame committed before a clock
loss. The unit grew from 533 to 553 flip-flops.

## Second fix: a handshake

The writer copies the committed pointer into `commit_held` and toggles
`commit_request`. The reader takes the request through `request_crossing`,
loads `commit_held` into `visible_pointer` two edges after the first stage
samples the change, and toggles `commit_acknowledge`, which returns through
`acknowledge_crossing`. `commit_held` changes only while the request and
the synchronized acknowledge agree. A commit that finds the handshake idle
is sent at its own writing edge, so such a commit reaches the reader in the
same cycles as the Gray code did. A commit made during a transfer sets
`commit_waiting` and goes with the next transfer, which takes the latest
committed pointer.

The simulation assertion of the first fix (one Gray bit per step) is
replaced by one on the reader's side. At every load it stops when the step
from the old view exceeds the FIFO depth ("moved backward") or goes past
the committed pointer that the writer held when the request was sent
("moved past the commit of its request"). That pointer is recorded from
the committed pointer's next value, written out apart from the path into
`commit_held`.

The crossing rows of both FIFOs are now a request and an acknowledge (kind
"two-flop", bound "period") and the held pointer (kind "handshake data",
bound "settled"). The specification's table was regenerated. The table
check failed while the specification still held the rows of the first fix,
then passed:

```
doc/specification.rst: the Clock crossings table differs from constraints/crossings.csv; regenerate it with tools/check_crossings.py table
doc/specification.rst: the Clock crossings table matches constraints/crossings.csv
```

## Delay

The reader's view follows an idle commit within three reader cycles plus
the sampling of the request, which is below one reader period plus its
path delay. A transfer and its acknowledge take at most three cycles of
each clock plus both sampling times. A commit made one writing cycle after
a request waits for that round trip and then takes the forward delay again.
With every path delay at its crossing bound of one destination period:

| FIFO | clocks | idle commit | commit during a transfer |
|---|---|---|---|
| receive frames | RXC 125 MHz to `clock_core` 93.75 MHz | below 42.7 ns | below 109.3 ns |
| transmit frames | `clock_core` 93.75 MHz to `clock_tx` 125 MHz | below 32.0 ns | below 96.0 ns |

The round trip is below 74.7 ns in both FIFOs, at most 9 RXC or 6 core
cycles. Good receive frames end at least 65 RXC cycles apart, and a 60-byte
transmit frame takes 8 core cycles to write, so back-to-back commits of
minimum-size frames always find the handshake idle. Only transmit frames of
40 bytes or less can meet a transfer in flight.

A bench of the FIFO alone (Icarus, zero path delay) wrote frames back to
back, checked every word read against the committed frames and timed each
commit to the change of `visible_pointer`. It ran 3 seeds of 300 to 3,000
frames per case, with 1 to 3-word frames, 8-word frames, 1 to 191-word
frames with discards and resets, and a reader that takes one word in four.
All 48 runs passed, also at 400 ns against 10.67 ns and 8 ns against 40 ns.
At the two clock pairs of the design:

| clocks | 8-word frames, in flight | worst idle | worst in flight | bound at zero path delay |
|---|---|---|---|---|
| write 8 ns, read 10.667 ns | 0 of 9,000 | 32.00 ns | 71.99 ns | 32.00 and 80.00 ns |
| write 10.667 ns, read 8 ns | 0 of 9,000 | 24.00 ns | 61.33 ns | 24.00 and 69.33 ns |

With 5-word frames at the transmit pair no commit met a transfer, and with
4-word frames 2,334 of 3,000 did. An earlier version of the bench released
the reader's reset before the writer's had started, and the assertion
stopped it with "moved backward", which is the case the reset rule below
excludes.

A bench on the port's test harness (Verilator) sent 40 frames of 1,526
bytes each way. The reader pointer is observed at the reader edge after it
changes, so those two rows are one reader cycle late:

| delay | Gray | walking pointer | handshake |
|---|---|---|---|
| receive commit to `visible_pointer` seen | 32.2 to 42.4 ns | 1,562.4 to 1,569.8 ns | 32.2 to 42.4 ns |
| receive commit to `rx_status_valid` | 53.5 to 63.7 ns | 1,583.8 to 1,591.1 ns | 53.5 to 63.7 ns |
| transmit commit to `visible_pointer` seen | 24.4 to 31.8 ns | 2,061.9 to 2,069.1 ns | 24.4 to 31.8 ns |
| transmit commit to TX_CTL rising at the pin | 64.4 to 71.8 ns | 75.1 to 82.6 ns | 64.4 to 71.8 ns |

The end of carrier at the pins comes 34.0 ns before the receive commit in
every frame.

## Latency budget

The rows of "Hold buffer and transmit" are back to 12.3, 2.1, 15.0, 12.4
and 2.1 us, 43.9 us in total, and the verdict delay allowance to 6 us. A
1,526-byte frame always finds the handshake idle. Its crossing fits the
rounding of the rows that hold it:

| rows | exact part | rounding | crossing bound |
|---|---|---|---|
| receive store and forward, parser and hold buffer write (14.4 us) | 1,534 byte times and 191 core cycles, 14.309 us | 91 ns | 42.7 ns |
| copy into the transmit FIFO (2.1 us) | 191 core cycles, 2.037 us | 63 ns | 32.0 ns |

The fixed stages around the crossing are those of the Gray code, and they
are larger than the crossing. From the end of carrier to `rx_status_valid`
takes 87.5 to 97.7 ns, up to 7 ns more than the receive rounding before any
parser stage. From the transmit commit to TX_CTL takes up to 71.8 ns, 9 ns
more than the copy row's rounding. These figures are the same as before the
first fix, so the rows were already that tight when they were written.

## Receive clock loss

A commit whose request has left needs no further RXC edge, because the
request toggle and `commit_held` stay still and the core side loads them
within four core cycles, while the view freezes 60 to 72 core cycles after
the last RXC edge. A commit made during a transfer would need RXC edges to
sample the acknowledge, but no receive commit can meet a transfer. The
specification's statement that the reader receives exactly the frames
committed before the loss holds again, and its "Receive clock loss"
section under "RGMII port" now gives the reason.

The port bench stopped RXC a given number of edges after the commit of a
1,526-byte frame, then restarted it and sent ten frames:

| RTL | edges after the commit | statuses | bytes |
|---|---|---|---|
| Gray | 0, 50 | 1 | 1,522 |
| walking pointer | 0, 50 | 0 | 0 |
| walking pointer | 200 | 1 | 1,522 |
| handshake | 0, 1, 50 | 1 | 1,522 |

Every run delivered the ten later frames. The read side must be in reset
by the time the write reset clears `commit_held`, or it may load the
cleared value. Both FIFOs of the port meet this. The core side's reset
rises with the hold itself, and in the transmit pair the `clock_tx` side's
reset input rises about 5 ns before the third core edge at which the core
side clears.

## Planted faults

Each fault was planted in a copy of `rtl/frame_fifo.v`:

| fault | run | result |
|---|---|---|
| a commit during a transfer also loads `commit_held` | FIFO bench, 1 to 3-word frames, both clock pairs | stops at 208 and 268 ns, "moved past the commit of its request" |
| the same | `test_rgmii_padding` | stops at 219.7 us, same message |
| the pointer is sent with every accepted word | `test_rgmii_receive` | stops at 175.4 us, same message |
| `commit_held` and `commit_request` left out of the write reset | `test_rgmii_clock_loss` | stops at 972.1 us, "moved backward" |
| the same | `test_rgmii_tx_reset` | stops at 200.3 us, "moved past the commit of its request" |
| `visible_pointer` left out of the read reset | `test_rgmii_clock_loss` | the assertion stays silent, the test fails with code 4 on the frames after the recovery |

```
%Fatal: frame_fifo_uncommitted.v:268: Assertion failed in test_rgmii_receive.dut.rx_frame_fifo: frame_fifo: the reader's committed pointer moved past the commit of its request
%Fatal: frame_fifo_noreset.v:264: Assertion failed in test_rgmii_clock_loss.dut.rx_frame_fifo: frame_fifo: the reader's committed pointer moved backward
```

In Icarus the fault without the write reset leaves the request unknown, so
nothing is ever sent and the FIFO bench fails on a full FIFO instead.

## Checks

| check | result |
|---|---|
| `tb/unit/run.sh rgmii` | 8 passed, 0 failed |
| `tb/unit/run_core.sh` | 42 passed, 0 failed |
| `tools/lint.sh` | 10 passed, 0 failed |
| `tests/cases/crossings/run.sh` | 16 passed, 0 failed |
| port development testbench, Icarus | TEST PASSED |

`tools/unit_timing.sh frame_fifo`, in MHz, both clocks aimed at 166.7 MHz.
The Gray figures were taken again with the same commands on the Gray RTL
and equal those taken when the walking pointer was written:

| clock | RTL | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| read clock | Gray | 190.88 | 189.00 | 192.38 | 191.61 |
| | walking pointer | 187.48 | 190.77 | 189.54 | 189.90 |
| | handshake | 192.75 | 192.53 | 188.93 | 191.20 |
| write clock | Gray | 236.52 | 261.44 | 249.56 | 266.17 |
| | walking pointer | 258.80 | 244.14 | 280.90 | 250.75 |
| | handshake | 268.60 | 240.44 | 246.18 | 260.21 |

| unit | flip-flops | LUT4 | CCU2C |
|---|---|---|---|
| Gray | 533 | 338 | 25 |
| walking pointer | 553 | 349 | 30 |
| handshake | 521 | 335 | 25 |

The FIFO alone (65 data bits) was also placed and routed with its clocks on
pins at 125 and 93.75 MHz and read by `tools/check_crossings.py` with a
table of its five crossings:

```
  1 write_clock        read_clock                   1    0.85    0.91    0.07     0 report   below 10.67 ns (one destination period): ok
  2 write_clock        read_clock                  10    0.84    0.97    0.12     0 report   below 21.33 ns (two destination periods): ok
  3 read_clock         write_clock                  1    0.84    0.91    0.07     0 report   below 8.00 ns (one destination period): ok
  4 read_clock         write_clock                 10    0.70    1.12    0.42     0 report   skew below 10.67 ns (one source period): ok
crossings: pass, 0 failure(s)
```

`commit_held` drives `visible_pointer` with no LUT between them. Without the
held pointer's row the same netlist fails with
`crossing not in the table: commit_held_TRELLIS_FF_Q_2 (write_clock) -> visible_pointer_TRELLIS_FF_Q_1.M (read_clock)`.

## Not checked

- The whole design was not placed and routed, so the new rows have not met
  a routed netlist of the design. Their cell names come from the
  synthesized unit.
- The top-level testbench and the full-length runs were not run, so the
  added latency has not been measured with the handshake.
- The budget rows are tight around the fixed stages as shown above. That
  was not changed here.
- The FIFO bench, the port delay bench, the clock stop bench and the
  planted copies are in `build/commit_handshake/` and are not part of the
  repository.
