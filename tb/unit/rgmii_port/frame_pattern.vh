// frame id in the first two bytes
function [7:0] pattern_byte;
    input [15:0] id;
    input [10:0] index;
    begin
        if (index == 11'd0)
            pattern_byte = id[7:0];
        else if (index == 11'd1)
            pattern_byte = id[15:8];
        else
            pattern_byte = (id[7:0] * 8'd29) ^ index[7:0] ^ {index[10:8], 5'd0} ^ 8'h5a;
    end
endfunction

function [31:0] crc_step;
    input [31:0] crc;
    input [7:0]  value;
    integer      bit_index;
    reg   [31:0] result;
    begin
        result = crc;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
            if (result[0] ^ value[bit_index])
                result = (result >> 1) ^ 32'hedb88320;
            else
                result = result >> 1;
        end
        crc_step = result;
    end
endfunction
