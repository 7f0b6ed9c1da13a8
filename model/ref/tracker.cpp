#include "tracker.h"

#include <algorithm>

#include "frame.h"
#include "text.h"

namespace {

const unsigned verdict_base = 0x0100;
const unsigned expired_address = 0x0140;
const unsigned evicted_address = 0x0141;
const unsigned takeover_address = 0x0142;
const unsigned port_base = 0x0180;

const char *const port_counter_names[port_counter_count] = {
    "RX_FRAMES",    "RX_BYTES", "RX_FCS_ERRORS", "RX_LENGTH_ERRORS", "RX_ERRORS",
    "RX_OVERFLOWS", "TX_FRAMES", "TX_BYTES",     "RX_CLOCK_LOSSES",
};

const uint32_t age_mask = (1u << directory_created_bits) - 1;
const uint32_t age_sign = 1u << (directory_created_bits - 1);

uint64_t slot_index(unsigned channel, uint32_t slot)
{
    return (uint64_t(channel) << 32) | slot;
}

bool matchable(unsigned state)
{
    return state == state_open || state == state_expired || state == state_dropped;
}

}

void counter_bank::add(const operation_events &events)
{
    expired_count += events.expiry;
    evicted_count += events.eviction;
    takeover_count += events.takeover;
}

uint64_t counter_bank::read(unsigned address) const
{
    if (address >= verdict_base && address < verdict_base + 64)
        return verdict[(address - verdict_base) / 16][address % 16];
    if (address == expired_address)
        return expired_count;
    if (address == evicted_address)
        return evicted_count;
    if (address == takeover_address)
        return takeover_count;
    if (address >= port_base && address < port_base + 64 && address % 16 < port_counter_count)
        return port[(address - port_base) / 16][address % 16];
    throw std::logic_error("no counter at " + format_hex(address, 4));
}

std::vector<unsigned> counter_addresses()
{
    std::vector<unsigned> addresses;
    for (unsigned port = 0; port < 4; port++)
        for (unsigned reason = 0; reason < reason_count; reason++)
            addresses.push_back(verdict_base + 16 * port + reason);
    addresses.push_back(expired_address);
    addresses.push_back(evicted_address);
    addresses.push_back(takeover_address);
    for (unsigned port = 0; port < 4; port++)
        for (unsigned counter = 0; counter < port_counter_count; counter++)
            addresses.push_back(port_base + 16 * port + counter);
    return addresses;
}

std::string counter_name(unsigned address)
{
    std::string port = std::to_string((address / 16) % 4);
    if (address >= verdict_base && address < verdict_base + 64)
        return "VERDICT_COUNT." + port + "." + reason_name(address % 16);
    if (address == expired_address)
        return "EXPIRED_COUNT";
    if (address == evicted_address)
        return "EVICTED_COUNT";
    if (address == takeover_address)
        return "TAKEOVER_COUNT";
    return "PORT_COUNT." + port + "." + port_counter_names[address % 16];
}

bool counter_from_name(const std::string &name, unsigned &address)
{
    for (unsigned candidate : counter_addresses()) {
        if (name == counter_name(candidate)) {
            address = candidate;
            return true;
        }
    }
    if (name.size() > 2 && name[0] == '0' && (name[1] == 'x' || name[1] == 'X')) {
        uint64_t value;
        try {
            value = parse_number(name, 0xffff);
        } catch (const parse_error &) {
            return false;
        }
        for (unsigned candidate : counter_addresses()) {
            if (candidate == value) {
                address = candidate;
                return true;
            }
        }
    }
    return false;
}

uint32_t slot_number(uint32_t set, unsigned way)
{
    return (set << 2) | way;
}

// signed 19-bit difference, with a way stamped in the future counted as new
uint32_t way_age(uint32_t tick, uint32_t created)
{
    uint32_t difference = (tick - created) & age_mask;
    return difference & age_sign ? 0 : difference;
}

way_judgement judge_way(const context_record &head, unsigned way, uint32_t tick, uint32_t timeout)
{
    way_judgement judgement;
    judgement.stored = head.way_state(way);
    judgement.age = way_age(tick, head.way_created(way));
    uint64_t limit = timeout;
    judgement.effective = judgement.stored;
    if (judgement.effective == state_open && judgement.age >= limit)
        judgement.effective = state_expired;
    if (judgement.effective != state_free && judgement.age >= 2 * limit)
        judgement.effective = state_free;
    return judgement;
}

set_decision decide_set(const context_record &head, const table_request &request,
                        const table_policy &policy, unsigned differ, unsigned same)
{
    way_judgement ways[ways_per_set];
    for (unsigned way = 0; way < ways_per_set; way++)
        ways[way] = judge_way(head, way, request.tick, policy.timeout);
    uint64_t limit = policy.timeout;

    set_decision decision;

    // match, lowest way first
    for (unsigned way = 0; way < ways_per_set; way++) {
        const way_judgement &judged = ways[way];
        if (!matchable(judged.effective))
            continue;
        if (way == 0 ? head.key() != request.key
                     : head.directory_fingerprint(way) != request.fingerprint || (differ >> way) & 1)
            continue;

        decision.way = way;
        decision.stored_state = judged.stored;
        decision.effective_state = judged.effective;
        if (way > 0 && !((same >> way) & 1)) {
            decision.action = action_check;
        } else if (judged.effective == state_open) {
            decision.action = action_apply;
            decision.reason = pass_fragment;
        } else if (judged.effective == state_expired) {
            decision.action = action_expired;
            decision.reason = expired;
            decision.events.expiry = judged.stored == state_open;
        } else {
            decision.action = action_dropped;
            decision.reason = datagram_dropped;
        }
        return decision;
    }

    // new datagram, by class
    int taken = -1;
    for (unsigned way = 0; way < ways_per_set && taken < 0; way++)
        if (ways[way].effective == state_free)
            taken = int(way);

    auto oldest = [&ways](auto member) {
        int found = -1;
        for (unsigned way = 0; way < ways_per_set; way++)
            if (member(ways[way]) && (found < 0 || ways[way].age > ways[found].age))
                found = int(way);
        return found;
    };
    if (taken < 0)
        taken = oldest([limit](const way_judgement &judged) {
            return judged.effective == state_expired ||
                   (judged.effective == state_dropped && judged.age >= limit);
        });
    if (taken < 0) {
        taken = oldest([](const way_judgement &judged) { return judged.effective == state_complete; });
        decision.events.takeover = taken >= 0;
    }
    if (taken < 0) {
        if (!policy.evict) {
            decision.action = action_full;
            decision.reason = table_full;
            return decision;
        }
        taken = oldest([](const way_judgement &) { return true; });
        decision.events.eviction = true;
    }

    const way_judgement &chosen = ways[taken];
    decision.action = action_new;
    decision.way = unsigned(taken);
    decision.stored_state = chosen.stored;
    decision.effective_state = chosen.effective;
    decision.reason = pass_fragment;
    decision.events.expiry = chosen.stored == state_open && chosen.age >= limit;
    return decision;
}

namespace {

unsigned apply_fragment(context_record &record, const table_request &request)
{
    unsigned header = 4 * request.ihl;
    unsigned start = request.start;
    unsigned end_bytes = request.end;
    unsigned end = (end_bytes + 7) / 8;

    if (header + end_bytes > 65535) {
        record.set_state(state_dropped);
        return too_long;
    }

    // end consistency, in bytes, ahead of the unit tests
    std::vector<unit_range> ranges = record.ranges();
    unsigned highest = ranges.empty() ? 0 : ranges.back().end;
    bool seen = record.last_seen();
    unsigned last_end = record.last_end();
    if ((seen && end_bytes > last_end) || (seen && request.last && end_bytes != last_end) ||
        (!seen && request.last && 8 * highest > end_bytes)) {
        record.set_state(state_dropped);
        return overlap;
    }

    for (const unit_range &range : ranges)
        if (range.start <= start && end <= range.end)
            return duplicate;
    for (const unit_range &range : ranges) {
        if (start < range.end && range.start < end) {
            record.set_state(state_dropped);
            return overlap;
        }
    }

    // merge, joining ranges that touch
    std::vector<unit_range> merged;
    unit_range incoming{start, end};
    bool placed = false;
    for (const unit_range &range : ranges) {
        if (range.end == incoming.start) {
            incoming.start = range.start;
        } else if (range.start == incoming.end) {
            incoming.end = range.end;
        } else if (range.start > incoming.end && !placed) {
            merged.push_back(incoming);
            merged.push_back(range);
            placed = true;
        } else {
            merged.push_back(range);
        }
    }
    if (!placed)
        merged.push_back(incoming);
    if (merged.size() > maximum_ranges) {
        record.set_state(state_dropped);
        return too_many_ranges;
    }

    // accept
    record.set_ranges(merged);
    record.set_fragment_count(std::min(record.fragment_count() + 1, 255u));
    if (request.last) {
        record.set_last_seen(true);
        record.set_last_end(end_bytes);
    }
    if (start == 0)
        record.set_first_ihl(request.ihl);
    if (record.last_seen() && merged.size() == 1 && merged[0].start == 0 &&
        merged[0].end == (record.last_end() + 7) / 8)
        record.set_state(state_complete);
    return pass_fragment;
}

}

record_result apply_to_record(const context_record &stored, unsigned effective_state, bool new_datagram,
                              const table_request &request)
{
    record_result result;
    result.record = stored;

    if (new_datagram) {
        context_record fresh;
        fresh.copy_directory(stored);
        fresh.set_state(state_open);
        fresh.set_key(request.key);
        fresh.set_created(request.tick);
        result.reason = apply_fragment(fresh, request);
        result.record = fresh;
        result.written = true;
        return result;
    }

    result.record.set_state(effective_state);
    switch (effective_state) {
    case state_open:
        result.reason = apply_fragment(result.record, request);
        result.written = result.reason != duplicate;
        break;
    case state_expired:
        result.reason = expired;
        break;
    case state_dropped:
        result.reason = datagram_dropped;
        break;
    default:
        throw std::logic_error("a fragment is applied only to an open, expired or dropped way");
    }
    return result;
}

visit_result visit_set(const context_record &head, uint32_t tick, uint32_t timeout)
{
    visit_result result;
    result.head = head;
    uint64_t limit = timeout;
    for (unsigned way = 0; way < ways_per_set; way++) {
        unsigned state = head.way_state(way);
        uint32_t age = way_age(tick - 1, head.way_created(way));
        if (state == state_open && age >= limit) {
            state = state_expired;
            result.expiries++;
        }
        if (state != state_free && age >= 2 * limit)
            state = state_free;
        if (state != head.way_state(way)) {
            result.head.set_way_state(way, state);
            result.written = true;
        }
    }
    return result;
}

context_record context_table::read(unsigned channel, uint32_t slot) const
{
    auto found = records.find(slot_index(channel, slot));
    return found == records.end() ? context_record() : found->second;
}

context_record context_table::read_head(unsigned channel, uint32_t set) const
{
    return read(channel, slot_number(set, 0));
}

void context_table::write(unsigned channel, uint32_t slot, const context_record &record)
{
    if (record.is_free_pattern())
        records.erase(slot_index(channel, slot));
    else
        records[slot_index(channel, slot)] = record;
}

void context_table::write_body(unsigned channel, uint32_t slot, const context_record &record)
{
    context_record stored = read(channel, slot);
    stored.copy_body(record);
    write(channel, slot, stored);
}

void context_table::write_head(unsigned channel, uint32_t set, const context_record &head)
{
    context_record stored = read_head(channel, set);
    stored.copy_upper(head);
    write(channel, slot_number(set, 0), stored);
}

unsigned context_table::apply(const table_request &request, const table_policy &policy,
                              operation_events &events, unsigned *way)
{
    unsigned channel = request.channel;
    context_record head = read_head(channel, request.set);

    // candidates of ways 1-3 are read one at a time until one holds the key
    unsigned differ = 0;
    unsigned same = 0;
    set_decision decision = decide_set(head, request, policy, differ, same);
    while (decision.action == action_check) {
        context_record candidate = read(channel, slot_number(request.set, decision.way));
        if (candidate.key() == request.key)
            same |= 1u << decision.way;
        else
            differ |= 1u << decision.way;
        decision = decide_set(head, request, policy, differ, same);
    }

    events = decision.events;
    if (way)
        *way = decision.action == action_full ? ways_per_set : decision.way;
    uint32_t slot = slot_number(request.set, decision.way);

    switch (decision.action) {
    case action_apply: {
        record_result result = apply_to_record(read(channel, slot), state_open, false, request);
        if (!result.written)
            return result.reason;
        write(channel, slot, result.record);
        if (decision.way != 0 && result.record.state() != state_open) {
            head.set_directory_state(decision.way, result.record.state());
            write_head(channel, request.set, head);
        }
        return result.reason;
    }
    case action_expired:
        if (decision.stored_state == state_open) {
            head.set_way_state(decision.way, state_expired);
            write_head(channel, request.set, head);
        }
        return expired;
    case action_new: {
        context_record base = decision.way == 0 ? head : context_record();
        record_result result = apply_to_record(base, state_free, true, request);
        write(channel, slot, result.record);
        if (decision.way != 0) {
            head.set_directory(decision.way, request.fingerprint, result.record.state(), request.tick);
            write_head(channel, request.set, head);
        }
        return result.reason;
    }
    case action_dropped:
        return datagram_dropped;
    default:
        return table_full;
    }
}

unsigned context_table::visit(unsigned channel, uint32_t set, uint32_t tick, uint32_t timeout)
{
    visit_result result = visit_set(read_head(channel, set), tick, timeout);
    if (result.written)
        write_head(channel, set, result.head);
    return result.expiries;
}

std::vector<uint64_t> context_table::heads_in_range(int channel, unsigned table_bits) const
{
    uint64_t sets = uint64_t(1) << (table_bits - 2);
    std::vector<uint64_t> found;
    for (const auto &entry : records) {
        uint32_t slot = uint32_t(entry.first);
        if (slot % ways_per_set == 0 && slot / ways_per_set < sets &&
            (channel < 0 || entry.first >> 32 == uint64_t(channel)))
            found.push_back(entry.first);
    }
    return found;
}

size_t context_table::visit_all(uint32_t tick, uint32_t timeout, counter_bank &counters, unsigned table_bits)
{
    // sets without a record have a zero head, which a visit leaves alone
    size_t busy = 0;
    for (uint64_t index : heads_in_range(-1, table_bits)) {
        unsigned channel = unsigned(index >> 32);
        uint32_t set = uint32_t(index) / ways_per_set;
        counters.expired_count += visit(channel, set, tick, timeout);
        context_record head = read_head(channel, set);
        for (unsigned way = 0; way < ways_per_set; way++)
            busy += head.way_state(way) != state_free;
    }
    return busy;
}

void context_table::clear(unsigned table_bits)
{
    for (unsigned channel = 0; channel < 4; channel++)
        clear_channel(channel, table_bits);
}

// bodies and the records of ways 1-3 keep their old contents, as in the SDRAM
void context_table::clear_channel(unsigned channel, unsigned table_bits)
{
    context_record zero;
    for (uint64_t index : heads_in_range(int(channel), table_bits))
        write_head(channel, uint32_t(index) / ways_per_set, zero);
}

size_t context_table::count_state(unsigned state, unsigned table_bits) const
{
    size_t count = 0;
    for (uint64_t index : heads_in_range(-1, table_bits)) {
        context_record head = records.at(index);
        for (unsigned way = 0; way < ways_per_set; way++)
            count += head.way_state(way) == state;
    }
    return count;
}

table_request make_request(const parsed_frame &frame, uint32_t tick, const hash_secret &secret,
                           unsigned table_bits)
{
    table_position position = locate(frame.key, secret, table_bits);
    table_request request;
    request.key = key_bits(frame.key);
    request.channel = position.channel;
    request.set = position.set;
    request.fingerprint = position.fingerprint;
    request.start = frame.start;
    request.end = frame.end;
    request.ihl = frame.ihl;
    request.last = frame.last;
    request.tick = tick;
    return request;
}
