#include "record.h"

#include <stdexcept>

namespace {

const unsigned range_base = 48;
const unsigned key_base = 264;
const unsigned directory_base = 400;
const unsigned entry_bits = 37;

unsigned entry_base(unsigned way)
{
    if (way < 1 || way >= ways_per_set)
        throw std::logic_error("directory entries exist for ways 1 to 3");
    return directory_base + entry_bits * (way - 1);
}

}

uint64_t context_record::bits(unsigned low, unsigned width) const
{
    uint64_t value = 0;
    for (unsigned i = 0; i < width; i++) {
        unsigned bit = low + i;
        value |= uint64_t((word[bit / 32] >> (bit % 32)) & 1) << i;
    }
    return value;
}

void context_record::set_bits(unsigned low, unsigned width, uint64_t value)
{
    if (width < 64 && (value >> width) != 0)
        throw std::logic_error("record field overflow");
    for (unsigned i = 0; i < width; i++) {
        unsigned bit = low + i;
        uint32_t mask = uint32_t(1) << (bit % 32);
        if ((value >> i) & 1)
            word[bit / 32] |= mask;
        else
            word[bit / 32] &= ~mask;
    }
}

bool context_record::is_free_pattern() const
{
    for (uint32_t value : word)
        if (value != 0)
            return false;
    return true;
}

bool context_record::same_as(const context_record &other) const
{
    for (unsigned i = 0; i < record_words; i++)
        if (word[i] != other.word[i])
            return false;
    return true;
}

std::vector<unit_range> context_record::ranges() const
{
    std::vector<unit_range> result;
    for (unsigned i = 0; i < range_count(); i++) {
        unsigned base = range_base + 26 * i;
        result.push_back({unsigned(bits(base, 13)), unsigned(bits(base + 13, 13))});
    }
    return result;
}

void context_record::set_ranges(const std::vector<unit_range> &ranges)
{
    if (ranges.size() > maximum_ranges)
        throw std::logic_error("more than eight ranges stored");
    set_bits(1, 4, ranges.size());
    for (unsigned i = 0; i < maximum_ranges; i++) {
        unsigned base = range_base + 26 * i;
        set_bits(base, 13, i < ranges.size() ? ranges[i].start : 0);
        set_bits(base + 13, 13, i < ranges.size() ? ranges[i].end : 0);
    }
}

uint128 context_record::key() const
{
    return (uint128(bits(key_base + 64, 38)) << 64) | bits(key_base, 64);
}

void context_record::set_key(uint128 value)
{
    set_bits(key_base, 64, uint64_t(value));
    set_bits(key_base + 64, 38, uint64_t(value >> 64));
}

unsigned context_record::directory_fingerprint(unsigned way) const
{
    return unsigned(bits(entry_base(way), fingerprint_bits));
}

unsigned context_record::directory_state(unsigned way) const
{
    return unsigned(bits(entry_base(way) + 15, 3));
}

uint32_t context_record::directory_created(unsigned way) const
{
    return uint32_t(bits(entry_base(way) + 18, directory_created_bits));
}

void context_record::set_directory(unsigned way, unsigned fingerprint, unsigned state, uint32_t created)
{
    unsigned base = entry_base(way);
    set_bits(base, fingerprint_bits, fingerprint);
    set_bits(base + 15, 3, state);
    set_bits(base + 18, directory_created_bits, created & ((1u << directory_created_bits) - 1));
}

void context_record::set_directory_state(unsigned way, unsigned state)
{
    set_bits(entry_base(way) + 15, 3, state);
}

unsigned context_record::way_state(unsigned way) const
{
    return way == 0 ? state() : directory_state(way);
}

uint32_t context_record::way_created(unsigned way) const
{
    return way == 0 ? created() : directory_created(way);
}

void context_record::set_way_state(unsigned way, unsigned state)
{
    if (way == 0)
        set_state(state);
    else
        set_directory_state(way, state);
}

void context_record::copy_body(const context_record &from)
{
    for (unsigned i = 0; i < half_words; i++)
        word[i] = from.word[i];
}

void context_record::copy_upper(const context_record &from)
{
    for (unsigned i = half_words; i < record_words; i++)
        word[i] = from.word[i];
}

void context_record::copy_directory(const context_record &from)
{
    for (unsigned way = 1; way < ways_per_set; way++) {
        unsigned base = entry_base(way);
        set_bits(base, entry_bits, from.bits(base, entry_bits));
    }
}

void context_record::clear_body()
{
    for (unsigned i = 0; i < half_words; i++)
        word[i] = 0;
}

void context_record::clear_upper()
{
    for (unsigned i = half_words; i < record_words; i++)
        word[i] = 0;
}
