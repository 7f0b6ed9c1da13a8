#!/usr/bin/env python3
import argparse
import random
import subprocess
import sys

from dev_siphash import hash_secret, key_bits, key_message, siphash24

TPIDS = (0x8100, 0x88A8)

# outcome codes of the stimulus file
BAD_STATUS = 0
VERDICT = 1
REQUEST = 2


def ones_sum(data):
    total = 0
    for at in range(0, len(data), 2):
        total += (data[at] << 8) | data[at + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def build(generator, tags, ethertype, version, ihl, total, identification, flags, offset,
          protocol, source, destination, payload, bad_checksum, trailer):
    frame = bytearray(bytes.fromhex("020000000001020000000002"))
    for tag in tags:
        frame += tag[0].to_bytes(2, "big") + tag[1].to_bytes(2, "big")
    frame += ethertype.to_bytes(2, "big")
    header = bytearray()
    header.append((version << 4) | ihl)
    header.append(generator.getrandbits(8))
    header += total.to_bytes(2, "big")
    header += identification.to_bytes(2, "big")
    header += ((flags << 13) | offset).to_bytes(2, "big")
    header.append(generator.randrange(1, 256))
    header.append(protocol)
    header += bytes(2)
    header += source.to_bytes(4, "big") + destination.to_bytes(4, "big")
    header_length = 4 * max(ihl, 5)
    while len(header) < header_length:
        header.append(generator.getrandbits(8))
    checksum = (~ones_sum(header)) & 0xFFFF
    if bad_checksum:
        checksum ^= 1 << generator.randrange(16)
    header[10:12] = checksum.to_bytes(2, "big")
    frame += header + payload + trailer
    while len(frame) < 60:
        frame.append(0)
    return bytes(frame)


def parse(frame, port):
    at = 12
    vlan = 0
    for tag in range(2):
        kind = int.from_bytes(frame[at:at + 2], "big")
        if kind not in TPIDS:
            break
        if tag == 0:
            vlan = int.from_bytes(frame[at + 2:at + 4], "big") & 0xFFF
        at += 4
    if int.from_bytes(frame[at:at + 2], "big") != 0x0800:
        return ("nonfragment",)
    at += 2
    flags = int.from_bytes(frame[at + 6:at + 8], "big")
    more = (flags >> 13) & 1
    offset = flags & 0x1FFF
    if not more and offset == 0:
        return ("nonfragment",)
    available = len(frame) - at
    version = frame[at] >> 4
    ihl = frame[at] & 15
    header_length = 4 * ihl
    total = int.from_bytes(frame[at + 2:at + 4], "big")
    if version != 4 or ihl < 5:
        return ("malformed",)
    if header_length > available or ones_sum(frame[at:at + header_length]) != 0xFFFF:
        return ("malformed",)
    if total <= header_length or total > available:
        return ("malformed",)
    payload = total - header_length
    if more and payload % 8:
        return ("malformed",)
    bits = key_bits(port, vlan, int.from_bytes(frame[at + 12:at + 16], "big"),
                    int.from_bytes(frame[at + 16:at + 20], "big"), frame[at + 9],
                    int.from_bytes(frame[at + 4:at + 6], "big"))
    return ("fragment", bits, ihl, offset, 8 * offset + payload, 0 if more else 1)


def case_frames(directory, refmodel, port):
    """frames of the hand-written cases, built by the reference model, each checked against its expect line"""
    import glob
    frames = []
    disagreements = 0
    for path in sorted(glob.glob(f"{directory}/*.case")):
        pending = None
        with open(path) as source:
            lines = [line.split("#")[0].split() for line in source]
        for words in lines + [["end"]]:
            if not words:
                continue
            if pending is not None and words[0] == "expect":
                kind = parse(pending, port)[0]
                wanted = {"MALFORMED": "malformed", "PASS_NONFRAGMENT": "nonfragment"}.get(words[1], "fragment")
                if kind != wanted:
                    print(f"frames: {path}: {pending.hex()} parses as {kind}, the case expects {words[1]}")
                    disagreements += 1
            if words[0] in ("frame", "expect", "end"):
                pending = None
            if words[0] == "frame" and "fcs=bad" not in words:
                answer = subprocess.run([refmodel, "frame"] + words[1:], capture_output=True, text=True, check=True)
                pending = bytes.fromhex(answer.stdout.strip())
                frames.append(pending)
    return frames, disagreements


def random_frame(generator, kind):
    tags = []
    for _ in range(generator.choice((0, 0, 1, 2))):
        tags.append((generator.choice(TPIDS), generator.getrandbits(16)))
    ethertype = 0x0800
    version = 4
    ihl = generator.choice((5, 5, 5, 6, 7, 10, 15, generator.randrange(5, 16)))
    more = generator.getrandbits(1)
    offset = generator.choice((0, 1, 185, 8189, 8190, 8191, generator.randrange(8192)))
    if kind == "nonfragment":
        more, offset = 0, 0
    elif more == 0 and offset == 0:
        more = 1
    limit = 1522 - 14 - 4 * len(tags) - 4 * ihl
    payload_length = generator.choice((1, 7, 8, 16, 26, 40, 1400, generator.randrange(1, limit + 1)))
    payload_length = min(payload_length, limit)
    if more:
        payload_length = max(8, payload_length - payload_length % 8)
    bad_checksum = False
    trailer_length = generator.choice((0, 0, 0, 1, 8, 30))
    trailer_length = min(trailer_length, limit - payload_length)
    total = 4 * ihl + payload_length

    if kind == "nonfragment":
        bad_checksum = generator.random() < 0.2
    elif kind == "other":
        ethertype = generator.choice((0x86DD, 0x0806, 0x8100, 0x88A8, 0x0801, 0x0008))
        if ethertype in TPIDS and len(tags) < 2:
            tags = tags + [(generator.choice(TPIDS), generator.getrandbits(16))] * (2 - len(tags))
    elif kind == "malformed":
        fault = generator.choice(("version", "ihl", "checksum", "short_total", "long_total",
                                  "odd_payload", "header_past_end"))
        if fault == "version":
            version = generator.choice((0, 5, 6, 15))
        elif fault == "ihl":
            ihl = generator.randrange(5)
        elif fault == "checksum":
            bad_checksum = True
        elif fault == "short_total":
            total = generator.randrange(4 * ihl + 1)
        elif fault == "long_total":
            total = 4 * ihl + payload_length + trailer_length + generator.choice((1, 2, 7, 40, 9000))
            total = min(total, 0xFFFF)
        elif fault == "odd_payload":
            more = 1
            payload_length = max(9, payload_length - payload_length % 8 + generator.randrange(1, 8))
            payload_length = min(payload_length, limit - 1)
            if payload_length % 8 == 0:
                payload_length -= 1
            trailer_length = 0
            total = 4 * ihl + payload_length
        elif fault == "header_past_end":
            # a long header and a short frame, the header runs past the last byte
            ihl = 15
            payload_length = 0
            trailer_length = 0
            total = 61
            tags = [(TPIDS[0], 5), (TPIDS[1], 6)][:generator.choice((0, 1, 2))]
            return build(generator, tags, 0x0800, 4, ihl, total, generator.getrandbits(16), 1, offset or 1,
                         17, generator.getrandbits(32), generator.getrandbits(32), b"", False, b"")[:60]
    payload = bytes(generator.getrandbits(8) for _ in range(payload_length))
    trailer = bytes(generator.getrandbits(8) for _ in range(trailer_length))
    flags = (generator.getrandbits(1) << 1) | more
    return build(generator, tags, ethertype, version, ihl, total, generator.getrandbits(16), flags,
                 offset, generator.getrandbits(8), generator.getrandbits(32), generator.getrandbits(32),
                 payload, bad_checksum, trailer)


def edge_frames(generator):
    """a few frames placed by hand on the parser's boundaries"""
    frames = []
    for tags in ([], [(0x8100, 0x123)], [(0x88A8, 0xABC), (0x8100, 0x456)]):
        # header ending in the first bytes of a word that the frame lacks
        for ihl in range(5, 16):
            for extra in (1, 2, 3, 8):
                more = 1 if extra == 8 else 0
                frame = build(generator, tags, 0x0800, 4, ihl, 4 * ihl + extra, generator.getrandbits(16),
                              more, 3, 6, 0x0A000001, 0xC0A80001, bytes(range(extra)), False, b"")
                frames.append(frame)
    # largest end and length
    frames.append(build(generator, [], 0x0800, 4, 5, 20 + 1480, 7, 0, 8191, 17, 1, 2, bytes(1480), False, b""))
    frames.append(build(generator, [(0x8100, 1), (0x8100, 2)], 0x0800, 4, 15, 60 + 1440, 8, 1, 0, 17, 3, 4,
                        bytes(1440), False, b""))
    # 0x0800 where a second tag would end, behind a tag and another type
    frames.append(build(generator, [(0x8100, 7)], 0x86DD, 4, 5, 0x0800, 1, 1, 0, 17, 1, 2, bytes(30), False, b""))
    # three tags are not an ipv4 frame
    frames.append(build(generator, [(0x8100, 1), (0x8100, 2), (0x8100, 3)], 0x0800, 4, 5, 28, 9, 1, 0, 17,
                        5, 6, bytes(8), False, b""))
    return frames


def dotted(address):
    return ".".join(str((address >> shift) & 0xFF) for shift in (24, 16, 8, 0))


def table_position(position_hash, table_bits):
    return (position_hash & 3, (position_hash >> 2) & ((1 << (table_bits - 2)) - 1),
            (position_hash >> 20) & 0x7FFF)


def request_bits(position_hash, table_bits, bits, ihl, start, end, last):
    channel, table_set, fingerprint = table_position(position_hash, table_bits)
    return (table_set | (channel << 18) | (bits << 20) | (start << 122) | (end << 135) | (ihl << 152)
            | (last << 156) | (fingerprint << 197))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frames", required=True, help="frame list to write")
    parser.add_argument("--bytes", required=True, help="byte image to write")
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--port", type=int, default=2)
    parser.add_argument("--burst", type=int, default=64, help="minimum fragments at the end, for the rate")
    parser.add_argument("--refmodel", help="compare hashes with the reference model's set mode")
    parser.add_argument("--cases", help="folder of hand-written cases to add, needs --refmodel")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected request bit")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    frames = [(frame, True) for frame in edge_frames(generator)]
    if arguments.cases:
        try:
            found, disagreements = case_frames(arguments.cases, arguments.refmodel, arguments.port)
        except (OSError, TypeError, subprocess.CalledProcessError) as problem:
            print(f"frames: cases could not be built: {problem}")
            return 1
        print(f"frames: {len(found)} case frames, {disagreements} disagree with their expect lines")
        if disagreements or not found:
            return 1
        frames += [(frame, True) for frame in found]
    for _ in range(arguments.count):
        kind = generator.choices(("fragment", "nonfragment", "other", "malformed", "bad"),
                                 (45, 15, 10, 25, 5))[0]
        if kind == "bad":
            frames.append((None, False))
        else:
            frames.append((random_frame(generator, kind), False))

    lines = []
    image = []
    secret = hash_secret([0x03020100, 0x07060504, 0x0B0A0908, 0x0F0E0D0C])
    table_bits = 20
    tracking = 0xF
    bypass = 0
    counts = {"nonfragment": 0, "malformed": 0, "fragment": 0, "bypass": 0, "bad": 0}
    checked_hashes = []

    def emit(frame, code, outcome, reason, request, keep=0):
        offset = len(image)
        length = len(frame) if frame is not None else generator.randrange(1, 2048)
        if frame is not None:
            image.extend(frame)
            image.extend(bytes(-len(frame) % 8))
        lines.append(f"{code} {length:x} {offset:x} {secret:032x} {table_bits:x} {tracking:x} {bypass:x} "
                     f"{outcome} {reason:x} {request:053x} {keep}")

    for index, (frame, edge) in enumerate(frames):
        if not edge and generator.random() < 0.05:
            secret = generator.getrandbits(128)
        if not edge and generator.random() < 0.05:
            table_bits = generator.randrange(8, 21)
        if not edge and generator.random() < 0.05:
            tracking = generator.choice((0xF, 0xF, 0x0, 0x5, 0xE, generator.getrandbits(4)))
            bypass = generator.getrandbits(1)
        if frame is None:
            emit(None, generator.randrange(1, 8), BAD_STATUS, 0, 0)
            counts["bad"] += 1
            continue
        result = parse(frame, arguments.port)
        if result[0] == "nonfragment":
            emit(frame, 0, VERDICT, 0, 0, int(edge))
            counts["nonfragment"] += 1
        elif result[0] == "malformed":
            emit(frame, 0, VERDICT, 9, 0, int(edge))
            counts["malformed"] += 1
        else:
            _, bits, ihl, start, end, last = result
            position_hash = siphash24(secret, key_message(bits))
            if len(checked_hashes) < 24:
                checked_hashes.append((bits, secret, table_bits, position_hash))
            if not (tracking >> (position_hash & 3)) & 1:
                emit(frame, 0, VERDICT, 11 if bypass else 10, 0, int(edge))
                counts["bypass"] += 1
            else:
                emit(frame, 0, REQUEST, 0, request_bits(position_hash, table_bits, bits, ihl, start, end, last),
                     int(edge))
                counts["fragment"] += 1

    # back-to-back minimum fragments, all tracked, for the rate check
    secret = hash_secret([1, 2, 3, 4])
    table_bits = 20
    tracking = 0xF
    bypass = 0
    for index in range(arguments.burst):
        frame = build(generator, [], 0x0800, 4, 5, 20 + 24, index, 1, index, 17, 0x0A000001 + index,
                      0x0A000002, bytes(24), False, b"")
        _, bits, ihl, start, end, last = parse(frame, arguments.port)
        position_hash = siphash24(secret, key_message(bits))
        emit(frame, 0, REQUEST + 1, 0, request_bits(position_hash, table_bits, bits, ihl, start, end, last), 1)

    if arguments.corrupt:
        fields = None
        for at, line in enumerate(lines):
            fields = line.split()
            if fields[7] == str(REQUEST):
                fields[9] = f"{int(fields[9], 16) ^ (1 << 30):053x}"
                lines[at] = " ".join(fields)
                break

    with open(arguments.frames, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(arguments.bytes, "w") as out:
        for at in range(0, len(image), 8):
            out.write(bytes(reversed(image[at:at + 8])).hex() + "\n")

    if arguments.refmodel:
        mismatches = 0
        for bits, key, bits_of_table, position_hash in checked_hashes:
            words = [(key >> (32 * i)) & 0xFFFFFFFF for i in range(4)]
            command = [arguments.refmodel, "set", "--table-bits", str(bits_of_table),
                       "--hash-key"] + [str(word) for word in words] + [
                "--port", str(bits & 3), "--vlan", str((bits >> 2) & 0xFFF),
                "--src", dotted((bits >> 14) & 0xFFFFFFFF), "--dst", dotted((bits >> 46) & 0xFFFFFFFF),
                "--proto", str((bits >> 78) & 0xFF), "--id", str((bits >> 86) & 0xFFFF)]
            try:
                answer = subprocess.run(command, capture_output=True, text=True, check=True).stdout.split()
            except (OSError, subprocess.CalledProcessError) as problem:
                print(f"frames: reference model failed: {problem}")
                return 1
            channel, table_set, fingerprint = table_position(position_hash, bits_of_table)
            if answer[0::2] != ["hash", "channel", "set", "fingerprint"] or int(answer[1], 16) != position_hash \
                    or int(answer[3]) != channel or int(answer[5]) != table_set or int(answer[7]) != fingerprint:
                print(f"frames: reference model gives {' '.join(answer)} for hash {position_hash:016x}")
                mismatches += 1
        print(f"frames: {len(checked_hashes) - mismatches} hashes agree with the reference model, "
              f"{mismatches} differ")
        if mismatches or not checked_hashes:
            return 1

    print("frames: " + ", ".join(f"{name} {count}" for name, count in counts.items())
          + f", burst {arguments.burst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
