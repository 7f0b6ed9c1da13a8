#include "frame.h"

#include "text.h"

namespace {

const unsigned tpid_customer = 0x8100;
const unsigned tpid_service = 0x88a8;

void put16(std::vector<uint8_t> &bytes, unsigned value)
{
    bytes.push_back(uint8_t(value >> 8));
    bytes.push_back(uint8_t(value));
}

void put32(std::vector<uint8_t> &bytes, uint32_t value)
{
    put16(bytes, value >> 16);
    put16(bytes, value & 0xffff);
}

unsigned get16(const std::vector<uint8_t> &bytes, size_t at)
{
    return (unsigned(bytes[at]) << 8) | bytes[at + 1];
}

uint32_t get32(const std::vector<uint8_t> &bytes, size_t at)
{
    return (uint32_t(get16(bytes, at)) << 16) | get16(bytes, at + 2);
}

unsigned ones_complement_sum(const std::vector<uint8_t> &bytes, size_t at, size_t length)
{
    uint32_t sum = 0;
    for (size_t i = 0; i < length; i += 2)
        sum += get16(bytes, at + i);
    while (sum >> 16)
        sum = (sum & 0xffff) + (sum >> 16);
    return sum;
}

}

std::vector<uint8_t> build_frame(const frame_fields &fields)
{
    if (fields.offset % 8 != 0 || fields.offset / 8 > 0x1fff)
        throw parse_error("offset must be a multiple of 8 below 65536");
    if (fields.ihl > 15 || fields.version > 15)
        throw parse_error("ihl and version are 4-bit fields");
    if (fields.vlan > 0xfff || fields.inner_vlan > 0xfff)
        throw parse_error("a VLAN ID is 12 bits");

    std::vector<uint8_t> bytes = {0x02, 0x00, 0x00, 0x00, 0x00, 0x01,
                                  0x02, 0x00, 0x00, 0x00, 0x00, 0x02};
    if (fields.tagged) {
        put16(bytes, tpid_customer);
        put16(bytes, fields.vlan);
    }
    if (fields.double_tagged) {
        put16(bytes, tpid_customer);
        put16(bytes, fields.inner_vlan);
    }
    put16(bytes, fields.ethertype);

    // an ihl below 5 still gets the fixed 20-byte header so that the field is all that is wrong
    size_t header_start = bytes.size();
    unsigned header_length = 4 * (fields.ihl < 5 ? 5 : fields.ihl);
    unsigned total = fields.total_given ? fields.total : header_length + fields.length;
    if (total > 0xffff)
        throw parse_error("total length does not fit 16 bits");

    bytes.push_back(uint8_t((fields.version << 4) | fields.ihl));
    bytes.push_back(0);
    put16(bytes, total);
    put16(bytes, fields.identification);
    put16(bytes, (fields.dont_fragment ? 0x4000 : 0) | (fields.more_fragments ? 0x2000 : 0) |
                     (fields.offset / 8));
    bytes.push_back(64);
    bytes.push_back(uint8_t(fields.protocol));
    put16(bytes, 0);
    put32(bytes, fields.source);
    put32(bytes, fields.destination);
    while (bytes.size() < header_start + header_length)
        bytes.push_back(0x01);

    unsigned checksum = ~ones_complement_sum(bytes, header_start, header_length) & 0xffff;
    if (fields.bad_checksum)
        checksum ^= 1;
    bytes[header_start + 10] = uint8_t(checksum >> 8);
    bytes[header_start + 11] = uint8_t(checksum);

    for (unsigned i = 0; i < fields.length; i++)
        bytes.push_back(uint8_t(i));
    while (bytes.size() < 60)
        bytes.push_back(0);
    return bytes;
}

uint32_t ethernet_crc(const uint8_t *data, size_t length)
{
    uint32_t crc = 0xffffffff;
    for (size_t i = 0; i < length; i++) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; bit++)
            crc = (crc >> 1) ^ (0xedb88320 & (0 - (crc & 1)));
    }
    return ~crc;
}

std::vector<uint8_t> append_fcs(const std::vector<uint8_t> &frame, bool corrupt)
{
    uint32_t fcs = ethernet_crc(frame.data(), frame.size());
    if (corrupt)
        fcs ^= 0x80000000;
    std::vector<uint8_t> wire = frame;
    for (int i = 0; i < 4; i++)
        wire.push_back(uint8_t(fcs >> (8 * i)));
    return wire;
}

receive_status receive_check(const std::vector<uint8_t> &wire, bool receive_error_flag)
{
    if (receive_error_flag)
        return receive_error;
    if (wire.size() < minimum_wire_length || wire.size() > maximum_wire_length)
        return receive_length_error;

    // the crc over a good frame and its fcs leaves the fixed residue
    if (ethernet_crc(wire.data(), wire.size()) != 0x2144df1c)
        return receive_fcs_error;
    return receive_good;
}

parsed_frame parse_frame(const std::vector<uint8_t> &frame, unsigned port)
{
    parsed_frame result;
    result.key.port = port;

    size_t at = 12;
    for (int tag = 0; tag < 2; tag++) {
        if (frame.size() < at + 2)
            return result;
        unsigned type = get16(frame, at);
        if (type != tpid_customer && type != tpid_service)
            break;
        if (frame.size() < at + 4)
            return result;
        if (tag == 0)
            result.key.vlan = get16(frame, at + 2) & 0xfff;
        at += 4;
    }
    if (frame.size() < at + 2 || get16(frame, at) != 0x0800)
        return result;
    at += 2;

    // fragment test needs only the flags word
    if (frame.size() < at + 8)
        return result;
    unsigned flags = get16(frame, at + 6);
    bool more_fragments = (flags & 0x2000) != 0;
    unsigned offset = flags & 0x1fff;
    if (!more_fragments && offset == 0)
        return result;

    result.kind = kind_malformed;
    size_t available = frame.size() - at;
    if (available < 20)
        return result;
    unsigned version = frame[at] >> 4;
    unsigned ihl = frame[at] & 0xf;
    unsigned header_length = 4 * ihl;
    unsigned total = get16(frame, at + 2);
    if (version != 4 || ihl < 5)
        return result;
    if (header_length > available || ones_complement_sum(frame, at, header_length) != 0xffff)
        return result;
    if (total <= header_length || total > available)
        return result;
    unsigned payload = total - header_length;
    if (more_fragments && payload % 8 != 0)
        return result;

    result.kind = kind_fragment;
    result.key.identification = get16(frame, at + 4);
    result.key.protocol = frame[at + 9];
    result.key.source = get32(frame, at + 12);
    result.key.destination = get32(frame, at + 16);
    result.ihl = ihl;
    result.start = offset;
    result.end = 8 * offset + payload;
    result.last = !more_fragments;
    return result;
}
