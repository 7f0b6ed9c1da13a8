#pragma once

#include <cstdint>
#include <string>

typedef unsigned __int128 uint128;

enum verdict_reason : unsigned {
    pass_nonfragment = 0,
    pass_fragment = 1,
    overlap = 2,
    duplicate = 3,
    too_long = 4,
    too_many_ranges = 5,
    expired = 6,
    datagram_dropped = 7,
    table_full = 8,
    malformed = 9,
    bypass_pass = 10,
    bypass_drop = 11,
    hold_overflow = 12,
    short_transport = 13,
    header_overwrite = 14,
    reserved_reason = 15,
};

const unsigned reason_count = 16;

std::string reason_name(unsigned reason);
bool reason_from_name(const std::string &name, unsigned &reason);
bool reason_passes(unsigned reason);

struct datagram_key {
    unsigned port = 0;
    unsigned vlan = 0;
    uint32_t source = 0;
    uint32_t destination = 0;
    unsigned protocol = 0;
    unsigned identification = 0;
};

uint128 key_bits(const datagram_key &key);

struct hash_secret {
    uint32_t word[4] = {0, 0, 0, 0};
};

const unsigned ways_per_set = 4;
const unsigned fingerprint_bits = 15;

struct table_position {
    uint64_t hash;
    unsigned channel;
    uint32_t set;
    unsigned fingerprint;
};

uint64_t key_hash(const datagram_key &key, const hash_secret &secret);
table_position locate(const datagram_key &key, const hash_secret &secret, unsigned table_bits);
