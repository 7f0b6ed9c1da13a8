#!/usr/bin/env python3
"""Turn a top-level case into the stimulus that the top-level testbench reads."""
import argparse
import os
import random
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(here)
sys.path.insert(0, os.path.join(root, "tests", "ref"))

from siphash_check import pack_key, siphash24  # noqa: E402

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
    "scan_interval": 352,
    "rate_ns": None,
    "start_ns": 1000,
    "start_tick": None,
    "millisecond_cycles": 25000,
    "heartbeat": 0,
}
PRELOAD = {"folder": None}
TOP_ONLY_FIELDS = {"rx_error", "align"}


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

    @staticmethod
    def words_of(fields):
        return [f"{name}={value}" for name, value in fields.items() if name not in TOP_ONLY_FIELDS]

    def build(self, words):
        run = subprocess.run([self.refmodel, "frame"] + words, capture_output=True, text=True)
        if run.returncode != 0:
            return CaseError(run.stderr.strip() or f"refmodel frame exited with {run.returncode}")
        text = run.stdout.strip()
        if not text or len(text) % 2:
            return CaseError(f"refmodel frame printed '{text}'")
        return text

    # three model processes at a time, for cases with thousands of frames
    def prefetch(self, items):
        wanted = {}
        for kind, fields, _ in items:
            if kind == "frame":
                words = self.words_of(fields)
                wanted.setdefault(" ".join(words), words)
        wanted = {key: words for key, words in wanted.items() if key not in self.cache}
        with ThreadPoolExecutor(max_workers=3) as pool:
            for key, result in zip(wanted, pool.map(self.build, wanted.values())):
                self.cache[key] = result

    def frame(self, fields):
        words = self.words_of(fields)
        key = " ".join(words)
        if key not in self.cache:
            self.cache[key] = self.build(words)
        if isinstance(self.cache[key], CaseError):
            raise self.cache[key]
        return self.cache[key]


def flood_frames(fields):
    count = number(fields.pop("count", "100"))
    seed = number(fields.pop("seed", "1"))
    ports = [number(p) for p in fields.pop("ports", "0,1,2,3").split(",")]
    length = number(fields.pop("len", "16"))
    offset = fields.pop("offset", "0")
    more = fields.pop("mf", "1")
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
            "proto": "17", "id": str(generator.randrange(65536)), "offset": offset, "mf": more,
            "len": str(length),
        })
    return frames


def alternate_frames(fields):
    ids = [number(ident) for ident in fields.pop("ids", "").split(",") if ident]
    count = number(fields.pop("fragments", "2"))
    length = number(fields.pop("len", "16"))
    if len(ids) < 2 or count < 2:
        raise CaseError("alternate needs ids=A,B[,...] and fragments of at least 2")
    if length <= 0 or length % 8:
        raise CaseError("alternate needs len, a multiple of 8")
    fields.setdefault("tick", "0")
    frames = []
    for index in range(count):
        for ident in ids:
            frame = dict(fields)
            frame.update({"id": str(ident), "offset": str(index * length), "len": str(length),
                          "mf": "0" if index == count - 1 else "1"})
            frames.append(frame)
    return frames


FILL_PARTS = {"way0": (0, "1"), "ways": (0, "1"), "second": (16, "1"), "last": (32, "0")}


def fill_keys(config, layout):
    """Keys for every set of every channel: one for way 0, then as many as the layout gives."""
    table_bits = config["table_bits"]
    sets = 1 << (table_bits - 2)
    tags = sets >> 7
    if tags < 1 or any(len(entry) != tags or not entry.isdigit() for entry in layout):
        raise CaseError(f"each layout entry needs {max(tags, 1)} digits, and table_bits at least 9")
    if any(int(digit) > 3 for entry in layout for digit in entry) or any(
            sum(int(digit) for digit in entry) > 4 for entry in layout):
        raise CaseError("a layout entry places at most three datagrams in a set and four in a cache set")
    need = {}
    for channel in range(4):
        for table_set in range(sets):
            need[(channel, table_set)] = 1 + int(layout[(table_set & 127) % len(layout)][table_set >> 7])
    missing = sum(need.values())

    hash_key = config["hash_key"]
    k0 = (hash_key[1] << 32) | hash_key[0]
    k1 = (hash_key[3] << 32) | hash_key[2]
    keys = {position: [] for position in need}
    for index in range(4 << 16):
        port, ident = index % 4, index >> 2
        source, destination = f"10.9.{port}.1", f"10.9.{port}.2"
        value = siphash24(k0, k1, pack_key(port, 0, source, destination, 17, ident))
        position = (value & 3, (value >> 2) & (sets - 1))
        if len(keys[position]) < need[position]:
            keys[position].append({"port": str(port), "src": source, "dst": destination, "proto": "17",
                                   "id": str(ident)})
            missing -= 1
            if missing == 0:
                return keys
    raise CaseError("fill_sets found too few keys")


def fill_frames(config, fields, cache):
    part = fields.pop("part", "")
    layout = fields.pop("layout", "").split(",")
    length = fields.pop("len", "16")
    tick = fields.pop("tick", "0")
    if fields:
        raise CaseError(f"unknown fill_sets field(s) {', '.join(sorted(fields))}")
    if part not in FILL_PARTS:
        raise CaseError(f"fill_sets part is one of {', '.join(FILL_PARTS)}")
    if length != "16":
        raise CaseError("fill_sets sends 16-byte fragments")
    if tuple(layout) not in cache:
        cache[tuple(layout)] = fill_keys(config, layout)
    keys = cache[tuple(layout)]

    offset, more = FILL_PARTS[part]
    frames = []
    for (channel, table_set) in sorted(keys, key=lambda position: (position[1], position[0])):
        chosen = keys[(channel, table_set)]
        for key in chosen[:1] if part == "way0" else chosen[1:]:
            frame = dict(key)
            frame.update({"tick": tick, "offset": str(offset), "mf": more, "len": length})
            frames.append(frame)
    return frames


def preload_lines():
    folder = PRELOAD["folder"]
    if folder is None:
        raise CaseError("a case with a preload line needs --preload FOLDER")
    paths = [os.path.join(os.path.abspath(folder), f"channel{channel}.hex") for channel in range(4)]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CaseError(f"preload {missing[0]} is missing")
    return [f"preload {channel} {path}" for channel, path in enumerate(paths)]


def pair_frames(fields):
    """Two-fragment datagrams of the preload's keys, each second fragment delay frames after its first."""
    count = number(fields.pop("count", "0"))
    delay = number(fields.pop("delay", "2048"))
    if fields:
        raise CaseError(f"unknown pairs field(s) {', '.join(sorted(fields))}")
    if PRELOAD["folder"] is None:
        raise CaseError("pairs take their keys from the preload, which needs --preload FOLDER")
    with open(os.path.join(PRELOAD["folder"], "pairs.keys")) as source:
        keys = [line.split() for line in source if line.strip()]
    if len(keys) < count:
        raise CaseError(f"the preload has {len(keys)} pair keys, {count} wanted")
    streams = [[] for _ in range(4)]
    for port in range(4):
        mine = [key for key in keys[:count] if key[0] == str(port)]
        for step in range(len(mine) + delay):
            for index, offset, more in ((step, "0", "1"), (step - delay, "16", "0")):
                if 0 <= index < len(mine):
                    port_, source, destination, proto, ident = mine[index][:5]
                    streams[port].append({"port": port_, "tick": "0", "src": source, "dst": destination,
                                          "proto": proto, "id": ident, "offset": offset, "mf": more, "len": "16"})
    frames = []
    for index in range(max(len(stream) for stream in streams)):
        frames += [stream[index] for stream in streams if index < len(stream)]
    return frames


def read_case(path):
    config = dict(DEFAULTS)
    config["ppm"] = {}
    config["fingerprint"] = None
    items = []
    fill_cache = {}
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
                    fields = fields_of(words[1:])
                    spacing = fields.pop("spacing_ns", None)
                    for index, frame in enumerate(flood_frames(fields)):
                        if spacing is not None and index:
                            items.append(("pause", {"ns": spacing}, where))
                        items.append(("frame", frame, where))
                elif kind == "alternate":
                    for fields in alternate_frames(fields_of(words[1:])):
                        items.append(("frame", fields, where))
                elif kind == "fill_sets":
                    for fields in fill_frames(config, fields_of(words[1:]), fill_cache):
                        items.append(("frame", fields, where))
                elif kind == "preload":
                    if items:
                        raise CaseError("preload must come before any frame")
                    config["preload"] = True
                elif kind == "pairs":
                    for fields in pair_frames(fields_of(words[1:])):
                        items.append(("frame", fields, where))
                elif kind == "force":
                    if len(words) != 3 or words[1] != "fingerprint":
                        raise CaseError("force takes fingerprint N")
                    if items:
                        raise CaseError("force fingerprint must come before any frame")
                    config["fingerprint"] = number(words[2])
                    if config["fingerprint"] not in range(1 << 15):
                        raise CaseError("a fingerprint runs from 0 to 32767")
                elif kind in ("stop_clock", "reset", "pause", "sdram_reads", "unlock",
                              "board_reset") + MANAGEMENT_KINDS:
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
    elif name in ("millisecond_cycles", "heartbeat"):
        config[name] = number(words[2])
        if name == "millisecond_cycles" and config[name] not in range(50, 25001):
            raise CaseError("millisecond_cycles runs from 50 to 25000")
    elif name in ("timeout", "table_bits", "tracking", "tick_period", "scan_interval", "rate_ns", "start_ns",
                  "start_tick"):
        config[name] = number(words[2])
        if name == "start_tick" and config[name] not in range(1, 1 << 32):
            raise CaseError("start_tick runs from 1 to 2^32 - 1")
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


def domain_reset(kind, fields):
    """The stimulus line of a lock loss or board reset, with its time left to fill in, and the end_ns of a timed
    lock loss."""
    length = number(fields.pop("length_ns", "20000"))
    end = None
    if kind == "unlock":
        pll = number(fields.pop("pll", "-1"))
        if pll not in (0, 1):
            raise CaseError("unlock needs pll=0 or pll=1")
        if "end_ns" in fields:
            end = number(fields.pop("end_ns"))
        line = f"unlock {{time}} {pll} {length}"
    else:
        line = f"board_reset {{time}} {length} {number(fields.pop('program_ns', '0'))}"
    if fields:
        raise CaseError(f"unknown {kind} field(s) {', '.join(sorted(fields))}")
    return line, end


MANAGEMENT_KINDS = ("freeze_core", "stall_reader", "mdio", "phy_reset", "phy_interrupt", "interrupt_enable",
                    "hold_overflows", "fifo_overflows", "write")


def management_line(kind, fields):
    """A management action, with the time of the next frame left to fill in, or an expected overflow count."""
    def value(name, default=None, limit=None):
        if name not in fields and default is None:
            raise CaseError(f"{kind} needs {name}=")
        result = number(fields.pop(name, default))
        if limit is not None and result not in range(limit):
            raise CaseError(f"{kind} {name} runs from 0 to {limit - 1}")
        return result

    if kind in ("hold_overflows", "fifo_overflows"):
        line, attached = f"{kind} {value('port', limit=4)} {value('count')}", False
    elif kind == "freeze_core":
        line, attached = f"freeze_core {{time}} {value('length_ns')}", True
    elif kind == "mdio":
        op = fields.pop("op", "")
        if op not in ("read", "write"):
            raise CaseError("mdio needs op=read or op=write")
        line = f"mdio {{time}} {op} {value('phy', limit=32)} {value('reg', limit=32)} {value('data', '0', 1 << 16)}"
        attached = True
    elif kind == "write":
        name = fields.pop("register", "")
        if name not in ("TIMEOUT", "CONTROL", "SCAN_INTERVAL"):
            raise CaseError("write needs register=TIMEOUT, CONTROL or SCAN_INTERVAL")
        line, attached = f"write {{time}} {name} {value('value')}", True
    elif kind in ("phy_interrupt", "stall_reader"):
        line, attached = f"{kind} {{time}} {value('port', limit=4)} {value('length_ns')}", True
    else:
        line, attached = f"{kind} {{time}} {value('value')}", True
    if fields:
        raise CaseError(f"unknown {kind} field(s) {', '.join(sorted(fields))}")
    return line, attached


def management_settings(config):
    lines = []
    if config["millisecond_cycles"] != 25000:
        lines.append(f"millisecond {config['millisecond_cycles']}")
    if config["heartbeat"]:
        lines.append("heartbeat")
    return lines


def wire_ns(frame_hex):
    return receive_ns(frame_hex) + GAP_BYTES * BYTE_NS


def receive_ns(frame_hex):
    return (PREAMBLE_BYTES + len(frame_hex) // 2 + FCS_BYTES) * BYTE_NS


def schedule(config, items, builder):
    tick_ns = config["tick_period"] * REFERENCE_NS
    rate = config["rate_ns"]
    port_free = [config["start_ns"]] * 4
    port_sends = [0] * 4
    last_time = config["start_ns"]
    first_tick = None
    pending_stops = {}
    pending_resets = []
    pending_domains = []
    pending_reads = []
    pending_management = []
    lines = []

    builder.prefetch(items)
    for kind, fields, where in items:
        try:
            if kind == "sdram_reads":
                if any(line.startswith("sdram_reads ") for line in lines) or pending_reads:
                    raise CaseError("a case has one sdram_reads window")
                pending_reads.append(number(fields.get("max", "0")))
                continue
            if kind == "stop_clock":
                port = number(fields.get("port", "-1"))
                if port not in range(4):
                    raise CaseError("stop_clock needs port=0..3")
                pending_stops[port] = (number(fields.get("at_ns", "200")), number(fields.get("off_ns", "2000")))
                continue
            if kind == "reset":
                unknown = set(fields) - {"value", "length_ns", "end_ns"}
                if unknown:
                    raise CaseError(f"unknown reset field(s) {', '.join(sorted(unknown))}")
                end = number(fields["end_ns"]) if "end_ns" in fields else None
                pending_resets.append((number(fields.get("value", "0")), number(fields.get("length_ns", "2000")), end))
                continue
            if kind in ("unlock", "board_reset"):
                pending_domains.append(domain_reset(kind, dict(fields)))
                continue
            if kind in MANAGEMENT_KINDS:
                line, attached = management_line(kind, dict(fields))
                (pending_management if attached else lines).append(line)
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
                port_free[port] = time + (max(rate, wire_ns(frame_hex)) if rate else 0)
            else:
                tick = number(fields.get("tick", "0"))
                if first_tick is None:
                    first_tick = tick
                if tick < first_tick:
                    raise CaseError("ticks must not fall below the first frame's tick")
                time = max(config["start_ns"] + (tick - first_tick) * tick_ns, port_free[port], last_time)
                port_free[port] = time + wire_ns(frame_hex)
            last_time = max(last_time, time)

            for value, length, end in pending_resets:
                if end is None:
                    lines.append(f"reset {time} {value} {length}")
                    continue
                effect = time + receive_ns(frame_hex) + end
                if effect <= 0:
                    raise CaseError("a timed reset must take effect after traffic starts")
                lines.append(f"reset {time} {value} {length} {effect}")
            pending_resets = []
            for line, end in pending_domains:
                if end is None:
                    lines.append(line.format(time=time))
                    continue
                effect = time + receive_ns(frame_hex) + end
                if effect <= 0:
                    raise CaseError("a timed lock loss must happen after traffic starts")
                lines.append(f"{line.format(time=time)} {effect}")
            pending_domains = []
            lines += [line.format(time=time) for line in pending_management]
            pending_management = []
            for limit in pending_reads:
                lines.append(f"sdram_reads {time} {limit}")
            pending_reads = []
            lines.append(f"frame {port} {time} {flags} {error_at} {frame_hex}")
            if "align" in fields:
                if fields["align"] != "rx_release":
                    raise CaseError("align takes rx_release")
                lines.append(f"align {port} {port_sends[port]}")
            if port in pending_stops:
                at_ns, off_ns = pending_stops.pop(port)
                lines.append(f"stop_clock {port} {port_sends[port]} {at_ns} {off_ns}")
            port_sends[port] += 1
        except CaseError as problem:
            raise CaseError(f"{where}: {problem}")

    if pending_stops or pending_resets or pending_domains or pending_reads:
        raise CaseError("a stop_clock, reset, unlock, board_reset or sdram_reads line has no frame after it")
    if pending_management:
        raise CaseError("a freeze_core, stall_reader, mdio, phy_reset, phy_interrupt, interrupt_enable or write line "
                        "has no frame after it")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--refmodel", default=os.path.join(root, "build", "ref", "refmodel"))
    parser.add_argument("--preload", help="folder of the preload that a case's preload line names")
    arguments = parser.parse_args()
    PRELOAD["folder"] = arguments.preload

    if not os.access(arguments.refmodel, os.X_OK):
        print(f"make_stimulus: reference model {arguments.refmodel} is missing", file=sys.stderr)
        return 2
    try:
        config, items = read_case(arguments.case)
        lines = registers(config)
        lines += [f"ppm {port} {value}" for port, value in sorted(config["ppm"].items())]
        if config["fingerprint"] is not None:
            lines.append(f"fingerprint {config['fingerprint']}")
        lines += management_settings(config)
        if config["start_tick"] is not None:
            lines.append(f"start_tick {config['start_tick']}")
        if config.get("preload"):
            lines += preload_lines()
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
