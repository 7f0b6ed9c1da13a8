# First place and route of the whole design

Netlist of commit `dae4fb8`, synthesized with `synth_ecp5 -nowidelut`, placed
with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static` and the
pin file, every clock constrained at its frequency, no allow-fail or
allow-unconstrained option. Three runs side by side: seed 1 with router1,
seed 1 with router2 and seed 2 with router2. An earlier attempt on a netlist
taken while the cache bank was still being written (not a committed state)
had routed for 24 minutes with router1 and still had 118,342 overused wires,
which is why router2 was tried beside router1.

## Utilization after packing

```
Info:           TRELLIS_IO:     284/    365    77%
Info:               DP16KD:     134/    208    64%
Info:              EHXPLLL:       2/      4    50%
Info:           TRELLIS_FF:   46291/  83640    55%
Info:         TRELLIS_COMB:   71251/  83640    85%
Info:         TRELLIS_RAMW:    1856/  10455    17%
```

## Placement estimate per clock (MHz)

| clock | target | seed 1 | seed 2 |
|---|---|---|---|
| clock_core | 93.75 | 33.77 | 35.79 |
| clock_sdram | 133.33 | 83.26 | 95.50 |
| clock_tx | 125 | 104.45 | 120.61 |
| clock_reference | 25 | 133.53 | 119.03 |
| rgmii0_rx_clock | 125 | 168.21 | 153.92 |
| rgmii1_rx_clock | 125 | 172.92 | 178.67 |
| rgmii2_rx_clock | 125 | 153.78 | 151.29 |
| rgmii3_rx_clock | 125 | 171.44 | 173.64 |

These are the placer's estimates. Routing did not converge, so no routed
figure, critical path or hold check exists for this netlist.

## Routing

```
seed1-router1: Info:     366000 |    60621     304215 |  297   699 |    126639|      18.43    1966.30|
seed1-router2: Info:     iter=12 wires=1419488 overused=26275 overuse=26905 archfail=NA
seed2-router2: Info:     iter=14 wires=1422614 overused=25152 overuse=25685 archfail=NA
```

Router1 still had 126,639 overused wires after 33 minutes. Router2 fell from
98,464 to about 23,000 overused wires in eight iterations, then rose again
to about 25,000. All three runs were stopped there.

## Cause and what follows

The fabric is 85 % full, well above the estimate's 60 %. The four cache banks
take 8,777 LUT4 each against 4,000 estimated for bank and rules engine, and
the request crossbar about 5,000 LUT4 of LUT RAM that the estimate has no row
for. The core clock's estimate of 34 to 36 MHz is far below the cache bank's
83.5 MHz out of context, so paths between units that the out-of-context runs
do not see are the likely limit: the crossbar heads are read asynchronously
from LUT RAM into the banks' grant and payload stages, and several ready
signals are combinational across units. Without a routed design the path was
not identified.

The next attempts, in order: the cache bank's decide stage precomputed a
cycle ahead and its area reduced; the crossbar heads registered before the
banks and the queues moved to EBR; then a floorplan that keeps each bank near
its SDRAM pins as the architecture intends.

The picture `2026-12-20-place-route-seed2.png` is drawn from the placed SVG of
seed 2 by `tools/placement_picture.py`: the whole fabric is filled.
