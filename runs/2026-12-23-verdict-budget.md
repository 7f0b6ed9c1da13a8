# Latency budget and the fill term

The latency budget of "Hold buffer and transmit" rounded its receive rows
to 91 ns beyond the exact 1,534 byte times and 191 core cycles, and its
copy row to 63 ns beyond 191 cycles, while the port's bench measures up to
97.7 ns from the end of carrier to the receive status and 71.8 ns from the
transmit commit to TX_CTL at the pin (`runs/2026-12-21-commit-pointer.md`).
The fill term *F* of "Verdict delay" counted the idle read from the command
accepted at the channel, so the command and read data links were left out,
and the two sections gave two limits for the verdict delay (below 6 us and
6.1 us or less).

## Change

The rows now hold the ports' fixed delays: 12.4 us for the receive store
and forward with the commit to the receive status, 2.2 us for the copy
with the commit to TX_CTL, 44.1 us before the verdict in all. The verdict
delay limit is 5.9 us (553 core cycles), stated once, and the full-length
report fails a verdict above it (`tools/long_report.py`).

*F* is 37 + 16.2 *b* + 34.5 + 3 + 35 + 3 + *R* = 128.5 + 16.2 *b*, with 3
cycles for each link from the Links section, and the write data link adds
nothing because a writeback's words are sent before its command and cross
with the same pointer synchronizers.

| derived case | before | after |
|---|---|---|
| no refusal, one access ahead of each fill | 441 cycles, 4.7 us | 453 cycles, 4.8 us |
| no refusal, four ahead | 539 cycles, 5.7 us | 551 cycles, 5.9 us |
| no refusal, five ahead | 571 cycles, 6.1 us | 583 cycles, 6.2 us |
| refused three times for command room, one ahead | 618 cycles (sum not given) | 453 + 3 x 48 = 597 cycles, 6.4 us |
| full command FIFO ahead of both fills | 1,122 cycles, 12.0 us, 55.9 us of latency | 1,134 cycles, 12.1 us, 56.2 us of latency |
| limit | 6 us and 6.1 us | 5.9 us |

The 50 us limit now holds by derivation at four accesses ahead of both
fills, not five.

## Link latency test

`tb/unit/run.sh link_latency` on `ea186f3` runs
`test_sdram_link_latency`, which wires the three channel links and the
channel as the top level does, against the memory model with refresh:

```
info idle two-half read at the channel: first word 18 to 19 core cycles after the command, last word 33 to 34, over 15 of 16 reads clear of refresh (limits 19 and 35)
info idle two-half read from the bank's command to its last word at the bank: 39 to 40 core cycles (limit 41)
info ACTIVATE at the memory after the bank's command: idle read 13.17 to 14.11 SDRAM cycles, writeback 13.17 to 14.11, writeback later by at most 0.00 over 15 pairs in equal phase
info fill behind a writeback to another bank, no refresh: 48 pairs, 50 to 50 core cycles (limit 57.2)
info fill behind a writeback to another bank, with a refresh: 24 pairs, worst 61 core cycles (limit 91.7)
info command link: 176 words, 3 to 3 core cycles, 0 queued behind another
info read data link: 1408 words, 3 to 3 core cycles, 0 queued behind another
1 passed, 0 failed
```

Planted faults on copies of the test, each failing the test:

| fault | first failing line |
|---|---|
| read data receiver's output one cycle late | `read data link: word 0 sent in cycle 18961 at the receiver's output in cycle 18965, due in 18964` |
| command link one cycle late | `command link: word 0 sent in cycle 18939 at the receiver's output in cycle 18943, due in 18942` |
| write data link two cycles late | `pair 0: writeback ACTIVATE 14.86 SDRAM cycles after its command, idle read's 13.86` |
| each bound one cycle below the worst figure | `idle read 0: first word at the channel 19 core cycles after the command, limit 18` |
| the test's bank map without the xor | `131 of 176 ACTIVATEs off the slot's bank and row` |

With the read data receiver one cycle late the end-to-end figure reached
41 cycles, exactly the term, so only the per-word link check caught it.

## Not checked

The refresh term of 34.5 cycles assumes a refresh issued in the worst state
of the channel's pipeline; with one writeback ahead the test delayed the
fill by at most 11 cycles. The first word of an idle read arrives at the
bound of 19 cycles at the worst of 16 clock phases, and a finer phase sweep
was not run. The full-length runs were not repeated after the limit
changed, and their verdict delays (9.37 to 12.17 us) miss either limit.
