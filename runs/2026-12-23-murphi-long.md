# Murphi runs beyond the check's limit

`make model` stops each checker after 300 s, so three configurations that
the earlier records cut to fit were never run: two table sets past tick 1
with two keys, the same with two visits, and the refusal order past tick 0
with the liveness property. `model/murphi/run.sh long` now runs them, with
`MURPHI_LIMIT` raised, outside `make model`. The models are those of
`f79b607`, unchanged since.

## Runs

rumur v2025.02.02, four threads, `cc -O2 -mcx16`, beside place and route on
15 cores, with the address space of each checker held to 26 or 30 GB by
`ulimit -v` so that a run out of memory would stop rather than take the
routers' memory:

    MURPHI_LIMIT=10800 MURPHI_THREADS=4 model/murphi/run.sh long

| run | configuration | states | rules fired | time | result |
|---|---|---|---|---|---|
| messages_two_sets_two_keys | two sets, two keys, ticks 0 to 2, one visit, any order | 28,151,793 | 100,344,925 | 408 s | pass |
| messages_two_sets_two_visits | as above with two visits | 89,431,212 | 348,375,364 | 1,260 s | pass |
| messages_liveness_ticks | two sets, two keys, ticks 0 and 1, one visit, refusal order on, liveness | 14,604,599 | 44,700,315 | 555 s | pass |

The first two reach a takeover and a differing candidate key where the
table has more than one set, which the one-key run could not:

    cover "a takeover" hit 5868 times
    cover "a candidate key differs" hit 57420 times
    cover "a visit counts an expiry" hit 140158 times

The first run of `messages_liveness_ticks` failed on a cover that the
configuration cannot reach:

    cover "a visit counts an expiry" not hit

At ticks 0 and 1 a visit, which judges age a tick early, never finds an
open way at the timeout of 1, as in the `messages` run, which drops the
same cover. The cover is dropped for this run too, and the rerun passed
with the liveness property checked.

`make model` on `2075db5` ran the sixteen configurations of the check in
22 minutes, all passing, each with the state and rule counts that the
record "Bounded verdict delay: write buffer and refusal order" gives.

## Not run

Two sets with three keys, the restart with two keys past tick 0, and the
refusal order past tick 1 were not tried. The models' sizes stay as the
record of the refusal rules describes (two ports, five markable sources
where the bank has 21).
