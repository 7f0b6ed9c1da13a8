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
`fb14232`: 1,316 passed and 1 failed in 24.9 minutes, on a machine shared
with four place and route runs and two full-length simulations; the failure
was the merge's planted fault that cannot be caught, which `1b29c66` lists
as equivalent with its reason (`tests/mutations/equivalent.tsv`), and a
run of the listed fault and of a deliberately wrong listing on that commit
behaved as intended. Synthesis and placement figures are from `a458a6d`,
whose RTL the later commits change only in the heartbeat's pending and
progress signals.

| item | state |
|---|---|
| specification, interface manual, pin and bank plan, review table | written for the set-associative table |
| pin file | every port placed and typed, checked against the Trellis package table |
| Murphi models | eleven configurations pass, each within five minutes, and fourteen planted faults are caught (`runs/2026-12-21-murphi.md`) |
| reference model | every hand-worked case file passes, with the model's self-test |
| RTL | every unit written and integrated at full size |
| unit tests | edge-unit and core-unit tests pass; the bank bench passes, including 512 resident datagrams with no SDRAM command after the first pass |
| SDRAM channel load (unit test) | flood 38.2 % of SDRAM cycles busy on the pins, 44.7 % as saturated cost; two-fragment worst pattern in ways 1 to 3 51.7 % and 62.1 %, against 70 % |
| top-level testbench | 37 short cases and the four-state run pass against the reference model on a clean checkout of `fb14232` (one 10 ms heartbeat case runs outside CI); two datagrams of one set alternating at line rate on all four ports add at most 2.45 us |
| synthesis (`a458a6d`) | 50,500 LUT4, 5,042 CCU2C, 512 DPR16X4, 52,584 flip-flops, 202 of 208 EBRs (`d9c5095`: 67,032 flip-flops, which did not place, `runs/2026-12-21-placement-size.md`) |
| unit timing out of context | the cache bank reaches 104.8 to 111.4 MHz on `d9c5095` and 106.6 MHz on seed 1 of `a458a6d`, meeting the 93.75 MHz core clock and missing the 125 MHz aim; the other changed units meet their aims (`runs/2026-12-21-unit-timing.md`) |
| place and route | `d9c5095` did not get through placement; `a458a6d` got through legalisation on four seeds and was stopped in the placer's refinement, so nothing was routed (`runs/2026-12-21-placement-size.md`) |
| full-length runs | the evict and drop floods at the full table and the worst rate agree with the model on every verdict and counter, worst added latency 9.97 and 5.59 us (`runs/2026-12-21-full-length.md`) |

## Known issues

1. The set-associative design has not been routed, so no clock is known to
   be met. The first netlist (`d9c5095`, 67,032 flip-flops) did not get
   through placement in 90 minutes; `a458a6d` (52,584 flip-flops, logic
   cells 80 %) passed legalisation on four seeds and was stopped in the
   annealing refinement after about 35 minutes on a loaded machine
   (`runs/2026-12-21-placement-size.md`). The previous direct-mapped design
   met every clock on two of four seeds of `9a514ce` only narrowly, through
   the statistics unit's counter read, the parser to hold buffer handshake,
   the merge's ready and the clear pulse, and those paths are unchanged.
2. The cache bank misses its 125 MHz aim out of context: 104.8 to 111.4 MHz
   on four seeds of `d9c5095` and 106.6 MHz on seed 1 of `a458a6d` (seeds 2
   to 4 not run), against the 93.75 MHz core clock. The worst paths run from
   the verdict count through the verdict room to the arbiter's source
   register and from the stage 7 way choice into stage 8, about 70 %
   routing (`runs/2026-12-21-unit-timing.md`).
3. The design is larger than the estimate: 50,500 LUT4, 5,042 CCU2C, 512
   DPR16X4 and 52,584 flip-flops (`a458a6d`), against the estimate of 50,200
   LUTs, and 202 EBRs against 154 plus about 28 for the head stores. Each
   cache bank takes 8,935 LUT4, 8,422 flip-flops and 30 EBRs; the rules
   engine alone is about 2,300 LUT4. Its 177-bit payload is still carried
   through stages 3 to 10 (about 1,300 flip-flops).
4. Full-length runs (`runs/2026-12-21-full-length.md`, RTL of `d9c5095`):
   under the evict flood the verdict delay reaches 8.8 us against the 6 us
   that the latency budget leaves it, so a 1,526-byte frame behind a
   worst-case wait could exceed 50 us, and the SDRAM channels are 58 % busy
   against the derived 46 %; under the drop flood the trend test finds the
   per-window worst latency of port 0 growing by 543 ns a window (limit
   500 ns), so its steady state is not shown. The worst-pattern and
   fast-sender runs had not finished at landing. The table clear is
   shortened by the testbench, which starts it at set 262,080 and preloads
   the sets below.
5. Hold timing is not reported by this nextpnr and has not been checked,
   and nextpnr times no path through the package pins, so the RGMII and
   SDRAM I/O budgets rest on the specification's derivations alone.
6. The RGMII receive budget depends on the receive clock's insertion delay,
   which has not been read from a routed design.
7. The SDRAM read capture margin is 0.33 ns of setup and 0.48 ns of hold on
   the assumed figures.
8. Release items not built or not met: line coverage has a script
   (`make coverage`) but no measured run on the final RTL; the smoke test on the
   synthesized netlist is not built, and no bitstream has been loaded into
   a device.
9. The cache line's byte parity is written but not checked, and no test
   forces a parity error; it has neither been removed nor given a counter.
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
    operations in flight, and a read of MDIO data later than the PHY model's
    300 ns. The bank bench covers one bank and judges refusals only by the
    requests taken while a fill is stalled.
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
20. CI took 24.9 minutes on a clean checkout of `fb14232` on a loaded
    machine, above the twenty-minute aim; the top-level testbench's build
    alone took 875 s there against about 400 s unloaded.
