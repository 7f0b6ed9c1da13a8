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
