#pragma once

#include <cstdint>
#include <vector>

#include "datagram.h"

enum context_state : unsigned {
    state_free = 0,
    state_open = 1,
    state_complete = 2,
    state_dropped = 3,
    state_expired = 4,
};

struct unit_range {
    unsigned start;
    unsigned end;
};

const unsigned maximum_ranges = 8;

class context_record {
public:
    uint32_t word[16] = {};

    uint64_t bits(unsigned low, unsigned width) const;
    void set_bits(unsigned low, unsigned width, uint64_t value);
    bool is_free_pattern() const;

    unsigned state() const { return unsigned(bits(0, 3)); }
    void set_state(unsigned value) { set_bits(0, 3, value); }
    bool last_seen() const { return bits(3, 1) != 0; }
    void set_last_seen(bool value) { set_bits(3, 1, value); }
    unsigned range_count() const { return unsigned(bits(4, 4)); }
    uint128 key() const;
    void set_key(uint128 value);
    uint32_t created() const { return uint32_t(bits(110, 32)); }
    void set_created(uint32_t value) { set_bits(110, 32, value); }
    unsigned last_end() const { return unsigned(bits(142, 17)); }
    void set_last_end(unsigned value) { set_bits(142, 17, value); }
    unsigned first_ihl() const { return unsigned(bits(159, 4)); }
    void set_first_ihl(unsigned value) { set_bits(159, 4, value); }
    unsigned fragment_count() const { return unsigned(bits(163, 8)); }
    void set_fragment_count(unsigned value) { set_bits(163, 8, value); }

    std::vector<unit_range> ranges() const;
    void set_ranges(const std::vector<unit_range> &ranges);
};
