# Unit timing out of context for the set-associative table

Each changed unit was synthesized alone and placed and routed with
`nextpnr-ecp5 --out-of-context` at its aim, a third above its clock (core
93.75 MHz, aim 125 MHz; SDRAM 133.33 MHz, aim 178 MHz). Figures are the
maximum frequency nextpnr reported per seed.

| unit (netlist) | seed 1 | seed 2 | seed 3 | seed 4 | before (`02f15e7`) |
|---|---|---|---|---|---|
| cache bank, first set-associative build | 99.7 to 101.4 over the seeds run | | | | 114.0 to 123.5 |
| cache bank, `d9c5095` | 111.38 | 110.74 | 105.76 | 104.78 | |
| cache bank, second reads, writes in stage 14 | 99.38 | 97.73 | not run | not run | |
| cache bank, `a458a6d` (second reads, writes registered once more) | 106.63 | not run | not run | not run | |
| SDRAM channel, core clock | 194.55 | 178.03 | 190.84 | | 189.50 to 197.90 |
| SDRAM channel, SDRAM clock | 182.82 | 193.24 | 195.85 | | 186.57 to 186.78 |
| parser | 146.8 | 156.6 | 148.4 | 146.2 | 148.3 to 156.1 |
| crossbar | 196.7 | 205.1 | | | 201.0 to 206.1 |
| statistics | 159.0 | 151.7 | 153.9 | | 156.8 to 161.1 |

The cache bank misses its 125 MHz aim on every netlist and seed, and meets
the core clock. On `d9c5095` the worst paths ran from the verdict count
through the verdict room to the arbiter's source register, and from the
stage 7 way choice into stage 8, about 70 % routing. Moving the judged tick
to stage 3, registering the flush row and the fill target, registering the
tag writes and choosing the arbiter's source a cycle ahead had raised the
first build from about 100 MHz to those figures.

Reading the head entry and tag words a second time cut a bank from 12,034
to 7,549 flip-flops, but with the line, head store and tag writes made
directly in stage 14 the worst paths moved to the stage 14 decision into
the miss status entry update and the command queue, and the bank fell to
97.7 to 99.4 MHz. Keeping the extra registered write cycle costs 873
flip-flops (8,422 in all) and gave 106.63 MHz on seed 1, so `a458a6d`
keeps it.

| bank netlist | LUT4 | FF | CCU2C | EBR |
|---|---|---|---|---|
| `d9c5095` | 9,177 | 12,034 | 543 | 30 |
| second reads, writes in stage 14 | 8,915 | 7,549 | 546 | 30 |
| `a458a6d` | 8,935 | 8,422 | 546 | 30 |

The crossbar's distributed RAM grew from 128 to 176 DPR16X4 with the 43-bit
field word. The statistics unit runs all three table-event tallies at 11
bits, because widening only the expiry tally gave 148.0 to 149.5 MHz and all
three at 11 bits gave 151.7 to 159.0 MHz. The SDRAM channel's worst paths,
on the core side on seed 2 and the SDRAM side on seed 1, start at a FIFO
block RAM's unregistered output (4.26 ns clock to output) and do not touch
the changed controller logic. Seeds 2 to 4 of the `a458a6d` bank were not
run for lack of time.

## The bank at the whole design's synthesis settings

The figures above came from a synthesis without `-nowidelut` and the
default placer. `tools/unit_timing.sh` now runs every unit with the whole
design's settings (`synth_ecp5 -nowidelut`, `--placer static`, aims as
clocks through `--pre-pack`) on seeds 1 to 4 side by side, and fails a
missed aim; set to an aim of 200 MHz for the verdict merge it printed
`MISSES` and exited 1. At these settings the bank of `a458a6d` reached
90.5 MHz on seed 2, and that of `4299de1` 86.6 to 88.9 MHz, below the core
clock.

The worst paths of `4299de1` were priority chains that yosys builds from a
`for` loop whose body assigns under `if (index == e)`: sixteen muxes in a
row for the fill target, the replay pick, the free and flush entries and the
waiter position, about fourteen LUT levels before the fill set register.
`c0e026d` replaces them with indexed selects, takes the lowest free or busy
entry from the carry chain (`bits & (~bits + 1)`), selects the chosen way's
fields by and-or from its one-hot vector, which a simulation assertion
checks (seen to fail with the free way taken as the whole free class), takes
the merge's joined range from the rules' stage 2, and forms the pass
condition without the reason's priority mux.

| bank netlist (`-nowidelut`) | seed 1 | seed 2 | seed 3 | seed 4 | LUT4 | FF |
|---|---|---|---|---|---|---|
| `4299de1` | 88.89 | 88.72 | 87.50 | 86.59 | not kept | not kept |
| indexed selects and carry-chain choice | 99.43 | 96.31 | 101.36 | 92.62 | 8,568 | 8,369 |
| and one-hot way fields | 95.96 | 93.76 | 98.64 | 94.89 | 8,674 | 8,369 |
| `c0e026d`, and the merge a stage early | 102.01 | 105.56 | 101.29 | 102.81 | 8,542 | 8,353 |
| `c0e026d` without `-nowidelut` | 110.40 | 111.88 | 111.40 | 104.80 | 8,792 and 1,467 PFUMX | 8,353 |
| `3a74cd5`, with copied clear and ready registers | 105.71 | 102.86 | 100.92 | 101.34 | 8,475 | 8,357 |

After the first step the worst paths of every seed ran from the rules'
duplicate and contradiction flags through the reason to the merged ranges,
and on seed 1 through the stage 7 way choice. The one-hot selection did not
change the figures beyond the spread of the seeds. The bank still misses
its 125 MHz aim by 16 to 19 %, and without `-nowidelut` by 10 to 16 %.

The bank of `3a74cd5`, whose clear pulse and channel ready arrive in four
copies, gave 100.9 to 105.7 MHz, within the spread of `c0e026d`.
