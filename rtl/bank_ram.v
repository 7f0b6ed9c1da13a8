`default_nettype none

// one write port and one registered read port, for block RAM
module bank_ram #(
    parameter WIDTH = 36,
    parameter ADDRESS_BITS = 9
) (
    input  wire                    clock,
    input  wire                    write_enable,
    input  wire [ADDRESS_BITS-1:0] write_address,
    input  wire [WIDTH-1:0]        write_data,
    input  wire [ADDRESS_BITS-1:0] read_address,
    output reg  [WIDTH-1:0]        read_data
);

    reg [WIDTH-1:0] memory [0:(1 << ADDRESS_BITS) - 1];

    always @(posedge clock) begin
        if (write_enable)
            memory[write_address] <= write_data;
        read_data <= memory[read_address];
    end

endmodule

`default_nettype wire
