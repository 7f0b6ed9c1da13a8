#include <cstdio>
#include <cstring>

#include "frame.h"
#include "modes.h"
#include "record.h"
#include "siphash.h"
#include "text.h"
#include "tracker.h"

namespace {

unsigned failures = 0;

void expect_equal(const char *name, uint64_t have, uint64_t want)
{
    bool good = have == want;
    std::printf("%s %s: %s", good ? "pass" : "FAIL", name, format_hex(have, 1).c_str());
    if (!good)
        std::printf(", expected %s", format_hex(want, 1).c_str());
    std::printf("\n");
    failures += !good;
}

uint64_t published(size_t length)
{
    uint8_t message[16] = {};
    for (size_t i = 0; i < length; i++)
        message[i] = uint8_t(i);
    return siphash24(0x0706050403020100ULL, 0x0f0e0d0c0b0a0908ULL, message, length);
}

}

int run_selftest()
{
    // published siphash-2-4 vectors, key 00 01 .. 0f and message 00 01 ..
    expect_equal("siphash empty message", published(0), 0x726fdb47dd0e0e31ULL);
    expect_equal("siphash 13-byte message", published(13), 0x14ea5627c0843d90ULL);
    expect_equal("siphash 15-byte message", published(15), 0xa129ca6149be45e5ULL);

    // a key whose packed message is 00 01 .. 0c
    hash_secret secret;
    secret.word[0] = 0x03020100;
    secret.word[1] = 0x07060504;
    secret.word[2] = 0x0b0a0908;
    secret.word[3] = 0x0f0e0d0c;
    datagram_key key;
    key.port = 0;
    key.vlan = 0x040;
    key.source = 0x14100c08;
    key.destination = 0x24201c18;
    key.protocol = 0x28;
    key.identification = 0x302c;
    expect_equal("key packing", key_hash(key, secret), 0x14ea5627c0843d90ULL);

    frame_fields fields;
    fields.port = 0;
    fields.tagged = true;
    fields.vlan = 0x040;
    fields.source = key.source;
    fields.destination = key.destination;
    fields.protocol = key.protocol;
    fields.identification = key.identification;
    fields.more_fragments = true;
    fields.length = 16;
    std::vector<uint8_t> frame = build_frame(fields);
    parsed_frame parsed = parse_frame(frame, 0);
    expect_equal("built frame parses as a fragment", parsed.kind, kind_fragment);
    expect_equal("built frame key hash", key_hash(parsed.key, secret), 0x14ea5627c0843d90ULL);
    expect_equal("built frame end", parsed.end, 16);

    const char *check = "123456789";
    expect_equal("crc-32 check value", ethernet_crc((const uint8_t *)check, std::strlen(check)),
                 0xcbf43926);
    expect_equal("good fcs accepted", receive_check(append_fcs(frame, false), false), receive_good);
    expect_equal("bad fcs refused", receive_check(append_fcs(frame, true), false), receive_fcs_error);

    // record layout by word
    context_record record;
    record.set_created(0xffffffff);
    expect_equal("created in word 3", record.word[3], 0xffffc000);
    expect_equal("created in word 4", record.word[4], 0x00003fff);
    record = context_record();
    std::vector<unit_range> ranges(8, unit_range{0, 0});
    ranges[7].end = 0x1fff;
    record.set_ranges(ranges);
    expect_equal("range 7 end in word 12", record.word[12], 0x0000fff8);
    expect_equal("range count", record.word[0], 0x80);
    record = context_record();
    record.set_key(key_bits(key));
    expect_equal("key shifted by eight", record.word[0], uint32_t(key_bits(key) << 8));
    expect_equal("key round trip", uint64_t(record.key() >> 38), uint64_t(key_bits(key) >> 38));

    std::printf("%u failed\n", failures);
    return failures ? 1 : 0;
}
