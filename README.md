# embothrium-ipfrag

The production image of the fragment tracker of a scrubbing appliance: four
RGMII gigabit ports on two inline segments, 4,194,304 IPv4 reassembly
contexts in four SDR SDRAM channels, each fronted by an on-chip cache bank,
a timing-wheel expiry, policy drops with counters and QSPI host registers.
The target is an LFE5U-85F, speed grade 8, CABGA756, written in Verilog.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | frame path, verdict rules, record and request layouts, hash, cache bank protocol, budgets, clocks, resets, crossings, trace formats |
| `doc/interface.rst` | host bus, register map, counters, configuration changes, shared resources |
| `doc/pinout.rst` | pin and bank plan |
| `doc/design_review.rst` | review findings with their fixes and covers |
| `runs/` | records of the runs that decided something |

## Commands

| command | what it runs |
|---|---|
| `make test` | the CI suites: pin check, reference model cases, hash check, lint, unit tests, unit synthesis |
| `make model` | the Murphi models of the cache bank (needs `rumur`) |

CI runs `.ci/run`, which installs the packages it needs and calls
`make test`. The test command ends with a line `N passed, M failed`.

## Status

STATUS_PLACEHOLDER

## Known issues

KNOWN_PLACEHOLDER
