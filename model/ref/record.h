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
const unsigned record_words = 16;
const unsigned half_words = 8;
const unsigned directory_created_bits = 19;

// words 0-7 are the body, words 8-15 hold state, key, created and the directory of way 0
class context_record {
public:
    uint32_t word[record_words] = {};

    uint64_t bits(unsigned low, unsigned width) const;
    void set_bits(unsigned low, unsigned width, uint64_t value);
    bool is_free_pattern() const;
    bool same_as(const context_record &other) const;

    // body
    bool last_seen() const { return bits(0, 1) != 0; }
    void set_last_seen(bool value) { set_bits(0, 1, value); }
    unsigned range_count() const { return unsigned(bits(1, 4)); }
    unsigned last_end() const { return unsigned(bits(5, 17)); }
    void set_last_end(unsigned value) { set_bits(5, 17, value); }
    unsigned first_ihl() const { return unsigned(bits(22, 4)); }
    void set_first_ihl(unsigned value) { set_bits(22, 4, value); }
    unsigned fragment_count() const { return unsigned(bits(26, 8)); }
    void set_fragment_count(unsigned value) { set_bits(26, 8, value); }
    std::vector<unit_range> ranges() const;
    void set_ranges(const std::vector<unit_range> &ranges);

    // upper half
    unsigned state() const { return unsigned(bits(256, 3)); }
    void set_state(unsigned value) { set_bits(256, 3, value); }
    uint128 key() const;
    void set_key(uint128 value);
    uint32_t created() const { return uint32_t(bits(366, 32)); }
    void set_created(uint32_t value) { set_bits(366, 32, value); }

    // directory entries of ways 1-3, read from way 0's record
    unsigned directory_fingerprint(unsigned way) const;
    unsigned directory_state(unsigned way) const;
    uint32_t directory_created(unsigned way) const;
    void set_directory(unsigned way, unsigned fingerprint, unsigned state, uint32_t created);
    void set_directory_state(unsigned way, unsigned state);

    // any way's state and created as the head half gives them
    unsigned way_state(unsigned way) const;
    uint32_t way_created(unsigned way) const;
    void set_way_state(unsigned way, unsigned state);

    void copy_body(const context_record &from);
    void copy_upper(const context_record &from);
    void copy_directory(const context_record &from);
    void clear_body();
    void clear_upper();
};
