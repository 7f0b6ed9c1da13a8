#pragma once

#include <cstddef>
#include <cstdint>

uint64_t siphash24(uint64_t k0, uint64_t k1, const uint8_t *message, size_t length);
