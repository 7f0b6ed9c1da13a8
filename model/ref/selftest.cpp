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
unsigned checks = 0;

void expect_equal(const std::string &name, uint64_t have, uint64_t want)
{
    bool good = have == want;
    std::printf("%s %s: %s", good ? "pass" : "FAIL", name.c_str(), format_hex(have, 1).c_str());
    if (!good)
        std::printf(", expected %s", format_hex(want, 1).c_str());
    std::printf("\n");
    checks++;
    failures += !good;
}

uint64_t published(size_t length)
{
    uint8_t message[16] = {};
    for (size_t i = 0; i < length; i++)
        message[i] = uint8_t(i);
    return siphash24(0x0706050403020100ULL, 0x0f0e0d0c0b0a0908ULL, message, length);
}

// a key whose packed message is 00 01 .. 0c
datagram_key vector_key()
{
    datagram_key key;
    key.port = 0;
    key.vlan = 0x040;
    key.source = 0x14100c08;
    key.destination = 0x24201c18;
    key.protocol = 0x28;
    key.identification = 0x302c;
    return key;
}

hash_secret vector_secret()
{
    hash_secret secret;
    secret.word[0] = 0x03020100;
    secret.word[1] = 0x07060504;
    secret.word[2] = 0x0b0a0908;
    secret.word[3] = 0x0f0e0d0c;
    return secret;
}

void check_hashing()
{
    // published siphash-2-4 vectors, key 00 01 .. 0f and message 00 01 ..
    expect_equal("siphash empty message", published(0), 0x726fdb47dd0e0e31ULL);
    expect_equal("siphash 13-byte message", published(13), 0x14ea5627c0843d90ULL);
    expect_equal("siphash 15-byte message", published(15), 0xa129ca6149be45e5ULL);
    expect_equal("key packing", key_hash(vector_key(), vector_secret()), 0x14ea5627c0843d90ULL);

    // h = 0x14ea5627c0843d90: channel 0, h[19:2] 0x10f64, h[34:20] 0x7c08
    table_position full = locate(vector_key(), vector_secret(), 20);
    expect_equal("channel from h[1:0]", full.channel, 0);
    expect_equal("set from h[19:2]", full.set, 0x10f64);
    expect_equal("fingerprint from h[34:20]", full.fingerprint, 0x7c08);
    table_position small = locate(vector_key(), vector_secret(), 8);
    expect_equal("set masked to six bits at eight table bits", small.set, 0x24);
    expect_equal("fingerprint kept at eight table bits", small.fingerprint, 0x7c08);
}

void check_frames()
{
    datagram_key key = vector_key();
    frame_fields fields;
    fields.port = 0;
    fields.tagged = true;
    fields.vlan = key.vlan;
    fields.source = key.source;
    fields.destination = key.destination;
    fields.protocol = key.protocol;
    fields.identification = key.identification;
    fields.more_fragments = true;
    fields.length = 16;
    std::vector<uint8_t> frame = build_frame(fields);
    parsed_frame parsed = parse_frame(frame, 0);
    expect_equal("built frame parses as a fragment", parsed.kind, kind_fragment);
    expect_equal("built frame key hash", key_hash(parsed.key, vector_secret()), 0x14ea5627c0843d90ULL);
    expect_equal("built frame end", parsed.end, 16);

    const char *check = "123456789";
    expect_equal("crc-32 check value", ethernet_crc((const uint8_t *)check, std::strlen(check)),
                 0xcbf43926);
    expect_equal("good fcs accepted", receive_check(append_fcs(frame, false), false), receive_good);
    expect_equal("bad fcs refused", receive_check(append_fcs(frame, true), false), receive_fcs_error);
}

void check_layout()
{
    context_record record;
    record.set_last_seen(true);
    record.set_last_end(0x1ffff);
    expect_equal("last seen and last end in word 0", record.word[0], 0x003fffe1);

    record = context_record();
    record.set_first_ihl(0xf);
    record.set_fragment_count(0xff);
    expect_equal("first ihl and fragment count in words 0 and 1", record.word[0], 0xffc00000);
    expect_equal("fragment count ends at bit 33", record.word[1], 0x3);

    record = context_record();
    std::vector<unit_range> ranges(8, unit_range{0, 0});
    ranges[0].start = 0x1fff;
    ranges[7].end = 0x1fff;
    record.set_ranges(ranges);
    expect_equal("range count", record.word[0], 0x10);
    expect_equal("range 0 start in word 1", record.word[1], 0x1fff0000);
    expect_equal("range 7 end in word 7", record.word[7], 0xfff80000);

    record = context_record();
    record.set_state(state_expired);
    record.set_key(key_bits(vector_key()));
    expect_equal("state in word 8", record.word[8] & 0xff, state_expired);
    expect_equal("key in word 8 shifted by eight", record.word[8] >> 8,
                 uint32_t(key_bits(vector_key())) & 0xffffff);
    expect_equal("key round trip", uint64_t(record.key() >> 38), uint64_t(key_bits(vector_key()) >> 38));

    record = context_record();
    record.set_created(0xffffffff);
    expect_equal("created in word 11", record.word[11], 0xffffc000);
    expect_equal("created in word 12", record.word[12], 0x00003fff);

    record = context_record();
    record.set_directory(1, 0x7fff, 0, 0);
    expect_equal("way 1 fingerprint in word 12", record.word[12], 0x7fff0000);
    record = context_record();
    record.set_directory(1, 0, state_dropped, 0x7ffff);
    expect_equal("way 1 state starts at bit 31 of word 12", record.word[12], 0x80000000);
    expect_equal("way 1 state and created in word 13", record.word[13], 0x001ffffd);
    record = context_record();
    record.set_directory(3, 0, 0, 0xfff7ffff);
    expect_equal("way 3 created keeps 19 bits in word 15", record.word[15], 0x7ffff000);
    expect_equal("way 3 created read back", record.way_created(3), 0x7ffff);
    record = context_record();
    record.set_directory(2, 0x1234, state_dropped, 0x5678);
    expect_equal("way 2 fingerprint read back", record.directory_fingerprint(2), 0x1234);
    expect_equal("way 2 state read back", record.way_state(2), state_dropped);
    expect_equal("way 2 leaves ways 1 and 3 free", record.way_state(1) + record.way_state(3), 0);
}

void check_ages()
{
    expect_equal("age of a way stamped in the future", way_age(5, 10), 0);
    expect_equal("age across the 32-bit wrap", way_age(16, 0xffffff00), 272);
    expect_equal("largest age", way_age(0x1003ffff, 0x10000000), 0x3ffff);
    expect_equal("age of 2^18 is judged young", way_age(0x10040000, 0x10000000), 0);
    expect_equal("age of 2^19 wraps to zero", way_age(0x10080005, 0x10000000), 5);
    expect_equal("way 0 ages from created bits 18:0", way_age(0x12345678, 0x92345670), 8);
}

const uint128 key_a = 0x1111;
const uint128 key_b = 0x2222;
const uint128 key_c = 0x3333;
const uint128 key_d = 0x4444;
const uint128 key_e = 0x5555;
const unsigned shared_fingerprint = 0x155;

table_request request_of(uint128 key, uint32_t tick, unsigned start = 0, bool last = false,
                         unsigned length = 8)
{
    table_request request;
    request.key = key;
    request.channel = 2;
    request.set = 0x2a;
    request.fingerprint = shared_fingerprint;
    request.start = start;
    request.end = 8 * start + length;
    request.ihl = 5;
    request.last = last;
    request.tick = tick;
    return request;
}

// way 0 holds key_a, ways 1-3 hold other keys under the shared fingerprint
context_record head_of(const unsigned state[4], const uint32_t created[4])
{
    context_record head;
    head.set_state(state[0]);
    head.set_key(key_a);
    head.set_created(created[0]);
    for (unsigned way = 1; way < ways_per_set; way++)
        head.set_directory(way, shared_fingerprint, state[way], created[way]);
    return head;
}

void expect_decision(const std::string &name, const set_decision &decision, set_action action, unsigned way,
                     unsigned expiry, bool eviction, bool takeover)
{
    expect_equal(name + ": action", decision.action, action);
    expect_equal(name + ": way", decision.way, way);
    expect_equal(name + ": events", decision.events.expiry * 100 + decision.events.eviction * 10 +
                                        decision.events.takeover,
                 expiry * 100 + eviction * 10 + takeover);
}

void check_decisions()
{
    table_policy drop;
    drop.timeout = 100;
    table_policy evict = drop;
    evict.evict = true;
    const unsigned all_free[4] = {state_free, state_free, state_free, state_free};
    const unsigned all_open[4] = {state_open, state_open, state_open, state_open};
    const uint32_t created[4] = {1000, 1010, 990, 1010};
    unsigned none = 0;

    expect_decision("empty set takes way 0",
                    decide_set(head_of(all_free, created), request_of(key_b, 1050), drop, none, none),
                    action_new, 0, 0, false, false);
    expect_decision("way 0 key matches without a read",
                    decide_set(head_of(all_open, created), request_of(key_a, 1050), drop, none, none),
                    action_apply, 0, 0, false, false);

    set_decision first = decide_set(head_of(all_open, created), request_of(key_b, 1050), drop, none, none);
    expect_decision("fingerprint candidate is read first", first, action_check, 1, 0, false, false);
    expect_decision("candidate with another key is passed over",
                    decide_set(head_of(all_open, created), request_of(key_b, 1050), drop, 0x2, none),
                    action_check, 2, 0, false, false);
    expect_decision("confirmed candidate matches",
                    decide_set(head_of(all_open, created), request_of(key_b, 1050), drop, 0x2, 0x4),
                    action_apply, 2, 0, false, false);
    expect_decision("every candidate in vain fills a live set",
                    decide_set(head_of(all_open, created), request_of(key_b, 1050), drop, 0xe, none),
                    action_full, 0, 0, false, false);
    expect_equal("full set gives TABLE_FULL",
                 decide_set(head_of(all_open, created), request_of(key_b, 1050), drop, 0xe, none).reason,
                 table_full);
    expect_decision("evict takes the oldest live way",
                    decide_set(head_of(all_open, created), request_of(key_b, 1050), evict, 0xe, none),
                    action_new, 2, 0, true, false);

    const uint32_t tied[4] = {1000, 990, 1000, 990};
    expect_decision("eviction tie goes to the lower way",
                    decide_set(head_of(all_open, tied), request_of(key_b, 1050), evict, 0xe, none),
                    action_new, 1, 0, true, false);

    const unsigned two_matches[4] = {state_free, state_expired, state_open, state_open};
    expect_decision("lower of two matching ways decides",
                    decide_set(head_of(two_matches, created), request_of(key_b, 1050), drop, none, 0xa),
                    action_expired, 1, 0, false, false);

    const unsigned mixed[4] = {state_open, state_complete, state_dropped, state_open};
    const uint32_t mixed_ages[4] = {900, 1000, 900, 1030};
    // at 1050: way 0 open 150 is expired, way 2 dropped 150 is expired class, way 3 open 20 live
    expect_decision("expired class takes the greatest age, lower way on a tie",
                    decide_set(head_of(mixed, mixed_ages), request_of(key_b, 1050), drop, 0xe, none),
                    action_new, 0, 1, false, false);
    const uint32_t younger_way_0[4] = {960, 1000, 900, 1030};
    expect_decision("older dropped way beats an expired way 0",
                    decide_set(head_of(mixed, younger_way_0), request_of(key_b, 1060), drop, 0xe, none),
                    action_new, 2, 0, false, false);
    const unsigned with_free[4] = {state_open, state_complete, state_expired, state_free};
    expect_decision("free way comes before an expired way",
                    decide_set(head_of(with_free, mixed_ages), request_of(key_b, 1050), drop, 0x6, none),
                    action_new, 3, 0, false, false);
    const unsigned no_vacancy[4] = {state_open, state_complete, state_open, state_complete};
    const uint32_t complete_ages[4] = {1040, 1000, 1040, 980};
    expect_decision("complete way of greatest age is taken over",
                    decide_set(head_of(no_vacancy, complete_ages), request_of(key_b, 1050), evict, 0xe, none),
                    action_new, 3, 0, false, true);
    const uint32_t past_double[4] = {800, 1040, 1040, 1040};
    expect_decision("open way past 2T is free and counts its expiry",
                    decide_set(head_of(all_open, past_double), request_of(key_b, 1050), drop, 0xe, none),
                    action_new, 0, 1, false, false);

    const unsigned way_0_states[4] = {state_open, state_free, state_free, state_free};
    expect_decision("way 0 of its own key at T expires",
                    decide_set(head_of(way_0_states, created), request_of(key_a, 1100), drop, none, none),
                    action_expired, 0, 1, false, false);
    const unsigned way_0_expired[4] = {state_expired, state_free, state_free, state_free};
    expect_decision("stored expired counts no second expiry",
                    decide_set(head_of(way_0_expired, created), request_of(key_a, 1100), drop, none, none),
                    action_expired, 0, 0, false, false);
    const unsigned way_0_dropped[4] = {state_dropped, state_free, state_free, state_free};
    expect_equal("dropped way of its own key", decide_set(head_of(way_0_dropped, created),
                                                          request_of(key_a, 1010), drop, none, none).reason,
                 datagram_dropped);
    const unsigned way_0_complete[4] = {state_complete, state_free, state_free, state_free};
    expect_decision("complete way 0 is never matched, a free way is taken",
                    decide_set(head_of(way_0_complete, created), request_of(key_a, 1010), drop, none, none),
                    action_new, 1, 0, false, false);

    const uint32_t future[4] = {1000, 1060, 1000, 1000};
    expect_decision("way stamped after the frame is live",
                    decide_set(head_of(all_open, future), request_of(key_b, 1059), evict, 0xe, none),
                    action_new, 0, 0, true, false);
}

void check_table()
{
    table_policy policy;
    policy.timeout = 100;
    context_table table;
    operation_events events;
    unsigned way = 0;

    // four keys under one fingerprint fill the set in way order
    const uint128 keys[5] = {key_a, key_b, key_c, key_d, key_e};
    for (unsigned i = 0; i < 4; i++) {
        expect_equal("opening key " + std::to_string(i),
                     table.apply(request_of(keys[i], 1000 + i), policy, events, &way), pass_fragment);
        expect_equal("opening key " + std::to_string(i) + " way", way, i);
    }
    expect_equal("fifth key is refused", table.apply(request_of(key_e, 1010), policy, events, &way),
                 table_full);

    context_record head = table.read_head(2, 0x2a);
    expect_equal("head keeps key 0", uint64_t(head.key()), uint64_t(key_a));
    expect_equal("directory entry 3 fingerprint", head.directory_fingerprint(3), shared_fingerprint);
    expect_equal("directory entry 3 state", head.directory_state(3), state_open);
    expect_equal("directory entry 3 created", head.directory_created(3), 1003);
    context_record way_3 = table.read(2, slot_number(0x2a, 3));
    expect_equal("way 3 record key", uint64_t(way_3.key()), uint64_t(key_d));
    expect_equal("way 3 record created", way_3.created(), 1003);
    expect_equal("way 3 record has no directory", way_3.bits(400, 37), 0);
    expect_equal("way 3 range", way_3.word[1], 0x20000000);

    // key_d reads ways 1 and 2 in vain, then completes in way 3
    expect_equal("key 3 last fragment",
                 table.apply(request_of(key_d, 1020, 1, true, 4), policy, events, &way), pass_fragment);
    expect_equal("key 3 last fragment way", way, 3);
    expect_equal("completion reaches the directory", table.read_head(2, 0x2a).directory_state(3),
                 state_complete);
    expect_equal("completion reaches the way 3 record", table.read(2, slot_number(0x2a, 3)).state(),
                 state_complete);
    expect_equal("key 4 takes over the complete way",
                 table.apply(request_of(key_e, 1030), policy, events, &way), pass_fragment);
    expect_equal("takeover way", way, 3);
    expect_equal("takeover event", events.takeover, 1);
    expect_equal("new record written whole", table.read(2, slot_number(0x2a, 3)).fragment_count(), 1);

    // a visit at T expires the four open ways together
    counter_bank counters;
    table.visit_all(1100, 100, counters);
    expect_equal("visit before T counts nothing", counters.expired_count, 0);
    table.visit_all(1131, 100, counters);
    expect_equal("visit at T counts every open way", counters.expired_count, 4);
    expect_equal("way 2 expired in the directory", table.read_head(2, 0x2a).directory_state(2),
                 state_expired);
    expect_equal("own state of way 2 is not written", table.read(2, slot_number(0x2a, 2)).state(),
                 state_open);
    expect_equal("key 1 meets its expired way", table.apply(request_of(key_b, 1131), policy, events),
                 expired);
    expect_equal("no second expiry", events.expiry, 0);
    table.visit_all(1231, 100, counters);
    head = table.read_head(2, 0x2a);
    expect_equal("visit at 2T frees every way", head.way_state(0) + head.way_state(1) + head.way_state(2) +
                                                    head.way_state(3),
                 state_free);
    expect_equal("freeing writes only the state", head.directory_fingerprint(1), shared_fingerprint);
    expect_equal("freed set counts no further expiry", counters.expired_count, 4);

    // a single visit with four open ways past 2T counts four and frees them
    context_table crowded;
    for (unsigned i = 0; i < 4; i++)
        crowded.apply(request_of(keys[i], 2000), policy, events);
    expect_equal("visit result counts four", crowded.visit(2, 0x2a, 2201, 100), 4);
    expect_equal("no open way left", crowded.count_state(state_open), 0);

    // the clear zeroes the head half and leaves the bodies
    crowded.clear(8);
    context_record cleared = crowded.read_head(2, 0x2a);
    uint64_t upper = 0;
    for (unsigned i = half_words; i < record_words; i++)
        upper |= cleared.word[i];
    expect_equal("clear zeroes the head half", upper, 0);
    expect_equal("clear leaves way 0 body", cleared.word[1], 0x20000000);
    expect_equal("clear leaves way 1 record", uint64_t(crowded.read(2, slot_number(0x2a, 1)).key()),
                 uint64_t(key_b));
    expect_equal("cleared set opens in way 0", crowded.apply(request_of(key_e, 2300), policy, events, &way),
                 pass_fragment);
    expect_equal("cleared set way", way, 0);
}

}

int run_selftest()
{
    check_hashing();
    check_frames();
    check_layout();
    check_ages();
    check_decisions();
    check_table();

    std::printf("%u passed, %u failed\n", checks - failures, failures);
    return failures ? 1 : 0;
}
