# The bank at 125 MHz out of context, with registered links to the central units

The routed design of `3a74cd5` missed the core clock on every seed through
bank 3's verdict count, the merge's ready and the bank's source select, and
the bank alone reached only 100.9 to 105.7 MHz out of context against its
125 MHz aim. Two kinds of change were made, and each step below was placed
and routed with `tools/unit_timing.sh cache_bank` (whole-design synthesis
settings, `--placer static`, seeds 1 to 4).

## Links between a bank and the units not beside it

Every signal between a bank and the crossbar, the merge, the register block
and its SDRAM channel's edge logic now leaves a register and enters a
register. Flow control uses credits kept by the sender and returned by
registered one-cycle pulses (`rtl/link_sender.v`, `rtl/link_receiver.v`,
`rtl/verdict_sender.v`). The crossbar's per-bank queues moved beside each
bank (`rtl/request_queues.v`), so the bank reads its heads and its payload
block RAM locally. Configuration, the channel's ready flag, tracking,
clearing and the bank's events land in registers beside their consumers.
The crossbar, request queues and merge were checked by their own benches
(`tb/unit/request_crossbar/dev_check.sh`, `tb/unit/verdict_merge/dev_check.sh`)
with twelve planted faults, and meet 125 MHz out of context (175.0 to
269.0 MHz).

## Bank paths

| step | seed 1 | seed 2 | seed 3 | seed 4 | worst paths after the step |
|---|---|---|---|---|---|
| `3a74cd5` | 105.71 | 102.86 | 100.92 | 101.34 | last stage into the source select; way choice into stage 8 |
| A: way choice split over two stages, sources held through their last stage, verdict room a cycle early, payload parked in distributed RAM, applied-fragment flag reduced a stage early | 109.10 | 109.65 | 110.73 | 106.53 | replay pick; last stage into the miss status entries; the rules' end compares |
| B: replay pick from registered flags, last stage decoded a stage early | 114.17 | 110.46 | 118.41 | 121.32 | stage 1 pins; decision into the entries; the rules' range count |
| C: fourteen stages again, entry claim a cycle after the decision, one-hot pin masks, the rules' end compares a stage early | 116.81 | 123.93 | 111.27 | 115.29 | source select; the rules' merge; clear and ready into the last stage |
| D: two-step set interlock, victims in stage 3, clear registered once so the last stage knows a cycle ahead, range count registered | 120.09 | 123.81 | 120.21 | 115.10 | replay pick and its set into the interlock |
| E: round-robin masks registered with both first-index searches side by side, replay fields registered before the interlock | 137.59 | 134.17 | 135.03 | 129.15 | |

Step A added a stage (the way choice and the chosen way's fields), which
lowered the rate at which one cache set index can start operations from
6.25 M to 5.86 M a second, below the 5.95 M fragments a second of four ports
at the worst rate. Step C restored fourteen stages by reading the line in
stage 8, from the chosen way's fields, and taking the decision and the
rules' input together in stage 9, with the write buffer loaded from the
line while it is free and kept only when the decision claims it.

| bank netlist | LUT4 | FF | CCU2C | DPR16X4 | EBR |
|---|---|---|---|---|---|
| `3a74cd5` | 8,475 | 8,357 | | | 30 |
| after E | 8,507 | 7,489 | 578 | 92 | 30 |

The bank's bench (`tb/unit/cache_bank/dev_run.sh`) passes after every
step; its scenarios took 1,235,023 cycles on `3a74cd5` and 1,414,736 after
E, 14.6 % more, from the extra cycles a source and a replay wait before
the interlock judges them. The effect on the verdict delay was not
measured by these runs. Simulation assertions compare every registered or
early form with the one it replaces (last stage cases, entry fields, the
interlock, the verdict room, the rules' flags and range count) and were
seen to fire while the restructuring was wrong (a stage-13 entry read that
was not exact for offers without an entry, an unguarded check at the first
edge).

The bank relies on no grant in the cycle after a grant, because the tag
and waiter read ports serve a grant and then the second reads. An
assertion in the bank (simulation only, so it runs in the bank's bench and
in the top-level testbench) stops at a grant while stage 1 holds one. With
`grant_enable` planted without `!granted_last` in a copy of the RTL, the
bank's bench stopped with "cache_bank: grants in consecutive cycles".

## Placement regions

nextpnr-ecp5's pre-place script accepts `ctx.createRectangularRegion` and
`ctx.constrainCellToRegion`. On the bank netlist with `--placer static`,
every one of 18,022 constrained logic cells stayed inside a 61 x 40 tile
rectangle; a 41 x 31 rectangle, about 1.2 times the bank's own area, did
not converge (overlap still 58 % after 3,850 iterations, stopped).
`flow/floorplan.py` can give each bank a rectangle of about twice its area
over its EBR stretch (`FLOORPLAN_REGIONS=1`), with the rectangles of banks
2 and 3 overlapping. On the whole design of the working tree at 19:57
(synthesis stamp `29023058dbcc7961`) four seeds with regions started
detailed placement at 823k to 826k of wire against 668k to 675k for two
seeds without, and still held 647k to 660k after 35 iterations, where the
seeds without regions had finished theirs at about 595k to 600k; the runs
were stopped there for the netlist fix of `af06b22`. The flow leaves the
regions off.
