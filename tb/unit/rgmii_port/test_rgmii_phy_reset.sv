`timescale 1ns / 1ps
`default_nettype none

module test_rgmii_phy_reset;

    // the receive pins of the sending PHY drive the transmit capture of the receiving one
    wire clock;
    wire control;
    wire [3:0] data;
    wire unused_clock;
    wire unused_control;
    wire [3:0] unused_data;
    reg sender_reset_n = 1'b0;
    reg receiver_reset_n = 1'b0;
    int failures = 0;
    int checks = 0;

    rgmii_phy_model #(.NAME("sender")) sender (
        .rx_clock(clock), .rx_control(control), .rx_data(data),
        .tx_clock(1'b0), .tx_control(1'b0), .tx_data(4'h0),
        .reset_n(sender_reset_n)
    );

    rgmii_phy_model #(.NAME("receiver")) receiver (
        .rx_clock(unused_clock), .rx_control(unused_control), .rx_data(unused_data),
        .tx_clock(clock), .tx_control(control), .tx_data(data),
        .reset_n(receiver_reset_n)
    );

    task automatic check(input bit condition, input string message);
        checks++;
        if (condition)
            $display("ok   %s", message);
        else begin
            failures++;
            $display("FAIL %s", message);
        end
    endtask

    task automatic make_frame(output byte unsigned frame [], input int length, input int seed);
        frame = new[length];
        foreach (frame[i])
            frame[i] = 8'(seed + 5 * i);
    endtask

    // RX_CTL and RXD while the sender is held
    int control_high = 0;
    int data_nonzero = 0;
    int clock_edges = 0;

    always @(posedge clock) begin
        clock_edges++;
        if (sender.held && control)
            control_high++;
        if (sender.held && data != 4'h0)
            data_nonzero++;
    end

    initial begin
        byte unsigned frame [];
        byte unsigned received [];
        int gap;
        int edges;

        // a model that is not told to follow the pin keeps sending
        #100;
        make_frame(frame, 80, 1);
        sender.send_frame(frame, 80);
        #500;
        check(receiver.frames_received == 1, "the pin is ignored until the model follows it");
        receiver.receive_frame(received, gap);

        // a held sender drops its queue and sends idle with the link down, its clock running
        sender.follow_reset = 1'b1;
        receiver.follow_reset = 1'b1;
        receiver_reset_n = 1'b1;
        edges = clock_edges;
        make_frame(frame, 100, 2);
        sender.queue_frame(frame, 100);
        sender.queue_frame(frame, 100);
        #3000;
        check(sender.symbols.size() == 0 && receiver.frames_received == 1,
              $sformatf("a held sender drops its queue, %0d frames received", receiver.frames_received));
        check(control_high == 0 && data_nonzero == 0,
              $sformatf("RX_CTL and RXD stay low while held, %0d and %0d cycles otherwise", control_high, data_nonzero));
        check(clock_edges - edges > 300, $sformatf("RXC keeps running while held, %0d edges in 3 us",
                                                   clock_edges - edges));

        // released, the sender sends again
        sender_reset_n = 1'b1;
        #100;
        sender.send_frame(frame, 100);
        #500;
        check(receiver.frames_received == 2, "the released sender sends a frame");
        receiver.receive_frame(received, gap);
        check(received == frame && receiver.last_fcs_good, "the frame after the release arrives whole");

        // a held receiver ignores what comes in, including a frame it was capturing
        make_frame(frame, 1000, 3);
        sender.queue_frame(frame, 1000);
        #2000;
        receiver_reset_n = 1'b0;
        sender.wait_idle();
        #500;
        make_frame(frame, 70, 4);
        sender.send_frame(frame, 70);
        #500;
        check(receiver.frames_received == 2 && receiver.error_count == 0,
              $sformatf("a held receiver takes nothing, %0d frames and %0d errors", receiver.frames_received,
                        receiver.error_count));

        // released, it takes the next frame without a gap check against the cut one
        receiver_reset_n = 1'b1;
        #100;
        sender.send_frame(frame, 70);
        #500;
        check(receiver.frames_received == 3 && receiver.error_count == 0, "the released receiver takes a frame");
        receiver.receive_frame(received, gap);
        check(received == frame && gap == -1, $sformatf("the frame after the release arrives whole, gap %0d", gap));

        check(sender.error_count == 0, "no sender errors");
        if (failures == 0)
            $display("test passed: %0d checks", checks);
        else
            $display("test failed: %0d failures in %0d checks", failures, checks);
        $finish;
    end

    initial begin
        #1ms;
        $display("FAIL watchdog");
        $display("test failed");
        $finish;
    end

endmodule
