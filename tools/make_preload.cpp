#include <cstdio>
#include <fstream>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "text.h"
#include "tracker.h"

namespace {

// times in thirds of a nanosecond, so core cycles (32) and reference cycles (120) are whole
const int64_t core_cycle = 32;
const int64_t reference_cycle = 120;
const int64_t units_per_ns = 3;
const unsigned frame_end = 16;

// the flood runs at line rate on all four ports, whatever the case's own traffic
const int64_t wire_ns = 672;

struct preload_settings {
    unsigned table_bits = 20;
    uint32_t timeout = 1000;
    bool evict = false;
    hash_secret secret;
    int64_t tick_period = 25000;
    int64_t scan_interval = 352;
    uint32_t start_tick = 0;
    bool start_tick_given = false;

    uint64_t seed = 1;
    unsigned revolutions = 4;
    unsigned pairs = 0;
    bool preload_given = false;
};

void read_config(preload_settings &settings, const std::vector<std::string> &words)
{
    if (words.size() < 3)
        throw parse_error("config needs a name and a value");
    const std::string &name = words[1];
    if (name == "hash_key") {
        if (words.size() != 6)
            throw parse_error("config hash_key takes four words");
        for (int i = 0; i < 4; i++)
            settings.secret.word[i] = uint32_t(parse_number(words[2 + i], 0xffffffff));
    } else if (name == "table_bits") {
        settings.table_bits = unsigned(parse_number(words[2], 20));
        if (settings.table_bits < 8)
            throw parse_error("table_bits runs from 8 to 20");
    } else if (name == "timeout") {
        settings.timeout = std::max<uint32_t>(uint32_t(parse_number(words[2], 0xffff)), 1);
    } else if (name == "policy") {
        if (words[2] != "drop" && words[2] != "evict")
            throw parse_error("policy is drop or evict");
        settings.evict = words[2] == "evict";
    } else if (name == "tick_period") {
        settings.tick_period = int64_t(std::max<uint64_t>(parse_number(words[2], 0xffff), 16));
    } else if (name == "scan_interval") {
        settings.scan_interval = int64_t(std::max<uint64_t>(parse_number(words[2], 0xffff), 16));
    } else if (name == "start_tick") {
        settings.start_tick = uint32_t(parse_number(words[2], 0xffffffff));
        settings.start_tick_given = true;
    }
}

void read_preload(preload_settings &settings, const std::vector<std::string> &words)
{
    if (settings.preload_given)
        throw parse_error("a case has one preload line");
    settings.preload_given = true;
    for (size_t i = 1; i < words.size(); i++) {
        size_t equals = words[i].find('=');
        if (equals == std::string::npos)
            throw parse_error("field '" + words[i] + "' has no value");
        std::string name = words[i].substr(0, equals), value = words[i].substr(equals + 1);
        if (name == "seed")
            settings.seed = parse_number(value, UINT64_MAX);
        else if (name == "revolutions")
            settings.revolutions = unsigned(parse_number(value, 64));
        else if (name == "pairs")
            settings.pairs = unsigned(parse_number(value, 1000000));
        else
            throw parse_error("unknown preload field '" + name + "'");
    }
    if (settings.revolutions < 1)
        throw parse_error("preload needs at least one revolution");
}

preload_settings read_case(const std::string &path)
{
    std::ifstream input(path);
    if (!input)
        throw parse_error(path + ": cannot open");
    preload_settings settings;
    std::string line;
    unsigned number = 0;
    while (std::getline(input, line)) {
        number++;
        std::vector<std::string> words = split_words(strip_comment(line));
        if (words.empty())
            continue;
        try {
            if (words[0] == "config")
                read_config(settings, words);
            else if (words[0] == "preload")
                read_preload(settings, words);
        } catch (const parse_error &problem) {
            throw parse_error(path + ":" + std::to_string(number) + ": " + problem.what());
        }
    }
    if (!settings.preload_given)
        throw parse_error(path + ": no preload line");
    if (!settings.start_tick_given)
        throw parse_error(path + ": a preload needs config start_tick, the tick at which traffic starts");
    return settings;
}

int64_t floor_divide(int64_t value, int64_t divisor)
{
    return value >= 0 ? value / divisor : -((-value + divisor - 1) / divisor);
}

// the flood's keys: UDP first fragments from random 10/8 senders to random 192.168/16 hosts
struct key_source {
    std::mt19937_64 random;
    uint64_t index = 0;

    explicit key_source(uint64_t seed) : random(seed) {}

    datagram_key next()
    {
        datagram_key key;
        key.port = unsigned(index++ % 4);
        key.source = (10u << 24) | uint32_t(random() & 0xffffff);
        key.destination = (192u << 24) | (168u << 16) | uint32_t(random() & 0xffff);
        key.protocol = 17;
        key.identification = unsigned(random() & 0xffff);
        return key;
    }
};

table_request first_fragment(const datagram_key &key, const preload_settings &settings, uint32_t tick)
{
    table_position position = locate(key, settings.secret, settings.table_bits);
    table_request request;
    request.key = key_bits(key);
    request.channel = position.channel;
    request.set = position.set;
    request.fingerprint = position.fingerprint;
    request.start = 0;
    request.end = frame_end;
    request.ihl = 5;
    request.last = false;
    request.tick = tick;
    return request;
}

std::string record_hex(const context_record &record)
{
    char text[8 * record_words + 1];
    for (unsigned word = record_words; word-- > 0;)
        std::snprintf(text + 8 * (record_words - 1 - word), 9, "%08x", record.word[word]);
    return text;
}

struct flood_summary {
    uint64_t frames = 0;
    uint64_t visits = 0;
    uint64_t reasons[reason_count] = {};
    counter_bank counters;
};

// The flood runs from a table clear for whole scanner revolutions, so the
// scanner stands at set 0 when the run starts, as it does after the run's
// own clear.
void play_flood(context_table &table, const preload_settings &settings, flood_summary &summary)
{
    table_policy policy;
    policy.timeout = settings.timeout;
    policy.evict = settings.evict;

    uint32_t sets = uint32_t(1) << (settings.table_bits - 2);
    int64_t visit_step = settings.scan_interval * core_cycle;
    int64_t history = int64_t(settings.revolutions) * sets * visit_step;
    int64_t tick_length = settings.tick_period * reference_cycle;
    int64_t frame_step = wire_ns * units_per_ns / 4;
    auto tick_at = [&](int64_t time) {
        return uint32_t(int64_t(settings.start_tick) + floor_divide(time - history, tick_length));
    };

    key_source keys(settings.seed);
    int64_t next_visit = visit_step;
    uint64_t visit_index = 0;
    int64_t next_frame = 1000 * units_per_ns;

    // the last visit lands on the end of the history, and frames stop before it
    while (next_visit <= history) {
        if (next_frame < next_visit) {
            table_request request = first_fragment(keys.next(), settings, tick_at(next_frame));
            operation_events events;
            unsigned reason = table.apply(request, policy, events);
            summary.reasons[reason]++;
            summary.counters.add(events);
            summary.frames++;
            next_frame += frame_step;
        } else {
            uint32_t set = uint32_t(visit_index % sets);
            uint32_t tick = tick_at(next_visit);
            for (unsigned channel = 0; channel < 4; channel++)
                summary.counters.expired_count += table.visit(channel, set, tick, settings.timeout);
            summary.visits++;
            visit_index++;
            next_visit += visit_step;
        }
    }
}

void write_channels(const context_table &table, const preload_settings &settings, const std::string &folder)
{
    uint32_t slots = uint32_t(1) << settings.table_bits;
    for (unsigned channel = 0; channel < 4; channel++) {
        std::string path = folder + "/channel" + std::to_string(channel) + ".hex";
        FILE *output = std::fopen(path.c_str(), "w");
        if (!output)
            throw parse_error(path + ": cannot write");
        for (uint32_t slot = 0; slot < slots; slot++) {
            std::string line = record_hex(table.read(channel, slot)) + "\n";
            std::fwrite(line.data(), 1, line.size(), output);
        }
        if (std::fclose(output) != 0)
            throw parse_error(path + ": write failed");
    }
}

// keys whose first fragment, arriving when the run starts, takes way 1, 2 or 3 of a set no other key uses
void write_pairs(const context_table &table, const preload_settings &settings, const std::string &folder)
{
    table_policy policy;
    policy.timeout = settings.timeout;
    policy.evict = settings.evict;

    std::string path = folder + "/pairs.keys";
    FILE *output = std::fopen(path.c_str(), "w");
    if (!output)
        throw parse_error(path + ": cannot write");
    key_source keys(settings.seed ^ 0x5a5a5a5a5a5a5a5aull);
    std::set<uint64_t> used;
    unsigned found = 0;
    uint64_t tried = 0;
    while (found < settings.pairs) {
        if (++tried > 1000ull * settings.pairs + 1000000)
            throw parse_error("too few keys take way 1, 2 or 3");
        // the ports follow the order of the keys found, so they stay in turn
        datagram_key key = keys.next();
        key.port = found % 4;
        table_request request = first_fragment(key, settings, settings.start_tick);
        uint64_t place = (uint64_t(request.channel) << 32) | request.set;
        if (used.count(place))
            continue;
        set_decision decision = decide_set(table.read_head(request.channel, request.set), request, policy, 0, 0);
        if (decision.action != action_new || decision.way == 0)
            continue;
        used.insert(place);
        std::fprintf(output, "%u %s %s 17 %u %u %u %u\n", key.port, format_address(key.source).c_str(),
                     format_address(key.destination).c_str(), key.identification, request.channel,
                     request.set, decision.way);
        found++;
    }
    if (std::fclose(output) != 0)
        throw parse_error(path + ": write failed");
}

const char *const state_names[5] = {"free", "open", "complete", "dropped", "expired"};

void write_summary(const context_table &table, const preload_settings &settings, const flood_summary &summary,
                   const std::string &folder)
{
    std::string path = folder + "/summary";
    FILE *output = std::fopen(path.c_str(), "w");
    if (!output)
        throw parse_error(path + ": cannot write");

    std::fprintf(output, "table_bits %u timeout %u policy %s start_tick %u seed %llu revolutions %u\n",
                 settings.table_bits, settings.timeout, settings.evict ? "evict" : "drop", settings.start_tick,
                 (unsigned long long)settings.seed, settings.revolutions);
    std::fprintf(output, "flood %llu frames, %llu visits per channel\n", (unsigned long long)summary.frames,
                 (unsigned long long)summary.visits);
    for (unsigned reason = 0; reason < reason_count; reason++)
        if (summary.reasons[reason])
            std::fprintf(output, "verdict %s %llu\n", reason_name(reason).c_str(),
                         (unsigned long long)summary.reasons[reason]);
    std::fprintf(output, "events expired %llu evicted %llu takeover %llu\n",
                 (unsigned long long)summary.counters.expired_count,
                 (unsigned long long)summary.counters.evicted_count,
                 (unsigned long long)summary.counters.takeover_count);

    // stored states by way, and ages at the start tick in tenths of the timeout
    uint64_t states[ways_per_set][5] = {};
    std::map<unsigned, uint64_t> ages[ways_per_set];
    uint64_t open_past_timeout = 0;
    uint32_t sets = uint32_t(1) << (settings.table_bits - 2);
    for (unsigned channel = 0; channel < 4; channel++) {
        for (uint32_t set = 0; set < sets; set++) {
            context_record head = table.read_head(channel, set);
            for (unsigned way = 0; way < ways_per_set; way++) {
                unsigned state = head.way_state(way);
                states[way][state < 5 ? state : 0]++;
                if (state == state_free)
                    continue;
                uint32_t age = way_age(settings.start_tick, head.way_created(way));
                ages[way][10 * age / settings.timeout]++;
                open_past_timeout += state == state_open && age >= settings.timeout;
            }
        }
    }
    for (unsigned way = 0; way < ways_per_set; way++) {
        std::fprintf(output, "way %u", way);
        for (unsigned state = 0; state < 5; state++)
            std::fprintf(output, " %s %llu", state_names[state], (unsigned long long)states[way][state]);
        std::fprintf(output, "\n");
    }
    std::fprintf(output, "open past the timeout %llu\n", (unsigned long long)open_past_timeout);
    std::fprintf(output, "age in tenths of the timeout, by way:");
    for (unsigned tenth = 0; tenth < 40; tenth++) {
        bool any = false;
        for (unsigned way = 0; way < ways_per_set; way++)
            any = any || ages[way].count(tenth);
        if (!any)
            continue;
        std::fprintf(output, "\n  %2u", tenth);
        for (unsigned way = 0; way < ways_per_set; way++)
            std::fprintf(output, " %8llu",
                         (unsigned long long)(ages[way].count(tenth) ? ages[way].at(tenth) : 0));
    }
    std::fprintf(output, "\n");
    if (std::fclose(output) != 0)
        throw parse_error(path + ": write failed");
}

}

int main(int argc, char **argv)
{
    std::vector<std::string> arguments(argv + 1, argv + argc);
    std::string case_path, folder;
    for (size_t i = 0; i < arguments.size(); i++) {
        if (arguments[i] == "-o" && i + 1 < arguments.size())
            folder = arguments[++i];
        else if (case_path.empty())
            case_path = arguments[i];
        else
            folder.clear(), case_path.clear(), i = arguments.size();
    }
    if (case_path.empty() || folder.empty()) {
        std::fprintf(stderr, "usage: make_preload CASE -o FOLDER\n");
        return 2;
    }

    try {
        preload_settings settings = read_case(case_path);
        context_table table;
        flood_summary summary;
        table.clear(settings.table_bits);
        play_flood(table, settings, summary);
        write_channels(table, settings, folder);
        if (settings.pairs)
            write_pairs(table, settings, folder);
        write_summary(table, settings, summary, folder);
    } catch (const std::exception &problem) {
        std::fprintf(stderr, "make_preload: %s\n", problem.what());
        return 1;
    }
    return 0;
}
