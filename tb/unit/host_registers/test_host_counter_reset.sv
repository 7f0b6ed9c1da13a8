`timescale 1ns / 1ps
`default_nettype none

module test_host_counter_reset;

    `include "test_harness.svh"

    localparam [15:0] IDENTITY = 16'h0000;
    localparam [15:0] TAKEOVER_COUNT = 16'h0142;
    localparam [15:0] PORT_COUNT_3_8 = 16'h01b8;

    task automatic wait_core_release(input string step);
        int waited = 0;
        while (reset_core && waited < 1000) begin
            @(posedge clock_reference);
            waited++;
        end
        check(!reset_core, $sformatf("%s: reset_core released", step));
    endtask

    // the words fetched beyond both counters are unused, so each read sends exactly one request
    task automatic expect_counter(input string step, input [15:0] address);
        int requests = counter_requests;
        expect_register(step, address, counter_value(9'(address - 16'h0100)));
        repeat (40) @(posedge clock_core);
        check(counter_requests == requests + 1,
              $sformatf("%s: read of 0x%04h sends %0d requests", step, address, counter_requests - requests));
    endtask

    // The core reset comes from a loss of the core PLL lock, because a write to RESET cannot be made while
    // a read is still in its dummy clocks on the same bus.
    task automatic read_across_reset(input string step, input [15:0] address, input int cycles);
        bit [31:0] value;
        bit held_back = 1'b0;
        int answer_due = 0;
        int requests = counter_requests;
        int requests_at_reset;

        fork
            host.read_register(address, value);
            begin
                int waited = 0;
                while (counter_requests == requests && waited < 400) begin
                    @(posedge clock_core);
                    waited++;
                end
                repeat (cycles) @(posedge clock_core);
                #1 pll_core_locked = 1'b0;
                #1 held_back = counter_requests == requests + 1 && countdown != 0 && reset_core;
                answer_due = countdown;
            end
        join
        requests_at_reset = counter_requests;
        check(held_back, $sformatf("%s: core reset asserted %0d core cycles after the request, answer due in %0d",
                                   step, cycles, answer_due));
        check(value == 32'h0, $sformatf("%s: counter read across the start of the core reset returns 0x%08h",
                                        step, value));

        // bus during the reset
        expect_register(step, IDENTITY, 32'h4950_4652);
        expect_register(step, address, 32'h0);
        check(counter_requests == requests_at_reset,
              $sformatf("%s: %0d requests while the core is in reset", step, counter_requests - requests_at_reset));

        // lock back, then no request left over from the interrupted read
        #2us;
        pll_core_locked = 1'b1;
        wait_core_release(step);
        #2us;
        check(counter_requests == requests_at_reset,
              $sformatf("%s: %0d requests after the reset with no read", step, counter_requests - requests_at_reset));

        expect_counter(step, address);
        expect_counter(step, address == TAKEOVER_COUNT ? PORT_COUNT_3_8 : TAKEOVER_COUNT);
    endtask

    initial begin
        board_reset(200.0);
        wait (!reset_reference);
        wait_core_release("board reset");

        // slowest answer the statistics block may give
        counter_delay = 16;
        expect_counter("before any core reset", TAKEOVER_COUNT);
        expect_counter("before any core reset", PORT_COUNT_3_8);

        read_across_reset("reset 1 cycle after the request", TAKEOVER_COUNT, 1);
        read_across_reset("reset 7 cycles after the request", PORT_COUNT_3_8, 7);
        read_across_reset("reset 12 cycles after the request", TAKEOVER_COUNT, 12);

        finish_test();
    end

endmodule
