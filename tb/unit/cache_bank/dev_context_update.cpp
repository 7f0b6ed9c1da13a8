#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "Vcontext_update.h"
#include "verilated.h"

#include "frame.h"
#include "text.h"
#include "tracker.h"

namespace {

const unsigned latency = 5;

// the rules write bits 397:0, and the directory and bit 511 are left to the bank
const unsigned compared_bits = 398;

struct operation {
    context_record record;
    unsigned state = state_open;
    bool fresh = false;
    table_request request;
};

struct outcome {
    context_record record;
    unsigned reason = 0;
    bool changed = false;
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
    for (int w = 0; w < 16; w++)
        dut->record[w] = op.record.word[w];
    dut->state = op.state;
    dut->fresh = op.fresh;
    for (int w = 0; w < 4; w++)
        dut->key[w] = uint32_t(op.request.key >> (32 * w)) & (w == 3 ? 0x3fu : 0xffffffffu);
    dut->start = op.request.start;
    dut->end_bytes = op.request.end;
    dut->ihl = op.request.ihl;
    dut->last = op.request.last;
    dut->tick = op.request.tick;
}

outcome sample()
{
    outcome result;
    for (int w = 0; w < 16; w++)
        result.record.word[w] = dut->result[w];
    result.reason = dut->reason;
    result.changed = dut->changed;
    return result;
}

outcome run_one(const operation &op)
{
    drive(op);
    for (unsigned i = 0; i < latency; i++)
        clock_cycle();
    return sample();
}

outcome reference(const operation &op)
{
    record_result result = apply_to_record(op.record, op.state, op.fresh, op.request);
    return {result.record, result.reason, result.written};
}

std::string show(const context_record &r)
{
    std::string text;
    for (int w = 15; w >= 0; w--)
        text += format_hex(r.word[w], 8).substr(2) + (w ? "_" : "");
    return text;
}

context_record written_bits(const context_record &r)
{
    context_record masked;
    for (unsigned w = 0; w < compared_bits / 32; w++)
        masked.word[w] = r.word[w];
    unsigned low = compared_bits / 32 * 32;
    masked.set_bits(low, compared_bits % 32, r.bits(low, compared_bits % 32));
    return masked;
}

bool same_written_bits(const context_record &a, const context_record &b)
{
    for (unsigned w = 0; w < compared_bits / 32; w++)
        if (a.word[w] != b.word[w])
            return false;
    return a.bits(compared_bits / 32 * 32, compared_bits % 32) == b.bits(compared_bits / 32 * 32, compared_bits % 32);
}

unsigned failures;
unsigned checks;

void fail(const std::string &where, const std::string &message)
{
    failures++;
    if (failures <= 30)
        std::printf("FAIL %s: %s\n", where.c_str(), message.c_str());
}

void compare(const std::string &where, const outcome &want, const outcome &have)
{
    checks++;
    if (have.reason != want.reason)
        fail(where, "reason want " + reason_name(want.reason) + " have " + reason_name(have.reason));
    if (have.changed != want.changed)
        fail(where, "changed want " + std::to_string(want.changed) + " have " + std::to_string(have.changed));
    else if (have.changed && !same_written_bits(have.record, want.record))
        fail(where, "record bits 397:0\n  want " + show(written_bits(want.record)) + "\n  have " +
                        show(written_bits(have.record)));
}

// the rules' record merged into the stored one as the bank writes it
context_record written_record(const context_record &stored, const outcome &have)
{
    context_record merged = stored;
    for (unsigned w = 0; w < compared_bits / 32; w++)
        merged.word[w] = have.record.word[w];
    unsigned low = compared_bits / 32 * 32;
    merged.set_bits(low, compared_bits % 32, have.record.bits(low, compared_bits % 32));
    return merged;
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
    bool fingerprint_forced = false;
    unsigned forced_fingerprint = 0;
    context_table table;
    context_table shadow;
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
        else if (name == "checksum" && (value == "bad" || value == "good"))
            fields.bad_checksum = value == "bad";
        else if (name == "total") {
            fields.total_given = true;
            fields.total = unsigned(parse_number(value, 0xffff));
        } else if (name == "fcs" && (value == "bad" || value == "good"))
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
            state.table.clear(state.table_bits);
            state.shadow.clear(state.table_bits);
        }
        state.tracking = enable;
    } else
        throw parse_error("unknown config " + name);
    if (!state.traffic_seen && state.tracking) {
        state.secret = state.pending_secret;
        state.table_bits = state.pending_table_bits;
    }
}

// one request on its set, with every record update made by the rules
unsigned apply_through_rules(case_state &state, const table_request &request, operation_events &events,
                             const std::string &where)
{
    context_table &table = state.table;
    unsigned channel = request.channel;
    context_record head = table.read_head(channel, request.set);

    unsigned differ = 0;
    unsigned same = 0;
    set_decision decision = decide_set(head, request, state.policy, differ, same);
    while (decision.action == action_check) {
        context_record candidate = table.read(channel, slot_number(request.set, decision.way));
        if (candidate.key() == request.key)
            same |= 1u << decision.way;
        else
            differ |= 1u << decision.way;
        decision = decide_set(head, request, state.policy, differ, same);
    }
    events = decision.events;
    if (decision.action == action_full)
        return table_full;

    uint32_t slot = slot_number(request.set, decision.way);
    operation op;
    op.request = request;
    op.fresh = decision.action == action_new;
    op.record = op.fresh ? (decision.way == 0 ? head : context_record()) : table.read(channel, slot);
    op.state = op.fresh ? state_free : decision.effective_state;
    outcome have = run_one(op);
    compare(where + " way " + std::to_string(decision.way), reference(op), have);

    switch (decision.action) {
    case action_apply:
        if (have.changed) {
            context_record record = written_record(op.record, have);
            table.write(channel, slot, record);
            if (decision.way != 0 && record.state() != state_open) {
                head.set_directory_state(decision.way, record.state());
                table.write_head(channel, request.set, head);
            }
        }
        break;
    case action_expired:
        if (decision.stored_state == state_open) {
            head.set_way_state(decision.way, state_expired);
            table.write_head(channel, request.set, head);
        }
        break;
    case action_new: {
        context_record record = written_record(op.record, have);
        table.write(channel, slot, record);
        if (decision.way != 0) {
            head.set_directory(decision.way, request.fingerprint, record.state(), request.tick);
            table.write_head(channel, request.set, head);
        }
        break;
    }
    default:
        break;
    }
    return have.reason;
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
        table_request request = make_request(parsed, fields.tick, state.secret, state.table_bits);
        if (state.fingerprint_forced)
            request.fingerprint = state.forced_fingerprint;
        operation_events events;
        reason = apply_through_rules(state, request, events, where);
        state.counters.add(events);

        // the model's own table walk must agree with the one built from the rules
        operation_events shadow_events;
        unsigned shadow_reason = state.shadow.apply(request, state.policy, shadow_events);
        checks++;
        if (shadow_reason != reason || shadow_events.expiry != events.expiry ||
            shadow_events.eviction != events.eviction || shadow_events.takeover != events.takeover)
            fail(where, "model gives " + reason_name(shadow_reason) + ", rules " + reason_name(reason));
        for (unsigned way = 0; way < ways_per_set; way++) {
            uint32_t slot = slot_number(request.set, way);
            context_record want = state.shadow.read(request.channel, slot);
            context_record have = state.table.read(request.channel, slot);
            if (!want.same_as(have)) {
                fail(where, "way " + std::to_string(way) + " differs from the model's table\n  want " + show(want) +
                                "\n  have " + show(have));
                break;
            }
        }
    }
    state.counters.verdict[fields.port][reason]++;
    if (reason_passes(reason)) {
        state.counters.port[fields.port ^ 1][tx_frames]++;
        state.counters.port[fields.port ^ 1][tx_bytes] += wire.size();
    }
    state.has_verdict = true;
    state.reason = reason;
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
            } else if (words[0] == "force") {
                if (words.size() != 3 || words[1] != "fingerprint")
                    throw parse_error("force takes fingerprint N");
                if (state.frame_seen)
                    throw parse_error("force fingerprint after a frame");
                state.fingerprint_forced = true;
                state.forced_fingerprint = unsigned(parse_number(words[2], (1u << fingerprint_bits) - 1));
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
                if (words.size() != 2 || words[1].compare(0, 5, "tick=") != 0)
                    throw parse_error("scan takes tick=T");
                state.traffic_seen = true;
                uint32_t tick = uint32_t(parse_number(words[1].substr(5), 0xffffffff));
                state.table.visit_all(tick, state.policy.timeout, state.counters, state.table_bits);
                counter_bank ignored;
                state.shadow.visit_all(tick, state.policy.timeout, ignored, state.table_bits);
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
    r.set_state(1 + pick(4));
    r.set_key(key);
    r.set_created(tick - pick(9000));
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
    // a way 0 record carries the directory, which the rules must leave to the bank
    if (pick(2))
        for (unsigned way = 1; way < ways_per_set; way++)
            r.set_directory(way, pick(1u << fingerprint_bits), pick(5), uint32_t(generator()));
    return r;
}

table_request random_request(uint128 key, uint32_t tick, const context_record &record)
{
    table_request request;
    request.key = key;
    request.channel = 0;
    request.set = pick(1u << 18);
    request.fingerprint = pick(1u << fingerprint_bits);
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
unsigned fresh_seen;

void run_random(unsigned count)
{
    std::vector<operation> issued;
    std::vector<outcome> wanted;
    for (unsigned n = 0; n < count + latency; n++) {
        if (n < count) {
            operation op;
            uint128 key = (uint128(generator()) << 64 | generator()) & ((uint128(1) << 102) - 1);
            uint32_t tick = uint32_t(generator());
            op.record = random_record(key, tick);
            op.request = random_request(key, tick, op.record);
            unsigned kind = pick(20);
            if (kind < 3) {
                // the body and created tick of a taken way are never looked at
                op.fresh = true;
                op.state = pick(5);
                fresh_seen++;
            } else if (kind < 5) {
                op.state = state_expired;
            } else if (kind < 7) {
                op.state = state_dropped;
            } else {
                op.state = state_open;
            }
            issued.push_back(op);
            wanted.push_back(reference(op));
            reason_seen[wanted.back().reason]++;
            drive(op);
        }
        clock_cycle();
        if (n + 1 >= latency) {
            size_t index = n + 1 - latency;
            if (index < issued.size())
                compare("random " + std::to_string(index), wanted[index], sample());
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
        unsigned checks_before = checks;
        run_case(file);
        if (checks == checks_before)
            fail(file, "no checks");
        std::printf("%-44s %s\n", file.c_str(), failures == before ? "ok" : "FAILED");
    }
    if (random_count) {
        unsigned before = failures;
        run_random(random_count);
        std::printf("random operations: %u (%u new datagrams), %s\n", random_count, fresh_seen,
                    failures == before ? "ok" : "FAILED");
        for (unsigned reason = 0; reason < reason_count; reason++)
            if (reason_seen[reason])
                std::printf("  %-18s %u\n", reason_name(reason).c_str(), reason_seen[reason]);
    }
    std::printf("%u checks, %u failures, %llu cycles\n", checks, failures, (unsigned long long)cycles);
    std::printf(failures ? "test failed\n" : "test passed\n");
#if VM_COVERAGE
    Verilated::threadContextp()->coveragep()->write();
#endif
    delete dut;
    return failures ? 1 : 0;
}
