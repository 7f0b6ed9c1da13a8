`timescale 1ns / 1ps
`default_nettype none

module rx_checker #(
    parameter NAME = "rx"
) (
    input  wire        clk,
    input  wire        status_valid,
    output reg         status_ready,
    input  wire [2:0]  status_code,
    input  wire [10:0] status_length,
    input  wire        data_valid,
    output reg         data_ready,
    input  wire [63:0] data,
    input  wire        data_last
);

    `include "frame_pattern.vh"

    localparam QUEUE = 1024;

    reg  [2:0]  expected_code   [0:QUEUE-1];
    reg  [10:0] expected_length [0:QUEUE-1];
    reg  [15:0] expected_id     [0:QUEUE-1];
    integer     head;
    integer     tail;

    integer     errors;
    integer     statuses;
    integer     frames;
    integer     ready_percent;
    reg         stall;
    reg         in_frame;
    reg  [15:0] frame_id;
    reg  [10:0] frame_length;
    integer     word_index;
    integer     word_total;
    integer     seed;

    initial begin
        head          = 0;
        tail          = 0;
        errors        = 0;
        statuses      = 0;
        frames        = 0;
        ready_percent = 100;
        stall         = 1'b0;
        in_frame      = 1'b0;
        status_ready  = 1'b0;
        data_ready    = 1'b0;
        seed          = 7;
    end

    task expect_frame;
        input [2:0]  code;
        input [10:0] length;
        input [15:0] id;
        begin
            expected_code[tail % QUEUE]   = code;
            expected_length[tail % QUEUE] = length;
            expected_id[tail % QUEUE]     = id;
            tail = tail + 1;
        end
    endtask

    task flush;
        begin
            head     = tail;
            in_frame = 1'b0;
        end
    endtask

    function integer pending;
        input dummy;
        begin
            pending = tail - head + (in_frame ? 1 : 0);
        end
    endfunction

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            $display("%t %0s error: %0s", $time, NAME, message);
        end
    endtask

    // one status, then the words of a good frame, as a parser reads them
    integer lane;
    integer byte_index;
    reg [7:0] expected_byte;

    always @(posedge clk) begin
        if (data_valid && !in_frame)
            fail("data valid without an accepted good status");
        if (in_frame && !data_valid)
            fail("gap in the words of an accepted frame");

        if (status_valid && status_ready) begin
            statuses = statuses + 1;
            if (head == tail) begin
                fail("status with no frame expected");
                $display("    code %0d length %0d", status_code, status_length);
            end else begin
                if (status_code != expected_code[head % QUEUE] ||
                    status_length != expected_length[head % QUEUE]) begin
                    fail("status mismatch");
                    $display("    got code %0d length %0d, expected code %0d length %0d (id %0d)",
                             status_code, status_length, expected_code[head % QUEUE],
                             expected_length[head % QUEUE], expected_id[head % QUEUE]);
                end
                if (status_code == 3'd0) begin
                    in_frame     = 1'b1;
                    frame_id     = expected_id[head % QUEUE];
                    frame_length = status_length;
                    word_index   = 0;
                    word_total   = (status_length + 7) / 8;
                end else begin
                    frames = frames + 1;
                end
                head = head + 1;
            end
        end

        if (data_valid && data_ready && in_frame) begin
            for (lane = 0; lane < 8; lane = lane + 1) begin
                byte_index = word_index * 8 + lane;
                expected_byte = (byte_index < frame_length) ? pattern_byte(frame_id, byte_index[10:0]) : 8'h00;
                if (data[lane * 8 +: 8] != expected_byte) begin
                    fail("data mismatch");
                    $display("    id %0d byte %0d got %h expected %h", frame_id, byte_index,
                             data[lane * 8 +: 8], expected_byte);
                end
            end
            if (data_last != (word_index == word_total - 1))
                fail("last flag wrong");
            word_index = word_index + 1;
            if (word_index == word_total) begin
                in_frame = 1'b0;
                frames   = frames + 1;
            end
        end

        status_ready <= !stall && !in_frame && (($random(seed) & 32'h7fffffff) % 100 < ready_percent);
        data_ready   <= !stall && in_frame && (($random(seed) & 32'h7fffffff) % 100 < ready_percent);
    end

endmodule

`default_nettype wire
