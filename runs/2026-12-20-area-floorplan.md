# Area, floorplan and the paths between units

The first whole-design runs (record `2026-12-20-place-route.md`) filled 85 %
of the logic cells and did not route. This record covers the changes that
followed, each decided from a report, and the place and route runs made on
them. Every run used `nextpnr-ecp5 --85k --package CABGA756 --speed 8`, the
pin file and every clock at its frequency.

## Area

The crossbar kept 197-bit requests in sixteen LUT RAM queues (800
TRELLIS_DPR16X4), and yosys had put soft collision logic beside every block
RAM whose read and write ports share a clock: a register for the write data
and address and a compare and multiplexer on the read data, about 36 LUTs
and 72 flip-flops per line EBR. A 16 x 177 test memory took 182 LUT4 and 360
flip-flops with the default check and none with `no_rw_check`.

The crossbar now keeps a 30-bit field word per request in LUT RAM and the
177-bit payload in one block RAM per bank, the bank's waiter queues moved to
block RAM, and the line, tag, waiter and payload memories carry
`no_rw_check`. In simulation a read that meets a write of its own address
returns the inverted word, so a use would show against the reference model.
The bank's bench passes with that; it fails when every read made during any
write is inverted (`ERROR cycle 4188: slot 424 changed flag 0, golden 1`) and
when every waiter read during a waiter write is inverted (`ERROR cycle
12492: replayed visit of slot 384 was never accepted`), so the bench does see
corrupted line and waiter words.

| synthesis of commit | LUT4 | CCU2C | DPR16X4 | FF | EBR | logic cells packed |
|---|---|---|---|---|---|---|
| `e732cf1` | 47,550 | 4,344 | 1,856 | 45,699 | 134 | 71,141 (85 %) |
| `3999d84` | 43,507 | 4,474 | 464 | 43,245 | 174 | 58,318 (69 %) |
| `1bdf25b` | 43,659 | 4,442 | 464 | 45,308 | 174 | 58,366 (69 %) |

Alone, the crossbar is 912 LUT4, 128 DPR16X4 and 20 EBRs and reaches 130.4
and 141.2 MHz out of context on seeds 1 and 2 (aim 125 MHz). The cache bank
is 6,992 LUT4 and 23 EBRs.

## Bank timing out of context

With the payload picked in stage 2 the bank first reached only 93.8 to
108.5 MHz on four seeds: every worst path ran from the fill order's LUT RAM
through the entry table to the line write address of sixteen EBRs. The line
writes are now registered once, which the set interlock allows (the next
operation on a set reads its line three cycles after the late write at the
earliest). On commit `9a1de9e` the bank reaches 127.5, 120.2, 124.4 and
120.9 MHz; the remaining path is the replay pick through the entry heads to
the waiter RAM's read address.

## Placement

nextpnr reports a critical path only after routing, so
`tools/placed_paths.py` ranks register-to-register paths of a design written
after placement with `--no-route`, from a simple delay model (0.45 ns plus
0.045 ns per tile of Manhattan distance per net, 0.25 ns per logic cell).
Its figures are below nextpnr's placement estimates by about a third; the
ranking is what was used.

On the first placement the longest core path ran from the one core reset
register at (63, 84) through the channel's combinational ready into a bank
at (110, 37) and on to a line EBR at (17, 46):

```
 21.41 ns  -> channel[2].bank.line[4].word.memory.0.0.ADA3 at (17, 46)
            0.40  reset_core  (63, 84)
            5.33  channel_ready[2]  (110, 37)
```

and the banks' block RAMs were spread along whole EBR rows, three banks
interleaved in the row at Y = 22. The fixes, in commit order:

- `9a1de9e`: each bank's 23 EBRs, the channel's two crossing FIFOs and the
  crossbar's payload RAMs are given a stretch of an EBR row near the pins
  (`flow/floorplan.py`); each unit takes a registered copy of the core
  reset; the bank registers the channel's ready.
- `1bdf25b`: each bank takes its own copy of the clear pulse, which had been
  one register feeding all four banks; the crossbar's full flags are
  flip-flops set from the next pointers.
- `d46f7d6`: the SDRAM-side reset is registered inside each channel; the
  worst SDRAM paths had started at its synchronizer beside the reset block.

| netlist | floorplan | placer estimate, core | placed_paths worst, core |
|---|---|---|---|
| `3999d84` | no | 34.8 MHz | 21.41 ns |
| `3999d84` | yes | 41.8 MHz | 16.73 ns |
| `9a1de9e` | yes | 42.0 MHz | 14.77 ns |
| `1bdf25b` | yes | 47.3 MHz | 12.67 ns |

The placer's wire length fell from 520,972 to 453,809 with the floorplan.

## Routing

| netlist | run | result |
|---|---|---|
| `3999d84` | seed 2, router2, no floorplan | overused wires 37,727 at iteration 3, least 17,324 at iteration 10, rising again; stopped |
| `3999d84` | seed 1, router1, no floorplan | 39,029 arcs still queued after 79 minutes; stopped |
| `9a1de9e` | seed 2, router2, floorplan | least 6,075 overused wires at iteration 19, 10,916 at iteration 32; stopped |
| `9a1de9e` | seed 1, router1, floorplan | routed in 2,229 s |
| `1bdf25b` | seed 3, heap placer at density 0.75, router1, floorplan | routed in 2,458 s |
| `02f15e7` | seed 1, router1, floorplan | routed in 1,923 s |
| `02f15e7` | seed 2, router1, floorplan | routed in 1,811 s |
| `02f15e7` netlist, `a74f07d` floorplan | seeds 1 to 4, router1 | routed in 1,552, 1,680, 1,611 and 1,477 s |
| `9a514ce` | seeds 1 to 4, router1, floorplan | routed in 1,679, 1,525, 1,366 and 1,497 s |

Router1 finishes once the banks no longer interleave; router2 does not. The
heap placer at a lower density routed too, more slowly, and gained
nothing over the static placer.

## Routed timing

Achieved frequency per clock from `tools/timing_check.py` on nextpnr's
report, in MHz. The SDRAM phase clock and the transmit clock at 90 degrees
have no internal paths.

| clock | target | `9a1de9e` s1 | `1bdf25b` s3 heap | `02f15e7` s1 | `02f15e7` s2 |
|---|---|---|---|---|---|
| core | 93.75 | 50.10 | 59.69 | 86.30 | 94.70 |
| SDRAM | 133.33 | 129.67 | 148.10 | 151.19 | 150.88 |
| transmit | 125 | 127.21 | 106.68 | 118.23 | 124.05 |
| receive 0 to 3 | 125 | 139.6 to 189.6 | 146.0 to 184.8 | 138.8 to 184.2 | 151.0 to 176.6 |
| reference | 25 | 148.52 | 130.21 | 136.33 | 134.39 |

The core path of `9a1de9e` and `1bdf25b` ran from the crossbar's reset
through the bank's bypass port into a multiplier, which yosys had built for
the index `30 * bypass_port`:

```
Info:    routing  2.70  8.50 Net channel[3].bank.bypass_port[0] (101,87) -> (83,58)
Info:      logic  3.07  11.56 Source channel[3].bank.bypass_port_MULT18X18D_B1.P1
Info: 6.09 ns logic, 13.87 ns routing
```

and the SDRAM path from the reset synchronizer at the bottom edge to the
I/O registers' reset at the top (7.71 ns). Commit `02f15e7` turned the
variable indices into case selects, gave the SDRAM I/O registers a local
copy of the reset, registered the crossbar's write stage, each bank's
tracking output and each unit's table size. On it, seed 2 meets every
clock but the transmit clock, 0.95 MHz short; seed 1 misses the core clock
by 7.45 MHz and the transmit clock by 6.77 MHz.

```
seed 2, core, 10.56 ns:
Info:    routing  3.89  5.30 Net merge.bank_side[3].queue[3].filled_LUT4_C_Z[2] (85,92) -> (68,39)
Info:    routing  1.23  6.71 Net channel[3].bank.verdict_pop (68,39) -> (58,36)
seed 1, core, 11.59 ns:
Info:    routing  2.15  2.55 Net clear_start[3] (113,44) -> (116,80)
Info:    routing  1.48  11.41 Net channel[3].bank.grant_meta[13] (103,85) -> (105,70)
seed 2, transmit, 8.06 ns:
Info:    routing  1.49  7.80 Net lane[0].port.tx_frame_fifo.fetch (19,52) -> (31,70)
```

Both transmit misses end at a transmit FIFO EBR that the placer had put
far from the port's logic (the other half of the same FIFO was in another
row). Commit `a74f07d` floorplans the ports' FIFOs and the hold buffers.
The core paths left are the merge's ready, which is combinational from the
bank's verdict head through the merge's full flags and back into the bank,
and the clear pulse, whose copy sits between the top-level registers and
its bank.

## Ports and hold buffers floorplanned

The same netlist was placed and routed again on four seeds with the floorplan
of `a74f07d`, which gives each port's two FIFOs and each hold buffer a
stretch of an EBR row near the port. Seeds 2, 3 and 4 meet every clock;
seed 1 misses the core clock by 0.06 MHz.

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 93.75 | 93.69 | 99.47 | 97.90 | 93.98 |
| SDRAM | 133.33 | 156.30 | 139.65 | 142.71 | 147.60 |
| transmit | 125 | 143.18 | 140.37 | 153.35 | 149.45 |
| receive 0 to 3 | 125 | 156.5 to 176.4 | 152.6 to 166.1 | 158.9 to 171.6 | 155.3 to 185.3 |
| reference | 25 | 139.06 | 132.26 | 140.39 | 129.15 |

```
seed 1, core, 10.67 ns:
Info:    routing  2.43  2.82 Net crossbar.write_turn[0] (41,59) -> (78,45)
Info:    routing  2.86  9.34 Net crossbar.bank_side[3].turn_slot_LUT4_Z_1_D[2] (105,59) -> (55,69)
Info:      setup  0.20  10.67 Source crossbar.bank_side[3].payloads.0.4.ADA5
seed 4, core, 10.64 ns:
Info:    routing  2.31  3.68 Net lane[1].hold.head_current_LUT4_A_C_LUT4_Z_C[2] (16,83) -> (24,47)
Info:    routing  1.25  8.78 Net lane[1].hold.allocate (17,80) -> (13,85)
```

Seed 1's path is the crossbar's write address, whose slot select the placer
spread between the port side and bank 3; seed 4's runs between port 1's
parser and its hold buffer, whose EBRs now sit in the bottom row. Each
routed configuration was packed into a bitstream with `ecppack`, which
`flow/place_route.sh` now does after routing; the bitstreams are not
committed and have not been loaded into a device.

## Crossbar write position registered

Seed 1's path above led to commit `9a514ce`, which takes the payload RAM's
write position a cycle early with the taken request; a simulation check
stops on a write at any slot but the queue's tail, and it fired on a
planted off-by-one (`payload written at slot 1 of queue 11, tail at 0`).
The new netlist was placed and routed on the same four seeds.

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 93.75 | 94.63 | 98.16 | 91.94 | 89.15 |
| SDRAM | 133.33 | 160.46 | 151.22 | 145.18 | 152.11 |
| transmit | 125 | 146.58 | 139.04 | 143.08 | 146.01 |
| receive 0 to 3 | 125 | 145.1 to 179.0 | 154.5 to 177.2 | 154.6 to 179.6 | 162.0 to 169.2 |
| reference | 25 | 137.01 | 133.89 | 136.17 | 132.94 |

Seeds 1 and 2 meet every clock. Seeds 3 and 4 miss the core clock through
the statistics unit, whose counter read the placer spread from the middle
of the device to its bottom edge and back:

```
seed 4, core, 11.22 ns:
Info:    routing  3.67  4.07 Net statistics.access_address[1] (67,51) -> (34,91)
Info:    routing  1.78  8.61 Net statistics.verdict_port[1].tally.0.1_DO_1_... (28,87) -> (27,62)
Info:    routing  1.62  10.92 Net statistics.verdict_port[1].tally.0.1_DO_1_... (27,62) -> (55,62)
```

So the share of seeds that meet every clock went from three in four to two
in four, while the path the change aimed at left the list; the statistics
unit is the next one to floorplan or to register.

Device use after packing (`02f15e7`): 57,591 of 83,640 logic cells (68 %),
45,114 flip-flops (53 %), 174 of 208 EBRs (84 %), 464 LUT RAM write ports.

## Not checked

Hold timing is not reported by this nextpnr, and nextpnr times no path
through the package pins, so the RGMII and SDRAM I/O budgets rest on the
specification's derivations only. The placed-path model was compared with
one routed path only (21.07 ns modelled, 19.96 ns routed).

The pictures `2026-12-20-routed-*.png` are drawn from each routed design
by `tools/placement_picture.py`, one colour per unit.
