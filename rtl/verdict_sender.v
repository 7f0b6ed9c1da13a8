`default_nettype none

module verdict_sender #(
    parameter CREDITS = 16
) (
    input  wire        clock,
    input  wire        reset,

    input  wire        valid,
    output wire        ready,
    input  wire [13:0] verdict,

    output reg         link_valid,
    output reg  [13:0] link_verdict,
    input  wire [3:0]  link_credit
);

    localparam BITS = $clog2(CREDITS + 1);

    reg  [3:0]      credit_landed;
    reg  [4*BITS-1:0] credits;
    reg  [3:0]      available;

    // one credit pool per port queue of the merge; the verdict's port is bits 1:0
    wire [1:0] port = verdict[1:0];
    wire       send = valid && available[port];

    assign ready = available[port];

    always @(posedge clock) begin : pools
        integer p;
        reg [BITS-1:0] next;

        credit_landed <= reset ? 4'd0 : link_credit;
        link_valid    <= send && !reset;
        if (send)
            link_verdict <= verdict;
        for (p = 0; p < 4; p = p + 1) begin
            next = credits[BITS*p +: BITS] - {{(BITS-1){1'b0}}, send && port == p[1:0]}
                 + {{(BITS-1){1'b0}}, credit_landed[p]};
            if (reset) begin
                credits[BITS*p +: BITS] <= CREDITS[BITS-1:0];
                available[p]            <= 1'b1;
            end else begin
                credits[BITS*p +: BITS] <= next;
                available[p]            <= next != {BITS{1'b0}};
            end
        end
    end

`ifndef SYNTHESIS
    always @(posedge clock) begin : overflow
        integer p;

        for (p = 0; p < 4; p = p + 1)
            if (reset === 1'b0 && credit_landed[p] && credits[BITS*p +: BITS] == CREDITS[BITS-1:0]
                && !(send && port == p[1:0]))
                $fatal(1, "verdict_sender: a credit for port %0d returned beyond the %0d issued", p, CREDITS);
    end
`endif

endmodule

`default_nettype wire
