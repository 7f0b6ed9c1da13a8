# Unit timing out of context

Each unit was synthesized alone with `synth_ecp5` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context`, every
clock constrained at its operating frequency. The aim is about a third above
each clock (125 MHz core, 166.7 MHz receive and transmit, 178 MHz SDRAM),
because the full device takes margin back.

| unit | LUT4 | FF | EBR | core MHz | other clock MHz | seeds |
|---|---|---|---|---|---|---|
| rgmii_port | 1,438 | 1,295 | 4 | 141.2 to 150.9 | rx 175.9 to 205.3, tx 163.2 to 172.9 | 1 to 4 |
| fragment_parser | 1,555 | 1,055 | 0 | 148.3 to 156.1 | | 1 to 4 |
| hold_buffer | 1,247 | 582 | 9 | 126.9 to 130.2 | | 1 to 4 |
| request_crossbar | 5,035 | 128 | 0 | 159.0 | | 1 |
| verdict_merge | 1,152 | 364 | 0 | 163.8 | | 1 |
| statistics | 1,961 | 867 | 2 | 159.4 | | 1 |
| sdram_channel | 776 | 820 | 2 | 183.5 to 195.1 | sdram 178.1 to 194.0 | 1 to 4 |
| host_registers | 1,526 | 1,534 | 0 | 207.9 | reference 142.8 | 1 |
| cache_bank, first version | 8,777 | 7,309 | 18 | 83.5 | | 1 |
| cache_bank | 8,570 | 7,466 | 18 | 122.3 to 132.5 | | 1 to 4 |
| request_crossbar, block RAM payloads (`02f15e7`) | 1,742 | 1,165 | 20 | 201.0 to 206.1 | | 1 to 2 |
| cache_bank, block RAM waiters (`02f15e7`) | 8,739 | 6,725 | 23 | 114.0 to 123.5 | | 1 to 4 |
| sdram_channel, local resets (`02f15e7`) | 773 | 822 | 2 | 194.1 to 197.9 | sdram 186.7 to 186.8 | 1 to 2 |

LUT4 counts are nextpnr's totals after packing, carry and LUT RAM included.

## Misses against the aim

The first cache bank reached 83.5 MHz, below the core clock itself. Its
worst path ran from the tag compare through the hit way into a 16:1 mux of
the waiter counts and the waiter-queue-full flag (11.98 ns, 8.54 ns of it
routing), with the free-entry choice and the command-room sum next. The set's
miss status entries are now looked up per way in stage 1, the hit and victim
are one-hot, and the free entry and command room are registered a cycle
ahead, which is exact because no grant follows a grant. The bank then
reached 122.7, 132.5, 122.3 and 129.7 MHz on seeds 1 to 4, so the 125 MHz aim
is met on two seeds. The remaining paths are the stage 1 lookup of the set's
entries and the arbiter to the tag RAM address, 75 to 80 % routing.

The transmit clock of `rgmii_port` reached 163.2 and 164.3 MHz on seeds 3 and
2, short of 166.7 MHz, while meeting its 125 MHz operating frequency. Both
paths start at the transmit FIFO's EBR output (4.26 ns clock to output)
because yosys does not infer the EBR output register. The same holds for the
hold buffer's 126.9 MHz path from the descriptor EBR into the word adder.
Using the output register needs a directly instantiated `DP16KD`, which was
not done.

The later cache bank of commit `02f15e7`, with its waiter queues in block
RAM and its payload picked in stage 2, reaches 122.1, 114.0, 123.5 and 118.5
MHz on seeds 1 to 4, so the core clock is met and the 125 MHz aim is missed
on every seed. Every worst path runs from the replay pick or the flush entry
through the entry heads to the waiter RAM's read address, which the block
RAM registers inside itself, so the route to the EBR is in the path (run
record `2026-12-20-area-floorplan.md`).

## Unchecked

Hold timing is not reported by this nextpnr, so no unit's hold margin was
checked. Out-of-context runs do not time the I/O paths, and the crossings
between units are timed only in the full design. The first crossbar was larger than
any unit of the estimate table, which has no row for it: its sixteen queues
of four 197-bit requests took 800 LUT RAM blocks; the later one keeps the
payloads in 20 EBRs.
