`default_nettype none
`timescale 1ns / 1ps

module dev_hold_buffer_tb;

    reg clock = 1'b0;
    reg reset = 1'b1;
    always #5 clock = !clock;

    integer cycle = 0;
    always @(posedge clock)
        cycle <= cycle + 1;

    // design
    reg         hold_frame_valid = 1'b0;
    wire        hold_frame_ready;
    reg  [10:0] hold_frame_length = 11'd0;
    wire        hold_frame_accept;
    wire [7:0]  hold_frame_slot;
    reg         hold_write_valid = 1'b0;
    wire        hold_write_ready;
    reg  [63:0] hold_write_data = 64'd0;
    reg         hold_write_last = 1'b0;
    reg         hold_verdict_valid = 1'b0;
    wire        hold_verdict_ready;
    reg  [7:0]  hold_verdict_slot = 8'd0;
    reg  [3:0]  hold_verdict_reason = 4'd0;
    reg         verdict_valid = 1'b0;
    reg  [7:0]  verdict_slot = 8'd0;
    reg  [3:0]  verdict_reason = 4'd0;
    wire        tx_valid;
    reg         tx_ready = 1'b0;
    wire [63:0] tx_data;
    wire        tx_last;
    wire [2:0]  tx_bytes;
    wire [9:0]  tx_fifo_free;
    wire        release_valid;
    wire [3:0]  release_reason;
    wire [10:0] release_length;
    wire [31:0] release_sequence;
    reg  [15:0] gap_bytes = 16'hffff;
    reg  [15:0] gap_age = 16'hffff;
    wire        short_gap;

    hold_buffer #(.PORT(1)) dut (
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
        .gap_bytes           (gap_bytes),
        .gap_age             (gap_age),
        .short_gap           (short_gap)
    );

    integer passed = 0;
    integer failed = 0;
    integer shown = 0;
    integer seed = 1;
    reg     corrupt = 1'b0;

    task fail;
        input [8*80-1:0] text;
        begin
            failed = failed + 1;
            if (shown < 20) begin
                $display("hold buffer: cycle %0d: %0s", cycle, text);
                shown = shown + 1;
            end
        end
    endtask

    function [63:0] frame_word;
        input [31:0] number;
        input integer index;
        begin
            frame_word = {number, index[15:0], 16'hc3c3 ^ number[15:0]};
        end
    endfunction

    function passes;
        input [3:0] reason;
        begin
            passes = (reason == 4'd0) || (reason == 4'd1) || (reason == 4'd10);
        end
    endfunction

    // knobs for the phases
    reg     drain_enable = 1'b1;
    reg     bank_enable = 1'b1;
    reg     bank_only = 1'b0;
    integer drain_odds = 2;
    integer length_mode = 0;
    integer parser_gap_odds = 4;

    // model of held frames, in arrival order
    localparam QUEUE = 1024;
    reg [31:0] model_sequence [0:QUEUE-1];
    reg [10:0] model_length   [0:QUEUE-1];
    reg [3:0]  model_reason   [0:QUEUE-1];
    reg        model_complete [0:QUEUE-1];
    integer    model_arrival  [0:QUEUE-1];
    integer    model_head = 0;
    integer    model_tail = 0;
    integer    model_words = 0;
    integer    model_backlog = 0;
    integer    handshakes = 0;
    integer    accepted = 0;
    integer    refused = 0;
    integer    released = 0;
    integer    sent_words = 0;
    integer    fifo_level = 0;
    integer    words_of_head;

    assign tx_fifo_free = 10'd512 - fifo_level[9:0];

    // bank verdicts waiting, delivered in random order
    reg [7:0]  pool_slot   [0:255];
    reg [3:0]  pool_reason [0:255];
    integer    pool_count = 0;
    integer    pick;

    // parser-side verdict, offered after the frame's last word
    reg        parser_verdict_pending = 1'b0;

    always @(posedge clock) begin
        if (reset) begin
            if (hold_frame_ready || hold_write_ready || hold_verdict_ready || tx_valid || release_valid)
                fail("an interface is open in reset");
        end else begin
            // releases first, so a handshake in the same cycle sees the room they free
            if (release_valid) begin
                if (model_head == model_tail) begin
                    fail("release with no frame held");
                end else begin
                    words_of_head = (model_length[model_head % QUEUE] + 7) / 8;
                    if (release_sequence != model_sequence[model_head % QUEUE])
                        fail("release sequence differs");
                    else if (release_length != model_length[model_head % QUEUE])
                        fail("release length differs");
                    else if (release_reason != model_reason[model_head % QUEUE])
                        fail("release reason differs");
                    else if (!model_complete[model_head % QUEUE])
                        fail("release of a frame not fully written");
                    else if (sent_words != (passes(release_reason) ? words_of_head : 0))
                        fail("released frame sent the wrong number of words");
                    else
                        passed = passed + 1;
                    model_words   = model_words - words_of_head;
                    model_backlog = model_backlog - model_length[model_head % QUEUE];
                    model_head    = model_head + 1;
                    released      = released + 1;
                    sent_words    = 0;
                end
            end

            if (hold_frame_valid && hold_frame_ready) begin
                if (hold_frame_accept !== ((model_words + (hold_frame_length + 7) / 8 <= 2048)
                                           && (model_tail - model_head < 256)))
                    fail("accept does not match the room left");
                if (hold_frame_accept) begin
                    if (hold_frame_slot != model_tail % 256)
                        fail("slot is not the next in the ring");
                    model_sequence[model_tail % QUEUE] = handshakes;
                    // a corrupted run expects the first frame one byte longer, and must fail
                    model_length[model_tail % QUEUE]   = hold_frame_length + ((corrupt && handshakes == 0) ? 11'd1 : 11'd0);
                    model_complete[model_tail % QUEUE] = 1'b0;
                    model_arrival[model_tail % QUEUE]  = cycle;
                    model_words   = model_words + (hold_frame_length + 7) / 8;
                    model_backlog = model_backlog + hold_frame_length;
                    model_tail    = model_tail + 1;
                    accepted      = accepted + 1;
                end else begin
                    refused = refused + 1;
                end
                handshakes = handshakes + 1;
            end

            if (hold_write_valid && hold_write_ready && hold_write_last)
                model_complete[(model_tail - 1) % QUEUE] = 1'b1;

            // transmit side
            if (tx_valid && tx_ready) begin
                if (model_head == model_tail) begin
                    fail("transmit with no frame held");
                end else begin
                    words_of_head = (model_length[model_head % QUEUE] + 7) / 8;
                    if (!passes(model_reason[model_head % QUEUE]))
                        fail("a dropped frame is transmitted");
                    else if (sent_words == 0 && 512 - fifo_level < words_of_head)
                        fail("frame started without room for all of it");
                    else if (tx_data !== frame_word(model_sequence[model_head % QUEUE], sent_words))
                        fail("transmit data differs");
                    else if (tx_last !== (sent_words == words_of_head - 1))
                        fail("transmit last is wrong");
                    else if (tx_bytes !== (tx_last ? model_length[model_head % QUEUE][2:0] : 3'd0))
                        fail("transmit byte count is wrong");
                    sent_words = sent_words + 1;
                end
                if (fifo_level >= 512)
                    fail("transmit fifo overflow");
                fifo_level = fifo_level + 1;
            end
            if (drain_enable && fifo_level > 0 && ($random(seed) % drain_odds) == 0)
                fifo_level = fifo_level - 1;
        end
        tx_ready <= !reset && (fifo_level < 511) && (($random(seed) & 7) != 0);
    end

    // bank verdicts, with quiet spells that end in a run of one verdict a cycle
    integer bank_quiet = 0;

    always @(posedge clock) begin
        verdict_valid <= 1'b0;
        if (bank_quiet > 0)
            bank_quiet = bank_quiet - 1;
        else if (($unsigned($random(seed)) % 300) == 0)
            bank_quiet = 100 + $unsigned($random(seed)) % 300;
        if (!reset && bank_enable && bank_quiet == 0 && pool_count > 0 && ($random(seed) & 3) != 0) begin
            pick = $unsigned($random(seed)) % pool_count;
            verdict_valid  <= 1'b1;
            verdict_slot   <= pool_slot[pick];
            verdict_reason <= pool_reason[pick];
            pool_count = pool_count - 1;
            pool_slot[pick]   = pool_slot[pool_count];
            pool_reason[pick] = pool_reason[pool_count];
        end
    end

    // short gap, checked against the model once any mismatch has lasted a few cycles
    integer gap_mismatch = 0;
    integer gap_cycles = 0;
    integer head_age;
    reg     expected_gap;

    always @(posedge clock) begin
        if (!reset) begin
            head_age = 0;
            if (model_head != model_tail && model_complete[model_head % QUEUE])
                head_age = cycle - model_arrival[model_head % QUEUE];
            expected_gap = (model_backlog > gap_bytes) || (head_age > gap_age);
            if (short_gap)
                gap_cycles = gap_cycles + 1;
            if (short_gap != expected_gap)
                gap_mismatch = gap_mismatch + 1;
            else
                gap_mismatch = 0;
            if (gap_mismatch == 8)
                fail("short gap does not follow the backlog and age");
        end else begin
            gap_mismatch = 0;
        end
    end

    // parser side
    integer frame;
    integer start_cycle;
    integer start_released;
    integer word;
    integer words;
    reg [3:0]  reason;
    reg [31:0] number;
    reg        kept;
    reg [7:0]  slot;

    task send_frame;
        input [10:0] length;
        begin
            @(negedge clock);
            while (($random(seed) % parser_gap_odds) == 0)
                @(negedge clock);
            hold_frame_valid  = 1'b1;
            hold_frame_length = length;
            number          = handshakes;
            @(posedge clock);
            while (!hold_frame_ready)
                @(posedge clock);
            kept = hold_frame_accept;
            slot = hold_frame_slot;
            #1;
            @(negedge clock);
            hold_frame_valid = 1'b0;
            if (kept) begin
                reason = $random(seed);
                model_reason[(model_tail - 1) % QUEUE] = reason;
                // half the verdicts come from the banks, which can answer before the last word
                if ((bank_only || ($random(seed) & 1)) && pool_count < 256) begin
                    pool_slot[pool_count]   = slot;
                    pool_reason[pool_count] = reason;
                    pool_count = pool_count + 1;
                    parser_verdict_pending = 1'b0;
                end else begin
                    parser_verdict_pending = 1'b1;
                end
                words = (length + 7) / 8;
                for (word = 0; word < words; word = word + 1) begin
                    while (($random(seed) & 7) == 0)
                        @(negedge clock);
                    hold_write_valid = 1'b1;
                    hold_write_data  = frame_word(number, word);
                    hold_write_last  = word == words - 1;
                    @(posedge clock);
                    while (!hold_write_ready)
                        @(posedge clock);
                    #1;
                    @(negedge clock);
                    hold_write_valid = 1'b0;
                end
                if (parser_verdict_pending) begin
                    hold_verdict_valid  = 1'b1;
                    hold_verdict_slot   = slot;
                    hold_verdict_reason = reason;
                    @(posedge clock);
                    while (!hold_verdict_ready)
                        @(posedge clock);
                    #1;
                    @(negedge clock);
                    hold_verdict_valid = 1'b0;
                    parser_verdict_pending = 1'b0;
                end
            end
        end
    endtask

    function [10:0] random_length;
        input integer mode;
        reg [31:0] draw;
        begin
            draw = $random(seed);
            if (mode == 1)
                random_length = 11'd60;
            else if (mode == 2)
                random_length = 11'd1500 + draw[4:0];
            else if (draw[1:0] == 2'd0)
                random_length = 11'd60 + draw[12:2] % 11'd1463;
            else if (draw[1:0] == 2'd1)
                random_length = 11'd1522;
            else
                random_length = 11'd60 + draw[5:2];
        end
    endfunction

    task drain;
        input integer limit;
        integer waited;
        begin
            waited = 0;
            while ((model_head != model_tail || pool_count != 0) && waited < limit) begin
                @(posedge clock);
                waited = waited + 1;
            end
            if (model_head != model_tail)
                fail("frames are still held after the drain");
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        corrupt = $test$plusargs("corrupt");
        repeat (5) @(negedge clock);
        reset = 1'b0;

        // mixed traffic with stalls everywhere
        for (frame = 0; frame < 1500; frame = frame + 1)
            send_frame(random_length(length_mode));
        drain(20000);
        $display("hold buffer: mixed traffic, %0d kept, %0d refused", accepted, refused);

        // banks and transmit stalled, the ring fills with short frames
        bank_enable = 1'b0;
        bank_only = 1'b1;
        drain_enable = 1'b0;
        fifo_level = 512;
        // frames shorter than the mac passes, so that the ring runs out before the words
        for (frame = 0; frame < 300; frame = frame + 1)
            send_frame(11'd33);
        if (model_tail - model_head != 256)
            fail("ring did not fill to 256 frames");
        else
            passed = passed + 1;
        bank_enable = 1'b1;
        bank_only = 1'b0;
        drain_enable = 1'b1;
        drain_odds = 1;
        start_cycle = cycle;
        start_released = released;
        drain(20000);
        $display("hold buffer: %0d short frames released in %0d cycles", released - start_released,
                 cycle - start_cycle);
        if ((cycle - start_cycle) > 63 * (released - start_released))
            fail("release is slower than one short frame per 63 cycles");
        else
            passed = passed + 1;
        drain_odds = 2;

        // the same with long frames, which run out of words first
        bank_enable = 1'b0;
        bank_only = 1'b1;
        drain_enable = 1'b0;
        fifo_level = 512;
        for (frame = 0; frame < 30; frame = frame + 1)
            send_frame(11'd1522);
        if (model_words + 191 <= 2048)
            fail("store did not fill with long frames");
        else
            passed = passed + 1;
        bank_enable = 1'b1;
        bank_only = 1'b0;
        drain_enable = 1'b1;
        drain(20000);
        $display("hold buffer: after filling, %0d kept, %0d refused", accepted, refused);

        // short gap from the backlog, then from the head age
        gap_bytes = 16'd3000;
        gap_age = 16'hffff;
        drain_odds = 12;
        gap_cycles = 0;
        for (frame = 0; frame < 200; frame = frame + 1)
            send_frame(random_length(0));
        drain(40000);
        $display("hold buffer: short gap from the backlog for %0d cycles", gap_cycles);
        if (gap_cycles == 0)
            fail("backlog never shortened the gap");
        gap_bytes = 16'hffff;
        gap_age = 16'd300;
        gap_cycles = 0;
        for (frame = 0; frame < 200; frame = frame + 1)
            send_frame(random_length(0));
        drain(40000);
        $display("hold buffer: short gap from the head age for %0d cycles", gap_cycles);
        if (gap_cycles == 0)
            fail("head age never shortened the gap");
        gap_age = 16'hffff;
        drain_odds = 2;

        // minimum frames back to back
        length_mode = 1;
        parser_gap_odds = 1000000;
        for (frame = 0; frame < 200; frame = frame + 1)
            send_frame(random_length(length_mode));
        drain(20000);
        parser_gap_odds = 4;
        length_mode = 0;

        // reset with frames held and one being written
        fork
            for (frame = 0; frame < 100; frame = frame + 1)
                send_frame(random_length(0));
            begin
                repeat (3000) @(posedge clock);
                @(negedge clock);
                reset = 1'b1;
            end
        join_any
        disable fork;
        hold_frame_valid = 1'b0;
        hold_write_valid = 1'b0;
        hold_verdict_valid = 1'b0;
        parser_verdict_pending = 1'b0;
        pool_count = 0;
        repeat (3) @(negedge clock);
        model_head = 0;
        model_tail = 0;
        model_words = 0;
        model_backlog = 0;
        handshakes = 0;
        sent_words = 0;
        fifo_level = 0;
        reset = 1'b0;

        // a frame offered in the first cycle after reset
        hold_frame_valid = 1'b1;
        hold_frame_length = 11'd100;
        @(posedge clock);
        if (hold_frame_ready)
            fail("frame taken before the verdict store is cleared");
        @(negedge clock);
        hold_frame_valid = 1'b0;
        for (frame = 0; frame < 400; frame = frame + 1)
            send_frame(random_length(0));
        drain(20000);
        if (released == 0 || handshakes != 400)
            fail("traffic after reset went wrong");
        else
            passed = passed + 1;

        $display("hold buffer: %0d frames released, %0d kept, %0d refused", released, accepted, refused);
        $display("hold buffer: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #100000000;
        $display("hold buffer: timeout");
        $display("hold buffer: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
