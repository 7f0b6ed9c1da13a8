`timescale 1ns / 1ps
`default_nettype none

module test_host_phy_interrupt;

    `include "test_harness.svh"

    localparam [15:0] INTERRUPT_STATUS = 16'h0013;
    localparam [15:0] INTERRUPT_ENABLE = 16'h0014;

    localparam [31:0] PHY_BITS = 32'h0000_03c0;

    // two synchronizer flops, the status bit and the pin register
    localparam int PIN_EDGES = 4;

    int pin_rises = 0;
    int pin_falls = 0;

    always @(posedge host_interrupt_n)
        pin_rises++;

    always @(negedge host_interrupt_n)
        pin_falls++;

    function automatic bit [31:0] phy_bit(input int line);
        return 32'(1) << (6 + line);
    endfunction

    task automatic settle();
        repeat (4) @(posedge clock_reference);
        #1;
    endtask

    // edges of the reference clock from the fall of a line to the fall of host_interrupt_n
    task automatic fall_and_count(input int line, input real phase, output int edges);
        @(posedge clock_reference);
        #(phase);
        phy_interrupt_n[line] = 1'b0;
        edges = 0;
        while (host_interrupt_n && edges < 16) begin
            @(posedge clock_reference);
            #1;
            edges++;
        end
    endtask

    task automatic release_and_clear(input string step);
        phy_interrupt_n = 4'hf;
        settle();
        host.write_register(INTERRUPT_STATUS, PHY_BITS);
        expect_register(step, INTERRUPT_STATUS, 32'h0);
    endtask

    initial begin
        bit [31:0] value;
        bit [3:0] lines;
        bit [3:0] cleared;
        real phases [2] = '{3.0, 37.0};
        int edges;
        int falls;
        int rises;
        int failures_before;
        int first_set;
        int last_cleared;
        int outcomes_bad;

        board_reset(200.0);
        wait (!reset_reference);
        repeat (300) @(posedge clock_reference);

        // idle lines
        failures_before = failures;
        expect_register("idle", INTERRUPT_STATUS, 32'h0);
        expect_register("idle", INTERRUPT_ENABLE, 32'h0);
        check(failures == failures_before && host_interrupt_n, "PHY bits clear and host_interrupt_n high with every line high");

        // latency of each line at two phases of the reference clock
        for (int line = 0; line < 4; line++) begin
            host.write_register(INTERRUPT_ENABLE, phy_bit(line));
            foreach (phases[k]) begin
                fall_and_count(line, phases[k], edges);
                check(edges == PIN_EDGES,
                      $sformatf("PHY %0d line falling %0.0f ns after a reference edge: host_interrupt_n low after %0d edges, expected %0d",
                                line, phases[k], edges, PIN_EDGES));
                failures_before = failures;
                expect_register("one line low", INTERRUPT_STATUS, phy_bit(line));
                release_and_clear("one line released");
                settle();
                check(failures == failures_before && host_interrupt_n,
                      $sformatf("PHY %0d sets bit %0d alone and a clear after the release ends the interrupt", line, 6 + line));
            end
        end

        // one sampled low is enough and the bit holds
        for (int line = 0; line < 4; line++) begin
            failures_before = failures;
            host.write_register(INTERRUPT_ENABLE, phy_bit(line));
            @(posedge clock_reference);
            #5 phy_interrupt_n[line] = 1'b0;
            @(posedge clock_reference);
            #5 phy_interrupt_n[line] = 1'b1;
            repeat (20) @(posedge clock_reference);
            #1;
            check(!host_interrupt_n, $sformatf("PHY %0d low across one reference edge: host_interrupt_n low 20 cycles later", line));
            expect_register("one sampled low", INTERRUPT_STATUS, phy_bit(line));
            release_and_clear("one sampled low");
            check(failures == failures_before, $sformatf("PHY %0d low across one reference edge leaves its bit set until cleared", line));
        end

        // host_interrupt_n only for an enabled bit
        for (int line = 0; line < 4; line++) begin
            failures_before = failures;
            host.write_register(INTERRUPT_ENABLE, 32'h3ff & ~phy_bit(line));
            falls = pin_falls;
            phy_interrupt_n[line] = 1'b0;
            repeat (40) @(posedge clock_reference);
            #1;
            check(pin_falls == falls && host_interrupt_n,
                  $sformatf("PHY %0d low with every other bit enabled: host_interrupt_n stays high", line));
            expect_register("disabled bit", INTERRUPT_STATUS, phy_bit(line));
            host.write_register(INTERRUPT_ENABLE, phy_bit(line));
            settle();
            check(!host_interrupt_n, $sformatf("enabling bit %0d asserts host_interrupt_n", 6 + line));
            host.write_register(INTERRUPT_ENABLE, 32'h0);
            settle();
            check(host_interrupt_n, $sformatf("disabling bit %0d releases host_interrupt_n with the line still low", 6 + line));
            expect_register("disabled bit", INTERRUPT_STATUS, phy_bit(line));
            release_and_clear("disabled bit");
            check(failures == failures_before, $sformatf("bit %0d is set whether or not it is enabled", 6 + line));
        end

        // a clear while the line is low, then one after the release
        for (int line = 0; line < 4; line++) begin
            host.write_register(INTERRUPT_ENABLE, phy_bit(line));
            phy_interrupt_n[line] = 1'b0;
            settle();
            rises = pin_rises;
            failures_before = failures;
            host.write_register(INTERRUPT_STATUS, phy_bit(line));
            expect_register("clear while low", INTERRUPT_STATUS, phy_bit(line));
            host.write_register(INTERRUPT_STATUS, 32'hffff_ffff);
            expect_register("clear of every bit while low", INTERRUPT_STATUS, phy_bit(line));
            check(failures == failures_before, $sformatf("PHY %0d: a clear while the line is low leaves bit %0d set", line, 6 + line));
            check(pin_rises == rises && !host_interrupt_n,
                  $sformatf("PHY %0d: host_interrupt_n never rises on a clear while the line is low", line));

            failures_before = failures;
            phy_interrupt_n[line] = 1'b1;
            settle();
            expect_register("released, not cleared", INTERRUPT_STATUS, phy_bit(line));
            check(failures == failures_before && !host_interrupt_n,
                  $sformatf("PHY %0d: bit %0d and host_interrupt_n held after the release", line, 6 + line));
            failures_before = failures;
            host.write_register(INTERRUPT_STATUS, phy_bit(line));
            expect_register("clear after release", INTERRUPT_STATUS, 32'h0);
            settle();
            check(failures == failures_before && host_interrupt_n,
                  $sformatf("PHY %0d: a clear after the release clears bit %0d and releases host_interrupt_n", line, 6 + line));
        end

        // the release meets the clearing write
        failures_before = failures;
        first_set = -1;
        last_cleared = -1;
        outcomes_bad = 0;
        for (int step = 0; step < 50; step++) begin
            int line;
            line = step % 4;
            host.write_register(INTERRUPT_ENABLE, phy_bit(line));
            phy_interrupt_n[line] = 1'b0;
            settle();
            fork
                host.write_register(INTERRUPT_STATUS, phy_bit(line));
                begin
                    #(3600.0 + 40.0 * step);
                    phy_interrupt_n[line] = 1'b1;
                end
            join
            settle();
            host.read_register(INTERRUPT_STATUS, value);
            if (value == 32'h0 && host_interrupt_n) begin
                last_cleared = step;
            end else if (value == phy_bit(line) && !host_interrupt_n) begin
                if (first_set < 0)
                    first_set = step;
                host.write_register(INTERRUPT_STATUS, phy_bit(line));
                expect_register("second clear", INTERRUPT_STATUS, 32'h0);
            end else begin
                outcomes_bad++;
                fail($sformatf("release %0.0f ns into the clearing write: status 0x%08h, host_interrupt_n %b",
                               3600.0 + 40.0 * step, value, host_interrupt_n));
            end
        end
        $display("info: a release up to %0.0f ns into the clearing write is cleared, from %0.0f ns the bit stays set",
                 3600.0 + 40.0 * last_cleared, 3600.0 + 40.0 * first_set);
        check(outcomes_bad == 0 && first_set > 0 && last_cleared >= 0 && last_cleared < first_set,
              "a release near the clearing write either clears the bit or leaves it set, with one boundary");
        check(failures == failures_before, "every bit cleared by a later write");

        // the four lines are independent
        failures_before = failures;
        host.write_register(INTERRUPT_ENABLE, PHY_BITS);
        for (int pattern = 0; pattern < 16; pattern++) begin
            lines = 4'(pattern);
            cleared = 4'(random_below(16));
            phy_interrupt_n = ~lines;
            settle();
            expect_register($sformatf("lines 0b%04b low", lines), INTERRUPT_STATUS, {22'h0, lines, 6'h0});
            if (host_interrupt_n != (lines == 4'h0))
                fail($sformatf("lines 0b%04b low: host_interrupt_n %b", lines, host_interrupt_n));
            phy_interrupt_n = 4'hf;
            settle();
            host.write_register(INTERRUPT_STATUS, {22'h0, cleared, 6'h0});
            expect_register($sformatf("lines 0b%04b set, 0b%04b cleared", lines, cleared), INTERRUPT_STATUS,
                            {22'h0, lines & ~cleared, 6'h0});
            release_and_clear("independent lines");
        end
        check(failures == failures_before, "every pattern of low lines sets its own bits and a clear takes only its own bits");

        failures_before = failures;
        for (int pattern = 0; pattern < 16; pattern++) begin
            lines = 4'(pattern);
            phy_interrupt_n = ~lines;
            settle();
            host.write_register(INTERRUPT_STATUS, PHY_BITS);
            expect_register($sformatf("clear with lines 0b%04b low", lines), INTERRUPT_STATUS, {22'h0, lines, 6'h0});
            for (int line = 0; line < 4; line++) begin
                if (!lines[line])
                    continue;
                phy_interrupt_n[line] = 1'b1;
                lines[line] = 1'b0;
                settle();
                host.write_register(INTERRUPT_STATUS, PHY_BITS);
                expect_register($sformatf("PHY %0d released and cleared", line), INTERRUPT_STATUS, {22'h0, lines, 6'h0});
            end
            if (host_interrupt_n != 1'b1)
                fail($sformatf("pattern 0b%04b: host_interrupt_n low after every line was released and cleared", 4'(pattern)));
        end
        check(failures == failures_before, "a line released and cleared leaves the bits of the lines still low");

        // PHY bits beside the other sources
        failures_before = failures;
        host.write_register(INTERRUPT_ENABLE, 32'h3f);
        phy_interrupt_n = 4'h0;
        settle();
        expect_register("PHY bits with only bits 5:0 enabled", INTERRUPT_STATUS, PHY_BITS);
        check(host_interrupt_n, "PHY bits set with only bits 5:0 enabled leave host_interrupt_n high");
        @(posedge clock_core);
        event_rx_clock_lost <= 4'b0100;
        @(posedge clock_core);
        event_rx_clock_lost <= 4'b0000;
        #500;
        expect_register("clock loss beside PHY bits", INTERRUPT_STATUS, PHY_BITS | 32'h4);
        check(!host_interrupt_n, "receive clock loss of port 2 asserts host_interrupt_n beside the PHY bits");
        host.write_register(INTERRUPT_STATUS, 32'h3f);
        expect_register("clear of bits 5:0", INTERRUPT_STATUS, PHY_BITS);
        phy_interrupt_n = 4'hf;
        settle();
        @(posedge clock_core);
        event_rx_clock_lost <= 4'b0100;
        @(posedge clock_core);
        event_rx_clock_lost <= 4'b0000;
        #500;
        host.write_register(INTERRUPT_STATUS, PHY_BITS);
        expect_register("clear of the PHY bits", INTERRUPT_STATUS, 32'h4);
        host.write_register(INTERRUPT_STATUS, 32'h4);
        expect_register("clear of bit 2", INTERRUPT_STATUS, 32'h0);
        check(failures == failures_before, "PHY bits and bits 5:0 are set and cleared apart");

        // a line held low through a board reset
        failures_before = failures;
        host.write_register(INTERRUPT_ENABLE, PHY_BITS);
        phy_interrupt_n = 4'b1101;
        settle();
        board_reset(200.0);
        wait (!reset_reference);
        settle();
        check(host_interrupt_n, "host_interrupt_n high after a board reset with PHY 1 low");
        expect_register("after board reset", INTERRUPT_ENABLE, 32'h0);
        expect_register("after board reset", INTERRUPT_STATUS, phy_bit(1));
        release_and_clear("after board reset");
        check(failures == failures_before, "PHY 1 held low through a board reset sets bit 7 again after it");

        finish_test();
    end

endmodule
