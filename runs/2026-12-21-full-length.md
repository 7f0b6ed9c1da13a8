# Full-length runs at the worst rate

`make fullrun` (`tools/full_runs.sh`) runs the cases of `tests/cases/long`
in the top-level testbench and writes a summary per run with per-millisecond
windows, a trend test on each queue depth, refusal share, SDRAM backlog and
busy share, and the limits of 50 us of added latency and 6 us of verdict
delay. Every run starts from a full table, preloaded through the SDRAM
models' backdoor with the state that the same flood leaves after four
scanner revolutions (`preload seed=11 revolutions=4`, 1,048,576 records a
channel), which the model is given too. TABLE_BITS is 20, the timeout 1 s
and the policy evict unless noted.

The first five runs were made on a work tree whose RTL differs from
`d9c5095` in one comment line of the cache bank (testbench build
`22f4d957923119ee`, sources hash `965726223312a638`), three at a time,
in 2 h 27 min of wall time including the build, the preloads and 73 minutes
of stimuli. `fast_tenfold` was made on `d7f8c23` (build `d9cc2aba368f8293`,
sources hash `1a0712aa354f63e7`) in 47 minutes including its build and
preload.

| run | frames | simulated | wall | testbench checks | model checks | steady state | worst added latency | worst verdict delay |
|---|---|---|---|---|---|---|---|---|
| flood, evict | 119,048 | 21.3 ms | 867 s | 238,121, 0 failed | 119,151, 0 failed | shown | 9,974 ns (port 0, seq 14,943) | 8,811 ns (same frame) |
| flood, drop | 119,048 | 21.3 ms | 793 s | 135,621, 0 failed | 119,151, 0 failed | shown | 5,590 ns (port 0, seq 23,883) | 4,427 ns |
| worst pattern | 119,048 | 21.3 ms | 1,063 s | 238,121, 0 failed | 119,151, 0 failed | shown, 2 to 18 ms | 15,822 ns (port 1, seq 12,909) | 14,656 ns (same frame) |
| 200 ppm fast, 100 ms | 595,360 | 101.3 ms | 4,484 s | 1,190,745, 0 failed | 595,463, 0 failed | low mark not reached | 28,569 ns (port 1, seq 148,839) | 10,144 ns |
| two fast, two slow, 100 ms | 595,360 | 101.4 ms | 4,348 s | 1,190,745, 0 failed | 595,463, 0 failed | low mark not reached | 29,659 ns (port 0, seq 148,839) | 10,624 ns |
| 2,000 ppm fast | 298,224 | 51.4 ms | 1,792 s | 432,072, 164,401 failed | 298,327, 0 failed | shown from 31 ms | 58,162 ns (port 0, seq 74,555) | 10,336 ns |

Every run agrees with the reference model on every verdict and counter,
`EXPIRED_COUNT` included, which the model follows through the traced
scanner visits (22,151 in the evict flood, each with its expiry count
checked). The evict flood counted 97,278 evictions and the drop flood gave
51,250 `TABLE_FULL` verdicts, so both ran in the full-table steady state.

## Channel load

Figures per channel over the steady windows, the four channels' range, with
the specification's derived figures in parentheses.

| run | accesses a second | MB a second | busy | miss status / waiters at most | refusals a ms | backlog at most |
|---|---|---|---|---|---|---|
| flood, evict | 4.73 to 4.80 M (4.78 M) | 186.7 to 189.5 (188.6) | 57.8 to 58.7 % (46 %) | 11 / 11 | 2,340 to 2,470 | 5 |
| flood, drop | 3.58 to 3.61 M (at most 4.12 M) | 134.6 to 135.7 (at most 156.9) | 41.8 to 42.1 % (39 %) | 10 / 9 | 670 to 690 | 6 |
| worst pattern | 5.47 to 5.57 M (5.74 M) | 245.7 to 250.4 (255.1) | 70.7 to 71.9 % (62 %) | 14 / 14 | 2,710 to 2,870 | 10 |

```
channel 0: 4.78 M accesses/s, 188.3 MB/s, busy 58.4 %, 2305 refreshes (at least 128 a ms), misses at most 10, waiters at most 10, 43754 refusals, backlog at most 5 commands; derived 4.78 M, 188.6 MB/s, busy 46 %
  channel 0 backlog_mean: mean 0.3895, fitted growth -0.01233 (limit 0.05)
```

Accesses and bytes match the derivation within 1 to 4 %, and every channel
stays under the allowance of 373 MB/s with one refresh per 1,041 cycles. The
busy share counts a memory cycle busy from an ACTIVATE until its bank has
precharged, which charges a lone access more cycles than the back-to-back
spacing of the derivation, so it bounds the load from above and is not a
like-for-like comparison with the derived figure. Under the evict flood the
banks refuse more offers (about 2,400 a millisecond) than they complete
operations (about 1,760), and the command queue reaches its four entries in
49 of the 80 channel windows of that run and in all 80 of the drop flood.

## Verdict delay

The verdict delay, from a request's stamp to its verdict at the hold buffer,
exceeds the 6 us that the latency budget leaves it (specification, "Hold
buffer and transmit") in every run but the drop flood: 8.8 us under the
evict flood, 14.7 us under the worst pattern and 10.1 to 10.6 us in the
fast-sender runs. No frame of the flood and worst-pattern runs exceeded
50 us, but a 1,526-byte frame arriving behind a worst-case wait could. The cause was not analysed.
The windows do not tell which of the specification's reasons refused an
offer (no unpinned way, no miss status entry, a full waiter queue, no
command room or a busy write buffer).

## Fast senders

A sender 200 ppm fast adds 298 frames a second to the backlog of its paired
transmitter, and the backlog fills the transmit FIFO first: the hold buffer
passes its head frame on whenever the FIFO has room, and the FIFO's 511
words hold 63 frames of 64 bytes, 42 us on the wire. In both 100 ms runs the
hold buffers stayed at about 3.3 frames while the largest latency grew by
0.2 us a millisecond, from 5.5 us to 28.6 us, and the gap never shortened.
At 200 ppm the low mark is reached only after about 285 ms, so the cases now
run for 320 ms.

`fast_tenfold` reaches the same backlog ten times sooner. The FIFO was full
at 20 ms, the hold buffers filled at 3 frames a millisecond, and the gap
first shortened at 26 ms. From then on the hold buffers stayed at 22 to 23
frames, so the low mark bounds the backlog, but the added latency settled at
58.2 us and 164,401 frames exceeded 50 us, the first at 22.0 ms:

```
FAIL 22956138 ns: port 2 seq 32658 added 50026 ns of latency
port 0: held at most 23 frames, latency at most 58162 ns, verdict delay at most 7659 ns, short gap in 28045 cycles
```

The latency budget counts one frame ahead in the transmit FIFO, while 42 us
of minimum-size frames fit in it ahead of the 15 us of `GAP_AGE`. The low
mark therefore cannot hold a 64-byte frame under 50 us. The 320 ms runs at
200 ppm are expected to reach the same plateau after about 285 ms.

## Judgement changes

The first judgement fitted a trend to each window's largest latency and
failed the drop flood on port 0 (growth of 543 ns against a limit of
500 ns), while the windows' maxima varied between 3.5 and 5.6 us with no
backlog growth. A maximum of 1,500 frames is too noisy for a trend, so the
report now checks the latency and verdict delay against their limits and
fits trends only to means. The first judgement also failed the worst
pattern on backlog, miss status and waiter growth, which came from its last
2 ms: the last 2,048 frames of each port are second fragments alone, a
heavier mix. Its steady state now ends 2 ms before the traffic.

## Preload and clear

The testbench starts each channel's clear at set 262,080 and the preload
writes every record of the sets below, so the clear of 16 ms takes 3 us. A
4,000-frame evict flood run once with the whole clear and once with the
short one gave the same verdicts and counters, apart from `EXPIRED_COUNT`
(1,030 and 1,022), which depends on the visits made before the counters are
read, and each agreed with the model.

The checks were seen to fail on bad inputs: a preload loaded at the start of
the clear (heads of the last sets lost, 144 model differences), a truncated
preload file (the testbench and the model), a traced visit with a wrong
expiry count, counters read while the scanner kept its interval (300 visits
during the read), a simulation cut by its time limit, and windows with a
rising backlog or latencies above the limits.

## Not checked

The 320 ms runs at 200 ppm and the two-fast-two-slow run had not finished
when this record was written. The output of the 100 ms run with every clock
fast was overwritten when the 320 ms run started, and its figures above come
from its summary as printed. Each window's latency maximum is attributed to
the frame's ingress port when the frame leaves. The SDRAM busy share has no
back-to-back counterpart to compare with the derivation.
