# Hold check of the routed design

`tools/timing_check.py` now reads the nextpnr log of the routed run beside
its `--report` JSON (`timing_check.py REPORT.json PNR.log [--lpf FILE]`,
called so by `flow/place_route.sh`). It keeps the frequency check of every
planned clock and adds a hold row to its table. It fails on a hold
violation count above zero, on a log without the timing analysis of the
routed design, on any line of that analysis it does not understand, and on
a report and log whose clock frequencies disagree, which catches most
reports left over from an earlier run. The analysis is taken from the last
`Info: Routing complete.` to `Info: Program finished normally.`, so a run
that crashed, timed out or is still going fails as well.

## What nextpnr 0.11.1 reports

nextpnr prints hold only after routing, in the same pass as the critical
paths, and only when there is a violation:

```
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge $glbnet$clock$TRELLIS_IO_IN' -> 'posedge gated_clock':
```

Each of the ten worst paths follows with its segments, the last total being
the hold slack. A slack of 0 ns or less counts. The violations are
non-fatal errors, so nextpnr finishes, writes the report, the routed JSON
and the text configuration, and then exits with status 1. The flow already
accepts a non-zero exit when the log shows `Routing complete` and the
report exists, so a hold violation still gives a bitstream and the check
then fails. With no violation the log has no hold line at all, which is
why the check insists on the critical path reports (or nextpnr's "No Fmax
available") after routing before it reads a missing line as zero.

Read from the nextpnr timing analyser and the ECP5 architecture, and seen
in the runs below, the analysis covers:

| modelled | how |
|---|---|
| paths into every register input (slice DI, M, CE, LSR, LUT RAM write ports, EBR, DDR cell inputs) | minimum clock-to-output (0.33 ns against 0.40 ns maximum), routed delay, hold time of the speed grade (0.23 ns on a slice M input) |
| paths within one clock | launch and capture on the same net and edge |
| paths between two clocks reaching one common net through combinational cells (LUT, DCCA) | the cell delays between them as a clock-to-clock term |
| clock skew on fabric-routed clock nets | route delay of the last clock net to each flop |

and leaves out:

| not modelled | consequence for this design |
|---|---|
| delay of global clock nets, which is taken as zero on ECP5 | every clock is on a global, so no insertion delay or skew enters any path |
| paths between unrelated clocks, which includes every pair of PLL outputs | no hold check between clocks at all, and the phase of `clock_tx90` and `clock_sdram_phase` is not seen |
| paths between the two edges of one clock | not checked |
| paths from input pins and to output pins (asynchronous start and end points) | RGMII receive and SDRAM read capture not checked |
| the pad side of DDR cells, whose fabric side has a fixed setup of 0.1 ns, hold of 0 ns and clock-to-output of 0.5 ns | IDDRX1F and ODDRX1F checked against placeholders only |
| routing before the last net of a derived clock | pad-to-gate routing of a gated clock is ignored |
| a separate minimum routed delay | the routed delay is used for both bounds |

The clock-to-clock term also has the wrong sign in 0.11.1. On the test
design below the gate's 0.18 ns is added to the hold slack although it
delays the capture clock. A launch clock made late by logic is therefore
penalised, and a capture clock made late by logic favoured, by twice the
logic delay. The upstream change "timing: Fix sign of related
clock-to-clock delay" corrects the sign, and the installed 0.11.1 does not
have it. The design gates no clock in fabric, so the term never occurs in
it (no `clk-to-clk` segment in any of the four logs below).

## Test design

`tests/hold/run.sh` synthesizes (`synth_ecp5 -nowidelut`) and routes two
small designs on the LFE5U-85F, CABGA756, speed 8, seed 1, in about 9 s
together, and runs the check on each. Both have a 12-stage shift register
on `clock` (a left-edge PCLK pin, promoted to a global) fed from a
right-edge pin and a capture flop driving a right-edge pin. In
`clock_enable.v` the capture flop is on `clock` with the three enable pins
as its clock enable. In `gated_clock.v` its clock is `clock` ANDed with the
three enables. The placer puts that LUT at (2, 42) beside the enable pins
and the flop at (122, 57), so the gated clock crosses the die:

```
Info: clk-to-clk  0.18  0.18 Net  (123,57) -> (122,57)
Info:   clk-skew -5.52 -5.34 Net  (123,57) -> (122,57)
Info:   clk-to-q  0.33 -5.01 Source stage_TRELLIS_FF_Q_3.Q
Info:    routing  0.39 -4.62 Net stage[11] (123,57) -> (122,57)
Info:       hold -0.23 -4.85 Source capture_TRELLIS_FF_Q.M
```

The violation is real, since the capture clock arrives more than 5 ns
after the launching flop's clock while the data takes 0.7 ns.

| design | nextpnr exit | `clock` achieved MHz | hold | check |
|---|---|---|---|---|
| `clock_enable.v` | 0 | 889.68 | met, no violation | exit 0 |
| `gated_clock.v` | 1 | 900.09 | 1 path, worst slack -4.85 ns | exit 1 |

The suite also breaks the clean run in six ways and refuses each: log cut
before routing, cut before `Program finished normally`, an unknown line in
the analysis, the critical path reports removed, the log missing, and a
report whose frequencies were raised by 1 MHz. It ends with `hold: 8
passed, 0 failed`. With `nextpnr-ecp5` off the path it gave `hold: 0
passed, 9 failed`, and with the checker of `3e58dda`, which reads no log,
`hold: 0 passed, 8 failed`. These figures are from the work tree of
`3e58dda` with this change.

## The four routed seeds

The check was run on the logs and reports of the router1 runs of the place
and route record of 21 December (`build/pnr/r1s1` to `r1s4`). Every line
after routing was understood and none has a hold violation:

| seed | commit | hold violations | clocks failing |
|---|---|---|---|
| 1 | `a72d128` | 0 | core |
| 2 | `a72d128` | 0 | core, transmit |
| 3 | `3a74cd5` | 0 | core, SDRAM |
| 4 | `3a74cd5` | 0 | core, SDRAM |

nextpnr prints no slack for paths that meet hold, so the margin of these
seeds is not known, and with every clock on a global and no related clocks
the figure only says that each register-to-register path has more
clock-to-output and routing delay than hold time. The `build/pnr/seed1` to
`seed4` directories hold no report and only router2 runs stopped in their
iterations, and the check refuses their logs (`has no 'Routing complete'`).

The whole design was not placed and routed again for this change. Editing
the call in `flow/place_route.sh` changes its stamp, so the next
`make pnr` runs every seed in full. `tests/hold/run.sh` is not yet a suite
of `make test`.
