`default_nettype none

module buffered_clock (
    input  wire clock_reference,
    input  wire request,
    output wire tx_clock,
    output wire sdram_clock,
    output wire tx_flag,
    output wire sdram_flag
);

    wire clock_tx;
    wire clock_tx90;
    wire clock_core;
    wire clock_sdram;
    wire clock_sdram_phase;
    wire pll_core_locked;
    wire pll_sdram_locked;

    clock_generation clocks (
        .clock_reference   (clock_reference),
        .clock_tx          (clock_tx),
        .clock_tx90        (clock_tx90),
        .clock_core        (clock_core),
        .clock_sdram       (clock_sdram),
        .clock_sdram_phase (clock_sdram_phase),
        .pll_core_locked   (pll_core_locked),
        .pll_sdram_locked  (pll_sdram_locked)
    );

    // a level of each main clock into the shifted clock of the same PLL
    // Six stages give each main clock the five clock loads nextpnr needs to put it on a global network.
    reg [5:0] request_tx;
    reg [5:0] request_sdram;

    always @(posedge clock_tx)
        request_tx <= {request_tx[4:0], request};

    always @(posedge clock_sdram)
        request_sdram <= {request_sdram[4:0], request};

    synchronizer tx90_crossing (
        .clk      (clock_tx90),
        .data_in  (request_tx[5]),
        .data_out (tx_flag)
    );

    synchronizer sdram_phase_crossing (
        .clk      (clock_sdram_phase),
        .data_in  (request_sdram[5]),
        .data_out (sdram_flag)
    );

    // forwarded clocks, as on the RGMII and SDRAM clock pins
    ODDRX1F tx_clock_output (
        .SCLK (clock_tx90),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (tx_clock)
    );

    ODDRX1F sdram_clock_output (
        .SCLK (clock_sdram_phase),
        .RST  (1'b0),
        .D0   (1'b0),
        .D1   (1'b1),
        .Q    (sdram_clock)
    );

endmodule

`default_nettype wire
