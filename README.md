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
| `doc/clocks_resets.rst` | clock and reset plan: sources, PLL settings, synchronizers, release order |
| `doc/floorplan.rst` | EBR map and placement regions, generated from `flow/floorplan.py` |
| `doc/design_review.rst` | review findings with their fixes and covers |
| `runs/` | records of the runs that decided something |

## Commands

| command | what it runs |
|---|---|
| `make test` | every CI suite side by side, ending with `N passed, M failed` |
| `make model` | the Murphi models of the cache bank (needs `rumur`, outside CI) |
| `MURPHI_LIMIT=10800 model/murphi/run.sh long` | the Murphi configurations that take longer than the check's five minutes (about 40 minutes with four threads) |
| `make fullrun` | the full-length runs at the full table size and the worst rate (outside CI) |
| `make coverage` | line coverage of the RTL by the Verilator benches (outside CI) |
| `make netlist` | the top-level testbench around the synthesized netlist, the cases of `tests/cases/netlist` (no reset, a core reset, timed channel resets) against the reference model (outside CI) |
| `make pnr` | whole-design synthesis, then place and route of seeds 1 to 4 side by side (outside CI) |
| `make release` | every result outside CI: the CI suites, the models, coverage, the full-length runs, place and route and the netlist smoke test |
| `tools/unit_timing.sh UNIT [SEED ...]` | one unit placed and routed at its aims, a third above its clocks, failing a missed aim; out of context, but the SDRAM channel and the RGMII port as top-level designs on the pins of channel 3 and port 1 |
| `flow/place_route.sh SEED [NAME [OPTION ...]]` | whole-design synthesis, then place and route of one seed with the block RAM floorplan of `flow/floorplan.py`, and the checks of the routed design: clocks and hold (`tools/timing_check.py`), clock networks (`tools/check_clock_routing.py`), crossings (`tools/check_crossings.py`) and I/O figures (`tools/io_budget.py`); extra options go to nextpnr |
| `tools/check_boundaries.py NETLIST` | every signal between a bank and the central units runs from a register to a register in the synthesized netlist |
| `tools/placed_paths.py PLACED.json [CLOCK]` | longest register-to-register paths of a placement written before routing, from a simple delay model |
| `make suite-NAME` | one suite: `pins`, `ref`, `hash`, `lint`, `unit`, `core`, `bank`, `synth`, `design`, `toptb`, `mutations`, `hold`, `crossings` |

CI runs `.ci/run`, which installs the packages it needs and calls
`make test`. The suites are the pin check with twelve broken pin files and
the pin plan's check against the pin file, the reference model's hand-worked expectations and self-test, an independent
SipHash check of the channel, set and fingerprint, Verilator lint of the top
level and every unit, the unit tests (written from the specification by
engineers who did not write the units), the cache bank's own bench against
the reference model, synthesis of every unit, whole-design synthesis with
the netlist pin check and nextpnr's packer, the top-level testbench (cases
run six at a time, `TOPTB_JOBS`), eleven planted faults that the checks
must catch, one of them listed as equivalent with its reason, the flow's
timing check on two small routed designs, one with a hold violation, the
crossing and I/O checks on a small routed design and broken inputs, and
the clock routing check of PLL 0's reference path on two small routed
designs, one of which must fail.

## Status

The context table is four-way set-associative (specification, "Context
record" and "Verdict rules"). Every signal between a cache bank and the
central units or its SDRAM channel's edge logic leaves a register and
enters a register, with credits for flow control (specification, "Links").
A port head that reaches its bank while the channel is down gets the
bypass verdict at once (`7eb493b`). The SDRAM bank of a slot is *S*[1:0]
XOR *S*[8:7], so a writeback no longer lands in the bank of the fill that
evicted it, and PLL 0 is bound to the lower right PLL site (`0faec67`).
The RTL, flow and pin file of this commit are those of `0faec67`. Its
netlist meets every clock on all four seeds after routing, the core clock
at 93.85 to 99.44 MHz against 93.75 MHz, and passes the timing, hold,
crossing and I/O checks; the clock routing check fails every seed, because
PLL 0 takes its reference from the global network instead of the dedicated
path from its pin.
The CI figures are from a clean checkout of `d2223ab`: 1,359 passed and
0 failed in 11.1 minutes.
Synthesis, place and route, the boundary check, unit timing of the SDRAM
channel and the RGMII port and the netlist smoke test are from the netlist
of `0faec67` (synthesis stamp `76a4ca132f5dbb12`); place and route ran on a
work tree of `2075db5`, with the crossing table of this commit, and the
clock routing check of this commit was run on its routed seeds. The
full-length runs are from `ca4970c`, whose RTL and testbench are those of
this commit, and line coverage is from `d2223ab`. `make model` ran on
`2075db5` and the long Murphi runs on `85bd100`, whose models are those of
this commit. The cache bank's unit timing is from `7eb493b`, whose bank is
that of this commit.

| item | state |
|---|---|
| specification, interface manual, pin and bank plan, review table | written for the set-associative table with registered bank links; the latency budget carries the ports' measured fixed delays and leaves the verdict delay 5.9 us (`runs/2026-12-23-verdict-budget.md`); the write buffer and arbiter rules that bound a refused source's retries are specified (two buffer lines, marked sources served in turn) but not built; the review of those rules added ten findings, of which rows 25 and 28 are fixed in the specification and eight are open (`doc/design_review.rst` rows 19 to 28) |
| hand-off documents | clock and reset plan, floorplan with tables generated from `flow/floorplan.py`; the pin plan is checked against the pin file |
| pin file | every port placed and typed, checked against the Trellis package table |
| Murphi models | `make model` passes its sixteen configurations, each within five minutes, on `2075db5` (22 minutes); the long runs of two table sets past tick 1 with two keys and with two visits (89.4 million states) and of the refusal order at ticks 0 and 1 with the liveness property pass (`runs/2026-12-23-murphi-long.md`); twenty planted faults are caught (`runs/2026-12-21-murphi.md`, `runs/2026-12-21-verdict-rules.md`) |
| reference model | every hand-worked case file passes, with the model's self-test |
| RTL | every unit written and integrated at full size; the cache line carries no parity |
| unit tests | edge-unit and core-unit tests pass, among them the rewritten crossbar and merge benches and the link bench (34 of 34 planted faults caught by the core runner), the transmit word in the first cycle after a reset, the SDRAM channel's first-cycle and bank map tests and the link latency test (every word of the channel links in 3 cycles, an idle two-half read 39 to 40 cycles from the bank's command to its last word at the bank against the fill term's 41, `runs/2026-12-23-verdict-budget.md`), a carrier spoiled before the SFD and a counter read whose answer is due when a core reset begins; the bank bench passes, with four write lines behind a full channel, a reset in mid-traffic, heads that arrive while the channel is down (bypass within 7 to 123 cycles), a head at each cycle around a clear pulse (`runs/2026-12-22-channel-reset-bypass.md`) and ties of age in the free, expired, complete and live classes, where the lowest tied way is taken with its event |
| SDRAM channel load, as the derivation counts it | with the SDRAM bank *S*[1:0] XOR *S*[8:7], the evict flood takes 45.8 to 46.4 % of each channel's cycles at the top level against 46 % derived, and the worst pattern 59.1 to 60.2 % against 62 % derived and the 70 % allowance, 62.1 % at the derived demand, no steady window of 1 ms above 62.5 % (`runs/2026-12-23-sdram-bank-map.md`) |
| top-level testbench | 37 short cases, the PLL bench and the four-state run pass against the reference model on a clean checkout of `d2223ab`, among them a configuration write under traffic and a sweep of fragments across the moment a channel reset takes effect, with every channel held 55 us and every frame within 50 us (worst 2.4 us; 61.6 us on `47479e4`); the 10 ms heartbeat case, a finer 5 ns sweep with resets of 200 us, the sweep under the drop action and a sweep across a PLL 1 lock loss of 60 us run outside CI and passed on `7eb493b` (`runs/2026-12-22-channel-reset-bypass.md`) |
| boundaries | every signal between a bank and the central units runs from a register to a register in the netlist of `0faec67` (1,704 bits); the check fails on `3a74cd5` with 186 problems (`runs/2026-12-21-boundaries.md`) |
| synthesis | 50,389 LUT4, 5,344 CCU2C, 952 DPR16X4, 52,021 flip-flops, 202 of 208 EBRs, no latch or logic loop; 84 % of the logic cells after packing |
| unit timing alone | the cache bank of `7eb493b` meets its 125 MHz aim on seeds 1 to 3 (130.91 to 138.64 MHz) and misses it on seed 4 (123.92 MHz); that of `122834c` met it on all four (129.15 to 137.59 MHz, was 100.9 to 105.7 on `3a74cd5`) (`runs/2026-12-22-channel-reset-bypass.md`); the crossbar, request queues and merge 159 to 269 MHz; the hold buffer 133.6 to 138.2 MHz and the frame FIFO 187.5 to 190.8 MHz against their aims (`runs/2026-12-21-bank-links.md`, `runs/2026-12-21-edge-timing.md`, `runs/2026-12-21-commit-pointer.md`); the SDRAM channel, on its pins, misses its SDRAM clock aim of 178 MHz on every seed (156.52 to 167.73 MHz) and its core clock aim on seed 2 (124.66 MHz), and the RGMII port misses its receive aim of 166.7 MHz on seeds 3 and 4 (164.31 and 156.57 MHz) (`runs/2026-12-23-sdram-bank-map.md`) |
| place and route | seeds 1 to 4 of that netlist routed with router1 (104 to 144 minutes each) and packed into bitstreams, at 84 % of the logic cells; every clock met on every seed: core 93.85 to 99.44 MHz against 93.75, SDRAM 146.93 to 156.67 against 133.33, transmit 168.04 to 178.79 and receive 127.73 or more against 125, reference 120.93 or more against 25; the worst core path on every seed runs from bank 3's verdict count through the bypass into the request queues' valid flags (`runs/2026-12-23-place-route-bank-map.md`) |
| hold | the flow fails a hold violation, a missing timing section or an unparsed line of nextpnr's log, seen to fail on a design with a gated capture clock (`runs/2026-12-21-hold-check.md`); the four routed seeds of `0faec67` have no hold violation (`runs/2026-12-23-place-route-bank-map.md`) |
| clock crossings and I/O | all ten clocks on global networks on every routed seed of `0faec67`, but PLL 0's reference on the global network of the reference clock, not the dedicated path, which fails the clock routing check on every seed; every one of the 1,075 register paths between clocks is in the crossing table, skew of the skew-bounded crossings at most 1.23 ns, and the I/O budget passes (`runs/2026-12-23-place-route-bank-map.md`); I/O figures from the Trellis data (`runs/2026-12-21-crossings-io.md`) |
| full-length runs | the evict and drop floods, the worst pattern and the three fast-sender runs agree with the model on every verdict and counter and show the steady state; worst added latency 10.5, 6.3 and 11.9 us, and 15.2 to 15.4 us with fast senders, every frame within 50 us; the verdict delay misses its 5.9 us under the evict flood (9.37 us), the worst pattern (10.74 us) and fast senders (10.12 to 12.17 us) (`runs/2026-12-23-sdram-bank-map.md`) |
| netlist smoke test | three cases pass on the synthesized netlist of `0faec67`: no reset (46 testbench and 119 model checks), a core reset in mid-traffic (68, and 112 and 111 in two epochs) and two channel resets, one timed against four fragments (66 and 120), in 20 minutes with the build; the core reset case fails on a netlist whose core reset bit is tied low (`runs/2026-12-23-netlist-resets.md`) |
| line coverage | 3,019 of 3,027 lines (99.7 %) of the RTL reached by the unit, core, bank and top-level benches on `d2223ab`; no input can reach the eight lines left (`runs/2026-12-23-coverage.md`) |

## Known issues

1. The core clock is met on every seed of `0faec67` but by 0.1 % on seed
   3 (93.85 MHz, and 96.12 to 99.44 on seeds 1, 2 and 4, against 93.75),
   a thin margin for a device at 84 % of its logic cells. On every seed the
   worst path runs from bank 3's `verdict_stored` through the verdict
   count's carry chain into `bypass_pop` and the request queues, across
   the die (3.00 and 3.43 ns of two nets on seed 3). The bank's registered
   `verdict_room` implies the space that the bypass tests and would take the
   adder off this path; that change is not made and not routed
   (`runs/2026-12-23-place-route-bank-map.md`). The routed core clock is 22 to
   35 % above the placer's estimate, so placement alone does not tell whether a netlist will meet it, and router1 takes 104 to
   144 minutes a seed; router2 does not converge on these placements.
2. The verdict delay misses the 5.9 us that the latency budget leaves it
   (specification, "Hold buffer and transmit"): 9.37 us under the evict
   flood and 10.74 us under the worst pattern, and 10.12 to 12.17 us with
   fast senders, on `ca4970c` (`runs/2026-12-23-sdram-bank-map.md`). Every
   frame stays within 50 us in those runs (at most 15.4 us). The
   specification has write buffer and arbiter rules under which every
   refused source is served within a bound (two buffer lines, a claim that
   waits only for the words still to leave, refused sources marked and
   served in turn), checked by the Murphi models, but the RTL does not have
   them yet. Even under those rules the derived worst case reaches 12.1 us
   (56.2 us of frame latency) when the channel's command FIFO is full ahead
   of both fills, so the 50 us limit "for any frame" still does not follow
   from the rules; it needs at most four accesses ahead of a fill or 6.2 us
   taken from `GAP_AGE`. The review of the rules left eight findings open,
   three of them high (a replay livelock of the turn holder, a turn held by
   alternating lacks, a table clear that does not say what happens to the
   marks) (`doc/design_review.rst` rows 19 to 24, 26 and 27).
3. The design is larger than the estimate of 50,200 LUTs and 154 EBRs plus
   about 28 for the head stores: the synthesis row of the table above gives
   its LUT4, CCU2C, DPR16X4, flip-flop and EBR counts and the 84 % of the
   logic cells after packing. The parked payloads and the link FIFOs add
   about 440 DPR16X4.
4. nextpnr's hold analysis takes every global clock net as zero delay and
   leaves out paths between PLL outputs, between the two edges of a clock,
   through the pins and on the pad side of the DDR cells, and it applies
   the delay between two clocks derived through logic with the wrong sign
   (`runs/2026-12-21-hold-check.md`), so a pass covers fabric paths within a
   clock only. No clock is gated in fabric.
5. nextpnr and the Trellis data do not time the primary clock network, so
   the RGMII receive clock's insertion delay from its pin to the capture
   registers is not known from the routed design; the budget needs it
   between 0.13 and 1.78 ns with the PHY's receive delay on. On the Trellis
   figures SDRAM command setup and read setup add up to 1.77 ns whatever the
   PLL phase, so the phase can only share that between them
   (`runs/2026-12-21-crossings-io.md`).
6. PLL 0 is bound to the lower right site, but on every routed seed of
   `0faec67` its reference arrives over the reference clock's global
   network, not the dedicated path from AD32 that the pin and bank plan
   gives it, and the clock routing check fails every seed on that. nextpnr
   promotes the reference net to a global because it clocks 1,145
   registers, and moves both PLL inputs onto it. A DCCA in the RTL for the
   reference registers and PLL 1, with PLL 0 on the pin's own net, is
   routed over the dedicated path in a small design of the crossings suite;
   the RTL does not have it yet (`runs/2026-12-23-place-route-bank-map.md`).
7. The netlist smoke test runs outside CI. Its netlist build takes core and
   channel resets only, a channel reset catching at most one frame a port,
   so the receive and transmit resets and the sweep of four frames a port
   are run on the RTL alone (`runs/2026-12-23-netlist-resets.md`). No
   bitstream has been loaded into a device.
8. The SDRAM channel misses the aim of a third above its SDRAM clock on
   every seed when placed alone on its pins (156.52 to 167.73 MHz against
   178), through the command FIFO's head and the bank timers into the read
   reservation, and its core aim on one seed (124.66 MHz); the RGMII port
   misses its receive aim on seeds 3 and 4 (164.31 and 156.57 MHz against
   166.7) (`runs/2026-12-23-sdram-bank-map.md`). The whole design meets
   both clocks on every seed (`runs/2026-12-23-place-route-bank-map.md`).
9. The full-length runs send at exactly line rate, so transmit time lost to
   a verdict spike is made up only once the gap shortens, and a window's
   largest latency can only step up until then. The table clear is
   shortened by the testbench, which starts it at set 262,080 and preloads
   the sets below.
10. An access in the first cycle after a reset is placed from the pins only
    for the register block (a QSPI read in the first reference cycle after
    the board reset) and a receive port (a frame at the first receive clock
    edge after its release); the transmit, SDRAM and bank cases rely on
    their unit benches (`tb/top/README.rst`, "Reset tests").
11. The stalls of the heartbeat tests come from testbench forces
    (`freeze_core`, `stall_reader`), because the pins cannot stall a running
    core with work pending; the short CI case shortens the register block's
    millisecond by forcing its divider forward, and the 10 ms case runs
    outside CI (about 20 minutes). A PLL lock loss is simulated by writing
    the PLL model's lock output while its clocks keep running. The PHY
    models follow `phy_reset_n` only in the cases whose shortened
    millisecond ends the PHY reset before traffic, so a pin stuck low is not
    seen at the real millisecond.
12. The refusal order is checked for deadlock and liveness only at ticks 0
    and 1, and two table sets only with two keys and at most two visits
    (`runs/2026-12-23-murphi-long.md`). Keeping only the resource that the
    turn holder lacked was not shown necessary at the models' sizes, and
    the models keep command room more strictly than the bank would
    (`runs/2026-12-21-verdict-rules.md`, review rows 26 and 27).
13. In trace mode the reference model stands in for the scanner, visiting
    every set every 2^16 ticks, which is exact only while the registers
    meet the condition of the 19-bit bound (interface manual, "Scanner
    interval").
14. Untested: a read of MDIO data later than the PHY model's 300 ns. The
    bank bench covers one bank and judges refusals only by the requests
    taken while a fill is stalled. The hold buffer's
    bench allows the short gap to settle 8 cycles late, measures the head's
    age from its last word, and reaches "transmit room ignored" in one
    phase only. A bank reset alone while its channel keeps running stops
    its clear after 8 zero writes; the design always resets both together.
15. After a table clear `EXPIRED_COUNT` is fixed only within a range,
    because a context counted by the scanner before the clear would
    otherwise have been discarded uncounted (specification, "Events and
    counters").
16. `tools/placed_paths.py`, which ranks paths of a placement before
    routing, uses a simple delay model. On the four routed seeds of
    `0faec67` it ranks the router's worst core path first, 0.7 to 1.7 ns
    above its routed delay, but no other path was compared
    (`runs/2026-12-23-place-route-bank-map.md`).
17. The hold buffer's and the statistics' block RAMs still carry yosys's
    soft collision logic, because their reads during a write of the same
    address have not been shown to be unused.
18. Placement regions over each bank's EBR stretch are held by this
    nextpnr's static placer, but they lengthened the wiring and detailed
    placement on the whole design and are left off (`FLOORPLAN_REGIONS=1`
    turns them on); they select cells by name, which synthesis sometimes
    takes from the far side of a port.
19. The command link's four credits carry four commands in six cycles,
    enough for a bank's at most three commands per operation. The bank's
    scenarios in its bench take 14.6 % more cycles than on `3a74cd5`, from
    the cycles a source and a replay wait before the interlock judges them.
20. The cache bank misses its 125 MHz aim out of context on seed 4
    (123.92 MHz, 138.64, 130.91 and 136.65 on seeds 1 to 3, on `7eb493b`,
    whose bank is that of this commit), through eight LUT levels from the
    miss status entries' state through the replay pick and the replay
    candidate's eligibility into the grant select's reset input
    (`runs/2026-12-22-channel-reset-bypass.md`).
21. `make release` has not been run as one command from a clean checkout,
    and within it `make fullrun` fails while the verdict delay misses its
    limit and `make pnr` fails on the clock routing check of PLL 0's
    reference. Its parts were run one by one on this RTL: the CI suites on
    `d2223ab`, place and route on `2075db5`, the netlist smoke test on
    `0faec67`, the Murphi models on `2075db5`, the full-length runs on
    `ca4970c` and line coverage on `d2223ab`.
