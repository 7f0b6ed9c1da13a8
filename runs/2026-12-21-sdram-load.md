# SDRAM channel load, like for like

The specification derives a channel busy share of 46 % for the evict flood
and 62 % for the worst pattern against the allowance of 70 %. The
full-length runs reported 57.8 to 58.7 % and 70.7 to 71.9 % busy, and the
SDRAM unit load test 44.7 % and 62.1 % as saturated cost. The three do not
count the same thing. The derivation charges each access the cycles from
its first column command to the next access's when the two run back to
back: eight data cycles a half, four turnaround cycles for a read followed
by a write to another bank, six or seven cycles of auto-precharge and tRCD
before an access to the same bank, and 1.6 % for refresh. The full-length
busy share counts every cycle from an ACTIVATE until its bank has precharged
(and tRFC after a refresh), so it also charges the tRCD and precharge of
every access that does not follow another at once. The unit test's busy
share counts only the cycles with a command or a data word on the pins.

## Counting what the derivation counts

The unit load test and the long-run probes now decode the memory pins and
charge every access the least spacing of the table in "Command execution"
to the next access, and the same-bank spacing plus tRFC when an AUTO
REFRESH lies between them. They also count the commands by kind, the words
on the data lines (the board counts each memory clock edge at which either
end drives them) and the idle cycles split into turnaround, same bank and
refresh. The top-level testbench writes these per window to `sdram_load`
beside `windows`, and `tools/long_report.py` prints a `load` line per
channel and fails on an access cost above 70 %, on an access closer than
its charge, and on data bus cycles that disagree with the column commands.
Without the file it prints that the load is not judged, or fails with
`--require-load`. Existing output lines are unchanged.

In the unit test's back-to-back runs the charges account for 99.9 to
100.0 % of the cycles and all pairs but at most one a run follow exactly
at their charge, so the charge is the derived busy share measured on real
traffic.

The unit test gained runs whose victims share the cache set *S*[6:0] of the
fill that evicts them, written back after the next fill, because the random
victims of the first runs do not model the bank.

## Runs

The unit test ran with `tb/unit/run.sh sdram_load` on the SDRAM channel RTL
of `2054bf6` (1 passed, 69 checks). The top-level runs used
`tools/full_runs.sh` with `FULLRUN_JOBS=1` on a work tree of `122834c`,
testbench build `f184c72eed899d9e`: the 4 ms evict flood
(`tests/cases/long/short/flood_evict.case`, sources `eca924464aa4a6eb`,
296 s) and the 20 ms worst pattern (`tests/cases/long/worst_pattern.case`,
sources `0258dde76a137c2d`, 924 s). Both agree with the model (47,637 and
238,121 testbench checks, 23,911 and 119,151 model checks, none failed).
Both runs fail the known 6 us verdict delay (at most 8.0 and 13.2 us) and
nothing else. The short flood also has too few steady windows for the
tool's default, so it was judged again with `--warmup-us 1000
--min-windows 3`.

| traffic | derived busy | full-length busy | unit test, random victims | unit test, cache-set victims | top level, like for like |
|---|---|---|---|---|---|
| evict flood | 46 % | 57.6 to 59.2 % | 45.8 % | 51.3 % | 51.4 to 52.9 % |
| worst pattern | 62 % | 70.6 to 71.8 % | 62.7 % | 68.6 % | 67.9 to 69.3 % |

The unit test figures are access costs of 1 ms at the mean rate, and the
top-level figures the range over the four channels of the steady windows.

```
channel 0: 5.54 M accesses/s, 248.8 MB/s, busy 71.4 %, 2049 refreshes (at least 128 a ms), ...; derived 5.74 M, 255.1 MB/s, busy 62 %
channel 0 load: data bus 46.6 %, command slots 10.1 %, access cost 68.8 % (data 46.6, read-to-write turnaround 5.2, same bank 16.0, refresh 1.0), 16.58 cycles an access, 56.7 % same bank; derived 62 %, 14.3 cycles an access
channel 3 load: data bus 46.9 %, command slots 10.1 %, access cost 69.3 % (data 46.9, read-to-write turnaround 5.2, same bank 16.1, refresh 1.0), 16.58 cycles an access, 56.6 % same bank; derived 62 %, 14.3 cycles an access
```

## Cause of the gap

The derivation takes a random bank for every access. The bank's caches are
indexed by *S*[6:0], which holds the SDRAM bank *S*[1:0], so every
writeback goes to the bank of the fill that evicted it and follows it
closely. About half of all consecutive accesses go to the same bank (49.3
to 49.8 % in the flood, 56.4 to 56.7 % in the worst pattern) instead of a
quarter, which raises the cost of an access from 12.8 to 14.6 cycles in the
flood and from 14.3 to 16.6 cycles in the worst pattern. The unit test with
random victims reproduces the derived figures, and with cache-set victims
the top-level ones.

## Result

Like for like, the worst pattern takes 67.9 to 69.3 % of a channel's cycles,
within the allowance of 70 % by 0.7 to 2.1 points at the rate the design
produced (5.47 to 5.57 M accesses a second). It is not within it with
margin: 15 of its 64 steady channel windows of 1 ms exceed 70 % (at most
71.9 %), and at the derived 5.74 M accesses a second the measured 16.6
cycles per access give 71.4 %. The allowance stands, and the design's SDRAM
traffic must cost less under this pattern. The same-bank pairing of fills
and writebacks is the part to remove, for example by taking the SDRAM bank
from set bits outside the cache set index. Nothing of the kind was tried,
and the unit test's random-victim figure of 62.7 % only indicates what a
random victim bank would give. The data bus (46 to 47 %) and the command
slots (about 10 %) are far from any limit.

## Checks seen to fail

Copies of the unit test with the same-bank charge one cycle longer and with
seven words per column command failed (16 and 10 failures: accesses closer
than their charge, charges above the back-to-back cycles, words against the
memory's count), and the test at 44 core cycles a fragment failed its 70 %
checks. `tools/long_report.py` failed on copies of the short flood's
`sdram_load` with a line missing a field, an access closer than its charge,
a channel at 72 % and 200 extra data bus cycles, and on a missing file with
`--require-load`.

## Not checked

The drop flood and the fast-sender cases were not run with the new probes,
and the evict flood only for 4 ms. The charges are the table of "Command
execution" written into the probes, so a change of the controller's timing
must change them too. A charge that is too short would pass the top-level
checks and fail only the unit test's back-to-back accounting. The
full-length record and the README still give the earlier busy shares. The
long-run probe comment was reworded after the runs, so the testbench build
stamp differs from theirs.
