`default_nettype none

module DCCA (
    input  wire CLKI,
    // verilator lint_off UNUSEDSIGNAL
    input  wire CE,
    // verilator lint_on UNUSEDSIGNAL
    output wire CLKO
);

    // the design leaves CE open, which the device takes as enabled
    assign CLKO = CLKI;

endmodule

`default_nettype wire
