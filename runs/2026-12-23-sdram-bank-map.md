# SDRAM bank map

The like-for-like load measurement (`runs/2026-12-21-sdram-load.md`) found
the worst pattern at 67.9 to 69.3 % of a channel's cycles and 71.4 % at the
derived demand, above the 70 % allowance. The cause was the map: the SDRAM
bank was *S*[1:0], which the bank's cache index *S*[6:0] contains, so each
writeback went to the bank of the fill that had evicted it and about half
of all consecutive accesses went to one bank.

## Change

The bank is now *S*[1:0] XOR *S*[8:7]. The row *S*[17:5] and the column
are unchanged, and since the row holds *S*[8:7] every slot keeps its own
address. A victim has its own *S*[8:7], so its bank no longer follows its
fill's. Each aligned group of four sets still uses the four banks, and a
consecutive pair shares a bank only where *S*[8:7] steps from 01 to 10 or
from 11 to 00, one pair in 256 of the table clear.

The first build put the xor in the controller, on the bank select of
`bank_ready[head_bank]`, which feeds `activate_issue`. That decode held the
SDRAM clock's worst path on seeds 2 and 4 of `7eb493b` (143.35 MHz at best
against 133.33), so `0faec67` forms the bank on the core side of the
command crossing, where it replaces slot bits 3:2 in the FIFO word, and the
controller reads it as before.

## Unit load test

`tb/unit/run.sh sdram` at `09694f9`; the old map is a copy of that tree
with the channel's xor taken out. Figures are same bank, cycles per access
and the access cost at the mean rate.

| stream, victims | old map | new map |
|---|---|---|
| flood, random | 26.1 %, 12.91, 45.8 % | 26.0 %, 12.86, 45.7 % |
| flood, fill's cache set | 48.6 %, 14.45, 51.3 % | 26.4 %, 12.90, 45.7 % |
| ways 1 to 3, random | 35.2 %, 14.54, 62.7 % | 34.1 %, 14.49, 62.4 % |
| ways 1 to 3, fill's cache set | 63.6 %, 15.90, 68.6 % | 34.7 %, 14.39, 62.2 % |

The new test `test_sdram_bank_map` checks banks and rows at the pins for
sets apart in *S*[8:7], for consecutive sets and for every pair of
*S*[1:0] and *S*[8:7], and records written through the pins against the
model's backdoor and the reverse. On the old-map copy it failed with 50
failures in 30 checks, among them

```
FAIL [201443409] sets 0x1d236, 0x1d2b6, 0x1d336 and 0x1d3b6 of cache set 0x36 in banks 2 2 2 2
FAIL [207565693] 16 records written through the pins read back through the backdoor
```

and every other harness test failed its bank check. On the new map the
suite gives 8 passed, 0 failed.

## Full-length runs

`FULLRUN_JOBS=3 tools/full_runs.sh` on a clean work tree of `ca4970c`
(testbench build `77cd19230d8ae37f`, sources `8beb8cc44ea931e4`), 21.3 ms
each at the worst rate from the preloaded full table, 394 to 405 s each.
Every run agrees with the model (238,121, 135,621 and 238,121 testbench
checks, 119,151 model checks each, none failed) and shows the steady state.
The evict flood and the worst pattern fail only the 6 us verdict delay.

```
channel 0 load: data bus 46.6 %, command slots 10.1 %, access cost 59.8 % (data 46.6, read-to-write turnaround 5.3, same bank 6.7, refresh 1.1), 14.40 cycles an access, 24.8 % same bank; derived 62 %, 14.3 cycles an access
channel 3 load: data bus 46.9 %, command slots 10.1 %, access cost 60.2 % (data 46.9, read-to-write turnaround 5.3, same bank 6.9, refresh 1.1), 14.42 cycles an access, 25.1 % same bank; derived 62 %, 14.3 cycles an access
FAIL port 3: a verdict took 10741 ns, the latency budget allows 6000 ns
```

| worst pattern, steady windows | before (`122834c`) | after (`ca4970c`) |
|---|---|---|
| same bank | 56.4 to 56.7 % | 24.8 to 25.2 % |
| cycles per access | 16.57 to 16.58 | 14.40 to 14.42 |
| access cost | 67.9 to 69.3 % | 59.1 to 60.2 % |
| channel windows of 1 ms above 70 % | 15 of 64, at most 71.9 % | 0 of 64, at most 62.5 % |
| at the derived 5.74 M accesses a second | 71.4 % | 62.1 % |
| worst added latency | 14,382 ns | 11,918 ns |
| worst verdict delay | 13,205 ns | 10,741 ns |

| evict and drop floods | before | after |
|---|---|---|
| evict flood, access cost | 51.4 to 52.9 % (4 ms run) | 45.8 to 46.4 %, 24.7 to 25.2 % same bank |
| evict flood, worst added latency and verdict delay | 10,326 and 9,152 ns | 10,542 and 9,365 ns |
| drop flood, access cost | not measured | 33.6 to 33.9 % |
| drop flood, worst added latency and verdict delay | 6,062 ns, within 6 us | 6,262 and 5,088 ns |

The worst pattern now fits the allowance with 8 points to spare, and the
evict flood costs what the derivation gives. The worst pattern's verdict
delay fell by 2.5 us, the evict flood's did not, and both still miss 6 us.
The refusals for the write buffer, which the earlier records name as the
cause, are as many as before (32,000 to 36,000 a channel in the steady
windows).

The runs with fast senders followed on the same tree, three at a time
beside place and route. Each agrees with the model, shows the steady state
and fails only the verdict delay; the worst added latency stays at the
short gap's level, as on `091a134`.

| run | simulated | wall | testbench checks | model checks | worst added latency | worst verdict delay | on `091a134` |
|---|---|---|---|---|---|---|---|
| 200 ppm fast | 151.3 ms | 2,922 s | 1,785,881, 0 failed | 893,031, 0 failed | 15,249 ns | 11,499 ns | 15,150 and 11,403 ns |
| two fast, two slow | 151.4 ms | 2,931 s | 1,785,881, 0 failed | 893,031, 0 failed | 15,241 ns | 12,171 ns | 15,149 and 11,861 ns |
| 2,000 ppm fast | 51.3 ms | 1,069 s | 596,473, 0 failed | 298,327, 0 failed | 15,410 ns | 10,123 ns | 15,334 and 10,336 ns |

Their channels take 45.9 to 46.4 % of the cycles with 24.8 to 25.0 % same
bank.

## Unit timing of the channel

`tools/unit_timing.sh sdram_channel` now places the channel as a top-level
design on the pins of channel 3, as the edge timing record did by hand,
because its I/O registers do not pack out of context. Aims 125 MHz (core)
and 178 MHz (SDRAM). The old RTL is a work tree of `7eb493b` with the new
script.

| clock | RTL | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| SDRAM | `7eb493b` | 156.01 | 161.13 | 157.06 | 144.78 |
| | `0faec67` | 158.28 | 165.07 | 156.52 | 167.73 |
| core | `7eb493b` | 126.98 | 132.54 | 121.73 | 121.85 |
| | `0faec67` | 129.87 | 124.66 | 128.14 | 127.81 |

The SDRAM clock misses its aim on every seed of both RTLs; the worst path
runs from the command FIFO's output register through the bank timers into
the read reservation. The core clock misses on seed 2 by 0.34 MHz, through
the synchronized SDRAM reset into the write FIFO's ready. The RGMII port
of `0faec67` meets its transmit and core aims on every seed and its receive
aim of 166.7 MHz on seeds 1 and 2 (174.34 and 173.04 MHz) but not on seeds
3 and 4 (164.31 and 156.57 MHz).

## Not checked

The table clear's time was not measured at full size.
