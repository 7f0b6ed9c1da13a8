module hold_top (
    input  wire       clock,
    input  wire [2:0] enable,
    input  wire       data,
    output wire       result
);
    reg [11:0] stage;
    reg capture;

    // the gate sits by the enable pins on the left edge and the flops by the
    // data pins on the right, so the capture clock arrives a die width after
    // the global clock of the stage that feeds it
    wire gated_clock = clock & (&enable);

    always @(posedge clock) stage <= {stage[10:0], data};
    always @(posedge gated_clock) capture <= stage[11];

    assign result = capture;
endmodule
