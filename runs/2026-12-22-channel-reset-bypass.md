# Bypass verdicts for heads that reach a bank during a channel reset

A fragment whose reception ended about 150 to 260 ns before a `RESET`
write to its SDRAM channel took effect was parsed while the channel still
tracked, so its request reached the bank's queue after the bank's trigger
had cancelled the pipeline. The bank gave it `BYPASS_PASS` only about 6 us
after the reset ended, and every later frame of its port waited behind it
in the hold buffer. With a reset held for 45 us the next frame of the port
left 51.4 us after the write, and the wait grew with the length of the
reset, so a channel held in reset by its `RESET` bit or by a lock loss of
PLL 1 held the port for as long.

## Cause and fix

In `rtl/cache_bank.v` the bypass pops a port head only while the bank is
not flushing its waiters. The trigger (the registered clear pulse or the
registered channel ready being low) set the flush flag in every cycle it
lasted, so the flush, which answers the waiters in about four cycles each,
lasted as long as the channel's reset and no head was popped meanwhile.

The trigger now sets the flag only while a miss status entry is busy or
while a claim lands, and the flush ends once no entry is busy even though
the trigger lasts (`7eb493b`). No entry is claimed while the trigger lasts.
A claim made in the cycle before it lands in its first cycle, which is why
the landing also starts the flush, since a clear pulse lasts one cycle
only.

## Tests

The top-level case `channel_reset_sweep` times each `RESET` write against
the end of a frame (`end_ns` on the reset line) and holds all four channels
in reset for 55 us, 18 times. The first fragments of the four ports end
from 1.4 us before the write to 0.75 us after it, 10 ns apart over the
resets, each followed by a non-fragment, and every frame is held to the
50 us latency check. The bank bench has a scenario `heads_while_down`: 44
heads arriving during a 3,000-cycle outage with 24 waiters to flush, and a
head arriving on each cycle from 24 before to 16 after ready falls, each
bounded to 300 cycles from the later of its send and the fall (at most 16
entries of four waiters at four cycles each, then one pop a cycle).

| test | `47479e4` | `7eb493b` |
|---|---|---|
| `channel_reset_sweep` (CI) | 6 of 216 points fail (-260 to -160 ns), 18 frames, up to 61.6 us of added latency | 695 checks pass, worst added latency 2.4 us, 46 to 57 s |
| `channel_reset_sweep_long` as first written (5 ns, 36 resets of 85 us, outside CI) | 13 of 432 points fail (-225 to -150 ns), 91.6 us | 1,379 checks pass, 109 s |
| the same with resets of 200 us, as committed | 42 checks fail, up to 206.6 us of added latency | 1,379 checks pass, worst added latency 2.5 us |
| `channel_reset_sweep_drop` (the CI sweep under the drop action, outside CI) | 6 checks fail, 60.5 us | 367 checks pass, worst 2.3 us, 49 s |
| `pll_loss_sweep` (PLL 1 lock lost for 60 us, 36 times, 5 ns steps from 2 us before to 0.875 us after the fall, outside CI) | 45 checks fail, 72.4 us, fragments ending 330 to 410 ns before the fall | 1,847 checks pass, worst 1.6 us, 113 s |
| bank bench, outage with waiters | longest wait 3,006 cycles, 60 errors | 123 cycles, 0 errors |
| bank bench, head at each cycle around the fall | 1,003 cycles (heads 1 to 16 cycles after the fall) | 7 cycles |
| bank bench, head at each cycle around a clear pulse, then 16 misses | not run | 9 cycles, 16 of 16 entries taken after each clear |

A third scenario, `heads_around_clear_pulse`, sends a head at each cycle
from 24 before to 8 after a one-cycle `clear_start` pulse, and after each
clear sixteen misses with their fills held back must each take a miss
status entry. The bench works out which offset is decided in the pulse's
cycle (-12) and fails if the sweep misses it. With the landing term taken
out of the flush start the bank loses that entry and the scenario fails,
where `heads_while_down` passes, because a trigger held for many cycles
sees the landed entry in its second cycle:

```
ERROR cycle 1506438: heads around a clear pulse: 15 of 16 misses took a miss status entry after the clear, with the head sent -12 cycles from the pulse
```

```
FAIL 842698 ns: port 2 seq 25 added 61618 ns of latency
heads while down: port 0 hold 180 sent at cycle 1415104 got its bypass verdict only after the channel came back, 3004 cycles after it was sent or ready fell
```

The top-level figures of `47479e4` were taken with `TOPTB_RTL` naming a
copy of `rtl/` that holds the bank of `47479e4`, the only RTL file that
differs. Within the swept span some points passed on `47479e4` as well
(-215 and -200 ns), because the span moves with the phases of the clocks
from one reset to the next; the 10 ns comb lands six points in it in one
run. The testbench fails a timed write that lands more than 0.5 ns off its
planned time, seen on a case whose write would have had to start before
traffic. All 39 top-level cases pass on `7eb493b` (the two slow cases left
out), and the whole bank bench passes (1,523,859 cycles, 0 errors).

## Unit timing and the netlist

The bank out of context (`tools/unit_timing.sh cache_bank`, 8,535 LUT4,
7,490 flip-flops) on `7eb493b`, in MHz against the 125 MHz aim:

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| `122834c` | 137.59 | 134.17 | 135.03 | 129.15 |
| `7eb493b` | 138.64 | 130.91 | 136.65 | 123.92 |

Seed 4 misses the aim by 0.9 %. Its worst path runs from the miss status
entries' state through the replay pick and the replay candidate's
eligibility into the reset input of the grant select, eight LUT levels,
none of which the fix touched. The bank's netlist has 28 LUT4 and one
flip-flop more than that of `122834c`, and seed 4 placed it differently.

The netlist smoke test (`tools/netlist_smoke.sh`) passes on the synthesis
of `7eb493b` (stamp `23d536783610c96b`): 46 testbench and 119 model checks,
1,426 us simulated in 169 s after a 757 s build.

## Long resets in the SDRAM model

The SDRAM model first reported the tRAS maximum violated for a row left
open when a channel reset of more than 100 us began, although the
specification lets a channel reset lose the memory's contents. It now
treats such a row as it treats a refresh lapse that the testbench accepts:
the contents are lost and no error is raised. The model's own test holds a
row open for 101 us under an accepted lapse and fails on the old model
(18 errors where 17 are expected). The slow case then holds its resets for
200 us, as in the table above.

A lock loss of PLL 1 asserts the SDRAM domains' resets directly, so the
same span lies earlier against the lock's fall than against a `RESET`
write. The `unlock` line got a timed form (`end_ns`) for it. Under the
drop action the caught fragment is dropped and only the frames behind it
on its port show the delay; one caught fragment there ended 370 ns before
the write, so the span against a write is about 150 to 370 ns.

## Not checked

- The sweeps on the synthesized netlist, since the timed reset and lock
  loss are not part of the netlist build of the testbench.
