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
| `flow/place_route.sh SEED [NAME [OPTION ...]]` | whole-design synthesis, then place and route of one seed with the block RAM floorplan of `flow/floorplan.py`, and the timing check; extra options go to nextpnr |
| `tools/placed_paths.py PLACED.json [CLOCK]` | longest register-to-register paths of a placement written before routing, from a simple delay model |
| `make suite-NAME` | one suite: `pins`, `ref`, `hash`, `lint`, `unit`, `core`, `bank`, `synth`, `design`, `toptb`, `mutations` |

CI runs `.ci/run`, which installs the packages it needs and calls
`make test`. The suites are the pin check with twelve broken pin files, the
reference model's 667 hand-worked expectations, an independent SipHash
check, Verilator lint of the top level and every unit, the unit tests
(written from the specification by engineers who did not write the units),
the cache bank's own bench against the reference model,
synthesis of every unit, whole-design synthesis with the netlist pin check
and nextpnr's packer, the top-level testbench, and four planted faults that
the checks must catch.

## Status

CI figures are from commit `9a514ce` on a clean checkout: 781 passed, 0
failed, in 14.8 minutes while synthesis and place and route used other
cores. The place and route figures are from the netlist of the same commit
on four seeds, and from the netlist of `02f15e7` with the floorplan of
`a74f07d` where named (run record `runs/2026-12-20-area-floorplan.md`).

| item | state |
|---|---|
| specification, interface manual, pin and bank plan, review table | written |
| pin file | every port placed and typed, checked against the Trellis package table |
| Murphi models | five configurations pass, each within five minutes (`runs/2026-12-20-murphi.md`) |
| reference model | 667 of 667 hand-worked expectations pass |
| RTL | every unit written and integrated at full size |
| unit tests | 11 edge-unit tests and 35 core-unit results pass, the bank bench passes |
| top-level testbench | 18 short cases pass against the reference model, worst added latency 16.5 us |
| device use after packing (`9a514ce`) | 57,516 of 83,640 logic cells (68 %), 45,122 flip-flops (53 %), 174 of 208 EBRs (84 %) |
| unit timing out of context | every unit meets its clocks; the cache bank misses the 125 MHz aim (`runs/2026-12-20-unit-timing.md`) |
| place and route (`9a514ce`) | routed on four seeds, each packed into a bitstream; seeds 1 and 2 meet every clock (core 94.63 and 98.16 MHz against 93.75), seeds 3 and 4 reach 91.94 and 89.15 MHz for the core clock |

## Known issues

1. Timing is met on two of four seeds of `9a514ce`, and narrowly. Seeds 3
   and 4 miss the core clock (91.94 and 89.15 MHz against 93.75) through
   the statistics unit's counter read, which the placer spread from the
   middle of the device to its bottom edge and back; seed 1 meets it by
   0.88 MHz. On the netlist of `02f15e7` with the same floorplan, seeds 2
   to 4 met every clock and seed 1 missed the core clock by 0.06 MHz through
   the crossbar's payload write address, which `9a514ce` registers. Other
   paths near the limit are the handshake between a parser and its hold
   buffer, the merge's ready, combinational from a bank's verdict head
   through the merge's full flags and back into the bank, and the clear
   pulse, whose copy sits between the top-level registers and its bank.
2. The cache bank reaches 114.0 to 123.5 MHz out of context on four seeds
   (`02f15e7`), which meets the 93.75 MHz core clock and misses the 125 MHz
   aim. Every worst path runs from the replay pick or the flush entry
   through the entry heads to the waiter RAM's read address, registered
   inside the block RAM.
3. The design is larger than the estimate: 57,516 logic cells against the
   50,200 LUTs of the estimate table and 174 EBRs against 154. Each cache
   bank takes about 8,700 LUT4 and 23 EBRs against 4,000 LUTs and 18 EBRs
   for bank and rules engine, mostly in its 576-bit line write, 178-bit
   waiter and 512-bit write buffer paths. The crossbar, which has no row in
   the table, takes 20 EBRs for its payloads.
4. Slot collisions (review case 13): each key has one slot, so a new
   datagram meets a full table whenever its slot is live, one time in four
   with a quarter of the table live. A set-associative table does not fit
   the SDRAM allowance (specification, "Slot collisions").
5. No full-length run at the worst rate has been made. At 28 simulated us a
   second, the 0.13 s table clear at full size alone takes about two hours,
   so such a run needs a preloaded table.
6. Hold timing is not reported by this nextpnr and has not been checked,
   and nextpnr times no path through the package pins, so the RGMII and
   SDRAM I/O budgets rest on the specification's derivations alone.
7. The RGMII receive budget depends on the receive clock's insertion delay,
   which has not been read from a routed design.
8. The SDRAM read capture margin is 0.33 ns of setup and 0.48 ns of hold on
   the assumed figures.
9. Release items not built: line coverage, the smoke test on the synthesized
   netlist, and place and route on four seeds of one netlist with every
   clock met (two of four for `9a514ce`, three of four for `02f15e7` with
   the floorplan of `a74f07d`). The bitstreams are packed but have not been
   loaded into a device.
10. The four-state check of the top level in Icarus runs without the SDRAM
    models, which use associative arrays that Icarus lacks.
11. The top-level directed test of two colliding datagrams at line rate
    (review case 11) is not built.
12. No test exercises the transmit reset or the receive-port reset bits of
    the `RESET` register, HOLD_OVERFLOW or a receive FIFO overflow at the
    top level.
13. "An access in the first cycle after each reset" is measured, not forced,
    at the top level: from the pins a transfer cannot be placed in a chosen
    core cycle. Each unit test forces it.
14. The PHY interrupt inputs are not connected to any register.
15. The cache line's byte parity is written but not checked, because the
    bank has no port to report it.
16. The transmit FIFO of the RGMII port reached 163.2 MHz on one of four
    seeds out of context against the 166.7 MHz aim, and the hold buffer
    126.9 MHz; both paths start at an EBR output without its output register.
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
