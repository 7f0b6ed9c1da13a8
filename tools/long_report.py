#!/usr/bin/env python3
"""Judge the steady state of a long top-level run from its per-window figures."""
import argparse
import os
import sys

SDRAM_MHZ = 133.333
ALLOWANCE_MB = 373.0

# derived demand per channel: accesses a second, MB a second and channel busy share
DERIVED = {
    "evict": (4.78e6, 188.6, 0.46),
    "drop": (4.12e6, 156.9, 0.39),
    "worst": (5.74e6, 255.1, 0.62),
}

# figures whose growth over the steady windows may not exceed max(share of the mean, floor)
CHANNEL_TRENDS = [("backlog_mean", 0.10, 0.05), ("misses_mean", 0.10, 0.05), ("waiters_mean", 0.10, 0.05),
                  ("queue_max", 0.25, 1.0), ("busy_share", 0.05, 0.01), ("refusal_share", 0.25, 0.002)]
PORT_TRENDS = [("held_mean", 0.10, 0.25)]

# Like-for-like SDRAM load from the sdram_load file beside the windows: every access charged its
# back-to-back spacing by the access cost table, against the 70 % allowance, with the derived cycles an access.
LOAD_LIMIT = 0.70
DERIVED_CYCLES = {"evict": 12.8, "drop": 12.6, "worst": 14.3}
LOAD_FIELDS = ["sdram_cycles", "read_bus_cycles", "write_bus_cycles", "activates", "reads", "writes", "precharges",
               "refreshes", "other_commands", "accesses", "access_cycles", "data_cycles", "turnaround_idle",
               "bank_idle", "refresh_idle", "same_bank", "read_to_write", "write_to_read", "back_to_back", "closer"]

# the latency bound and the verdict delay that the latency budget leaves
LATENCY_LIMIT_NS = 50000.0
VERDICT_DELAY_LIMIT_NS = 5900.0


def read_windows(path):
    channels, ports = {}, {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if words[0] != "window" or len(words) < 3:
                raise ValueError(f"{path}:{number}: not a window line")
            fields = {"index": int(words[1])}
            for word in words[2:]:
                name, _, value = word.partition("=")
                if not value:
                    raise ValueError(f"{path}:{number}: field '{word}' has no value")
                fields[name] = float(value)
            if "channel" in fields:
                cycles = fields["sdram_cycles"]
                fields["busy_share"] = fields["busy_cycles"] / cycles if cycles else 0.0
                fields["refusal_share"] = fields["refusals"] / fields["operations"] if fields["operations"] else 0.0
                channels.setdefault(int(fields["channel"]), []).append(fields)
            elif "port" in fields:
                ports.setdefault(int(fields["port"]), []).append(fields)
            else:
                raise ValueError(f"{path}:{number}: window line of neither a channel nor a port")
    if sorted(channels) != [0, 1, 2, 3] or sorted(ports) != [0, 1, 2, 3]:
        raise ValueError(f"{path}: windows of every channel and port are needed")
    return channels, ports


def read_load(path, channels):
    """Per-window SDRAM load of every channel, window for window with the windows file."""
    load = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if words[0] != "window" or len(words) < 3:
                raise ValueError(f"{path}:{number}: not a window line")
            fields = {"index": int(words[1])}
            for word in words[2:]:
                name, _, value = word.partition("=")
                if not value:
                    raise ValueError(f"{path}:{number}: field '{word}' has no value")
                fields[name] = float(value)
            missing = [name for name in LOAD_FIELDS + ["channel", "end_us"] if name not in fields]
            if missing:
                raise ValueError(f"{path}:{number}: no {', '.join(missing)}")
            load.setdefault(int(fields["channel"]), []).append(fields)
    if sorted(load) != sorted(channels):
        raise ValueError(f"{path}: load windows of every channel are needed")
    for channel, windows in channels.items():
        if [(w["index"], w["end_us"]) for w in load[channel]] != [(w["index"], w["end_us"]) for w in windows]:
            raise ValueError(f"{path}: the windows of channel {channel} differ from those of the windows file")
    return load


def load_lines(load, steady, full, budget, failures):
    lines = []
    for channel, windows in sorted(load.items()):
        chosen = [windows[index] for index in (steady or full)]
        if not chosen:
            break
        total = {name: sum(window[name] for window in chosen) for name in LOAD_FIELDS}
        cycles = total["sdram_cycles"]
        if not cycles or not total["accesses"]:
            failures.append(f"channel {channel} load: no SDRAM cycles or no accesses in the chosen windows")
            continue
        bus = total["read_bus_cycles"] + total["write_bus_cycles"]
        words = 8 * (total["reads"] + total["writes"])
        slots = sum(total[name] for name in ["activates", "reads", "writes", "precharges", "refreshes",
                                             "other_commands"])
        cost = total["access_cycles"] / cycles
        text = (f"channel {channel} load: data bus {100 * bus / cycles:.1f} %, command slots "
                f"{100 * slots / cycles:.1f} %, access cost {100 * cost:.1f} % (data "
                f"{100 * total['data_cycles'] / cycles:.1f}, read-to-write turnaround "
                f"{100 * total['turnaround_idle'] / cycles:.1f}, same bank {100 * total['bank_idle'] / cycles:.1f}, "
                f"refresh {100 * total['refresh_idle'] / cycles:.1f}), "
                f"{total['access_cycles'] / total['accesses']:.2f} cycles an access, "
                f"{100 * total['same_bank'] / total['accesses']:.1f} % same bank")
        if budget:
            text += f"; derived {100 * DERIVED[budget][2]:.0f} %, {DERIVED_CYCLES[budget]} cycles an access"
        lines.append(text)

        # a burst cut by a window edge is counted by its command in one window and by the bus in two
        if abs(bus - words) > 16 * len(chosen):
            failures.append(f"channel {channel}: {bus:.0f} data bus cycles against {words:.0f} words of the "
                            f"column commands")
        closer = sum(window["closer"] for window in windows)
        if closer:
            failures.append(f"channel {channel}: {closer:.0f} accesses closer than the access costs")
        if cost > LOAD_LIMIT:
            failures.append(f"channel {channel}: access cost {100 * cost:.1f} % of the cycles, above the "
                            f"{100 * LOAD_LIMIT:.0f} % allowance")
    return lines


def slope(values):
    count = len(values)
    middle = (count - 1) / 2
    spread = sum((index - middle) ** 2 for index in range(count))
    return sum((index - middle) * value for index, value in enumerate(values)) / spread


def growth_check(label, values, share, floor):
    """Growth fitted over the steady windows, against a share of the mean or a floor."""
    mean = sum(values) / len(values)
    growth = slope(values) * (len(values) - 1)
    limit = max(share * abs(mean), floor)
    ok = growth <= limit
    return ok, f"{label}: mean {mean:.4g}, fitted growth {growth:+.4g} (limit {limit:.4g})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("windows")
    parser.add_argument("--budget", choices=sorted(DERIVED), help="compare each channel with this derived load")
    parser.add_argument("--warmup-us", type=float, default=2000.0,
                        help="windows ending before this are left out of the steady state")
    parser.add_argument("--after-short-gap", action="store_true",
                        help="the steady state starts 5 windows after the gap first shortens on a port")
    parser.add_argument("--tail-us", type=float, default=0.0,
                        help="windows ending within this of the end of the traffic are left out")
    parser.add_argument("--min-windows", type=int, default=8)
    parser.add_argument("--load", help="SDRAM load file, sdram_load beside the windows by default")
    parser.add_argument("--require-load", action="store_true",
                        help="fail when the SDRAM load file is missing instead of leaving the load unjudged")
    arguments = parser.parse_args()

    try:
        channels, ports = read_windows(arguments.windows)
    except (OSError, ValueError) as problem:
        print(f"FAIL {problem}")
        return 1

    failures = []
    rising = []
    lines = []
    window_us = channels[0][0]["end_us"]
    full = [window["index"] for window in channels[0] if window["sending"] == 1]
    start_us = arguments.warmup_us
    if arguments.after_short_gap:
        shortened = [window["end_us"] for port in ports.values() for window in port
                     if window["short_gap_cycles"] > 0 and window["sending"] == 1]
        if not shortened:
            failures.append("the gap never shortened, so the low mark was not reached")
            start_us = float("inf")
        else:
            start_us = min(shortened) + 5 * window_us
            lines.append(f"the gap first shortened in the window ending at {min(shortened):.0f} us")
    stop_us = max((channels[0][index]["end_us"] for index in full), default=0.0) - arguments.tail_us
    steady = [index for index in full if start_us < channels[0][index]["end_us"] <= stop_us]
    lines.append(f"{len(full)} windows of {window_us:.0f} us with traffic, {len(steady)} steady from "
                 f"{start_us:.0f} us to {stop_us:.0f} us")
    if len(steady) < arguments.min_windows:
        failures.append(f"{len(steady)} steady windows, at least {arguments.min_windows} are needed")

    for channel, windows in sorted(channels.items()):
        chosen = [windows[index] for index in (steady or full)]
        if not chosen:
            break
        seconds = sum(window["sdram_cycles"] for window in chosen) / (SDRAM_MHZ * 1e6)
        accesses = sum(window["activates"] for window in chosen) / seconds
        megabytes = 4 * sum(window["read_words"] + window["write_words"] for window in chosen) / seconds / 1e6
        busy = sum(window["busy_cycles"] for window in chosen) / sum(window["sdram_cycles"] for window in chosen)
        refresh_rate = min(window["refreshes"] for window in chosen) / window_us
        cycles = sum(window["sdram_cycles"] for window in chosen)
        refreshes = sum(window["refreshes"] for window in chosen)
        text = (f"channel {channel}: {accesses / 1e6:.2f} M accesses/s, {megabytes:.1f} MB/s, busy {100 * busy:.1f} %, "
                f"{refreshes:.0f} refreshes (at least {1000 * refresh_rate:.0f} a ms), misses at most "
                f"{max(window['misses_max'] for window in chosen):.0f}, waiters at most "
                f"{max(window['waiters_max'] for window in chosen):.0f}, "
                f"{sum(window['refusals'] for window in chosen):.0f} refusals, backlog at most "
                f"{max(window['backlog_max'] for window in chosen):.0f} commands")
        if arguments.budget:
            derived_accesses, derived_megabytes, derived_busy = DERIVED[arguments.budget]
            text += (f"; derived {derived_accesses / 1e6:.2f} M, {derived_megabytes:.1f} MB/s, "
                     f"busy {100 * derived_busy:.0f} %")
        lines.append(text)
        if megabytes > ALLOWANCE_MB:
            failures.append(f"channel {channel} moves {megabytes:.1f} MB/s, above the allowance of {ALLOWANCE_MB} MB/s")
        if refreshes < cycles // 1041 - 1:
            failures.append(f"channel {channel} made {refreshes:.0f} refreshes in {cycles:.0f} cycles, "
                            f"fewer than one per 1,041")
        if not steady:
            continue
        for name, share, floor in CHANNEL_TRENDS:
            ok, text = growth_check(f"  channel {channel} {name}", [window[name] for window in chosen], share, floor)
            lines.append(text + ("" if ok else "  RISING"))
            if not ok:
                rising.append(text.strip())

    for port, windows in sorted(ports.items()):
        chosen = [windows[index] for index in steady] or windows
        latency = max(window["latency_max_ns"] for window in windows)
        delay = max(window["verdict_delay_max_ns"] for window in windows)
        lines.append(f"port {port}: held at most {max(window['held_max'] for window in chosen):.0f} frames, "
                     f"latency at most {latency:.0f} ns, verdict delay at most {delay:.0f} ns, "
                     f"short gap in {sum(window['short_gap_cycles'] for window in windows):.0f} cycles")
        if latency > LATENCY_LIMIT_NS:
            failures.append(f"port {port}: a frame added {latency:.0f} ns of latency")
        if delay > VERDICT_DELAY_LIMIT_NS:
            failures.append(f"port {port}: a verdict took {delay:.0f} ns, the latency budget allows "
                            f"{VERDICT_DELAY_LIMIT_NS:.0f} ns")
        if not steady:
            continue
        for name, share, floor in PORT_TRENDS:
            ok, text = growth_check(f"  port {port} {name}", [window[name] for window in chosen], share, floor)
            lines.append(text + ("" if ok else "  RISING"))
            if not ok:
                rising.append(text.strip())

    load_path = arguments.load or os.path.join(os.path.dirname(arguments.windows), "sdram_load")
    if os.path.exists(load_path) or arguments.load or arguments.require_load:
        try:
            load = read_load(load_path, channels)
        except (OSError, ValueError) as problem:
            failures.append(f"SDRAM load: {problem}")
        else:
            lines.extend(load_lines(load, steady, full, arguments.budget, failures))
    else:
        lines.append(f"no SDRAM load file {load_path}, the like-for-like load is not judged")

    for line in lines:
        print(line)
    for failure in failures + rising:
        print(f"FAIL {failure}")
    print(f"steady state {'shown' if not rising and len(steady) >= arguments.min_windows else 'not shown'}, "
          f"{len(failures)} other failures")
    return 1 if failures or rising else 0


if __name__ == "__main__":
    sys.exit(main())
