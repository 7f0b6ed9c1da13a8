#!/usr/bin/env python3
"""Turn a top-level case into the stimulus that the top-level testbench reads."""
import argparse
import os
import random
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(here)

REFERENCE_NS = 40
PREAMBLE_BYTES = 8
FCS_BYTES = 4
GAP_BYTES = 12
BYTE_NS = 8

# case defaults, then the settings that only the top level has
DEFAULTS = {
    "timeout": 1000,
    "policy": "drop",
    "bypass": "pass",
    "table_bits": 20,
    "hash_key": [0, 0, 0, 0],
    "tracking": 1,
    "tick_period": 25000,
    "scan_interval": 88,
    "rate_ns": None,
    "start_ns": 1000,
}
TOP_ONLY_FIELDS = {"rx_error"}


class CaseError(Exception):
    pass


def number(text):
    try:
        return int(text, 0)
    except ValueError:
        raise CaseError(f"'{text}' is not a number")


def fields_of(words):
    fields = {}
    for word in words:
        if "=" not in word:
            raise CaseError(f"field '{word}' has no value")
        name, value = word.split("=", 1)
        if name in fields:
            raise CaseError(f"field '{name}' given twice")
        fields[name] = value
    return fields


class Builder:
    def __init__(self, refmodel):
        self.refmodel = refmodel
        self.cache = {}

    def frame(self, fields):
        words = [f"{name}={value}" for name, value in fields.items() if name not in TOP_ONLY_FIELDS]
        key = " ".join(words)
        if key not in self.cache:
            run = subprocess.run([self.refmodel, "frame"] + words, capture_output=True, text=True)
            if run.returncode != 0:
                raise CaseError(run.stderr.strip() or f"refmodel frame exited with {run.returncode}")
            text = run.stdout.strip()
            if not text or len(text) % 2:
                raise CaseError(f"refmodel frame printed '{text}'")
            self.cache[key] = text
        return self.cache[key]


def flood_frames(fields):
    count = number(fields.pop("count", "100"))
    seed = number(fields.pop("seed", "1"))
    ports = [number(p) for p in fields.pop("ports", "0,1,2,3").split(",")]
    length = number(fields.pop("len", "16"))
    offset = fields.pop("offset", "0")
    tick = fields.pop("tick", "0")
    if fields:
        raise CaseError(f"unknown flood field(s) {', '.join(sorted(fields))}")
    generator = random.Random(seed)
    frames = []
    for index in range(count):
        source = ".".join(str(x) for x in [10] + [generator.randrange(256) for _ in range(3)])
        destination = ".".join(str(x) for x in [192, 168] + [generator.randrange(256) for _ in range(2)])
        frames.append({
            "port": str(ports[index % len(ports)]), "tick": tick, "src": source, "dst": destination,
            "proto": "17", "id": str(generator.randrange(65536)), "offset": offset, "mf": "1",
            "len": str(length),
        })
    return frames


def read_case(path):
    config = dict(DEFAULTS)
    config["ppm"] = {}
    items = []
    with open(path) as case:
        for number_, line in enumerate(case, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number_}"
            try:
                kind = words[0]
                if kind == "config":
                    if items:
                        raise CaseError("config after the first frame is not supported at the top level")
                    read_config(config, words)
                elif kind == "frame":
                    items.append(("frame", fields_of(words[1:]), where))
                elif kind == "flood":
                    for fields in flood_frames(fields_of(words[1:])):
                        items.append(("frame", fields, where))
                elif kind in ("stop_clock", "reset", "pause"):
                    items.append((kind, fields_of(words[1:]), where))
                elif kind in ("expect", "expect_counter"):
                    continue
                elif kind == "scan":
                    raise CaseError("scan lines have no meaning at the top level, the scanner runs by itself")
                else:
                    raise CaseError(f"unknown line '{kind}'")
            except CaseError as problem:
                raise CaseError(f"{where}: {problem}")
    return config, items


def read_config(config, words):
    if len(words) < 3:
        raise CaseError("config needs a name and a value")
    name = words[1]
    if name == "hash_key":
        if len(words) != 6:
            raise CaseError("config hash_key takes four words")
        config["hash_key"] = [number(word) for word in words[2:6]]
    elif name == "ppm":
        if len(words) != 4:
            raise CaseError("config ppm takes PORT VALUE")
        port = number(words[2])
        if port not in range(4):
            raise CaseError("ppm port runs from 0 to 3")
        config["ppm"][port] = float(words[3])
    elif len(words) != 3:
        raise CaseError(f"config {name} takes one value")
    elif name == "policy":
        if words[2] not in ("drop", "evict"):
            raise CaseError("policy is drop or evict")
        config["policy"] = words[2]
    elif name == "bypass":
        if words[2] not in ("pass", "drop"):
            raise CaseError("bypass is pass or drop")
        config["bypass"] = words[2]
    elif name in ("timeout", "table_bits", "tracking", "tick_period", "scan_interval", "rate_ns", "start_ns"):
        config[name] = number(words[2])
    else:
        raise CaseError(f"unknown config '{name}'")


def registers(config):
    lines = [f"register HASH_KEY{i} 0x{word:08x}" for i, word in enumerate(config["hash_key"])]
    lines.append(f"register TABLE_BITS {config['table_bits']}")
    lines.append(f"register TIMEOUT {config['timeout']}")
    lines.append(f"register TICK_PERIOD {config['tick_period']}")
    lines.append(f"register SCAN_INTERVAL {config['scan_interval']}")
    control = (2 if config["policy"] == "evict" else 0) | (4 if config["bypass"] == "drop" else 0)
    lines.append(f"register CONTROL {control}")
    if config["tracking"]:
        lines.append(f"register CONTROL {control | 1}")
    return lines


def wire_ns(frame_hex):
    return (PREAMBLE_BYTES + len(frame_hex) // 2 + FCS_BYTES + GAP_BYTES) * BYTE_NS


def schedule(config, items, builder):
    tick_ns = config["tick_period"] * REFERENCE_NS
    rate = config["rate_ns"]
    port_free = [config["start_ns"]] * 4
    port_sends = [0] * 4
    last_time = config["start_ns"]
    first_tick = None
    pending_stops = {}
    pending_resets = []
    lines = []

    for kind, fields, where in items:
        try:
            if kind == "stop_clock":
                port = number(fields.get("port", "-1"))
                if port not in range(4):
                    raise CaseError("stop_clock needs port=0..3")
                pending_stops[port] = (number(fields.get("at_ns", "200")), number(fields.get("off_ns", "2000")))
                continue
            if kind == "reset":
                pending_resets.append((number(fields.get("value", "0")), number(fields.get("length_ns", "2000"))))
                continue
            if kind == "pause":
                pause = number(fields.get("ns", "0"))
                last_time += pause
                port_free = [max(free, last_time) for free in port_free]
                continue

            port = number(fields.get("port", "-1"))
            if port not in range(4):
                raise CaseError("frame needs port=0..3")
            frame_hex = builder.frame(fields)
            flags = 1 if fields.get("fcs") == "bad" else 0
            error_at = number(fields["rx_error"]) if "rx_error" in fields else -1

            if rate is not None:
                time = port_free[port]
                port_free[port] = time + max(rate, wire_ns(frame_hex))
            else:
                tick = number(fields.get("tick", "0"))
                if first_tick is None:
                    first_tick = tick
                if tick < first_tick:
                    raise CaseError("ticks must not fall below the first frame's tick")
                time = max(config["start_ns"] + (tick - first_tick) * tick_ns, port_free[port], last_time)
                port_free[port] = time + wire_ns(frame_hex)
            last_time = max(last_time, time)

            for value, length in pending_resets:
                lines.append(f"reset {time} {value} {length}")
            pending_resets = []
            lines.append(f"frame {port} {time} {flags} {error_at} {frame_hex}")
            if port in pending_stops:
                at_ns, off_ns = pending_stops.pop(port)
                lines.append(f"stop_clock {port} {port_sends[port]} {at_ns} {off_ns}")
            port_sends[port] += 1
        except CaseError as problem:
            raise CaseError(f"{where}: {problem}")

    if pending_stops or pending_resets:
        raise CaseError("a stop_clock or reset line has no frame after it")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--refmodel", default=os.path.join(root, "build", "ref", "refmodel"))
    arguments = parser.parse_args()

    if not os.access(arguments.refmodel, os.X_OK):
        print(f"make_stimulus: reference model {arguments.refmodel} is missing", file=sys.stderr)
        return 2
    try:
        config, items = read_case(arguments.case)
        lines = registers(config)
        lines += [f"ppm {port} {value}" for port, value in sorted(config["ppm"].items())]
        lines += schedule(config, items, Builder(arguments.refmodel))
    except (CaseError, OSError) as problem:
        print(f"make_stimulus: {problem}", file=sys.stderr)
        return 1
    if not any(line.startswith("frame ") for line in lines):
        print(f"make_stimulus: {arguments.case} has no frames", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
