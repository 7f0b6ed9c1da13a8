#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vcontext_update.h"
#include "verilated.h"

#include "frame.h"
#include "text.h"
// the random test plants records directly into the model's table
#define private public
#include "tracker.h"
#undef private

namespace {

const unsigned latency = 5;

struct operation {
    context_record record;
    bool visit = false;
    table_request request;
    uint32_t timeout = 1000;
    bool evict = false;
};

struct outcome {
    context_record record;
    unsigned reason = 0;
    bool changed = false;
    operation_events events;
};

Vcontext_update *dut;
uint64_t cycles;

void clock_cycle()
{
    dut->clock = 0;
    dut->eval();
    dut->clock = 1;
    dut->eval();
    cycles++;
}

void drive(const operation &op)
{
    for (int w = 0; w < 13; w++)
        dut->record[w] = op.record.word[w] & (w == 12 ? 0xffffu : 0xffffffffu);
    dut->visit = op.visit;
    for (int w = 0; w < 4; w++)
        dut->key[w] = uint32_t(op.request.key >> (32 * w)) & (w == 3 ? 0x3fu : 0xffffffffu);
    dut->start = op.request.start;
    dut->end_bytes = op.request.end;
    dut->ihl = op.request.ihl;
    dut->last = op.request.last;
    dut->tick = op.request.tick;
    dut->timeout = op.timeout & 0xffff;
    dut->policy_evict = op.evict;
}

outcome sample()
{
    outcome result;
    for (int w = 0; w < 16; w++)
        result.record.word[w] = dut->result[w];
    result.reason = dut->reason;
    result.changed = dut->changed;
    result.events.expiry = dut->expired_event;
    result.events.eviction = dut->evicted_event;
    result.events.takeover = dut->takeover_event;
    return result;
}

outcome run_one(const operation &op)
{
    drive(op);
    for (unsigned i = 0; i < latency; i++)
        clock_cycle();
    return sample();
}

bool same_record(const context_record &a, const context_record &b)
{
    for (int w = 0; w < 16; w++)
        if (a.word[w] != b.word[w])
            return false;
    return true;
}

std::string show(const context_record &r)
{
    std::string text;
    for (int w = 15; w >= 0; w--)
        text += format_hex(r.word[w], 8) + (w ? "_" : "");
    return text;
}

unsigned failures;
unsigned checks;

void fail(const std::string &where, const std::string &message)
{
    failures++;
    if (failures <= 30)
        std::printf("FAIL %s: %s\n", where.c_str(), message.c_str());
}

// the reference result of one frame on one record, from the model's own code
outcome reference_apply(const operation &op)
{
    context_table table;
    outcome result;
    if (!op.record.is_free_pattern())
        table.records[uint64_t(op.request.slot)] = op.record;
    table_request request = op.request;
    request.channel = 0;
    table_policy policy;
    policy.timeout = op.timeout;
    policy.evict = op.evict;
    result.reason = table.apply(request, policy, result.events);
    result.record = table.read(0, request.slot);
    return result;
}

outcome reference_visit(const operation &op)
{
    context_table table;
    counter_bank counters;
    outcome result;
    if (!op.record.is_free_pattern())
        table.records[0] = op.record;
    table.visit_all(op.request.tick, op.timeout, counters);
    result.events.expiry = counters.expired_count != 0;
    result.record = table.read(0, 0);
    return result;
}

void compare(const std::string &where, const operation &op, const outcome &want, const outcome &have)
{
    checks++;
    context_record written = have.changed ? have.record : op.record;
    if (!same_record(written, want.record))
        fail(where, "record\n  want " + show(want.record) + "\n  have " + show(written));
    if (!op.visit && have.reason != want.reason)
        fail(where, "reason want " + reason_name(want.reason) + " have " + reason_name(have.reason));
    if (have.events.expiry != want.events.expiry || have.events.eviction != want.events.eviction ||
        have.events.takeover != want.events.takeover)
        fail(where, "events want " + std::to_string(want.events.expiry) +
                        std::to_string(want.events.eviction) + std::to_string(want.events.takeover) +
                        " have " + std::to_string(have.events.expiry) +
                        std::to_string(have.events.eviction) + std::to_string(have.events.takeover));
}

// case files

struct case_state {
    table_policy policy;
    bool bypass_drop = false;
    bool tracking = true;
    hash_secret secret;
    hash_secret pending_secret;
    unsigned table_bits = 20;
    unsigned pending_table_bits = 20;
    bool traffic_seen = false;
    std::map<uint64_t, context_record> table;
    counter_bank counters;
    bool frame_seen = false;
    bool has_verdict = false;
    unsigned reason = 0;
};

frame_fields read_fields(const std::vector<std::string> &words)
{
    frame_fields fields;
    for (size_t i = 1; i < words.size(); i++) {
        size_t equals = words[i].find('=');
        if (equals == std::string::npos)
            throw parse_error("field without value: " + words[i]);
        std::string name = words[i].substr(0, equals);
        std::string value = words[i].substr(equals + 1);
        if (name == "port")
            fields.port = unsigned(parse_number(value, 3));
        else if (name == "tick")
            fields.tick = uint32_t(parse_number(value, 0xffffffff));
        else if (name == "src")
            fields.source = parse_address(value);
        else if (name == "dst")
            fields.destination = parse_address(value);
        else if (name == "proto")
            fields.protocol = unsigned(parse_number(value, 255));
        else if (name == "id")
            fields.identification = unsigned(parse_number(value, 0xffff));
        else if (name == "offset")
            fields.offset = unsigned(parse_number(value, 0xffff));
        else if (name == "mf")
            fields.more_fragments = parse_number(value, 1) != 0;
        else if (name == "len")
            fields.length = unsigned(parse_number(value, 0xffff));
        else if (name == "ihl")
            fields.ihl = unsigned(parse_number(value, 15));
        else if (name == "vlan") {
            fields.tagged = true;
            fields.vlan = unsigned(parse_number(value, 0xfff));
        } else if (name == "vlan2") {
            fields.double_tagged = true;
            fields.inner_vlan = unsigned(parse_number(value, 0xfff));
        } else if (name == "ethertype")
            fields.ethertype = unsigned(parse_number(value, 0xffff));
        else if (name == "df")
            fields.dont_fragment = parse_number(value, 1) != 0;
        else if (name == "version")
            fields.version = unsigned(parse_number(value, 15));
        else if (name == "checksum")
            fields.bad_checksum = value == "bad";
        else if (name == "total") {
            fields.total_given = true;
            fields.total = unsigned(parse_number(value, 0xffff));
        } else if (name == "fcs")
            fields.bad_fcs = value == "bad";
        else
            throw parse_error("unknown field " + name);
    }
    return fields;
}

void config_line(case_state &state, const std::vector<std::string> &words)
{
    const std::string &name = words.at(1);
    if (name == "timeout")
        state.policy.timeout = uint32_t(parse_number(words.at(2), 0xffffffff));
    else if (name == "policy")
        state.policy.evict = words.at(2) == "evict";
    else if (name == "bypass")
        state.bypass_drop = words.at(2) == "drop";
    else if (name == "table_bits")
        state.pending_table_bits = unsigned(parse_number(words.at(2), 20));
    else if (name == "hash_key")
        for (int i = 0; i < 4; i++)
            state.pending_secret.word[i] = uint32_t(parse_number(words.at(2 + i), 0xffffffff));
    else if (name == "tracking") {
        bool enable = parse_number(words.at(2), 1) != 0;
        if (enable && !state.tracking) {
            state.secret = state.pending_secret;
            state.table_bits = state.pending_table_bits;
            state.table.clear();
        }
        state.tracking = enable;
    } else
        throw parse_error("unknown config " + name);
    if (!state.traffic_seen && state.tracking) {
        state.secret = state.pending_secret;
        state.table_bits = state.pending_table_bits;
    }
}

uint64_t slot_key(unsigned channel, uint32_t slot)
{
    return (uint64_t(channel) << 32) | slot;
}

void frame_line(case_state &state, const frame_fields &fields, const std::string &where)
{
    state.traffic_seen = true;
    state.frame_seen = true;
    state.has_verdict = false;
    std::vector<uint8_t> frame = build_frame(fields);
    std::vector<uint8_t> wire = append_fcs(frame, fields.bad_fcs);
    uint64_t *port = state.counters.port[fields.port];
    switch (receive_check(wire, false)) {
    case receive_fcs_error:
        port[rx_fcs_errors]++;
        return;
    case receive_length_error:
        port[rx_length_errors]++;
        return;
    case receive_error:
        port[rx_receive_errors]++;
        return;
    case receive_good:
        break;
    }
    port[rx_frames]++;
    port[rx_bytes] += wire.size();

    parsed_frame parsed = parse_frame(frame, fields.port);
    unsigned reason;
    if (parsed.kind == kind_nonfragment) {
        reason = pass_nonfragment;
    } else if (parsed.kind == kind_malformed) {
        reason = malformed;
    } else if (!state.tracking) {
        reason = state.bypass_drop ? bypass_drop : bypass_pass;
    } else {
        operation op;
        op.request = make_request(parsed, fields.tick, state.secret, state.table_bits);
        uint64_t index = slot_key(op.request.channel, op.request.slot);
        auto found = state.table.find(index);
        if (found != state.table.end())
            op.record = found->second;
        op.timeout = state.policy.timeout;
        op.evict = state.policy.evict;
        outcome have = run_one(op);
        compare(where, op, reference_apply(op), have);
        if (have.changed) {
            if (have.record.is_free_pattern())
                state.table.erase(index);
            else
                state.table[index] = have.record;
        }
        state.counters.add(have.events);
        reason = have.reason;
    }
    state.counters.verdict[fields.port][reason]++;
    if (reason_passes(reason)) {
        state.counters.port[fields.port ^ 1][tx_frames]++;
        state.counters.port[fields.port ^ 1][tx_bytes] += wire.size();
    }
    state.has_verdict = true;
    state.reason = reason;
}

void scan_line(case_state &state, uint32_t tick, const std::string &where)
{
    state.traffic_seen = true;
    for (auto entry = state.table.begin(); entry != state.table.end();) {
        operation op;
        op.record = entry->second;
        op.visit = true;
        op.request.tick = tick;
        op.timeout = state.policy.timeout;
        outcome have = run_one(op);
        compare(where, op, reference_visit(op), have);
        state.counters.add(have.events);
        if (have.changed)
            entry->second = have.record;
        if (entry->second.is_free_pattern())
            entry = state.table.erase(entry);
        else
            ++entry;
    }
}

void run_case(const std::string &path)
{
    std::ifstream input(path);
    if (!input) {
        fail(path, "cannot open");
        return;
    }
    case_state state;
    std::string line;
    unsigned number = 0;
    while (std::getline(input, line)) {
        number++;
        std::string where = path + ":" + std::to_string(number);
        std::vector<std::string> words = split_words(strip_comment(line));
        if (words.empty())
            continue;
        try {
            if (words[0] == "config") {
                config_line(state, words);
            } else if (words[0] == "frame") {
                frame_line(state, read_fields(words), where);
            } else if (words[0] == "expect") {
                checks++;
                unsigned want = 0;
                bool none = words.at(1) == "NONE";
                if (!none && !reason_from_name(words.at(1), want))
                    throw parse_error("unknown reason " + words.at(1));
                bool good = none ? !state.has_verdict : state.has_verdict && state.reason == want;
                if (!good)
                    fail(where, "expected " + words[1] + ", got " +
                                    (state.has_verdict ? reason_name(state.reason) : "NONE"));
            } else if (words[0] == "scan") {
                scan_line(state, uint32_t(parse_number(words.at(1).substr(5), 0xffffffff)), where);
            } else if (words[0] == "expect_counter") {
                checks++;
                unsigned address;
                if (!counter_from_name(words.at(1), address))
                    throw parse_error("unknown counter " + words.at(1));
                uint64_t want = parse_number(words.at(2), UINT64_MAX);
                uint64_t have = state.counters.read(address);
                if (have != want)
                    fail(where, words[1] + " expected " + std::to_string(want) + ", got " +
                                    std::to_string(have));
            } else {
                throw parse_error("unknown line " + words[0]);
            }
        } catch (const std::exception &problem) {
            fail(where, std::string("error: ") + problem.what());
            return;
        }
    }
}

// random records and requests, issued back to back through the pipeline

std::mt19937_64 generator(12345);

unsigned pick(unsigned limit)
{
    return unsigned(generator() % limit);
}

context_record random_record(uint128 key, uint32_t tick)
{
    context_record r;
    if (pick(8) == 0)
        return r;
    r.set_state(pick(10) == 0 ? pick(8) : 1 + pick(4));
    r.set_key(pick(4) == 0 ? (key ^ (uint128(1) << pick(102))) : key);
    int32_t spread = int32_t(pick(9000)) - 1000;
    r.set_created(tick - uint32_t(spread));
    // sorted, disjoint, never adjacent ranges inside 0..8190
    std::vector<unit_range> ranges;
    unsigned count = pick(9);
    unsigned limit = pick(2) ? 40 : 8190;
    unsigned position = pick(3);
    for (unsigned i = 0; i < count && position + 2 < limit; i++) {
        unsigned start = position + (i ? 1 + pick(3) : 0);
        unsigned end = start + 1 + pick(limit > 100 ? 900 : 3);
        if (end > limit)
            break;
        ranges.push_back({start, end});
        position = end;
    }
    r.set_ranges(ranges);
    r.set_fragment_count(pick(4) == 0 ? 255 : pick(256));
    if (pick(2)) {
        r.set_last_seen(true);
        unsigned highest = ranges.empty() ? 1 : ranges.back().end;
        unsigned bytes = 8 * highest - pick(8);
        if (pick(4) == 0)
            bytes = 8 * highest + pick(40);
        r.set_last_end(std::min(bytes, 65535u));
    }
    r.set_first_ihl(pick(2) ? 5 + pick(11) : 0);
    return r;
}

table_request random_request(uint128 key, uint32_t tick, const context_record &record)
{
    table_request request;
    request.key = key;
    request.channel = 0;
    request.slot = pick(64);
    request.tick = tick;
    request.ihl = pick(16) == 0 ? 15 : 5 + pick(3);
    request.last = pick(3) == 0;
    std::vector<unit_range> ranges = record.ranges();
    unsigned start;
    unsigned units;
    if (!ranges.empty() && pick(2)) {
        // start or end on a stored boundary
        const unit_range &near = ranges[pick(unsigned(ranges.size()))];
        switch (pick(4)) {
        case 0: start = near.end; break;
        case 1: start = near.start > 3 ? near.start - 1 - pick(3) : 0; break;
        case 2: start = near.start; break;
        default: start = near.start + pick(near.end - near.start); break;
        }
        units = 1 + pick(6);
        if (pick(3) == 0 && ranges.size() > 1) {
            const unit_range &next = ranges[pick(unsigned(ranges.size()))];
            if (next.start > start)
                units = next.start - start;
        }
    } else {
        start = pick(8) == 0 ? 8185 + pick(6) : pick(60);
        units = 1 + pick(8);
    }
    start = std::min(start, 8190u);
    unsigned end_bytes = 8 * (start + units);
    if (request.last)
        end_bytes -= pick(8);
    if (end_bytes <= 8 * start)
        end_bytes = 8 * start + 1;
    if (pick(20) == 0)
        end_bytes = 65535 - 4 * request.ihl + pick(3);
    if (end_bytes > 65535 - 20 && request.ihl < 5)
        request.ihl = 5;
    request.start = start;
    request.end = std::min(end_bytes, 131055u);
    if (record.last_seen() && pick(3) == 0) {
        request.end = record.last_end();
        request.last = true;
        request.start = std::min(start, (request.end - 1) / 8);
    }
    return request;
}

unsigned reason_seen[reason_count];
unsigned visit_writes;

void run_random(unsigned count)
{
    std::vector<operation> issued;
    std::vector<outcome> wanted;
    for (unsigned n = 0; n < count + latency; n++) {
        if (n < count) {
            operation op;
            uint128 key = (uint128(generator()) << 64 | generator()) & ((uint128(1) << 102) - 1);
            uint32_t tick = uint32_t(generator());
            if (pick(4) == 0)
                tick = pick(3000);
            op.timeout = pick(6) == 0 ? 0 : (pick(3) == 0 ? 65535 - pick(3) : 1 + pick(3000));
            op.evict = pick(2);
            op.record = random_record(key, tick);
            op.visit = pick(5) == 0;
            op.request = random_request(key, tick, op.record);
            if (op.visit) {
                op.request.key = 0;
                op.request.start = 0;
                op.request.end = 0;
                op.request.ihl = 0;
                op.request.last = false;
            }
            // a timeout of 0 reaches the bank as 1, the model takes it as given
            operation model_op = op;
            if (model_op.timeout == 0)
                model_op.timeout = 1;
            issued.push_back(op);
            wanted.push_back(op.visit ? reference_visit(model_op) : reference_apply(model_op));
            if (!op.visit)
                reason_seen[wanted.back().reason]++;
            else
                visit_writes += wanted.back().events.expiry || !same_record(wanted.back().record, op.record);
            drive(op);
        }
        clock_cycle();
        if (n + 1 >= latency) {
            size_t index = n + 1 - latency;
            if (index < issued.size())
                compare("random " + std::to_string(index), issued[index], wanted[index], sample());
        }
    }
}

}

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    dut = new Vcontext_update;
    unsigned random_count = 0;
    std::vector<std::string> files;
    for (int i = 1; i < argc; i++) {
        std::string argument = argv[i];
        if (argument.rfind("--random=", 0) == 0)
            random_count = unsigned(std::strtoul(argument.c_str() + 9, nullptr, 10));
        else if (argument[0] != '+')
            files.push_back(argument);
    }
    if (files.empty() && random_count == 0) {
        std::printf("no case files and no random count given\n");
        std::printf("test failed\n");
        return 1;
    }
    for (const std::string &file : files) {
        unsigned before = failures;
        run_case(file);
        std::printf("%-44s %s\n", file.c_str(), failures == before ? "ok" : "FAILED");
    }
    if (random_count) {
        unsigned before = failures;
        run_random(random_count);
        std::printf("random operations: %u, %s\n", random_count, failures == before ? "ok" : "FAILED");
        for (unsigned reason = 0; reason < reason_count; reason++)
            if (reason_seen[reason])
                std::printf("  %-18s %u\n", reason_name(reason).c_str(), reason_seen[reason]);
        std::printf("  visits that write   %u\n", visit_writes);
    }
    std::printf("%u checks, %u failures, %llu cycles\n", checks, failures, (unsigned long long)cycles);
    std::printf(failures ? "test failed\n" : "test passed\n");
    delete dut;
    return failures ? 1 : 0;
}
