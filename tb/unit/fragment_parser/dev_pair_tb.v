`default_nettype none
`timescale 1ns / 1ps

module dev_pair_tb;

    localparam MAX_FRAMES = 8192;
    localparam MAX_WORDS  = 1 << 20;

    reg clock = 1'b0;
    reg reset = 1'b1;
    always #5 clock = !clock;

    reg [31:0] cycle = 32'd0;
    always @(posedge clock)
        cycle <= cycle + 32'd1;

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
    wire         hold_frame_ready;
    wire [10:0]  hold_frame_length;
    wire         hold_frame_accept;
    wire [7:0]   hold_frame_slot;
    wire         hold_write_valid;
    wire         hold_write_ready;
    wire [63:0]  hold_write_data;
    wire         hold_write_last;
    wire         hold_verdict_valid;
    wire         hold_verdict_ready;
    wire [7:0]   hold_verdict_slot;
    wire [3:0]   hold_verdict_reason;
    wire         overflow_event;
    wire         request_valid;
    reg          request_ready = 1'b0;
    wire [211:0] request;
    wire [31:0]  frame_sequence;
    wire         request_stamp;

    reg          verdict_valid = 1'b0;
    reg  [7:0]   verdict_slot = 8'd0;
    reg  [3:0]   verdict_reason = 4'd0;
    wire         tx_valid;
    reg          tx_ready = 1'b0;
    wire [63:0]  tx_data;
    wire         tx_last;
    wire [2:0]   tx_bytes;
    wire [9:0]   tx_fifo_free;
    wire         release_valid;
    wire [3:0]   release_reason;
    wire [10:0]  release_length;
    wire [31:0]  release_sequence;
    wire         short_gap;

    fragment_parser #(.PORT(2)) parser (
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

    hold_buffer #(.PORT(2)) buffer (
        .clock               (clock),
        .reset               (reset),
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
        .verdict_valid       (verdict_valid),
        .verdict_slot        (verdict_slot),
        .verdict_reason      (verdict_reason),
        .tx_valid            (tx_valid),
        .tx_ready            (tx_ready),
        .tx_data             (tx_data),
        .tx_last             (tx_last),
        .tx_bytes            (tx_bytes),
        .tx_fifo_free        (tx_fifo_free),
        .release_valid       (release_valid),
        .release_reason      (release_reason),
        .release_length      (release_length),
        .release_sequence    (release_sequence),
        .gap_bytes           (16'd2048),
        .gap_age             (16'd1406),
        .short_gap           (short_gap)
    );

    // stimulus, as written for the parser testbench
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
    integer shown = 0;
    integer seed = 1;

    task fail;
        input [8*80-1:0] text;
        begin
            failed = failed + 1;
            if (shown < 20) begin
                $display("pair: cycle %0d: %0s", cycle, text);
                shown = shown + 1;
            end
        end
    endtask

    // expected result of every good frame, by sequence number
    integer    sequence_frame  [0:MAX_FRAMES-1];
    reg [3:0]  sequence_reason [0:MAX_FRAMES-1];
    reg        sequence_known  [0:MAX_FRAMES-1];
    reg        sequence_dropped [0:MAX_FRAMES-1];
    integer    good_frames = 0;
    integer    next_release = 0;
    integer    overflows = 0;
    integer    releases = 0;
    integer    requests = 0;
    integer    sent_words = 0;
    integer    fifo_level = 0;
    integer    frame_index = 0;
    integer    index;
    integer    slow_drain = 0;

    assign tx_fifo_free = 10'd512 - fifo_level[9:0];

    // bank stand-in
    reg [7:0]  pool_slot   [0:255];
    reg [3:0]  pool_reason [0:255];
    integer    pool_count = 0;
    integer    pick;
    reg [3:0]  chosen;

    always @(posedge clock) begin
        request_ready <= ($random(seed) & 3) != 0;
        verdict_valid <= 1'b0;
        if (request_valid && request_ready) begin
            chosen = ($random(seed) & 1) ? 4'd1 : 4'd2 + ($unsigned($random(seed)) % 7);
            sequence_reason[frame_sequence] = chosen;
            sequence_known[frame_sequence] = 1'b1;
            pool_slot[pool_count] = request[196:189];
            pool_reason[pool_count] = chosen;
            pool_count = pool_count + 1;
            requests = requests + 1;
        end
        if (pool_count > 0 && ($unsigned($random(seed)) % 6) == 0) begin
            pick = $unsigned($random(seed)) % pool_count;
            verdict_valid  <= 1'b1;
            verdict_slot   <= pool_slot[pick];
            verdict_reason <= pool_reason[pick];
            pool_count = pool_count - 1;
            pool_slot[pick] = pool_slot[pool_count];
            pool_reason[pick] = pool_reason[pool_count];
        end
    end

    // receive side bookkeeping and the released frames
    always @(posedge clock) begin
        if (!reset) begin
            if (rx_status_valid && rx_status_ready && rx_status_code == 3'd0) begin
                sequence_frame[good_frames] = frame_index;
                sequence_known[good_frames] = frame_outcome[frame_index] == 2'd1;
                sequence_reason[good_frames] = frame_reason[frame_index];
                sequence_dropped[good_frames] = 1'b0;
                good_frames = good_frames + 1;
            end
            if (overflow_event) begin
                sequence_dropped[frame_sequence] = 1'b1;
                overflows = overflows + 1;
            end

            if (tx_valid && tx_ready) begin
                while (next_release < good_frames && sequence_dropped[next_release])
                    next_release = next_release + 1;
                index = sequence_frame[next_release];
                if (tx_data !== image[frame_offset[index] / 8 + sent_words])
                    fail("transmitted data differs from the received frame");
                else if (tx_last !== (sent_words == (frame_length[index] + 7) / 8 - 1))
                    fail("transmit last is wrong");
                sent_words = sent_words + 1;
                fifo_level = fifo_level + 1;
            end
            if (fifo_level > 0 && ($unsigned($random(seed)) % (slow_drain ? 40 : 2)) == 0)
                fifo_level = fifo_level - 1;

            if (release_valid) begin
                while (next_release < good_frames && sequence_dropped[next_release])
                    next_release = next_release + 1;
                index = sequence_frame[next_release];
                if (release_sequence != next_release)
                    fail("release out of order");
                else if (!sequence_known[next_release])
                    fail("release before the verdict was given");
                else if (release_reason != sequence_reason[next_release])
                    fail("release reason differs");
                else if (release_length != frame_length[index])
                    fail("release length differs");
                else if (sent_words != ((release_reason == 4'd0 || release_reason == 4'd1 || release_reason == 4'd10)
                                        ? (frame_length[index] + 7) / 8 : 0))
                    fail("released frame sent the wrong number of words");
                else
                    passed = passed + 1;
                next_release = next_release + 1;
                releases = releases + 1;
                sent_words = 0;
            end
        end
        tx_ready <= (fifo_level < 511) && ($random(seed) & 7) != 0;
    end

    integer word;
    integer words;
    integer fields;
    integer file;
    reg [1023:0] path;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("bytes=%s", path)) begin
            $display("pair: 0 passed, 1 failed");
            $finish;
        end
        $readmemh(path, image);
        if (!$value$plusargs("frames=%s", path)) begin
            $display("pair: 0 passed, 1 failed");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("pair: cannot open the frame list");
            $display("pair: 0 passed, 1 failed");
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
            // slow transmit for a stretch, so the buffer fills and refuses frames
            slow_drain = (frame_index % 1000) >= 700;
            if (frame_key[frame_index] != hash_key || frame_bits[frame_index] != table_bits
                    || frame_tracking[frame_index] != channel_tracking
                    || frame_bypass[frame_index] != bypass_drop) begin
                @(negedge clock);
                while (parser.state != 3'd0)
                    @(negedge clock);
                hash_key         = frame_key[frame_index];
                table_bits       = frame_bits[frame_index];
                channel_tracking = frame_tracking[frame_index];
                bypass_drop      = frame_bypass[frame_index];
            end
            @(negedge clock);
            rx_status_valid  = 1'b1;
            rx_status_code   = frame_code[frame_index];
            rx_status_length = frame_length[frame_index];
            @(posedge clock);
            while (!rx_status_ready)
                @(posedge clock);
            @(negedge clock);
            rx_status_valid = 1'b0;
            if (frame_code[frame_index] == 3'd0) begin
                words = (frame_length[frame_index] + 7) / 8;
                for (word = 0; word < words; word = word + 1) begin
                    rx_data_valid = 1'b1;
                    rx_data       = image[frame_offset[frame_index] / 8 + word];
                    rx_data_last  = (word == words - 1);
                    @(posedge clock);
                    while (!rx_data_ready)
                        @(posedge clock);
                    @(negedge clock);
                    rx_data_valid = 1'b0;
                end
            end
        end

        slow_drain = 0;
        while (releases + overflows < good_frames && cycle < 50000000)
            @(posedge clock);
        repeat (10) @(posedge clock);
        if (releases + overflows != good_frames)
            fail("not every frame was released or refused");
        if (overflows == 0)
            fail("the buffer never refused a frame");
        $display("pair: %0d good frames, %0d released, %0d refused, %0d requests",
                 good_frames, releases, overflows, requests);
        $display("pair: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
