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

The floods, the worst pattern and the 2,000 ppm run were made on `4554ac6`
(testbench build `6618a068915a8388`, sources hash `9c5e77d45375438c`), four
at a time, with stimuli kept from the earlier runs of the same cases. The
two 200 ppm runs were made on `091a134` (testbench build
`55fa7c75fd353261`, sources hash `edc75f53405d8a5e`), two at a time beside
place and route runs, with stimuli made anew (1,367 s each). The RTL of
`091a134` differs from `4554ac6` in the bank's loop index for synthesis and
the width of its pushed-line count, which no run reaches, and later commits
change only registers that every simulation starts or copies alike. The verdict delay fails its limit in every run but the drop
flood (see "Verdict delay" and `runs/2026-12-21-verdict-delay.md`); apart
from that every run passes.

| run | frames | simulated | wall | testbench checks | model checks | steady state | worst added latency | worst verdict delay |
|---|---|---|---|---|---|---|---|---|
| flood, evict | 119,048 | 21.3 ms | 1,017 s | 238,121, 0 failed | 119,151, 0 failed | shown | 9,974 ns (port 0, seq 14,943) | 8,811 ns (same frame) |
| flood, drop | 119,048 | 21.3 ms | 968 s | 135,621, 0 failed | 119,151, 0 failed | shown | 5,590 ns (port 0, seq 23,883) | 4,427 ns |
| worst pattern | 119,048 | 21.3 ms | 1,163 s | 238,121, 0 failed | 119,151, 0 failed | shown, 2 to 18 ms | 15,822 ns (port 1, seq 12,909) | 14,656 ns (same frame) |
| 200 ppm fast | 892,928 | 151.3 ms | 7,331 s | 1,785,881, 0 failed | 893,031, 0 failed | shown, 38 to 149 ms | 15,150 ns (port 3, seq 146,226) | 11,403 ns (port 1) |
| two fast, two slow | 892,928 | 151.4 ms | 7,307 s | 1,785,881, 0 failed | 893,031, 0 failed | shown, 32 to 150 ms | 15,149 ns (port 2, seq 111,674) | 11,861 ns (port 2) |
| 2,000 ppm fast | 298,224 | 51.3 ms | 2,429 s | 596,473, 0 failed | 298,327, 0 failed | shown | 15,334 ns (port 3, seq 24,235) | 10,336 ns |

The floods and the worst pattern gave the same verdicts, counters and
figures as on `d9c5095`, whose runs the earlier version of this record
showed, since the transmit gap never shortens at exactly line rate.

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
evict flood, 14.7 us under the worst pattern and 11.4 to 11.9 us in the
fast-sender runs. No frame of any run on `4554ac6` exceeded 50 us, but a
1,526-byte frame arriving behind a worst-case wait could.
`runs/2026-12-21-verdict-delay.md` traces the cause to refusals for the
bank's one-line write buffer and phase-locked retries.

## Fast senders

A sender faster than the local transmit clock adds to the backlog of its
paired transmitter. On `d9c5095` and `d7f8c23` the hold buffer passed its
head frame on whenever the transmit FIFO had room, and only the head
frame's age counted toward `GAP_AGE`, so the backlog first filled the FIFO's
511 words, 63 frames of 64 bytes or 42 us on the wire, unseen. In the
100 ms runs at 200 ppm the largest latency grew by 0.2 us a millisecond,
from 5.5 to 28.6 us, and the gap never shortened. At 2,000 ppm the gap first
shortened at 26 ms, the hold buffers then stayed at 22 to 23 frames, but the
added latency settled at 58.2 us and 164,401 frames exceeded 50 us:

```
FAIL 22956138 ns: port 2 seq 32658 added 50026 ns of latency
port 0: held at most 23 frames, latency at most 58162 ns, verdict delay at most 7659 ns, short gap in 28045 cycles
```

`4299de1` copied a frame into the FIFO only while it held at most 40 words.
Its evict flood showed the cost: a verdict slower than the five frames left
in the FIFO idled the wire, which at exactly line rate is never made up, and
the frames held rose by 3.5 over the steady windows where they had been flat
at 3.3 (`held_mean`, limit 0.75). `4554ac6` therefore lets the FIFO fill
again and counts 8 core cycles for every word in it in the head frame's
expected wait. At 2,000 ppm the gap now shortens for about 4,000 cycles of
every millisecond, the hold buffers stay at 3.3 frames on average, and the
largest added latency is 15.3 us:

```
port 3: held at most 13 frames, latency at most 15334 ns, verdict delay at most 8619 ns, short gap in 191078 cycles
  port 3 held_mean: mean 3.333, fitted growth +0.05225 (limit 0.3333)
```

At 200 ppm, the rate of the specification, the 150 ms runs on `091a134`
show the same. With every receive clock fast the gap first shortened in the
window ending at 33 ms, for 322,594 to 334,951 cycles of the run per port,
and the hold buffers stayed at 3.32 to 3.38 frames on average with no
upward trend. With ports 0 and 2 fast and ports 1 and 3 slow the gap
shortened from 27 ms for the two fast senders' frames only. No frame of
either run was held past 15.2 us:

```
long latency: worst 15150 ns, port 3 seq 146226 sent at 99247384 ns
port 1: held at most 18 frames, latency at most 15146 ns, verdict delay at most 11403 ns, short gap in 322594 cycles
  port 1 held_mean: mean 3.338, fitted growth -0.02393 (limit 0.3338)
```

The SDRAM channels were 58.1 to 58.6 % busy in both runs, with at most 13
misses and 13 waiters per bank and no trend in backlog, misses, waiters or
refusals. Both runs fail only on the verdict delay.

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

Each window's latency maximum is attributed to the frame's ingress port when
the frame leaves. The SDRAM busy share has no back-to-back counterpart to
compare with the derivation. The hold buffer's rule was not run at 200 ppm
with mixed frame lengths.
