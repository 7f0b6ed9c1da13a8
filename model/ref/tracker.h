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
    uint32_t slot;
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

struct operation_events {
    bool expiry = false;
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

class context_table {
public:
    unsigned apply(const table_request &request, const table_policy &policy, operation_events &events);
    void visit_all(uint32_t tick, uint32_t timeout, counter_bank &counters);
    void clear();
    void clear_channel(unsigned channel);
    size_t count_state(unsigned state) const;
    context_record read(unsigned channel, uint32_t slot) const;

private:
    std::unordered_map<uint64_t, context_record> records;

    void write(unsigned channel, uint32_t slot, const context_record &record);
    unsigned apply_fragment(context_record &record, const table_request &request);
};

struct parsed_frame;

table_request make_request(const parsed_frame &frame, uint32_t tick, const hash_secret &secret,
                           unsigned table_bits);
