`timescale 1ns / 1ps
`default_nettype none

module rgmii_source #(
    parameter real HALF_PERIOD = 4.0
) (
    output reg       rx_clock,
    output reg [3:0] rx_data,
    output reg       rx_control
);

    `include "frame_pattern.vh"

    localparam KIND_GOOD  = 0;
    localparam KIND_FCS   = 1;
    localparam KIND_ERROR = 2;
    localparam KIND_STOP  = 3;

    reg  running;
    real half_period;
    reg [7:0] frame [0:2047];

    initial begin
        rx_clock   = 1'b0;
        rx_data    = 4'h0;
        rx_control = 1'b0;
        running    = 1'b1;
        half_period = HALF_PERIOD;
    end

    always begin
        #(half_period);
        if (running)
            rx_clock = !rx_clock;
    end

    // data is centred between clock edges, as from a phy that delays its clock
    task drive_byte;
        input [7:0] value;
        input       valid;
        input       error;
        begin
            @(negedge rx_clock);
            #(half_period / 2.0);
            rx_data    = value[3:0];
            rx_control = valid;
            @(posedge rx_clock);
            #(half_period / 2.0);
            rx_data    = value[7:4];
            rx_control = valid ^ error;
        end
    endtask

    task idle;
        input integer count;
        integer index;
        begin
            for (index = 0; index < count; index = index + 1)
                drive_byte(8'h00, 1'b0, 1'b0);
        end
    endtask

    // kind: good, bad fcs, rx_er at byte where, or clock stopped at byte where
    task send_frame;
        input [15:0]  id;
        input integer length;
        input integer kind;
        input integer where;
        input integer gap;
        integer       index;
        reg    [31:0] crc;
        begin
            crc = 32'hffffffff;
            for (index = 0; index < length; index = index + 1) begin
                frame[index] = pattern_byte(id, index[10:0]);
                crc = crc_step(crc, frame[index]);
            end
            crc = ~crc;
            frame[length]     = crc[7:0];
            frame[length + 1] = crc[15:8];
            frame[length + 2] = crc[23:16];
            frame[length + 3] = crc[31:24];
            if (kind == KIND_FCS)
                frame[length] = frame[length] ^ 8'h01;

            for (index = 0; index < 7; index = index + 1)
                drive_byte(8'h55, 1'b1, 1'b0);
            drive_byte(8'hd5, 1'b1, 1'b0);

            for (index = 0; index < length + 4; index = index + 1) begin
                if (kind == KIND_STOP && index == where) begin
                    running = 1'b0;
                    index   = length + 4;
                end else begin
                    drive_byte(frame[index], 1'b1, kind == KIND_ERROR && index == where);
                end
            end

            if (kind != KIND_STOP)
                idle(gap);
        end
    endtask

    task set_half_period;
        input real value;
        begin
            half_period = value;
        end
    endtask

    task stop_clock;
        begin
            running = 1'b0;
        end
    endtask

    task restart_clock;
        begin
            rx_data    = 4'h0;
            rx_control = 1'b0;
            running    = 1'b1;
        end
    endtask

endmodule

`default_nettype wire
