#!/usr/bin/env python3
"""Find keys that share a channel and table set, or list the sets of a case file's keys."""
import argparse
import os
import sys
from collections import defaultdict

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(root, "tests", "ref"))

from siphash_check import pack_key, siphash24  # noqa: E402


def place(hash_key, table_bits, port, vlan, src, dst, proto, ident):
    k0 = (hash_key[1] << 32) | hash_key[0]
    k1 = (hash_key[3] << 32) | hash_key[2]
    value = siphash24(k0, k1, pack_key(port, vlan, src, dst, proto, ident))
    channel = value & 0x3
    table_set = (value >> 2) & ((1 << (table_bits - 2)) - 1)
    fingerprint = (value >> 20) & 0x7FFF
    return channel, table_set, fingerprint


def number(text):
    return int(text, 0)


def case_keys(path):
    hash_key = [0, 0, 0, 0]
    table_bits = 20
    keys = []
    with open(path) as case:
        for line in case:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "config" and words[1] == "hash_key":
                hash_key = [number(word) for word in words[2:6]]
            elif words[0] == "config" and words[1] == "table_bits":
                table_bits = number(words[2])
            elif words[0] == "frame":
                fields = dict(word.split("=", 1) for word in words[1:])
                key = (number(fields["port"]), number(fields.get("vlan", "0")),
                       fields["src"], fields["dst"], number(fields["proto"]),
                       number(fields["id"]))
                if key not in keys:
                    keys.append(key)
    return hash_key, table_bits, keys


def list_case(path):
    hash_key, table_bits, keys = case_keys(path)
    members = defaultdict(list)
    for key in keys:
        channel, table_set, fingerprint = place(hash_key, table_bits, *key)
        members[(channel, table_set)].append(key)
        port, vlan, src, dst, proto, ident = key
        print(f"port {port} vlan {vlan} {src} {dst} proto {proto} id {ident}: "
              f"channel {channel} set {table_set} fingerprint {fingerprint}")

    # several keys in one set are what a case must plan for
    for (channel, table_set), group in sorted(members.items()):
        if len(group) > 1:
            ids = " ".join(f"{key[5]}/port{key[0]}/vlan{key[1]}" for key in group)
            print(f"shared channel {channel} set {table_set}: {ids}")


def search(arguments):
    hash_key = [number(word) for word in arguments.hash_key]
    fixed = (arguments.port, arguments.vlan, arguments.src, arguments.dst, arguments.proto)
    target = place(hash_key, arguments.table_bits, *fixed, arguments.like)[:2]
    found = []
    for ident in range(arguments.first, arguments.last + 1):
        channel, table_set, fingerprint = place(hash_key, arguments.table_bits, *fixed, ident)
        if (channel, table_set) == target:
            found.append((ident, fingerprint))
            if len(found) == arguments.count:
                break
    print(f"id {arguments.like}: channel {target[0]} set {target[1]}")
    for ident, fingerprint in found:
        print(f"id {ident} fingerprint {fingerprint}")
    return 0 if len(found) == arguments.count else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)

    listing = modes.add_parser("case", help="channel, set and fingerprint of every key in a case")
    listing.add_argument("path")

    finder = modes.add_parser("search", help="identifications that share the set of --like")
    finder.add_argument("--hash-key", nargs=4, default=["0", "0", "0", "0"])
    finder.add_argument("--table-bits", type=int, default=20)
    finder.add_argument("--port", type=int, default=0)
    finder.add_argument("--vlan", type=int, default=0)
    finder.add_argument("--src", default="10.0.0.1")
    finder.add_argument("--dst", default="10.0.0.2")
    finder.add_argument("--proto", type=int, default=17)
    finder.add_argument("--like", type=int, required=True)
    finder.add_argument("--first", type=int, default=0)
    finder.add_argument("--last", type=int, default=65535)
    finder.add_argument("--count", type=int, default=5)

    arguments = parser.parse_args()
    if arguments.mode == "case":
        list_case(arguments.path)
        return 0
    return search(arguments)


if __name__ == "__main__":
    sys.exit(main())
