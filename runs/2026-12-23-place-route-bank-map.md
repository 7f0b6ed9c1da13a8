# Place and route of the bank map

The RTL of `0faec67`, which takes the SDRAM bank from *S*[1:0] XOR *S*[8:7]
on the core side of the command crossing and binds PLL 0 to the lower right
PLL site, was synthesized once (stamp `76a4ca132f5dbb12`: 50,389 LUT4,
5,344 CCU2C, 952 DPR16X4, 52,021 flip-flops, 202 EBRs, 2 PLLs) and placed
and routed on seeds 1 to 4 side by side with `make pnr`, from a clean work
tree of `2075db5`, whose RTL, flow and constraints are those of `0faec67`
with the crossing table of `2075db5`. The flow is unchanged: static placer,
router1 and the block RAM floorplan. An earlier run of the same netlist on
another machine, whose results were lost with that machine, gave the same
clock figures for seeds 2 to 4.

```
Info: 	                DCCA:      10/     56    17%
Info: 	              DP16KD:     202/    208    97%
Info: 	          TRELLIS_FF:   51561/  83640    61%
Info: 	        TRELLIS_COMB:   70506/  83640    84%
```

## Clocks

Achieved frequency in MHz after routing, from `tools/timing_check.py`, with
the placer's estimate for the core clock:

| seed | core (93.75) | core at placement | SDRAM (133.33) | transmit (125) | receive (125) | reference (25) | router1 |
|---|---|---|---|---|---|---|---|
| 1 | 96.12 | 73.32 | 146.93 | 178.79 | 147.71 to 202.43 | 129.84 | 8,200 s |
| 2 | 97.33 | 79.50 | 156.67 | 175.38 | 127.73 to 183.72 | 126.10 | 8,648 s |
| 3 | 93.85 | 71.46 | 151.98 | 177.90 | 141.74 to 178.92 | 120.93 | 6,214 s |
| 4 | 99.44 | 73.65 | 153.09 | 168.04 | 152.42 to 178.51 | 129.68 | 6,790 s |

Every seed meets every clock, the core clock on seed 3 by 0.1 %. On every
seed the worst core path runs from bank 3's `verdict_stored` through the
verdict count's carry chain, which synthesis shares with the space compare
of the bypass, into `bypass_pop` and the request queues' valid flags
(10.06 to 10.65 ns). On seed 3 the register sits at (93,72), the carry
chain at (123,45) and the queues at (81,76), so two nets take 3.00 and
3.43 ns:

```
Info:    routing  3.00  3.40 Net channel[3].bank.verdict_stored (93,72) -> (123,45)
Info:    routing  3.43  7.57 Net channel[3].bank.bypass_pop_LUT4_Z_D[0] (123,45) -> (81,78)
Info:      setup  0.00  10.65 Source channel[3].queues.queue[0].valid_TRELLIS_FF_Q.DI
```

The bank's registered `verdict_room`, which counts the verdicts in flight
as well, implies the space that the bypass tests while the bank is not
tracking, so the bypass can take it and leave the adder off this path.
That change is not made here. The SDRAM clock's worst path is a channel's
stream count into the write FIFO's empty flag (6.38 to 6.81 ns).

## Checks of the routed design

With the crossing table of `2075db5` every seed passes the timing, hold,
crossing and I/O checks: no hold violation, 996 endpoints reached from
another clock with all 1,075 paths in the table, the skew of the
skew-bounded crossings at most 1.23 ns, and the I/O budget.

```
timing: 0 clock(s) failing, 0 hold violation(s)
996 endpoint(s) reached from another clock, 1075 path(s) in the table, 0 not in the table, 0 in more than one row
crossings: pass, 0 failure(s)
I/O budget: pass, 0 failure(s)
```

The crossing table of `0faec67` failed every seed with two paths outside
it, because synthesis named the channel's core reset synchronizer after
the command receiver's reset (`channel[3].command_receiver.reset_LUT4_Z_D_TRELLIS_FF_Q`).
`2075db5` adds that name to both SDRAM reset rows.

The clock routing check of the flow passed every seed, all ten clocks on
global networks and PLL 0 at `X124/Y94/EHXPLL_LR`. Reading the routing of
PLL 0's reference input then showed that it comes from the global network
of the reference clock, not from the pin:

```
X124/Y94/CLKI_PLL <- ... REFCLK0 <- JREFCLK0_0 <- JCLK0 <- X124/Y94/G_HPBX0400
```

nextpnr promotes the reference net to a global, because it clocks 1,145
registers, and moves both PLL inputs onto it. The check now follows that
route and fails every seed:

```
FAIL: PLL clocks.pll_core takes its reference from X124/Y94/G_HPBX0400, not over the dedicated path from the reference pin
```

A small design whose registers and PLL 1 take the reference from a DCCA of
the design, with PLL 0 on the pin's own net, is routed over the dedicated
path (`X126/Y92/JPADDIC_PIO` into `REFCLK1`) and passes; without the DCCA
the same design fails. Both are in the crossings suite
(`tests/cases/crossings/pll_reference.v`). The RTL does not have that
buffer yet.

`tools/placed_paths.py` on the placement held in each routed netlist ranks
first on every seed a path from bank 3's `verdict_stored` into a request
queue's valid flag, the path that the router reports as worst, at 10.92 to
12.31 ns where the router gives 10.06 to 10.65 ns (0.7 to 1.7 ns more).

Each seed was packed into a bitstream. No bitstream was loaded into a
device. A picture of the placement of each routed seed is committed beside
this record.

## Not done

The hold figures carry the limits of nextpnr's hold analysis, and the
RGMII receive clock's insertion delay is still not timed (README, known
issues).
