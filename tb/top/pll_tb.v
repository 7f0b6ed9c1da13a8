`timescale 1ns / 1ps
`default_nettype none

module pll_tb;

    reg clock_reference = 1'b0;

    always #20.0 clock_reference = ~clock_reference;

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

    // rising edge times
    realtime tx_rise [0:1];
    realtime core_rise [0:1];
    realtime sdram_rise [0:1];
    realtime reference_rise;
    integer  core_edges;

    initial core_edges = 0;

    always @(posedge clock_tx) begin
        tx_rise[0] = tx_rise[1];
        tx_rise[1] = $realtime;
    end

    always @(posedge clock_core) begin
        core_rise[0] = core_rise[1];
        core_rise[1] = $realtime;
        core_edges = core_edges + 1;
    end

    always @(posedge clock_sdram) begin
        sdram_rise[0] = sdram_rise[1];
        sdram_rise[1] = $realtime;
    end

    always @(posedge clock_reference)
        reference_rise = $realtime;

    integer passed;
    integer failed;
    integer core_count;
    realtime window_start;
    real     expected_lag;

    task check;
        input condition;
        input [8*48-1:0] name;
        input real seen;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s: %0.4f", name, seen);
            end
        end
    endtask

    initial begin
        passed = 0;
        failed = 0;

        #100;
        check(!pll_core_locked && !pll_sdram_locked, "lock low before the input is measured", 0.0);

        wait (pll_core_locked && pll_sdram_locked);
        #1000;

        check(tx_rise[1] - tx_rise[0] > 7.999 && tx_rise[1] - tx_rise[0] < 8.001,
              "tx period 8 ns", tx_rise[1] - tx_rise[0]);
        check(core_rise[1] - core_rise[0] > 10.665 && core_rise[1] - core_rise[0] < 10.668,
              "core period 10.667 ns", core_rise[1] - core_rise[0]);
        check(sdram_rise[1] - sdram_rise[0] > 7.499 && sdram_rise[1] - sdram_rise[0] < 7.501,
              "sdram period 7.5 ns", sdram_rise[1] - sdram_rise[0]);

        // tx90 follows tx by a quarter period
        @(posedge clock_tx);
        window_start = $realtime;
        @(posedge clock_tx90);
        check($realtime - window_start > 1.999 && $realtime - window_start < 2.001,
              "tx90 lags tx by 2 ns", $realtime - window_start);

        // zero-phase outputs line up with the reference
        @(posedge clock_reference);
        #0.5;
        check(tx_rise[1] == reference_rise, "tx rises with the reference", tx_rise[1] - reference_rise);
        core_count = 0;
        repeat (4) begin
            @(posedge clock_reference);
            #0.5;
            if (core_rise[1] == reference_rise)
                core_count = core_count + 1;
        end
        check(core_count == 1, "core rises with one reference edge in four", core_count);
        // the sdram phase output lags by its CPHASE and FPHASE steps of the 1.5 ns VCO period
        expected_lag = ((clocks.SDRAM_PHASE_CPHASE - 4) + clocks.SDRAM_PHASE_FPHASE / 8.0) * 1.5;
        while (expected_lag >= 7.5)
            expected_lag = expected_lag - 7.5;
        @(posedge clock_sdram);
        window_start = $realtime;
        if (expected_lag > 0.0)
            @(posedge clock_sdram_phase);
        check($realtime - window_start > expected_lag - 0.001 && $realtime - window_start < expected_lag + 0.001,
              "sdram phase output lag", $realtime - window_start);

        // no drift against the reference over 100 us
        core_count = core_edges;
        window_start = $realtime;
        #100000;
        check(core_edges - core_count == 9375, "9375 core edges in 100 us", core_edges - core_count);

        $display("pll_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
