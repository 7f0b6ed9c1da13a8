#!/usr/bin/env python3
import argparse
import random
import sys

MASK = (1 << 64) - 1


def rotl(value, count):
    return ((value << count) | (value >> (64 - count))) & MASK


def sip_round(v):
    v0, v1, v2, v3 = v
    v0 = (v0 + v1) & MASK
    v1 = rotl(v1, 13) ^ v0
    v0 = rotl(v0, 32)
    v2 = (v2 + v3) & MASK
    v3 = rotl(v3, 16) ^ v2
    v0 = (v0 + v3) & MASK
    v3 = rotl(v3, 21) ^ v0
    v2 = (v2 + v1) & MASK
    v1 = rotl(v1, 17) ^ v2
    v2 = rotl(v2, 32)
    return [v0, v1, v2, v3]


def siphash24(key, message):
    """key is the 128-bit secret with k0 in bits 63:0, message is bytes"""
    k0 = key & MASK
    k1 = key >> 64
    v = [k0 ^ 0x736F6D6570736575, k1 ^ 0x646F72616E646F6D,
         k0 ^ 0x6C7967656E657261, k1 ^ 0x7465646279746573]
    tail = len(message) % 8
    padded = bytes(message) + bytes(7 - tail) + bytes([len(message) & 0xFF])
    for at in range(0, len(padded), 8):
        word = int.from_bytes(padded[at:at + 8], "little")
        v[3] ^= word
        v = sip_round(sip_round(v))
        v[0] ^= word
    v[2] ^= 0xFF
    for _ in range(4):
        v = sip_round(v)
    return v[0] ^ v[1] ^ v[2] ^ v[3]


def key_bits(port, vlan, source, destination, protocol, identification):
    return (port & 3) | ((vlan & 0xFFF) << 2) | (source << 14) | (destination << 46) \
        | (protocol << 78) | (identification << 86)


def key_message(bits):
    return bits.to_bytes(13, "little")


def hash_secret(words):
    """HASH_KEY0 first, as the registers are written"""
    return words[0] | (words[1] << 32) | (words[2] << 64) | (words[3] << 96)


# published vectors of the reference implementation, key 00 01 .. 0f,
# message 00 01 .. (length - 1)
PUBLISHED = {0: 0x726FDB47DD0E0E31, 15: 0xA129CA6149BE45E5}
PUBLISHED_KEY = int.from_bytes(bytes(range(16)), "little")


def self_test():
    failures = 0
    for length, expected in PUBLISHED.items():
        got = siphash24(PUBLISHED_KEY, bytes(range(length)))
        if got != expected:
            print(f"model: length {length} gives {got:016x}, expected {expected:016x}")
            failures += 1
    if hash_secret([0x03020100, 0x07060504, 0x0B0A0908, 0x0F0E0D0C]) != PUBLISHED_KEY:
        print("model: register word order does not give the published key")
        failures += 1
    return failures


def write_vectors(path, count, seed):
    generator = random.Random(seed)
    with open(path, "w") as out:
        # fields: key, length, message (15 bytes, zero above length), hash
        cases = [(PUBLISHED_KEY, length, bytes(range(length))) for length in PUBLISHED]
        for index in range(count):
            key = generator.getrandbits(128)
            if index % 4 == 0:
                length = generator.randrange(16)
                message = bytes(generator.getrandbits(8) for _ in range(length))
            else:
                length = 13
                message = key_message(generator.getrandbits(102))
            cases.append((key, length, message))
        for key, length, message in cases:
            expected = siphash24(key, message)
            # bytes above the length are filled with noise, which the unit must ignore
            noise = bytes(generator.getrandbits(8) for _ in range(15 - length))
            packed = int.from_bytes(message + noise, "little")
            out.write(f"{key:032x} {length:x} {packed:030x} {expected:016x}\n")
    return len(cases)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vectors")
    parser.add_argument("--count", type=int, default=500)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of the first expected hash")
    arguments = parser.parse_args()

    failures = self_test()
    if failures:
        print(f"siphash model: 0 passed, {failures} failed")
        return 1
    if arguments.vectors:
        written = write_vectors(arguments.vectors, arguments.count, arguments.seed)
        if arguments.corrupt:
            with open(arguments.vectors) as source:
                lines = source.readlines()
            fields = lines[0].split()
            fields[3] = f"{int(fields[3], 16) ^ 1:016x}"
            lines[0] = " ".join(fields) + "\n"
            with open(arguments.vectors, "w") as out:
                out.writelines(lines)
        print(f"siphash model: {written} vectors written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
