# Clock crossings and I/O budgets of the routed design

The routed netlists of seeds 3 and 4 of `3a74cd5` (the router1 runs recorded
in the place-and-route record of 2026-12-21, in `build/pnr/r1s3` and
`build/pnr/r1s4`) were read by `tools/check_crossings.py` and
`tools/io_budget.py`. Neither run wrote a detailed timing report, so every
crossing delay below is computed from the routed pips with the Trellis data
of speed grade 8. The crossing table is `constraints/crossings.csv`, built
from the RTL of `3a74cd5`, and the "Clock crossings" section of the
specification is generated from it.

## Crossings

Both seeds have the same crossings: 980 register inputs are reached from
another clock, by 1,059 paths, and every path is named by exactly one row.
No bound is missed. The largest figures, in ns:

| crossing | bound | seed 3 | seed 4 |
|---|---|---|---|
| Gray pointers (41 instances, 360 paths), skew between bits | one source period, at least 7.50 | 1.19 | 1.11 |
| RAM read behind the pointer (8 instances), latest arrival | two destination periods, at least 15.00 | 2.81 | 2.33 |
| handshake data (3 instances, 240 paths), latest arrival | two destination periods, at least 21.33 | 2.90 | 2.94 |
| two-flop (28 instances), latest arrival | one destination period, at least 7.50 | 2.21 | 2.23 |
| two-flop fed through logic (5 instances), latest arrival | one destination period, at least 7.50 | 4.10 | 3.97 |
| reset assertion (26 instances), latest arrival | none | 3.61 | 2.87 |

The computed arrivals match nextpnr's own worst path of each of the 16
clock pairs to within 18 ps on both seeds, so the Trellis model is the one
nextpnr timed these runs with:

```
Trellis estimate against nextpnr's worst path of 16 clock pair(s): within 0.018 ns
980 endpoint(s) reached from another clock, 1059 path(s) in the table, 0 not in the table, 0 in more than one row
```

The check still fails on both seeds, for two reasons.

The global nets of `clock_core` and `clock_sdram` carry no routing. nextpnr
0.11.1 has eight global networks that may also reach fabric inputs, and the
design has eight clocks that need one, because a block RAM clock or a PLL
input counts as fabric. The global router took its networks in reverse
order of promotion, gave the first two to `clock_tx90` and
`clock_sdram_phase`, which drive only ODDRX1F cells, and skipped the last
two fabric clocks without a message. router1 leaves global nets alone, so
nothing routed them, and the bitstreams of these seeds have no clock on the
core and SDRAM registers. The Fmax figures are not affected, because
nextpnr takes the clock network as ideal. The log shows eight of the ten
promoted clocks, and every slice clock arc of the configuration comes from
globals 2 to 7, those of the receive, reference and transmit clocks:

```
Info:     routing clock net $glbnet$clock_tx90 using global 0
Info:     routing clock net $glbnet$clock_sdram_phase using global 1
...
Info:     routing clock net $glbnet$clock_tx using global 7
FAIL: clock clock_core: net $glbnet$clock_core has no routing, so its loads receive no clock
FAIL: clock clock_sdram: net $glbnet$clock_sdram has no routing, so its loads receive no clock
```

A test design with eight fabric clocks and two output-only clocks
reproduces it (two fabric clocks unrouted, nextpnr exit 0). With an
explicit DCCA on each output-only clock the two take globals 8 and 9 and
all ten are routed, so the same instances in the clock generation of the
design are the likely fix. That was not tried on the whole design.

The committed write pointer of each receive frame FIFO moves by a whole
frame at a commit, so several Gray bits change at once and the core can
sample a value that was never written. The fetch tolerates that one cycle,
but the receive level the port reads does not, and a good status can be
shown before its words are in the output slots. The bits of those pointers
arrive over 0.55 to 1.05 ns, up to a tenth of a core period, so up to about
one commit in ten can be sampled mixed. The transmit FIFO has the same
pointer, but nothing there reads more than the fetch, and its row is marked
tolerated.

Logic sits before two kinds of synchronizer: the status levels of the host
registers (up to three LUT levels, 4.10 ns on seed 3) and the channel core
reset, an OR of two reset copies. Both are accepted in the table.

The two stages of a synchronizer share a tile in 170 of 505 pairs on seed 3
and 144 on seed 4. The farthest pairs are the reference-clock status
stages, up to 87 tiles and 4.22 ns apart, which leave about 36 ns of the
40 ns period for a metastable first stage to settle; the farthest pair on
the core clock (a transmit fetch pointer stage on seed 4) takes 2.77 ns of
10.67 ns.

## Planted crossing and broken inputs

`tests/cases/crossings/run.sh` places and routes a two-clock design (an
`async_fifo` and a `config_crossing` of the RTL) with
`--detailed-timing-report`, clean and with one register of `clock_a` read
straight into a register of `clock_b`. The clean design passes from the
report and from the Trellis data alone, and the computed latest arrivals
agree with the report within 4 ps. The planted one fails:

```
FAIL: crossing not in the table: stray_source_TRELLIS_FF_Q (clock_a) -> stray_sink_TRELLIS_FF_Q.DI (clock_b)
crossings: FAIL, 1 failure(s)
```

A copy with its `clock_b` global unrouted, a missing and a truncated
netlist, a report without detailed timing, an unknown synchronizer and a
table with a row removed are each rejected by the crossing check, and the
I/O budget rejects the test design (it has no RGMII or SDRAM PLL) and a
specification whose assumed tAC reads "5.4 nanoseconds". The last case
compares the specification's crossing table with the CSV. All twelve cases
pass.

## I/O budgets

`tools/io_budget.py` gives the same FPGA figures on both seeds and on every
port and channel. They are Trellis cell figures plus nextpnr's 50 ps for
each fixed pip between I/O logic and pad buffer, at Lattice's model load:

| path | figure |
|---|---|
| RXD and RX_CTL, pad to IDDRX1F | 0.88 to 0.93 ns, setup 0.305 ns, hold 0.197 ns |
| RXC, pad buffer | 0.83 to 0.88 ns, then the primary clock network, not timed |
| TXD, TX_CTL and TXC, clock to pad | 2.58 to 2.61 ns |
| SDRAM clock pin, clock to pad | 2.66 to 3.04 ns |
| SDRAM outputs, clock to pad | 2.94 to 3.31 ns |
| SDRAM DQ output enable, clock to pad | 2.93 to 3.36 ns |
| SDRAM DQ setup and hold at the pad | 1.34 ns and -0.71 ns |

With the assumed PHY, memory and board figures:

| margin | assumed FPGA figures | Trellis figures |
|---|---|---|
| RGMII transmit setup and hold | 0.60 and 0.60 ns | 0.87 and 0.87 ns |
| SDRAM command setup and hold | 1.28 and 2.73 ns | 1.02 and 3.03 ns |
| SDRAM read setup and hold | 0.33 and 0.48 ns | 0.75 and 2.65 ns |
| WRITE 12 cycles after READ | 5.8 ns | 6.12 ns |

The read margin on the assumed figures was set by the 2.0 ns range assumed
for the memory clock's register-to-pad time, which left 0.8 ns of a 3.0 ns
window. The PLL phase only moves the round trip. On the Trellis figures the
command setup and the read setup add up to 1.77 ns at every phase; 3.1875
ns (one step earlier) gives 0.83 and 0.94 ns against 1.02 and 0.75 ns now.

RGMII receive needs an RXC insertion of 0.13 to 1.78 ns from pad to
IDDRX1F with the PHY's receive delay on, and 2.13 to 3.78 ns with it off.
The pad buffer takes 0.83 to 0.88 ns of it; the rest is the primary clock
network, which no data here times.

## Not checked

- No detailed timing report exists for seeds 3 and 4. Loading the routed
  test design back into nextpnr 0.11.1 to write one stopped on a router1
  assertion, and with `--no-route` no analysis is run, so the whole design
  was not tried.
- No figure includes the primary clock network: the insertion of RXC, and
  the insertion difference between `clock_tx` and `clock_tx90` and between
  `clock_sdram` and `clock_sdram_phase` at their I/O cells.
- The pin loads of the board, and every PHY, memory and board figure, are
  assumed.
- The RTL edits in the working tree were not synthesized. The cell names in
  the crossing table match `3a74cd5`, and the next routed run may need new
  patterns, for example for the configuration copies registered in the
  banks.
- Pins (board reset, PHY interrupts, host bus, MDIO) and the PLL lock
  signals enter through their own synchronizers from no register clock and
  are outside the table.
- The port crossing table in the RGMII port section of the specification
  still describes the committed pointer as a plain Gray crossing.

## Clocks through a DCCA of the design

The clock generation now buffers `clock_tx90` and `clock_sdram_phase` in
DCCAs of its own ("Clock routing on the global networks", section "Fix").
The PLL's CLKOS then drives only the net into the buffer, which has a
hierarchical name (`clocks.clock_tx90_pll`), and the name the constraints
use is on the buffer output. The crossing check stopped on every netlist
with these buffers, and the I/O budget found no PLL for either clock:

```
crossing check cannot run: output CLKOS of PLL clocks.pll_core carries no top-level name, only clocks.clock_tx90_pll
I/O budget cannot run: no PLL drives clock_tx on CLKOP and clock_tx90 on CLKOS
```

Walking back from a clock pin, the crossing check now names the clock
after the output net of the first DCCA that carries a top-level name,
which is the name nextpnr gives the clock in its timing report. The DCCAs
that nextpnr inserts drive hidden `$glbnet$` nets and are passed as
before. Without such a buffer the name comes from the PLL output or the
clock pin, as it did. The I/O budget accepts a PLL output under its own
net name or under the output name of a DCCA it feeds, and prints the two
PLLs it uses before the budgets.

The test design `buffered_clock` holds the clock generation of the design,
a two-flop synchronizer from `clock_tx` into `clock_tx90` and from
`clock_sdram` into `clock_sdram_phase`, and an ODDRX1F on each shifted
clock. nextpnr puts all four clocks on global networks (the two buffered
ones on 2 and 3). Four cases were added to the crossing tests:

| case | tools of `1f99cc0` | tools of this work tree |
|---|---|---|
| crossing check on the routed design | stops, no top-level name | pass, 0.70 to 0.77 ns against one destination period |
| I/O budget finds both PLLs | stops, no PLL drives `clock_tx` | finds both, then stops as expected on the missing RGMII pins |
| buffer output renamed to `clocks.clock_tx90` | rejected | rejected, no top-level name |
| buffer output renamed to `clock_tx90_copy` | stops, no top-level name | rejected, no FREQUENCY for `clock_tx90_copy` |

The computed arrivals of the two synchronizers agree with nextpnr's worst
path of each clock pair within 2 ps. The case comparing the specification
table now gives the table's path, so the suite no longer depends on the
folder it is started from. With the tools of this work tree all sixteen
cases pass:

```
crossings: 16 passed, 0 failed
```

On the routed netlists of seeds 3 and 4 of `3a74cd5`, which have no DCCA
of their own, both tools give the same output as before with the crossing
table of `1f99cc0`, apart from the two added PLL lines:

```
PLL clocks.pll_core: clock_tx on CLKOP, 8.000 ns, clock_tx90 on CLKOS, 2.0000 ns later
PLL clocks.pll_sdram: clock_sdram on CLKOP, 7.500 ns, clock_sdram_phase on CLKOS, 3.3750 ns later
```

No whole-design netlist with the buffers was checked. Seeds 1 to 4 of
`2054bf6` with the buffered clock generation and other uncommitted RTL
were still in router1 at 23:37, after about 7,800 s, with 33,801 to 38,925
arcs left, so neither tool was run on them. Their logs give `clock_tx90`
global 8 and `clock_sdram_phase` global 9 on every seed. A DCCA of the
design on a clock pin is handled by the same rule, but no test design has
one, and a FREQUENCY PORT on such a pin would then not be found.
