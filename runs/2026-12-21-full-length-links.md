# Full-length runs with the registered bank links

The evict flood, the drop flood and the worst pattern (`tests/cases/long`,
21.3 ms each at the worst rate from the preloaded full table, evict policy
but for the drop flood) were run with `FULLRUN_JOBS=3 tools/full_runs.sh`
on the working tree of `122834c`, sources hash `eca924464aa4a6eb`,
testbench build `1646ddb4d404aef7`, beside place and route runs. That RTL
has the registered links and the bank of `122834c`; the later commits
keep the landing registers apart per bank, register the clear pulse and
the pending flags once more, change the edge units' FIFO and controller
paths and the clock buffers, none of which the flood reaches in a way the
model would see, but the runs were not repeated on them. The two 150 ms
runs with 200 ppm senders were not repeated.

Every run agrees with the reference model on every verdict and counter and
shows the steady state.

| run | testbench checks | model checks | worst added latency | worst verdict delay | before (`4554ac6`) |
|---|---|---|---|---|---|
| flood, evict | 238,121, 0 failed | 119,151, 0 failed | 10,326 ns | 9,152 ns (port 3) | 9,974 and 8,811 ns |
| flood, drop | 135,621, 0 failed | 119,151, 0 failed | 6,062 ns | within 6 us | 5,590 and 4,427 ns |
| worst pattern | 238,121, 0 failed | 119,151, 0 failed | 14,382 ns | 13,205 ns (port 3) | 15,822 and 14,656 ns |

```
long latency: worst 10326 ns, port 3 seq 20874 sent at 15030488 ns
channel 0: 4.78 M accesses/s, 188.4 MB/s, busy 58.4 %, 2305 refreshes (at least 128 a ms), misses at most 10, waiters at most 10, 33491 refusals, backlog at most 5 commands; derived 4.78 M, 188.6 MB/s, busy 46 %
long latency: worst 14382 ns, port 3 seq 5793 sent at 4896056 ns
channel 0: 5.54 M accesses/s, 248.8 MB/s, busy 71.4 %, 2049 refreshes (at least 128 a ms), misses at most 11, waiters at most 11, 35400 refusals, backlog at most 10 commands; derived 5.74 M, 255.1 MB/s, busy 62 %
```

The verdict delay still misses the 6 us that the latency budget leaves it in
the evict flood and the worst pattern, as before: the links add a few
cycles to each pass and the bank holds a source one cycle longer, while the
refusals for the write buffer remain (about 33,000 a channel over the
flood, against 43,700 on `4554ac6`). The rules that bound a refused
source's retries are in the specification ("Verdict delay",
`runs/2026-12-21-verdict-rules.md`) and not yet in the RTL. The busy share
above is the earlier measure; the like-for-like load is in
`runs/2026-12-21-sdram-load.md`.
