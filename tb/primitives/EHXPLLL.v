`default_nettype none

// behavioural model: the outputs start once the input period has been
// measured, and LOCK follows after LOCK_CYCLES input cycles
module EHXPLLL (
    input  wire CLKI,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire PLLWAKESYNC,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire STDBY,
    input  wire RST,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    /* verilator lint_off UNUSEDPARAM */
    parameter CLKI_DIV = 1;
    parameter CLKFB_DIV = 1;
    parameter CLKOP_DIV = 8;
    parameter CLKOS_DIV = 8;
    parameter CLKOS2_DIV = 8;
    parameter CLKOS3_DIV = 8;
    parameter CLKOP_ENABLE = "ENABLED";
    parameter CLKOS_ENABLE = "DISABLED";
    parameter CLKOS2_ENABLE = "DISABLED";
    parameter CLKOS3_ENABLE = "DISABLED";
    parameter CLKOP_CPHASE = 0;
    parameter CLKOS_CPHASE = 0;
    parameter CLKOS2_CPHASE = 0;
    parameter CLKOS3_CPHASE = 0;
    parameter CLKOP_FPHASE = 0;
    parameter CLKOS_FPHASE = 0;
    parameter CLKOS2_FPHASE = 0;
    parameter CLKOS3_FPHASE = 0;
    parameter FEEDBK_PATH = "CLKOP";
    parameter CLKOP_TRIM_POL = "RISING";
    parameter CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL = "RISING";
    parameter CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA = "DIVA";
    parameter OUTDIVIDER_MUXB = "DIVB";
    parameter OUTDIVIDER_MUXC = "DIVC";
    parameter OUTDIVIDER_MUXD = "DIVD";
    parameter PLL_LOCK_MODE = 0;
    parameter PLL_LOCK_DELAY = 200;
    parameter STDBY_ENABLE = "DISABLED";
    parameter REFIN_RESET = "DISABLED";
    parameter SYNC_ENABLE = "DISABLED";
    parameter INT_LOCK_STICKY = "ENABLED";
    parameter DPHASE_SOURCE = "DISABLED";
    parameter PLLRST_ENA = "DISABLED";
    parameter INTFB_WAKE = "DISABLED";
    /* verilator lint_on UNUSEDPARAM */

    // simulation only
    parameter integer LOCK_CYCLES = 16;
    parameter integer MEASURE_CYCLES = 4;

    // outputs in the order CLKOP, CLKOS, CLKOS2, CLKOS3
    localparam [127:0] DIVIDERS = {CLKOS3_DIV[31:0], CLKOS2_DIV[31:0], CLKOS_DIV[31:0], CLKOP_DIV[31:0]};
    localparam [127:0] CPHASES  = {CLKOS3_CPHASE[31:0], CLKOS2_CPHASE[31:0], CLKOS_CPHASE[31:0],
                                   CLKOP_CPHASE[31:0]};
    localparam [127:0] FPHASES  = {CLKOS3_FPHASE[31:0], CLKOS2_FPHASE[31:0], CLKOS_FPHASE[31:0],
                                   CLKOP_FPHASE[31:0]};
    localparam [3:0]   ENABLED  = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                                   CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};
    // string parameters compare at their own widths
    /* verilator lint_off WIDTHEXPAND */
    localparam integer FEEDBACK = FEEDBK_PATH == "CLKOS"  ? 1 :
                                  FEEDBK_PATH == "CLKOS2" ? 2 :
                                  FEEDBK_PATH == "CLKOS3" ? 3 : 0;
    /* verilator lint_on WIDTHEXPAND */

    // The divider in the feedback loop sets the VCO. Each output's phase is
    // counted in VCO cycles from its own zero-phase setting of CPHASE equal
    // to DIV - 1, plus FPHASE eighths, and the feedback output lines up with
    // CLKI.
    function integer eighths;
        input integer index;
        begin
            eighths = 8 * ($signed(CPHASES[32*index +: 32]) - $signed(DIVIDERS[32*index +: 32]) + 1)
                    + $signed(FPHASES[32*index +: 32]);
        end
    endfunction

    reg        running;
    reg [63:0] vco_period_bits;
    reg [63:0] start_bits;
    real       first_edge;
    real       vco_period;

    initial begin
        running         = 1'b0;
        LOCK            = 1'b0;
        vco_period_bits = 64'd0;
        start_bits      = 64'd0;
        forever begin
            while (RST === 1'b1 || STDBY === 1'b1)
                @(RST or STDBY);

            @(posedge CLKI);
            first_edge = $realtime;
            repeat (MEASURE_CYCLES) @(posedge CLKI);
            vco_period = ($realtime - first_edge) / MEASURE_CYCLES * CLKI_DIV
                       / (CLKFB_DIV * DIVIDERS[32*FEEDBACK +: 32]);
            vco_period_bits = $realtobits(vco_period);
            start_bits      = $realtobits($realtime);
            running         = 1'b1;

            repeat (LOCK_CYCLES) @(posedge CLKI);
            if (RST !== 1'b1 && STDBY !== 1'b1)
                LOCK = 1'b1;

            while (RST !== 1'b1 && STDBY !== 1'b1)
                @(RST or STDBY);
            running = 1'b0;
            LOCK    = 1'b0;
        end
    end

    // Edges are placed at absolute times from the start, so rounding each
    // delay to the time precision never accumulates into a frequency error.
    reg [3:0] clocks;

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : output_divider
            localparam integer DIV = DIVIDERS[32*index +: 32];

            real    period;
            real    rise;
            integer offset;

            initial begin
                clocks[index] = 1'b0;
                if (ENABLED[index]) begin
                    forever begin
                        wait (running);
                        period = $bitstoreal(vco_period_bits) * DIV;
                        offset = eighths(index) - eighths(FEEDBACK);
                        while (offset < 0)
                            offset = offset + 8 * DIV;
                        rise = $bitstoreal(start_bits) + $bitstoreal(vco_period_bits) * offset / 8.0;
                        while (rise < $realtime)
                            rise = rise + period;

                        /* verilator lint_off ZERODLY */
                        while (running) begin
                            #(rise - $realtime);
                            if (running)
                                clocks[index] = 1'b1;
                            #(rise + period / 2.0 - $realtime);
                            clocks[index] = 1'b0;
                            rise = rise + period;
                        end
                        /* verilator lint_on ZERODLY */
                    end
                end
            end
        end
    endgenerate

    assign CLKOP    = clocks[0];
    assign CLKOS    = clocks[1];
    assign CLKOS2   = clocks[2];
    assign CLKOS3   = clocks[3];
    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = clocks[FEEDBACK];

endmodule

`default_nettype wire
