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

uint64_t slot_index(unsigned channel, uint32_t slot)
{
    return (uint64_t(channel) << 32) | slot;
}

// a signed difference, with a context stamped in the future counted as new
uint32_t age_at(uint32_t tick, uint32_t created)
{
    int32_t age = int32_t(tick - created);
    return age < 0 ? 0 : uint32_t(age);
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

context_record context_table::read(unsigned channel, uint32_t slot) const
{
    auto found = records.find(slot_index(channel, slot));
    return found == records.end() ? context_record() : found->second;
}

void context_table::write(unsigned channel, uint32_t slot, const context_record &record)
{
    if (record.is_free_pattern())
        records.erase(slot_index(channel, slot));
    else
        records[slot_index(channel, slot)] = record;
}

unsigned context_table::apply(const table_request &request, const table_policy &policy,
                              operation_events &events)
{
    context_record record = read(request.channel, request.slot);
    uint64_t timeout = policy.timeout;
    uint32_t age = age_at(request.tick, record.created());

    // effective state
    unsigned state = record.state();
    if (state == state_open && age >= timeout) {
        state = state_expired;
        events.expiry = true;
    }
    if (state != state_free && age >= 2 * timeout)
        state = state_free;

    // occupancy
    bool same = record.key() == request.key;
    if (same && state == state_open) {
        unsigned reason = apply_fragment(record, request);
        write(request.channel, request.slot, record);
        return reason;
    }
    if (same && state == state_expired) {
        record.set_state(state_expired);
        write(request.channel, request.slot, record);
        return expired;
    }
    if (same && state == state_dropped)
        return datagram_dropped;

    bool vacant = state == state_free || state == state_expired ||
                  (state == state_dropped && age >= timeout);
    if (state == state_complete) {
        events.takeover = true;
    } else if (!vacant) {
        if (!policy.evict)
            return table_full;
        events.eviction = true;
    }

    // new context
    context_record fresh;
    fresh.set_state(state_open);
    fresh.set_key(request.key);
    fresh.set_created(request.tick);
    unsigned reason = apply_fragment(fresh, request);
    write(request.channel, request.slot, fresh);
    return reason;
}

unsigned context_table::apply_fragment(context_record &record, const table_request &request)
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

void context_table::visit_all(uint32_t tick, uint32_t timeout, counter_bank &counters)
{
    uint64_t limit = timeout;
    for (auto entry = records.begin(); entry != records.end();) {
        context_record &record = entry->second;
        uint32_t age = age_at(tick - 1, record.created());
        if (record.state() == state_open && age >= limit) {
            record.set_state(state_expired);
            counters.expired_count++;
        }
        if (record.state() != state_free && age >= 2 * limit)
            entry = records.erase(entry);
        else
            ++entry;
    }
}

void context_table::clear()
{
    records.clear();
}

void context_table::clear_channel(unsigned channel)
{
    for (auto entry = records.begin(); entry != records.end();) {
        if (entry->first >> 32 == channel)
            entry = records.erase(entry);
        else
            ++entry;
    }
}

size_t context_table::count_state(unsigned state) const
{
    size_t count = 0;
    for (const auto &entry : records)
        count += entry.second.state() == state;
    return count;
}

table_request make_request(const parsed_frame &frame, uint32_t tick, const hash_secret &secret,
                           unsigned table_bits)
{
    table_position position = locate(frame.key, secret, table_bits);
    table_request request;
    request.key = key_bits(frame.key);
    request.channel = position.channel;
    request.slot = position.slot;
    request.start = frame.start;
    request.end = frame.end;
    request.ihl = frame.ihl;
    request.last = frame.last;
    request.tick = tick;
    return request;
}
