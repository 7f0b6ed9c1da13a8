# Cache bank protocol models

The message model (`model/murphi/bank_messages.m`) and the pipeline model
(`model/murphi/bank_pipeline.m`) were checked with rumur v2025.02.02 on a
machine with 15 cores and 47 GB of memory. The command was

    model/murphi/run.sh all

which runs the five passing configurations and then the ten planted faults.
Every checker is generated with stuttering deadlock detection and compiled
with `cc -O2 -mcx16`, and every run is stopped after 300 s. Logs are in
`build/murphi/`.

## Results

| run | configuration | states | time | result |
|---|---|---|---|---|
| messages | ticks 0 to 3 | 17,040,761 | 32 s | pass |
| messages_liveness | ticks 0 to 2, with the liveness property | 5,357,538 | 91 s | pass |
| pipeline | one set, two ways, three slots, two entries | 2,373,877 | 109 s | pass |
| pipeline_two_sets_one_entry | two sets of one way, one entry | 600,231 | 25 s | pass |
| pipeline_two_sets_short_queue | two sets of one way, a command queue of one | 1,594,687 | 59 s | pass |

The message model has two ports, one scanner, two slots in one set of one
way, a waiter queue of two and a command queue of two. Each port sends two
frames and the scanner two visits, the tick runs from 0 to 3 with a timeout
of 1, and one channel reset may fall anywhere. In the pipeline model port 0
sends three frames, port 1 two and the scanner one visit, and every table
has two entries.

    State Space Explored:
        17040761 states, 67092173 rules fired in 32s.
        2373877 states, 5686463 rules fired in 109s.

## Findings

**Scanner race.** With a visit judging age at its own tick, a frame stamped
0 and granted at tick 1 gets `EXPIRED` after a visit at tick 1 has expired a
context opened at tick 0, while the same frames without the visit give
`PASS_FRAGMENT`. Judging with the tick less one, as the specification does,
removes every such trace. The case is `tests/cases/murphi/scanner_race.case`.

**Visit tick behind a fill.** The visit must carry the tick at which the
scanner issued it. A visit granted at tick 0 behind a fill, replayed at tick
2 and judged with the tick of the replay, expires a context that a frame
stamped 0, queued behind it, still sees as live. Taking the tick at issue
fixes it, because any frame committed after the visit was granted no
earlier and is stamped no more than one tick before its grant. The case is
`tests/cases/murphi/visit_behind_fill.case`.

**Expiry count across a table clear.** Verdicts stay equal across a channel
reset, but `EXPIRED_COUNT` does not. A context opened at tick 0 and expired
by a visit at tick 2 has been counted, and the clear that follows a reset
discards it, so without the visit it is never counted. The model now checks
that the count lies between the count without visits and that count plus the
open contexts that the clear discarded past the timeout (judged with the
reset tick less one). The description is
`tests/cases/murphi/expiry_count_across_clear.txt`.

**Shared tables across sets.** The set interlock keeps operations of one set
apart, but the miss status table and the controller's command queue are
shared by all sets. Two misses of different sets granted one cycle apart both
found the last free entry at their decision and both wrote it four stages
later. The decide stage now claims the entry and the command slots, and the
next decision counts them as taken. The description is
`tests/cases/murphi/shared_resource_claim.txt`.

**Replay order.** In the pipeline, strict priority of waiter replays over new
requests together with the set interlock already keeps a new request away
from a line that has waiters. With the replaying state treated as idle the
model passes with exactly the same 2,373,877 states, which shows that no new
request meets a replaying line. With the replaying state treated as idle and
the ports served ahead of replays, a new request hit the line and was applied
before a waiter of the same slot, which is the replay case of the design
review. Each measure alone passes the safety checks (16 s and 26 s, run
without the liveness property). The case is
`tests/cases/murphi/replay_order.case`.

**Command queue depth.** With a command queue of one, a dirty victim needs a
writeback and a fill that never fit, and the bank deadlocks. The queue must
take both commands of one miss.

## Planted faults

Each fault is a `sed` edit of a copy of a model in `run.sh faults`, and each
was caught in under 3 s.

| fault | run | states | check that fired |
|---|---|---|---|
| visit judged at its own tick | fault_scan_lag | 42,839 | verdict depends on scanner timing |
| visit judged at the replay tick | fault_visit_tick | 408,041 | verdict depends on scanner timing |
| new request applied on a replaying line | fault_replay_hit | 5,052 | frames of one port applied out of order |
| controller runs the newest command first | fault_queue_order | 567,404 | fill returned a stale record |
| command queue of one | fault_queue_depth | 22,796 | deadlock |
| exact expiry count across a clear | fault_exact_count | 1,028,224 | expiry count depends on scanner timing |
| no replaying state and ports before replays | fault_replay_order | 6,970 | new request overtook a waiter of its line |
| interlock ends before the data read | fault_interlock | 54 | at most one operation per set in the pipeline |
| entry claimed only at the write stage | fault_entry_claim | 396 | miss status entry taken by another operation |
| command slots claimed only at the write stage | fault_queue_claim | 474 | controller command queue overflow |

## Cuts

The first message model kept a version number on every copy and a refusal
message per port, and ports, slots and keys were plain ranges. It explored
557 million states in 19 minutes, had not finished its liveness proof, and
was stopped. The version number became one bit per copy (current or stale),
a refusal became a transition back to the same state, and ports, slots and
keys became scalarsets. The same behaviour then took 17 million states.

The liveness proof of the message model at ticks 0 to 3 took 334 s, over the
limit, so that run checks safety and deadlock only, and the liveness property
is proved at ticks 0 to 2. At ticks 0 to 3 every transition other than a
refusal and the restart at the end of a run makes progress that cannot be
undone, so a livelock would show as a deadlock. Three frames on both ports of
the pipeline model took 481 s, so port 1 sends two.

## Not checked

The message model leaves out the range rules, the dropped and complete
states, the evict policy, tick wrap and the arbiter's priorities (every
enabled message may be taken next). The table clear is one step. The
pipeline model has no tick and no verdict rules, and it has no reset. In it
every frame changes its record and a visit may or may not.
Neither model checks fairness between sources, because every run is bounded.
The pipeline model lets a read see a write made in the same cycle, which the
interlock makes irrelevant within a set.
