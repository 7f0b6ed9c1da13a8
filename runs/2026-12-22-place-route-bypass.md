# Place and route of the bypass change

The RTL of `7eb493b`, which ends a bank's flush once no entry is busy, was
synthesized once (stamp `23d536783610c96b`: 50,292 LUT4, 5,341 CCU2C, 952
DPR16X4, 52,021 flip-flops, 202 EBRs, 2 DCCAs) and placed and routed on
seeds 1 to 4 side by side with `make pnr`, from a separate work tree, with
the flow's static placer, router1 and the block RAM floorplan. The boundary
check passes on the netlist (1,704 bits between a bank and another side,
each from a register to a register). The netlist is the first with the
registered bank links, the committed pointer handshake and the clock
buffers to route to the end.

```
Info: 	          TRELLIS_FF:   51561/  83640    61%
Info: 	        TRELLIS_COMB:   70379/  83640    84%
Info: 	              DP16KD:     202/    208    97%
Info: SA placement time 640.96s
Info: Router1 time 5955.90s
```

## Clocks

Achieved frequency in MHz after routing, from `tools/timing_check.py`, with
the placer's estimate for the core clock:

| seed | core (93.75) | core at placement | SDRAM (133.33) | transmit (125) | receive (125) | reference (25) | router1 |
|---|---|---|---|---|---|---|---|
| 1 | 97.13 | 77.21 | 153.52 | 179.18 | 150.81 to 170.18 | 124.92 | 8,336 s |
| 2 | 96.82 | 71.06 | 143.35 | 184.84 | 160.67 to 168.83 | 129.47 | 5,956 s |
| 3 | 97.91 | 74.33 | 145.22 | 179.18 | 157.85 to 172.59 | 125.05 | 7,707 s |
| 4 | 98.77 | 72.36 | 153.68 | 171.64 | 154.18 to 178.64 | 131.44 | 6,117 s |

Every seed meets every clock. The core clock's margin is 3 to 5 %, well
short of the third that a unit alone is given. On seeds 1, 2 and 4 the
worst core path runs from the parser's frame length register of port 0
through the hold buffer's room compare and allocation into its backlog
count (10.30, 10.33 and 10.12 ns). The parser's register was placed at (10,56) and its
compare at (8,13), so 3.07 ns of the path is one net and 2.28 ns another.
On seed 3 it runs from a read pointer of bank 3's request queues into the
bank's set interlock (10.21 ns). Bank 3's verdict room into its source
select, the worst core path on every routed seed of `a72d128` and
`3a74cd5`, is no longer the worst. The routed core clock is 29 to 36 %
above the placer's estimate, where seed 1 of `a72d128` gained 13 %. The SDRAM clock's worst
paths are the command and write FIFOs' empty flags (6.51 to 6.98 ns), the
transmit clock's the transmit FIFO's block RAM.

## Checks of the routed design

On every seed every check of the flow passes: no hold violation, all ten
clocks on global networks, 996 endpoints reached from another clock with
all 1,075 paths in the crossing table, the skew of the skew-bounded
crossings at most 1.36 ns, and the I/O budget. `make pnr` on `1cde168`,
whose RTL, flow and constraints other than the crossing table are those of
`7eb493b`, finds all four seeds up to date and ends with every check
passed.

```
timing: 0 clock(s) failing, 0 hold violation(s)
clock routing: PASS
996 endpoint(s) reached from another clock, 1075 path(s) in the table, 0 not in the table, 0 in more than one row
crossings: pass, 0 failure(s)
I/O budget: pass, 0 failure(s)
```

The crossing check first failed on each seed, as the run of `make pnr` on
`7eb493b` did, with two paths outside the table:

```
FAIL: crossing not in the table: registers.config_crossing.held_TRELLIS_FF_Q_2 (clock_reference) -> config_policy_evict_TRELLIS_FF_Q.M (clock_core)
FAIL: crossing not in the table: registers.config_crossing.held_TRELLIS_FF_Q_3 (clock_reference) -> config_bypass_drop_TRELLIS_FF_Q.M (clock_core)
```

Synthesis had named two destination registers of the configuration
snapshot after the register block's outputs, as it already named the
enable bit. The table names them too since `1cde168`, and the checks above
are from that table, run by `flow/place_route.sh` on the routed seeds
without placing them again.

Each seed was packed into a bitstream. No bitstream was loaded into a
device. A picture of the placement of each routed seed is committed beside
this record.

## Not done

The hold figures carry the limits of nextpnr's hold analysis, and the
RGMII receive clock's insertion delay is still not timed (README, known
issues). The full-length runs were not repeated on this RTL.
