# Clock routing on the global networks

The routed netlists of seeds 3 and 4 of `3a74cd5` (`build/pnr/r1s3` and
`build/pnr/r1s4`) have no routing on the global nets of `clock_core` and
`clock_sdram`, so their bitstreams clock none of the core and SDRAM
registers. nextpnr's Fmax figures for these runs are not affected, because
it takes the clock network as ideal.

## Cause

nextpnr 0.11.1 promotes ten clocks of the design to global networks. Its
global router walks the DCCAs and gives each the lowest free network. A
clock with a load other than a flip-flop, LUT RAM or I/O register clock pin
(here a block RAM clock or a PLL input) must get one of networks 0 to 7,
and when none of those is free the router skips it without a message.
router1 never routes a global net, so a skipped net stays empty. Eight
clocks need networks 0 to 7: the core, SDRAM, transmit and reference clocks
and the four receive clocks.

The router walks the DCCAs that nextpnr inserts in reverse order of
promotion, and promotion goes by the number of clock loads. `clock_tx90`
and `clock_sdram_phase` have four I/O registers each, so they came first
and took networks 0 and 1, and the core and SDRAM clocks, promoted first,
found 0 to 7 used up:

```
Info:     routing clock net $glbnet$clock_tx90 using global 0
Info:     routing clock net $glbnet$clock_sdram_phase using global 1
...
Info:     routing clock net $glbnet$clock_tx using global 7
```

## Fix

The clock generation instantiates a DCCA on `clock_tx90` and on
`clock_sdram_phase` in synthesis (simulation keeps a plain wire). A DCCA of
the netlist exists before nextpnr inserts its own, so the router reaches it
after them, and the two output-only clocks take networks 8 and 9, which
reach clock pins only. CE is left open, as on the buffers nextpnr inserts,
so no DCCA mode is written and the buffer is never gated. The buffer
outputs keep the names `clock_tx90` and `clock_sdram_phase`, so the
constraints are unchanged, and nextpnr derives 125 MHz and 133.3 MHz on the
nets into the buffers from the PLL settings, which are unchanged. The two
buffers sit on the same sites as nextpnr's own did (TDCC5 and RDCC6), fed
by the same dedicated PLL routes. The feedback of both PLLs is CLKOP
(`clock_tx` and `clock_sdram`), routed over fabric as before, and uses no
global network.

## Check

`tools/check_clock_routing.py ROUTED.json` reads the netlist written by
nextpnr's `--write`. It finds every register clock pin (flip-flop, LUT RAM
write clock, EBR, I/O register) and every PLL input, and fails when a
register clock net is not driven by a DCCA, a clock net has no routing, the
routing does not reach a pin's wire, a DCCA input is unrouted, a clock that
also drives a block RAM or PLL input is on network 8 or above, or two
clocks share a network. nextpnr binds the row, spine and quadrant segments
of a global network as separate wires with no pip between them, and the
check joins them by name. It stops without a result on a missing or
unparsable file, a netlist with more than one module or without ROUTING
attributes, and a clock pin or pip it does not know.

On `build/pnr/r1s3/routed.json` it fails, and seed 4 gives the same:

```
global  clock                buffer           loads
     0  clock_tx90           X67/Y0/TDCC5     4 I/O
     1  clock_sdram_phase    X123/Y46/RDCC6   4 I/O
     2  rgmii0_rx_clock      X3/Y46/LDCC2     293 FF, 32 LUT RAM, 5 I/O, 2 EBR
...
     7  clock_tx             X67/Y0/TDCC0     1910 FF, 20 I/O, 8 EBR
FAIL: net $glbnet$clock_core has no routing, so its 47918 clock pin(s) receive no clock
FAIL: net $glbnet$clock_sdram has no routing, so its 2320 clock pin(s) receive no clock
clock routing: FAIL, 2 failure(s)
```

A small design (the clock generation, one EBR domain on each fabric clock
and four ODDRX1F cells on each output-only clock, on the design's clock
pins) was placed and routed with the committed clock generation and with
the new one. The committed one leaves `clock_reference` and `clock_tx`
unrouted and fails the check. The new one routes all ten and passes. Copies
of the routed small design were each rejected: a missing file, a truncated
file, a synthesized netlist, the netlist with its ROUTING attributes
removed, one pip into a flip-flop clock removed, the routing of
`clock_tx90` emptied, one flip-flop clocked from a LUT output, and the core
clock moved onto network 12.

## Whole design

The work tree at `3e58dda` with the uncommitted RTL of other units, as it
stood at 19:01, was synthesized with the flow's yosys command into
`build/clock_routing/synth` (50,131 LUT4, 5,303 CCU2C, 952 DPR16X4, 50,835
flip-flops, 202 EBRs, 2 EHXPLLL, 2 DCCA, no latch or logic loop). Only
comments of the clock generation changed after that. nextpnr-ecp5 ran on it
with the flow's options and seed 3 (`--placer static`, `--pre-place
flow/floorplan.py`, the design's pin file), with `--threads 3` and without
the placement picture. Placement took about half an hour, and every clock
got a network:

```
Info:     routing clock net $glbnet$rgmii0_rx_clock$TRELLIS_IO_IN using global 0
...
Info:     routing clock net $glbnet$clock_sdram using global 6
Info:     routing clock net $glbnet$clock_core using global 7
Info:     routing clock net clock_tx90 using global 8
Info:     routing clock net clock_sdram_phase using global 9
```

router1 then took 309,881 arcs, on a machine shared with four other
whole-design runs. Its last progress line, after 9,513 s, still had 59,918
arcs to route (seed 3 of `3a74cd5` finished in 7,197 s), and the run was
stopped, so it wrote no netlist. A router2 run of the same netlist (with
`--threads 2`, which places differently) was stopped after 13 passes, its
overused wires rising from 28,598 to 35,281 over the last five. The same
netlist was placed once more with `--threads 2` and a pre-route script that
disconnects every load except those of the DCCA and PLL clock nets, so the
router had 12 arcs left and the routed JSON holds the global routing of a
whole-design placement. nextpnr binds and locks the global nets before the
router starts, so signal routing would not change them. The check passes on
it:

```
global  clock                buffer           loads
     0  rgmii0_rx_clock      X3/Y46/LDCC2     293 FF, 32 LUT RAM, 5 I/O, 2 EBR
     1  rgmii2_rx_clock      X3/Y46/LDCC0     293 FF, 32 LUT RAM, 5 I/O, 2 EBR
     2  rgmii3_rx_clock      X3/Y46/LDCC1     293 FF, 32 LUT RAM, 5 I/O, 2 EBR
     3  rgmii1_rx_clock      X3/Y46/LDCC3     293 FF, 32 LUT RAM, 5 I/O, 2 EBR
     4  clock_reference      X123/Y46/RDCC0   1145 FF, 2 PLL
     5  clock_tx             X67/Y0/TDCC0     2186 FF, 20 I/O, 8 EBR
     6  clock_sdram          X123/Y46/RDCC3   2100 FF, 204 I/O, 8 EBR
     7  clock_core           X67/Y0/TDCC2     43772 FF, 3680 LUT RAM, 380 EBR
     8  clock_tx90           X67/Y0/TDCC5     4 I/O
     9  clock_sdram_phase    X123/Y46/RDCC6   4 I/O
clock routing: PASS
```

| clock | network, seed 3 of `3a74cd5` | network, seed 3 of this work tree |
|---|---|---|
| `clock_core` | none | 7 |
| `clock_sdram` | none | 6 |
| `clock_tx` | 7 | 5 |
| `clock_reference` | 6 | 4 |
| receive clocks | 2 to 5 | 0 to 3 |
| `clock_tx90` | 0 | 8 |
| `clock_sdram_phase` | 1 | 9 |

## Not done

- No whole-design run finished routing, so no bitstream, timing report or
  hold figure of the fixed design exists, and the timing check was not run.
- The check is not yet called by the place-and-route script.
- The crossing check stops on the routed small design (`output CLKOS of
  PLL clocks.pll_sdram carries no top-level name`), because the PLL outputs
  now drive the nets into the buffers (`clocks.clock_tx90_pll`,
  `clocks.clock_sdram_phase_pll`) and the check looks for the top-level
  clock names there. The I/O budget finds its PLLs by the same names and
  was not run.
- The netlist smoke test builds the synthesized netlist against the
  primitive models, which have no DCCA, so it will not build until a model
  is added.
- Nothing was tried on hardware.
