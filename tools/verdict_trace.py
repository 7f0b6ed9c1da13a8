#!/usr/bin/env python3
"""Splits the verdict delay of every bank request into its parts, from the
request trace that the full-run testbench writes with +ops."""

import argparse
import collections
import sys

CYCLE_NS = 1000.0 / 93.75

DECISIONS = {0: "refuse", 1: "append", 2: "head_fill", 3: "line_fill", 4: "apply", 5: "new", 6: "head",
             7: "pass"}
KIND_OFFER, KIND_FILL, KIND_REPLAY = 0, 1, 2


def refusal_reason(want, needs, have):
    """Names the first missing resource of a refused decision, in the specification's order."""
    need_buffer, need_two, need_one, need_entry = (needs[0] == "1", needs[1] == "1", needs[2] == "1",
                                                   needs[3] == "1")
    free_found, room_one, room_two, buffer_state = have
    if want == 0:
        return "want"
    missing = []
    if need_entry and not free_found:
        missing.append("entry")
    if (need_one and not room_one) or (need_two and not room_two):
        missing.append("room")
    if need_buffer and buffer_state != 0:
        missing.append("buffer")
    return "+".join(missing) if missing else None


class Request:
    def __init__(self, port, slot, stamp):
        self.port = port
        self.slot = slot
        self.stamp = stamp
        self.queued = None
        self.bank = None
        self.ahead_left = None    # the previous request of the same port and bank left the queue
        self.offers = []          # (time at the decision, stage 9, reason or None)
        self.accepted = None      # (time at stage 14, decision)
        self.entry = None
        self.fill = None          # times of the fill the request waited for
        self.replays = []
        self.answer = None
        self.bank_verdict = None
        self.verdict = None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ops")
    parser.add_argument("--from-us", type=float, default=0.0, help="skip requests stamped before this time")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--limit-ns", type=float, default=4900.0)
    arguments = parser.parse_args()

    open_requests = {}
    done = []
    # per bank: fills in command order, the entry each fill belongs to, and the waiters of each entry
    queued_fills = collections.defaultdict(collections.deque)
    read_commands = collections.defaultdict(collections.deque)
    entry_fill = {}
    entry_waiters = collections.defaultdict(list)
    stage8 = {}
    queues = collections.defaultdict(collections.deque)
    first_time = None
    lines = 0
    unparsed = 0
    activates = collections.defaultdict(int)

    with open(arguments.ops) as ops:
        for line in ops:
            lines += 1
            words = line.split()
            try:
                kind = words[0]
                time = float(words[1])
                if first_time is None:
                    first_time = time
                if kind == "S":
                    port, slot = int(words[2]), int(words[3])
                    open_requests[(port, slot)] = Request(port, slot, time)
                elif kind == "X":
                    bank, port, slot = int(words[2]), int(words[3]), int(words[4])
                    request = open_requests.get((port, slot))
                    if request is not None and request.queued is None:
                        request.queued = time
                        request.bank = bank
                        if queues[(bank, port)]:
                            request.ahead_left = float("inf")
                        queues[(bank, port)].append(request)
                elif kind == "D":
                    bank = int(words[2])
                    op_kind, source, entry, port, slot = (int(w) for w in words[3:8])
                    want = int(words[8])
                    needs = words[9]
                    have_word = words[10]
                    have = (have_word[0] == "1", have_word[1] == "1", have_word[2] == "1", int(have_word[3:]))
                    reason = refusal_reason(want, needs, have)
                    stage8[(bank, op_kind, source if op_kind == KIND_OFFER else entry)] = (time, reason, port, slot)
                elif kind == "W":
                    bank = int(words[2])
                    op_kind, source, entry, port, slot, decision, accepted, answer = (int(w) for w in words[3:11])
                    key = (bank, op_kind, source if op_kind == KIND_OFFER else entry)
                    decided = stage8.pop(key, (None, None, port, slot))
                    if op_kind == KIND_OFFER and source < 4:
                        request = open_requests.get((port, slot))
                        if request is None:
                            continue
                        request.offers.append((decided[0], decided[1] if not accepted else None))
                        if accepted:
                            queue = queues[(request.bank, port)]
                            if queue and queue[0] is request:
                                queue.popleft()
                                if queue:
                                    queue[0].ahead_left = time
                            request.accepted = (time, DECISIONS[decision])
                            request.entry = entry
                            if decision in (1, 2, 3, 4) and not answer:
                                entry_waiters[(bank, entry)].append(request)
                            if answer:
                                request.answer = time
                            if decision in (2, 3):
                                fill = {"queued": time, "entry": entry, "owner": request}
                                queued_fills[bank].append(fill)
                                read_commands[bank].append(fill)
                                entry_fill[(bank, entry)] = fill
                                request.fill = fill
                            elif decision == 1 and (bank, entry) in entry_fill:
                                request.fill = entry_fill[(bank, entry)]
                    elif op_kind == KIND_OFFER:
                        if decision in (2, 3) and accepted:
                            fill = {"queued": time, "entry": entry, "owner": None}
                            queued_fills[bank].append(fill)
                            read_commands[bank].append(fill)
                            entry_fill[(bank, entry)] = fill
                    elif op_kind == KIND_FILL:
                        fill = entry_fill.get((bank, entry))
                        if fill is not None:
                            fill["passed"] = time
                    else:
                        request = open_requests.get((port, slot))
                        if decision in (2, 3):
                            fill = {"queued": time, "entry": entry, "owner": request}
                            queued_fills[bank].append(fill)
                            read_commands[bank].append(fill)
                            entry_fill[(bank, entry)] = fill
                        if request is None:
                            continue
                        request.replays.append((decided[0], time, DECISIONS[decision] if decision else
                                                (decided[1] or "refuse")))
                        if answer:
                            request.answer = time
                elif kind == "C":
                    bank, op = int(words[2]), int(words[3])
                    if op == 0 and read_commands[bank]:
                        read_commands[bank].popleft()["command"] = time
                elif kind == "R":
                    bank, entry, last = int(words[2]), int(words[3]), int(words[4])
                    if queued_fills[bank]:
                        fill = queued_fills[bank][0]
                        if "first" not in fill:
                            fill["first"] = time
                        if last:
                            fill["last"] = time
                            queued_fills[bank].popleft()
                elif kind == "V":
                    bank, port, slot = int(words[2]), int(words[3]), int(words[4])
                    request = open_requests.get((port, slot))
                    if request is not None:
                        request.bank_verdict = time
                elif kind == "M":
                    port, slot = int(words[2]), int(words[3])
                    request = open_requests.pop((port, slot), None)
                    if request is not None:
                        request.verdict = time
                        done.append(request)
                elif kind == "A":
                    activates[int(words[2])] += 1
                elif kind == "F":
                    pass
                else:
                    unparsed += 1
            except (IndexError, ValueError):
                unparsed += 1

    if unparsed:
        print(f"FAIL {unparsed} of {lines} lines not parsed")
        return 1
    start = first_time + arguments.from_us * 1000.0
    requests = [r for r in done if r.stamp >= start and r.queued is not None]
    if not requests:
        print("FAIL no request found")
        return 1

    def cycles(first, second):
        if first is None or second is None:
            return None
        return (second - first) / CYCLE_NS

    reasons = collections.Counter()
    rows = []
    for request in requests:
        delay = request.verdict - request.stamp
        first_offer = request.offers[0][0] if request.offers and request.offers[0][0] is not None else None
        refusals = [reason for _, reason in request.offers if reason is not None]
        for reason in refusals:
            reasons[("offer", reason)] += 1
        replay_refusals = [what for _, _, what in request.replays if what not in DECISIONS.values() or
                           what == "refuse"]
        for what in replay_refusals:
            reasons[("replay", what)] += 1
        fill = request.fill or {}
        part = collections.OrderedDict()
        part["crossbar"] = cycles(request.stamp, request.queued)
        head_time = request.queued
        if request.ahead_left is not None and request.ahead_left > head_time:
            head_time = request.ahead_left
        part["behind_own_port"] = cycles(request.queued, head_time)
        part["to_first_offer"] = cycles(head_time, first_offer - 8 * CYCLE_NS) if first_offer else None
        part["refused_offers"] = cycles(first_offer - 8 * CYCLE_NS, request.accepted[0] - 14 * CYCLE_NS) \
            if first_offer and request.accepted else None
        part["accept_pass"] = 14.0 if request.accepted else None
        if request.accepted and request.accepted[1] in ("head_fill", "line_fill", "append"):
            own = request.accepted[1] != "append"
            part["to_fill_command"] = cycles(request.accepted[0], fill.get("command"))
            part["sdram_read"] = cycles(fill.get("command"), fill.get("last"))
            part["fill_pass"] = cycles(fill.get("last"), fill.get("passed"))
            first_replay = request.replays[0][0] if request.replays and request.replays[0][0] else None
            part["to_first_replay"] = cycles(fill.get("passed"), first_replay - 8 * CYCLE_NS) \
                if first_replay and fill.get("passed") else None
            part["replays"] = cycles(first_replay - 8 * CYCLE_NS, request.answer) \
                if first_replay and request.answer else None
            part["own_fill"] = 1.0 if own else 0.0
        part["to_bank_verdict"] = cycles(request.answer, request.bank_verdict)
        part["merge"] = cycles(request.bank_verdict, request.verdict)
        rows.append((delay, request, part, len(refusals), len(request.replays), refusals, request.replays))

    rows.sort(key=lambda row: row[0], reverse=True)
    total = len(rows)
    over = sum(1 for row in rows if row[0] >= arguments.limit_ns)
    print(f"{total} requests, {over} at or above {arguments.limit_ns:.0f} ns, "
          f"worst {rows[0][0]:.0f} ns, median {rows[total // 2][0]:.0f} ns")
    for quantile in (0.5, 0.9, 0.99, 0.999):
        print(f"  delay quantile {quantile}: {rows[int(total * (1 - quantile))][0]:.0f} ns")

    def mean_parts(selection):
        sums = collections.defaultdict(float)
        counts = collections.defaultdict(int)
        for _, _, part, *_ in selection:
            for name, value in part.items():
                if value is not None:
                    sums[name] += value
                    counts[name] += 1
        return {name: sums[name] / counts[name] for name in sums}

    print("mean parts in core cycles, all requests / those at or above the limit / worst 1 %")
    everything = mean_parts(rows)
    slow = mean_parts([row for row in rows if row[0] >= arguments.limit_ns]) if over else {}
    worst = mean_parts(rows[:max(1, total // 100)])
    for name in everything:
        print(f"  {name:16s} {everything[name]:8.1f} {slow.get(name, float('nan')):8.1f} "
              f"{worst.get(name, float('nan')):8.1f}")

    clean = [row[0] for row in rows if row[3] == 0 and row[4] == 1 and row[2].get("behind_own_port", 0) < 1]
    if clean:
        print(f"requests never refused nor queued behind their port: {len(clean)}, delay {min(clean):.0f} to "
              f"{max(clean):.0f} ns, mean {sum(clean) / len(clean):.0f} ns")
    runs = collections.Counter(row[3] + max(0, row[4] - 1) for row in rows)
    print("refusals per request (offer and replay):", ", ".join(f"{k}: {runs[k]}" for k in sorted(runs)))
    print("refusals by reason (offers and replays of traced requests)")
    for (what, reason), count in sorted(reasons.items(), key=lambda item: -item[1]):
        print(f"  {what:6s} {reason:14s} {count}")

    print(f"worst {arguments.worst} requests")
    for delay, request, part, refused, replays, refusals, replay_list in rows[:arguments.worst]:
        parts = " ".join(f"{name}={value:.0f}" for name, value in part.items() if value is not None)
        print(f"  {delay:6.0f} ns port {request.port} slot {request.slot} bank {request.bank} "
              f"stamp {request.stamp:.0f} accepted as {request.accepted[1] if request.accepted else '-'}: {parts}")
        print(f"      offer refusals {refused} ({','.join(r for r in refusals)}), "
              f"replays {replays} ({','.join(w for _, _, w in replay_list)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
