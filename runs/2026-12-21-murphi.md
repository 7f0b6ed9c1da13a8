# Cache bank protocol models, set-associative table

The message model (`model/murphi/bank_messages.m`) and the pipeline model
(`model/murphi/bank_pipeline.m`) were rewritten for the four-way
set-associative table and checked with rumur v2025.02.02 on the shared
machine with 15 cores (load average 13 to 23 from other work during the
runs). The command was

    model/murphi/run.sh all

which runs eleven configurations and then fourteen planted faults. Every
checker is generated with stuttering deadlock detection and three threads,
compiled with `cc -O2 -mcx16`, and stopped after 300 s. Logs are in
`build/murphi/`.

Both models have two ports, one scanner and two table sets of two ways
whose head halves and way lines compete for one cache set, with one fill
and one writeback in flight. In the message model the keys of a set share
one fingerprint unless stated, so every candidate way is read, a frame's
effect on an open context (accepted, completing or rejected) is chosen
freely in place of the range rules, and *T* = 1. The pipeline model has no
keys or ticks, and each request carries what its head would decide.

## Results

| run | configuration | states | rules fired | time | result |
|---|---|---|---|---|---|
| messages | two sets, one head way, one line, ticks 0 and 1, one visit | 6,275,112 | 22,609,090 | 211 s | pass |
| messages_two_heads | two sets, two head ways, one line, tick 0, one visit | 1,676,006 | 6,360,091 | 61 s | pass |
| messages_one_set | one set, one line, ticks 0 to 3, two visits | 8,945,831 | 35,172,965 | 156 s | pass |
| messages_three_keys | one set, three keys, ticks 0 to 2, two visits | 5,553,277 | 22,201,622 | 107 s | pass |
| messages_evict | as messages_three_keys with the evict policy | 5,749,165 | 22,901,915 | 111 s | pass |
| messages_fingerprints | one set, two keys with different fingerprints, ticks 0 to 2, two visits | 5,793,576 | 22,797,354 | 107 s | pass |
| messages_reset | one set, ticks 0 to 2, two visits, one channel reset | 7,971,702 | 34,191,717 | 175 s | pass |
| messages_liveness | two sets, one head way, tick 0, with the liveness property | 519,605 | 1,936,179 | 30 s | pass |
| pipeline | two sets in one cache set | 5,277,205 | 12,539,698 | 221 s | pass |
| pipeline_two_cache_sets | two sets in two cache sets, one miss status entry, one frame per port | 823,089 | 1,362,260 | 26 s | pass |
| pipeline_liveness | as pipeline with one frame per port, with the liveness property | 363,659 | 702,222 | 40 s | pass |

Unless stated, a message run has two keys per set, two frames per port, a
miss status entry per set, a waiter queue of two and the drop policy. The
pipeline model has one head way and one line per cache set, two miss status
entries and waiter queues of two, and port 0 sends two frames, port 1 one
and the scanner one visit, through six stages. Times depend on the load: in
an earlier run of the same models `pipeline` took 148 s and `messages`
188 s.

    State Space Explored:
        6275112 states, 22609090 rules fired in 211s.
        5277205 states, 12539698 rules fired in 221s.

The message model checks that each half of a record has at most one cached
copy, that the authoritative copy of every written half holds the last
write, that fills and uses read the last write, that frames of one port are
applied to each table set in arrival order, that every way the directory
marks in use has a record whose key gives the stored fingerprint and whose
created tick matches, that verdicts, evictions and takeovers equal those of
a plain table of states, keys and ticks that no visit touches, and that the
expiry count lies in its range at the end of a run. The pipeline model checks the same
copy, data and order properties cycle by cycle, together with the interlock
on the cache set index, that no new request overtakes a waiter, that no
second fill or writeback is put in flight and that no miss status entry is
taken twice.

Every run also has cover statements, and a cover that is never reached
fails the run. The first runs showed three gaps this way. With two keys per
table set no frame can meet a set of two live ways of other keys, so
`TABLE_FULL` and eviction were never exercised, and the three-key runs were
added. At ticks 0 and 1 no visit counts an expiry, because a visit at tick 1
judges tick 0, so the scanner's timing is checked in the one-set runs. With
one head way only one table set can wait at a time, and the run with two
head ways has both sets waiting at once.

Some of the cover counts, from `messages` and the runs named:

    cover "a dirty head written back" hit 309236 times
    cover "a candidate key differs" hit 2622 times
    cover "a waiter waits for a second fill" hit 56991 times
    cover "a replay refused" hit 113313 times
    cover "every set waits at once" hit 910242 times      (messages_two_heads)
    cover "a table full verdict" hit 211560 times         (messages_three_keys)
    cover "an eviction" hit 196488 times                  (messages_evict)
    cover "a visit counts an expiry" hit 172670 times     (messages_one_set)

## Findings

The models found no counterexample in the protocol of the design at these
sizes. The decisions below were needed to write them, and the bank must
follow them or the models must be changed.

A replay releases its pinned line when it starts, so an operation never
asks for a line while it holds one. With the pin kept, the next waiter of
the set needs another way's line, finds the only line pinned and is refused
for ever (`fault_pin_kept`). The description is
`tests/cases/murphi/line_pin_release.txt`.

In the pipeline model a new request that meets a key in vain takes a miss
status entry, claimed at the decision like a miss, and replays as the first
waiter with that way in its mask. The mask belongs to the first waiter and
is cleared when it completes. The message model does the same work in one
step.

A fill is in flight until the bank takes its return, and the decision stage
claims the fill, the writeback and the miss status entry that an operation
needs. A fill return passes the interlock like any other operation. A line
of way 0 holds words 0 to 7 only, and its fill and writeback move half 0.

The directory-tick fault gives a frame-level case: after a table clear the
directory holds tick 0, and a way 1 entry left with that tick looks
thousands of ticks old and free. `tests/cases/murphi/directory_tick.case`
expects `OVERLAP` and then `DATAGRAM_DROPPED` for the second and third
fragments of key 43. A copy of the reference model with the directory tick
written as zero gives `PASS_FRAGMENT` for both and fails the case (2 passed,
2 failed).

The earlier cases still hold under the set-associative rules, and the
reference model as it stood in the work tree passes all four `.case` files.
Their comments now speak of sets and heads, and the two earlier
descriptions were brought to the new tables.

## Planted faults

Each fault is a `sed` edit of a copy of a model in `run.sh faults`.

| property | fault | run | states | check that fired |
|---|---|---|---|---|
| single ownership | a line of way 0 filled and written back whole | fault_two_copies | 2,555 | each half of a record has at most one cached copy |
| last write | controller runs the newest command first | fault_queue_order | 440,284 | fill returned a stale record |
| arrival order | a new request served while its set replays | fault_replay_skip | 8,473 | frames of one port applied out of order |
| directory | a new record in way 1 does not write the directory tick | fault_directory_tick | 14,240 | the directory agrees with the records |
| scanner timing | a visit judged at its own tick | fault_scan_lag | 21,871 | verdict depends on scanner timing |
| scanner timing | a visit judged at the tick of its replay | fault_visit_tick | 677,561 | verdict depends on scanner timing |
| scanner timing | a visit frees a complete way from age *T* | fault_visit_free | 1,310,581 | event depends on scanner timing |
| final count | a visit that frees an open way does not count it | fault_visit_count | 343,569 | expiry count depends on scanner timing |
| final count | exact expiry count across a clear | fault_exact_count | 1,911,726 | expiry count depends on scanner timing |
| deadlock | a replay keeps its pinned line | fault_pin_kept | 106,002 | deadlock |
| interlock | the interlock ends before the data read | fault_interlock | 112 | at most one operation per cache set in the pipeline |
| shared tables | a claimed entry counted as free | fault_entry_claim | 23,381 | miss status entry taken by another operation |
| shared tables | the fill claim not counted | fault_fill_claim | 7,241 | more than one fill in flight |
| arrival order | a new request hits a replaying set, and ports are served ahead of replays | fault_replay_order | 246,793 | new request overtook a waiter of its set |

Each was caught within 40 s. A cover that is not reached fails a run in the
same way: `pipeline_liveness` with one frame per port first failed on
`cover "a replay refused" not hit`, and that cover is now left out of it.

## Cuts

The first message model had both table sets, three keys per set, ticks 0
to 3, two visits and a channel reset in one run. It explored 42 million
states in 600 s and was stopped. The runs were then split so that the sets' competition for the
cache is checked at ticks 0 and 1, and the timing rules with one table set.

| configuration | before | after |
|---|---|---|
| messages, two sets, three keys, ticks 0 to 3, two visits, one reset | over 42,000,000 states, stopped at 600 s | split into the runs above |
| messages, two sets, ticks 0 and 1, two visits | over 10,870,000 states, stopped at 300 s | one visit: 6,275,112 states, 211 s |
| pipeline, all request patterns, two frames per port | 3,580,000 states explored and 1,450,000 queued after 268 s on one thread | six patterns, one frame on port 1: 5,277,205 states, 221 s |
| pipeline, two cache sets, one entry | over 300 s | one frame per port: 823,089 states, 26 s |

The pipeline model's request patterns were cut to six: the scanner reads
or writes the head, and a frame writes the head, applies to way 0 or 1,
opens a new record in way 0 or 1, or meets way 1's key in vain and opens a
new record in way 0.

`run.sh` exited without a word when a run failed on a cover alone, because
such a log has no error trace and the failed `grep` ended the script under
`set -e`. The reason now falls back to the first cover that was not hit.

## Not checked

No run has both table sets and ticks past 1, so the scanner's timing, the
expiry count and the table clear are checked with one table set, and head
competition only at ticks 0 and 1. A set has two ways, so a visit counts at
most two expiries and the mask has one bit. Ages are small integers without
the 19-bit difference or tick wrap, data versions are one bit per copy, and
the table clear is one step that also drops the controller's queue, so a
writeback queued before a clear is not modelled. Liveness is proved only at
tick 0 for the message model and with one frame per port for the pipeline
model. The message model takes messages in any order, without the arbiter's
priorities.

The pipeline model has no ticks, verdict rules or reset. Each request
carries the pattern that its head would give (head only, apply to a way, a
key in vain followed by a new record in way 0, or a new record), and one
decision stage compares the head and line tags and claims what the
operation needs, where the RTL reads the head store before it knows which
line it needs. It has six stages, no write buffer and no verdict queue, and
a read sees a write of the same cycle.

## Write buffer, refusal order and restart

Both models were brought to the refusal rules of the record "Bounded
verdict delay: write buffer and refusal order", which gives every run with
its states and times. The command was the same, `model/murphi/run.sh all`,
now with four threads; it runs sixteen configurations and twenty planted
faults, and all passed or were caught.

The pipeline model gained a command queue of three entries with its claims,
a write buffer of two lines with the count of cycles until each line is
free, victims whose words leave one a cycle after their write stage, a
controller that must take a ready command within a set number of cycles,
and the marks, turn and kept resources of the refusal order. A refusal
counter per source, cleared on acceptance, is checked against the retry
bound of each configuration, and an assertion checks that no buffer line
is loaded before its last word has left. Two new runs exercise the buffer:
`pipeline_buffer` starts with a dirty record in each cache set's line so
that two victims are claimed close together, and `pipeline_one_line` runs
the same with one line, which is the only run that reaches a decision
refused for what the turn holder lacked.

The message model gained the same marks, turn and kept resources at its
level, and a restart: tracking is enabled again without a channel reset,
the copies and waiters are dropped, queued fills are discarded, and the
queued writebacks run before the zero head writes. The refusal order is
off in the large runs, which then take requests in any order as before and
reproduce the earlier state counts exactly; it is on in
`messages_two_heads`, `messages_restart_order` and `messages_liveness`.

| configuration missing before | run | states | time | cut |
|---|---|---|---|---|
| two table sets with ticks past 1 | messages_two_sets_ticks | 3,351,660 | 58 s | one key and one visit; with two keys it passed 16.7 million states at 300 s, and two visits took 260 s with three threads |
| a writeback queued before a table clear | messages_restart | 1,979,379 | 33 s | one key, ticks 0 and 1 |
| the same with the refusal order | messages_restart_order | 2,595,047 | 50 s | tick 0 |

    cover "a head writeback queued before a clear" hit 96097 times   (messages_restart)
    cover "a visit counts an expiry" hit 11142 times                (messages_two_sets_ticks)

The new faults, their runs and the checks that caught them are listed in
that record. Two findings came from them: refused sources must not go
ahead of replays, or a request refused for a full waiter queue is granted
in every slot while the replay that would empty the queue waits, and the
turn must keep only what its holder lacked, or a holder refused for a
pinned head way keeps command room that the replay releasing the way
needs. The zero head writes of a restart must follow the queued writebacks,
or a stale head half is written over the cleared one.

Removing the kept resources is not caught at these sizes, and neither is a
line count that ignores the other line's pending words. With two table sets
at ticks past 1 no candidate differs and no takeover happens, and the
message model's queue still holds at most one fill and one writeback.
