`timescale 1ns / 1ps
`default_nettype none

module test_rgmii_reset;

    `include "test_harness.svh"

    byte unsigned pushed [$][];
    bit pushing = 1'b0;
    bit stop_pushing = 1'b0;

    task automatic send_good(input int length, input int gap = 12);
        byte unsigned frame [];
        make_frame(frame, length);
        expect_status(STATUS_GOOD, length, frame);
        phy.queue_frame(frame, length, 1'b0, -1, gap);
    endtask

    // every frame on the wire must be one of the frames pushed whole, in order, except that a frame already
    // on the wire when the core reset came may be cut off with a bad FCS
    realtime reset_time = 0.0;

    task automatic check_wire(input string step);
        byte unsigned received [];
        int gap;
        int next = 0;
        int errors = 0;
        while (phy.received_lengths.size() != 0) begin
            phy.receive_frame(received, gap);
            if (!phy.last_fcs_good && phy.last_start_time < reset_time && allowed_phy_errors == 0) begin
                allowed_phy_errors = 1;
                $display("info %s: a frame on the wire at the reset was cut to %0d bytes with a bad FCS", step, received.size());
                continue;
            end
            while (next < pushed.size() && pushed[next] != received)
                next++;
            if (next == pushed.size()) begin
                errors++;
                fail($sformatf("%s: a frame of %0d bytes on the wire was never pushed whole", step, received.size()));
                next = 0;
            end
        end
        checks++;
        if (errors == 0)
            $display("ok   %s: every frame on the wire was pushed whole", step);
    endtask

    initial begin
        byte unsigned frame [];
        realtime release_time;
        int cycles;
        int failures_before;

        release_resets();

        // receive and transmit traffic, then the core reset in the middle of a pushed frame
        for (int i = 0; i < 30; i++) begin
            make_frame(frame, 1000);
            phy.queue_frame(frame, 1000);
        end
        fork
            begin
                pushing = 1'b1;
                while (!stop_pushing) begin
                    make_frame(frame, 60 + random_below(1463));
                    transmit(frame, frame.size());
                    if (!abort_transmit)
                        pushed.push_back(frame);
                end
                pushing = 1'b0;
            end
        join_none
        #30us;
        wait (tx_valid && !tx_last);
        #3.3;
        core_reset = 1'b1;
        reset_time = $realtime;
        stop_pushing = 1'b1;
        abort_transmit = 1'b1;
        wait (!pushing);
        repeat (2) @(posedge clock_core);
        abort_transmit = 1'b0;
        #1us;
        @(posedge clock_core);
        #0.5 core_reset = 1'b0;
        release_time = $realtime;

        // a frame offered in the first cycle after the release
        make_frame(frame, 200);
        pushed.push_back(frame);
        transmit(frame, 200);
        cycles = int'(($realtime - release_time) / 10.666);
        $display("info first transmit word accepted %0d core cycles after the release", cycles);
        repeat (20000) @(posedge clock_core);
        check_wire("transmit across the core reset");
        checks++;
        if (pushed.size() == 0)
            fail("no frame pushed before the reset");

        pushed.delete();
        pushed.push_back(frame);
        transmit(frame, 200);
        repeat (5000) @(posedge clock_core);
        check_wire("transmit after the core reset");

        // receive again once the port reports its clock
        phy.discard_pending();
        while (!rx_clock_present)
            @(posedge clock_core);
        received_codes.delete();
        received_lengths.delete();
        received_bytes.delete();
        repeat (3000) @(posedge clock_core);
        received_codes.delete();
        received_lengths.delete();
        received_bytes.delete();
        for (int i = 0; i < 10; i++)
            send_good(60 + random_below(1463));
        phy.wait_idle();
        check_received("receive after the core reset");

        // a core reset while the port is idle, the monitor checks the ready and valid outputs at every edge
        failures_before = failures;
        repeat (5) @(posedge clock_core);
        #4.1 core_reset = 1'b1;
        repeat (20) @(posedge clock_core);
        #0.5 core_reset = 1'b0;
        checks++;
        if (failures == failures_before)
            $display("ok   idle core reset: no ready or valid output high from the second edge of the reset");

        finish_test();
    end

endmodule
