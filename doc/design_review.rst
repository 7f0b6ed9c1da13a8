Design review
=============

The architecture was reviewed before design work by working concrete cases
through it: rates, buffer depths, clock crossings, resources and pins. A
second review of the plan added four cases, and a review of the
set-associative table added the last five. Every finding below was shown
with a failing case. The table gives the fix and the test or run that covers
it. Case files are in ``tests/cases``. Covers marked *not built yet* name a
test that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A fragment stamped at created + *T* - 1 waits in the crossbar while
       the tick turns. A scanner visit granted first sees age *T* and
       expires the context, so the fragment is dropped, against the model.
     - high
     - Scanner visits judge age with the current tick less one, and every
       request reaches its bank within one tick of its stamp.
     - Murphi message model (scanner race); cases ``expiry.case`` and
       ``murphi/scanner_race.case``; the one-tick assertion of the
       top-level testbench
   * - 2
     - A sender 200 ppm fast fills the hold buffer to its half-full mark of
       8 KB before the gap shortens, so a 64-byte frame waits 86 us.
     - high
     - The gap shortens above ``GAP_BYTES`` (2 KB) or when the head frame
       is older than ``GAP_AGE`` (15 us), derived in the latency budget. The
       head frame's age includes 8 core cycles for every word in the
       transmit FIFO, because a rule on its age alone let the FIFO take 63
       frames of 64 bytes (42 us) of the backlog before the gap shortened.
     - full-length runs ``long/fast_all.case``, ``long/fast_mixed.case``
       and ``long/fast_tenfold.case``; the hold buffer's unit test; the
       short top-level case ``top/drift.case`` runs at +-100 ppm
   * - 3
     - Three fragments of one datagram arrive during a fill. After the
       first waiter is replayed the line is no longer filling, so the third
       fragment hits and is applied before the second.
     - high
     - A line stays replaying until its waiter queue is empty, and a new
       request joins the back of the queue.
     - Murphi pipeline model (replay order); top-level case
       ``top/replay_order.case``
   * - 4
     - A channel reset with fills in flight leaves their waiters blocking
       the hold buffers of every port, and lost writebacks leave stale
       records.
     - high
     - Waiters on the bank get the bypass verdict, lines are invalidated
       without writeback, both sides of the crossing FIFOs reset, and the
       table is cleared before tracking resumes. A core reset ends the
       same way.
     - top-level cases ``top/channel_reset.case`` and
       ``top/core_reset.case`` (the first access after release is measured
       there, not forced); SDRAM channel unit test of resets in mid-traffic
       with a transfer in the first cycle after each
   * - 5
     - A receive clock stops mid-frame. Resetting only the write side drops
       the write pointer under a running reader, which then forwards stale
       words.
     - high
     - The core drains the committed frames, then both FIFO sides are held
       in reset and released together after 16,384 cycles of clean clock.
     - RGMII port unit test of a clock stopped mid-frame; top-level case
       ``top/clock_stop.case`` with traffic on all four ports
   * - 6
     - An expired context keeps its slot against its own key, so a tunnel
       that reuses identifications every 3.3 s loses datagrams for minutes.
       A record never rewritten wraps its 32-bit age after 2^32 ticks.
     - high
     - From age 2 *T* a record is free for any key, and the scanner writes
       free into any record it finds that old.
     - cases ``expiry.case`` (identification reuse) and ``wrap.case``;
       top-level case ``top/id_reuse.case``
   * - 7
     - With the drop policy and a 60 s timeout, complete contexts hold 7 %
       of the slots, so 7 % of new datagrams meet a full table.
     - medium
     - Only an open or dropped context of another key younger than *T*
       makes a slot full. A complete context is taken over and counted.
     - cases ``fulltable_drop.case`` and ``fulltable_evict.case``;
       top-level cases ``top/full_table_drop.case`` and
       ``top/full_table_evict.case``
   * - 8
     - Last fragments at offset 65,528 with 7 and 8 payload bytes give the
       same request in 8-byte units, so one verdict disagrees with the
       model.
     - high
     - The request carries the end in bytes and the header length, and the
       limit is judged on their sum in bytes.
     - case ``length.case``; top-level case ``top/length_limits.case``
   * - 9
     - PLL 1 at 25 MHz x 32 puts the VCO at its 800 MHz limit.
     - medium
     - CLKI_DIV 3, CLKFB_DIV 16, CLKOP_DIV 5 give 666.7 MHz.
     - the PLL check of the synthesized netlist in CI
       (``tools/check_pll.py``)
   * - 10
     - A context is created at tick 1000 and judged with tick 999, by the
       scanner or by a frame that waited in the crossbar. The unsigned age
       is 4,294,967,295, past 2 *T*, so a live context is freed.
     - high
     - Age is a signed difference, and a negative age counts as zero.
     - case ``signed_age.case``
   * - 11
     - Two datagrams that share a direct-mapped line, alternating on all
       four ports, miss on every request and load one channel with the full
       rate, past the 50 us limit.
     - high
     - The cache is four-way set-associative. A request that cannot get a
       way is refused and offered again.
     - Murphi pipeline model; the cache bank's development test of four
       filling slots of one set and a refused fifth; top-level case
       ``top/set_pair_rate.case`` (two datagrams of one set alternating at
       line rate on all four ports)
   * - 12
     - The key omits the ingress port, so a datagram forwarded from segment
       A back into segment B finds its own context and is dropped as
       overlapping, and fragments of one context leave through two hold
       buffers with no order between them.
     - high
     - The 2-bit ingress port is part of the key, the hash input and the
       stored record.
     - case ``ports.case``
   * - 13
     - Each key has one slot, so with a quarter of the table live a new
       datagram meets a full table one time in four.
     - medium
     - The table is four-way set-associative. The head record of each set
       carries a directory of ways 1 to 3 with fingerprints, states and
       19-bit ticks in bits the record left unused, so a lookup reads the
       head half alone, and a new context is written without a read. A new
       datagram meets a full table 1.9 % of the time at a quarter load.
     - cases ``way_order.case`` (way order), ``fingerprint.case`` (forced
       fingerprint match), ``fulltable_drop.case`` and
       ``fulltable_evict.case`` (set full under each policy),
       ``wrap19.case`` and ``wrap32.case``, ``scan_ways.case`` (visits of
       sets with several live ways); top-level cases
       ``top/full_table_drop.case``, ``top/full_table_evict.case``,
       ``top/fingerprint_match.case``, ``top/set_pair_rate.case`` and
       ``top/resident_ways.case``
   * - 14
     - Datagram D completes in way 0 of a set whose ways 1 to 3 are free,
       and an unrelated datagram reaches the set 50 ticks later. Taking the
       lowest allowed way overwrites D with a takeover, so a late
       overlapping copy of D's last fragment opens a new context and passes.
       An expired context is lost the same way, and its late fragment passes
       instead of being dropped as expired.
     - high
     - A new datagram takes a free way first, then the expired way of
       greatest age, then the complete way of greatest age, the lowest way
       on a tie. A takeover is counted only when no free or expired way is
       left.
     - case ``way_order.case``; top-level case ``top/way_order.case``
       (a complete way 0 with free ways 1 to 3, and an expired way beside a
       free one)
   * - 15
     - Stored 19-bit ticks wrap every 524,288 ticks. At tick 524,300 a way
       created at 524,200 and one created at 524,290, stored as 2, are both
       live. Evicting the smallest stored tick removes the younger way, and
       the model, which keeps 32-bit ticks, evicts the older one.
     - medium
     - Ways are ranked by their signed age at the request's own tick, with
       a negative age taken as zero, and the way of greatest age is
       evicted, the lowest on a tie.
     - cases ``wrap19.case``, ``wrap32.case`` and ``evict_age.case``;
       top-level cases ``top/wrap19.case`` and ``top/wrap32.case``, which
       start the tick a few ticks before a wrap of 19 and of 32 bits
   * - 16
     - Every request reads its set's head first, so a hot context in way 1
       to 3 needs the head's line and its own. With the table full, 512
       lines hold about 290 hot contexts against the 512 required, and 400
       datagrams per bank receiving fragments in turn miss almost every
       time, at two serial fills each.
     - medium
     - The heads' lookup fields are kept in a 512-entry head store of seven
       EBRs per bank beside the 512 record lines, and the other large
       memories are sized from their specified depths to keep the design
       within 202 of 208 EBRs.
     - top-level case ``top/resident_ways.case``: 512 datagrams per bank
       in ways 1 to 3 receiving fragments in turn, failing on any SDRAM
       read after the first pass
   * - 17
     - A scanner visit expires an open context in way 2 by writing the
       directory alone, so the directory says expired while the record
       still says open. A model property that the two always agree reports
       a counterexample on legal behaviour, and writing the record on every
       change would cost a fill per expiry.
     - medium
     - The property is that for every way the directory marks in use, the
       record's key gives the stored fingerprint and the low 19 bits of its
       created tick equal the stored tick. The state and created fields of
       the records of ways 1 to 3 are never read.
     - Murphi models of the set-associative table (message and pipeline
       models, run record of 2026-12-21)
   * - 18
     - The directory budget counted the 21 reserved bits twice and found
       133 free bits where the record leaves 112. With 32-bit ticks the
       directory would leave two-bit fingerprints, so a lookup in a full
       set would read a way in vain one time in four and raise the flood's
       demand to about 90 % of the allowance.
     - medium
     - The directory keeps a 19-bit tick, which holds every age the rules
       can meet, and a 15-bit fingerprint: 3 x (15 + 3 + 19) = 111 of the
       112 bits. A write of way 0's body leaves the directory alone.
     - the record layout of the specification; SDRAM channel unit test
       ``test_sdram_load`` of the flood and of two-fragment datagrams
   * - 19
     - A port holds the turn after a refusal for a write buffer line. Ten
       miss status entries of ten other cache sets are replaying, and each
       replay needs a line fill with a dirty victim. Every replay is
       refused because the line is kept for the holder, is eligible again
       16 to 17 cycles after its grant and is granted ahead of the marked
       ports. With grants two cycles apart a replay fills every grant slot,
       so the holder is never offered, its mark never clears and the line
       stays kept. Worked by hand from "Operations" and "Pipeline", not
       yet run. The models have two entries and cannot fill the slots.
     - high
     - Open. A holder whose cache set is free is granted ahead of replays
       at least once every *R* cycles, or a replay refused only for what
       the holder lacked loses its priority until the holder is accepted.
     - *not built yet*: cache bank development test, ten replays of
       distinct cache sets that each need a dirty line victim while a port
       holds the turn for a buffer line, failing when the port is not
       accepted within 2 *R* after its last refused retry
   * - 20
     - A port's line miss needs a writeback, a fill and a buffer line. It
       takes the turn refused for command room, while a buffer line is
       free. Between its retries another marked port takes the buffer
       line, which is not kept, so the retry is refused for the line
       alone and the bank now keeps only the line. At the next retry the
       command room is gone again. The lack is recorded at each refusal
       and overwritten, so the turn can alternate without end, and the
       turn lengths of 2 *R*, 3 *R* and 5 *R* under "Verdict delay" hold
       only for a single lack. The pipeline model overwrites the lacks in
       the same way and does not reach this at its sizes. Worked by hand,
       not yet run.
     - high
     - Open. The lacks accumulate over a turn and are cleared when the
       turn passes. The deadlock argument must then be checked again for a
       holder that lacked command room once and a pinned way later.
     - *not built yet*: cache bank development test, a holder alternately
       short of command room and of a buffer line, failing past 5 *R*; a
       Murphi pipeline run at the sizes of ``pipeline_one_line`` with
       three ports, asserting the retry bound with accumulated lacks
   * - 21
     - Port 1 is refused for a buffer line while port 0 holds the turn, so
       its lack is not recorded. When the turn passes to port 1, the rule
       "what the holder lacked at its last refusal" reads either as that
       earlier refusal or as a refusal in its own turn. The pipeline model
       and the cost estimate (three lack flags) take the second, so the
       first retry of every turn keeps nothing and each turn is one *R*
       longer than the turn table says: 21 turns of 96 cycles (2,016)
       instead of 21 x 80 = 1,680. Worked by hand, not yet run.
     - medium
     - Open. Either each source keeps its own three lack flags (63
       flip-flops a bank) and the turn starts with them, or the turn table
       adds one *R* to every turn.
     - *not built yet*: cache bank development test, ports 0 and 1 refused
       for the same buffer line in consecutive decisions, counting port
       1's refusals after the turn passes
   * - 22
     - A refused source is offered again after *R* = 16 cycles only when no
       fill return or replay is eligible, because both are granted ahead
       of it. The arbitration term *R* + 10, the turn lengths and the 2 x 16
       cycles of a replay grant leave out fill returns and up to 16
       replaying entries granted ahead of each offer, two cycles each, so
       the derived bounds are not bounds while replays are pending. Worked
       by hand from "Verdict delay", not yet run.
     - medium
     - Open. Each offer and each retry is charged the fill returns and
       replays that can be granted ahead of it, or the arbiter limits them
       per *R*.
     - *not built yet*: cache bank development test, a marked port behind
       16 replaying entries, measuring the spacing of its retries; the
       full-length flood runs with the request trace (``+ops``), comparing
       each part with its term
   * - 23
     - A miss status entry holds the turn after a refused replay, and a
       table clear starts. The clear drops the entry, so no operation of
       that source is ever accepted, its mark never clears, and while any
       source is marked no unmarked port or scanner request is granted. The
       bank grants nothing after the clear. A scanner marked at the clear
       blocks the ports until its first visit after tracking resumes,
       at least 352 cycles. "Table clear" says nothing of the marks, the
       turn, the lack flags, the write buffer counts or the claims of
       cancelled operations, while the message model clears the order at
       a clear. Worked by hand, not yet run.
     - high
     - Open. A clear, and the cancellation in stage 14, clear every mark,
       the turn, the lack flags and the claims, and the write buffer
       counts follow the words that are actually dropped.
     - *not built yet*: cache bank development test, ``clear_start`` while
       a refused replay holds the turn and while the refused scanner holds
       it, failing when a port request after the end of the clear waits
       longer than the bound of a request that is not refused; Murphi
       message run
       ``messages_restart_order`` for the message level
   * - 24
     - Four waiters of one busy set are fragments of datagrams in ways 0
       to 3. After the head fill, each waiter in turn misses its line and
       needs its own line fill, so the entry lives 5 *F* + 13 *R* (2,603
       cycles at *b* = 22) where the turn table gives "at most 2 *F* + 7 *R*"
       (1,070). A place freed in a full queue, and an unpinned way, are not
       kept, so each other marked source of the same set can take one once
       in the holder's turn. A holder waiting for a place in its own set
       waits for its own set's replays, not "another set's". Worked by
       hand, not yet run.
     - medium
     - Open. The entry's life is bounded by its waiters' fills, (1 + 4)
       *F* and their passes, or the bound states that it assumes waiters
       that share the first waiter's line, and the turn table counts one
       overtaking per marked source of the same set.
     - *not built yet*: cache bank development test, four waiters in ways
       0 to 3 of one set behind a head fill and a fifth port refused for
       the full queue, counting its refusals and the entry's life
   * - 25
     - With five accesses ahead of both fills the verdict delay is 571
       cycles, 6.09 us, and 43.9 us + 6.09 us = 49.99 us, one core cycle
       inside the 50 us limit. The fill term leaves out the write data
       link and the write FIFO's pointer crossing before the channel can
       activate the writeback, and the command and read data links around
       the 35 cycles of an idle read, which are counted from the command
       accepted at the channel. The request trace of the record "Verdict
       delay under the evict flood" measured 36.4 cycles on average and
       40.2 for the slow requests from command to last word. "Hold buffer
       and transmit" asks for a verdict delay below 6 us, "Verdict delay"
       for 6.1 us or less.
     - medium
     - Fixed in the specification. *F* itemizes the command and read data
       links (3 cycles each), and a writeback's words cross beside its
       command, so the write data link adds nothing. One limit is stated
       for the verdict delay: the latency budget carries the ports'
       measured fixed delays (44.1 us before the verdict), and both
       sections give 5.9 us, 553 cycles, which holds at four accesses
       ahead of both fills.
     - ``test_sdram_link_latency``: every word of the three links in 3
       cycles, the idle two-half read 39 to 40 cycles from the bank's
       command to its last word at the bank (41 allowed), a writeback's
       ACTIVATE no later than an idle read's, and a fill behind a
       writeback in 50 cycles, 61 with a refresh; *not built yet*:
       full-length flood runs with ``+ops``, failing when a fill exceeds
       its term
   * - 26
     - The models do not keep command room the way the bank does. The
       message model gives no other decision any room while command room
       is kept, and the pipeline model keeps two of three places and
       admits no other fill. The bank keeps two of four, so another
       decision can still queue a writeback and a fill into an empty queue,
       and the queue empties without help. The deadlock of
       ``fault_kept_commands``, the reason "Refusal order" gives for
       keeping only what the holder lacked, therefore comes from the
       models' sizes and is not shown at the bank's. The pipeline runs'
       retry limits were found by lowering them until a run failed, so they
       are not the derived bound.
     - low
     - Open. The reason is stated without the deadlock, or it is shown
       with the bank's proportions. The retry limit of each run is
       computed from the turn lengths.
     - *not built yet*: Murphi pipeline run ``pipeline_queue_four`` with a
       command queue of four and two kept places, and
       ``fault_kept_commands`` repeated at that size
   * - 27
     - Line victims of 16 words are claimed at decisions *t* and *t* + 2.
       The second line's count is 19 + 16 = 35, so it is busy for 35
       cycles, not "about the time its words take to leave". The text
       gives the count but not the grant test, which must be a count at
       most 0 for a line victim and at most 5 for a head victim, with a
       load allowed in the cycle of the last word. The pipeline model
       loads a line victim one stage after its decision, where "Pipeline"
       loads it in stage 9. The word counts (23 x 16 = 368 of 511) and
       *b* <= 22 hold only if the bank's four-entry command queue is the
       command link's four places and not in addition to them (27 writes,
       432 words, *b* <= 26).
     - low
     - Open. The grant test and the load stage are stated, the busy time
       is given for both lines, and the command queue is tied to the
       command link.
     - *not built yet*: cache bank development test, line victims of 16
       words at decisions *t* and *t* + 2, then a head victim refused at
       *t* + 14 and accepted at *t* + 16, and in a second run a line victim
       refused at *t* + 20 and accepted at *t* + 22
   * - 28
     - The row "the offer and both replays refused for command room, own
       turns only, *b* = 1" gives 618 cycles, which the terms do not give:
       441 + 3 x 48 = 585, 441 + 80 + 2 x 48 = 617 and 441 + 3 x 80 = 681.
       The figure decides whether a refused request stays near the 50 us
       limit.
     - low
     - Fixed in the specification. "Verdict delay" writes the sum out,
       453 + 3 x 3 *R* = 597 cycles (6.4 us) with the link terms of row 25
       in *F*.
     - "Verdict delay" derivation, checked by the full-length flood runs
       with ``+ops`` once the rules are in the RTL
