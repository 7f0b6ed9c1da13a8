# Full-length runs at the worst rate

`make fullrun` (`tools/full_runs.sh`) runs the cases of `tests/cases/long`
in the top-level testbench, four side by side, and writes a summary per run
with per-millisecond windows and a trend test on each queue depth, refusal
share, SDRAM backlog and busy share. The two flood runs below were made on a
work tree whose RTL differs from `d9c5095` in one comment line of the cache
bank (testbench build `22f4d957923119ee`, sources hash `965726223312a638`),
so their figures stand for `d9c5095`. Each sent 64-byte fragments with random
keys back to back on all four ports (5.952 M a second) at TABLE_BITS 20 with
a 1 s timeout, starting from the cleared table, for 21.3 ms simulated in
about 14 minutes of wall time.

| run | verdicts and counters | worst added latency | worst verdict delay | SDRAM busy per channel | largest miss status / waiters | refusals per channel |
|---|---|---|---|---|---|---|
| flood, evict | 119,151 model checks, 0 failed | 9,974 ns (port 0, seq 14,943) | 8,811 ns | 57.8 to 58.7 % (derived 46 %) | 11 / 11 | 42,117 to 44,422 |
| flood, drop | 119,151 model checks, 0 failed | 5,590 ns (port 0, seq 23,883) | 4,427 ns | 41.8 to 42.1 % (derived 39 %) | 10 / 9 | 11,981 to 12,453 |

```
channel 0: 4.78 M accesses/s, 188.3 MB/s, busy 58.4 %, 2305 refreshes (at least 128 a ms), misses at most 10, waiters at most 10, 43754 refusals, backlog at most 5 commands; derived 4.78 M, 188.6 MB/s, busy 46 %
FAIL port 0: a verdict took 8811 ns, the latency budget allows 6000 ns
steady state not shown
```

Both runs agree with the reference model on every verdict and counter and
keep every frame far inside the 50 us limit, and the SDRAM demand in bytes
matches the derived 188.6 MB/s for the evict flood. Two checks fail. Under
the evict policy the verdict delay reaches 8.8 us against the 6 us that the
latency budget leaves it (specification, "Hold buffer"), so a 1,526-byte
frame arriving behind a worst-case wait could exceed 50 us; the SDRAM busy
share is also 12 points above its derivation, because a half-line access
costs more than the derived spacing once reads and writes interleave with
refresh. Under the drop policy the trend test finds the largest latency per
window on port 0 growing by 543 ns a window against a limit of 500 ns, so
the steady state is not shown there, although every other quantity is flat
and the latency stays below 5.6 us.

The table was preloaded through the SDRAM models' backdoor with the state
that the same flood leaves after four scanner revolutions (`preload
seed=11 revolutions=4`, 1,048,576 records a channel), which the model is
given too. To keep the full-size clear short, the testbench starts each
channel's clear at set 262,080 and the preload writes the sets below it; the
clear of the remaining 64 sets runs in the RTL. The evict run counted 97,278
evictions, so it ran in the full-table steady state.

The queue depths, refusals and SDRAM backlog showed no upward trend over the
18 windows after the first two milliseconds in either run. The worst-pattern
run (two-fragment datagrams whose lines are evicted between fragments) and
the two fast-sender runs (every receive clock 200 ppm fast, and two fast and
two slow) had not finished when this record was written.
