# Planted faults drawn for the set-associative table

Rows 5 to 11 of the planted-fault table were drawn with
`tools/draw_mutations.py --seed N` for row N, after the RTL had been quiet
for twenty minutes. The RTL rows used the operators
`equal_to_unequal,and_to_or,constant_plus_one,drop_negation`, and the pin
file row used `frequency_down`. Each row was run with `tools/run_mutations.sh`
unchanged, on a copy of the work tree whose table held only the new rows.

| row | line | fault | suite | result |
|---|---|---|---|---|
| 5 | `cache_bank.v:1553` | fill word restarts at 1 | bank | caught, `checkpoint one: 10 errors` |
| 6 | `fragment_parser.v:349` | `word_count == 4'd1` inverted | core | caught, `verdict reason expected b seen 0` |
| 7 | `request_crossbar.v:149` | payload read inverted on every write, not only on a colliding one | core | caught, `head_payload expected ... seen ...` |
| 8 | `verdict_merge.v:96` | default bank choice 1 instead of 0 | core | survives, equivalent |
| 9 | `scanner.v:66` | visits step by two sets | bank | caught, `the scanner's visits read the heads of only 1024 of 2048 sets` |
| 10 | `embothrium.lpf:529` | `rgmii3_rx_clock` at 100 MHz | pins | caught, `constrained to 100 MHz, the plan says 125 MHz` |
| 11 | `verdict_merge.v:122` | bank 2's queue popped when another bank is chosen, never when it is | core | caught, `verdict delivered twice or never sent` |

Row 8 is equivalent. The default of `chosen` is used only when no bank queue
waits, and then no queue is popped and the verdict it loads is not shown.
It stays in the table and is listed as equivalent, and row 11 was drawn for
the merge in its place. Row 7 lies in the simulation model of a colliding
block RAM read, so it checks that the crossbar bench sees such a read rather
than a fault of the circuit. The line of row 5 has moved since with the bank's
changes, and the runner finds it by its text.

Rows 5 and 9 were first run while the bank suite failed on the unmutated
tree, so that run could not judge them. They were run again once the bank
suite passed unmutated, and both were caught.

Each row costs one run of its suite in CI. Alone on three CPUs the suites
took 151 s (bank), 112 s (core) and 7 s (pins), so the seven rows add
about 760 s of suite time. The runner starts all rows side by side. The six
rows of the first draw finished in 409 s of wall time on three CPUs.
