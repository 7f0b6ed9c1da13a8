`timescale 1ns / 1ps
`default_nettype none

module test_rgmii_receive;

    `include "test_harness.svh"

    // lengths without FCS, legal from 60 to 1522
    task automatic send_good(input int length, input int gap = 12);
        byte unsigned frame [];
        make_frame(frame, length);
        expect_status(STATUS_GOOD, length, frame);
        phy.queue_frame(frame, length, 1'b0, -1, gap);
    endtask

    task automatic good_sweep(input string step, input int gap, input int count);
        for (int length = 60; length < 60 + 20; length++)
            send_good(length, gap);
        for (int length = 1522 - 10; length <= 1522; length++)
            send_good(length, gap);
        for (int i = 0; i < count; i++)
            send_good(60 + random_below(1522 - 60 + 1), gap);
        phy.wait_idle();
        check_received(step);
    endtask

    initial begin
        byte unsigned frame [];

        release_resets();

        // good frames, the shortest and longest lengths and random ones
        good_sweep("good frames at a gap of 12", 12, 60);
        stall_percent = 30;
        good_sweep("good frames with a stalling reader", 12, 40);
        stall_percent = 0;

        // one error of each kind between good frames
        send_good(100);
        make_frame(frame, 100);
        expect_status(STATUS_FCS, 100, frame);
        phy.queue_frame(frame, 100, 1'b1);
        send_good(61);
        phy.wait_idle();
        check_received("bad FCS");

        make_frame(frame, 59);
        expect_status(STATUS_LENGTH, -1, frame);
        phy.queue_frame(frame, 59);
        send_good(60);
        make_frame(frame, 20);
        expect_status(STATUS_LENGTH, -1, frame);
        phy.queue_frame(frame, 20);
        send_good(60);
        phy.wait_idle();
        check_received("runts of 63 and 24 bytes with FCS");

        make_frame(frame, 1523);
        expect_status(STATUS_LENGTH, -1, frame);
        phy.queue_frame(frame, 1523);
        send_good(1522);
        make_frame(frame, 2000);
        expect_status(STATUS_LENGTH, -1, frame);
        phy.queue_frame(frame, 2000);
        send_good(64);
        phy.wait_idle();
        check_received("oversize frames of 1527 and 2004 bytes with FCS");

        make_frame(frame, 200);
        expect_status(STATUS_RX_ERROR, -1, frame);
        phy.queue_frame(frame, 200, 1'b0, 0);
        make_frame(frame, 200);
        expect_status(STATUS_RX_ERROR, -1, frame);
        phy.queue_frame(frame, 200, 1'b0, 150);
        send_good(90);
        phy.wait_idle();
        check_received("RX_ER in data bytes 0 and 150");

        // back to back at a gap of 8 bytes, shorter than the standard 12
        for (int i = 0; i < 200; i++)
            send_good(60, 8);
        phy.wait_idle();
        check_received("200 frames of 60 bytes at a gap of 8");
        good_sweep("mixed frames at a gap of 8", 8, 40);

        // receive clock 200 ppm fast and slow against the core
        phy.set_ppm(200.0);
        for (int i = 0; i < 100; i++)
            send_good(60, 12);
        good_sweep("+200 ppm", 12, 30);
        phy.set_ppm(-200.0);
        for (int i = 0; i < 100; i++)
            send_good(60, 12);
        good_sweep("-200 ppm", 12, 30);

        finish_test();
    end

endmodule
