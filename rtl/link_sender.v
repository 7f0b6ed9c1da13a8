`default_nettype none

module link_sender #(
    parameter WIDTH   = 32,
    parameter CREDITS = 16
) (
    input  wire             clock,
    input  wire             reset,

    input  wire             valid,
    output wire             ready,
    input  wire [WIDTH-1:0] data,

    output reg              link_valid,
    output reg  [WIDTH-1:0] link_data,
    input  wire             link_credit
);

    localparam BITS = $clog2(CREDITS + 1);

    reg            credit_landed;
    reg [BITS-1:0] credits;
    reg            available;

    wire           send         = valid && available;
    wire [BITS-1:0] credits_next = credits - {{(BITS-1){1'b0}}, send} + {{(BITS-1){1'b0}}, credit_landed};

    assign ready = available;

    always @(posedge clock) begin
        if (reset)
            credit_landed <= 1'b0;
        else
            credit_landed <= link_credit;
        link_valid    <= send && !reset;
        if (send)
            link_data <= data;
        if (reset) begin
            credits   <= CREDITS[BITS-1:0];
            available <= 1'b1;
        end else begin
            credits   <= credits_next;
            available <= credits_next != {BITS{1'b0}};
        end
    end

`ifndef SYNTHESIS
    always @(posedge clock)
        if (reset === 1'b0 && credit_landed && credits == CREDITS[BITS-1:0] && !send)
            $fatal(1, "link_sender: a credit returned beyond the %0d issued", CREDITS);
`endif

endmodule

`default_nettype wire
