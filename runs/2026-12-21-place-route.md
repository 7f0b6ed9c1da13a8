# Place and route of the set-associative design

`d71d9be` was synthesized (`flow/synthesize.sh`, 49,258 LUT4, 5,199 CCU2C,
512 DPR16X4, 52,380 flip-flops, 202 EBRs, no latch or logic loop) and placed
and routed on seeds 1 to 4 side by side with `flow/place_route.sh`
(`--placer static`, the EBR floorplan of `flow/floorplan.py`), on a machine
shared with two or three full-length simulations, a CI run and other
builds. Placement took about 35 minutes a seed. Logic cells are at 79 %:

```
Info: 	              DP16KD:     202/    208    97%
Info: 	          TRELLIS_FF:   51920/  83640    62%
Info: 	        TRELLIS_COMB:   66233/  83640    79%
Info: Routing 290471 arcs.
```

## Placement

The placer's estimates after placement, in MHz:

| seed | core (93.75) | SDRAM (133.33) | transmit (125) | receive clocks (125) |
|---|---|---|---|---|
| 1 | 61.21 | 126.50 | 108.45 | 130.5 to 138.0 |
| 2 | 58.54 | 139.70 | 106.30 | 125.1 to 141.6 |
| 3 | 55.12 | 142.41 | 112.15 | 131.2 to 139.5 |
| 4 | 58.57 | 141.60 | 111.30 | 118.8 to 139.3 |

The netlist of `d7f8c23`, before the bank's priority chains were shortened
(`c0e026d`), gave 60.59 MHz for the core on seed 1, so the bank's gain out
of context (from 86.6 to 88.9 MHz to 101.3 to 105.6 MHz) does not show in
the whole design. About 2,000 endpoints of the core clock had negative
slack, the worst by 5.7 ns:

```
Info: [ -5671,  -3416) |+
Info: [ -3416,  -1161) |***+
Info: [ -1161,   1094) |***********+
```

Seed 1 was placed once more with `--no-route --write` and ranked with
`tools/placed_paths.py`. Its longest core paths all lie inside one bank and
cross 40 to 60 tiles: the stage 7 way choice of bank 2, from a stage 7
register at (27, 92) through the key match at (43, 67) and the line hit at
(88, 65) back to a stage 8 register at (47, 64), 14.8 ns by the script's
model, and bank 1's `channel_up` and clear start fanning out over 40 tiles
to its command queue count, its claimed commands and its write buffer
state, 14.2 to 14.3 ns. The banks' cells spread over 60 to 85 columns and
25 to 45 rows each, because a bank's 30 EBRs take 30 of the 52 sites of one
EBR row, 60 to 70 columns wide:

| unit | cells | columns (5 %, median, 95 %) | rows (5 %, median, 95 %) |
|---|---|---|---|
| bank 0 | 17,006 | 36, 70, 120 | 20, 39, 49 |
| bank 1 | 17,111 | 59, 94, 120 | 3, 16, 33 |
| bank 2 | 17,051 | 33, 65, 103 | 52, 67, 90 |
| bank 3 | 17,250 | 55, 93, 121 | 71, 84, 93 |

The way to the core clock is therefore in the bank's structure and
placement, not in settings: a register stage in the stage 7 decision, a
registered and replicated `channel_up` and clear start, and placement
regions that hold each bank's logic over its EBR stretch.

## Routing with router1

nextpnr's default router1 worked through the 290,471 arcs at about 20 arcs a
second once the easy arcs were done: after 72 minutes of routing each seed
still had 180,000 to 190,000 arcs to route, and the runs ended with the
machine before any seed was routed. No routed figure exists for `d71d9be`.
Reloading the written placement of seed 1 and routing it with
`--router router2` failed in nextpnr (`Wire X109/Y77/FCIC1_SLICE is used as
source and sink in different nets`), and a fresh router2 run was stopped to
leave the machine to the four router1 runs.

## Lookup memories in the middle of the stretch

The stage 7 path above joins the head store's key match with the line
tags' hits, which the floorplan put at the two ends of a bank's stretch.
`9387366` moves the head tags, head store, line tags and waiters to the
middle and splits the sixteen line memories between the ends. On the
netlist of `091a134` (49,335 LUT4, 52,384 flip-flops), seed 1 placed with
the old order and the new one side by side, with `--router router2
--threads 2`:

| floorplan | wire after placement | core estimate (MHz) |
|---|---|---|
| lines in the middle | 618,129 | 51.15 |
| lookup memories in the middle | 570,337 | 61.63 |

Seeds 2 to 4 with the new order gave 60.03, 57.81 and 60.25 MHz. The
longest core paths of seed 1, placed again with `--no-route --write` and
ranked by `tools/placed_paths.py`, now began at a bank's one `clear_start`
or `channel_up` register and crossed 25 to 40 tiles to the command queue
count, the claimed commands and the write buffer state (13.1 to 13.5 ns),
and at a bank's verdict room, whose adder had been pulled beside the
register block by the heartbeat's pending or:

```
 13.47 ns  channel[0].bank.queue_count_TRELLIS_FF_Q_2.DI at (40, 23)
          0.40  clear_start[0]  (73, 24)
          3.99  channel[0].bank.clear_start_LUT4_D_Z_LUT4_Z_B_LUT4_C_Z[2]  (43, 21)
          6.80  channel[0].bank.clear_start_LUT4_D_Z_LUT4_Z_B[3]  (66, 45)
          9.75  channel[0].bank.queue_count_TRELLIS_FF_Q_1_DI_LUT4_Z_1_D[2]  (41, 20)
 12.29 ns  channel[3].bank.grant_select_TRELLIS_FF_Q_6.DI at (80, 79)
          0.40  channel[3].bank.verdict_stored  (108, 69)
          2.31  registers.heartbeat_generator.core_pending_LUT4_Z_C_LUT4_D_Z_CCU2C_S0_CIN...  (108, 42)
```

`a72d128` gives each bank four copies of the clear pulse and of the
registered channel ready, one for each group of consumers, and registers
the heartbeat's pending level in the core domain. Its placement estimates
moved little:

| seed | core (93.75) | SDRAM (133.33) | transmit (125) | receive clocks (125) |
|---|---|---|---|---|
| 1 | 61.98 | 140.17 | 112.15 | 121.6 to 149.9 |
| 2 | 60.93 | 136.61 | 107.01 | 112.9 to 139.2 |
| 3 | 56.85 | 145.16 | 117.97 | 120.7 to 141.7 |
| 4 | 59.96 | 137.16 | 110.68 | 124.3 to 145.5 |

## Routing with router2

router2 does not converge on these placements. On all eight runs (`091a134`
with the new floorplan and `a72d128`, seeds 1 to 4 each) the overused wires
fell to between 21,192 and 22,824 by the eighth or ninth iteration. The
four runs of `091a134` and seed 1 of `a72d128`, followed further, then rose
again by 1,000 to 2,500 an iteration (seed 3 of `091a134`):

```
Info:     iter=8 wires=1321334 overused=21192 overuse=21483 archfail=NA
Info:     iter=11 wires=1342551 overused=22051 overuse=22361 archfail=NA
Info:     iter=15 wires=1372536 overused=29304 overuse=29852 archfail=NA
```

The runs of `091a134` were stopped after 14 or 15 iterations of about five
minutes each, and seeds 2 to 4 of `a72d128` after nine or ten.

A run of seed 1 of `a72d128` with `--router2-heatmap` shows where the
overuse lies at the sixth iteration: in the tile rows beside the EBR rows
at Y = 46, 70 and 82 (44 and 45, 66 to 71, 79 to 81). Banks 2, 3 and 0 own
11,020, 10,082 and 8,626 of the overused wire counts, and bank 1, whose EBR
row has 22 tile rows above it, 5,444. Within a bank the most congested nets
are its widest buses: the 177-bit payload carried through eight stages, the
head entry as read and as read again, the line read data and the rules'
record.

A further pair of seeds placed with the heap placer (`--placer heap`,
core estimates 61.89 and 62.35 MHz) and routed with router2 behaved the same:
the overused wires bottomed at 23,237 and 24,279 by the ninth iteration and
then rose.

## Routing with router1

router1, which rips up and reroutes one arc at a time, routes these
placements. Seeds 1 and 2 of `a72d128` and seeds 3 and 4 of `3a74cd5`
(the same netlist with the SDRAM controllers' four `warm` flops, 49,392
LUT4 and 52,413 flip-flops) were placed with `--placer static` and routed
with the default router1, side by side on a machine shared with two
full-length simulations, the netlist smoke build and a CI run. Every routed
seed was packed into a bitstream by `ecppack`.

```
Info: Routing 291167 arcs.
Info: Router1 time 5403.31s
Info: Routing complete.
```

Routed figures in MHz (`tools/timing_check.py`):

| seed | commit | core (93.75) | SDRAM (133.33) | transmit (125) | receive clocks (125) | reference (25) | router1 time |
|---|---|---|---|---|---|---|---|
| 1 | `a72d128` | 69.57 | 135.57 | 125.64 | 155.59 to 164.20 | 111.41 | 6,720 s |
| 2 | `a72d128` | 76.34 | 143.16 | 124.15 | 156.37 to 166.92 | 106.33 | 5,403 s |
| 3 | `3a74cd5` | 71.39 | 124.18 | 133.99 | 145.96 to 163.67 | 121.42 | 7,196 s |
| 4 | `3a74cd5` | 70.47 | 131.03 | 132.93 | 140.71 to 172.06 | 122.26 | 7,304 s |

No seed meets every clock. The placement estimates of seeds 3 and 4 were
58.72 and 60.25 MHz for the core.

The core clock gained 12 to 25 % on its placement estimates (seed 2: 60.93
MHz placed, 76.34 MHz routed) but misses by 19 to 26 %. Its worst path is
the same on all four seeds. On seed 2, 13.10 ns with 9.09 ns of routing, it
runs from bank 3's verdict
register, which the placer drew toward the verdict merge in the middle of
the die, through the verdict room adder at (106, 37) to (109, 40), 3.44 ns
of wire down to the crossbar's queue pop at (81, 85) and back into the
bank's source select:

```
Info:   clk-to-q  0.40  0.40 Source channel[3].bank.verdict_stored_TRELLIS_FF_Q.Q
Info:    routing  0.94  1.34 Net channel[3].bank.verdict_stored (106,47) -> (106,40)
Info:    routing  3.44  10.06 Net channel[3].bank.offer_choice_LUT4_Z_1_A_LUT4_D_Z_LUT4_Z_1_C[1] (107,37) -> (81,85)
Info:                          Sink channel[3].bank.grant_select_TRELLIS_FF_Q_6.DI
Info: 4.01 ns logic, 9.09 ns routing
```

The transmit clock misses by 0.7 % on seed 2 through the transmit FIFO's
fetch into its EBR clock enable (8.06 ns, 5.96 ns of it routing). The SDRAM
clock misses on seeds 3 and 4 inside channel 3's controller, from its
activate flag to the open-bank and bank-ready registers (8.05 and 7.63 ns,
of which 5.86 and 5.26 ns routing). The
routed paths between two clocks are at most 4.04 ns (core to reference),
below the faster clock's period on every pair; the paths from asynchronous
reset inputs into their synchronizers reach 8.56 ns.

Pictures of the four placements are in `runs/2026-12-21-routed-*.png`
(cache banks vermilion, RGMII ports orange, parsers light blue, hold
buffers green, SDRAM channels pink, crossbar yellow, merge and statistics
dark blue, registers grey).

## Next

The verdict room must leave the bank from a register computed a cycle
ahead, so that the grant select no longer waits on the merge's side of the
die. The bank's own paths need its logic held over its EBR stretch and a
register stage in the stage 7 way choice. Routing congestion sits beside
the EBR rows, where the bank's widest buses meet their memories. The
payload's eight stages of 177 flip-flops can become a small LUT RAM, and
banks 2 and 3 share the 37 tile rows below Y = 58.
