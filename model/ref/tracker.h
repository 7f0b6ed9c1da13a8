#pragma once

#include <cstdint>
#include <string>
#include <unordered_map>
#include <vector>

#include "datagram.h"
#include "record.h"

struct table_request {
    uint128 key;
    unsigned channel;
    uint32_t set;
    unsigned fingerprint;
    unsigned start;
    unsigned end;
    unsigned ihl;
    bool last;
    uint32_t tick;
};

struct table_policy {
    uint32_t timeout = 1000;
    bool evict = false;
};

// a visit can expire all four ways, a frame counts at most one event
struct operation_events {
    unsigned expiry = 0;
    bool eviction = false;
    bool takeover = false;
};

enum port_counter : unsigned {
    rx_frames = 0,
    rx_bytes = 1,
    rx_fcs_errors = 2,
    rx_length_errors = 3,
    rx_receive_errors = 4,
    rx_overflows = 5,
    tx_frames = 6,
    tx_bytes = 7,
    rx_clock_losses = 8,
};

const unsigned port_counter_count = 9;

struct counter_bank {
    uint64_t verdict[4][reason_count] = {};
    uint64_t expired_count = 0;
    uint64_t evicted_count = 0;
    uint64_t takeover_count = 0;
    uint64_t port[4][port_counter_count] = {};

    void add(const operation_events &events);
    uint64_t read(unsigned address) const;
};

std::vector<unsigned> counter_addresses();
std::string counter_name(unsigned address);
bool counter_from_name(const std::string &name, unsigned &address);

uint32_t slot_number(uint32_t set, unsigned way);
uint32_t way_age(uint32_t tick, uint32_t created);

struct way_judgement {
    unsigned stored;
    unsigned effective;
    uint32_t age;
};

way_judgement judge_way(const context_record &head, unsigned way, uint32_t tick, uint32_t timeout);

enum set_action : unsigned {
    action_check = 0,
    action_apply = 1,
    action_expired = 2,
    action_dropped = 3,
    action_new = 4,
    action_full = 5,
};

struct set_decision {
    set_action action = action_full;
    unsigned way = 0;
    unsigned stored_state = state_free;
    unsigned effective_state = state_free;
    unsigned reason = table_full;
    operation_events events;
};

// differ and same mark ways 1-3 whose record key has already been compared
set_decision decide_set(const context_record &head, const table_request &request,
                        const table_policy &policy, unsigned differ, unsigned same);

struct record_result {
    context_record record;
    unsigned reason = pass_fragment;
    bool written = false;
};

record_result apply_to_record(const context_record &stored, unsigned effective_state, bool new_datagram,
                              const table_request &request);

struct visit_result {
    context_record head;
    unsigned expiries = 0;
    bool written = false;
};

visit_result visit_set(const context_record &head, uint32_t tick, uint32_t timeout);

class context_table {
public:
    unsigned apply(const table_request &request, const table_policy &policy, operation_events &events,
                   unsigned *way = nullptr);
    unsigned visit(unsigned channel, uint32_t set, uint32_t tick, uint32_t timeout);
    size_t visit_all(uint32_t tick, uint32_t timeout, counter_bank &counters, unsigned table_bits = 20);
    void clear(unsigned table_bits = 20);
    void clear_channel(unsigned channel, unsigned table_bits = 20);
    size_t count_state(unsigned state, unsigned table_bits = 20) const;

    context_record read(unsigned channel, uint32_t slot) const;
    context_record read_head(unsigned channel, uint32_t set) const;
    void write(unsigned channel, uint32_t slot, const context_record &record);
    void write_body(unsigned channel, uint32_t slot, const context_record &record);
    void write_head(unsigned channel, uint32_t set, const context_record &head);

private:
    std::unordered_map<uint64_t, context_record> records;

    std::vector<uint64_t> heads_in_range(int channel, unsigned table_bits) const;
};

struct parsed_frame;

table_request make_request(const parsed_frame &frame, uint32_t tick, const hash_secret &secret,
                           unsigned table_bits);
