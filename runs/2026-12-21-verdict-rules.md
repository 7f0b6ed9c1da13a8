# Bounded verdict delay: write buffer and refusal order

The specification's write buffer and arbiter rules were changed so that a
refused source is served within a bound, the bound was derived, and both
Murphi models were brought to the new rules. The RTL is not changed yet.
The runs below were made on a work tree of `e7b8248` with the models and
documents of this record.

## Rules chosen

The record "Verdict delay under the evict flood" traced almost every
refusal to the one-line write buffer, held from its claim in the decision
stage until its last word was pushed, and showed that refused sources come
back exactly one pass apart, so the same source loses again and again.
Two rules answer the two causes.

The write buffer has two lines, and a claim waits only for the words still
to leave. The write port never waits, because the channel's write FIFO
(511 words) is larger than the 23 writes of 16 words that the bank's queue
and the channel can hold, so the cycle in which each line empties is known
at the decision. A claim takes the line the previous claim did not take and
is granted when that line is empty by the victim's load. A line is then
busy for about the time its words take to leave (8 or 16 cycles) instead
of 15 to 23 cycles from claim to last word, and a victim can be loaded
while the other one leaves. The variant F2 of the earlier record (one line,
words only) came to 5.76 us in the 4 ms flood.

Refused sources are marked, and while any source is marked only fill
returns, replays and marked requests are granted. One marked source holds
the turn, which passes in the fixed order ports 0 to 3, scanner, miss
status entries 0 to 15, and the holder's lacking resources (a buffer line,
two command slots, a miss status entry) are kept from every other
decision. The earlier variants that offered refused ports and replays first
came near the budget but bound nothing: a refused source could still lose
every retry to a request granted between its retries. With the turn, a
source waits for the turns before it and is then accepted at its first
retry that finds what it lacked.

Two orders were rejected in the models. Refused sources ahead of replays
livelock: a visit refused for a full waiter queue is granted in every slot
while the replay that would empty the queue waits
(`fault_offers_before_replays`). A turn that keeps resources the holder did
not lack deadlocks: a port refused because the only head way was pinned
keeps command room, and the replay of the set that pins the way needs a
command (`fault_kept_commands`). Replays therefore go ahead of refused sources, and
the turn keeps only what was lacking.

Four buffer lines were also considered. At most four writebacks can be
claimed or queued in the bank, so four lines would never refuse, but they
cost 1,024 more flip-flops a bank than two lines, with flip-flops at 62 %
and logic at 80 % of the device.

## Cost in RTL

Estimates per bank, from the structure of `rtl/cache_bank.v` at `e7b8248`;
nothing was synthesized.

| change | flip-flops | LUT4 | notes |
|---|---|---|---|
| second buffer line | 512 | about 160 | loaded in parallel from the line read or the head re-read, so flip-flops, not LUT RAM; the word select grows from 16:1 to 32:1 over 32 bits, and both lines share the load multiplexer |
| counts of cycles until each line is free | 12 | about 30 | two 6-bit down counters, a maximum and a compare, registered a cycle ahead like the command room |
| marks, turn and kept resources | about 35 | about 110 | 21 marks, holder and last holder, three lack flags, a rotating priority search over 21 marks, the mask of unmarked offers in the arbiter and three terms in the registered room checks |

The four banks together add about 2,240 flip-flops (2.7 % of the device)
and 1,200 LUT4 (1.5 %). The arbiter's choice, on a critical path in the
routed design, gains one registered term per source.

## Derived bound

The derivation is in the specification under "Verdict delay". The worst
pattern's second fragment waits for two fills, and with *b* accesses ahead
of each fill its verdict delay without refusals is 164 + 2 *F* core cycles,
*F* = 122.5 + 16.2 *b*.

| case | verdict delay | added latency of a frame |
|---|---|---|
| no refusal, own writeback ahead of each fill (*b* = 1) | 4.7 us | 48.6 us |
| no refusal, *b* = 5 | 6.1 us | 50.0 us |
| offer and both replays refused for command room, own turns only, *b* = 1 | 6.6 us | 50.5 us |
| no refusal, full command FIFO ahead of both fills (*b* = 22) | 12.0 us | 55.9 us |

A turn lasts two retries for a buffer line and three or five for command
room, so a source refused only for those is refused at most two to five
times in its own turn. The 50 us limit holds for every frame only while
the verdict delay stays at or below 6.1 us. The refusal rules now bound the
delay, but the channel's 16-entry command FIFO sets its worst case: a fill
behind 22 accesses of 23 SDRAM cycles takes 5.1 us. Meeting 50 us for
every frame needs either at most five accesses ahead of a fill, which is a
change of the SDRAM channel, or 5.9 us taken from `GAP_AGE`. The
full-length runs of the record "Full-length runs at the worst rate" saw a
backlog of at most 5 commands under the evict flood and 10 under the worst
pattern.

## Model runs

`model/murphi/run.sh all` on the work tree, rumur v2025.02.02, four
threads, `cc -O2 -mcx16`, 300 s limit per run, on the shared machine with a
load average of 11 to 23 from other work. Logs are in
`build/verdict_rules/murphi/`.

| run | configuration | states | rules fired | time | result |
|---|---|---|---|---|---|
| messages | two sets, ticks 0 and 1, one visit, any order | 6,275,112 | 22,609,090 | 108 s | pass |
| messages_two_heads | two head ways, tick 0, refusal order | 3,449,804 | 11,384,513 | 65 s | pass |
| messages_one_set | one set, ticks 0 to 3, two visits, any order | 8,945,831 | 35,172,965 | 106 s | pass |
| messages_three_keys | one set, three keys, ticks 0 to 2, two visits, any order | 5,553,277 | 22,201,622 | 79 s | pass |
| messages_evict | as messages_three_keys with the evict policy | 5,749,165 | 22,901,915 | 82 s | pass |
| messages_fingerprints | one set, distinct fingerprints, ticks 0 to 2, two visits, any order | 5,793,576 | 22,797,354 | 71 s | pass |
| messages_reset | one set, ticks 0 to 2, two visits, a channel reset, any order | 7,971,702 | 34,191,717 | 98 s | pass |
| messages_two_sets_ticks | two sets, one key, ticks 0 to 2, one visit, any order | 3,351,660 | 12,077,487 | 58 s | pass |
| messages_restart | two sets, one key, ticks 0 and 1, tracking enabled again with the queue kept, any order | 1,979,379 | 7,814,528 | 33 s | pass |
| messages_restart_order | two sets, tick 0, tracking enabled again, refusal order | 2,595,047 | 9,462,690 | 50 s | pass |
| messages_liveness | two sets, tick 0, refusal order, with the liveness property | 1,142,298 | 3,672,077 | 48 s | pass |
| pipeline | two sets in one cache set | 7,763,001 | 16,565,052 | 153 s | pass |
| pipeline_two_cache_sets | two cache sets, one entry, one frame a port, slower channel | 2,057,213 | 3,212,172 | 34 s | pass |
| pipeline_buffer | two cache sets, dirty lines at the start, three words a half, no visit | 795,331 | 1,248,432 | 15 s | pass |
| pipeline_one_line | as pipeline_buffer with one buffer line | 903,843 | 1,412,976 | 18 s | pass |
| pipeline_liveness | as pipeline with one frame a port, with the liveness property | 471,659 | 816,118 | 22 s | pass |

Unless stated, a message run has two ports with two frames each, two keys,
a miss status entry per set and a waiter queue of two, and a pipeline run
has one word a record half, a channel that takes a ready command within
one cycle (three in the slower and buffer runs), a command queue of three
and two buffer lines. The two new configurations asked for in the earlier
record were cut to fit: two table sets at ticks 0 to 2 with two keys did
not finish in 300 s (over 16.7 million states) and run with one key and one
visit, and the restart with two keys at ticks 0 and 1 did not finish either
and runs at tick 0 with two keys or at ticks 0 and 1 with one. Two visits
with one key took 10,542,113 states and 175 s with four threads but 260 s
with the default three on the loaded machine, and `pipeline` 236 s, so the
visit was cut to keep a margin below the limit for `make model`; that run
was made separately after the full one.

```
messages_two_sets_ticks           3351660 states    12077487 rules   58 s  pass
pipeline_one_line                  903843 states     1412976 rules   18 s  pass
	cover "a head writeback queued before a clear" hit 96097 times      (messages_restart)
	cover "a refusal for the write buffer" hit 2516 times               (pipeline_buffer)
	cover "a decision refused for what the turn holder lacked" hit 690 times   (pipeline_one_line)
```

The unordered message runs reproduce the state counts of the earlier record
exactly, so the new rules' code changes nothing when marks are off. The
ordered runs check that marks, the turn and the kept resources cannot
deadlock. The pipeline runs' retry limits are the exact worst cases at
their sizes: each was found by lowering the limit until the run failed, and
each configuration fails one below its limit.

| configuration | retry limit | worst case at one less |
|---|---|---|
| pipeline, pipeline_liveness | 2 | a request refused twice while the only head way of its cache set is pinned by another set's head fill and then its line fill |
| pipeline_buffer | 3 | a port refused for command room while another port's line fill, behind its writeback's six words, is the one fill in flight |
| pipeline_one_line | 4 | a port refused for the one buffer line and then for command room |
| pipeline_two_cache_sets | 12 | the scanner refused for the only miss status entry, held through a head fill and two waiters that each read a candidate in vain, fill a line and open a new record |

## Planted faults

Six faults were added for the new rules, each a `sed` edit of a copy of a
model in `run.sh faults`.

| property | fault | run | states | check that fired |
|---|---|---|---|---|
| write buffer | a claim ignores the words still to leave | fault_buffer_claim | 214,363 | write buffer line loaded before its last word left |
| retry bound | requests that were not refused granted while a source is marked | fault_unmarked_offers | 320,375 | a refused source is served within the retry bound |
| retry bound | the same in the buffer run | fault_unmarked_buffer | 162,647 | a refused source is served within the retry bound |
| retry bound | marked requests granted ahead of replays | fault_offers_before_replays | 6,946 | a refused source is served within the retry bound |
| deadlock | the turn keeps command room its holder did not lack | fault_kept_commands | 36,426 | deadlock |
| table clear | zero head writes ahead of the queued writebacks | fault_zero_order | 31,106 | the authoritative copy holds the last write |

The fourteen earlier faults are caught again, each within 18 s.
`fault_replay_order` now runs without the retry bound, because letting
ports ahead of replays trips that bound before a request overtakes a
waiter. The earlier time-out, missing tool and unknown run checks of
`run.sh` still fail as they should: a 5 s limit stops `pipeline` with
`FAIL (over 5 s)`, a path without rumur stops with `error: rumur not
found`, and an unknown run name with `error: no run matches`, each with
exit status 1. An unreached cover failed the first full run of
`pipeline_two_cache_sets`, which cannot refuse a replay, and that cover is
now left out of it.

## Not run or not checked

The RTL was not changed and no simulation ran the new rules, so neither
the derived bound nor the effect on the evict flood's 8.8 us has been
measured. The costs in RTL are estimates.

The models are small: two ports, one scanner, two miss status entries and
at most two waiters each, so at most five sources can be marked where the
bank has 21, and the 20 turns of the derivation are not reached. Removing
the kept resources (the turn keeps nothing) is not caught at these sizes:
a holder is overtaken only by a marked request or a replay between its
retries, and the models have too few of either to push it past its bound,
though the one-line run does reach a decision refused for what the holder
lacked. Ignoring the other line's pending words in a line's count is not
caught either, because it needs three claims within one push. The message
model's large runs take requests in any order, which covers every order the
refusal rules allow for the data and order checks but not for deadlock,
which is checked at tick 0 only, with and without the restart. Two table
sets at ticks past 1 run with one key and one visit, so no candidate
differs and no takeover happens there. The restart keeps the queued writebacks and runs
the zero head writes after them, but the queue of the model holds at most
one fill and one writeback.
