#include "record.h"

#include <stdexcept>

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

uint128 context_record::key() const
{
    return (uint128(bits(72, 38)) << 64) | bits(8, 64);
}

void context_record::set_key(uint128 value)
{
    set_bits(8, 64, uint64_t(value));
    set_bits(72, 38, uint64_t(value >> 64));
}

std::vector<unit_range> context_record::ranges() const
{
    std::vector<unit_range> result;
    for (unsigned i = 0; i < range_count(); i++) {
        unsigned base = 192 + 26 * i;
        result.push_back({unsigned(bits(base, 13)), unsigned(bits(base + 13, 13))});
    }
    return result;
}

void context_record::set_ranges(const std::vector<unit_range> &ranges)
{
    if (ranges.size() > maximum_ranges)
        throw std::logic_error("more than eight ranges stored");
    set_bits(4, 4, ranges.size());
    for (unsigned i = 0; i < maximum_ranges; i++) {
        unsigned base = 192 + 26 * i;
        set_bits(base, 13, i < ranges.size() ? ranges[i].start : 0);
        set_bits(base + 13, 13, i < ranges.size() ? ranges[i].end : 0);
    }
}
