#include "siphash.h"

namespace {

uint64_t rotate(uint64_t x, int bits)
{
    return (x << bits) | (x >> (64 - bits));
}

struct sip_state {
    uint64_t v0, v1, v2, v3;

    void round()
    {
        v0 += v1;
        v1 = rotate(v1, 13);
        v1 ^= v0;
        v0 = rotate(v0, 32);
        v2 += v3;
        v3 = rotate(v3, 16);
        v3 ^= v2;
        v0 += v3;
        v3 = rotate(v3, 21);
        v3 ^= v0;
        v2 += v1;
        v1 = rotate(v1, 17);
        v1 ^= v2;
        v2 = rotate(v2, 32);
    }

    void compress(uint64_t word)
    {
        v3 ^= word;
        round();
        round();
        v0 ^= word;
    }
};

}

uint64_t siphash24(uint64_t k0, uint64_t k1, const uint8_t *message, size_t length)
{
    sip_state state{k0 ^ 0x736f6d6570736575ULL, k1 ^ 0x646f72616e646f6dULL,
                    k0 ^ 0x6c7967656e657261ULL, k1 ^ 0x7465646279746573ULL};

    size_t whole = length - length % 8;
    for (size_t offset = 0; offset < whole; offset += 8) {
        uint64_t word = 0;
        for (int i = 7; i >= 0; i--)
            word = (word << 8) | message[offset + i];
        state.compress(word);
    }

    // last word carries the length byte on top
    uint64_t last = uint64_t(length & 0xff) << 56;
    for (size_t i = whole; i < length; i++)
        last |= uint64_t(message[i]) << (8 * (i - whole));
    state.compress(last);

    state.v2 ^= 0xff;
    for (int i = 0; i < 4; i++)
        state.round();
    return state.v0 ^ state.v1 ^ state.v2 ^ state.v3;
}
