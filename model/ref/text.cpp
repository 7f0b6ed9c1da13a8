#include "text.h"

#include <cstdio>

std::vector<std::string> split_words(const std::string &line)
{
    std::vector<std::string> words;
    size_t position = 0;
    while (true) {
        size_t start = line.find_first_not_of(" \t\r", position);
        if (start == std::string::npos)
            break;
        position = line.find_first_of(" \t\r", start);
        words.push_back(line.substr(start, position - start));
    }
    return words;
}

std::string strip_comment(const std::string &line)
{
    size_t hash = line.find('#');
    return hash == std::string::npos ? line : line.substr(0, hash);
}

uint64_t parse_number(const std::string &text, uint64_t maximum)
{
    size_t position = 0;
    int base = 10;
    if (text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X')) {
        base = 16;
        position = 2;
    }
    if (position == text.size())
        throw parse_error("'" + text + "' is not a number");

    uint64_t value = 0;
    for (; position < text.size(); position++) {
        char c = text[position];
        int digit;
        if (c >= '0' && c <= '9')
            digit = c - '0';
        else if (base == 16 && c >= 'a' && c <= 'f')
            digit = c - 'a' + 10;
        else if (base == 16 && c >= 'A' && c <= 'F')
            digit = c - 'A' + 10;
        else
            throw parse_error("'" + text + "' is not a number");
        if (value > (UINT64_MAX - digit) / base)
            throw parse_error("'" + text + "' is too large");
        value = value * base + digit;
    }
    if (value > maximum)
        throw parse_error("'" + text + "' is above " + std::to_string(maximum));
    return value;
}

uint32_t parse_address(const std::string &text)
{
    uint32_t address = 0;
    size_t start = 0;
    for (int part = 0; part < 4; part++) {
        size_t dot = text.find('.', start);
        if ((part < 3) != (dot != std::string::npos))
            throw parse_error("'" + text + "' is not a dotted quad");
        std::string digits = text.substr(start, part < 3 ? dot - start : std::string::npos);
        if (digits.empty() || digits.find_first_not_of("0123456789") != std::string::npos)
            throw parse_error("'" + text + "' is not a dotted quad");
        address = (address << 8) | uint32_t(parse_number(digits, 255));
        start = dot + 1;
    }
    return address;
}

std::string format_address(uint32_t address)
{
    return std::to_string(address >> 24) + "." + std::to_string((address >> 16) & 0xff) + "." +
           std::to_string((address >> 8) & 0xff) + "." + std::to_string(address & 0xff);
}

std::string format_hex(uint64_t value, int digits)
{
    char buffer[32];
    std::snprintf(buffer, sizeof buffer, "0x%0*llx", digits, (unsigned long long)value);
    return buffer;
}

std::vector<uint8_t> parse_hex_bytes(const std::string &text)
{
    if (text.size() % 2 != 0)
        throw parse_error("frame hex has an odd number of digits");
    auto nibble = [&text](char c) {
        if (c >= '0' && c <= '9')
            return c - '0';
        if (c >= 'a' && c <= 'f')
            return c - 'a' + 10;
        if (c >= 'A' && c <= 'F')
            return c - 'A' + 10;
        throw parse_error("frame hex contains '" + std::string(1, c) + "'");
    };
    std::vector<uint8_t> bytes;
    bytes.reserve(text.size() / 2);
    for (size_t i = 0; i < text.size(); i += 2)
        bytes.push_back(uint8_t(nibble(text[i]) << 4 | nibble(text[i + 1])));
    return bytes;
}
