`timescale 1ns / 1ps
`default_nettype none

module test_rgmii_clock_loss;

    `include "test_harness.svh"

    int lost_events = 0;
    reg previous_event = 1'b0;
    longint last_rx_edge_cycle = 0;

    always @(posedge clock_core) begin
        if (rx_clock_lost_event && !previous_event)
            lost_events++;
        previous_event <= rx_clock_lost_event;
    end

    always @(posedge rgmii_rx_clock)
        last_rx_edge_cycle = core_cycle;

    task automatic send_good(input int length, input int gap = 12);
        byte unsigned frame [];
        make_frame(frame, length);
        expect_status(STATUS_GOOD, length, frame);
        phy.queue_frame(frame, length, 1'b0, -1, gap);
    endtask

    task automatic wait_present(input bit level, input int limit, output int cycles);
        cycles = 0;
        while (rx_clock_present != level && cycles < limit) begin
            @(posedge clock_core);
            cycles++;
        end
    endtask

    // the clock is lost 64 core cycles after its last edge, with a few cycles of synchronizer
    task automatic stop_and_check(input string step, input int events_before);
        int cycles;
        phy.stop_clock();
        @(posedge clock_core);
        wait_present(1'b0, 1000, cycles);
        cycles = int'(core_cycle - last_rx_edge_cycle);
        checks++;
        if (rx_clock_present || cycles < 64 || cycles > 72)
            fail($sformatf("%s: rx_clock_present %0d, %0d core cycles after the last receive clock edge, expected 64 to 72",
                           step, rx_clock_present, cycles));
        else
            $display("ok   %s: clock lost %0d core cycles after its last edge", step, cycles);
        repeat (10) @(posedge clock_core);
        checks++;
        if (lost_events != events_before + 1)
            fail($sformatf("%s: %0d rx_clock_lost_event pulses, expected 1", step, lost_events - events_before));
    endtask

    // recovery after 16,384 core cycles of clean clock, with a few cycles of synchronizer
    task automatic restart_and_check(input string step);
        int cycles;
        phy.start_clock();
        wait_present(1'b1, 20000, cycles);
        checks++;
        if (!rx_clock_present || cycles < 16384 || cycles > 16400)
            fail($sformatf("%s: rx_clock_present %0d, %0d core cycles after the restart, expected 16,384 to 16,400",
                           step, rx_clock_present, cycles));
        else
            $display("ok   %s: clock present %0d core cycles after the restart", step, cycles);
    endtask

    initial begin
        byte unsigned frame [];
        byte unsigned transmitted [];
        int status_count;

        release_resets();

        // two committed frames wait unread while the clock stops in the middle of a third
        consumer_enabled = 1'b0;
        send_good(200);
        send_good(64);
        make_frame(frame, 1000);
        phy.queue_frame(frame, 1000);
        wait (phy.symbols.size() < 700);
        stop_and_check("stop in a frame", 0);
        consumer_enabled = 1'b1;
        check_received("committed frames drain after the loss, the partial frame is lost");

        // the transmit side keeps working while the receive clock is stopped
        make_frame(transmitted, 300);
        transmit(transmitted, 300);
        expect_transmitted("transmit during the loss", transmitted, -2);

        // the rest of the cut frame arrives as the clock restarts, then normal frames
        restart_and_check("restart with the rest of a frame");
        for (int i = 0; i < 20; i++)
            send_good(60 + random_below(1463));
        phy.wait_idle();
        check_received("frames after the recovery");

        // frames keep arriving through the recovery, only whole good frames may be committed
        phy.stop_clock();
        repeat (200) @(posedge clock_core);
        for (int i = 0; i < 200; i++) begin
            make_frame(frame, 1000);
            phy.queue_frame(frame, 1000);
        end
        restart_and_check("restart under traffic");
        phy.discard_pending();
        repeat (2000) @(posedge clock_core);
        status_count = received_codes.size();
        checks++;
        if (received_bytes.size() != 0 || status_count > 1 || (status_count == 1 && received_codes[0] == STATUS_GOOD))
            fail($sformatf("restart under traffic: %0d statuses and %0d data bytes from frames cut by the recovery",
                           status_count, received_bytes.size()));
        else
            $display("ok   restart under traffic: %0d error statuses from frames cut by the recovery", status_count);
        received_codes.delete();
        received_lengths.delete();
        for (int i = 0; i < 20; i++)
            send_good(60 + random_below(1463), 12);
        phy.wait_idle();
        check_received("frames after a recovery under traffic");

        // a stop between frames loses nothing
        send_good(100);
        phy.wait_idle();
        repeat (50) @(posedge clock_core);
        stop_and_check("stop between frames", lost_events);
        check_received("frame before a stop between frames");
        restart_and_check("restart between frames");
        for (int i = 0; i < 10; i++)
            send_good(60 + random_below(1463));
        phy.wait_idle();
        check_received("frames after a stop between frames");

        finish_test();
    end

endmodule
