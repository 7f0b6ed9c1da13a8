`default_nettype none

// Pad model for the netlist run. The Yosys model tests its enable against z,
// which Verilator refuses as a tristate input, so this one is read ahead of
// the Yosys library and Verilator keeps the first definition. An enable left
// open reads as 0 and drives the pad, as the Yosys model does.
module TRELLIS_IO (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    parameter DIR = "INPUT";

    generate
        if (DIR == "INPUT") begin : input_pad
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_pad
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else if (DIR == "BIDIR") begin : bidirectional_pad
            assign B = T ? 1'bz : I;
            assign O = B;
        end else begin : unknown_pad
            initial $fatal(1, "%m: TRELLIS_IO direction %s is not modelled", DIR);
        end
    endgenerate

endmodule

`default_nettype wire
