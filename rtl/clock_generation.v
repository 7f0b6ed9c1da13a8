`default_nettype none

// unused PLL and port outputs are left open on purpose
/* verilator lint_off PINCONNECTEMPTY */

module clock_generation #(
    // 162 degrees: 2.25 vco periods of 1.5 ns after the divide-5 default of 4
    parameter SDRAM_PHASE_CPHASE = 6,
    parameter SDRAM_PHASE_FPHASE = 2
) (
    input  wire clock_reference,
    output wire clock_tx,
    output wire clock_tx90,
    output wire clock_core,
    output wire clock_sdram,
    output wire clock_sdram_phase,
    output wire pll_core_locked,
    output wire pll_sdram_locked
);

    wire clock_tx90_pll;
    wire clock_sdram_phase_pll;

    // pll 0: vco 750 MHz, feedback from the 125 MHz output. Only the lower right site has the
    // dedicated path from the reference pin (LRC_GPLL0T_IN), so pll 0 is bound to it.
    (* BEL = "X124/Y94/EHXPLL_LR", FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125", FREQUENCY_PIN_CLKOS2 = "93.75",
       ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (5),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (6),
        .CLKOP_CPHASE     (5),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (6),
        .CLKOS_CPHASE     (6),
        .CLKOS_FPHASE     (4),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (8),
        .CLKOS2_CPHASE    (7),
        .CLKOS2_FPHASE    (0)
    ) pll_core (
        .RST          (1'b0),
        .STDBY        (1'b0),
        .CLKI         (clock_reference),
        .CLKOP        (clock_tx),
        .CLKOS        (clock_tx90_pll),
        .CLKOS2       (clock_core),
        .CLKOS3       (),
        .CLKFB        (clock_tx),
        .CLKINTFB     (),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .LOCK         (pll_core_locked),
        .INTLOCK      (),
        .REFCLK       ()
    );

    // pll 1: 25 / 3 x 16 x 5 = 666.7 MHz vco, clear of the 800 MHz limit
    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "133.333", FREQUENCY_PIN_CLKOS = "133.333",
       ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (3),
        .CLKFB_DIV        (16),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (5),
        .CLKOP_CPHASE     (4),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (5),
        .CLKOS_CPHASE     (SDRAM_PHASE_CPHASE),
        .CLKOS_FPHASE     (SDRAM_PHASE_FPHASE)
    ) pll_sdram (
        .RST          (1'b0),
        .STDBY        (1'b0),
        .CLKI         (clock_reference),
        .CLKOP        (clock_sdram),
        .CLKOS        (clock_sdram_phase_pll),
        .CLKOS2       (),
        .CLKOS3       (),
        .CLKFB        (clock_sdram),
        .CLKINTFB     (),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .LOCK         (pll_sdram_locked),
        .INTLOCK      (),
        .REFCLK       ()
    );

    // global buffers of the output-only clocks
    // nextpnr 0.11.1 hands out global networks lowest first and drops a clock that
    // needs one of networks 0 to 7 once those are gone. It routes these buffers
    // after its own, so the two clocks that feed only DDR outputs take 8 and 9.
    // CE is left open, as on the buffers nextpnr inserts, so it is never gated.
`ifdef SYNTHESIS
    DCCA tx90_buffer (
        .CLKI (clock_tx90_pll),
        .CLKO (clock_tx90)
    );

    DCCA sdram_phase_buffer (
        .CLKI (clock_sdram_phase_pll),
        .CLKO (clock_sdram_phase)
    );
`else
    // no DCCA model in simulation
    assign clock_tx90        = clock_tx90_pll;
    assign clock_sdram_phase = clock_sdram_phase_pll;
`endif

endmodule

`default_nettype wire
