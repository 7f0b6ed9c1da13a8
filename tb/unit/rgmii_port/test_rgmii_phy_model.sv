`timescale 1ns / 1ps
`default_nettype none

module test_rgmii_phy_model;

    wire clock;
    wire control;
    wire [3:0] data;
    int failures = 0;
    int expected_errors = 0;

    // the receive pins fed back into the transmit capture of the same model
    rgmii_phy_model #(.NAME("phy")) phy (
        .rx_clock(clock), .rx_control(control), .rx_data(data),
        .tx_clock(clock), .tx_control(control), .tx_data(data)
    );

    task automatic expect_errors(input string step, input int added);
        expected_errors += added;
        if (phy.error_count != expected_errors) begin
            $display("FAIL %s: model reports %0d errors, expected %0d", step, phy.error_count, expected_errors);
            failures++;
            expected_errors = phy.error_count;
        end else
            $display("ok   %s", step);
    endtask

    task automatic make_frame(output byte unsigned frame [], input int length, input int seed);
        frame = new[length];
        foreach (frame[i])
            frame[i] = 8'(seed + 7 * i);
    endtask

    // a gap below -1 is not checked
    task automatic expect_frame(input string step, input byte unsigned sent [], input int gap);
        byte unsigned received [];
        int received_gap;
        phy.receive_frame(received, received_gap);
        if (received != sent || (gap >= -1 && received_gap != gap) || (step.substr(0, 9) != "frame with" && !phy.last_fcs_good)) begin
            $display("FAIL %s: %0d bytes after a gap of %0d, expected %0d bytes after %0d",
                     step, received.size(), received_gap, sent.size(), gap);
            failures++;
        end else
            $display("ok   %s", step);
    endtask

    initial begin
        byte unsigned frame [];
        byte unsigned other [];
        realtime start;
        longint cycles;

        #100;
        make_frame(frame, 60, 1);
        phy.send_frame(frame, 60);
        expect_frame("first frame of 60 bytes", frame, -1);

        make_frame(frame, 1522, 3);
        make_frame(other, 100, 5);
        phy.queue_frame(frame, 1522, 1'b0, -1, 12);
        phy.queue_frame(other, 100, 1'b0, -1, 12);
        phy.wait_idle();
        expect_frame("frame of 1522 bytes", frame, 12);
        expect_frame("frame of 100 bytes at a gap of 12", other, 12);
        expect_errors("good frames", 0);

        phy.send_frame(other, 100, 1'b1);
        #200;
        expect_errors("corrupted FCS", 1);
        expect_frame("frame with a corrupted FCS returned", other, -2);

        phy.send_frame(other, 100, 1'b0, 40);
        #200;
        expect_errors("RX_ER in byte 40", 1);
        expect_frame("frame with RX_ER returned", other, -2);

        phy.minimum_gap = 12;
        phy.queue_frame(other, 100, 1'b0, -1, 11);
        phy.queue_frame(other, 100, 1'b0, -1, 12);
        phy.wait_idle();
        #200;
        expect_errors("gap of 11 bytes", 1);
        expect_frame("frame before the short gap", other, -2);
        expect_frame("frame after the short gap", other, 11);

        make_frame(frame, 40, 9);
        phy.send_frame(frame, 40);
        #200;
        expect_errors("frame of 44 bytes with FCS", 1);
        expect_frame("runt frame returned", frame, -2);

        // frequency offset, 100,000 cycles at +200 ppm take 160 ns less than nominal
        phy.set_ppm(200.0);
        #100;
        @(posedge clock);
        start = $realtime;
        cycles = phy.rx_cycles;
        repeat (100000) @(posedge clock);
        if (phy.rx_cycles - cycles != 100000 || ($realtime - start) < 799839.9 || ($realtime - start) > 799840.1) begin
            $display("FAIL +200 ppm: 100000 cycles in %0.4f ns", $realtime - start);
            failures++;
        end else
            $display("ok   +200 ppm: 100000 cycles in %0.4f ns", $realtime - start);
        phy.set_ppm(-200.0);
        #100;
        @(posedge clock);
        start = $realtime;
        repeat (100000) @(posedge clock);
        if (($realtime - start) < 800160.0 - 0.1 || ($realtime - start) > 800160.0 + 0.1) begin
            $display("FAIL -200 ppm: 100000 cycles in %0.4f ns", $realtime - start);
            failures++;
        end else
            $display("ok   -200 ppm: 100000 cycles in %0.4f ns", $realtime - start);

        // a stopped clock pauses the frame, which completes once the clock runs again
        make_frame(frame, 200, 11);
        phy.queue_frame(frame, 200);
        repeat (50) @(posedge clock);
        phy.stop_clock();
        #1000;
        if (phy.frames_received != 8) begin
            $display("FAIL clock stop: %0d frames received", phy.frames_received);
            failures++;
        end
        phy.start_clock();
        phy.wait_idle();
        expect_frame("frame across a clock stop", frame, -2);
        expect_errors("frame across a clock stop", 0);

        if (failures == 0)
            $display("test passed");
        else
            $display("test failed: %0d checks", failures);
        $finish;
    end

endmodule
