#!/usr/bin/env python3
# Frames and hashes come from the reference model. The parse rules below are
# written again from the specification, and the model's case mode must agree
# with every classification they give.

import argparse
import glob
import os
import random
import subprocess
import sys

NONFRAGMENT, MALFORMED, FRAGMENT = 0, 1, 2
KIND_REASON = {NONFRAGMENT: "PASS_NONFRAGMENT", MALFORMED: "MALFORMED", FRAGMENT: "BYPASS_PASS"}
STATUS_GOOD, STATUS_FCS, STATUS_LENGTH = 0, 1, 2


class GeneratorError(Exception):
    pass


def run_model(refmodel, arguments):
    result = subprocess.run([refmodel] + arguments, capture_output=True, text=True)
    if result.returncode != 0:
        raise GeneratorError(f"refmodel {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def fcs(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def get16(data, at):
    return (data[at] << 8) | data[at + 1]


def get32(data, at):
    return (get16(data, at) << 16) | get16(data, at + 2)


def header_sum(data, at, length):
    total = 0
    for index in range(at, at + length, 2):
        total += get16(data, index)
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def parse(data, port):
    """The parser rules of the specification, applied to one frame."""
    result = {"kind": NONFRAGMENT}
    at = 12
    vlan = 0
    for tag in range(2):
        if get16(data, at) not in (0x8100, 0x88A8):
            break
        if tag == 0:
            vlan = get16(data, at + 2) & 0xFFF
        at += 4
    if get16(data, at) != 0x0800:
        return result
    ip = at + 2
    flags = get16(data, ip + 6)
    more = (flags >> 13) & 1
    offset = flags & 0x1FFF
    if not more and offset == 0:
        return result

    result["kind"] = MALFORMED
    version = data[ip] >> 4
    ihl = data[ip] & 0xF
    header = 4 * ihl
    total = get16(data, ip + 2)
    available = len(data) - ip
    if version != 4 or ihl < 5:
        return result
    if header > available or header_sum(data, ip, header) != 0xFFFF:
        return result
    if total <= header or total > available:
        return result
    payload = total - header
    if more and payload % 8:
        return result

    source = get32(data, ip + 12)
    destination = get32(data, ip + 16)
    protocol = data[ip + 9]
    identification = get16(data, ip + 4)
    result.update(
        kind=FRAGMENT,
        vlan=vlan,
        source=source,
        destination=destination,
        protocol=protocol,
        identification=identification,
        key=port | (vlan << 2) | (source << 14) | (destination << 46) | (protocol << 78)
        | (identification << 86),
        start=offset,
        end=8 * offset + payload,
        ihl=ihl,
        last=0 if more else 1,
        first_word=ip // 8,
        last_word=(ip + header - 1) // 8,
    )
    return result


def dotted(address):
    return ".".join(str((address >> shift) & 0xFF) for shift in (24, 16, 8, 0))


class Generator:
    def __init__(self, refmodel, seed):
        self.refmodel = refmodel
        self.random = random.Random(seed)
        self.hash_cache = {}

    def build(self, fields):
        words = [f"{name}={value}" for name, value in fields.items() if name != "fcs"]
        text = run_model(self.refmodel, ["frame"] + words).strip()
        return bytes.fromhex(text)

    def position(self, config, parsed, port):
        key = (tuple(config["key"]), config["bits"], port, parsed["vlan"], parsed["source"],
               parsed["destination"], parsed["protocol"], parsed["identification"])
        if key not in self.hash_cache:
            arguments = ["set", "--table-bits", str(config["bits"]), "--hash-key"]
            arguments += [hex(word) for word in config["key"]]
            arguments += ["--port", str(port), "--vlan", str(parsed["vlan"]),
                          "--src", dotted(parsed["source"]), "--dst", dotted(parsed["destination"]),
                          "--proto", str(parsed["protocol"]), "--id", str(parsed["identification"])]
            answer = {}
            for line in run_model(self.refmodel, arguments).splitlines():
                name, value = line.split()
                answer[name] = int(value, 16) if name == "hash" else int(value)
            if sorted(answer) != ["channel", "fingerprint", "hash", "set"]:
                raise GeneratorError(f"set mode answered {sorted(answer)}")

            # channel h[1:0], set h[19:2] masked to n - 2 bits, fingerprint h[34:20]
            position_hash = answer["hash"]
            expected = {"channel": position_hash & 3,
                        "set": (position_hash >> 2) & ((1 << (config["bits"] - 2)) - 1),
                        "fingerprint": (position_hash >> 20) & 0x7FFF}
            for name, value in expected.items():
                if answer[name] != value:
                    raise GeneratorError(f"set mode {name} {answer[name]} disagrees with its own hash "
                                         f"{position_hash:016x}, which gives {value}")
            self.hash_cache[key] = answer
        return self.hash_cache[key]

    def frame_entry(self, data, port, config, bad_fcs):
        wire = len(data) + 4
        if bad_fcs:
            code = STATUS_FCS
        elif wire < 64 or wire > 1526:
            code = STATUS_LENGTH
        else:
            code = STATUS_GOOD
        parsed = parse(data, port)
        entry = {"data": data, "code": code, "parsed": parsed, "channel": 0, "set": 0, "fingerprint": 0}
        if parsed["kind"] == FRAGMENT:
            answer = self.position(config, parsed, port)
            for name in ("channel", "set", "fingerprint"):
                entry[name] = answer[name]
        return entry

    def words(self, data):
        padded = bytearray(data)
        # bytes past the end of the frame are junk, as a FIFO may leave them
        while len(padded) % 8:
            padded.append(self.random.randrange(256))
        return [int.from_bytes(padded[at:at + 8], "little") for at in range(0, len(padded), 8)]


def read_cases(directory):
    frames = []
    for path in sorted(glob.glob(os.path.join(directory, "*.case"))):
        state = {"tracking": True, "bypass": 0, "key": [0, 0, 0, 0], "bits": 20,
                 "pending_key": [0, 0, 0, 0], "pending_bits": 20, "traffic": False}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] == "config":
                    name = words[1]
                    if name == "bypass":
                        state["bypass"] = 1 if words[2] == "drop" else 0
                    elif name == "table_bits":
                        state["pending_bits"] = int(words[2], 0)
                    elif name == "hash_key":
                        state["pending_key"] = [int(word, 0) for word in words[2:6]]
                    elif name == "tracking":
                        enable = int(words[2], 0) != 0
                        if enable and not state["tracking"]:
                            state["key"] = list(state["pending_key"])
                            state["bits"] = state["pending_bits"]
                        state["tracking"] = enable
                    if not state["traffic"] and state["tracking"]:
                        state["key"] = list(state["pending_key"])
                        state["bits"] = state["pending_bits"]
                elif words[0] == "frame":
                    state["traffic"] = True
                    fields = dict(word.split("=", 1) for word in words[1:])
                    config = {"key": list(state["key"]), "bits": state["bits"],
                              "mask": 0xF if state["tracking"] else 0, "bypass": state["bypass"]}
                    frames.append({"where": f"{os.path.basename(path)}:{number}",
                                   "fields": fields, "config": config})
    return frames


def write_vectors(path, generator, items):
    with open(path, "w") as handle:
        for item in items:
            if item[0] == "config":
                config = item[1]
                handle.write("config {:08x} {:08x} {:08x} {:08x} {} {:x} {}\n".format(
                    *config["key"], config["bits"], config["mask"], config["bypass"]))
                continue
            entry = item[1]
            parsed = entry["parsed"]
            words = generator.words(entry["data"])
            if entry["code"] != STATUS_GOOD:
                words = []
            handle.write("frame {} {} {} {} {:05x} {:04x} {:026x} {} {} {} {} {} {} {}\n".format(
                len(entry["data"]), entry["code"], parsed["kind"], entry["channel"], entry["set"],
                entry["fingerprint"],
                parsed.get("key", 0), parsed.get("start", 0), parsed.get("end", 0),
                parsed.get("ihl", 0), parsed.get("last", 0), parsed.get("first_word", 0),
                parsed.get("last_word", 0), len(words)))
            for word in words:
                handle.write(f"{word:016x}\n")
        handle.write("end\n")


def same_config(first, second):
    return first is not None and all(first[name] == second[name] for name in ("key", "bits", "mask", "bypass"))


def with_configs(entries):
    items = []
    current = None
    for config, entry in entries:
        if not same_config(current, config):
            items.append(("config", config))
            current = config
        items.append(("frame", entry))
    return items


def random_config(generator):
    pick = generator.random.random()
    if pick < 0.3:
        mask = 0
    elif pick < 0.5:
        mask = 0xF
    else:
        mask = generator.random.randrange(16)
    return {"key": [generator.random.getrandbits(32) for _ in range(4)],
            "bits": generator.random.randint(8, 20), "mask": mask,
            "bypass": generator.random.randrange(2)}


def check_against_model(refmodel, output, cases):
    """Runs the reference model's case mode with tracking off on every good frame."""
    path = os.path.join(output, "classify.case")
    with open(path, "w") as handle:
        handle.write("config tracking 0\n")
        for case in cases:
            if case["entry"]["code"] != STATUS_GOOD:
                continue
            fields = " ".join(f"{name}={value}" for name, value in case["fields"].items())
            handle.write(f"# {case['where']}\nframe {fields}\n")
            handle.write(f"expect {KIND_REASON[case['entry']['parsed']['kind']]}\n")
    result = subprocess.run([refmodel, "case", path], capture_output=True, text=True)
    if result.returncode != 0:
        raise GeneratorError("the reference model disagrees with the parse rules:\n"
                             + result.stdout + result.stderr)
    return result.stdout.strip().splitlines()[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--refmodel", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    os.makedirs(options.output, exist_ok=True)
    generator = Generator(options.refmodel, options.seed)

    cases = read_cases(options.cases)
    if not cases:
        raise GeneratorError(f"no frame lines in {options.cases}")
    per_port = {port: [] for port in range(4)}
    for case in cases:
        port = int(case["fields"]["port"], 0)
        data = generator.build(case["fields"])
        case["data"] = data
        case["entry"] = generator.frame_entry(data, port, case["config"],
                                              case["fields"].get("fcs") == "bad")
        per_port[port].append(case)

        # the fields of the case line and of the frame bytes must agree
        parsed = case["entry"]["parsed"]
        if parsed["kind"] == FRAGMENT:
            fields = case["fields"]
            expected = (int(fields.get("vlan", "0"), 0), fields["src"], fields["dst"],
                        int(fields["proto"], 0), int(fields["id"], 0), int(fields["offset"], 0) // 8)
            seen = (parsed["vlan"], dotted(parsed["source"]), dotted(parsed["destination"]),
                    parsed["protocol"], parsed["identification"], parsed["start"])
            if expected != seen:
                raise GeneratorError(f"{case['where']}: parsed {seen}, case line {expected}")

    summary = check_against_model(options.refmodel, options.output, cases)

    kinds = [0, 0, 0]
    for case in cases:
        if case["entry"]["code"] == STATUS_GOOD:
            kinds[case["entry"]["parsed"]["kind"]] += 1

    for port in range(4):
        # every case frame of the port with the configuration of its case
        entries = [(case["config"], case["entry"]) for case in per_port[port]]
        write_vectors(os.path.join(options.output, f"cases_{port}.txt"), generator, with_configs(entries))

        # the same frames under random keys, table sizes, tracking masks and bypass actions
        entries = []
        config = None
        for index, case in enumerate(per_port[port]):
            if index % 6 == 0:
                config = random_config(generator)
            entries.append((config, generator.frame_entry(case["data"], port, config,
                                                          case["fields"].get("fcs") == "bad")))
        # malformed fragments again with no channel tracking, where MALFORMED must win
        config = dict(random_config(generator), mask=0)
        for case in per_port[port]:
            if case["entry"]["parsed"]["kind"] == MALFORMED and case["entry"]["code"] == STATUS_GOOD:
                entries.append((config, generator.frame_entry(case["data"], port, config, False)))
        write_vectors(os.path.join(options.output, f"bypass_{port}.txt"), generator, with_configs(entries))

        # 64-byte frames on the wire: fragments with random keys and non-fragments
        config = {"key": [generator.random.getrandbits(32) for _ in range(4)], "bits": 20,
                  "mask": 0xF, "bypass": 0}
        entries = []
        for index in range(120):
            fields = {"port": port, "tick": 0,
                      "src": dotted(generator.random.getrandbits(32)),
                      "dst": dotted(generator.random.getrandbits(32)),
                      "proto": generator.random.randrange(256),
                      "id": generator.random.randrange(65536),
                      "offset": 8 * generator.random.randrange(8000),
                      "mf": generator.random.randrange(2), "len": 24}
            if index % 4 == 3:
                fields["offset"] = 0
                fields["mf"] = 0
            elif fields["offset"] == 0:
                fields["mf"] = 1
            data = generator.build(fields)
            if len(data) != 60:
                raise GeneratorError("a minimum frame must be 60 bytes before its FCS")
            entries.append((config, generator.frame_entry(data, port, config, False)))
        write_vectors(os.path.join(options.output, f"rate_{port}.txt"), generator, with_configs(entries))

    print(f"{len(cases)} case frames: {kinds[0]} non-fragments, {kinds[1]} malformed, "
          f"{kinds[2]} fragments, {len(cases) - sum(kinds)} never enter the core")
    print(f"reference model classification check: {summary}")


if __name__ == "__main__":
    try:
        main()
    except GeneratorError as problem:
        print(f"error: {problem}", file=sys.stderr)
        sys.exit(1)
