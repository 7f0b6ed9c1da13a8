`default_nettype none

module link_receiver #(
    parameter WIDTH = 32,
    parameter DEPTH = 16
) (
    input  wire             clock,
    input  wire             reset,

    input  wire             link_valid,
    input  wire [WIDTH-1:0] link_data,
    output reg              link_credit,

    output wire             valid,
    input  wire             ready,
    output wire [WIDTH-1:0] data
);

    localparam BITS = $clog2(DEPTH);

    reg             landed_valid;
    reg [WIDTH-1:0] landed_data;

    // the reset takes the flop's own reset input, so nothing sits in front of it
    always @(posedge clock) begin
        if (reset)
            landed_valid <= 1'b0;
        else
            landed_valid <= link_valid;
        landed_data <= link_data;
    end

    (* ram_style = "distributed" *)
    reg  [WIDTH-1:0] memory [0:DEPTH-1];
    reg  [BITS:0]    write_pointer;
    reg  [BITS:0]    read_pointer;
    reg              held;

    wire             pop          = held && ready;
    wire [BITS:0]    write_next   = write_pointer + {{BITS{1'b0}}, landed_valid};
    wire [BITS:0]    read_next    = read_pointer + {{BITS{1'b0}}, pop};

    assign valid = held;
    assign data  = memory[read_pointer[BITS-1:0]];

    always @(posedge clock) begin
        if (landed_valid)
            memory[write_pointer[BITS-1:0]] <= landed_data;
        link_credit <= pop && !reset;
        if (reset) begin
            write_pointer <= {(BITS+1){1'b0}};
            read_pointer  <= {(BITS+1){1'b0}};
            held          <= 1'b0;
        end else begin
            write_pointer <= write_next;
            read_pointer  <= read_next;
            held          <= write_next != read_next;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clock)
        if (reset === 1'b0 && landed_valid && write_pointer[BITS-1:0] == read_pointer[BITS-1:0]
            && write_pointer[BITS] != read_pointer[BITS])
            $fatal(1, "link_receiver: a word arrived with all %0d places taken", DEPTH);
`endif

endmodule

`default_nettype wire
