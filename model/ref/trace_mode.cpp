#include <algorithm>
#include <cstdio>
#include <fstream>
#include <map>
#include <set>
#include <unordered_map>

#include "frame.h"
#include "modes.h"
#include "text.h"
#include "tracker.h"

namespace {

// reset values, with tracking disabled until the host enables it
struct register_state {
    table_policy policy;
    bool bypass_drop = false;
    bool tracking = false;
    hash_secret secret;
    hash_secret pending_secret;
    unsigned table_bits = 20;
    unsigned pending_table_bits = 20;
    unsigned enables = 0;
};

const unsigned no_reason = 0xff;

struct design_request {
    bool present = false;
    uint32_t tick = 0;
    unsigned line = 0;
};

struct design_verdict {
    unsigned reason = no_reason;
    unsigned line = 0;
};

enum loss_kind { loss_fifo_overflow, loss_clock };

struct core_frame {
    unsigned send_line = 0;
    uint16_t wire_length = 0;
    uint32_t config = 0;
    parsed_frame parsed;

    bool requested = false;
    uint32_t tick = 0;
    bool given = false;
    uint8_t commits = 0;
    uint8_t expected = no_reason;
};

enum event_kind : uint8_t { commit_event, clear_event, preload_event, visit_event };

// a visit carries its set in seq, a preload the index of its file
struct trace_event {
    event_kind kind;
    uint8_t port_or_channel;
    uint32_t seq;
    unsigned line;
    uint32_t tick = 0;
    uint8_t expiries = 0;
};

struct trace_run {
    std::string stimulus_path;
    std::string trace_path;
    bool verbose = false;

    std::vector<uint64_t> write_times;
    std::vector<register_state> snapshots;

    std::vector<design_request> requests[4];
    std::map<std::pair<unsigned, unsigned>, std::pair<unsigned, unsigned>> givens;
    std::map<std::pair<unsigned, uint64_t>, std::pair<loss_kind, unsigned>> losses;
    unsigned bare_clock_losses[4] = {};
    bool fingerprint_forced = false;
    unsigned forced_fingerprint = 0;
    std::vector<trace_event> events;
    bool clear_lines = false;
    bool visit_lines = false;
    std::vector<std::string> preload_paths;
    std::vector<design_verdict> verdicts[4];
    std::map<unsigned, std::pair<uint64_t, unsigned>> counter_values;

    uint64_t sends[4] = {};
    std::vector<core_frame> frames[4];
    counter_bank counters;
    context_table table;

    unsigned errors = 0;
    unsigned passed = 0;
    unsigned failed = 0;

    std::string at_trace(unsigned line) const { return trace_path + ":" + std::to_string(line); }
    std::string at_stimulus(unsigned line) const { return stimulus_path + ":" + std::to_string(line); }

    void fail(const std::string &message)
    {
        failed++;
        std::printf("%s\n", message.c_str());
    }

    void error(const std::string &where, const std::string &message)
    {
        errors++;
        std::printf("%s: error: %s\n", where.c_str(), message.c_str());
    }
};

std::string frame_name(unsigned port, unsigned seq)
{
    return "port " + std::to_string(port) + " seq " + std::to_string(seq);
}

unsigned read_port(const std::string &text)
{
    return unsigned(parse_number(text, 3));
}

unsigned read_seq(const std::string &text)
{
    return unsigned(parse_number(text, 0x7fffffff));
}

// registers with no effect on verdicts or counters
const std::set<std::string> ignored_registers = {
    "TICK_PERIOD", "SCAN_INTERVAL", "GAP_BYTES", "GAP_AGE",    "TICK",
    "MDIO_COMMAND", "MDIO_DATA", "PHY_RESET", "INTERRUPT_STATUS", "INTERRUPT_ENABLE", "LED",
};

template <typename entry> entry &grow(std::vector<entry> &list, unsigned index)
{
    if (index >= list.size())
        list.resize(index + 1);
    return list[index];
}

void apply_register(register_state &state, const std::string &name, uint64_t value)
{
    if (name == "CONTROL") {
        bool enable = (value & 1) != 0;
        if (enable && !state.tracking) {
            state.secret = state.pending_secret;
            state.table_bits = state.pending_table_bits;
            state.enables++;
        }
        state.tracking = enable;
        state.policy.evict = (value & 2) != 0;
        state.bypass_drop = (value & 4) != 0;
    } else if (name == "TIMEOUT") {
        state.policy.timeout = std::max<uint32_t>(uint32_t(value & 0xffff), 1);
    } else if (name == "TABLE_BITS") {
        state.pending_table_bits = unsigned(std::min<uint64_t>(std::max<uint64_t>(value, 8), 20));
    } else if (name.size() == 9 && name.compare(0, 8, "HASH_KEY") == 0 && name[8] >= '0' &&
               name[8] <= '3') {
        state.pending_secret.word[name[8] - '0'] = uint32_t(value);
    } else if (name == "RESET") {
        throw parse_error("resets clear tables and counters, which the model does not follow");
    } else if (!ignored_registers.count(name)) {
        throw parse_error("register '" + name + "' is unknown to the model");
    }
}

void read_trace(trace_run &run)
{
    std::ifstream input(run.trace_path);
    if (!input) {
        run.error(run.trace_path, "cannot open");
        return;
    }

    std::string line;
    unsigned number = 0;
    while (std::getline(input, line)) {
        number++;
        std::vector<std::string> words = split_words(strip_comment(line));
        if (words.empty())
            continue;
        try {
            const std::string &command = words[0];
            if (command == "request") {
                if (words.size() != 4)
                    throw parse_error("request takes PORT SEQ TICK");
                design_request &request = grow(run.requests[read_port(words[1])], read_seq(words[2]));
                if (request.present)
                    throw parse_error("second request for one frame");
                request.present = true;
                request.tick = uint32_t(parse_number(words[3], 0xffffffff));
                request.line = number;
            } else if (command == "commit") {
                if (words.size() != 3)
                    throw parse_error("commit takes PORT SEQ");
                run.events.push_back({commit_event, uint8_t(read_port(words[1])), read_seq(words[2]), number});
            } else if (command == "clear") {
                if (words.size() != 2)
                    throw parse_error("clear takes CHANNEL");
                run.events.push_back({clear_event, uint8_t(parse_number(words[1], 3)), 0, number});
                run.clear_lines = true;
            } else if (command == "preload") {
                if (words.size() != 3)
                    throw parse_error("preload takes CHANNEL FILE");
                run.events.push_back({preload_event, uint8_t(parse_number(words[1], 3)),
                                      uint32_t(run.preload_paths.size()), number});
                run.preload_paths.push_back(words[2]);
            } else if (command == "visit") {
                if (words.size() != 5)
                    throw parse_error("visit takes CHANNEL SET TICK EXPIRIES");
                trace_event visit{visit_event, uint8_t(parse_number(words[1], 3)),
                                  uint32_t(parse_number(words[2], 0x3ffff)), number};
                visit.tick = uint32_t(parse_number(words[3], 0xffffffff));
                visit.expiries = uint8_t(parse_number(words[4], ways_per_set));
                run.events.push_back(visit);
                run.visit_lines = true;
            } else if (command == "given") {
                if (words.size() != 4)
                    throw parse_error("given takes PORT SEQ REASON");
                unsigned port = read_port(words[1]);
                if (words[3] == "FIFO_OVERFLOW" || words[3] == "CLOCK_LOSS") {
                    loss_kind kind = words[3] == "FIFO_OVERFLOW" ? loss_fifo_overflow : loss_clock;
                    if (kind == loss_clock && words[2] == "-") {
                        run.bare_clock_losses[port]++;
                    } else {
                        auto id = std::make_pair(port, parse_number(words[2], UINT64_MAX));
                        if (!run.losses.emplace(id, std::make_pair(kind, number)).second)
                            throw parse_error("second loss for one sent frame");
                    }
                } else {
                    unsigned reason;
                    if (!reason_from_name(words[3], reason) ||
                        (reason != hold_overflow && reason != bypass_pass && reason != bypass_drop))
                        throw parse_error("given reason must be HOLD_OVERFLOW, BYPASS_PASS, "
                                          "BYPASS_DROP, FIFO_OVERFLOW or CLOCK_LOSS");
                    auto id = std::make_pair(port, read_seq(words[2]));
                    if (!run.givens.emplace(id, std::make_pair(reason, number)).second)
                        throw parse_error("second given verdict for one frame");
                }
            } else if (command == "verdict") {
                if (words.size() != 4)
                    throw parse_error("verdict takes PORT SEQ REASON");
                unsigned reason;
                if (!reason_from_name(words[3], reason))
                    throw parse_error("unknown reason '" + words[3] + "'");
                design_verdict &verdict = grow(run.verdicts[read_port(words[1])], read_seq(words[2]));
                if (verdict.reason != no_reason)
                    throw parse_error("second verdict for one frame");
                verdict.reason = reason;
                verdict.line = number;
            } else if (command == "counter") {
                if (words.size() != 3)
                    throw parse_error("counter takes NAME VALUE");
                unsigned address;
                if (!counter_from_name(words[1], address))
                    throw parse_error("unknown counter '" + words[1] + "'");
                uint64_t value = parse_number(words[2], UINT64_MAX);
                if (!run.counter_values.emplace(address, std::make_pair(value, number)).second)
                    throw parse_error("counter read twice");
            } else {
                throw parse_error("unknown trace line '" + command + "'");
            }
        } catch (const parse_error &problem) {
            run.error(run.at_trace(number), problem.what());
        }
    }
}

void read_registers(trace_run &run)
{
    std::ifstream input(run.stimulus_path);
    if (!input) {
        run.error(run.stimulus_path, "cannot open");
        return;
    }

    run.write_times.push_back(0);
    run.snapshots.emplace_back();

    std::string line;
    unsigned number = 0;
    while (std::getline(input, line)) {
        number++;
        std::vector<std::string> words = split_words(strip_comment(line));
        if (words.empty() || words[0] != "register")
            continue;
        try {
            if (words.size() != 4)
                throw parse_error("register takes TIME_NS NAME VALUE");
            uint64_t time = parse_number(words[1], UINT64_MAX);
            if (time < run.write_times.back())
                throw parse_error("register write goes back in time");
            register_state next = run.snapshots.back();
            apply_register(next, words[2], parse_number(words[3], 0xffffffff));
            run.write_times.push_back(time);
            run.snapshots.push_back(next);
        } catch (const parse_error &problem) {
            run.error(run.at_stimulus(number), problem.what());
        }
    }
}

uint32_t config_at(const trace_run &run, uint64_t time)
{
    // a write in the same nanosecond as a send applies to that frame
    size_t index = std::upper_bound(run.write_times.begin(), run.write_times.end(), time) -
                   run.write_times.begin();
    return uint32_t(index - 1);
}

void receive(trace_run &run, unsigned port, uint64_t time, const std::vector<uint8_t> &bytes,
             bool bad_fcs, bool receive_error_flag, unsigned line)
{
    uint64_t *count = run.counters.port[port];
    uint64_t index = run.sends[port]++;
    auto loss = run.losses.find(std::make_pair(port, index));
    if (loss != run.losses.end()) {
        count[loss->second.first == loss_clock ? rx_clock_losses : rx_overflows]++;
        return;
    }

    std::vector<uint8_t> wire = append_fcs(bytes, bad_fcs);
    switch (receive_check(wire, receive_error_flag)) {
    case receive_error:
        count[rx_receive_errors]++;
        return;
    case receive_length_error:
        count[rx_length_errors]++;
        return;
    case receive_fcs_error:
        count[rx_fcs_errors]++;
        return;
    case receive_good:
        break;
    }
    count[rx_frames]++;
    count[rx_bytes] += wire.size();

    core_frame frame;
    frame.send_line = line;
    frame.wire_length = uint16_t(wire.size());
    frame.config = config_at(run, time);
    frame.parsed = parse_frame(bytes, port);
    run.frames[port].push_back(frame);
}

void read_sends(trace_run &run)
{
    std::ifstream input(run.stimulus_path);
    if (!input)
        return;

    for (unsigned port = 0; port < 4; port++)
        run.counters.port[port][rx_clock_losses] += run.bare_clock_losses[port];

    std::string line;
    unsigned number = 0;
    uint64_t last_time[4] = {};
    while (std::getline(input, line)) {
        number++;
        std::vector<std::string> words = split_words(strip_comment(line));
        if (words.empty() || words[0] == "register")
            continue;
        try {
            if (words[0] == "force") {
                if (words.size() != 3 || words[1] != "fingerprint")
                    throw parse_error("force takes fingerprint N");
                if (run.sends[0] + run.sends[1] + run.sends[2] + run.sends[3] != 0)
                    throw parse_error("force fingerprint must come before any send");
                run.fingerprint_forced = true;
                run.forced_fingerprint = unsigned(parse_number(words[2], (1u << fingerprint_bits) - 1));
                continue;
            }
            if (words[0] != "send")
                throw parse_error("unknown stimulus line '" + words[0] + "'");
            if (words.size() < 4 || words.size() > 6)
                throw parse_error("send takes PORT TIME_NS HEX and optional flags");
            unsigned port = read_port(words[1]);
            uint64_t time = parse_number(words[2], UINT64_MAX);
            std::vector<uint8_t> bytes = parse_hex_bytes(words[3]);
            bool bad_fcs = false, receive_error_flag = false;
            for (size_t i = 4; i < words.size(); i++) {
                if (words[i] == "fcs=bad")
                    bad_fcs = true;
                else if (words[i] == "rx_error")
                    receive_error_flag = true;
                else
                    throw parse_error("unknown send flag '" + words[i] + "'");
            }
            if (time < last_time[port])
                throw parse_error("send goes back in time on its port");
            last_time[port] = time;
            receive(run, port, time, bytes, bad_fcs, receive_error_flag, number);
        } catch (const parse_error &problem) {
            run.error(run.at_stimulus(number), problem.what());
        }
    }

    for (const auto &loss : run.losses)
        if (loss.first.second >= run.sends[loss.first.first])
            run.fail(run.at_trace(loss.second.second) + ": loss of a frame that was never sent");
}

core_frame *find_frame(trace_run &run, unsigned port, unsigned seq)
{
    return seq < run.frames[port].size() ? &run.frames[port][seq] : nullptr;
}

void attach_design_lines(trace_run &run)
{
    for (unsigned port = 0; port < 4; port++) {
        const core_frame *previous = nullptr;
        unsigned previous_seq = 0;
        for (unsigned seq = 0; seq < run.requests[port].size(); seq++) {
            const design_request &request = run.requests[port][seq];
            if (!request.present)
                continue;
            core_frame *frame = find_frame(run, port, seq);
            std::string where = run.at_trace(request.line);
            if (!frame) {
                run.fail(where + ": request for " + frame_name(port, seq) + ", which was never received");
                continue;
            }
            if (frame->parsed.kind != kind_fragment) {
                run.fail(where + ": request for " + frame_name(port, seq) +
                         ", which is not a well-formed fragment");
                continue;
            }
            frame->requested = true;
            frame->tick = request.tick;

            // stamps follow arrival on each port
            if (previous && int32_t(frame->tick - previous->tick) < 0)
                run.fail(where + ": tick " + std::to_string(frame->tick) +
                         " is older than the tick of seq " + std::to_string(previous_seq));
            previous = frame;
            previous_seq = seq;
        }
    }

    for (const auto &entry : run.givens) {
        unsigned port = entry.first.first, seq = entry.first.second;
        unsigned reason = entry.second.first;
        std::string where = run.at_trace(entry.second.second);
        core_frame *frame = find_frame(run, port, seq);
        if (!frame) {
            run.fail(where + ": given verdict for " + frame_name(port, seq) + ", which was never received");
            continue;
        }
        if (reason == hold_overflow && frame->requested)
            run.fail(where + ": HOLD_OVERFLOW given to " + frame_name(port, seq) +
                     ", which also sent a request");
        if (reason != hold_overflow) {
            if (frame->parsed.kind != kind_fragment) {
                run.fail(where + ": " + reason_name(reason) + " given to " + frame_name(port, seq) +
                         ", which is not a well-formed fragment");
                continue;
            }
            unsigned action = run.snapshots[frame->config].bypass_drop ? bypass_drop : bypass_pass;
            if (reason != action)
                run.fail(where + ": " + reason_name(reason) + " given to " + frame_name(port, seq) +
                         " while the bypass register selects " + reason_name(action));
        }
        frame->given = true;
        frame->expected = uint8_t(reason);
    }
}

// lowest tick of the commits from each event on, unwrapped to 64 bits in commit order
std::vector<int64_t> tick_floors(trace_run &run)
{
    std::vector<int64_t> floors(run.events.size() + 1, INT64_MAX);
    std::vector<int64_t> unwrapped(run.events.size(), INT64_MAX);
    bool started = false;
    int64_t previous = 0;
    for (size_t i = 0; i < run.events.size(); i++) {
        const trace_event &event = run.events[i];
        core_frame *frame = event.kind != commit_event ? nullptr : find_frame(run, event.port_or_channel, event.seq);
        if (!frame || !frame->requested)
            continue;
        previous = started ? previous + int32_t(frame->tick - uint32_t(previous)) : int64_t(frame->tick);
        started = true;
        unwrapped[i] = previous;
    }
    for (size_t i = run.events.size(); i-- > 0;)
        floors[i] = std::min(floors[i + 1], unwrapped[i]);
    return floors;
}

// one line of 128 hex digits per slot, word 15 first, replacing every record of the channel
void load_preload(trace_run &run, unsigned channel, const std::string &path, unsigned table_bits,
                  const std::string &where)
{
    std::ifstream input(path);
    if (!input) {
        run.fail(where + ": cannot open the preload " + path);
        return;
    }
    uint32_t slots = uint32_t(1) << table_bits;
    uint32_t slot = 0;
    std::string line;
    while (std::getline(input, line)) {
        if (slot >= slots || line.size() != 8 * record_words ||
            line.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos) {
            run.fail(where + ": line " + std::to_string(slot + 1) + " of " + path + " is not a record of the table");
            return;
        }
        context_record record;
        for (unsigned word = 0; word < record_words; word++)
            record.word[word] = uint32_t(std::stoul(line.substr(8 * (record_words - 1 - word), 8), nullptr, 16));
        run.table.write(channel, slot++, record);
    }
    if (slot != slots)
        run.fail(where + ": " + path + " holds " + std::to_string(slot) + " records, the table has " +
                 std::to_string(slots) + " slots");
}

void replay_commits(trace_run &run)
{
    std::unordered_map<uint64_t, unsigned> last_seq;
    unsigned enables_applied = 0;

    // the model stands in for the scanner with visits every 2^16 ticks, judged no later than
    // any commit still to come, because ages are 19-bit and only visits keep them below 2^18
    const int64_t visit_step = 1 << 16;
    std::vector<int64_t> floors = tick_floors(run);
    int64_t visited = floors[0];

    for (size_t index = 0; index < run.events.size(); index++) {
        const trace_event &event = run.events[index];
        if (event.kind == clear_event) {
            run.table.clear_channel(event.port_or_channel);
            continue;
        }

        // the last register state rules the preloads and visits, which come after every register write
        const register_state &last = run.snapshots.back();
        if (event.kind == preload_event) {
            load_preload(run, event.port_or_channel, run.preload_paths[event.seq], last.table_bits,
                         run.at_trace(event.line));
            continue;
        }
        if (event.kind == visit_event) {
            unsigned counted = run.table.visit(event.port_or_channel, event.seq, event.tick, last.policy.timeout);
            run.counters.expired_count += counted;
            if (counted != event.expiries)
                run.fail(run.at_trace(event.line) + ": visit of set " + std::to_string(event.seq) + " of channel " +
                         std::to_string(event.port_or_channel) + " counted " + std::to_string(event.expiries) +
                         " expiries, expected " + std::to_string(counted));
            continue;
        }

        unsigned port = event.port_or_channel, seq = event.seq;
        std::string where = run.at_trace(event.line);
        core_frame *frame = find_frame(run, port, seq);
        if (!frame) {
            run.fail(where + ": commit of " + frame_name(port, seq) + ", which was never received");
            continue;
        }
        if (frame->commits++ > 0) {
            run.fail(where + ": second commit of " + frame_name(port, seq));
            continue;
        }
        if (!frame->requested) {
            run.fail(where + ": commit of " + frame_name(port, seq) + ", which has no request");
            continue;
        }
        if (frame->given) {
            run.fail(where + ": commit of " + frame_name(port, seq) + ", which has a given verdict");
            continue;
        }

        // without clear lines the table is taken as cleared before the first frame sent after an enable
        const register_state &config = run.snapshots[frame->config];
        if (!run.clear_lines && config.enables > enables_applied) {
            run.table.clear();
            enables_applied = config.enables;
        }
        if (!config.tracking)
            run.fail(where + ": commit of " + frame_name(port, seq) + ", sent while tracking was off");

        while (!run.visit_lines && floors[index] - visited >= visit_step) {
            visited += visit_step;
            size_t busy = run.table.visit_all(uint32_t(visited + 1), config.policy.timeout, run.counters,
                                              config.table_bits);
            if (busy == 0)
                visited = floors[index];
        }

        table_request request = make_request(frame->parsed, frame->tick, config.secret, config.table_bits);
        if (run.fingerprint_forced)
            request.fingerprint = run.forced_fingerprint;
        uint64_t set = (uint64_t(port) << 40) | (uint64_t(request.channel) << 32) | request.set;
        auto previous = last_seq.find(set);
        if (previous != last_seq.end() && previous->second > seq)
            run.fail(where + ": " + frame_name(port, seq) + " committed after seq " +
                     std::to_string(previous->second) + " of the same port and table set");
        else
            last_seq[set] = seq;

        operation_events events;
        frame->expected = uint8_t(run.table.apply(request, config.policy, events));
        run.counters.add(events);
    }
}

void settle_frames(trace_run &run)
{
    for (unsigned port = 0; port < 4; port++) {
        for (unsigned seq = 0; seq < run.frames[port].size(); seq++) {
            core_frame &frame = run.frames[port][seq];
            if (frame.expected == no_reason) {
                if (frame.parsed.kind == kind_nonfragment)
                    frame.expected = pass_nonfragment;
                else if (frame.parsed.kind == kind_malformed)
                    frame.expected = malformed;
                else
                    run.fail(run.at_stimulus(frame.send_line) + ": fragment " + frame_name(port, seq) +
                             (frame.requested ? " was never committed" : " has no request"));
            }
            if (run.verbose)
                std::printf("%s: %s %s\n", run.at_stimulus(frame.send_line).c_str(),
                            frame_name(port, seq).c_str(),
                            frame.expected == no_reason ? "UNKNOWN" : reason_name(frame.expected).c_str());
            if (frame.expected == no_reason)
                continue;
            run.counters.verdict[port][frame.expected]++;
            if (reason_passes(frame.expected)) {
                run.counters.port[port ^ 1][tx_frames]++;
                run.counters.port[port ^ 1][tx_bytes] += frame.wire_length;
            }
        }
    }
}

void compare_verdicts(trace_run &run)
{
    for (unsigned port = 0; port < 4; port++) {
        for (unsigned seq = 0; seq < run.verdicts[port].size(); seq++) {
            const design_verdict &verdict = run.verdicts[port][seq];
            if (verdict.reason != no_reason && !find_frame(run, port, seq))
                run.fail(run.at_trace(verdict.line) + ": verdict for " + frame_name(port, seq) +
                         ", which was never received");
        }

        for (unsigned seq = 0; seq < run.frames[port].size(); seq++) {
            const core_frame &frame = run.frames[port][seq];
            design_verdict verdict;
            if (seq < run.verdicts[port].size())
                verdict = run.verdicts[port][seq];
            std::string expected = frame.expected == no_reason ? "unknown" : reason_name(frame.expected);
            if (verdict.reason == no_reason)
                run.fail(run.at_stimulus(frame.send_line) + ": " + frame_name(port, seq) +
                         " has no verdict, expected " + expected);
            else if (verdict.reason != frame.expected)
                run.fail(run.at_trace(verdict.line) + ": " + frame_name(port, seq) + " expected " +
                         expected + ", got " + reason_name(verdict.reason));
            else
                run.passed++;
        }
    }
}

void compare_counters(trace_run &run)
{
    // host registers are 32 bits wide
    for (unsigned address : counter_addresses()) {
        uint64_t model = run.counters.read(address) & 0xffffffff;
        auto found = run.counter_values.find(address);
        if (found == run.counter_values.end())
            run.fail(counter_name(address) + ": not read back, expected " + std::to_string(model));
        else if (found->second.first != model)
            run.fail(run.at_trace(found->second.second) + ": " + counter_name(address) + " expected " +
                     std::to_string(model) + ", got " + std::to_string(found->second.first));
        else
            run.passed++;
    }
}

}

int run_trace(const std::vector<std::string> &arguments)
{
    trace_run run;
    for (size_t i = 0; i < arguments.size(); i++) {
        if (arguments[i] == "--stimulus" && i + 1 < arguments.size()) {
            run.stimulus_path = arguments[++i];
        } else if (arguments[i] == "--trace" && i + 1 < arguments.size()) {
            run.trace_path = arguments[++i];
        } else if (arguments[i] == "-v" || arguments[i] == "--verbose") {
            run.verbose = true;
        } else {
            std::fprintf(stderr, "refmodel trace: unexpected argument '%s'\n", arguments[i].c_str());
            return 2;
        }
    }
    if (run.stimulus_path.empty() || run.trace_path.empty()) {
        std::fprintf(stderr, "refmodel trace: --stimulus FILE and --trace FILE are required\n");
        return 2;
    }

    // losses in the trace decide which sent frames reach the core, so it is read first
    read_trace(run);
    read_registers(run);
    if (!run.errors)
        read_sends(run);
    if (run.errors) {
        std::printf("%u error(s)\n", run.errors);
        std::printf("%u passed, %u failed\n", run.passed, run.failed + run.errors);
        return 1;
    }

    attach_design_lines(run);
    replay_commits(run);
    settle_frames(run);

    // once drained, the scanner expires every context still open, unless the trace gives its visits
    if (!run.visit_lines)
        run.counters.expired_count += run.table.count_state(state_open);

    compare_verdicts(run);
    compare_counters(run);
    std::printf("%u passed, %u failed\n", run.passed, run.failed);
    return run.failed ? 1 : 0;
}
