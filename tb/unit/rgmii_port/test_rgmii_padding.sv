`timescale 1ns / 1ps
`default_nettype none

module test_rgmii_padding;

    `include "test_harness.svh"

    int frames_sent = 0;

    always @(posedge clock_core)
        if (tx_frame_sent)
            frames_sent++;

    function automatic void pad_frame(output byte unsigned padded [], input byte unsigned frame []);
        padded = new[frame.size() < 60 ? 60 : frame.size()];
        foreach (padded[i])
            padded[i] = i < frame.size() ? frame[i] : 8'h00;
    endfunction

    task automatic expect_padded(input string step, input byte unsigned frame [], input int gap);
        byte unsigned padded [];
        pad_frame(padded, frame);
        expect_transmitted(step, padded, gap);
        checks++;
        if (!phy.last_fcs_good)
            fail($sformatf("%s: FCS of the %0d-byte frame is not the CRC of its padded bytes", step, frame.size()));
    endtask

    task automatic expect_sent(input string step, input int count);
        repeat (40) @(posedge clock_core);
        checks++;
        if (frames_sent != count)
            fail($sformatf("%s: %0d tx_frame_sent pulses, expected %0d", step, frames_sent, count));
    endtask

    // a long frame first, so that every short one is whole in the FIFO before the gap ahead of it ends
    task automatic back_to_back(input string step, input int lengths [], input int gap);
        byte unsigned frames [$][];
        byte unsigned frame [];
        int failures_before = failures;
        int sent_before = frames_sent;
        make_frame(frame, 1522);
        frames.push_back(frame);
        foreach (lengths[i]) begin
            make_frame(frame, lengths[i]);
            frames.push_back(frame);
        end
        fork
            foreach (frames[i])
                transmit(frames[i], frames[i].size());
        join_none
        expect_padded(step, frames[0], -2);
        for (int i = 1; i < frames.size(); i++)
            expect_padded(step, frames[i], gap);
        expect_sent(step, sent_before + frames.size());
        if (failures == failures_before)
            $display("ok   %s: %0d frames", step, frames.size());
    endtask

    int short_lengths [] = '{1, 59, 2, 60, 7, 8, 9, 58, 15, 16, 17, 52, 53, 60, 1, 1, 59, 59, 31, 44};

    initial begin
        byte unsigned frame [];
        int failures_before;

        release_resets();

        // one at a time
        failures_before = failures;
        for (int length = 1; length <= 60; length++) begin
            make_frame(frame, length);
            transmit(frame, length);
            expect_padded("single frames", frame, -2);
        end
        expect_sent("single frames", 60);
        if (failures == failures_before)
            $display("ok   single frames of 1 to 60 bytes padded to 60 with FCS appended");

        // the gap after a padded frame
        phy.minimum_gap = 12;
        back_to_back("short frames back to back at a gap of 12", short_lengths, 12);

        #0.5 tx_short_gap = 1'b1;
        repeat (20) @(posedge clock_core);
        phy.minimum_gap = 8;
        back_to_back("short frames back to back at a gap of 8", short_lengths, 8);

        repeat (200) @(posedge clock_core);
        finish_test();
    end

endmodule
