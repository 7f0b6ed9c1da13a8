`timescale 1ns / 1ps
`default_nettype none

module tx_monitor #(
    parameter NAME = "tx"
) (
    input wire       tx_clock,
    input wire [3:0] tx_data,
    input wire       tx_control
);

    `include "frame_pattern.vh"

    localparam QUEUE = 256;

    reg  [15:0] expected_id     [0:QUEUE-1];
    reg  [10:0] expected_length [0:QUEUE-1];
    integer     expected_gap    [0:QUEUE-1];
    reg         expected_cut    [0:QUEUE-1];
    integer     head;
    integer     tail;

    integer     errors;
    integer     frames;
    integer     idle_bytes;
    integer     gap_before;
    integer     count;
    reg  [7:0]  line [0:2047];
    reg  [3:0]  low_nibble;
    reg         enable_rise;

    initial begin
        head       = 0;
        tail       = 0;
        errors     = 0;
        frames     = 0;
        idle_bytes = 0;
        count      = 0;
    end

    // gap 0 leaves the gap unchecked, cut marks a frame a reset truncates
    task expect_frame;
        input [15:0]  id;
        input [10:0]  length;
        input integer gap;
        input         cut;
        begin
            expected_id[tail % QUEUE]     = id;
            expected_length[tail % QUEUE] = length;
            expected_gap[tail % QUEUE]    = gap;
            expected_cut[tail % QUEUE]    = cut;
            tail = tail + 1;
        end
    endtask

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            $display("%t %0s error: %0s", $time, NAME, message);
        end
    endtask

    integer     index;
    integer     payload;
    integer     padded;
    reg  [31:0] crc;
    reg  [7:0]  expected_byte;
    reg         bad;

    task check_frame;
        begin
            if (head == tail) begin
                fail("frame with none expected");
            end else if (expected_cut[head % QUEUE]) begin
                // a truncated frame must not pass as a good one
                payload = count - 8;
                crc = 32'hffffffff;
                for (index = 8; index < count; index = index + 1)
                    crc = crc_step(crc, line[index]);
                if (payload >= 64 && crc == 32'hdebb20e3)
                    fail("cut frame left the port whole");
                head = head + 1;
            end else begin
                payload = expected_length[head % QUEUE];
                padded  = (payload < 60) ? 60 : payload;
                bad     = 1'b0;
                if (count != padded + 12) begin
                    fail("frame length wrong");
                    $display("    id %0d got %0d bytes, expected %0d", expected_id[head % QUEUE], count, padded + 12);
                    bad = 1'b1;
                end
                for (index = 0; index < 8 && !bad; index = index + 1) begin
                    expected_byte = (index == 7) ? 8'hd5 : 8'h55;
                    if (line[index] != expected_byte) begin
                        fail("preamble wrong");
                        bad = 1'b1;
                    end
                end
                for (index = 0; index < padded && !bad; index = index + 1) begin
                    expected_byte = (index < payload) ? pattern_byte(expected_id[head % QUEUE], index[10:0]) : 8'h00;
                    if (line[index + 8] != expected_byte) begin
                        fail("payload wrong");
                        $display("    id %0d byte %0d got %h expected %h", expected_id[head % QUEUE], index,
                                 line[index + 8], expected_byte);
                        bad = 1'b1;
                    end
                end
                if (!bad) begin
                    crc = 32'hffffffff;
                    for (index = 8; index < count; index = index + 1)
                        crc = crc_step(crc, line[index]);
                    if (crc != 32'hdebb20e3)
                        fail("fcs wrong");
                end
                if (expected_gap[head % QUEUE] != 0 && gap_before != expected_gap[head % QUEUE]) begin
                    fail("gap wrong");
                    $display("    id %0d gap %0d, expected %0d", expected_id[head % QUEUE], gap_before,
                             expected_gap[head % QUEUE]);
                end
                frames = frames + 1;
                head = head + 1;
            end
        end
    endtask

    always @(posedge tx_clock) begin
        low_nibble  <= tx_data;
        enable_rise <= tx_control;
    end

    always @(negedge tx_clock) begin
        if (enable_rise != tx_control)
            fail("transmit error driven");
        if (enable_rise) begin
            if (count == 0)
                gap_before = idle_bytes;
            if (count < 2048)
                line[count] = {tx_data, low_nibble};
            count = count + 1;
        end else begin
            if (count != 0) begin
                check_frame;
                count      = 0;
                idle_bytes = 0;
            end
            idle_bytes = idle_bytes + 1;
        end
    end

endmodule

`default_nettype wire
