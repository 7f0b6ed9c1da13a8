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
| `make fullrun` | the full-length runs at the full table size and the worst rate (outside CI) |
| `make coverage` | line coverage of the RTL by the Verilator benches (outside CI) |
| `make netlist` | the top-level testbench around the synthesized netlist, one smoke case against the reference model (outside CI) |
| `make pnr` | whole-design synthesis, then place and route of seeds 1 to 4 side by side (outside CI) |
| `make release` | every result outside CI: the CI suites, the models, coverage, the full-length runs, place and route and the netlist smoke test |
| `tools/unit_timing.sh UNIT [SEED ...]` | one unit placed and routed out of context at its aims, a third above its clocks, failing a missed aim |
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
timing check on two small routed designs, one with a hold violation, and
the crossing and I/O checks on a small routed design and broken inputs.

## Status

The context table is four-way set-associative (specification, "Context
record" and "Verdict rules"). Every signal between a cache bank and the
central units or its SDRAM channel's edge logic now leaves a register and
enters a register, with credits for flow control (specification, "Links").
A port head that reaches its bank while the channel is down gets the
bypass verdict at once rather than when the channel returns (`7eb493b`).
The netlist of `7eb493b` meets every clock on all four seeds after
routing, the core clock at 96.82 to 98.77 MHz against 93.75 MHz, and
passes every check of the routed design.
The CI figures are from a clean checkout of `01dab0f`: 1,353 passed and 0
failed in 9.4 minutes.
Synthesis, place and route, unit timing of the bank and the netlist smoke
test are from `7eb493b` (synthesis stamp `23d536783610c96b`), whose RTL,
flow and constraints are those of this commit but for the crossing table,
which `1cde168` brought to the netlist's register names. Full-length
figures are from the working tree of `122834c` and, for the 200 ppm runs,
from `091a134`. Line coverage is from `d71d9be` and was not measured
again.

| item | state |
|---|---|
| specification, interface manual, pin and bank plan, review table | written for the set-associative table with registered bank links; the write buffer and arbiter rules that bound a refused source's retries are specified (two buffer lines, marked sources served in turn) but not built; the review of those rules added ten open findings (`doc/design_review.rst` rows 19 to 28) |
| hand-off documents | clock and reset plan, floorplan with tables generated from `flow/floorplan.py`; the pin plan is checked against the pin file |
| pin file | every port placed and typed, checked against the Trellis package table |
| Murphi models | sixteen configurations of the changed rules pass, each within five minutes, among them two table sets with ticks past 1 and a writeback queued before a table clear; twenty planted faults are caught (`runs/2026-12-21-murphi.md`, `runs/2026-12-21-verdict-rules.md`) |
| reference model | every hand-worked case file passes, with the model's self-test |
| RTL | every unit written and integrated at full size; the cache line carries no parity |
| unit tests | edge-unit and core-unit tests pass, among them the rewritten crossbar and merge benches and the link bench (34 of 34 planted faults caught by the core runner), the transmit word in the first cycle after a reset and the SDRAM channel's first-cycle test; the bank bench passes, with four write lines behind a full channel, a reset in mid-traffic, heads that arrive while the channel is down (bypass within 7 to 123 cycles) and a head at each cycle around a clear pulse (`runs/2026-12-22-channel-reset-bypass.md`) |
| SDRAM channel load, as the derivation counts it | evict flood 51.4 to 52.9 % of each channel's cycles at the top level against 46 % derived; worst pattern 67.9 to 69.3 % against 62 % derived and the 70 % allowance, 71.4 % at the derived demand (`runs/2026-12-21-sdram-load.md`) |
| top-level testbench | 37 short cases, the PLL bench and the four-state run pass against the reference model on a clean checkout of `01dab0f`, among them a configuration write under traffic and a sweep of fragments across the moment a channel reset takes effect, with every channel held 55 us and every frame within 50 us (worst 2.4 us; 61.6 us on `47479e4`); the 10 ms heartbeat case, a finer 5 ns sweep with resets of 200 us, the sweep under the drop action and a sweep across a PLL 1 lock loss of 60 us run outside CI and pass (`runs/2026-12-22-channel-reset-bypass.md`) |
| boundaries | every signal between a bank and the central units runs from a register to a register in that netlist (1,704 bits); the check fails on `3a74cd5` with 186 problems (`runs/2026-12-21-boundaries.md`) |
| synthesis | 50,292 LUT4, 5,341 CCU2C, 952 DPR16X4, 52,021 flip-flops, 202 of 208 EBRs, no latch or logic loop; 84 % of the logic cells after packing |
| unit timing out of context | the cache bank of `7eb493b` meets its 125 MHz aim on seeds 1 to 3 (130.91 to 138.64 MHz) and misses it on seed 4 (123.92 MHz); that of `122834c` met it on all four (129.15 to 137.59 MHz, was 100.9 to 105.7 on `3a74cd5`) (`runs/2026-12-22-channel-reset-bypass.md`); the crossbar, request queues and merge 159 to 269 MHz; the hold buffer 133.6 to 138.2 MHz and the frame FIFO 187.5 to 190.8 MHz against their aims (`runs/2026-12-21-bank-links.md`, `runs/2026-12-21-edge-timing.md`, `runs/2026-12-21-commit-pointer.md`) |
| place and route | seeds 1 to 4 of that netlist routed with router1 (99 to 139 minutes each) and packed into bitstreams, at 84 % of the logic cells; every clock met on every seed: core 96.82 to 98.77 MHz against 93.75, SDRAM 143.35 to 153.68 against 133.33, transmit 171.64 to 184.84 and receive 150.81 or more against 125, reference 124.92 or more against 25; the worst core path is the parser's frame length into the hold buffer's backlog count on three seeds and a request queue's pointer into bank 3's set interlock on one (`runs/2026-12-22-place-route-bypass.md`) |
| hold | the flow fails a hold violation, a missing timing section or an unparsed line of nextpnr's log, seen to fail on a design with a gated capture clock (`runs/2026-12-21-hold-check.md`); the four routed seeds of `7eb493b` have no hold violation (`runs/2026-12-22-place-route-bypass.md`) |
| clock crossings and I/O | all ten clocks on global networks on every routed seed of `7eb493b`; every one of the 1,075 register paths between clocks is in the crossing table, skew of the skew-bounded crossings at most 1.36 ns, and the I/O budget passes (`runs/2026-12-22-place-route-bypass.md`); I/O figures from the Trellis data (`runs/2026-12-21-crossings-io.md`) |
| full-length runs | the evict and drop floods and the worst pattern agree with the model on every verdict and counter and show the steady state; worst added latency 10.3, 6.1 and 14.4 us; the verdict delay misses its 6 us in the evict flood (9.15 us) and the worst pattern (13.2 us) (`runs/2026-12-21-full-length-links.md`); the 150 ms runs with 200 ppm senders, on `091a134`, gave 15.2 us and 11.4 to 11.9 us (`runs/2026-12-21-full-length.md`) |
| netlist smoke test | passes on the netlist of `7eb493b`: 46 testbench and 119 model checks, 1,426 us in 169 s (`runs/2026-12-22-channel-reset-bypass.md`), as on `3a74cd5` (`runs/2026-12-21-netlist-smoke.md`) |

## Known issues

1. The core clock is met on every seed of `7eb493b` with 3 to 5 % to
   spare (96.82 to 98.77 MHz against 93.75 MHz), a thin margin for a
   device at 84 % of its logic cells, where a small change of the netlist
   moves the placement. The worst path crosses the die between the parser
   of port 0 and its hold buffer (3.07 and 2.28 ns of two nets). The
   placer's estimate of the core clock was 29 to 36 % below the routed
   figure, so placement alone no longer tells whether a netlist will meet
   it, and router1 takes 99 to 139 minutes a seed; router2 does not
   converge on these placements (`runs/2026-12-22-place-route-bypass.md`).
2. The verdict delay misses the 6 us that the latency budget leaves it: 9.15
   us under the evict flood and 13.2 us under the worst pattern on the
   working tree of `122834c` (`runs/2026-12-21-full-length-links.md`), 11.4
   to 11.9 us with 200 ppm fast senders on `091a134`. The specification now
   has write buffer and arbiter rules under which every refused source is
   served within a bound (two buffer lines, a claim that waits only for the
   words still to leave, refused sources marked and served in turn), checked
   by the Murphi models, but the RTL does not have them yet. Even under
   those rules the derived worst case reaches 12.0 us (55.9 us of frame
   latency) when the channel's command FIFO is full ahead of both fills, so
   the 50 us limit "for any frame" still does not follow from the rules; it
   needs at most five accesses ahead of a fill or 5.9 us taken from
   `GAP_AGE`. The review of the rules left ten findings open, three of them
   high (a replay livelock of the turn holder, a turn held by alternating
   lacks, a table clear that does not say what happens to the marks)
   (`doc/design_review.rst` rows 19 to 28).
3. Under the worst pattern the SDRAM channels take 67.9 to 69.3 % of their
   cycles as the derivation counts them, and 71.4 % at the derived demand of
   5.74 M accesses a second, above the 70 % allowance
   (`runs/2026-12-21-sdram-load.md`). The derivation assumed a random SDRAM
   bank for every access, but the bank's cache index contains the SDRAM bank
   bits, so every writeback lands in the bank of the fill that evicted it
   (56.5 % of consecutive accesses in one bank against 25 %). Taking the
   SDRAM bank from set bits outside the cache index was not tried. The
   traffic must come down; the limit stands.
4. The latency table of the specification rounds the receive rows to 91 ns
   from the end of carrier to the receive status and the transmit copy row
   to 63 ns from a commit to TX_CTL, while the port's bench measures up to
   97.7 ns and 71.8 ns; the shortfall predates the committed pointer's
   handshake, which keeps the old delays (`runs/2026-12-21-commit-pointer.md`).
5. The design is larger than the estimate of 50,200 LUTs and 154 EBRs plus
   about 28 for the head stores: the synthesis row of the table above gives
   its LUT4, CCU2C, DPR16X4, flip-flop and EBR counts and the 84 % of the
   logic cells after packing. The parked payloads and the link FIFOs add
   about 440 DPR16X4.
6. nextpnr's hold analysis takes every global clock net as zero delay and
   leaves out paths between PLL outputs, between the two edges of a clock,
   through the pins and on the pad side of the DDR cells, and it applies
   the delay between two clocks derived through logic with the wrong sign
   (`runs/2026-12-21-hold-check.md`), so a pass covers fabric paths within a
   clock only. No clock is gated in fabric.
7. nextpnr and the Trellis data do not time the primary clock network, so
   the RGMII receive clock's insertion delay from its pin to the capture
   registers is not known from the routed design; the budget needs it
   between 0.13 and 1.78 ns with the PHY's receive delay on. On the Trellis
   figures SDRAM command setup and read setup add up to 1.77 ns whatever the
   PLL phase, so the phase can only share that between them
   (`runs/2026-12-21-crossings-io.md`).
8. Neither PLL is bound to a site, although the pin and bank plan says PLL
   0 needs its `BEL` to take the dedicated reference input; in one routed
   run the reference clock reached both PLLs over the global network.
9. The netlist smoke test runs one short case of 16 frames with no reset,
   outside CI; the second case with a core reset in mid-traffic is not
   built, and the timed channel resets of the sweep are not part of the
   testbench's netlist build. No bitstream has been loaded into a device.
10. Line coverage was not measured on the current RTL.
11. The full-length runs send at exactly line rate, so transmit time lost to
    a verdict spike is made up only once the gap shortens, and a window's
    largest latency can only step up until then. The table clear is
    shortened by the testbench, which starts it at set 262,080 and preloads
    the sets below.
12. An access in the first cycle after a reset is placed from the pins only
    for the register block (a QSPI read in the first reference cycle after
    the board reset) and a receive port (a frame at the first receive clock
    edge after its release); the transmit, SDRAM and bank cases rely on
    their unit benches (`tb/top/README.rst`, "Reset tests").
13. The stalls of the heartbeat tests come from testbench forces
    (`freeze_core`, `stall_reader`), because the pins cannot stall a running
    core with work pending; the short CI case shortens the register block's
    millisecond by forcing its divider forward, and the 10 ms case runs
    outside CI (about 20 minutes). A PLL lock loss is simulated by writing
    the PLL model's lock output while its clocks keep running. The PHY
    models follow `phy_reset_n` only in the cases whose shortened
    millisecond ends the PHY reset before traffic, so a pin stuck low is not
    seen at the real millisecond.
14. The Murphi runs with two table sets past tick 1 use one key and one
    visit (two keys did not finish in five minutes); the refusal order is
    checked for deadlock only at tick 0; keeping only the resource that the
    turn holder lacked was not shown necessary at the models' sizes, and
    the models keep command room more strictly than the bank would
    (`runs/2026-12-21-verdict-rules.md`, review rows 26 and 27).
15. In trace mode the reference model stands in for the scanner, visiting
    every set every 2^16 ticks, which is exact only while the registers
    meet the condition of the 19-bit bound (interface manual, "Scanner
    interval").
16. Untested: which of two complete ways of equal age is taken over (it
    shows in no verdict or counter) and a read of MDIO data later than the
    PHY model's 300 ns. The bank bench covers one bank and judges refusals
    only by the requests taken while a fill is stalled. The hold buffer's
    bench allows the short gap to settle 8 cycles late, measures the head's
    age from its last word, and reaches "transmit room ignored" in one
    phase only. A bank reset alone while its channel keeps running stops
    its clear after 8 zero writes; the design always resets both together.
17. After a table clear `EXPIRED_COUNT` is fixed only within a range,
    because a context counted by the scanner before the clear would
    otherwise have been discarded uncounted (specification, "Events and
    counters").
18. `tools/placed_paths.py`, which ranks paths of a placement before
    routing, uses a simple delay model that was compared with one routed
    path only.
19. The hold buffer's and the statistics' block RAMs still carry yosys's
    soft collision logic, because their reads during a write of the same
    address have not been shown to be unused.
20. Placement regions over each bank's EBR stretch are held by this
    nextpnr's static placer, but they lengthened the wiring and detailed
    placement on the whole design and are left off (`FLOORPLAN_REGIONS=1`
    turns them on); they select cells by name, which synthesis sometimes
    takes from the far side of a port.
21. The command link's four credits carry four commands in six cycles,
    enough for a bank's at most three commands per operation. The bank's
    scenarios in its bench take 14.6 % more cycles than on `3a74cd5`, from
    the cycles a source and a replay wait before the interlock judges them.
22. The statistics and parser benches draw random numbers inside `if`
    conditions, which Verilator may split; the merge bench showed the
    effect and now draws first, the others were not checked.
23. The cache bank of `7eb493b` misses its 125 MHz aim out of context on
    seed 4 (123.92 MHz, 138.64, 130.91 and 136.65 on seeds 1 to 3), through
    eight LUT levels from the miss status entries' state through the replay
    pick and the replay candidate's eligibility into the grant select's
    reset input, logic that the bypass change did not touch
    (`runs/2026-12-22-channel-reset-bypass.md`).
24. `make release` has not been run as one command from a clean checkout.
    Its parts were run one by one: the CI suites, place and route and the
    netlist smoke test on this RTL, the Murphi models on `f79b607`, the
    full-length runs on `122834c` and `091a134` and line coverage on
    `d71d9be`.
