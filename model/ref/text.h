#pragma once

#include <cstdint>
#include <stdexcept>
#include <string>
#include <vector>

struct parse_error : std::runtime_error {
    using std::runtime_error::runtime_error;
};

std::vector<std::string> split_words(const std::string &line);
std::string strip_comment(const std::string &line);

uint64_t parse_number(const std::string &text, uint64_t maximum);
uint32_t parse_address(const std::string &text);
std::string format_address(uint32_t address);
std::string format_hex(uint64_t value, int digits);
std::vector<uint8_t> parse_hex_bytes(const std::string &text);
