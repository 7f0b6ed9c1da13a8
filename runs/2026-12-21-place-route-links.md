# Place and route with the registered bank links

The netlist of `e91b6bf` with the clock buffers of `1f99cc0` (which differ
from the netlist's copy of `rtl/clock_generation.v` in comments only) was
synthesized once (synthesis stamp `f41ea02e85215d73`: 50,348 LUT4, 5,336
CCU2C, 952 DPR16X4, 52,081 flip-flops, 202 EBRs, 2 DCCAs) and placed and
routed on seeds 1 to 4 side by side with `flow/place_route.sh`, from a
separate work tree so that edits in progress could not reach it, on a
machine shared with two CI runs, full-length simulations and other builds.
The boundary check passed on this netlist (`tools/check_boundaries.py`: 1,704
bits cross between a bank and another side, each from a register to a
register). The later commits change the frame FIFOs' committed pointer, the
bank's sensitivity list for a simulation and its flag check, none of which
was placed.

```
Info: 	          TRELLIS_FF:   51621/  83640    61%
Info: 	        TRELLIS_COMB:   70397/  83640    84%
Info: Routing 311896 arcs.
Info:     routing clock net $glbnet$clock_sdram using global 6
Info:     routing clock net $glbnet$clock_core using global 7
Info:     routing clock net clock_tx90 using global 8
Info:     routing clock net clock_sdram_phase using global 9
```

Every one of the ten clocks was given a global network, where the seeds of
`3a74cd5` had left the core and SDRAM clocks unrouted
(`runs/2026-12-21-clock-routing.md`).

## Placement

Simulated annealing took 730 to 855 s a seed. The placer's estimates, in
MHz:

| seed | core (93.75) | SDRAM (133.33) | transmit (125) | receive clocks (125) | reference (25) |
|---|---|---|---|---|---|
| 1 | 73.99 | 136.56 | 160.08 | 141.96 to 146.65 | 100.81 |
| 2 | 71.68 | 136.61 | 157.95 | 129.23 to 168.21 | 98.35 |
| 3 | 69.28 | 132.22 | 154.92 | 109.87 to 155.11 | 104.26 |
| 4 | 72.39 | 146.28 | 153.44 | 97.87 to 133.73 | 94.88 |

Seed 1 of `a72d128` had given 61.63 MHz for the core at this stage and
routed at 69.57 MHz. The transmit clock, which missed on seed 2 of
`a72d128` through the transmit FIFO's block RAM enable, now has 28 % or
more to spare at placement. An intermediate netlist, with one set of
configuration and request landing registers shared by the four banks,
gave 82.75 and 77.39 MHz on two seeds; that run was stopped in routing by
another job, and its netlist broke the boundary rule that `e91b6bf`
restores, so it is not a result.

## Routing

router1 started at about 21:55 with 311,896 arcs, 7 % more than on
`d71d9be`. When this state was landed none of the four seeds had finished:

```
seed 1:  718000 iterations, 45584 arcs to route, 6311 s
seed 2:  670000 iterations, 47669 arcs to route, 6249 s
seed 3:  731000 iterations, 39649 arcs to route, 6220 s
seed 4:  732000 iterations, 40264 arcs to route, 6367 s
```

Seed 3 of `3a74cd5` had 38,349 arcs left at 600,000 iterations and
finished at 906,104 after 7,197 s, so these seeds were about an hour from
the end. The runs end with this session. No picture of the placement is
committed: the placement written by nextpnr carries no unit names, and no
routed netlist exists to draw from.

## Not done

The crossing and I/O checks of the flow could not run on this netlist as
committed: the crossing tool stopped at the new clock buffers until its
later change, and the clock-network check was added to the flow after these
runs started. No seed was packed into a bitstream. The routed core figure,
the hold count and the worst paths of each clock are therefore not known
for this netlist; the placement estimates above, a seventh or so below what
router1 reached on earlier netlists, say that the core clock will miss on
every seed.
