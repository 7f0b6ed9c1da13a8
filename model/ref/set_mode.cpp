#include <cstdio>

#include "modes.h"
#include "text.h"
#include "tracker.h"

namespace {

struct key_query {
    unsigned table_bits = 20;
    hash_secret secret;
    datagram_key key;
    std::string vary;
    unsigned count = 4;
};

key_query read_query(const std::vector<std::string> &arguments, bool collide)
{
    key_query query;
    for (size_t i = 0; i < arguments.size(); i++) {
        const std::string &option = arguments[i];
        size_t values = option == "--hash-key" ? 4 : 1;
        if (i + values >= arguments.size())
            throw parse_error(option + " needs " + std::to_string(values) + " value(s)");
        const std::string &value = arguments[i + 1];

        if (option == "--table-bits") {
            query.table_bits = unsigned(parse_number(value, 20));
            if (query.table_bits < 8)
                throw parse_error("table bits run from 8 to 20");
        } else if (option == "--hash-key") {
            for (int word = 0; word < 4; word++)
                query.secret.word[word] = uint32_t(parse_number(arguments[i + 1 + word], 0xffffffff));
        } else if (option == "--port")
            query.key.port = unsigned(parse_number(value, 3));
        else if (option == "--vlan")
            query.key.vlan = unsigned(parse_number(value, 0xfff));
        else if (option == "--src")
            query.key.source = parse_address(value);
        else if (option == "--dst")
            query.key.destination = parse_address(value);
        else if (option == "--proto")
            query.key.protocol = unsigned(parse_number(value, 255));
        else if (option == "--id")
            query.key.identification = unsigned(parse_number(value, 0xffff));
        else if (collide && option == "--vary")
            query.vary = value;
        else if (collide && option == "--count")
            query.count = unsigned(parse_number(value, 1000));
        else
            throw parse_error("unknown option '" + option + "'");
        i += values;
    }
    return query;
}

uint64_t field_limit(const std::string &field)
{
    if (field == "port")
        return 3;
    if (field == "vlan")
        return 0xfff;
    if (field == "src" || field == "dst")
        return 0xffffffff;
    if (field == "proto")
        return 0xff;
    if (field == "id")
        return 0xffff;
    throw parse_error("--vary takes port, vlan, src, dst, proto or id");
}

uint64_t get_field(const datagram_key &key, const std::string &field)
{
    if (field == "port")
        return key.port;
    if (field == "vlan")
        return key.vlan;
    if (field == "src")
        return key.source;
    if (field == "dst")
        return key.destination;
    if (field == "proto")
        return key.protocol;
    return key.identification;
}

void set_field(datagram_key &key, const std::string &field, uint64_t value)
{
    if (field == "port")
        key.port = unsigned(value);
    else if (field == "vlan")
        key.vlan = unsigned(value);
    else if (field == "src")
        key.source = uint32_t(value);
    else if (field == "dst")
        key.destination = uint32_t(value);
    else if (field == "proto")
        key.protocol = unsigned(value);
    else
        key.identification = unsigned(value);
}

std::string format_field(const std::string &field, uint64_t value)
{
    if (field == "src" || field == "dst")
        return format_address(uint32_t(value));
    return std::to_string(value);
}

}

int run_set(const std::vector<std::string> &arguments)
{
    try {
        key_query query = read_query(arguments, false);
        table_position position = locate(query.key, query.secret, query.table_bits);
        std::printf("hash %s\nchannel %u\nset %u\nfingerprint %u\n", format_hex(position.hash, 16).c_str(),
                    position.channel, position.set, position.fingerprint);
        return 0;
    } catch (const parse_error &problem) {
        std::fprintf(stderr, "refmodel set: %s\n", problem.what());
        return 2;
    }
}

int run_collide(const std::vector<std::string> &arguments)
{
    try {
        key_query query = read_query(arguments, true);
        if (query.vary.empty())
            throw parse_error("--vary FIELD is required");
        uint64_t limit = field_limit(query.vary);
        table_position base = locate(query.key, query.secret, query.table_bits);
        std::printf("base channel %u set %u fingerprint %u\n", base.channel, base.set, base.fingerprint);

        uint64_t start = get_field(query.key, query.vary);
        datagram_key candidate = query.key;
        unsigned found = 0;
        for (uint64_t step = 1; step <= limit && found < query.count; step++) {
            uint64_t value = (start + step) & limit;
            set_field(candidate, query.vary, value);
            table_position position = locate(candidate, query.secret, query.table_bits);
            if (position.channel == base.channel && position.set == base.set) {
                std::printf("%s %s fingerprint %u\n", query.vary.c_str(),
                            format_field(query.vary, value).c_str(), position.fingerprint);
                found++;
            }
        }
        if (found < query.count)
            std::printf("only %u value(s) of %s collide\n", found, query.vary.c_str());
        return 0;
    } catch (const parse_error &problem) {
        std::fprintf(stderr, "refmodel collide: %s\n", problem.what());
        return 2;
    }
}
