# embothrium-ipfrag

The production image of the fragment tracker of a scrubbing appliance: four
RGMII gigabit ports on two inline segments, 4,194,304 IPv4 reassembly
contexts in four SDR SDRAM channels, each fronted by an on-chip cache bank,
a timing-wheel expiry, policy drops with counters and QSPI host registers.
The target is an LFE5U-85F, speed grade 8, CABGA756, written in Verilog.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | frame path, verdict rules, record and request layouts, hash, RGMII port, cache bank protocol and pipeline, SDRAM channel, budgets, clocks, resets, crossings, trace formats |
| `doc/interface.rst` | host bus, register map, counters, configuration changes, outcomes where requests meet |
| `doc/pinout.rst` | pin and bank plan |
| `doc/design_review.rst` | review findings with their fixes and covers |
| `runs/` | records of the runs that decided something |

## Commands

| command | what it runs |
|---|---|
| `make test` | every CI suite side by side, ending with `N passed, M failed` |
| `make model` | the Murphi models of the cache bank (needs `rumur`, outside CI) |
| `make fullrun` | the full-length runs at the full table size and the worst rate (outside CI) |
| `make coverage` | line coverage of the RTL by the Verilator benches (outside CI) |
| `make netlist` | the top-level testbench around the synthesized netlist, one smoke case against the reference model (outside CI) |
| `make pnr` | whole-design synthesis, then place and route of seeds 1 to 4 side by side (outside CI) |
| `make release` | every result outside CI: the CI suites, the models, coverage, the full-length runs, place and route and the netlist smoke test |
| `tools/unit_timing.sh UNIT [SEED ...]` | one unit placed and routed out of context at its aims, a third above its clocks, failing a missed aim |
| `flow/place_route.sh SEED [NAME [OPTION ...]]` | whole-design synthesis, then place and route of one seed with the block RAM floorplan of `flow/floorplan.py`, and the timing check; extra options go to nextpnr |
| `tools/placed_paths.py PLACED.json [CLOCK]` | longest register-to-register paths of a placement written before routing, from a simple delay model |
| `make suite-NAME` | one suite: `pins`, `ref`, `hash`, `lint`, `unit`, `core`, `bank`, `synth`, `design`, `toptb`, `mutations` |

CI runs `.ci/run`, which installs the packages it needs and calls
`make test`. The suites are the pin check with twelve broken pin files, the
reference model's hand-worked expectations and self-test, an independent
SipHash check of the channel, set and fingerprint, Verilator lint of the top
level and every unit, the unit tests (written from the specification by
engineers who did not write the units), the cache bank's own bench against
the reference model, synthesis of every unit, whole-design synthesis with
the netlist pin check and nextpnr's packer, the top-level testbench (cases
run six at a time, `TOPTB_JOBS`), and eleven planted faults that the checks
must catch, one of them listed as equivalent with its reason.

## Status

The context table is four-way set-associative (specification, "Context
record" and "Verdict rules"). The CI figures are from a clean checkout of
`e467997`: 1,319 passed and 0 failed in 18.0 minutes, on a machine shared
with four place and route runs. Synthesis figures are from `3a74cd5`, and
place and route figures from the commits each names. Full-length figures
are from `4554ac6` and `091a134`, whose RTL differs from the latest only in
the bank's copied clear and ready registers, the registered heartbeat
level, the `warm` flag, a counter width and a loop index. Line coverage is
from `d71d9be`.

| item | state |
|---|---|
| specification, interface manual, pin and bank plan, review table | written for the set-associative table |
| pin file | every port placed and typed, checked against the Trellis package table |
| Murphi models | eleven configurations pass, each within five minutes, and fourteen planted faults are caught (`runs/2026-12-21-murphi.md`) |
| reference model | every hand-worked case file passes, with the model's self-test |
| RTL | every unit written and integrated at full size; the cache line carries no parity |
| unit tests | edge-unit and core-unit tests pass, among them the transmit padding and the hold buffer's expected wait; the bank bench passes, including 512 resident datagrams with no SDRAM command after the first pass |
| SDRAM channel load (unit test) | flood 38.2 % of SDRAM cycles busy on the pins, 44.7 % as saturated cost; two-fragment worst pattern in ways 1 to 3 51.7 % and 62.1 %, against 70 % |
| top-level testbench | 37 short cases and the four-state run pass against the reference model on a clean checkout of `e467997` (one 10 ms heartbeat case runs outside CI); two datagrams of one set alternating at line rate on all four ports add at most 2.45 us |
| line coverage | 99.6 % of the RTL's lines (2,793 of 2,805), every unit above 90 %, the lowest the transmit MAC at 97.0 % (`runs/2026-12-21-coverage.md`) |
| synthesis (`3a74cd5`) | 49,392 LUT4, 5,189 CCU2C, 512 DPR16X4, 52,413 flip-flops, 202 of 208 EBRs, no latch or logic loop |
| unit timing out of context | the cache bank of `3a74cd5` reaches 100.9 to 105.7 MHz at the whole design's settings, meeting the 93.75 MHz core clock and missing the 125 MHz aim (`runs/2026-12-21-unit-timing.md`) |
| place and route | routed on four seeds with router1 (seeds 1 and 2 of `a72d128`, 3 and 4 of `3a74cd5`), each packed into a bitstream; no seed meets every clock. The receive and reference clocks are met on every seed, the transmit clock on seeds 1, 3 and 4, the SDRAM clock on seeds 1 and 2, and the core clock on none, at 69.57 to 76.34 MHz against 93.75 MHz (`runs/2026-12-21-place-route.md`) |
| full-length runs (`4554ac6`, `091a134`) | the evict and drop floods, the worst pattern and the fast senders agree with the model on every verdict and counter and show the steady state; the worst added latency is 15.8 us in any run, 15.2 us in the 150 ms runs with every receive clock 200 ppm fast and with two fast and two slow, and 15.3 us at 2,000 ppm; the verdict delay misses its 6 us in every run but the drop flood (`runs/2026-12-21-full-length.md`, `runs/2026-12-21-verdict-delay.md`) |
| netlist smoke test | passes on the netlist of `3a74cd5`: 46 testbench and 119 model checks; it found the SDRAM controller's `warm` flag folded to a constant by synthesis, which `3a74cd5` fixes (`runs/2026-12-21-netlist-smoke.md`) |

## Known issues

1. No routed seed meets every clock. The core clock misses on all four, at
   69.57 to 76.34 MHz against 93.75 MHz, the transmit clock on seed 2
   (124.15 MHz) and the SDRAM clock on seeds 3 and 4 (124.18 and 131.03 MHz,
   inside channel 3's controller) (`runs/2026-12-21-place-route.md`). The
   worst core path of every seed runs from bank 3's verdict register
   through its verdict room adder, which the placer draws toward the
   verdict merge in the middle of the die, to the crossbar's queue pop and
   the bank's source select, with 9 to 10 ns of routing. Three attempts,
   each against the worst paths then measured, did not close it: indexed
   selects for the bank's priority chains (`c0e026d`), the lookup memories
   in the middle of each bank's EBR stretch (`9387366`, seed 1's estimate
   from 51.2 to 61.6 MHz) and copied clear and ready registers (`a72d128`,
   no further gain). The next steps are a verdict room registered a cycle
   ahead, the bank's logic held over its EBR stretch and a register stage
   in the stage 7 way choice. router2 does not converge on these
   placements, with its overuse in the tile rows beside the EBR rows, so
   each seed takes 90 to 122 minutes of router1 on a shared machine.
2. The cache bank misses its 125 MHz aim out of context: 100.9 to 105.7 MHz
   on seeds 1 to 4 of `3a74cd5` and 101.3 to 105.6 MHz on `c0e026d` at the
   whole design's synthesis settings (`-nowidelut`), and 104.8 to 111.9 MHz
   on `c0e026d` without `-nowidelut`. The worst paths run from the rules'
   duplicate and contradiction flags through the merged ranges, and from the
   stage 7 way choice into stage 8. The earlier figures of 104.8 to 111.4
   MHz for `d9c5095` came from a synthesis without `-nowidelut`; at the
   whole design's settings `a458a6d` reached 90.5 MHz
   (`runs/2026-12-21-unit-timing.md`).
3. The verdict delay misses the 6 us that the latency budget leaves it: 8.8
   us under the evict flood, 14.7 us under the worst pattern and 11.4 to
   11.9 us with 200 ppm fast senders. Refusals for the bank's one-line write
   buffer, held about 61 % of a bank's cycles against the 35 % derived for
   the write port, and retries that stay in phase take 77 % of the slow
   requests' time. The attempt within the specification's rules lowered the
   99.9th percentile but not the worst case; meeting the budget needs a
   change of the specification's write buffer and arbiter order
   (`runs/2026-12-21-verdict-delay.md`). The SDRAM channels are 58 % busy
   under the evict flood against the derived 46 %.
4. The design is larger than the estimate: 49,392 LUT4, 5,189 CCU2C, 512
   DPR16X4 and 52,413 flip-flops (`3a74cd5`) against the estimate of
   50,200 LUTs, and 202 EBRs against 154 plus about 28 for the head stores.
   Each cache bank takes about 8,500 LUT4, 8,350 flip-flops and 30 EBRs.
5. Hold timing is not reported by this nextpnr and has not been checked,
   and nextpnr times no path through the package pins, so the RGMII and
   SDRAM I/O budgets rest on the specification's derivations alone.
6. The RGMII receive budget depends on the receive clock's insertion delay,
   which has not been read from a routed design.
7. The SDRAM read capture margin is 0.33 ns of setup and 0.48 ns of hold on
   the assumed figures.
8. The netlist smoke test runs one short case of 16 frames with no reset,
   outside CI (a 17-minute build and a 6-minute run). No bitstream has
   been loaded into a device.
9. The full-length runs send at exactly line rate, so transmit time lost to
   a verdict spike is made up only once the gap shortens, and a window's
   largest latency can only step up until then. The table clear is
   shortened by the testbench, which starts it at set 262,080 and preloads
   the sets below.
10. An access in the first cycle after a reset is placed from the pins for
    the register block (a QSPI read in the first reference cycle after the
    board reset) and a receive port (a frame at the first receive clock edge
    after its release); other domains rely on unit benches (`tb/top/README.rst`,
    "Reset tests"). No bench offers a transmit word in the first cycle after
    a transmit reset, the cache bank's bench has no reset in mid-traffic,
    and the SDRAM channel's first-cycle test runs only from
    `tb/unit/sdram_channel/run_channel_tb.sh`, outside CI.
11. The stalls of the heartbeat tests come from testbench forces
    (`freeze_core`, `stall_reader`), because the pins cannot stall a running
    core with work pending; the short CI case shortens the register block's
    millisecond by forcing its divider forward, and the 10 ms case runs
    outside CI (about 20 minutes). A PLL lock loss is simulated by writing
    the PLL model's lock output while its clocks keep running. The PHY
    models ignore `phy_reset_n`, so the PHY reset pin check cannot fail.
12. The Murphi models have no run with two table sets and ticks past 1, no
    19-bit ages and no writeback queued before a table clear; liveness is
    proved only at tick 0 (message model) and with one frame per port
    (pipeline model) (`runs/2026-12-21-murphi.md`).
13. In trace mode the reference model stands in for the scanner, visiting
    every set every 2^16 ticks, which is exact only while the registers
    meet the condition of the 19-bit bound (interface manual, "Scanner
    interval").
14. Untested: which of two complete ways of equal age is taken over (it
    shows in no verdict or counter), changing the timeout or policy with
    operations in flight, a read of MDIO data later than the PHY model's
    300 ns, and four write lines pushed while the channel's command FIFO is
    full. The bank bench covers one bank and judges refusals only by the
    requests taken while a fill is stalled. The hold buffer's bench allows
    the short gap to settle 8 cycles late, measures the head's age from its
    last word, and reaches "transmit room ignored" in one phase only.
15. The transmit FIFO of the RGMII port reached 163.2 MHz on one of four
    seeds out of context against the 166.7 MHz aim, and the hold buffer
    126.9 MHz; both paths start at an EBR output without its output register.
16. After a table clear `EXPIRED_COUNT` is fixed only within a range,
    because a context counted by the scanner before the clear would
    otherwise have been discarded uncounted (specification, "Events and
    counters").
17. `tools/placed_paths.py`, which ranks paths of a placement before
    routing, uses a simple delay model that was compared with one routed
    path only.
18. The hold buffer's and the statistics' block RAMs still carry yosys's
    soft collision logic, because their reads during a write of the same
    address have not been shown to be unused.
19. The bank reads its head store and tag RAMs a second time in stage 11 or
    12 and relies on no two grants in consecutive cycles for a free read
    port; a change to the arbiter must keep that.
20. Twelve lines of the RTL are reached by no test, among them a counter
    read waiting when a core reset begins, a transmit reset while the core
    side is mid-frame and a receive error before the start delimiter
    (`runs/2026-12-21-coverage.md`).
