`default_nettype none
`timescale 1ns / 1ps

module parser_harness #(
    parameter PORT = 0
) (
    input  wire        clock,
    input  wire        reset,
    input  wire        reset_ending,
    input  wire [31:0] tick,
    input  wire        running,
    input  wire [6:0]  status_stall,
    input  wire [6:0]  data_stall,
    input  wire [6:0]  ready_stall,
    input  wire [6:0]  refuse_rate,
    output wire        finished,
    output reg  [31:0] errors
);

    localparam ITEMS = 1024;
    localparam WORDS = 65536;
    localparam LIMIT = 8;

    localparam [1:0] ITEM_FRAME  = 2'd0;
    localparam [1:0] ITEM_CONFIG = 2'd1;

    // vectors
    reg  [1:0]   item_type   [0:ITEMS-1];
    reg  [127:0] item_key    [0:ITEMS-1];
    reg  [4:0]   item_bits   [0:ITEMS-1];
    reg  [3:0]   item_mask   [0:ITEMS-1];
    reg          item_bypass [0:ITEMS-1];
    reg  [10:0]  item_length [0:ITEMS-1];
    reg  [2:0]   item_code   [0:ITEMS-1];
    reg  [1:0]   item_kind   [0:ITEMS-1];
    reg  [1:0]   item_channel[0:ITEMS-1];
    reg  [17:0]  item_set    [0:ITEMS-1];
    reg  [14:0]  item_fingerprint [0:ITEMS-1];
    reg  [101:0] item_hash_key [0:ITEMS-1];
    reg  [12:0]  item_start  [0:ITEMS-1];
    reg  [16:0]  item_end    [0:ITEMS-1];
    reg  [3:0]   item_ihl    [0:ITEMS-1];
    reg          item_last   [0:ITEMS-1];
    reg  [7:0]   item_first_word [0:ITEMS-1];
    reg  [7:0]   item_last_word  [0:ITEMS-1];
    reg  [31:0]  item_base   [0:ITEMS-1];
    reg  [31:0]  item_words  [0:ITEMS-1];
    reg  [63:0]  words       [0:WORDS-1];
    integer      item_count;

    // configuration in force
    reg  [127:0] hash_key;
    reg  [4:0]   table_bits;
    reg  [3:0]   channel_tracking;
    reg          bypass_drop;

    task load(input string path);
        integer file, status, count, index, base, word_count_read;
        reg [8*16-1:0] token;
        reg [31:0] key0, key1, key2, key3, number, code, kind, channel, table_set, fingerprint, start, finish;
        reg [31:0] ihl, last, first_word, last_word, bits, mask, bypass;
        reg [101:0] key;
        reg [63:0]  word;
        begin
            file = $fopen(path, "r");
            if (file == 0) begin
                $display("FAIL fragment_parser: cannot open %0s", path);
                $finish;
            end
            count = 0;
            base = 0;
            token = "";
            while (token != "end") begin
                status = $fscanf(file, "%s", token);
                if (status != 1) begin
                    $display("FAIL fragment_parser: %0s ends without its end line", path);
                    $finish;
                end
                if (count >= ITEMS && token != "end") begin
                    $display("FAIL fragment_parser: %0s holds more than %0d items", path, ITEMS);
                    $finish;
                end
                if (token == "config") begin
                    status = $fscanf(file, "%h %h %h %h %d %h %d", key0, key1, key2, key3, bits, mask, bypass);
                    item_type[count]   = ITEM_CONFIG;
                    item_key[count]    = {key3, key2, key1, key0};
                    item_bits[count]   = bits;
                    item_mask[count]   = mask;
                    item_bypass[count] = bypass;
                    count = count + 1;
                end else if (token == "frame") begin
                    status = $fscanf(file, "%d %d %d %d %h %h %h %d %d %d %d %d %d %d", number, code, kind,
                                     channel, table_set, fingerprint, key, start, finish, ihl, last, first_word, last_word,
                                     word_count_read);
                    if (status != 14) begin
                        $display("FAIL fragment_parser: item %0d of %0s does not parse", count, path);
                        $finish;
                    end
                    item_type[count]       = ITEM_FRAME;
                    item_length[count]     = number;
                    item_code[count]       = code;
                    item_kind[count]       = kind;
                    item_channel[count]    = channel;
                    item_set[count]        = table_set;
                    item_fingerprint[count] = fingerprint;
                    item_hash_key[count]   = key;
                    item_start[count]      = start;
                    item_end[count]        = finish;
                    item_ihl[count]        = ihl;
                    item_last[count]       = last;
                    item_first_word[count] = first_word;
                    item_last_word[count]  = last_word;
                    item_base[count]       = base;
                    item_words[count]      = word_count_read;
                    if (base + word_count_read > WORDS) begin
                        $display("FAIL fragment_parser: %0s holds more than %0d words", path, WORDS);
                        $finish;
                    end
                    for (index = 0; index < word_count_read; index = index + 1) begin
                        status = $fscanf(file, "%h", word);
                        words[base + index] = word;
                    end
                    base = base + word_count_read;
                    count = count + 1;
                end else if (token != "end") begin
                    $display("FAIL fragment_parser: unknown line '%0s' in %0s", token, path);
                    $finish;
                end
            end
            $fclose(file);
            item_count = count;
        end
    endtask

    // device under test
    reg          rx_status_valid;
    wire         rx_status_ready;
    reg  [2:0]   rx_status_code;
    reg  [10:0]  rx_status_length;
    reg          rx_data_valid;
    wire         rx_data_ready;
    reg  [63:0]  rx_data;
    reg          rx_data_last;
    wire         hold_frame_valid;
    reg          hold_frame_ready;
    wire [10:0]  hold_frame_length;
    reg          hold_frame_accept;
    reg  [7:0]   hold_frame_slot;
    wire         hold_write_valid;
    reg          hold_write_ready;
    wire [63:0]  hold_write_data;
    wire         hold_write_last;
    wire         hold_verdict_valid;
    reg          hold_verdict_ready;
    wire [7:0]   hold_verdict_slot;
    wire [3:0]   hold_verdict_reason;
    wire         overflow_event;
    wire         request_valid;
    reg          request_ready;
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
        .tick                (tick),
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

    // frames whose good status was taken, in order
    reg  [31:0] taken_item [0:ITEMS-1];
    reg  [31:0] taken_low  [0:ITEMS-1];
    reg  [31:0] taken_high [0:ITEMS-1];
    reg         taken_high_set [0:ITEMS-1];
    reg         taken_kept [0:ITEMS-1];
    reg  [7:0]  taken_slot [0:ITEMS-1];
    reg  [31:0] issued;
    reg  [31:0] resolved;
    reg  [31:0] sequence_base;
    wire [31:0] outstanding = issued - resolved;

    // statistics for the report
    reg  [31:0] first_status_cycle;
    reg  [31:0] last_status_cycle;
    reg  [31:0] status_taken;
    reg  [31:0] first_cycle_accesses;
    reg  [31:0] resets_in_frame;
    reg  [31:0] cycle;
    reg  [31:0] seen_requests;
    reg  [31:0] seen_overflows;
    reg  [31:0] seen_malformed_untracked;
    reg  [31:0] seen_reason [0:15];

    always @(posedge clock)
        cycle <= cycle + 1;

    // status stream
    localparam [1:0] STATUS_FETCH = 2'd0;
    localparam [1:0] STATUS_GAP   = 2'd1;
    localparam [1:0] STATUS_OFFER = 2'd2;
    localparam [1:0] STATUS_DONE  = 2'd3;

    reg  [1:0]  status_state;
    reg  [31:0] item;
    reg  [7:0]  status_gap;
    reg         gap_chance;
    reg  [7:0]  gap_length;
    reg         after_reset;

    // data stream queue, written by the status stream
    reg  [31:0] queue_item [0:ITEMS-1];
    reg  [31:0] queue_taken [0:ITEMS-1];
    reg  [31:0] queue_write;
    reg  [31:0] queue_read;

    task offer_status;
        begin
            rx_status_valid  <= 1'b1;
            rx_status_code   <= item_code[item];
            rx_status_length <= item_length[item];
            status_state     <= STATUS_OFFER;
        end
    endtask

    always @(posedge clock) begin
        if (!running) begin
            rx_status_valid <= 1'b0;
            status_state    <= STATUS_FETCH;
            item            <= 0;
            issued          <= 0;
            queue_write     <= 0;
            status_taken    <= 0;
            after_reset     <= 1'b0;
        end else if (reset) begin
            // a status that was offered but not taken is offered again
            rx_status_valid <= 1'b0;
            after_reset     <= 1'b0;
            if (status_state == STATUS_GAP || status_state == STATUS_OFFER)
                status_state <= STATUS_FETCH;
            if (status_state == STATUS_FETCH && item < item_count) begin
                if (item_type[item] == ITEM_CONFIG && outstanding == 0) begin
                    hash_key         <= item_key[item];
                    table_bits       <= item_bits[item];
                    channel_tracking <= item_mask[item];
                    bypass_drop      <= item_bypass[item];
                    item             <= item + 1;
                end else if (item_type[item] == ITEM_FRAME && reset_ending) begin
                    offer_status;
                    after_reset <= 1'b1;
                end
            end
        end else begin
            after_reset <= 1'b0;
            case (status_state)
                STATUS_FETCH: begin
                    if (item >= item_count) begin
                        status_state <= STATUS_DONE;
                    end else if (item_type[item] == ITEM_CONFIG) begin
                        if (outstanding == 0) begin
                            hash_key         <= item_key[item];
                            table_bits       <= item_bits[item];
                            channel_tracking <= item_mask[item];
                            bypass_drop      <= item_bypass[item];
                            item             <= item + 1;
                        end
                    end else begin
                        gap_chance = $urandom % 100 < status_stall;
                        gap_length = 1 + $urandom % 12;
                        status_gap = gap_chance ? gap_length : 0;
                        if (status_gap == 0) begin
                            offer_status;
                        end else begin
                            status_state <= STATUS_GAP;
                        end
                    end
                end

                STATUS_GAP: begin
                    status_gap = status_gap - 1;
                    if (status_gap == 0)
                        offer_status;
                end

                STATUS_OFFER: begin
                    if (rx_status_ready) begin
                        rx_status_valid <= 1'b0;
                        status_state    <= STATUS_FETCH;
                        item            <= item + 1;
                        if (after_reset)
                            first_cycle_accesses <= first_cycle_accesses + 1;
                        if (status_taken == 0)
                            first_status_cycle <= cycle;
                        last_status_cycle <= cycle;
                        status_taken      <= status_taken + 1;
                        if (item_code[item] == 3'd0) begin
                            taken_item[issued]      <= item;
                            taken_high_set[issued]  <= 1'b0;
                            queue_item[queue_write] <= item;
                            queue_taken[queue_write] <= issued;
                            queue_write             <= queue_write + 1;
                            issued                  <= issued + 1;
                        end
                    end
                end

                default: ;
            endcase
        end
    end

    // data stream
    reg         data_active;
    reg  [31:0] data_item;
    reg  [31:0] data_taken;
    reg  [31:0] data_word;
    reg  [1:0]  high_countdown;
    reg  [31:0] high_taken;
    reg  [31:0] next_word;
    reg  [31:0] load_item;
    reg  [31:0] load_word;
    reg         have_word;
    reg         data_go;

    // drawn every cycle, ahead of any condition, so that every simulator takes the same sequence
    always @(posedge clock) begin
        data_go = $urandom % 100 >= data_stall;
        if (!running) begin
            rx_data_valid  <= 1'b0;
            data_active    <= 1'b0;
            queue_read     <= 0;
            high_countdown <= 2'd0;
        end else if (reset) begin
            rx_data_valid  <= 1'b0;
            if (data_active && data_word != 0)
                resets_in_frame <= resets_in_frame + 1;
            data_active    <= 1'b0;
            queue_read     <= queue_write;
            high_countdown <= 2'd0;
        end else begin
            if (high_countdown != 2'd0) begin
                high_countdown <= high_countdown - 2'd1;
                if (high_countdown == 2'd1) begin
                    taken_high[high_taken]     <= tick;
                    taken_high_set[high_taken] <= 1'b1;
                end
            end

            if (!rx_data_valid || rx_data_ready) begin
                next_word = data_word;
                // The stamp must be a tick seen from the first header word to two
                // cycles after the last, which covers the input and alignment registers.
                if (rx_data_valid) begin
                    if (data_word == item_first_word[data_item])
                        taken_low[data_taken] <= tick;
                    if (data_word == item_last_word[data_item]) begin
                        high_countdown <= 2'd2;
                        high_taken     <= data_taken;
                    end
                    next_word = data_word + 1;
                end

                load_item = data_item;
                load_word = next_word;
                have_word = data_active && next_word < item_words[data_item];
                if (!have_word && queue_read != queue_write) begin
                    data_active <= 1'b1;
                    data_item   <= queue_item[queue_read];
                    data_taken  <= queue_taken[queue_read];
                    queue_read  <= queue_read + 1;
                    load_item   = queue_item[queue_read];
                    load_word   = 0;
                    have_word   = 1'b1;
                end else if (!have_word) begin
                    data_active <= 1'b0;
                end

                data_word <= load_word;
                if (have_word && data_go) begin
                    rx_data_valid <= 1'b1;
                    rx_data       <= words[item_base[load_item] + load_word];
                    rx_data_last  <= load_word == item_words[load_item] - 1;
                end else begin
                    rx_data_valid <= 1'b0;
                end
            end
        end
    end

    // hold buffer and bank side
    reg  [31:0] allocated;
    reg  [31:0] decided;
    reg  [31:0] written_word;
    reg  [31:0] write_queue [0:ITEMS-1];
    reg  [31:0] write_queue_write;
    reg  [31:0] write_queue_read;
    reg  [31:0] frame_item;
    reg  [3:0]  expected_reason;
    reg  [31:0] low;
    reg  [31:0] high;
    reg  [31:0] stamp;
    integer     reason;

    task report(input [8*40-1:0] what, input [211:0] expected, input [211:0] seen);
        begin
            if (errors < LIMIT)
                $display("FAIL fragment_parser.%0s port %0d frame %0d at cycle %0d: %0s expected %0h seen %0h",
                         test_fragment_parser.phase, PORT, decided, cycle, what, expected, seen);
            errors <= errors + 1;
        end
    endtask

    task settle_frame;
        begin
            decided  <= decided + 1;
            resolved <= resolved + 1;
        end
    endtask

    always @(posedge clock) begin
        if (!running) begin
            hold_frame_accept        <= 1'b1;
            seen_requests            <= 0;
            seen_overflows           <= 0;
            seen_malformed_untracked <= 0;
            for (reason = 0; reason < 16; reason = reason + 1)
                seen_reason[reason] <= 0;
            allocated         <= 0;
            decided           <= 0;
            resolved          <= 0;
            sequence_base     <= 0;
            written_word      <= 0;
            write_queue_write <= 0;
            write_queue_read  <= 0;
            hold_frame_ready  <= 1'b0;
            hold_write_ready  <= 1'b0;
            hold_verdict_ready <= 1'b0;
            request_ready     <= 1'b0;
        end else if (reset) begin
            // every frame in flight is lost
            if (rx_status_ready || rx_data_ready || hold_frame_valid || hold_write_valid
                    || hold_verdict_valid || request_valid || overflow_event)
                report("handshake signals low in reset", 0,
                       {rx_status_ready, rx_data_ready, hold_frame_valid, hold_write_valid,
                        hold_verdict_valid, request_valid, overflow_event});
            allocated         <= issued;
            decided           <= issued;
            resolved          <= issued;
            sequence_base     <= issued;
            written_word      <= 0;
            write_queue_read  <= write_queue_write;
            hold_frame_ready  <= 1'b1;
            hold_write_ready  <= 1'b1;
            hold_verdict_ready <= 1'b1;
            request_ready     <= 1'b1;
            hold_frame_accept <= 1'b1;
            hold_frame_slot   <= $urandom;
        end else begin
            hold_frame_ready   <= $urandom % 100 >= ready_stall;
            hold_write_ready   <= $urandom % 100 >= ready_stall;
            hold_verdict_ready <= $urandom % 100 >= ready_stall;
            request_ready      <= $urandom % 100 >= ready_stall;

            // allocation
            if (hold_frame_valid && hold_frame_ready) begin
                if (allocated >= issued) begin
                    report("no hold request before its status", issued, allocated + 1);
                end else begin
                    frame_item = taken_item[allocated];
                    if (hold_frame_length != item_length[frame_item])
                        report("hold frame length", item_length[frame_item], hold_frame_length);
                    taken_kept[allocated] <= hold_frame_accept;
                    taken_slot[allocated] <= hold_frame_slot;
                    if (hold_frame_accept) begin
                        write_queue[write_queue_write] <= allocated;
                        write_queue_write <= write_queue_write + 1;
                    end
                    allocated <= allocated + 1;
                end
                hold_frame_accept <= $urandom % 100 >= refuse_rate;
                hold_frame_slot   <= $urandom;
            end

            // frame copy
            if (hold_write_valid && hold_write_ready) begin
                if (write_queue_read == write_queue_write) begin
                    report("no hold write for a refused or absent frame", 0, hold_write_data);
                end else begin
                    frame_item = taken_item[write_queue[write_queue_read]];
                    if (hold_write_data !== words[item_base[frame_item] + written_word])
                        report("hold write data", words[item_base[frame_item] + written_word], hold_write_data);
                    if (hold_write_last !== (written_word == item_words[frame_item] - 1))
                        report("hold write last", written_word == item_words[frame_item] - 1, hold_write_last);
                    if (hold_write_last || written_word == item_words[frame_item] - 1) begin
                        written_word     <= 0;
                        write_queue_read <= write_queue_read + 1;
                    end else begin
                        written_word <= written_word + 1;
                    end
                end
            end

            // outcomes, one per taken frame and in order
            if (overflow_event || (hold_verdict_valid && hold_verdict_ready) || (request_valid && request_ready)) begin
                if (decided >= allocated) begin
                    report("outcome only after the hold request", allocated, decided + 1);
                end else if ((overflow_event + (hold_verdict_valid && hold_verdict_ready)
                              + (request_valid && request_ready)) != 1) begin
                    report("one outcome per frame", 1, {overflow_event, hold_verdict_valid && hold_verdict_ready,
                                                        request_valid && request_ready});
                    settle_frame;
                end else begin
                    frame_item = taken_item[decided];
                    if (item_kind[frame_item] == 2'd0)
                        expected_reason = 4'd0;
                    else if (item_kind[frame_item] == 2'd1)
                        expected_reason = 4'd9;
                    else if (!channel_tracking[item_channel[frame_item]])
                        expected_reason = bypass_drop ? 4'd11 : 4'd10;
                    else
                        expected_reason = 4'd15;

                    if (overflow_event)
                        seen_overflows <= seen_overflows + 1;
                    if (hold_verdict_valid && hold_verdict_ready) begin
                        seen_reason[hold_verdict_reason] <= seen_reason[hold_verdict_reason] + 1;
                        if (hold_verdict_reason == 4'd9 && channel_tracking == 4'd0)
                            seen_malformed_untracked <= seen_malformed_untracked + 1;
                    end
                    if (request_valid && request_ready)
                        seen_requests <= seen_requests + 1;

                    if (!taken_kept[decided]) begin
                        if (!overflow_event)
                            report("overflow event for a refused frame", 1, 0);
                    end else if (overflow_event) begin
                        report("no overflow event for a kept frame", 0, 1);
                    end else if (hold_verdict_valid && hold_verdict_ready) begin
                        if (expected_reason == 4'd15)
                            report("table request instead of a verdict", 15, hold_verdict_reason);
                        else if (hold_verdict_reason != expected_reason)
                            report("verdict reason", expected_reason, hold_verdict_reason);
                        if (hold_verdict_slot != taken_slot[decided])
                            report("verdict hold slot", taken_slot[decided], hold_verdict_slot);
                    end else begin
                        if (expected_reason != 4'd15)
                            report("verdict instead of a table request", expected_reason, 15);
                        if (request[17:0] !== item_set[frame_item])
                            report("request set", item_set[frame_item], request[17:0]);
                        if (request[19:18] !== item_channel[frame_item])
                            report("request channel", item_channel[frame_item], request[19:18]);
                        if (request[121:20] !== item_hash_key[frame_item])
                            report("request key", item_hash_key[frame_item], request[121:20]);
                        if (request[134:122] !== item_start[frame_item])
                            report("request start", item_start[frame_item], request[134:122]);
                        if (request[151:135] !== item_end[frame_item])
                            report("request end", item_end[frame_item], request[151:135]);
                        if (request[155:152] !== item_ihl[frame_item])
                            report("request ihl", item_ihl[frame_item], request[155:152]);
                        if (request[156] !== item_last[frame_item])
                            report("request last", item_last[frame_item], request[156]);
                        if (request[196:189] !== taken_slot[decided])
                            report("request hold slot", taken_slot[decided], request[196:189]);
                        if (request[211:197] !== item_fingerprint[frame_item])
                            report("request fingerprint", item_fingerprint[frame_item], request[211:197]);
                        if (frame_sequence != decided - sequence_base)
                            report("frame sequence at the request", decided - sequence_base, frame_sequence);

                        // header window
                        low   = taken_low[decided];
                        high  = taken_high_set[decided] ? taken_high[decided] : tick;
                        stamp = request[188:157];
                        if (stamp - low > high - low)
                            report("request tick in the header window", {low, high}, stamp);
                    end
                    settle_frame;
                end
            end
        end
    end

    assign finished = (status_state == STATUS_DONE) && (outstanding == 0)
                   && (write_queue_read == write_queue_write) && !data_active;

    initial begin
        errors               = 0;
        first_cycle_accesses = 0;
        resets_in_frame      = 0;
        cycle                = 0;
        hash_key             = 128'd0;
        table_bits           = 5'd20;
        channel_tracking     = 4'hf;
        bypass_drop          = 1'b0;
        rx_status_valid      = 1'b0;
        rx_data_valid        = 1'b0;
        status_state         = STATUS_DONE;
        data_active          = 1'b0;
        hold_frame_accept    = 1'b1;
        hold_frame_slot      = 8'd0;
    end

endmodule

module test_fragment_parser;

    reg         clock = 1'b0;
    reg         reset = 1'b1;
    reg         reset_ending = 1'b0;
    reg  [31:0] tick = 32'd0;
    reg  [31:0] tick_period = 32'd1;
    reg  [31:0] tick_count = 32'd0;
    reg         running = 1'b0;
    reg  [6:0]  status_stall = 0;
    reg  [6:0]  data_stall = 0;
    reg  [6:0]  ready_stall = 0;
    reg  [6:0]  refuse_rate = 0;
    wire [3:0]  finished;
    wire [31:0] errors0, errors1, errors2, errors3;

    always #5 clock = !clock;

    always @(posedge clock) begin
        if (tick_count + 1 >= tick_period) begin
            tick_count <= 0;
            tick       <= tick + 1;
        end else begin
            tick_count <= tick_count + 1;
        end
    end

    parser_harness #(.PORT(0)) port0 (
        .clock(clock), .reset(reset), .reset_ending(reset_ending), .tick(tick), .running(running),
        .status_stall(status_stall), .data_stall(data_stall), .ready_stall(ready_stall),
        .refuse_rate(refuse_rate), .finished(finished[0]), .errors(errors0));
    parser_harness #(.PORT(1)) port1 (
        .clock(clock), .reset(reset), .reset_ending(reset_ending), .tick(tick), .running(running),
        .status_stall(status_stall), .data_stall(data_stall), .ready_stall(ready_stall),
        .refuse_rate(refuse_rate), .finished(finished[1]), .errors(errors1));
    parser_harness #(.PORT(2)) port2 (
        .clock(clock), .reset(reset), .reset_ending(reset_ending), .tick(tick), .running(running),
        .status_stall(status_stall), .data_stall(data_stall), .ready_stall(ready_stall),
        .refuse_rate(refuse_rate), .finished(finished[2]), .errors(errors2));
    parser_harness #(.PORT(3)) port3 (
        .clock(clock), .reset(reset), .reset_ending(reset_ending), .tick(tick), .running(running),
        .status_stall(status_stall), .data_stall(data_stall), .ready_stall(ready_stall),
        .refuse_rate(refuse_rate), .finished(finished[3]), .errors(errors3));

    wire [31:0] errors = errors0 + errors1 + errors2 + errors3;

    string          directory;
    reg [31:0]      errors_before;
    reg [31:0]      cycles;
    integer         seed;
    integer         failures;
    integer         port;
    integer         rate;
    reg             in_reset_phase;
    string          phase = "start";

    task load_all(input string name);
        begin
            port0.load($sformatf("%0s/%0s_0.txt", directory, name));
            port1.load($sformatf("%0s/%0s_1.txt", directory, name));
            port2.load($sformatf("%0s/%0s_2.txt", directory, name));
            port3.load($sformatf("%0s/%0s_3.txt", directory, name));
        end
    endtask

    task pulse_reset(input integer length);
        begin
            reset <= 1'b1;
            repeat (length - 1) @(posedge clock);
            reset_ending <= 1'b1;
            @(posedge clock);
            reset        <= 1'b0;
            reset_ending <= 1'b0;
        end
    endtask

    // runs the loaded vectors on all four ports until they finish or time out
    task run_phase(input string name, input integer timeout);
        begin
            errors_before = errors;
            phase = name;
            pulse_reset(4);
            running <= 1'b1;
            @(posedge clock);
            cycles = 0;
            while (finished != 4'hf && cycles < timeout) begin
                @(posedge clock);
                cycles = cycles + 1;
            end
            repeat (64) @(posedge clock);
            $display("info fragment_parser %0s: %0d requests, %0d overflows, verdicts %0d PASS_NONFRAGMENT %0d MALFORMED (%0d with no channel tracking) %0d BYPASS_PASS %0d BYPASS_DROP",
                     name, port0.seen_requests + port1.seen_requests + port2.seen_requests + port3.seen_requests,
                     port0.seen_overflows + port1.seen_overflows + port2.seen_overflows + port3.seen_overflows,
                     port0.seen_reason[0] + port1.seen_reason[0] + port2.seen_reason[0] + port3.seen_reason[0],
                     port0.seen_reason[9] + port1.seen_reason[9] + port2.seen_reason[9] + port3.seen_reason[9],
                     port0.seen_malformed_untracked + port1.seen_malformed_untracked
                     + port2.seen_malformed_untracked + port3.seen_malformed_untracked,
                     port0.seen_reason[10] + port1.seen_reason[10] + port2.seen_reason[10] + port3.seen_reason[10],
                     port0.seen_reason[11] + port1.seen_reason[11] + port2.seen_reason[11] + port3.seen_reason[11]);
            if (finished != 4'hf) begin
                $display("FAIL fragment_parser.%0s: ports %b did not finish within %0d cycles",
                         name, ~finished, timeout);
                failures = failures + 1;
                $display("result FAIL fragment_parser.%0s", name);
            end else if (errors != errors_before) begin
                failures = failures + 1;
                $display("result FAIL fragment_parser.%0s: %0d errors", name, errors - errors_before);
            end else begin
                $display("result PASS fragment_parser.%0s: %0d cycles", name, cycles);
            end
            running <= 1'b0;
            @(posedge clock);
        end
    endtask

    initial begin
        failures = 0;
        in_reset_phase = 1'b0;
        if (!$value$plusargs("vectors=%s", directory)) begin
            $display("FAIL fragment_parser: no +vectors= directory given");
            $finish;
        end
        if ($value$plusargs("seed=%d", seed))
            seed = $urandom(seed);

        repeat (4) @(posedge clock);
        reset <= 1'b0;

        // every case frame, tick once a cycle and wrapping
        load_all("cases");
        tick <= 32'hffff_ff00;
        tick_period <= 1;
        status_stall <= 30;
        data_stall   <= 25;
        ready_stall  <= 30;
        refuse_rate  <= 10;
        run_phase("case_frames", 400000);

        // random keys, sizes, tracking masks and bypass actions at the tick rate of the design
        load_all("bypass");
        tick_period  <= 60;
        status_stall <= 50;
        data_stall   <= 50;
        ready_stall  <= 50;
        refuse_rate  <= 20;
        run_phase("bypass_and_stalls", 800000);

        // minimum frames back to back without stalls
        load_all("rate");
        tick_period  <= 1;
        status_stall <= 0;
        data_stall   <= 0;
        ready_stall  <= 0;
        refuse_rate  <= 0;
        run_phase("throughput", 200000);
        rate = 0;
        for (port = 0; port < 4; port = port + 1) begin
            case (port)
                0: cycles = (port0.last_status_cycle - port0.first_status_cycle) * 100 / (port0.status_taken - 1);
                1: cycles = (port1.last_status_cycle - port1.first_status_cycle) * 100 / (port1.status_taken - 1);
                2: cycles = (port2.last_status_cycle - port2.first_status_cycle) * 100 / (port2.status_taken - 1);
                default: cycles = (port3.last_status_cycle - port3.first_status_cycle) * 100 / (port3.status_taken - 1);
            endcase
            if (cycles > rate)
                rate = cycles;
        end
        $display("info fragment_parser: slowest port takes %0d.%02d cycles per 64-byte frame", rate / 100, rate % 100);
        if (rate > 6300) begin
            $display("FAIL fragment_parser.throughput_limit: expected at most 63 cycles per frame, seen %0d.%02d",
                     rate / 100, rate % 100);
            $display("result FAIL fragment_parser.throughput_limit");
            failures = failures + 1;
        end else begin
            $display("result PASS fragment_parser.throughput_limit");
        end

        // resets in mid-frame, each followed by a status in the first cycle after it
        load_all("cases");
        status_stall <= 20;
        data_stall   <= 20;
        ready_stall  <= 20;
        refuse_rate  <= 10;
        in_reset_phase = 1'b1;
        run_phase("reset_in_frame", 800000);
        in_reset_phase = 1'b0;
        $display("info fragment_parser: %0d resets landed in a frame, %0d statuses were taken in the first cycle after one",
                 port0.resets_in_frame + port1.resets_in_frame + port2.resets_in_frame + port3.resets_in_frame,
                 port0.first_cycle_accesses + port1.first_cycle_accesses + port2.first_cycle_accesses
                 + port3.first_cycle_accesses);
        if (port0.resets_in_frame + port1.resets_in_frame + port2.resets_in_frame + port3.resets_in_frame < 20
                || port0.first_cycle_accesses + port1.first_cycle_accesses + port2.first_cycle_accesses
                   + port3.first_cycle_accesses < 20) begin
            $display("FAIL fragment_parser.reset_coverage: expected at least 20 resets in a frame and 20 first-cycle statuses");
            $display("result FAIL fragment_parser.reset_coverage");
            failures = failures + 1;
        end else begin
            $display("result PASS fragment_parser.reset_coverage");
        end

        if (failures == 0)
            $display("test passed");
        else
            $display("test failed: %0d", failures);
        $finish;
    end

    // resets land while port 0 is inside a frame
    reg reset_chance;

    always @(posedge clock) begin
        reset_chance = $urandom % 64 == 0;
        if (in_reset_phase && running && !reset && port0.data_active && port0.data_word >= 2 && reset_chance)
            pulse_reset(3 + $urandom % 4);
    end

endmodule
