`default_nettype none

// one write port and one registered read port, for block RAM. A read of
// the address being written in the same cycle returns an undefined word,
// which is the block RAM's own behaviour; users keep such reads unused, and
// in simulation the word is returned inverted so that a use shows as a
// mismatch against the reference model.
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

    (* no_rw_check *)
    reg [WIDTH-1:0] memory [0:(1 << ADDRESS_BITS) - 1];

    always @(posedge clock) begin
        if (write_enable)
            memory[write_address] <= write_data;
`ifdef SYNTHESIS
        read_data <= memory[read_address];
`else
        if (write_enable && write_address == read_address)
            read_data <= ~memory[read_address];
        else
            read_data <= memory[read_address];
`endif
    end

endmodule

`default_nettype wire
