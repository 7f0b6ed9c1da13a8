`timescale 1ns / 1ps
`default_nettype none

module test_rgmii_transmit;

    `include "test_harness.svh"

    realtime start_times [$];
    reg previous_control = 1'b0;

    always @(posedge rgmii_tx_clock) begin
        if (rgmii_tx_control && !previous_control)
            start_times.push_back($realtime);
        previous_control <= rgmii_tx_control;
    end

    // frames queued faster than the line drains them, so every gap is the configured one, the first frame is
    // the longest so that the next one is whole in the FIFO before it ends
    task automatic back_to_back(input string step, input int count, input int gap);
        byte unsigned frames [$][];
        byte unsigned frame [];
        int first_gap;
        for (int i = 0; i < count; i++) begin
            int length = i < 4 ? (i % 2 == 0 ? 1522 : 60) : 60 + random_below(1522 - 60 + 1);
            make_frame(frame, length);
            frames.push_back(frame);
        end
        fork
            foreach (frames[i])
                transmit(frames[i], frames[i].size());
        join_none
        first_gap = -2;
        expect_transmitted(step, frames[0], first_gap);
        for (int i = 1; i < count; i++)
            expect_transmitted(step, frames[i], gap);
        if (failures == 0)
            $display("ok   %s: %0d frames", step, count);
    endtask

    initial begin
        byte unsigned frame [];
        realtime pushed;
        int failures_before;

        release_resets();

        // every length from 60 to 80 and the longest ones, one at a time
        failures_before = failures;
        for (int length = 60; length <= 80; length++) begin
            make_frame(frame, length);
            transmit(frame, length);
            expect_transmitted("single frames", frame, -2);
        end
        for (int length = 1515; length <= 1522; length++) begin
            make_frame(frame, length);
            transmit(frame, length);
            expect_transmitted("single frames", frame, -2);
        end
        if (failures == failures_before)
            $display("ok   single frames of 60 to 80 and 1515 to 1522 bytes with FCS appended");

        phy.minimum_gap = 12;
        back_to_back("back to back at a gap of 12", 40, 12);

        // the short gap follows the level after its synchronizer
        #0.5 tx_short_gap = 1'b1;
        repeat (20) @(posedge clock_core);
        phy.minimum_gap = 8;
        back_to_back("back to back at a gap of 8", 40, 8);
        #0.5 tx_short_gap = 1'b0;
        repeat (20) @(posedge clock_core);
        phy.minimum_gap = 12;
        back_to_back("back to back at a gap of 12 again", 10, 12);

        // store and forward, a frame pushed slower than the line must not start before its last word
        make_frame(frame, 1000);
        start_times.delete();
        transmit(frame, 1000, 20);
        pushed = last_word_time;
        expect_transmitted("slow push", frame, -2);
        checks++;
        if (start_times.size() != 1 || start_times[0] < pushed)
            fail($sformatf("slow push: transmission started %0.1f ns before the last word was written",
                           start_times.size() != 0 ? pushed - start_times[0] : 0.0));
        else
            $display("ok   slow push: transmission started %0.1f ns after the last word", start_times[0] - pushed);

        repeat (200) @(posedge clock_core);
        finish_test();
    end

endmodule
