`default_nettype none

module pll_reference (
    input  wire       clock_reference,
    output wire [1:0] flag
);

    wire clock_fabric;
    wire reference_sdram;
    wire clock_core;
    wire clock_sdram;

    // With the buffer of the design the pin's own net reaches PLL 0 alone,
    // while registers and PLL 1 take the global network. Without it nextpnr
    // promotes the pin's net and moves both PLL inputs onto the global.
`ifdef REFERENCE_BUFFER
    DCCA reference_buffer (
        .CLKI (clock_reference),
        .CE   (1'b1),
        .CLKO (clock_fabric)
    );
`else
    assign clock_fabric = clock_reference;
`endif
    assign reference_sdram = clock_fabric;

    pll_pair clocks (
        .reference       (clock_reference),
        .reference_sdram (reference_sdram),
        .clock_core      (clock_core),
        .clock_sdram     (clock_sdram)
    );

    reg [7:0] count_reference = 8'd0;
    reg [7:0] count_core = 8'd0;
    reg [7:0] count_sdram = 8'd0;

    always @(posedge clock_fabric)
        count_reference <= count_reference + 8'd1;

    always @(posedge clock_core)
        count_core <= count_core + 8'd1;

    always @(posedge clock_sdram)
        count_sdram <= count_sdram + 8'd1;

    assign flag = {count_reference[7] ^ count_sdram[7], count_core[7]};

endmodule

module pll_pair (
    input  wire reference,
    input  wire reference_sdram,
    output wire clock_core,
    output wire clock_sdram
);

    (* BEL = "X124/Y94/EHXPLL_LR", FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (5),
        .CLKOP_DIV    (6),
        .FEEDBK_PATH  ("CLKOP"),
        .CLKOP_ENABLE ("ENABLED")
    ) pll_core (
        .CLKI (reference), .CLKFB (clock_core), .CLKOP (clock_core),
        .RST (1'b0), .STDBY (1'b0), .PHASESEL0 (1'b0), .PHASESEL1 (1'b0), .PHASEDIR (1'b0),
        .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
        .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0)
    );

    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "133.333" *)
    EHXPLLL #(
        .CLKI_DIV     (3),
        .CLKFB_DIV    (16),
        .CLKOP_DIV    (5),
        .FEEDBK_PATH  ("CLKOP"),
        .CLKOP_ENABLE ("ENABLED")
    ) pll_sdram (
        .CLKI (reference_sdram), .CLKFB (clock_sdram), .CLKOP (clock_sdram),
        .RST (1'b0), .STDBY (1'b0), .PHASESEL0 (1'b0), .PHASESEL1 (1'b0), .PHASEDIR (1'b0),
        .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
        .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0)
    );

endmodule

`default_nettype wire
