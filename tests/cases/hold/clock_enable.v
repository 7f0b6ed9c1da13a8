module hold_top (
    input  wire       clock,
    input  wire [2:0] enable,
    input  wire       data,
    output wire       result
);
    reg [11:0] stage;
    reg capture;

    always @(posedge clock) stage <= {stage[10:0], data};
    always @(posedge clock) if (&enable) capture <= stage[11];

    assign result = capture;
endmodule
