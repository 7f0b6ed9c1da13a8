#include <cstdio>
#include <fstream>
#include <set>

#include "frame.h"
#include "modes.h"
#include "text.h"
#include "tracker.h"

namespace {

struct case_model {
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
    counter_bank counters;

    bool frame_seen = false;
    bool frame_has_verdict = false;
    unsigned frame_reason = 0;
    std::string frame_detail;
};

struct tally {
    unsigned passed = 0;
    unsigned failed = 0;
    unsigned errors = 0;
};

void apply_config(case_model &model, const std::vector<std::string> &words)
{
    if (words.size() < 3)
        throw parse_error("config needs a name and a value");
    const std::string &name = words[1];
    size_t expected = name == "hash_key" ? 6 : 3;
    if (words.size() != expected)
        throw parse_error("config " + name + " takes " + std::to_string(expected - 2) + " value(s)");

    if (name == "timeout") {
        model.policy.timeout = uint32_t(parse_number(words[2], 0xffffffff));
    } else if (name == "policy") {
        if (words[2] != "drop" && words[2] != "evict")
            throw parse_error("policy is drop or evict");
        model.policy.evict = words[2] == "evict";
    } else if (name == "bypass") {
        if (words[2] != "pass" && words[2] != "drop")
            throw parse_error("bypass is pass or drop");
        model.bypass_drop = words[2] == "drop";
    } else if (name == "table_bits") {
        uint64_t bits = parse_number(words[2], 20);
        if (bits < 8)
            throw parse_error("table_bits runs from 8 to 20");
        model.pending_table_bits = unsigned(bits);
    } else if (name == "hash_key") {
        for (int i = 0; i < 4; i++)
            model.pending_secret.word[i] = uint32_t(parse_number(words[2 + i], 0xffffffff));
    } else if (name == "tracking") {
        bool enable = parse_number(words[2], 1) != 0;
        if (enable && !model.tracking) {
            model.secret = model.pending_secret;
            model.table_bits = model.pending_table_bits;
            model.table.clear(model.table_bits);
        }
        model.tracking = enable;
    } else {
        throw parse_error("unknown config '" + name + "'");
    }

    // settings made before any traffic count as captured by the initial enable
    if (!model.traffic_seen && model.tracking) {
        model.secret = model.pending_secret;
        model.table_bits = model.pending_table_bits;
    }
}

frame_fields read_frame_fields(const std::vector<std::string> &words)
{
    static const std::set<std::string> required = {"port", "tick", "src",    "dst", "proto",
                                                    "id",   "offset", "mf", "len"};
    frame_fields fields;
    std::set<std::string> given;
    for (size_t i = 1; i < words.size(); i++) {
        size_t equals = words[i].find('=');
        if (equals == std::string::npos)
            throw parse_error("frame field '" + words[i] + "' has no value");
        std::string name = words[i].substr(0, equals);
        std::string value = words[i].substr(equals + 1);
        if (!given.insert(name).second)
            throw parse_error("frame field '" + name + "' given twice");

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
            throw parse_error("unknown frame field '" + words[i] + "'");
    }
    for (const std::string &name : required)
        if (!given.count(name))
            throw parse_error("frame field '" + name + "' missing");
    if (fields.double_tagged && !fields.tagged)
        throw parse_error("vlan2 needs vlan");
    return fields;
}

void apply_frame(case_model &model, const frame_fields &fields)
{
    model.traffic_seen = true;
    model.frame_seen = true;
    model.frame_has_verdict = false;
    model.frame_detail.clear();

    std::vector<uint8_t> frame = build_frame(fields);
    std::vector<uint8_t> wire = append_fcs(frame, fields.bad_fcs);
    uint64_t *port = model.counters.port[fields.port];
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
    } else if (!model.tracking) {
        reason = model.bypass_drop ? bypass_drop : bypass_pass;
    } else {
        table_request request = make_request(parsed, fields.tick, model.secret, model.table_bits);
        if (model.fingerprint_forced)
            request.fingerprint = model.forced_fingerprint;
        operation_events events;
        unsigned way;
        reason = model.table.apply(request, model.policy, events, &way);
        model.counters.add(events);
        model.frame_detail = " channel " + std::to_string(request.channel) + " set " +
                             std::to_string(request.set) + " fingerprint " +
                             std::to_string(request.fingerprint);
        if (way < ways_per_set)
            model.frame_detail += " way " + std::to_string(way);
    }

    model.counters.verdict[fields.port][reason]++;
    if (reason_passes(reason)) {
        model.counters.port[fields.port ^ 1][tx_frames]++;
        model.counters.port[fields.port ^ 1][tx_bytes] += wire.size();
    }
    model.frame_has_verdict = true;
    model.frame_reason = reason;
}

void check(tally &result, bool good, const std::string &where, const std::string &message)
{
    if (good) {
        result.passed++;
    } else {
        result.failed++;
        std::printf("%s: %s\n", where.c_str(), message.c_str());
    }
}

void run_file(const std::string &path, bool verbose, tally &result)
{
    std::ifstream input(path);
    if (!input) {
        std::printf("%s: error: cannot open\n", path.c_str());
        result.errors++;
        return;
    }

    case_model model;
    std::string line;
    unsigned number = 0;
    while (std::getline(input, line)) {
        number++;
        std::string where = path + ":" + std::to_string(number);
        std::vector<std::string> words = split_words(strip_comment(line));
        if (words.empty())
            continue;

        try {
            const std::string &command = words[0];
            if (command == "config") {
                apply_config(model, words);
            } else if (command == "frame") {
                apply_frame(model, read_frame_fields(words));
                if (verbose)
                    std::printf("%s: %s%s\n", where.c_str(),
                                model.frame_has_verdict ? reason_name(model.frame_reason).c_str()
                                                        : "NONE",
                                model.frame_detail.c_str());
            } else if (command == "expect") {
                if (words.size() != 2)
                    throw parse_error("expect takes one reason");
                unsigned reason = 0;
                bool none = words[1] == "NONE";
                if (!none && !reason_from_name(words[1], reason))
                    throw parse_error("unknown reason '" + words[1] + "'");
                if (!model.frame_seen)
                    throw parse_error("expect before any frame");
                std::string got = model.frame_has_verdict ? reason_name(model.frame_reason) : "NONE";
                bool good = none ? !model.frame_has_verdict
                                 : model.frame_has_verdict && model.frame_reason == reason;
                check(result, good, where, "expected " + words[1] + ", got " + got);
            } else if (command == "scan") {
                if (words.size() != 2 || words[1].compare(0, 5, "tick=") != 0)
                    throw parse_error("scan takes tick=T");
                model.traffic_seen = true;
                uint32_t tick = uint32_t(parse_number(words[1].substr(5), 0xffffffff));
                model.table.visit_all(tick, model.policy.timeout, model.counters, model.table_bits);
            } else if (command == "force") {
                if (words.size() != 3 || words[1] != "fingerprint")
                    throw parse_error("force takes fingerprint N");
                if (model.frame_seen)
                    throw parse_error("force fingerprint must come before any frame");
                model.fingerprint_forced = true;
                model.forced_fingerprint = unsigned(parse_number(words[2], (1u << fingerprint_bits) - 1));
            } else if (command == "expect_counter") {
                if (words.size() != 3)
                    throw parse_error("expect_counter takes a name and a value");
                unsigned address;
                if (!counter_from_name(words[1], address))
                    throw parse_error("unknown counter '" + words[1] + "'");
                uint64_t want = parse_number(words[2], UINT64_MAX);
                uint64_t have = model.counters.read(address);
                check(result, have == want, where,
                      counter_name(address) + " expected " + std::to_string(want) + ", got " +
                          std::to_string(have));
            } else {
                throw parse_error("unknown line '" + command + "'");
            }
        } catch (const parse_error &error) {
            // later lines would be judged against a wrong state
            std::printf("%s: error: %s\n", where.c_str(), error.what());
            result.errors++;
            return;
        }
    }
}

}

int run_frame(const std::vector<std::string> &arguments)
{
    try {
        std::vector<std::string> words = {"frame"};
        words.insert(words.end(), arguments.begin(), arguments.end());
        frame_fields fields = read_frame_fields(words);
        std::vector<uint8_t> frame = build_frame(fields);
        for (uint8_t byte : frame)
            std::printf("%02x", byte);
        std::printf("\n");
        return 0;
    } catch (const parse_error &problem) {
        std::fprintf(stderr, "refmodel frame: %s\n", problem.what());
        return 2;
    }
}

int run_cases(const std::vector<std::string> &arguments)
{
    bool verbose = false;
    std::vector<std::string> files;
    for (const std::string &argument : arguments) {
        if (argument == "-v" || argument == "--verbose")
            verbose = true;
        else
            files.push_back(argument);
    }
    if (files.empty()) {
        std::fprintf(stderr, "refmodel case: no case files given\n");
        return 2;
    }

    tally result;
    for (const std::string &file : files)
        run_file(file, verbose, result);
    // an unreadable line counts as failed, so that no summary looks clean after it
    if (result.errors)
        std::printf("%u error(s)\n", result.errors);
    std::printf("%u passed, %u failed\n", result.passed, result.failed + result.errors);
    return result.failed || result.errors ? 1 : 0;
}
