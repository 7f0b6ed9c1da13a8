Design review
=============

The architecture was reviewed before design work by working concrete cases
through it: rates, buffer depths, clock crossings, resources and pins. A
second review of the plan added four cases. Every finding below was shown
with a failing case. The table gives the fix, or the reason for none, and the
test or run that covers it. Case files are in ``tests/cases``. Covers
marked *not built* name a test that does not exist yet; they are listed in
the known issues of the README.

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
       is older than ``GAP_AGE`` (15 us), derived in the latency budget.
     - full-length run with every receive clock 200 ppm fast (*not
       built*); the short top-level case ``top/drift.case`` runs at
       +-100 ppm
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
       filling slots of one set and a refused fifth; top-level directed
       test of two colliding datagrams at line rate (*not built*)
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
     - None yet. A set of *k* slots needs all *k* records read per lookup,
       which at *k* = 2 raises the worst-case channel load from 66 % to
       about 82 %, past the 70 % allowance. A directory of fingerprints
       needs memory beyond the 64-byte records, which fill the 256 MB.
       Listed as an open issue.
     - none
