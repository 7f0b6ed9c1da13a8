`default_nettype none

module crc32_d8 (
    input  wire [31:0] crc_in,
    input  wire [7:0]  data,
    output wire [31:0] crc_out
);

    // reflected polynomial, least significant bit first
    function [31:0] next_crc;
        input [31:0] crc;
        input [7:0]  byte_in;
        integer      bit_index;
        reg   [31:0] value;
        begin
            value = crc;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                value = {1'b0, value[31:1]} ^ ((value[0] ^ byte_in[bit_index]) ? 32'hedb88320 : 32'h0);
            next_crc = value;
        end
    endfunction

    assign crc_out = next_crc(crc_in, data);

endmodule

`default_nettype wire
