`timescale 1ns / 1ps
`default_nettype none

module test_rgmii_preamble_error;

    `include "test_harness.svh"

    // PHY model symbols are {RX_ER, RX_DV, byte}
    localparam [9:0] IDLE = {2'b00, 8'hdd};

    // A whole frame with a correct FCS follows the SFD of the bad carrier, so a receiver that keeps
    // looking for the SFD after the bad byte delivers it as a good frame.
    task automatic queue_bad_carrier(input int position, input byte unsigned value, input bit error, input int gap);
        byte unsigned frame [];
        bit [31:0] fcs;
        make_frame(frame, 100);
        fcs = phy.crc32(frame, 0, 100);
        for (int i = 0; i < 7; i++)
            phy.symbols.push_back(i == position ? {error, 1'b1, value} : {2'b01, 8'h55});
        phy.symbols.push_back({2'b01, 8'hd5});
        foreach (frame[i])
            phy.symbols.push_back({2'b01, frame[i]});
        for (int i = 0; i < 4; i++)
            phy.symbols.push_back({2'b01, fcs[8 * i +: 8]});
        for (int i = 0; i < gap; i++)
            phy.symbols.push_back(IDLE);
    endtask

    task automatic queue_good(input int length);
        byte unsigned frame [];
        make_frame(frame, length);
        expect_status(STATUS_GOOD, length, frame);
        phy.queue_frame(frame, length);
    endtask

    task automatic bad_then_good(input string step, input int position, input byte unsigned value, input bit error,
                                 input int gap, input int length);
        queue_bad_carrier(position, value, error, gap);
        queue_good(length);
        phy.wait_idle();
        check_received(step);
    endtask

    initial begin
        release_resets();

        queue_good(64);
        phy.wait_idle();
        check_received("good frame before any bad carrier");

        // preamble byte other than 0x55
        bad_then_good("0x54 in preamble byte 2", 2, 8'h54, 1'b0, 12, 60);
        bad_then_good("0xf5 in preamble byte 0", 0, 8'hf5, 1'b0, 12, 1522);
        bad_then_good("0x5d in preamble byte 6 at a gap of 8", 6, 8'h5d, 1'b0, 8, 61);
        bad_then_good("0x00 in preamble byte 4", 4, 8'h00, 1'b0, 12, 60 + random_below(1463));

        // RX_ER on a preamble byte that is otherwise 0x55
        bad_then_good("RX_ER in preamble byte 3", 3, 8'h55, 1'b1, 12, 60);
        bad_then_good("RX_ER in preamble byte 0", 0, 8'h55, 1'b1, 12, 1522);
        bad_then_good("RX_ER in preamble byte 6 at a gap of 8", 6, 8'h55, 1'b1, 8, 61);

        // two bad carriers back to back
        queue_bad_carrier(1, 8'h57, 1'b0, 12);
        queue_bad_carrier(5, 8'h55, 1'b1, 12);
        queue_good(200);
        queue_good(60);
        phy.wait_idle();
        check_received("bad byte and RX_ER carriers back to back");

        finish_test();
    end

endmodule
