#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <unordered_map>
#include <vector>

#include "Vcache_bank.h"
#include "verilated.h"

#include "text.h"
#include "tracker.h"

namespace {

const unsigned none = ~0u;
const unsigned cache_sets = 128;
const unsigned ways = ways_per_set;

Vcache_bank *dut;
uint64_t cycle;
unsigned errors;
unsigned stop_after;
std::mt19937_64 generator(2026);

unsigned pick(unsigned limit)
{
    return unsigned(generator() % limit);
}

void error(const std::string &message)
{
    errors++;
    if (errors <= 40)
        std::printf("ERROR cycle %llu: %s\n", (unsigned long long)cycle, message.c_str());
    if (stop_after && errors >= stop_after) {
        std::printf("stopped after %u errors\ntest failed\n", errors);
        std::exit(1);
    }
}

template <size_t words> void put_bits(VlWide<words> &wide, unsigned low, unsigned width, uint64_t value)
{
    for (unsigned i = 0; i < width; i++) {
        unsigned bit = low + i;
        uint32_t mask = 1u << (bit % 32);
        if ((value >> i) & 1)
            wide[bit / 32] |= mask;
        else
            wide[bit / 32] &= ~mask;
    }
}

// bench settings, driven into the bank

struct settings {
    uint32_t timeout = 60000;
    bool evict = false;
    bool bypass_drop = false;
    unsigned table_bits = 14;
    unsigned scan_interval = 0xffff;
    uint32_t tick = 1000;
    bool channel_ready = false;
};

settings now;
bool reset_active = true;
bool clear_pulse = false;
unsigned tick_period = 0;

unsigned table_sets()
{
    return 1u << (now.table_bits - 2);
}

// frames and the crossbar queues

struct frame_entry {
    table_request request;
    unsigned port = 0;
    unsigned hold = none;
    uint64_t sequence = 0;
    uint32_t pushed_tick = 0;
    uint64_t pushed_cycle = 0;
    uint64_t sent_cycle = 0;
    bool popped = false;
    uint64_t popped_cycle = 0;
    bool may_bypass = false;
    bool committed = false;
    uint64_t commit_number = 0;
    bool answered = false;
    uint64_t answered_cycle = 0;
    bool lost = false;
    unsigned reason = 0;
    unsigned way = none;
    unsigned expiry_events = 0;
    bool evicted = false;
    bool took_over = false;
};

std::vector<frame_entry> frames;
uint64_t commits_seen = 0;
std::deque<unsigned> backlog[4];
std::deque<unsigned> crossbar[4];
unsigned hold_owner[4][256];
unsigned next_hold[4];
uint64_t next_sequence[4];
std::map<std::pair<unsigned, uint32_t>, std::set<uint64_t>> outstanding;
uint64_t frames_sent;
uint64_t frames_answered;
uint64_t frames_lost;
uint64_t bypass_verdicts;
uint64_t longest_wait;
uint64_t late_frames;
std::map<uint32_t, unsigned> pops_per_set;

uint128 make_key(unsigned port, unsigned datagram)
{
    uint128 key = port & 3;
    key |= uint128(0x0a000001u + (datagram >> 16)) << 14;
    key |= uint128(0x0a000002u) << 46;
    key |= uint128(17) << 78;
    key |= uint128(datagram & 0xffff) << 86;
    return key;
}

unsigned send(unsigned port, unsigned datagram, uint32_t set, unsigned fingerprint, unsigned start_units,
              unsigned bytes, bool last)
{
    frame_entry frame;
    frame.port = port;
    frame.sent_cycle = cycle;
    frame.sequence = next_sequence[port]++;
    frame.request.key = make_key(port, datagram);
    frame.request.channel = 0;
    frame.request.set = set;
    frame.request.fingerprint = fingerprint;
    frame.request.start = start_units;
    frame.request.end = 8 * start_units + bytes;
    frame.request.ihl = 5;
    frame.request.last = last;
    frames.push_back(frame);
    unsigned id = unsigned(frames.size() - 1);
    backlog[port].push_back(id);
    outstanding[{port, set}].insert(frame.sequence);
    frames_sent++;
    return id;
}

// the behavioural SDRAM controller and its backdoor memory

struct half_state {
    bool defined = false;
    uint64_t epoch = 0;
};

struct slot_memory {
    uint32_t word[16] = {};
    half_state half[2];
};

struct command_entry {
    unsigned op;
    unsigned halves;
    uint32_t slot;
    uint64_t epoch;
};

struct pushed_word {
    uint32_t value;
    uint64_t cycle;
};

std::unordered_map<uint32_t, slot_memory> memory;
std::deque<command_entry> commands;
std::deque<pushed_word> write_words;
size_t claimed_words;
std::deque<std::pair<uint32_t, bool>> read_words;
unsigned execute_wait;
uint64_t epoch = 1;
uint32_t zero_next;
bool stall_reads;
bool random_stalls;
bool verdict_stalls;
bool hold_commands;
bool hold_verdicts;
unsigned command_capacity = 48;
uint64_t words_pushed;
uint64_t words_claimed;

// writes accepted while a window of pushed words is watched
uint64_t window_first = ~0ull;
uint64_t window_last;
unsigned window_writes;
uint64_t window_words;

bool command_ready_register;
bool write_ready_register;
bool read_valid_register;
bool verdict_ready_register;

uint32_t garbage(uint32_t slot, unsigned word)
{
    return 0xdead0000u ^ (slot * 16 + word) ^ uint32_t(epoch << 20);
}

uint32_t stored_word(uint32_t slot, unsigned word)
{
    auto found = memory.find(slot);
    if (found == memory.end() || !found->second.half[word / 8].defined)
        return garbage(slot, word);
    return found->second.word[word];
}

// command counts, per scenario

enum command_kind : unsigned {
    head_fill,
    body_fill,
    record_fill,
    head_writeback,
    body_writeback,
    record_writeback,
    zero_write,
    kind_count,
};

const char *const kind_names[kind_count] = {
    "head fills", "way 0 fills", "way 1-3 fills", "head writebacks", "way 0 writebacks", "way 1-3 writebacks",
    "zero writes",
};

uint64_t kind_total[kind_count];
uint64_t reads_half[2];
std::set<uint32_t> *filled_sets;

// the reference model, run in the bank's commit order

context_table table;
counter_bank model_counters;
uint64_t model_frame_expiries;
uint64_t model_visit_expiries;
uint64_t hardware_frame_expiries;
uint64_t hardware_visit_expiries;
uint64_t hardware_evictions;
uint64_t hardware_takeovers;
unsigned largest_visit_count;
uint64_t commits;
unsigned flushes_since_clear;
unsigned next_flush_tag;
unsigned flush_tag_base = 16;
unsigned flush_tag_limit = 32;
unsigned flush_datagram = 900000;

struct snapshot {
    uint64_t cycle;
    context_record record;
};

std::unordered_map<uint32_t, std::deque<snapshot>> history;

void remember(uint32_t slot)
{
    std::deque<snapshot> &list = history[slot];
    context_record record = table.read(0, slot);
    if (!list.empty() && list.back().record.same_as(record))
        return;
    list.push_back({cycle, record});
    if (list.size() > 24)
        list.pop_front();
}

void remember_all_heads()
{
    std::vector<uint32_t> slots;
    for (const auto &entry : history)
        if (entry.first % ways == 0)
            slots.push_back(entry.first);
    for (uint32_t slot : slots)
        remember(slot);
}

context_record version_before(uint32_t slot, uint64_t when)
{
    auto found = history.find(slot);
    context_record result;
    if (found == history.end())
        return result;
    for (const snapshot &entry : found->second)
        if (entry.cycle < when)
            result = entry.record;
    return result;
}

table_policy policy()
{
    table_policy result;
    result.timeout = now.timeout;
    result.evict = now.evict;
    return result;
}

// a visit can have made a head's stored state older than the model's, never anything else
bool state_allowed(unsigned model_state, unsigned hardware_state, uint32_t age)
{
    if (hardware_state == model_state)
        return true;
    if (model_state == state_open && hardware_state == state_expired && age >= now.timeout)
        return true;
    return model_state != state_free && hardware_state == state_free && age >= 2ull * now.timeout;
}

std::string show_half(const uint32_t *words)
{
    std::string text;
    for (int w = 7; w >= 0; w--)
        text += format_hex(words[w], 8).substr(2) + (w ? "_" : "");
    return text;
}

void check_writeback(const command_entry &command, size_t first_word)
{
    uint64_t pushed = write_words[first_word].cycle;
    context_record want = version_before(command.slot, pushed);
    size_t index = first_word;
    for (unsigned half = 0; half < 2; half++) {
        if (!((command.halves >> half) & 1))
            continue;
        context_record have;
        for (unsigned w = 0; w < 8; w++)
            have.word[8 * half + w] = write_words[index + w].value;
        index += 8;
        bool good = true;
        if (half == 1 && command.slot % ways == 0) {
            context_record relaxed = have;
            for (unsigned way = 0; way < ways; way++) {
                uint32_t age = way_age(now.tick, want.way_created(way));
                if (state_allowed(want.way_state(way), have.way_state(way), age))
                    relaxed.set_way_state(way, want.way_state(way));
            }
            for (unsigned w = 8; w < 16; w++)
                good = good && relaxed.word[w] == want.word[w];
        } else {
            for (unsigned w = 8 * half; w < 8 * half + 8; w++)
                good = good && have.word[w] == want.word[w];
        }
        if (!good)
            error("writeback of set " + std::to_string(command.slot / ways) + " way " +
                  std::to_string(command.slot % ways) + " half " + std::to_string(half) +
                  " differs from the model\n  want " + show_half(want.word + 8 * half) + "\n  have " +
                  show_half(have.word + 8 * half));
    }
}

void accept_command(unsigned op, unsigned halves, uint32_t slot)
{
    uint32_t set = slot / ways;
    unsigned way = slot % ways;
    std::string name = "command op " + std::to_string(op) + " halves " + std::to_string(halves) + " set " +
                       std::to_string(set) + " way " + std::to_string(way);
    if (set >= table_sets())
        error(name + ": set outside the table");
    if (halves == 0 || op == 3)
        error(name + ": never issued");

    unsigned kind = kind_count;
    if (op == 0) {
        if (halves == 2 && way == 0)
            kind = head_fill;
        else if (halves == 1 && way == 0)
            kind = body_fill;
        else if (halves == 3 && way != 0)
            kind = record_fill;
    } else if (op == 1) {
        if (halves == 2 && way == 0)
            kind = head_writeback;
        else if (halves == 1 && way == 0)
            kind = body_writeback;
        else if (halves == 3 && way != 0)
            kind = record_writeback;
    } else if (op == 2 && halves == 2 && way == 0) {
        kind = zero_write;
    }
    if (kind == kind_count)
        error(name + ": not a form the table uses");
    else
        kind_total[kind]++;

    for (unsigned half = 0; half < 2; half++)
        if (op == 0 && ((halves >> half) & 1))
            reads_half[half]++;
    if (kind == head_fill && filled_sets)
        filled_sets->insert(set);

    if (op == 1) {
        size_t needed = 8 * size_t(__builtin_popcount(halves ? halves : 3));
        if (write_words.size() < claimed_words + needed) {
            error(name + ": write before its data");
        } else {
            check_writeback({op, halves, slot, epoch}, claimed_words);
            claimed_words += needed;
            if (words_claimed >= window_first && words_claimed + needed <= window_last) {
                window_writes++;
                window_words += needed;
            }
            words_claimed += needed;
        }
    }
    if (op == 2) {
        if (set == 0)
            epoch++;
        else if (set != zero_next)
            error(name + ": zero write out of order, expected set " + std::to_string(zero_next));
        zero_next = set + 1;
        if (dut->tracking)
            error(name + ": zero write while tracking");
    }
    commands.push_back({op, halves, slot, epoch});
}

void execute_commands()
{
    if (execute_wait > 0) {
        execute_wait--;
        return;
    }
    if (commands.empty())
        return;
    command_entry command = commands.front();
    unsigned halves = command.halves ? command.halves : 3;
    unsigned words = 8 * unsigned(__builtin_popcount(halves));
    slot_memory &slot = memory[command.slot];
    if (command.op == 1) {
        if (write_words.size() < words)
            return;
        for (unsigned half = 0; half < 2; half++) {
            if (!((halves >> half) & 1))
                continue;
            for (unsigned w = 0; w < 8; w++) {
                slot.word[8 * half + w] = write_words.front().value;
                write_words.pop_front();
            }
            slot.half[half] = {true, command.epoch};
        }
        claimed_words -= words;
    } else if (command.op == 2) {
        for (unsigned half = 0; half < 2; half++) {
            if (!((halves >> half) & 1))
                continue;
            for (unsigned w = 0; w < 8; w++)
                slot.word[8 * half + w] = 0;
            slot.half[half] = {true, command.epoch};
        }
    } else {
        if (stall_reads || read_words.size() + words > 64)
            return;
        for (unsigned half = 0; half < 2; half++) {
            if (!((halves >> half) & 1))
                continue;
            if (!slot.half[half].defined)
                error("read of set " + std::to_string(command.slot / ways) + " way " +
                      std::to_string(command.slot % ways) + " half " + std::to_string(half) +
                      ", which holds no written data");
            else if (slot.half[half].epoch < command.epoch)
                error("read of set " + std::to_string(command.slot / ways) + " way " +
                      std::to_string(command.slot % ways) + " half " + std::to_string(half) +
                      ", last written before the clear");
            for (unsigned w = 0; w < 8; w++)
                read_words.push_back({stored_word(command.slot, 8 * half + w), false});
        }
        read_words.back().second = true;
    }
    commands.pop_front();
    execute_wait = (command.op == 2 ? 1 : words / 2) + (random_stalls ? pick(8) : 0);
}

void lose_channel()
{
    words_claimed += write_words.size() - claimed_words;
    commands.clear();
    write_words.clear();
    read_words.clear();
    claimed_words = 0;
    execute_wait = 0;
    memory.clear();
}

// the monitor of the bank's outputs

bool was_clearing;
bool was_tracking;

void commit(unsigned port, unsigned hold, unsigned expired_count, bool evicted, bool takeover)
{
    commits++;
    unsigned id = hold_owner[port][hold];
    std::string name = "commit of port " + std::to_string(port) + " hold " + std::to_string(hold);
    if (id == none) {
        error(name + ": no such frame waits");
        return;
    }
    frame_entry &frame = frames[id];
    if (frame.committed || !frame.popped) {
        error(name + (frame.committed ? ": committed twice" : ": committed before it left the crossbar"));
        return;
    }
    if (dut->clearing)
        error(name + ": committed while clearing");

    std::set<uint64_t> &waiting = outstanding[{port, frame.request.set}];
    if (waiting.empty() || *waiting.begin() != frame.sequence)
        error(name + ": applied ahead of an earlier frame of its port for set " +
              std::to_string(frame.request.set));
    waiting.erase(frame.sequence);

    operation_events events;
    unsigned way;
    frame.reason = table.apply(frame.request, policy(), events, &way);
    frame.way = way;
    frame.expiry_events = expired_count;
    frame.evicted = evicted;
    frame.took_over = takeover;
    frame.committed = true;
    frame.commit_number = commits_seen++;
    model_counters.add(events);
    model_counters.verdict[port][frame.reason]++;
    model_frame_expiries += events.expiry;
    hardware_frame_expiries += expired_count;
    for (unsigned w = 0; w < ways; w++)
        remember(slot_number(frame.request.set, w));

    // a visit may have counted a frame's expiry first
    bool expiry_good = hardware_visit_expiries == 0 ? expired_count == events.expiry
                                                    : expired_count <= events.expiry;
    if (!expiry_good || evicted != events.eviction || takeover != events.takeover)
        error(name + " on set " + std::to_string(frame.request.set) + ": events " + std::to_string(expired_count) +
              std::to_string(evicted) + std::to_string(takeover) + ", model " + std::to_string(events.expiry) +
              std::to_string(events.eviction) + std::to_string(events.takeover));
}

void verdict(unsigned value)
{
    unsigned port = value & 3;
    unsigned hold = (value >> 2) & 0xff;
    unsigned reason = value >> 10;
    unsigned id = hold_owner[port][hold];
    std::string name = "verdict " + reason_name(reason) + " for port " + std::to_string(port) + " hold " +
                       std::to_string(hold);
    if (id == none) {
        error(name + ": no such frame waits");
        return;
    }
    frame_entry &frame = frames[id];
    if (!frame.popped)
        error(name + ": the frame is still in the crossbar");
    if (frame.committed) {
        if (reason != frame.reason)
            error(name + " on set " + std::to_string(frame.request.set) + ": model gives " +
                  reason_name(frame.reason));
    } else {
        unsigned want = now.bypass_drop ? bypass_drop : bypass_pass;
        if (reason != want)
            error(name + ": not committed, so " + reason_name(want) + " was due");
        else if (!frame.may_bypass)
            error(name + ": the channel tracked all the while the frame waited");
        outstanding[{port, frame.request.set}].erase(frame.sequence);
        bypass_verdicts++;
    }
    frame.answered = true;
    frame.answered_cycle = cycle;
    hold_owner[port][hold] = none;
    frames_answered++;
}

bool cleared_since_reset;

void clear_started()
{
    cleared_since_reset = true;
    table.clear_channel(0, now.table_bits);
    remember_all_heads();
    flushes_since_clear = 0;
    next_flush_tag = flush_tag_base;
}

// one clock cycle

VlWide<6> payload_register;
unsigned payload_port_seen;
unsigned pops_seen;

void sample()
{
    unsigned pops = dut->head_pop;
    pops_seen = pops;
    for (unsigned port = 0; port < 4; port++) {
        if (!((pops >> port) & 1))
            continue;
        if (!((dut->head_valid >> port) & 1) || crossbar[port].empty()) {
            error("pop of port " + std::to_string(port) + " without a head");
            continue;
        }
        frame_entry &frame = frames[crossbar[port].front()];
        frame.popped = true;
        frame.popped_cycle = cycle;
        frame.may_bypass = frame.may_bypass || !dut->tracking;
        pops_per_set[frame.request.set]++;
        longest_wait = std::max(longest_wait, cycle - frame.pushed_cycle);
        if (now.tick - frame.pushed_tick > 1 && late_frames++ == 0)
            error("port " + std::to_string(port) + " hold " + std::to_string(frame.hold) + " waited from tick " +
                  std::to_string(frame.pushed_tick) + " to " + std::to_string(now.tick) +
                  " in the crossbar, past the one-tick bound");
    }

    unsigned expired_count = dut->event_expired;
    if (dut->commit_valid)
        commit(dut->commit_port, dut->commit_hold_slot, expired_count, dut->event_evicted, dut->event_takeover);
    else {
        if (expired_count > 4)
            error("expiry count " + std::to_string(expired_count));
        hardware_visit_expiries += expired_count;
        largest_visit_count = std::max(largest_visit_count, expired_count);
        if (dut->event_evicted || dut->event_takeover)
            error("eviction or takeover without a commit");
    }
    hardware_evictions += dut->event_evicted;
    hardware_takeovers += dut->event_takeover;

    if (dut->verdict_valid && verdict_ready_register)
        verdict(dut->verdict);

    payload_port_seen = dut->payload_port;

    if (dut->command_valid && command_ready_register)
        accept_command(dut->command_op, dut->command_halves, dut->command_slot);
    if (dut->write_data_valid && write_ready_register) {
        write_words.push_back({dut->write_data, cycle});
        words_pushed++;
    }
    if (read_valid_register && dut->read_data_ready)
        read_words.pop_front();

    if (dut->clearing && !was_clearing)
        clear_started();
    if (!dut->tracking && was_tracking)
        for (unsigned port = 0; port < 4; port++)
            for (unsigned id : hold_owner[port])
                if (id != none)
                    frames[id].may_bypass = true;
    if (dut->tracking && dut->clearing)
        error("tracking while clearing");
    if (!dut->clearing && was_clearing && zero_next != table_sets())
        error("clear ended after zero writes up to set " + std::to_string(zero_next) + " of " +
              std::to_string(table_sets()));
    was_clearing = dut->clearing;
    was_tracking = dut->tracking;
}

void drive_heads()
{
    VlWide<6> fields;
    for (unsigned i = 0; i < 6; i++)
        fields[i] = 0;
    unsigned valid = 0;
    for (unsigned port = 0; port < 4; port++) {
        if (crossbar[port].empty())
            continue;
        const frame_entry &frame = frames[crossbar[port].front()];
        valid |= 1u << port;
        unsigned base = 43 * port;
        put_bits(fields, base, 18, frame.request.set);
        put_bits(fields, base + 18, 2, uint64_t(frame.request.key & 3));
        put_bits(fields, base + 20, 8, frame.hold);
        put_bits(fields, base + 28, 15, frame.request.fingerprint);
    }
    dut->head_valid = valid;
    dut->head_fields = fields;
}

VlWide<6> payload_of(unsigned port)
{
    VlWide<6> payload;
    if (crossbar[port].empty()) {
        // an empty queue's block RAM word is never to be used
        for (unsigned i = 0; i < 6; i++)
            payload[i] = uint32_t(generator());
        return payload;
    }
    for (unsigned i = 0; i < 6; i++)
        payload[i] = 0;
    const frame_entry &frame = frames[crossbar[port].front()];
    put_bits(payload, 0, 64, uint64_t(frame.request.key));
    put_bits(payload, 64, 38, uint64_t(frame.request.key >> 64));
    put_bits(payload, 102, 13, frame.request.start);
    put_bits(payload, 115, 17, frame.request.end);
    put_bits(payload, 132, 4, frame.request.ihl);
    put_bits(payload, 136, 1, frame.request.last);
    put_bits(payload, 137, 32, frame.request.tick);
    put_bits(payload, 169, 8, frame.hold);
    return payload;
}

void update()
{
    // the crossbar's payload read names the head before this edge's pop
    payload_register = payload_of(payload_port_seen);
    for (unsigned port = 0; port < 4; port++)
        if (((pops_seen >> port) & 1) && !crossbar[port].empty())
            crossbar[port].pop_front();
    for (unsigned port = 0; port < 4 && !reset_active; port++) {
        if (crossbar[port].size() >= 4 || backlog[port].empty())
            continue;
        unsigned hold = next_hold[port];
        if (hold_owner[port][hold] != none)
            continue;
        unsigned id = backlog[port].front();
        backlog[port].pop_front();
        frame_entry &frame = frames[id];
        frame.hold = hold;
        frame.pushed_tick = now.tick;
        frame.pushed_cycle = cycle;
        frame.request.tick = now.tick;
        hold_owner[port][hold] = id;
        next_hold[port] = (hold + 1) % 256;
        crossbar[port].push_back(id);
    }

    // controller
    if (!now.channel_ready)
        lose_channel();
    else
        execute_commands();
    bool stall = random_stalls && pick(4) == 0;
    command_ready_register = now.channel_ready && commands.size() < command_capacity && !stall && !hold_commands;
    write_ready_register = now.channel_ready && !(random_stalls && pick(4) == 0);
    read_valid_register = now.channel_ready && !read_words.empty() && !(random_stalls && pick(4) == 0);
    verdict_ready_register = !(verdict_stalls && pick(5) == 0) && !hold_verdicts;

    if (tick_period && cycle % tick_period == 0)
        now.tick++;
}

void drive()
{
    dut->reset = reset_active;
    drive_heads();
    dut->head_payload = payload_register;
    dut->timeout = now.timeout & 0xffff;
    dut->policy_evict = now.evict;
    dut->bypass_drop = now.bypass_drop;
    dut->table_bits = now.table_bits;
    dut->scan_interval = now.scan_interval;
    dut->clear_start = clear_pulse ? 0xf : 0;
    dut->tick = now.tick;
    dut->verdict_ready = verdict_ready_register;
    dut->command_ready = command_ready_register;
    dut->write_data_ready = write_ready_register;
    dut->read_data_valid = read_valid_register;
    dut->read_data = read_words.empty() ? 0 : read_words.front().first;
    dut->read_data_last = read_words.empty() ? 0 : read_words.front().second;
    dut->channel_ready = now.channel_ready;
}

bool stuck;

void dump_state()
{
    std::printf("  tracking %d clearing %d verdict_valid %d command_valid %d write_data_valid %d read_data_ready %d\n",
                dut->tracking, dut->clearing, dut->verdict_valid, dut->command_valid, dut->write_data_valid,
                dut->read_data_ready);
    std::printf("  controller: %zu commands, %zu write words (%zu claimed), %zu read words, ready %d %d valid %d, "
                "reads %s\n",
                commands.size(), write_words.size(), claimed_words, read_words.size(), command_ready_register,
                write_ready_register, read_valid_register, stall_reads ? "stalled" : "running");
    for (unsigned port = 0; port < 4; port++) {
        std::printf("  port %u: backlog %zu, queue", port, backlog[port].size());
        for (unsigned id : crossbar[port])
            std::printf(" [set %u hold %u%s]", frames[id].request.set, frames[id].hold,
                        frames[id].popped ? " popped" : "");
        std::printf("\n");
    }
    unsigned shown = 0;
    for (const frame_entry &frame : frames)
        if (frame.popped && !frame.answered && shown++ < 16)
            std::printf("  waiting: port %u hold %u set %u%s\n", frame.port, frame.hold, frame.request.set,
                        frame.committed ? " committed" : "");
}

uint64_t last_progress;

void step()
{
    uint64_t answered_before = frames_answered;
    drive();
    dut->clock = 0;
    dut->eval();
    if (!reset_active)
        sample();
    dut->clock = 1;
    dut->eval();
    cycle++;
    update();
    pops_seen = 0;
    clear_pulse = false;
    if (frames_answered != answered_before || frames_answered + frames_lost == frames_sent)
        last_progress = cycle;
    if (!stuck && cycle - last_progress > 40000) {
        error("no verdict for 40000 cycles, " + std::to_string(frames_answered) + " of " +
              std::to_string(frames_sent) + " frames answered");
        dump_state();
        stuck = true;
    }
}

void run(unsigned count)
{
    for (unsigned i = 0; i < count && !stuck; i++)
        step();
}

// a busy scanner keeps the controller going, so only its idle state waits for the commands
bool idle()
{
    if (frames_answered + frames_lost != frames_sent || dut->verdict_valid)
        return false;
    for (unsigned port = 0; port < 4; port++)
        if (!backlog[port].empty() || !crossbar[port].empty())
            return false;
    if (now.scan_interval < 0xffff)
        return true;
    return commands.empty() && read_words.empty() && write_words.empty() && !dut->command_valid &&
           !dut->write_data_valid;
}

void drain(const std::string &name, unsigned limit = 400000)
{
    unsigned waited = 0;
    unsigned quiet = 0;
    while (quiet < 40 && waited < limit && !stuck) {
        step();
        waited++;
        quiet = idle() ? quiet + 1 : 0;
    }
    if (waited >= limit) {
        error(name + ": not drained in " + std::to_string(limit) + " cycles");
        stuck = true;
    }
}

void wait_tracking(const std::string &name)
{
    for (unsigned i = 0; i < 200000 && !dut->tracking && !stuck; i++)
        step();
    if (!dut->tracking)
        error(name + ": tracking did not rise");
    else if (dut->clearing)
        error(name + ": still clearing while tracking");
}

// settings change only with the bank idle, because the rules sample them in the pipeline
void change(const settings &next)
{
    drain("settings");
    uint32_t tick = now.tick;
    bool ready = now.channel_ready;
    now = next;
    now.tick = tick;
    now.channel_ready = ready;
    run(4);
}

// table checks

// the normalization of every stored state that a scanner revolution at this tick makes
bool visits_would_change()
{
    for (uint32_t set = 0; set < table_sets(); set++) {
        context_record head = table.read_head(0, set);
        visit_result result = visit_set(head, now.tick, now.timeout);
        if (result.written)
            return true;
    }
    return false;
}

// two scanner revolutions at a held tick bring every stored state to the model's normalization
void settle_visits(const std::string &name, bool always)
{
    uint64_t model_total = model_frame_expiries + model_visit_expiries;
    uint64_t hardware_total = hardware_frame_expiries + hardware_visit_expiries;
    if (!always && !visits_would_change() && model_total == hardware_total)
        return;
    drain(name);
    unsigned saved_period = tick_period;
    unsigned saved_interval = now.scan_interval;
    tick_period = 0;
    now.scan_interval = 2;
    std::set<uint32_t> filled;
    filled_sets = &filled;
    run(2 * table_sets() * (now.scan_interval + 12) + 2000);
    now.scan_interval = 0xffff;
    run(200);
    drain(name);
    filled_sets = nullptr;

    // every set the head store does not hold must have been read
    if (filled.size() + 512 < table_sets())
        error(name + ": the scanner's visits read the heads of only " + std::to_string(filled.size()) + " of " +
              std::to_string(table_sets()) + " sets");
    counter_bank visits;
    table.visit_all(now.tick, now.timeout, visits, now.table_bits);
    model_counters.expired_count += visits.expired_count;
    model_visit_expiries += visits.expired_count;
    remember_all_heads();
    now.scan_interval = saved_interval;
    tick_period = saved_period;
    model_total = model_frame_expiries + model_visit_expiries;
    hardware_total = hardware_frame_expiries + hardware_visit_expiries;
    if (model_total != hardware_total)
        error(name + ": " + std::to_string(hardware_total) + " expiries counted, model " +
              std::to_string(model_total));
}

void report(const std::string &name, const uint64_t *kinds_before, const uint64_t *reads_before)
{
    std::printf("%-24s", (name + ":").c_str());
    for (unsigned kind = 0; kind < kind_count; kind++)
        std::printf(" %s %llu%s", kind_names[kind], (unsigned long long)(kind_total[kind] - kinds_before[kind]),
                    kind + 1 < kind_count ? "," : "");
    std::printf(" | reads of half 0 %llu, half 1 %llu\n", (unsigned long long)(reads_half[0] - reads_before[0]),
                (unsigned long long)(reads_half[1] - reads_before[1]));
}

struct scenario {
    std::string name;
    uint64_t kinds[kind_count];
    uint64_t reads[2];
    unsigned errors_before;

    explicit scenario(const std::string &title) : name(title)
    {
        std::copy(kind_total, kind_total + kind_count, kinds);
        std::copy(reads_half, reads_half + 2, reads);
        errors_before = errors;
    }

    uint64_t count(unsigned kind) const
    {
        return kind_total[kind] - kinds[kind];
    }

    void finish()
    {
        drain(name);
        report(name, kinds, reads);
        if (errors != errors_before)
            std::printf("  %s: %u errors\n", name.c_str(), errors - errors_before);
    }
};

void expect_count(const scenario &stage, unsigned kind, uint64_t want)
{
    if (stage.count(kind) != want)
        error(stage.name + ": " + std::to_string(stage.count(kind)) + " " + kind_names[kind] + ", expected " +
              std::to_string(want));
}

void expect_reason(const std::string &name, unsigned id, unsigned want)
{
    const frame_entry &frame = frames[id];
    if (!frame.answered || !frame.committed)
        error(name + ": frame " + std::to_string(id) + " not answered by the table");
    else if (frame.reason != want)
        error(name + ": frame on set " + std::to_string(frame.request.set) + " gave " + reason_name(frame.reason) +
              ", expected " + reason_name(want));
}

void expect_way(const std::string &name, unsigned id, unsigned want)
{
    if (frames[id].way != want)
        error(name + ": frame on set " + std::to_string(frames[id].request.set) + " took way " +
              std::to_string(frames[id].way) + ", expected " + std::to_string(want));
}

uint32_t set_of(unsigned tag, unsigned index)
{
    return (tag << 7) | index;
}

unsigned datagram_number = 1;

// each round sends one new datagram to an untouched set of every cache set and drains. Four
// allocations in a row, with every way valid and none pinned, replace all four ways of a cache
// set, so with sets that no one has touched, eight rounds after a clear and four later ones
// write every dirty head and line back
void flush(const std::string &name, unsigned rounds)
{
    for (unsigned round = 0; round < rounds; round++) {
        if (next_flush_tag >= flush_tag_limit) {
            error(name + ": no untouched sets left to flush with");
            return;
        }
        unsigned tag = next_flush_tag++;
        for (unsigned index = 0; index < cache_sets; index++)
            send(index % 4, flush_datagram++, set_of(tag, index), index, 0, 8, false);
        drain(name);
    }
    flushes_since_clear++;
}

void compare_table(const std::string &name)
{
    if (stuck)
        return;
    unsigned differences = 0;
    for (uint32_t set = 0; set < table_sets(); set++) {
        if ((set >> 7) >= flush_tag_base)
            continue;
        context_record head = table.read_head(0, set);
        for (unsigned way = 0; way < ways; way++) {
            uint32_t slot = slot_number(set, way);
            context_record want = table.read(0, slot);
            auto found = memory.find(slot);
            for (unsigned half = 0; half < 2; half++) {
                bool current = found != memory.end() && found->second.half[half].defined &&
                               found->second.half[half].epoch == epoch;
                bool needed = (way == 0 && half == 1) || head.way_state(way) != state_free;
                if (!current) {
                    if (needed) {
                        differences++;
                        if (differences <= 5)
                            error(name + ": set " + std::to_string(set) + " way " + std::to_string(way) +
                                  " half " + std::to_string(half) + " was not written since the clear");
                    }
                    continue;
                }
                bool same = true;
                for (unsigned w = 8 * half; w < 8 * half + 8; w++)
                    same = same && found->second.word[w] == want.word[w];
                if (!same) {
                    differences++;
                    if (differences <= 5)
                        error(name + ": set " + std::to_string(set) + " way " + std::to_string(way) + " half " +
                              std::to_string(half) + " differs from the model\n  want " +
                              show_half(want.word + 8 * half) + "\n  have " +
                              show_half(found->second.word + 8 * half));
                }
            }
        }
    }
    if (differences)
        error(name + ": " + std::to_string(differences) + " halves differ from the model");
    else
        std::printf("%-24s memory matches the model over %u sets\n", (name + ":").c_str(), table_sets());
}

void checkpoint(const std::string &name)
{
    scenario stage(name);
    settle_visits(name, false);
    flush(name, flushes_since_clear == 0 ? 8 : 4);
    compare_table(name);
    stage.finish();
}

// scenarios

void checkpoint_one()
{
    checkpoint("checkpoint one");
}

void checkpoint_two()
{
    checkpoint("checkpoint two");
}

void startup()
{
    scenario stage("startup clear");
    reset_active = true;
    run(8);
    reset_active = false;
    run(4);
    now.channel_ready = true;
    wait_tracking(stage.name);
    expect_count(stage, zero_write, table_sets());
    stage.finish();
}

// 512 datagrams in ways 1-3 fill the head store and the line cache exactly
void resident_datagrams()
{
    scenario stage("512 resident datagrams");
    std::vector<unsigned> targets;
    std::vector<uint32_t> target_sets;
    for (unsigned tag = 0; tag < 4; tag++)
        for (unsigned index = 0; index < cache_sets; index++) {
            uint32_t set = set_of(tag, index);
            unsigned way = 1 + (tag + index) % 3;
            for (unsigned filler = 0; filler < way; filler++)
                send((tag + filler) % 4, datagram_number++, set, 100 + filler, 0, 8, false);
        }
    drain(stage.name);

    std::vector<unsigned> datagrams;
    std::vector<unsigned> ports;
    for (unsigned tag = 0; tag < 4; tag++)
        for (unsigned index = 0; index < cache_sets; index++) {
            uint32_t set = set_of(tag, index);
            unsigned port = index % 4;
            datagrams.push_back(datagram_number++);
            ports.push_back(port);
            target_sets.push_back(set);
            unsigned id = send(port, datagrams.back(), set, 200, 0, 8, false);
            targets.push_back(id);
        }
    drain(stage.name);
    for (size_t i = 0; i < targets.size(); i++) {
        uint32_t set = target_sets[i];
        expect_way(stage.name, targets[i], 1 + ((set >> 7) + (set & 127)) % 3);
        expect_reason(stage.name, targets[i], pass_fragment);
    }
    report("  creation", stage.kinds, stage.reads);

    scenario passes("  three more passes");
    for (unsigned pass = 1; pass <= 3; pass++)
        for (size_t i = 0; i < targets.size(); i++)
            targets[i] = send(ports[i], datagrams[i], target_sets[i], 200, pass, 8, false);
    passes.finish();
    for (unsigned id : targets)
        expect_reason(stage.name, id, pass_fragment);
    for (unsigned kind = 0; kind < kind_count; kind++)
        expect_count(passes, kind, 0);
    stage.finish();
}

void every_way()
{
    const std::string name = "new datagram in each way";
    scenario stage(name);
    uint32_t set = set_of(4, 3);
    unsigned ids[4];
    unsigned datagrams[4];
    for (unsigned way = 0; way < ways; way++) {
        datagrams[way] = datagram_number++;
        ids[way] = send(way, datagrams[way], set, 300 + way, 0, 16, false);
    }
    drain(name);

    // the order of the four ports is free, so the k-th datagram committed takes way k
    unsigned port_in_way[4];
    for (unsigned port = 0; port < ways; port++) {
        unsigned rank = 0;
        for (unsigned other = 0; other < ways; other++)
            rank += frames[ids[other]].commit_number < frames[ids[port]].commit_number;
        expect_way(name, ids[port], rank);
        expect_reason(name, ids[port], pass_fragment);
        port_in_way[rank] = port;
    }
    expect_count(stage, head_fill, 1);
    expect_count(stage, body_fill, 0);
    expect_count(stage, record_fill, 0);
    stage.finish();

    scenario hits("hits in ways 1-3");
    for (unsigned way = 1; way < ways; way++) {
        unsigned port = port_in_way[way];
        ids[way] = send(port, datagrams[port], set, 300 + port, 2, 8, false);
    }
    for (unsigned way = 1; way < ways; way++) {
        unsigned port = port_in_way[way];
        send(port, datagrams[port], set, 300 + port, 1, 8, false);
    }
    hits.finish();
    for (unsigned way = 1; way < ways; way++)
        expect_reason(hits.name, ids[way], pass_fragment);
    expect_count(hits, head_fill, 0);
    expect_count(hits, record_fill, 0);

    // a second set of the cache set misses its head and writes a dirty victim back
    scenario miss("head miss");
    unsigned id = send(0, datagram_number++, set_of(5, 3), 1, 0, 8, true);
    miss.finish();
    expect_reason(miss.name, id, pass_fragment);
    expect_count(miss, head_fill, 1);
    expect_count(miss, head_writeback, 1);

    // four new datagrams of a third set take the four lines of the cache set, with one head miss
    scenario lines("line misses");
    for (unsigned way = 0; way < ways; way++)
        send(way, datagram_number++, set_of(6, 3), 400 + way, 0, 8, false);
    drain(lines.name);
    uint64_t body_before = kind_total[body_fill];
    uint64_t record_before = kind_total[record_fill];
    unsigned first = send(port_in_way[0], datagrams[port_in_way[0]], set, 300 + port_in_way[0], 2, 8, false);
    drain(lines.name);
    if (kind_total[body_fill] - body_before != 1 || kind_total[record_fill] != record_before)
        error(lines.name + ": way 0 took " + std::to_string(kind_total[body_fill] - body_before) +
              " body fills and " + std::to_string(kind_total[record_fill] - record_before) + " record fills");
    body_before = kind_total[body_fill];
    record_before = kind_total[record_fill];
    unsigned second = send(port_in_way[2], datagrams[port_in_way[2]], set, 300 + port_in_way[2], 3, 8, false);
    drain(lines.name);
    if (kind_total[record_fill] - record_before != 1 || kind_total[body_fill] != body_before)
        error(lines.name + ": way 2 took " + std::to_string(kind_total[body_fill] - body_before) +
              " body fills and " + std::to_string(kind_total[record_fill] - record_before) + " record fills");
    lines.finish();
    expect_reason(lines.name, first, pass_fragment);
    expect_reason(lines.name, second, pass_fragment);
    expect_count(lines, head_fill, 1);
}

void fingerprint_in_vain()
{
    scenario stage("fingerprint read in vain");
    uint32_t set = set_of(7, 5);
    const unsigned shared = 0x1234;
    unsigned first = datagram_number++;
    unsigned second = datagram_number++;
    unsigned third = datagram_number++;
    unsigned opened[3] = {send(0, first, set, shared, 0, 8, false), send(1, second, set, shared, 0, 8, false),
                          send(2, third, set, shared, 0, 8, false)};
    drain(stage.name);

    // the order of the ports is free: the datagram committed last sits in way 2
    unsigned last_port = 0;
    for (unsigned port = 1; port < 3; port++)
        if (frames[opened[port]].commit_number > frames[opened[last_port]].commit_number)
            last_port = port;
    const unsigned datagram_of[3] = {first, second, third};
    expect_way(stage.name, opened[last_port], 2);

    // other sets take every line of the cache set, then the third key reads way 1 in vain
    for (unsigned way = 0; way < ways; way++)
        send(way, datagram_number++, set_of(4, 5), shared, 0, 8, false);
    drain(stage.name);
    uint64_t before = kind_total[record_fill];
    unsigned id = send(last_port, datagram_of[last_port], set, shared, 1, 8, false);
    drain(stage.name);
    if (kind_total[record_fill] - before != 2)
        error(stage.name + ": " + std::to_string(kind_total[record_fill] - before) +
              " record fills for one candidate in vain and one match, expected 2");
    expect_way(stage.name, id, 2);
    expect_reason(stage.name, id, pass_fragment);
    stage.finish();
}

unsigned pops_for(const std::vector<uint32_t> &sets)
{
    unsigned count = 0;
    for (uint32_t set : sets)
        count += pops_per_set[set];
    return count;
}

void refusals()
{
    {
        scenario stage("full waiter queue");
        uint32_t set = set_of(4, 20);
        pops_per_set.clear();
        stall_reads = true;
        std::vector<unsigned> ids;
        for (unsigned i = 0; i < 8; i++)
            ids.push_back(send(i % 4, 5000 + i % 4, set, 7, i / 4, 8, false));
        run(400);
        if (pops_per_set[set] != 4)
            error(stage.name + ": " + std::to_string(pops_per_set[set]) + " requests taken by a set with a fill "
                  "outstanding, expected 4");
        stall_reads = false;
        stage.finish();
        for (unsigned id : ids)
            expect_reason(stage.name, id, pass_fragment);
    }
    {
        scenario stage("no miss status entry");
        pops_per_set.clear();
        stall_reads = true;
        std::vector<uint32_t> sets;
        for (unsigned i = 0; i < 17; i++) {
            sets.push_back(set_of(5, 30 + i));
            send(i % 4, datagram_number++, sets.back(), 9, 0, 8, false);
        }
        run(400);
        if (pops_for(sets) != 16)
            error(stage.name + ": " + std::to_string(pops_for(sets)) + " misses taken, expected 16");
        stall_reads = false;
        stage.finish();
    }
    {
        scenario stage("all head ways pinned");
        pops_per_set.clear();
        stall_reads = true;
        std::vector<uint32_t> sets;
        for (unsigned i = 0; i < 5; i++) {
            sets.push_back(set_of(4 + i, 60));
            send(i % 4, datagram_number++, sets.back(), 9, 0, 8, false);
        }
        run(400);
        if (pops_for(sets) != 4)
            error(stage.name + ": " + std::to_string(pops_for(sets)) + " misses taken, expected 4");
        stall_reads = false;
        stage.finish();
    }
}

void replay_order()
{
    scenario stage("arrival order under replays");
    uint32_t set = set_of(9, 70);
    stall_reads = true;
    std::vector<unsigned> ids[4];
    // in arrival order the third fragment overlaps the second and the fourth meets a dropped datagram
    for (unsigned port = 0; port < 4; port++) {
        unsigned datagram = 6000 + port;
        ids[port].push_back(send(port, datagram, set, 11 + port, 0, 16, false));
        ids[port].push_back(send(port, datagram, set, 11 + port, 2, 16, false));
        ids[port].push_back(send(port, datagram, set, 11 + port, 3, 16, false));
        ids[port].push_back(send(port, datagram, set, 11 + port, 6, 8, false));
    }
    run(300);
    stall_reads = false;
    stage.finish();
    for (unsigned port = 0; port < 4; port++) {
        expect_reason(stage.name, ids[port][0], pass_fragment);
        expect_reason(stage.name, ids[port][1], pass_fragment);
        expect_reason(stage.name, ids[port][2], overlap);
        expect_reason(stage.name, ids[port][3], datagram_dropped);
    }
}

// The channel takes no command for a while. Four new datagrams each evict a
// dirty line without a fill, so four writebacks wait in the bank's command
// queue while its one-line write buffer pushes their lines one after another,
// and a fifth is refused for want of command room.
void writes_behind_full_channel()
{
    scenario stage("writes behind a full channel");
    const unsigned index = 120;
    const uint32_t first = set_of(13, index);
    const uint32_t second = set_of(14, index);
    const uint32_t third = set_of(15, index);

    // the first set's four datagrams take every line of the cache set, then
    // the other two bring their heads in with way 0, so four dirty lines remain
    for (unsigned way = 0; way < ways; way++)
        send(way, datagram_number++, first, 600 + way, 0, 8, false);
    drain(stage.name);
    send(0, datagram_number++, second, 610, 0, 8, false);
    send(1, datagram_number++, third, 611, 0, 8, false);
    drain(stage.name);

    hold_commands = true;
    uint64_t first_word = words_pushed;
    window_first = first_word;
    window_last = ~0ull;
    window_writes = 0;
    window_words = 0;
    std::vector<unsigned> ids;
    ids.push_back(send(0, datagram_number++, second, 620, 0, 8, false));
    ids.push_back(send(1, datagram_number++, second, 621, 0, 8, false));
    ids.push_back(send(2, datagram_number++, third, 622, 0, 8, false));
    ids.push_back(send(3, datagram_number++, third, 623, 0, 8, false));
    run(400);
    unsigned refused = send(0, datagram_number++, third, 624, 0, 8, false);
    run(2000);

    unsigned answered = 0;
    for (unsigned id : ids)
        answered += frames[id].answered;
    if (answered != ids.size())
        error(stage.name + ": " + std::to_string(answered) + " of " + std::to_string(ids.size()) +
              " new datagrams answered while the channel took no command");
    if (frames[refused].popped)
        error(stage.name + ": a fifth writeback was taken with four commands queued");
    if (!dut->command_valid)
        error(stage.name + ": no command offered while the channel took none");
    uint64_t held_words = words_pushed - first_word;
    window_last = words_pushed;
    hold_commands = false;
    drain(stage.name);
    window_first = ~0ull;

    if (window_writes != 4 || window_words != held_words)
        error(stage.name + ": " + std::to_string(held_words) + " words pushed while the channel took no command, " +
              "claimed by " + std::to_string(window_writes) + " writes with " + std::to_string(window_words) +
              " words, expected four writes with all of them");
    std::printf("  %llu words of %u writebacks pushed while the channel took no command\n",
                (unsigned long long)held_words, window_writes);
    for (unsigned id : ids)
        expect_reason(stage.name, id, pass_fragment);
    expect_reason(stage.name, refused, pass_fragment);
    expect_count(stage, body_fill, 0);
    expect_count(stage, record_fill, 0);
    stage.finish();
}

std::vector<unsigned> waiters()
{
    std::vector<unsigned> found;
    for (unsigned id = 0; id < frames.size(); id++)
        if (frames[id].popped && !frames[id].answered && !frames[id].committed)
            found.push_back(id);
    return found;
}

void expect_bypassed(const std::string &name, const std::vector<unsigned> &ids)
{
    unsigned bypassed = 0;
    for (unsigned id : ids)
        bypassed += frames[id].answered && !frames[id].committed;
    if (bypassed == 0)
        error(name + ": none of " + std::to_string(ids.size()) + " waiters got the bypass verdict");
    std::printf("  %u of %zu waiters bypassed\n", bypassed, ids.size());
}

void channel_drop()
{
    scenario stage("channel drop");
    uint64_t bypass_before = bypass_verdicts;
    stall_reads = true;
    for (unsigned i = 0; i < 24; i++)
        send(i % 4, 7000 + i % 6, set_of(10, 80 + i % 6), 13, i / 6, 8, false);
    run(200);
    std::vector<unsigned> waiting = waiters();
    now.channel_ready = false;
    run(3);
    stall_reads = false;
    for (unsigned i = 0; i < 8; i++)
        send(i % 4, 7100 + i, set_of(10, 90 + i), 13, 0, 8, false);
    run(60);
    now.channel_ready = true;
    wait_tracking(stage.name);
    for (unsigned i = 0; i < 8; i++)
        send(i % 4, 7200 + i, set_of(10, 80 + i % 6), 13, 0, 8, false);
    stage.finish();
    expect_bypassed(stage.name, waiting);
    std::printf("  %llu bypass verdicts\n", (unsigned long long)(bypass_verdicts - bypass_before));
    expect_count(stage, zero_write, table_sets());
}

void clear_table()
{
    scenario stage("clear");
    std::vector<unsigned> reopened;
    std::vector<uint32_t> sets;
    for (unsigned i = 0; i < 8; i++) {
        sets.push_back(set_of(11, 100 + i));
        send(i % 4, 7300 + i, sets.back(), 14, 0, 8, false);
    }
    drain(stage.name);
    settle_visits(stage.name, false);
    clear_pulse = true;
    run(3);
    wait_tracking(stage.name);
    drain(stage.name);
    expect_count(stage, zero_write, table_sets());
    for (uint32_t set = 0; set < table_sets(); set++) {
        auto found = memory.find(slot_number(set, 0));
        bool zero = found != memory.end() && found->second.half[1].defined && found->second.half[1].epoch == epoch;
        for (unsigned w = 8; w < 16 && zero; w++)
            zero = found->second.word[w] == 0;
        if (!zero) {
            error(stage.name + ": head half of set " + std::to_string(set) + " is not zero");
            break;
        }
    }
    // the same fragment again opens a new datagram in way 0 instead of a duplicate
    for (unsigned i = 0; i < 8; i++)
        reopened.push_back(send(i % 4, 7300 + i, sets[i], 14, 0, 8, false));
    stage.finish();
    for (unsigned id : reopened) {
        expect_reason(stage.name, id, pass_fragment);
        expect_way(stage.name, id, 0);
    }

    // a clear while fills are outstanding, with the drop action for bypassed frames
    scenario busy("clear under traffic");
    settings next = now;
    next.bypass_drop = true;
    change(next);
    stall_reads = true;
    for (unsigned i = 0; i < 24; i++)
        send(i % 4, 7400 + i % 6, set_of(12, 110 + i % 6), 15, i / 6, 8, false);
    run(200);
    std::vector<unsigned> waiting = waiters();
    clear_pulse = true;
    run(3);
    stall_reads = false;
    for (unsigned i = 0; i < 8; i++)
        send(i % 4, 7400 + i % 6, set_of(12, 110 + i % 6), 15, 4, 8, false);
    wait_tracking(busy.name);
    busy.finish();
    expect_bypassed(busy.name, waiting);
    expect_count(busy, zero_write, table_sets());
    next.bypass_drop = false;
    change(next);
}

// ways taken on a tie of ages

struct tie_datagram {
    unsigned port = 0;
    unsigned number = 0;
    unsigned id = none;
    uint32_t created = 0;
};

// one fragment from unit 0, the whole datagram when complete
tie_datagram begin_datagram(unsigned port, uint32_t set, bool complete)
{
    tie_datagram datagram;
    datagram.port = port;
    datagram.number = datagram_number++;
    datagram.created = now.tick;
    datagram.id = send(port, datagram.number, set, datagram.number & 0x7fff, 0, complete ? 8 : 16, complete);
    return datagram;
}

// one datagram a way from one port, so ways 0-3 are taken in order: o open, c complete, d dropped
void fill_set(uint32_t set, unsigned port, const char *shape, tie_datagram *held, std::vector<unsigned> &overlaps)
{
    for (unsigned way = 0; way < ways; way++) {
        held[way] = begin_datagram(port, set, shape[way] == 'c');
        if (shape[way] == 'd')
            overlaps.push_back(send(port, held[way].number, set, held[way].number & 0x7fff, 1, 16, false));
    }
}

void expect_events(const std::string &name, unsigned id, unsigned expiries, bool eviction, bool takeover)
{
    const frame_entry &frame = frames[id];
    if (frame.expiry_events != expiries || frame.evicted != eviction || frame.took_over != takeover)
        error(name + ": frame on set " + std::to_string(frame.request.set) + " gave events expiry " +
              std::to_string(frame.expiry_events) + ", eviction " + std::to_string(frame.evicted) + ", takeover " +
              std::to_string(frame.took_over) + ", expected " + std::to_string(expiries) + ", " +
              std::to_string(eviction) + ", " + std::to_string(takeover));
}

bool stored_upper(uint32_t slot, context_record &record)
{
    auto found = memory.find(slot);
    if (found == memory.end() || !found->second.half[1].defined || found->second.half[1].epoch != epoch)
        return false;
    for (unsigned w = 8; w < 16; w++)
        record.word[w] = found->second.word[w];
    return true;
}

// the way of the set whose stored key is the datagram's, read back from memory
void expect_stored(const std::string &name, uint32_t set, unsigned want, const tie_datagram &datagram)
{
    std::string which = name + ": datagram " + std::to_string(datagram.number) + " of set " + std::to_string(set);
    context_record head;
    if (!stored_upper(slot_number(set, 0), head)) {
        error(which + ": head half not written back");
        return;
    }
    uint128 key = make_key(datagram.port, datagram.number);
    unsigned holder = none;
    for (unsigned way = 0; way < ways && holder == none; way++) {
        context_record record = head;
        if (way > 0 && !stored_upper(slot_number(set, way), record))
            continue;
        if (head.way_state(way) != state_free && record.key() == key)
            holder = way;
    }
    uint32_t created = want == 0 ? datagram.created : datagram.created & ((1u << directory_created_bits) - 1);
    if (holder != want)
        error(which + " is stored in way " + (holder == none ? std::string("none") : std::to_string(holder)) +
              ", expected way " + std::to_string(want));
    else if (head.way_created(want) != created)
        error(which + " is stored in way " + std::to_string(want) + " created at " +
              std::to_string(head.way_created(want)) + ", expected " + std::to_string(created));
}

// Eight new datagrams in untouched sets of each cache set, one round at a
// time, write back every dirty head and line that the cache set holds.
void write_back(const std::string &name, const std::vector<uint32_t> &sets)
{
    if (next_flush_tag + 8 > flush_tag_limit) {
        error(name + ": no untouched sets left to write back with");
        return;
    }
    for (unsigned round = 0; round < 8; round++) {
        for (size_t i = 0; i < sets.size(); i++) {
            unsigned index = sets[i] % cache_sets;
            send(unsigned(i % 4), flush_datagram++, set_of(next_flush_tag + round, index), index, 0, 8, false);
        }
        drain(name);
    }
    next_flush_tag += 8;
}

// The ticks are chosen so that no scanner visit changes these sets. A visit
// judges age a tick early, and no open way is older than T at the last tick,
// with T of 3 here and in the next scenario.
void way_ties()
{
    settings saved = now;
    settings next = now;
    next.timeout = 3;
    change(next);
    scenario stage("tie sets");
    clear_pulse = true;
    run(3);
    wait_tracking(stage.name);
    uint32_t start = now.tick;

    const uint32_t complete_set = set_of(1, 64);
    const uint32_t apart_set = set_of(1, 65);
    const uint32_t expired_set = set_of(1, 66);
    const uint32_t live_set = set_of(1, 67);
    tie_datagram complete_held[4], apart_held[4], expired_held[4], live_held[4];
    std::vector<unsigned> overlaps;
    fill_set(complete_set, 0, "oocc", complete_held, overlaps);
    fill_set(apart_set, 1, "dcdc", apart_held, overlaps);
    fill_set(expired_set, 2, "coco", expired_held, overlaps);
    fill_set(live_set, 3, "coco", live_held, overlaps);
    stage.finish();
    for (const tie_datagram *held : {complete_held, apart_held, expired_held, live_held})
        for (unsigned way = 0; way < ways; way++) {
            expect_way(stage.name, held[way].id, way);
            expect_reason(stage.name, held[way].id, pass_fragment);
        }
    for (unsigned id : overlaps)
        expect_reason(stage.name, id, overlap);

    // complete ways 2 and 3 of age 1, ways 0 and 1 live
    now.tick = start + 1;
    scenario complete("complete tie of ways 2 and 3");
    tie_datagram complete_taker = begin_datagram(0, complete_set, false);
    complete.finish();
    expect_reason(complete.name, complete_taker.id, pass_fragment);
    expect_way(complete.name, complete_taker.id, 2);
    expect_events(complete.name, complete_taker.id, 0, false, true);

    // the complete ways 0 and 2 are taken over first, then ways 1 and 3 are the oldest live ways
    scenario live("eviction tie of ways 1 and 3");
    tie_datagram live_first = begin_datagram(3, live_set, false);
    tie_datagram live_second = begin_datagram(3, live_set, false);
    drain(live.name);
    expect_way(live.name, live_first.id, 0);
    expect_events(live.name, live_first.id, 0, false, true);
    expect_way(live.name, live_second.id, 2);
    expect_events(live.name, live_second.id, 0, false, true);

    now.tick = start + 2;
    tie_datagram refused = begin_datagram(3, live_set, false);
    drain(live.name);
    expect_reason(live.name, refused.id, table_full);
    expect_way(live.name, refused.id, ways);
    expect_events(live.name, refused.id, 0, false, false);
    next.evict = true;
    change(next);
    tie_datagram evicting = begin_datagram(3, live_set, false);
    live.finish();
    expect_reason(live.name, evicting.id, pass_fragment);
    expect_way(live.name, evicting.id, 1);
    expect_events(live.name, evicting.id, 0, true, false);
    next.evict = false;
    change(next);

    // open ways 1 and 3 reach T together, between complete ways 0 and 2
    now.tick = start + next.timeout;
    scenario expired("expired tie of ways 1 and 3");
    tie_datagram expired_taker = begin_datagram(2, expired_set, false);
    expired.finish();
    expect_reason(expired.name, expired_taker.id, pass_fragment);
    expect_way(expired.name, expired_taker.id, 1);
    expect_events(expired.name, expired_taker.id, 1, false, false);

    // The dropped ways 0 and 2 reach T together and are replaced, way 2 by a
    // complete datagram, so the complete way between ways 1 and 3 is younger.
    scenario apart("complete tie of ways 1 and 3");
    tie_datagram reopened = begin_datagram(1, apart_set, false);
    tie_datagram refilled = begin_datagram(1, apart_set, true);
    tie_datagram apart_taker = begin_datagram(1, apart_set, false);
    apart.finish();
    expect_way(apart.name, reopened.id, 0);
    expect_events(apart.name, reopened.id, 0, false, false);
    expect_way(apart.name, refilled.id, 2);
    expect_events(apart.name, refilled.id, 0, false, false);
    expect_reason(apart.name, apart_taker.id, pass_fragment);
    expect_way(apart.name, apart_taker.id, 1);
    expect_events(apart.name, apart_taker.id, 0, false, true);

    // the ways taken, read back from memory
    scenario back("tie write-back");
    settle_visits(back.name, false);
    write_back(back.name, {complete_set, apart_set, expired_set, live_set});
    compare_table(back.name);
    expect_stored(back.name, complete_set, 2, complete_taker);
    expect_stored(back.name, complete_set, 3, complete_held[3]);
    expect_stored(back.name, live_set, 0, live_first);
    expect_stored(back.name, live_set, 1, evicting);
    expect_stored(back.name, live_set, 2, live_second);
    expect_stored(back.name, live_set, 3, live_held[3]);
    expect_stored(back.name, expired_set, 1, expired_taker);
    expect_stored(back.name, expired_set, 3, expired_held[3]);
    expect_stored(back.name, apart_set, 0, reopened);
    expect_stored(back.name, apart_set, 1, apart_taker);
    expect_stored(back.name, apart_set, 2, refilled);
    expect_stored(back.name, apart_set, 3, apart_held[3]);
    back.finish();
    change(saved);
}

// A reset of the bank, with its crossbar queues and the core side of its
// channel, loses every request in the core and every queued command. No
// handshake may move from the second reset cycle on, one cycle being left
// for a registered copy of the reset. The channel is ready again about 0.7 us
// (66 cycles) after the reset ends, and the bank then clears its table.
void reset_bank(const std::string &name, unsigned cycles)
{
    unsigned lost = 0;
    for (unsigned id = 0; id < frames.size(); id++) {
        frame_entry &frame = frames[id];
        if (frame.hold == none || frame.answered || frame.lost)
            continue;
        frame.lost = true;
        outstanding[{frame.port, frame.request.set}].erase(frame.sequence);
        frames_lost++;
        lost++;
    }
    for (unsigned port = 0; port < 4; port++) {
        crossbar[port].clear();
        next_hold[port] = 0;
        for (unsigned &owner : hold_owner[port])
            owner = none;
    }
    std::printf("  reset with %u requests in the core, %zu commands and %zu write words in the channel\n", lost,
                commands.size(), write_words.size());
    if (lost == 0 || commands.empty())
        error(name + ": nothing in flight at the reset");

    reset_active = true;
    now.channel_ready = false;
    for (unsigned i = 0; i < cycles; i++) {
        step();
        if (i > 0 && (dut->head_pop || dut->commit_valid || dut->verdict_valid || dut->command_valid ||
                      dut->write_data_valid || dut->tracking))
            error(name + ": reset cycle " + std::to_string(i + 1) + ": pop " + std::to_string(dut->head_pop) +
                  ", commit " + std::to_string(dut->commit_valid) + ", verdict " +
                  std::to_string(dut->verdict_valid) + ", command " + std::to_string(dut->command_valid) +
                  ", write data " + std::to_string(dut->write_data_valid) + ", tracking " +
                  std::to_string(dut->tracking));
    }
    reset_active = false;
    was_clearing = false;
    was_tracking = false;
    cleared_since_reset = false;
    run(66);
    now.channel_ready = true;
}

void reset_in_traffic()
{
    scenario stage("reset in traffic");
    random_stalls = true;
    verdict_stalls = true;
    std::vector<uint32_t> sets;
    for (unsigned tag = 0; tag < 4; tag++)
        sets.push_back(set_of(tag, 50));
    sets.push_back(set_of(0, 51));
    sets.push_back(set_of(1, 51));
    sets.push_back(set_of(2, 52));
    std::map<unsigned, unsigned> next_offset;

    auto traffic = [&](unsigned count) {
        for (unsigned n = 0; n < count && !stuck; n++) {
            unsigned port = pick(4);
            while (backlog[port].size() >= 4 && !stuck)
                step();
            uint32_t set = sets[pick(unsigned(sets.size()))];
            unsigned datagram = 20000 + set * 8 + port + 4 * pick(2);
            unsigned &offset = next_offset[datagram];
            bool last = pick(10) == 0;
            send(port, datagram, set, datagram % 5, offset, 16, last);
            offset = last ? 0 : (offset + 2) % 30;
            if (pick(3) == 0)
                run(1 + pick(30));
        }
    };

    // fills and verdicts held back at the reset, so waiters, commands and
    // verdicts are in flight
    traffic(700);
    stall_reads = true;
    hold_verdicts = true;
    for (unsigned port = 0; port < 4; port++) {
        send(port, 30000 + port, set_of(3, 53 + port), 7, 0, 16, false);
        for (unsigned n = 0; n < 3; n++)
            send(port, 30100 + 4 * n + port, sets[(port + n) % sets.size()], 3, 0, 16, false);
    }
    run(150);
    if (!dut->verdict_valid)
        error(stage.name + ": no verdict waits at the reset");
    reset_bank(stage.name, 12);
    stall_reads = false;
    hold_verdicts = false;

    scenario restart("  clear after the reset");
    wait_tracking(restart.name);
    if (!cleared_since_reset)
        error(restart.name + ": no table clear began after the reset");
    expect_count(restart, zero_write, table_sets());
    report(restart.name, restart.kinds, restart.reads);

    // the datagrams open before the reset are new to the cleared table
    traffic(700);
    drain(stage.name);
    random_stalls = false;
    verdict_stalls = false;
    checkpoint("after the reset");
    stage.finish();
}

// Port heads that reach the bank while its channel is down get the bypass
// verdict from the bank, without waiting for the channel. The flush answers
// at most 16 entries of four waiters, one waiter every four cycles (256
// cycles), after which the bypass pops a head a cycle, at most four from
// each port's queue. With the ready register, the trigger and the verdict
// queue's output this stays below 300 cycles from the later of the frame's
// send and the fall of ready.
const unsigned down_verdict_bound = 300;

unsigned expect_prompt_bypass(const std::string &name, unsigned first, uint64_t fall, uint64_t rise)
{
    unsigned longest = 0;
    for (unsigned id = first; id < frames.size(); id++) {
        const frame_entry &frame = frames[id];
        std::string which = name + ": port " + std::to_string(frame.port) + " hold " + std::to_string(frame.hold) +
                            " sent at cycle " + std::to_string(frame.sent_cycle);
        if (!frame.answered) {
            error(which + " has no verdict");
            continue;
        }
        if (frame.committed)
            continue;
        unsigned waited = unsigned(frame.answered_cycle - std::max(frame.sent_cycle, fall));
        longest = std::max(longest, waited);
        if (frame.answered_cycle >= rise)
            error(which + " got its bypass verdict only after the channel came back, " + std::to_string(waited) +
                  " cycles after it was sent or ready fell");
        else if (waited > down_verdict_bound)
            error(which + " got its bypass verdict " + std::to_string(waited) + " cycles after it was sent or "
                  "ready fell, more than " + std::to_string(down_verdict_bound));
    }
    return longest;
}

void heads_while_down()
{
    scenario stage("heads while down");
    settings next = now;
    next.table_bits = 9;
    change(next);
    clear_pulse = true;
    run(3);
    wait_tracking(stage.name);

    // waiters at the fall, then new heads every 250 cycles of a 3,000-cycle outage
    unsigned first = unsigned(frames.size());
    stall_reads = true;
    for (unsigned i = 0; i < 24; i++)
        send(i % 4, 40000 + i % 6, set_of(0, 20 + i % 6), 13, i / 6, 8, false);
    run(200);
    std::vector<unsigned> waiting;
    for (unsigned id : waiters())
        if (id >= first)
            waiting.push_back(id);
    uint64_t fall = cycle;
    now.channel_ready = false;
    run(1);
    stall_reads = false;
    for (unsigned round = 0; round < 11; round++) {
        for (unsigned port = 0; port < 4; port++)
            send(port, 40100 + 4 * round + port, set_of(0, 30 + round), 13, 0, 8, false);
        run(250 + round);
    }
    run(unsigned(fall + 3000 - cycle));
    uint64_t rise = cycle;
    now.channel_ready = true;
    wait_tracking(stage.name);
    drain(stage.name);
    expect_bypassed(stage.name, waiting);
    unsigned longest = expect_prompt_bypass(stage.name, first, fall, rise);
    std::printf("  %zu waiters at the fall, %u frames in all, longest wait for a bypass verdict %u cycles\n",
                waiting.size(), unsigned(frames.size() - first), longest);

    // One head on each cycle from 24 before the fall to 16 after it. One of
    // them is claimed in the cycle ready falls, and its claim lands in the
    // trigger's first cycle. Once the channel tracks again, sixteen misses
    // with their fills held back must each take a miss status entry, so none
    // is left over from the outage.
    longest = 0;
    std::string waits;
    for (int offset = -24; offset <= 16 && !stuck; offset++) {
        unsigned index = unsigned(offset + 24);
        unsigned port = index % 4;
        uint32_t set = set_of(0, 60 + index);
        first = unsigned(frames.size());
        if (offset < 0) {
            send(port, 40200 + index, set, 13, 0, 8, false);
            run(unsigned(-offset));
        }
        fall = cycle;
        now.channel_ready = false;
        if (offset >= 0) {
            run(unsigned(offset));
            send(port, 40200 + index, set, 13, 0, 8, false);
        }
        run(unsigned(fall + 1000 - cycle));
        rise = cycle;
        now.channel_ready = true;
        wait_tracking(stage.name);
        drain(stage.name);
        unsigned waited = expect_prompt_bypass(stage.name, first, fall, rise);
        longest = std::max(longest, waited);
        waits += " " + std::to_string(offset) + ":" + (frames[first].committed ? "commit" : std::to_string(waited));

        std::vector<unsigned> misses;
        uint64_t fills_before = kind_total[head_fill];
        stall_reads = true;
        for (unsigned i = 0; i < 16; i++)
            misses.push_back(send(i % 4, 40300 + i, i == 0 ? set : set_of(0, 101 + i), 13, 0, 8, false));
        run(300);
        uint64_t fills = kind_total[head_fill] - fills_before;
        if (fills != 16)
            error(stage.name + ": " + std::to_string(fills) + " of 16 misses took a miss status entry after the "
                  "outage with the head arriving " + std::to_string(offset) + " cycles after the fall");
        stall_reads = false;
        drain(stage.name);
        for (unsigned id : misses)
            expect_reason(stage.name, id, pass_fragment);
    }
    std::printf("  heads from 24 cycles before the fall to 16 after, longest wait for a bypass verdict %u cycles\n"
                "  waits by arrival:%s\n", longest, waits.c_str());
    stage.finish();
}

// One head on each cycle from 24 before a one-cycle clear pulse to 8 after
// it. The head decided in the pulse's cycle has its miss status entry written
// in the trigger's only cycle, before the entry shows as busy, and the flush
// must still free it. After each clear, sixteen misses with their fills held
// back must each take an entry.
const int first_head_offset = -24;
const int last_head_offset = 8;
const unsigned decision_to_pop = 5;

void heads_around_clear_pulse()
{
    scenario stage("heads around a clear pulse");
    settings next = now;
    next.table_bits = 9;
    change(next);
    clear_pulse = true;
    run(3);
    wait_tracking(stage.name);

    std::vector<unsigned> heads;
    std::vector<uint64_t> pulses;
    std::string verdicts;
    unsigned longest = 0;
    for (int offset = first_head_offset; offset <= last_head_offset && !stuck; offset++) {
        unsigned index = unsigned(offset - first_head_offset);
        uint32_t set = set_of(0, 60 + index);
        unsigned head = none;
        uint64_t pulse = 0;
        for (int moment = std::min(offset, 0); moment <= std::max(offset, 0); moment++) {
            if (moment == offset)
                head = send(index % 4, 40400 + index, set, 13, 0, 8, false);
            if (moment == 0) {
                pulse = cycle;
                clear_pulse = true;
            }
            run(1);
        }
        run(3);
        if (!dut->clearing && !stuck)
            error(stage.name + ": no clear began after the pulse");
        wait_tracking(stage.name);
        uint64_t rise = cycle;
        drain(stage.name);
        heads.push_back(head);
        pulses.push_back(pulse);

        // bypass during the clear
        const frame_entry &frame = frames[head];
        std::string which = stage.name + ": head sent " + std::to_string(offset) + " cycles from the pulse";
        if (!frame.answered) {
            error(which + " has no verdict");
        } else if (frame.committed) {
            verdicts += " " + std::to_string(offset) + ":commit";
        } else {
            unsigned waited = unsigned(frame.answered_cycle - std::max(frame.sent_cycle, pulse));
            longest = std::max(longest, waited);
            verdicts += " " + std::to_string(offset) + ":" + std::to_string(waited);
            if (frame.answered_cycle >= rise)
                error(which + " got its bypass verdict only after the clear, " + std::to_string(waited) + " cycles "
                      "after it was sent or pulsed");
            else if (waited > down_verdict_bound)
                error(which + " got its bypass verdict " + std::to_string(waited) + " cycles after it was sent or "
                      "pulsed, more than " + std::to_string(down_verdict_bound));
        }

        // every miss status entry free again
        std::vector<unsigned> misses;
        uint64_t fills_before = kind_total[head_fill];
        stall_reads = true;
        for (unsigned i = 0; i < 16; i++)
            misses.push_back(send(i % 4, 40500 + i, set_of(0, 101 + i), 13, 0, 8, false));
        run(300);
        uint64_t fills = kind_total[head_fill] - fills_before;
        if (fills != 16)
            error(stage.name + ": " + std::to_string(fills) + " of 16 misses took a miss status entry after the "
                  "clear, with the head sent " + std::to_string(offset) + " cycles from the pulse");
        stall_reads = false;
        drain(stage.name);
        for (unsigned id : misses)
            expect_reason(stage.name, id, pass_fragment);
    }

    // The sweep must contain the head decided in the pulse's cycle. Its
    // offset follows from the shortest send-to-pop time of a head that left
    // its queue before the pulse, the pop being in the last stage.
    unsigned latency = none;
    for (size_t i = 0; i < heads.size(); i++) {
        const frame_entry &frame = frames[heads[i]];
        if (frame.popped && frame.popped_cycle < pulses[i])
            latency = std::min(latency, unsigned(frame.popped_cycle - frame.sent_cycle));
    }
    if (latency == none && !stuck)
        error(stage.name + ": no head left its queue before the pulse");
    if (latency != none) {
        int decided = int(decision_to_pop) - int(latency);
        if (decided < first_head_offset || decided > last_head_offset)
            error(stage.name + ": no head was decided in the pulse's cycle, that head is sent " +
                  std::to_string(decided) + " cycles from the pulse");
        else
            std::printf("  the head sent %d cycles from the pulse is decided in its cycle\n", decided);
    }
    std::printf("  heads from %d cycles before the pulse to %d after, longest wait for a bypass verdict %u cycles\n"
                "  waits by arrival:%s\n", -first_head_offset, last_head_offset, longest, verdicts.c_str());
    stage.finish();
}

// phase two: a small table, a short timeout and the scanner

void visits()
{
    settings next = now;
    next.timeout = 3;
    next.table_bits = 13;
    next.scan_interval = 0xffff;
    change(next);
    scenario stage("visits");
    clear_pulse = true;
    run(3);
    wait_tracking(stage.name);
    flush_tag_base = 4;
    flush_tag_limit = 16;
    next_flush_tag = flush_tag_base;

    // the four ways open at one tick. Each step holds the tick for two revolutions, whose visits
    // judge a tick earlier, and the later visits of the cache set write the head half back
    uint32_t set = set_of(0, 10);
    for (unsigned way = 0; way < ways; way++)
        send(way, 8000 + way, set, 20 + way, 0, 8, false);
    drain(stage.name);
    uint32_t created = now.tick;
    const struct {
        uint32_t age;
        unsigned state;
    } steps[] = {
        {now.timeout, state_open},
        {now.timeout + 1, state_expired},
        {2 * now.timeout, state_expired},
        {2 * now.timeout + 1, state_free},
    };
    unsigned before = largest_visit_count;
    for (const auto &step_age : steps) {
        now.tick = created + step_age.age;
        largest_visit_count = 0;
        settle_visits(stage.name, true);
        unsigned want_count = step_age.age == now.timeout + 1 ? 4 : 0;
        if (largest_visit_count != want_count)
            error(stage.name + ": largest expiry count of one visit " + std::to_string(largest_visit_count) +
                  " at age " + std::to_string(step_age.age) + ", expected " + std::to_string(want_count));
        before = std::max(before, largest_visit_count);
        auto found = memory.find(slot_number(set, 0));
        context_record stored;
        if (found != memory.end())
            for (unsigned w = 0; w < 16; w++)
                stored.word[w] = found->second.word[w];
        for (unsigned way = 0; way < ways; way++)
            if (stored.way_state(way) != step_age.state)
                error(stage.name + ": way " + std::to_string(way) + " stored as " +
                      std::to_string(stored.way_state(way)) + " at age " + std::to_string(step_age.age) +
                      ", expected " + std::to_string(step_age.state));
    }
    largest_visit_count = before;
    unsigned id = send(3, 8100, set, 99, 0, 8, false);
    stage.finish();
    expect_way(stage.name, id, 0);
}

void random_traffic()
{
    scenario stage("random traffic");
    settings next = now;
    next.timeout = 6;
    next.scan_interval = 12;
    change(next);
    random_stalls = true;
    verdict_stalls = true;
    longest_wait = 0;
    uint32_t first_tick = now.tick;
    counter_bank reasons_before_bank = model_counters;
    const uint64_t (&reasons_before)[4][reason_count] = reasons_before_bank.verdict;

    // a revolution of 2048 visits 12 cycles apart is below the timeout of 6 ticks of 8000 cycles,
    // and the longest wait in the crossbar is far below one tick
    tick_period = 8000;

    // three cache sets, four table sets on the first so heads and lines are evicted
    std::vector<uint32_t> sets;
    for (unsigned tag = 0; tag < 4; tag++)
        sets.push_back(set_of(tag, 40));
    sets.push_back(set_of(0, 41));
    sets.push_back(set_of(1, 41));
    sets.push_back(set_of(0, 42));
    std::map<unsigned, unsigned> next_offset;
    for (unsigned n = 0; n < 10000 && !stuck; n++) {
        unsigned port = pick(4);
        while (backlog[port].size() >= 4 && !stuck)
            step();
        uint32_t set = sets[pick(unsigned(sets.size()))];
        unsigned datagram = 9000 + set * 8 + port + 4 * pick(2);
        unsigned fingerprint = datagram % 3;

        // most datagrams grow in order and stay open until they expire, the rest collide
        if (pick(8) != 0) {
            unsigned &offset = next_offset[datagram];
            bool last = pick(12) == 0;
            send(port, datagram, set, fingerprint, offset, 16, last);
            offset = last ? 0 : (offset + 2) % 40;
        } else {
            send(port, datagram, set, fingerprint, pick(14), 8 * (1 + pick(3)), pick(6) == 0);
        }
        if (pick(3) == 0)
            run(1 + pick(40));
        if (n == 5000) {
            drain(stage.name);
            now.evict = true;
        }

        // quiet spells let the scanner expire what the traffic left open
        if (n % 2000 == 1000)
            run((8 + pick(4)) * tick_period);
    }
    drain(stage.name);
    std::printf("  verdicts:");
    for (unsigned reason = 0; reason < reason_count; reason++) {
        uint64_t count = 0;
        for (unsigned port = 0; port < 4; port++)
            count += model_counters.verdict[port][reason] - reasons_before[port][reason];
        if (count)
            std::printf(" %s %llu", reason_name(reason).c_str(), (unsigned long long)count);
    }
    std::printf("\n  longest wait in the crossbar %llu cycles, %llu ticks of %u cycles\n",
                (unsigned long long)longest_wait, (unsigned long long)(now.tick - first_tick), tick_period);
    now.evict = false;
    random_stalls = false;
    verdict_stalls = false;
    tick_period = 0;
    settle_visits(stage.name, true);

    // the scanner has made every head way valid and may have any three flush sets of a cache
    // set cached, so seven rounds of new datagrams bring at least four misses
    now.scan_interval = 0xffff;
    flush(stage.name, 7);
    compare_table(stage.name);
    stage.finish();
}

}

int main(int argc, char **argv)
{
    // registers and block RAMs start random, from a fixed seed that +verilator+seed+ can change
    Verilated::randReset(2);
    Verilated::randSeed(1);
    Verilated::commandArgs(argc, argv);
    for (int i = 1; i < argc; i++)
        if (std::string(argv[i]).rfind("+stop=", 0) == 0)
            stop_after = unsigned(std::strtoul(argv[i] + 6, nullptr, 10));
    dut = new Vcache_bank;
    for (auto &port : hold_owner)
        for (unsigned &owner : port)
            owner = none;
    next_flush_tag = flush_tag_base;

    void (*const scenarios[])() = {
        startup,        resident_datagrams, every_way,      fingerprint_in_vain, refusals,
        replay_order,   writes_behind_full_channel,         checkpoint_one,      channel_drop,
        checkpoint_two, clear_table,        way_ties,       visits,              random_traffic,
        reset_in_traffic, heads_while_down, heads_around_clear_pulse,
    };
    for (auto scenario_function : scenarios)
        if (!stuck)
            scenario_function();

    if (!stuck)
        drain("end");
    if (hardware_evictions != model_counters.evicted_count || hardware_takeovers != model_counters.takeover_count)
        error("evictions " + std::to_string(hardware_evictions) + " and takeovers " +
              std::to_string(hardware_takeovers) + ", model " + std::to_string(model_counters.evicted_count) +
              " and " + std::to_string(model_counters.takeover_count));
    std::printf("frames %llu, commits %llu, bypass verdicts %llu, expiries %llu (visits %llu), evictions %llu, "
                "takeovers %llu\n",
                (unsigned long long)frames_sent, (unsigned long long)commits, (unsigned long long)bypass_verdicts,
                (unsigned long long)(hardware_frame_expiries + hardware_visit_expiries),
                (unsigned long long)hardware_visit_expiries, (unsigned long long)hardware_evictions,
                (unsigned long long)hardware_takeovers);
    if (late_frames)
        error(std::to_string(late_frames) + " frames waited in the crossbar past the one-tick bound");
    std::printf("longest wait in the crossbar %llu cycles\n", (unsigned long long)longest_wait);
    std::printf("%llu cycles, %u errors\n", (unsigned long long)cycle, errors);
    std::printf(errors ? "test failed\n" : "test passed\n");
    dut->final();
#if VM_COVERAGE
    Verilated::threadContextp()->coveragep()->write();
#endif
    delete dut;
    return errors ? 1 : 0;
}
