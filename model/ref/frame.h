#pragma once

#include <cstdint>
#include <vector>

#include "datagram.h"

struct frame_fields {
    unsigned port = 0;
    uint32_t tick = 0;
    uint32_t source = 0;
    uint32_t destination = 0;
    unsigned protocol = 0;
    unsigned identification = 0;
    unsigned offset = 0;
    bool more_fragments = false;
    unsigned length = 0;
    unsigned ihl = 5;
    bool tagged = false;
    unsigned vlan = 0;
    bool double_tagged = false;
    unsigned inner_vlan = 0;
    unsigned ethertype = 0x0800;
    bool dont_fragment = false;
    unsigned version = 4;
    bool bad_checksum = false;
    bool total_given = false;
    unsigned total = 0;
    bool bad_fcs = false;
};

std::vector<uint8_t> build_frame(const frame_fields &fields);

uint32_t ethernet_crc(const uint8_t *data, size_t length);
std::vector<uint8_t> append_fcs(const std::vector<uint8_t> &frame, bool corrupt);

enum receive_status { receive_good, receive_fcs_error, receive_length_error, receive_error };

const size_t minimum_wire_length = 64;
const size_t maximum_wire_length = 1526;

receive_status receive_check(const std::vector<uint8_t> &wire, bool receive_error_flag);

enum frame_kind { kind_nonfragment, kind_malformed, kind_fragment };

struct parsed_frame {
    frame_kind kind = kind_nonfragment;
    datagram_key key;
    unsigned ihl = 0;
    unsigned start = 0;
    unsigned end = 0;
    bool last = false;
};

parsed_frame parse_frame(const std::vector<uint8_t> &frame, unsigned port);
