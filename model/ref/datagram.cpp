#include "datagram.h"

#include "siphash.h"

namespace {

const char *const reason_names[reason_count] = {
    "PASS_NONFRAGMENT", "PASS_FRAGMENT",   "OVERLAP",          "DUPLICATE",
    "TOO_LONG",         "TOO_MANY_RANGES", "EXPIRED",          "DATAGRAM_DROPPED",
    "TABLE_FULL",       "MALFORMED",       "BYPASS_PASS",      "BYPASS_DROP",
    "HOLD_OVERFLOW",    "SHORT_TRANSPORT", "HEADER_OVERWRITE", "RESERVED",
};

}

std::string reason_name(unsigned reason)
{
    return reason < reason_count ? reason_names[reason] : "INVALID";
}

bool reason_from_name(const std::string &name, unsigned &reason)
{
    for (unsigned i = 0; i < reason_count; i++) {
        if (name == reason_names[i]) {
            reason = i;
            return true;
        }
    }
    return false;
}

bool reason_passes(unsigned reason)
{
    return reason == pass_nonfragment || reason == pass_fragment || reason == bypass_pass;
}

uint128 key_bits(const datagram_key &key)
{
    uint128 bits = key.identification & 0xffff;
    bits = (bits << 8) | (key.protocol & 0xff);
    bits = (bits << 32) | key.destination;
    bits = (bits << 32) | key.source;
    bits = (bits << 12) | (key.vlan & 0xfff);
    bits = (bits << 2) | (key.port & 3);
    return bits;
}

uint64_t key_hash(const datagram_key &key, const hash_secret &secret)
{
    uint128 bits = key_bits(key);
    uint8_t message[13];
    for (int i = 0; i < 13; i++)
        message[i] = uint8_t(bits >> (8 * i));

    uint64_t k0 = (uint64_t(secret.word[1]) << 32) | secret.word[0];
    uint64_t k1 = (uint64_t(secret.word[3]) << 32) | secret.word[2];
    return siphash24(k0, k1, message, sizeof message);
}

table_position locate(const datagram_key &key, const hash_secret &secret, unsigned table_bits)
{
    table_position position;
    position.hash = key_hash(key, secret);
    position.channel = unsigned(position.hash & 3);
    position.set = uint32_t((position.hash >> 2) & ((1u << (table_bits - 2)) - 1));
    position.fingerprint = unsigned((position.hash >> 20) & ((1u << fingerprint_bits) - 1));
    return position;
}
