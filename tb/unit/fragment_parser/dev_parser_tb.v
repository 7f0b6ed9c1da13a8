`default_nettype none
`timescale 1ns / 1ps

module dev_parser_tb;

    localparam PORT       = 2;
    localparam MAX_FRAMES = 8192;
    localparam MAX_WORDS  = 1 << 20;

    reg clock = 1'b0;
    reg reset = 1'b1;
    always #5 clock = !clock;

    reg  [31:0] cycle = 32'd0;
    always @(posedge clock)
        cycle <= cycle + 32'd1;

    // design
    reg          rx_status_valid = 1'b0;
    wire         rx_status_ready;
    reg  [2:0]   rx_status_code = 3'd0;
    reg  [10:0]  rx_status_length = 11'd0;
    reg          rx_data_valid = 1'b0;
    wire         rx_data_ready;
    reg  [63:0]  rx_data = 64'd0;
    reg          rx_data_last = 1'b0;
    reg  [127:0] hash_key = 128'd0;
    reg  [4:0]   table_bits = 5'd20;
    reg  [3:0]   channel_tracking = 4'hf;
    reg          bypass_drop = 1'b0;
    wire         hold_frame_valid;
    reg          hold_frame_ready = 1'b0;
    wire [10:0]  hold_frame_length;
    reg          hold_frame_accept = 1'b0;
    reg  [7:0]   hold_frame_slot = 8'd0;
    wire         hold_write_valid;
    reg          hold_write_ready = 1'b0;
    wire [63:0]  hold_write_data;
    wire         hold_write_last;
    wire         hold_verdict_valid;
    reg          hold_verdict_ready = 1'b0;
    wire [7:0]   hold_verdict_slot;
    wire [3:0]   hold_verdict_reason;
    wire         overflow_event;
    wire         request_valid;
    reg          request_ready = 1'b0;
    wire [211:0] request;
    wire [31:0]  frame_sequence;
    wire         request_stamp;

    fragment_parser #(.PORT(PORT)) dut (
        .clock               (clock),
        .reset               (reset),
        .rx_status_valid     (rx_status_valid),
        .rx_status_ready     (rx_status_ready),
        .rx_status_code      (rx_status_code),
        .rx_status_length    (rx_status_length),
        .rx_data_valid       (rx_data_valid),
        .rx_data_ready       (rx_data_ready),
        .rx_data             (rx_data),
        .rx_data_last        (rx_data_last),
        .hash_key            (hash_key),
        .table_bits          (table_bits),
        .channel_tracking    (channel_tracking),
        .bypass_drop         (bypass_drop),
        .tick                (cycle),
        .hold_frame_valid    (hold_frame_valid),
        .hold_frame_ready    (hold_frame_ready),
        .hold_frame_length   (hold_frame_length),
        .hold_frame_accept   (hold_frame_accept),
        .hold_frame_slot     (hold_frame_slot),
        .hold_write_valid    (hold_write_valid),
        .hold_write_ready    (hold_write_ready),
        .hold_write_data     (hold_write_data),
        .hold_write_last     (hold_write_last),
        .hold_verdict_valid  (hold_verdict_valid),
        .hold_verdict_ready  (hold_verdict_ready),
        .hold_verdict_slot   (hold_verdict_slot),
        .hold_verdict_reason (hold_verdict_reason),
        .overflow_event      (overflow_event),
        .request_valid       (request_valid),
        .request_ready       (request_ready),
        .request             (request),
        .frame_sequence      (frame_sequence),
        .request_stamp       (request_stamp)
    );

    // stimulus
    reg  [2:0]   frame_code     [0:MAX_FRAMES-1];
    reg  [10:0]  frame_length   [0:MAX_FRAMES-1];
    reg  [31:0]  frame_offset   [0:MAX_FRAMES-1];
    reg  [127:0] frame_key      [0:MAX_FRAMES-1];
    reg  [4:0]   frame_bits     [0:MAX_FRAMES-1];
    reg  [3:0]   frame_tracking [0:MAX_FRAMES-1];
    reg          frame_bypass   [0:MAX_FRAMES-1];
    reg  [1:0]   frame_outcome  [0:MAX_FRAMES-1];
    reg  [3:0]   frame_reason   [0:MAX_FRAMES-1];
    reg  [211:0] frame_request  [0:MAX_FRAMES-1];
    reg          frame_keep     [0:MAX_FRAMES-1];
    reg  [63:0]  image          [0:MAX_WORDS-1];
    integer      frame_total;

    integer passed = 0;
    integer failed = 0;
    integer errors_shown = 0;
    integer seed = 1;
    reg     burst = 1'b0;
    integer current = -1;
    integer frame_index = 0;

    task fail;
        input [8*96-1:0] text;
        begin
            failed = failed + 1;
            if (errors_shown < 20) begin
                $display("parser: frame %0d at cycle %0d: %0s", current, cycle, text);
                errors_shown = errors_shown + 1;
            end
        end
    endtask

    // monitor state for the frame in the parser
    integer good_frames = 0;
    integer write_index = 0;
    reg     current_kept = 1'b0;
    reg     current_done = 1'b1;
    reg [7:0]  current_slot = 8'd0;
    reg [31:0] tick_low = 32'd0;
    reg [31:0] tick_high = 32'd0;
    integer data_accepts = 0;
    integer outcomes = 0;

    wire [10:0] current_words = (frame_length[current] + 11'd7) >> 3;

    always @(posedge clock) begin
        if (reset) begin
            if (rx_status_ready || rx_data_ready || hold_frame_valid || hold_write_valid
                    || hold_verdict_valid || request_valid || overflow_event)
                fail("a handshake signal is active in reset");
        end else begin
            if (rx_status_valid && rx_status_ready && rx_status_code == 3'd0) begin
                if (!current_done && current >= 0)
                    fail("the previous frame got no outcome");
                current      = frame_index;
                current_done = 1'b0;
                current_kept = 1'b0;
                write_index  = 0;
                data_accepts = 0;
                good_frames  = good_frames + 1;
            end

            if (rx_data_valid && rx_data_ready) begin
                if (data_accepts == 2)
                    tick_low = cycle;
                if (data_accepts == 4)
                    tick_high = cycle + 3;
                data_accepts = data_accepts + 1;
            end

            if (hold_frame_valid && hold_frame_ready) begin
                current_kept = hold_frame_accept;
                current_slot = hold_frame_slot;
                if (hold_frame_length != frame_length[current])
                    fail("hold frame length differs");
            end

            if (hold_write_valid && hold_write_ready) begin
                if (!current_kept)
                    fail("write for a frame that was refused");
                else if (hold_write_data !== image[frame_offset[current] / 8 + write_index])
                    fail("hold write data differs");
                else if (hold_write_last !== (write_index == current_words - 1))
                    fail("hold write last is wrong");
                write_index = write_index + 1;
            end

            if (overflow_event) begin
                if (current_kept || current_done)
                    fail("overflow event for a frame that was kept");
                else if (frame_sequence != good_frames - 1)
                    fail("overflow event with the wrong sequence");
                else
                    passed = passed + 1;
                current_done = 1'b1;
                outcomes = outcomes + 1;
            end

            if (hold_verdict_valid && hold_verdict_ready) begin
                if (!current_kept || current_done)
                    fail("verdict for a refused or finished frame");
                else if (write_index != current_words)
                    fail("verdict before the last write");
                else if (frame_outcome[current] != 2'd1)
                    fail("verdict where a request was expected");
                else if (hold_verdict_reason != frame_reason[current])
                    fail("verdict reason differs");
                else if (hold_verdict_slot != current_slot)
                    fail("verdict slot differs");
                else if (frame_sequence != good_frames - 1)
                    fail("verdict with the wrong sequence");
                else
                    passed = passed + 1;
                current_done = 1'b1;
                outcomes = outcomes + 1;
            end

            if (request_stamp != (request_valid && request_ready))
                fail("request stamp does not follow the handshake");

            if (request_valid && request_ready) begin
                if (!current_kept || current_done)
                    fail("request for a refused or finished frame");
                else if (frame_outcome[current] < 2'd2)
                    fail("request where a verdict was expected");
                else if (request[156:0] != frame_request[current][156:0]
                         || request[211:197] != frame_request[current][211:197])
                    fail("request fields differ");
                else if (request[196:189] != current_slot)
                    fail("request hold slot differs");
                else if (request[188:157] < tick_low || request[188:157] > tick_high)
                    fail("request tick is outside the header");
                else if (frame_sequence != good_frames - 1)
                    fail("request with the wrong sequence");
                else
                    passed = passed + 1;
                current_done = 1'b1;
                outcomes = outcomes + 1;
            end
        end
    end

    // hold buffer, crossbar and mac stand-ins
    always @(posedge clock) begin
        hold_frame_ready   <= burst || ($random(seed) & 3) != 0;
        hold_frame_accept  <= frame_keep[frame_index] || ($random(seed) & 7) != 0;
        hold_frame_slot    <= $random(seed);
        hold_write_ready   <= burst || ($random(seed) & 7) != 0;
        hold_verdict_ready <= burst || ($random(seed) & 3) != 0;
        request_ready      <= burst || ($random(seed) & 3) != 0;
    end

    integer word;
    integer words;
    integer fields;
    integer file;
    integer burst_first = -1;
    integer burst_last = 0;
    integer burst_frames = 0;
    integer burst_gap = 0;
    integer previous_status = 0;
    reg [1023:0] path;

    task wait_outcomes;
        begin
            while (!current_done)
                @(posedge clock);
        end
    endtask

    task send_frame;
        input integer index;
        begin
            if (frame_key[index] != hash_key || frame_bits[index] != table_bits
                    || frame_tracking[index] != channel_tracking || frame_bypass[index] != bypass_drop) begin
                wait_outcomes;
                @(negedge clock);
                hash_key         = frame_key[index];
                table_bits       = frame_bits[index];
                channel_tracking = frame_tracking[index];
                bypass_drop      = frame_bypass[index];
            end
            @(negedge clock);
            if (!burst)
                repeat ($unsigned($random(seed)) % 3) @(negedge clock);
            rx_status_valid  = 1'b1;
            rx_status_code   = frame_code[index];
            rx_status_length = frame_length[index];
            frame_index      = index;
            @(posedge clock);
            while (!rx_status_ready)
                @(posedge clock);
            if (burst) begin
                if (burst_first < 0)
                    burst_first = cycle;
                else if (cycle - previous_status > burst_gap)
                    burst_gap = cycle - previous_status;
                previous_status = cycle;
                burst_last = cycle;
                burst_frames = burst_frames + 1;
            end
            @(negedge clock);
            rx_status_valid = 1'b0;
            if (frame_code[index] == 3'd0) begin
                words = (frame_length[index] + 7) / 8;
                for (word = 0; word < words; word = word + 1) begin
                    if (!burst)
                        while (($random(seed) & 3) == 0)
                            @(negedge clock);
                    rx_data_valid = 1'b1;
                    rx_data       = image[frame_offset[index] / 8 + word];
                    rx_data_last  = (word == words - 1);
                    @(posedge clock);
                    while (!rx_data_ready)
                        @(posedge clock);
                    @(negedge clock);
                    rx_data_valid = 1'b0;
                    rx_data       = 64'hx;
                end
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("bytes=%s", path)) begin
            $display("parser: no byte image given");
            $display("parser: 0 passed, 1 failed");
            $finish;
        end
        $readmemh(path, image);
        if (!$value$plusargs("frames=%s", path)) begin
            $display("parser: no frame list given");
            $display("parser: 0 passed, 1 failed");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("parser: cannot open the frame list");
            $display("parser: 0 passed, 1 failed");
            $finish;
        end
        frame_total = 0;
        fields = 11;
        while (fields == 11 && frame_total < MAX_FRAMES) begin
            fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h\n",
                             frame_code[frame_total], frame_length[frame_total], frame_offset[frame_total],
                             frame_key[frame_total], frame_bits[frame_total], frame_tracking[frame_total],
                             frame_bypass[frame_total], frame_outcome[frame_total], frame_reason[frame_total],
                             frame_request[frame_total], frame_keep[frame_total]);
            if (fields == 11)
                frame_total = frame_total + 1;
        end
        $fclose(file);

        repeat (5) @(negedge clock);
        reset = 1'b0;

        for (frame_index = 0; frame_index < frame_total; frame_index = frame_index + 1) begin
            burst = frame_outcome[frame_index] == 2'd3;
            send_frame(frame_index);
        end
        wait_outcomes;
        repeat (4) @(posedge clock);

        if (burst_frames > 1) begin
            $display("parser: %0d minimum fragments in %0d cycles, %0d cycles at most between frames",
                     burst_frames, burst_last - burst_first, burst_gap);
            if (burst_gap > 63)
                fail("minimum fragments arrive slower than one per 63 cycles");
            else
                passed = passed + 1;
        end else begin
            fail("no rate burst in the stimulus");
        end

        // reset in the middle of a frame, then the first frame again
        burst = 1'b0;
        fork
            send_frame(0);
            begin
                repeat (4) @(posedge clock);
                while (!rx_data_ready)
                    @(posedge clock);
                @(negedge clock);
                reset = 1'b1;
            end
        join_any
        disable fork;
        rx_status_valid = 1'b0;
        rx_data_valid = 1'b0;
        repeat (3) @(negedge clock);
        current = -1;
        current_done = 1'b1;
        good_frames = 0;
        reset = 1'b0;
        send_frame(0);
        wait_outcomes;
        repeat (4) @(posedge clock);

        if (outcomes < frame_total / 2)
            fail("too few outcomes");
        $display("parser: %0d frames, %0d outcomes", frame_total, outcomes);
        $display("parser: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #200000000;
        $display("parser: timeout");
        $display("parser: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
