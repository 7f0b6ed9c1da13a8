#!/usr/bin/env python3
import os
import re
import subprocess
import sys

MASK = (1 << 64) - 1
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
REFMODEL = os.environ.get("REFMODEL", os.path.join(ROOT, "build", "ref", "refmodel"))


def rotate(value, count):
    return ((value << count) | (value >> (64 - count))) & MASK


def sipround(v0, v1, v2, v3):
    v0 = (v0 + v1) & MASK
    v1 = rotate(v1, 13) ^ v0
    v0 = rotate(v0, 32)
    v2 = (v2 + v3) & MASK
    v3 = rotate(v3, 16) ^ v2
    v0 = (v0 + v3) & MASK
    v3 = rotate(v3, 21) ^ v0
    v2 = (v2 + v1) & MASK
    v1 = rotate(v1, 17) ^ v2
    v2 = rotate(v2, 32)
    return v0, v1, v2, v3


def siphash24(k0, k1, message):
    v0 = k0 ^ 0x736F6D6570736575
    v1 = k1 ^ 0x646F72616E646F6D
    v2 = k0 ^ 0x6C7967656E657261
    v3 = k1 ^ 0x7465646279746573

    # the length byte goes into the top of the last word
    tail = len(message) % 8
    padded = message + bytes(8 - tail - 1) + bytes([len(message) & 0xFF])
    for index in range(0, len(padded), 8):
        word = int.from_bytes(padded[index:index + 8], "little")
        v3 ^= word
        for _ in range(2):
            v0, v1, v2, v3 = sipround(v0, v1, v2, v3)
        v0 ^= word

    v2 ^= 0xFF
    for _ in range(4):
        v0, v1, v2, v3 = sipround(v0, v1, v2, v3)
    return v0 ^ v1 ^ v2 ^ v3


def address(text):
    parts = [int(part) for part in text.split(".")]
    return (parts[0] << 24) | (parts[1] << 16) | (parts[2] << 8) | parts[3]


def pack_key(port, vlan, src, dst, proto, ident):
    key = port & 0x3
    key |= (vlan & 0xFFF) << 2
    key |= address(src) << 14
    key |= address(dst) << 46
    key |= (proto & 0xFF) << 78
    key |= (ident & 0xFFFF) << 86
    return key.to_bytes(13, "little")


FIELDS = ("hash", "channel", "set", "fingerprint")


def position_of(hash_key, table_bits, port, vlan, src, dst, proto, ident):
    k0 = (hash_key[1] << 32) | hash_key[0]
    k1 = (hash_key[3] << 32) | hash_key[2]
    value = siphash24(k0, k1, pack_key(port, vlan, src, dst, proto, ident))
    channel = value & 0x3
    table_set = (value >> 2) & ((1 << (table_bits - 2)) - 1)
    fingerprint = (value >> 20) & 0x7FFF
    return dict(zip(FIELDS, (value, channel, table_set, fingerprint)))


def published_vectors():
    k0 = 0x0706050403020100
    k1 = 0x0F0E0D0C0B0A0908
    failures = 0
    # reference vectors from the SipHash paper and its reference code
    for message, expected in ((b"", 0x726FDB47DD0E0E31),
                              (bytes(range(15)), 0xA129CA6149BE45E5)):
        seen = siphash24(k0, k1, message)
        state = "ok" if seen == expected else "FAIL"
        if seen != expected:
            failures += 1
        print(f"{state} vector length {len(message)}: "
              f"expected 0x{expected:016x} seen 0x{seen:016x}")
    return failures


def parse_refmodel(text):
    fields = {}
    for name in FIELDS:
        match = re.search(r"^" + name + r" (0x[0-9a-fA-F]+|[0-9]+)$", text,
                          re.MULTILINE)
        if match:
            fields[name] = int(match.group(1), 0)
    return fields


def describe(fields):
    return (f"hash 0x{fields['hash']:016x} channel {fields['channel']} "
            f"set {fields['set']} fingerprint {fields['fingerprint']}")


CASES = (
    ((0, 0, 0, 0), 20, 0, 0, "10.0.0.1", "10.0.0.2", 17, 1),
    ((0x03020100, 0x07060504, 0x0B0A0908, 0x0F0E0D0C), 20, 0, 0,
     "10.0.0.1", "10.0.0.2", 17, 1),
    ((0x03020100, 0x07060504, 0x0B0A0908, 0x0F0E0D0C), 8, 2, 100,
     "192.168.1.10", "172.16.5.4", 6, 0xBEEF),
    ((0xDEADBEEF, 0x01234567, 0x89ABCDEF, 0xFFFFFFFF), 12, 3, 4095,
     "255.255.255.255", "0.0.0.0", 255, 65535),
    ((0x11111111, 0x22222222, 0x33333333, 0x44444444), 20, 1, 7,
     "1.2.3.4", "5.6.7.8", 1, 4660),
    ((0, 0, 0, 0), 8, 0, 0, "10.0.0.1", "10.0.0.2", 17, 0),
)


def compare_refmodel():
    if not os.access(REFMODEL, os.X_OK):
        print(f"FAIL reference model binary {REFMODEL} is missing")
        return len(CASES)
    failures = 0
    for hash_key, table_bits, port, vlan, src, dst, proto, ident in CASES:
        command = [REFMODEL, "set", "--table-bits", str(table_bits),
                   "--hash-key"] + [f"0x{word:08x}" for word in hash_key] + [
                   "--port", str(port), "--vlan", str(vlan), "--src", src,
                   "--dst", dst, "--proto", str(proto), "--id", str(ident)]
        expected = position_of(hash_key, table_bits, port, vlan, src, dst,
                               proto, ident)
        try:
            result = subprocess.run(command, capture_output=True, text=True,
                                    timeout=30)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL {' '.join(command)}: {error}")
            failures += 1
            continue
        seen = parse_refmodel(result.stdout)
        if result.returncode != 0 or len(seen) != len(FIELDS):
            print(f"FAIL {' '.join(command)}: exit {result.returncode}, "
                  f"output {result.stdout.strip()!r} {result.stderr.strip()!r}")
            failures += 1
            continue
        if seen != expected:
            print(f"FAIL {' '.join(command)}: expected {describe(expected)}, "
                  f"seen {describe(seen)}")
            failures += 1
        else:
            print(f"ok port {port} vlan {vlan} {src} {dst} proto {proto} "
                  f"id {ident} table_bits {table_bits}: {describe(seen)}")
    return failures


def main():
    failures = published_vectors()
    if failures:
        print("the local SipHash does not match the published vectors")
        print(f"{2 - failures} passed, {failures} failed")
        return 1
    failures = compare_refmodel()
    print(f"{len(CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
