`timescale 1ns / 1ps
`default_nettype none

module test_rgmii_tx_reset;

    `include "test_harness.svh"

    // handshake and pins around each transmit reset
    longint reset_cycle = -1;
    longint release_cycle = -1;
    longint ready_cycle = -1;
    longint accept_cycle = -1;
    bit     valid_at_ready = 1'b0;
    int     ready_in_reset = 0;
    int     sent_pulses = 0;
    int     enable_in_reset = 0;
    int     tx_cycles_in_reset = 0;
    longint words_taken = 0;

    always @(posedge clock_core) begin
        if (tx_valid && tx_ready)
            words_taken++;
        if (tx_reset && reset_cycle >= 0 && core_cycle - reset_cycle > 3 && tx_ready)
            ready_in_reset++;
        if (!tx_reset && release_cycle >= 0 && ready_cycle < 0 && tx_ready) begin
            ready_cycle = core_cycle;
            valid_at_ready = tx_valid;
        end
        if (!tx_reset && release_cycle >= 0 && accept_cycle < 0 && tx_valid && tx_ready)
            accept_cycle = core_cycle;
        if (tx_frame_sent)
            sent_pulses++;
    end

    // the MAC enters reset within three transmit cycles, and its output cells add one
    always @(posedge clock_tx) begin
        tx_cycles_in_reset = tx_reset ? tx_cycles_in_reset + 1 : 0;
        if (tx_cycles_in_reset > 4 && rgmii_tx_control)
            enable_in_reset++;
    end

    task automatic assert_tx_reset();
        @(posedge clock_tx);
        #0.7 tx_reset = 1'b1;
        reset_cycle = core_cycle;
        release_cycle = -1;
    endtask

    // released just after a transmit edge, as by a synchronizer
    task automatic release_tx_reset(input int tx_cycles);
        repeat (tx_cycles) @(posedge clock_tx);
        #0.5 tx_reset = 1'b0;
        release_cycle = core_cycle;
        ready_cycle = -1;
        accept_cycle = -1;
        valid_at_ready = 1'b0;
    endtask

    task automatic wait_accept(input int limit_cycles);
        int waited = 0;
        while (accept_cycle < 0 && waited < limit_cycles) begin
            @(posedge clock_core);
            waited++;
        end
    endtask

    // the first word taken in the first cycle the port is ready again, after the write side's ten cycles
    task automatic judge_release(input string step);
        checks++;
        if (ready_cycle < 0 || accept_cycle < 0)
            fail($sformatf("%s: tx_ready never rose after the release", step));
        else if (!valid_at_ready || accept_cycle != ready_cycle)
            fail($sformatf("%s: word offered from the release taken %0d cycles after tx_ready rose", step,
                           accept_cycle - ready_cycle));
        else if (ready_cycle - release_cycle < 10 || ready_cycle - release_cycle > 12)
            fail($sformatf("%s: tx_ready rose %0d core cycles after the release, 10 to 12 expected", step,
                           ready_cycle - release_cycle));
        else
            $display("ok   %s: first word taken in the first ready cycle, %0d core cycles after the release", step,
                     ready_cycle - release_cycle);
        checks++;
        if (ready_in_reset != 0 || enable_in_reset != 0)
            fail($sformatf("%s: tx_ready high in %0d cycles and TX_EN in %0d cycles of the reset", step, ready_in_reset,
                           enable_in_reset));
        ready_in_reset = 0;
        enable_in_reset = 0;
    endtask

    // every frame after the cut one must be on the wire, whole and in order, and nothing else
    task automatic expect_wire(input string step, input byte unsigned frames [$][], input realtime cut_before);
        byte unsigned received [];
        int gap;
        int next = 0;
        int errors = 0;
        int waited = 0;
        while (waited < 60000 && phy.received_lengths.size() < frames.size()) begin
            @(posedge clock_core);
            waited++;
        end
        repeat (2000) @(posedge clock_core);
        while (phy.received_lengths.size() != 0) begin
            phy.receive_frame(received, gap);
            // the cut frame's only error is its FCS
            if (!phy.last_fcs_good && phy.last_start_time < cut_before && next == 0) begin
                allowed_phy_errors++;
                $display("info %s: the frame on the wire at the reset was cut to %0d bytes", step, received.size());
                continue;
            end
            if (next < frames.size() && received == frames[next]) begin
                next++;
            end else begin
                errors++;
                fail($sformatf("%s: a frame of %0d bytes on the wire, expected frame %0d of %0d", step, received.size(),
                               next, frames.size()));
            end
        end
        checks++;
        if (next != frames.size())
            fail($sformatf("%s: %0d of %0d frames on the wire", step, next, frames.size()));
        else if (errors == 0)
            $display("ok   %s: %0d frames on the wire, whole and in order", step, next);
        checks++;
        if (phy.error_count != allowed_phy_errors)
            fail($sformatf("%s: %0d PHY model errors, %0d from a cut frame", step, phy.error_count, allowed_phy_errors));
    endtask

    initial begin
        byte unsigned frame [];
        byte unsigned kept [$][];
        byte unsigned cut [];
        int pulses;
        longint taken;
        realtime reset_time;

        release_resets();

        // a frame held valid through a reset of an idle port
        assert_tx_reset();
        repeat (20) @(posedge clock_core);
        make_frame(frame, 300);
        kept.push_back(frame);
        fork
            transmit(frame, 300);
        join_none
        pulses = sent_pulses;
        release_tx_reset(16);
        wait_accept(200);
        judge_release("word held through the reset");
        expect_wire("frame held through the reset", kept, 0.0);
        checks++;
        if (sent_pulses - pulses != 1)
            fail($sformatf("frame held through the reset: %0d frame sent pulses, 1 expected", sent_pulses - pulses));

        // a word offered in the first core cycle after the reset input falls
        kept.delete();
        assert_tx_reset();
        repeat (20) @(posedge clock_core);
        release_tx_reset(8);
        make_frame(frame, 64);
        kept.push_back(frame);
        fork
            transmit(frame, 64);
        join_none
        wait_accept(200);
        judge_release("word offered at the release");
        expect_wire("frame offered at the release", kept, 0.0);

        // Two committed frames wait and one is on the wire when the reset comes
        // in the middle of a third. The third's tail is taken and dropped from
        // the first ready cycle on, and the two frames queued behind it leave.
        kept.delete();
        for (int i = 0; i < 2; i++) begin
            make_frame(frame, 1500);
            transmit(frame, 1500);
        end
        make_frame(cut, 1500);
        make_frame(frame, 200);
        kept.push_back(frame);
        make_frame(frame, 61);
        kept.push_back(frame);
        pulses = sent_pulses;
        taken = words_taken;
        fork
            begin
                transmit(cut, 1500);
                transmit(kept[0], 200);
                transmit(kept[1], 61);
            end
        join_none
        while (words_taken < taken + 50)
            @(posedge clock_core);
        checks++;
        if (!rgmii_tx_control)
            fail("no frame on the wire when the mid-frame reset comes");
        assert_tx_reset();
        reset_time = $realtime;
        release_tx_reset(24);
        wait_accept(200);
        judge_release("tail of a cut frame");
        expect_wire("frames after the cut one", kept, reset_time);
        checks++;
        if (sent_pulses - pulses != 2)
            fail($sformatf("frames after the cut one: %0d frame sent pulses, 2 expected", sent_pulses - pulses));

        finish_test();
    end

endmodule
