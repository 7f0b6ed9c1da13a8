# Verdict delay under the evict flood

The latency budget leaves a request 6 us from its stamp to its verdict at
the hold buffer (specification, "Hold buffer and transmit"). The evict
flood reached 8.8 us on `d9c5095` and on `4299de1`. The delay was split
into its parts with a request trace that the full-run testbench writes with
`+ops` (`tb/top/verdict_probe.svh`, format at its top) and
`tools/verdict_trace.py`, on a 4 ms flood from the same preload
(`tests/cases/long/short/flood_evict.case`, run with
`FULLRUN_PLUSARGS=+ops`). Its first 23,808 frames are those of the 20 ms
run and its per-port maxima (7,424, 6,677, 6,987 and 6,037 ns) equal those
of the 20 ms run's first four windows, and every window of the 20 ms run
has maxima between 4.7 and 8.8 us, so the same kind of worst case appears in
every window.

## Where the time goes

Of 22,024 traced requests on `4299de1` the median took 1,376 ns, the 99th
percentile 3,968 ns and the worst 7,424 ns. Mean core cycles per part:

| part | all | 62 requests at 4.9 us or more | worst 1 % |
|---|---|---|---|
| parser to crossbar queue | 3.5 | 3.5 | 3.7 |
| behind the same port's earlier request to the bank | 3.2 | 77.6 | 51.4 |
| arbitration to the first offer | 2.9 | 7.9 | 4.9 |
| refused offers | 22.4 | 196.5 | 160.2 |
| accepted offer's pass | 14 | 14 | 14 |
| victim push and command queue until the fill command is taken | 9.1 | 9.7 | 9.8 |
| SDRAM fill, command to last word | 36.4 | 40.2 | 39.2 |
| fill pass | 16.3 | 16.6 | 16.6 |
| to the first replay | 4.3 | 6.4 | 5.7 |
| replays with their last pass | 32.4 | 136.8 | 127.5 |
| bank verdict queue and merge | 4 | 4 | 4 |

Refused offers and replays take about 77 % of the slow requests' time, the
SDRAM fill about 10 %. Almost every refusal is for the write buffer:

| reason | refused offers | refused replays |
|---|---|---|
| write buffer busy | 28,910 | 21,629 |
| write buffer busy and no command room | 280 | 5 |
| no command room | 13 | 0 |
| no miss status entry, a full waiter queue or no unpinned way | 0 | 0 |

The one-line write buffer is held from the stage 8 claim until its last
word is pushed, 15 cycles for a head victim and 23 for a record of ways 1 to
3, which is about 61 % of a bank's 63 cycles per fragment against the 35 %
that the specification derives for the write port. 55.8 % of the decisions
that needed it found it busy. A refused source comes back exactly one pass
later, so the contenders keep their order and the source just behind the
winner loses again and again: 175 requests were refused 15 times or more,
where independent retries at the same busy share would give 27, and the
worst was refused 30 times.

Without refusals a request takes about 105 cycles (1.1 us) by the
specification's path, and the requests never refused took 874 to 2,485 ns.
With a busy share of 0.56 and 16.5 cycles a refusal the expected median is
1.4 us, as measured. The 6 us budget leaves about 460 cycles, roughly 28
retries, and nothing in the refusal rules bounds the number of retries.

## Attempts

Each was made on a work tree of `4299de1` and run on the 4 ms flood; the
delays below predate the hold buffer change of `4554ac6`, which does not
touch the bank.

| change | rules it touches | worst (ns) | at 4.9 us or more | 99 % | 99.9 % |
|---|---|---|---|---|---|
| none | | 7,424 | 62 | 3,968 | 5,386 |
| F1: a line victim pushed from stage 10 | none | 7,722 | 9 | 2,922 | 4,149 |
| F1 over 20 ms | none | 9,088 | 38 of 117,264 | 2,912 | 4,202 |
| F2: a claim waits only for the words still to leave | refusal rule, a write port that never stalls | 5,760 | 1 | 2,378 | 3,072 |
| F1 and refused ports offered first | arbiter order | 7,445 | 10 | | |
| F1 and refused ports and replays first | arbiter order | 5,514 | 2 | | |
| F1 and a port resting 16 cycles after an accepted offer | arbiter | 5,301 | 5 | 2,933 | 4,192 |
| the rest alone | arbiter | 8,171 | 91 | | |
| F2 and the rest | both | 4,938 | 1 | 2,293 | 3,083 |

F1 cuts the busy share at the decision from 55.8 % to 42.9 % and the
refusals of a channel over 20 ms from about 47,000 to 29,000, but its worst
delay over 20 ms is longer than before, again a run of phase-locked
replays. It costs 107 LUT4 and 99 flip-flops a bank and was not taken. The
variants that come near the budget change the arbiter's order or the
refusal rule, which the specification, the interface manual's outcomes and
the Murphi models fix, and none was run for 20 ms. Meeting the budget
therefore needs a change of the specification: a write buffer held only
while its words leave, or a second buffer line, together with an order that
lets a refused source in.

## Other findings

The flood runs at exactly line rate, so transmit time lost to a verdict
spike is recovered only once `GAP_AGE` or `GAP_BYTES` engages, and each
window's largest latency can only step up until then. The bank's count of
pushed write lines was two bits wide although four writes can wait with
their lines pushed, fixed in `a9f531c`. The delay is measured from the
crossbar handshake, so a parser waiting for a full staging register is not
in it. Refresh and bank conflicts were not separated inside the SDRAM part,
and the Murphi models were not run on any variant.
