`default_nettype none
`timescale 1ns / 1ps

module test_statistics;

    localparam LIMIT        = 10;
    localparam ANSWER_FIRST = 1;
    localparam ANSWER_LAST  = 16;

    reg         clock = 1'b0;
    reg         reset = 1'b1;
    reg         reset_ending = 1'b0;
    reg  [31:0] cycle = 0;

    always #5 clock = !clock;

    always @(posedge clock)
        cycle <= cycle + 1;

    reg  [3:0]  release_valid;
    reg  [15:0] release_reason_flat;
    reg  [43:0] release_length_flat;
    reg  [11:0] event_expired;
    reg  [3:0]  event_evicted;
    reg  [3:0]  event_takeover;
    reg  [3:0]  rx_event_valid;
    reg  [11:0] rx_event_code_flat;
    reg  [43:0] rx_event_length_flat;
    reg  [3:0]  rx_clock_lost;
    reg         counter_read_request;
    reg  [8:0]  counter_read_address;
    wire        counter_read_valid;
    wire [31:0] counter_read_data;

    statistics dut (
        .clock                (clock),
        .reset                (reset),
        .release_valid        (release_valid),
        .release_reason_flat  (release_reason_flat),
        .release_length_flat  (release_length_flat),
        .event_expired        (event_expired),
        .event_evicted        (event_evicted),
        .event_takeover       (event_takeover),
        .rx_event_valid       (rx_event_valid),
        .rx_event_code_flat   (rx_event_code_flat),
        .rx_event_length_flat (rx_event_length_flat),
        .rx_clock_lost        (rx_clock_lost),
        .counter_read_request (counter_read_request),
        .counter_read_address (counter_read_address),
        .counter_read_valid   (counter_read_valid),
        .counter_read_data    (counter_read_data)
    );

    // counter map, offsets from the first counter register
    localparam EXPIRED  = 8'h40;
    localparam EVICTED  = 8'h41;
    localparam TAKEOVER = 8'h42;

    function [7:0] verdict_counter(input integer port, input integer reason);
        verdict_counter = 16 * port + reason;
    endfunction

    function [7:0] port_counter(input integer port, input integer kind);
        port_counter = 8'h80 + 16 * port + kind;
    endfunction

    localparam RX_FRAMES        = 0;
    localparam RX_BYTES         = 1;
    localparam RX_FCS_ERRORS    = 2;
    localparam RX_LENGTH_ERRORS = 3;
    localparam RX_ERRORS        = 4;
    localparam RX_OVERFLOWS     = 5;
    localparam TX_FRAMES        = 6;
    localparam TX_BYTES         = 7;
    localparam RX_CLOCK_LOSSES  = 8;

    // receive status codes as the receive MAC writes them
    localparam [2:0] CODE_GOOD     = 3'd0;
    localparam [2:0] CODE_FCS      = 3'd1;
    localparam [2:0] CODE_LENGTH   = 3'd2;
    localparam [2:0] CODE_ERROR    = 3'd3;
    localparam [2:0] CODE_OVERFLOW = 3'd4;
    localparam [2:0] CODE_LOST     = 3'd5;

    reg  [7:0]  mapped [0:102];
    integer     mapped_count;

    function passes(input [3:0] reason);
        passes = (reason == 4'd0) || (reason == 4'd1) || (reason == 4'd10);
    endfunction

    // reference counts
    reg  [31:0] count [0:255];
    reg  [63:0] total [0:255];
    integer     port, reason, kind, index;

    // events since the last fold of each counter, kept apart from presets
    reg  [31:0] since_fold [0:255];

    task add(input [7:0] address, input [31:0] amount);
        begin
            count[address] = count[address] + amount;
            total[address] = total[address] + amount;
        end
    endtask

    task event_count(input [7:0] address, input [31:0] amount);
        begin
            add(address, amount);
            since_fold[address] = since_fold[address] + amount;
        end
    endtask

    // knobs
    reg  [6:0]  release_rate;
    reg  [6:0]  bank_rate;
    reg  [6:0]  rx_rate;
    reg  [6:0]  lost_rate;
    reg  [6:0]  read_rate;
    reg         sources_on;
    reg         reads_on;
    reg         long_lengths;
    reg         expiry_full;

    reg  [31:0] errors = 0;
    string      phase = "start";

    task report(input [8*48-1:0] what, input [8:0] address, input [63:0] expected, input [31:0] seen);
        begin
            if (errors < LIMIT)
                $display("FAIL statistics.%0s at cycle %0d, counter 0x%03h: %0s expected %0h seen %0h",
                         phase, cycle, address + 9'h100, what, expected, seen);
            errors = errors + 1;
        end
    endtask

    // event sources, all of which can fire in one cycle
    reg  [2:0]  code;
    reg  [10:0] length;

    // Every value is drawn in every call, ahead of any condition, so that every simulator takes the same
    // sequence.
    reg         release_draw;
    reg  [31:0] reason_pick;
    reg  [31:0] reason_draw;
    reg  [10:0] release_length_draw;
    reg  [10:0] good_length;
    reg  [10:0] lost_length;
    reg  [10:0] other_length;
    reg         rx_draw;
    reg         lost_draw;
    reg         expired_draw;
    reg  [2:0]  expired_count;
    reg         evicted_draw;
    reg         takeover_draw;

    task drive_events(input reg enabled);
        begin
            for (port = 0; port < 4; port = port + 1) begin
                release_draw        = $urandom % 100 < release_rate;
                reason_pick         = $urandom;
                reason_draw         = $urandom;
                release_length_draw = 60 + $urandom % 1463;
                code                = $urandom % 8;
                good_length         = 60 + $urandom % 1463;
                lost_length         = 1 + $urandom % 2047;
                other_length        = $urandom;
                rx_draw             = $urandom % 100 < rx_rate;
                lost_draw           = $urandom % 100 < lost_rate;
                expired_draw        = $urandom % 100 < bank_rate;
                expired_count       = $urandom % 5;
                evicted_draw        = $urandom % 100 < bank_rate;
                takeover_draw       = $urandom % 100 < bank_rate;

                release_valid[port] <= enabled && release_draw;
                if (long_lengths)
                    release_reason_flat[4*port +: 4] <= reason_pick % 2 ? 4'd1 : 4'd10;
                else
                    release_reason_flat[4*port +: 4] <= reason_pick % 3 == 0 ? 4'd10 : reason_draw[3:0];
                release_length_flat[11*port +: 11] <= long_lengths ? 11'd1522 : release_length_draw;

                if (long_lengths)
                    code = port < 2 ? CODE_GOOD : CODE_LOST;
                case (code)
                    CODE_GOOD: length = long_lengths ? 11'd1522 : good_length;
                    CODE_LOST: length = long_lengths ? 11'd2047 : lost_length;
                    default:   length = other_length;
                endcase
                rx_event_valid[port] <= enabled && rx_draw;
                rx_event_code_flat[3*port +: 3] <= code;
                rx_event_length_flat[11*port +: 11] <= length;
                rx_clock_lost[port] <= enabled && lost_draw;

                if (!enabled)
                    event_expired[3*port +: 3] <= 3'd0;
                else if (expiry_full)
                    event_expired[3*port +: 3] <= 3'd4;
                else
                    event_expired[3*port +: 3] <= expired_draw ? expired_count : 3'd0;
                event_evicted[port]  <= enabled && evicted_draw;
                event_takeover[port] <= enabled && takeover_draw;
            end
        end
    endtask

    // sources are held in reset with the block, except in the cycle right after it
    always @(posedge clock)
        drive_events(sources_on && (!reset || reset_ending));

    // reference update and read checks
    reg         read_open;
    reg  [31:0] read_cycle;
    reg  [8:0]  read_address;
    reg  [31:0] read_low;
    reg  [31:0] reads_checked;
    reg  [31:0] longest_answer;
    reg  [31:0] high;
    reg         request_now;
    reg  [8:0]  request_address;
    reg  [31:0] request_low;

    // fold bound
    // A fold is the store write of its counter. Each comes at most 118
    // cycles after the one before, and the events in between stay within the
    // counter's bound and tally width.
    localparam FOLD_CYCLES = 118;

    reg  [31:0] last_fold [0:255];
    reg         folded [0:255];
    reg  [7:0]  fold_address;
    reg  [31:0] fold_gap;
    reg  [31:0] fold_checks;
    reg  [31:0] fold_errors;
    reg  [31:0] longest_fold_gap;
    reg  [31:0] most_in_fold [0:3];

    // frames and events, evictions and takeovers, expiries, bytes
    function [1:0] tally_class(input [7:0] address);
        begin
            if (address == EXPIRED)
                tally_class = 2;
            else if (address == EVICTED || address == TAKEOVER)
                tally_class = 1;
            else if (address[7] && (address[3:0] == RX_BYTES || address[3:0] == RX_OVERFLOWS
                                    || address[3:0] == TX_BYTES))
                tally_class = 3;
            else
                tally_class = 0;
        end
    endfunction

    function [31:0] fold_bound(input [1:0] kind_of_tally);
        case (kind_of_tally)
            2'd0: fold_bound = 118;
            2'd1: fold_bound = 472;
            2'd2: fold_bound = 1888;
            default: fold_bound = 242018;
        endcase
    endfunction

    function [31:0] tally_limit(input [1:0] kind_of_tally);
        case (kind_of_tally)
            2'd0: tally_limit = (1 << 7) - 1;
            2'd1: tally_limit = (1 << 9) - 1;
            2'd2: tally_limit = (1 << 11) - 1;
            default: tally_limit = (1 << 18) - 1;
        endcase
    endfunction

    // expiry counts seen per bank, and cycles with all four banks reporting
    integer     expiry_seen [0:19];
    integer     expiry_all_banks;
    integer     expiry_all_four;

    always @(posedge clock) begin
        if (reset) begin
            if (counter_read_valid)
                report("no answer in reset", counter_read_address, 0, 1);
            for (index = 0; index < 256; index = index + 1) begin
                count[index]      = 0;
                total[index]      = 0;
                since_fold[index] = 0;
                folded[index]     = 1'b0;
            end
            read_open = 1'b0;
        end else begin
            if (dut.write_valid === 1'b1) begin
                fold_address = dut.write_address;
                fold_gap     = cycle - last_fold[fold_address];
                if (folded[fold_address]) begin
                    fold_checks = fold_checks + 1;
                    if (fold_gap > longest_fold_gap)
                        longest_fold_gap = fold_gap;
                    if (since_fold[fold_address] > most_in_fold[tally_class(fold_address)])
                        most_in_fold[tally_class(fold_address)] = since_fold[fold_address];
                    if (fold_gap > FOLD_CYCLES) begin
                        report("fold bound, cycles since the last fold", fold_address, FOLD_CYCLES, fold_gap);
                        fold_errors = fold_errors + 1;
                    end
                    if (since_fold[fold_address] > fold_bound(tally_class(fold_address))
                            || since_fold[fold_address] > tally_limit(tally_class(fold_address))) begin
                        report("fold bound, events since the last fold", fold_address,
                               fold_bound(tally_class(fold_address)), since_fold[fold_address]);
                        fold_errors = fold_errors + 1;
                    end
                end
                folded[fold_address]     = 1'b1;
                last_fold[fold_address]  = cycle;
                since_fold[fold_address] = 0;
            end

            // a request sees the counts before this cycle's events
            request_now = counter_read_request;
            if (counter_read_request) begin
                request_address = counter_read_address;
                request_low     = count[counter_read_address[7:0]];
            end

            for (port = 0; port < 4; port = port + 1) begin
                if (release_valid[port]) begin
                    reason = release_reason_flat[4*port +: 4];
                    event_count(verdict_counter(port, reason), 1);
                    if (passes(reason)) begin
                        event_count(port_counter(port ^ 1, TX_FRAMES), 1);
                        event_count(port_counter(port ^ 1, TX_BYTES), release_length_flat[11*port +: 11] + 4);
                    end
                end
                if (rx_event_valid[port]) begin
                    length = rx_event_length_flat[11*port +: 11];
                    case (rx_event_code_flat[3*port +: 3])
                        CODE_GOOD: begin
                            event_count(port_counter(port, RX_FRAMES), 1);
                            event_count(port_counter(port, RX_BYTES), length + 4);
                        end
                        CODE_FCS:      event_count(port_counter(port, RX_FCS_ERRORS), 1);
                        CODE_LENGTH:   event_count(port_counter(port, RX_LENGTH_ERRORS), 1);
                        CODE_ERROR:    event_count(port_counter(port, RX_ERRORS), 1);
                        CODE_OVERFLOW: event_count(port_counter(port, RX_OVERFLOWS), 1);
                        CODE_LOST:     event_count(port_counter(port, RX_OVERFLOWS), length);
                        default: ;
                    endcase
                end
                if (rx_clock_lost[port])
                    event_count(port_counter(port, RX_CLOCK_LOSSES), 1);
                event_count(EXPIRED, event_expired[3*port +: 3]);
                if (sources_on && event_expired[3*port +: 3] <= 3'd4)
                    expiry_seen[5*port + event_expired[3*port +: 3]] = expiry_seen[5*port + event_expired[3*port +: 3]] + 1;
                if (event_evicted[port])
                    event_count(EVICTED, 1);
                if (event_takeover[port])
                    event_count(TAKEOVER, 1);
            end

            if (event_expired[2:0] != 3'd0 && event_expired[5:3] != 3'd0 && event_expired[8:6] != 3'd0
                    && event_expired[11:9] != 3'd0) begin
                expiry_all_banks = expiry_all_banks + 1;
                if (event_expired == {4{3'd4}})
                    expiry_all_four = expiry_all_four + 1;
            end

            // an answer holds the count of some cycle between its request and itself
            if (counter_read_valid) begin
                if (!read_open) begin
                    report("answer with no read open", counter_read_address, 0, counter_read_data);
                end else begin
                    if (cycle - read_cycle < ANSWER_FIRST)
                        report("answer cycles after the request", read_address, ANSWER_FIRST, cycle - read_cycle);
                    high = count[read_address[7:0]];
                    if (counter_read_data - read_low > high - read_low)
                        report("count from request to answer, low and high", read_address, {read_low, high},
                               counter_read_data);
                    if (cycle - read_cycle > longest_answer)
                        longest_answer = cycle - read_cycle;
                    reads_checked = reads_checked + 1;
                end
                read_open = 1'b0;
            end else if (read_open && cycle - read_cycle >= ANSWER_LAST) begin
                report("answer within 16 cycles", read_address, ANSWER_LAST, cycle - read_cycle);
                read_open = 1'b0;
            end

            if (request_now) begin
                if (read_open)
                    report("one read open at a time", request_address, 1, 2);
                read_open    = 1'b1;
                read_cycle   = cycle;
                read_address = request_address;
                read_low     = request_low;
            end
        end
    end

    // host reads at random times, at most one open, or the reads of check_all
    reg         read_waiting;
    reg  [31:0] read_idle;
    reg         manual_request;
    reg  [7:0]  manual_address;

    // drawn every cycle, ahead of any condition, so that every simulator takes the same sequence
    reg         read_chance;

    always @(posedge clock) begin
        read_chance = $urandom % 100 < read_rate;
        counter_read_request <= 1'b0;
        if (manual_request) begin
            counter_read_request <= 1'b1;
            counter_read_address <= {1'b0, manual_address};
            manual_request = 1'b0;
        end else if (reset && !reset_ending) begin
            read_waiting <= 1'b0;
        end else if (reads_on && (reset_ending || (!read_waiting && read_chance))) begin
            counter_read_request <= 1'b1;
            counter_read_address <= {1'b0, mapped[$urandom % mapped_count]};
            read_waiting <= 1'b1;
            read_idle    <= 0;
        end else if (read_waiting) begin
            read_idle <= read_idle + 1;
            if (counter_read_valid || read_idle > 40)
                read_waiting <= 1'b0;
        end
    end

    task read_counter(input [7:0] address, output reg [31:0] value);
        integer spent;
        begin
            manual_address = address;
            manual_request = 1'b1;
            @(posedge clock);
            @(posedge clock);
            spent = 0;
            while (!counter_read_valid && spent < 40) begin
                @(posedge clock);
                spent = spent + 1;
            end
            value = counter_read_data;
        end
    endtask

    task check_all(input string name, inout integer bad);
        reg [31:0] value;
        integer entry;
        begin
            for (entry = 0; entry < mapped_count; entry = entry + 1) begin
                read_counter(mapped[entry], value);
                if (value !== count[mapped[entry]]) begin
                    if (bad < LIMIT)
                        $display("FAIL statistics.%0s: counter 0x%03h expected %0h seen %0h", name,
                                 mapped[entry] + 9'h100, count[mapped[entry]], value);
                    bad = bad + 1;
                end
            end
        end
    endtask

    // phase control
    integer failures = 0;
    integer seed;
    integer bad;
    integer wrapped;
    integer round;
    reg [31:0] errors_before;
    reg [31:0] reads_before;

    task start_phase(input string name);
        begin
            phase = name;
            errors_before = errors;
            reads_before  = reads_checked;
            bad = 0;
        end
    endtask

    // stops the events, lets the folds settle, then reads back every counter
    task finish_phase(input string name, input integer extra);
        begin
            sources_on = 1'b0;
            reads_on   = 1'b0;
            repeat (400) @(posedge clock);
            check_all(name, bad);
            $display("info statistics %0s: %0d reads at random times, longest answer %0d cycles",
                     name, reads_checked - reads_before, longest_answer);
            if (errors != errors_before || bad != 0 || extra != 0) begin
                failures = failures + 1;
                $display("result FAIL statistics.%0s: %0d errors", name, errors - errors_before + bad + extra);
            end else begin
                $display("result PASS statistics.%0s", name);
            end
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

    function integer wrapped_counters;
        input dummy;
        integer entry;
        begin
            wrapped_counters = 0;
            for (entry = 0; entry < mapped_count; entry = entry + 1)
                if (total[mapped[entry]] > 64'hffff_ffff)
                    wrapped_counters = wrapped_counters + 1;
        end
    endfunction

    // moves each count close to its wrap without touching an entry that the fold pipeline holds
    task preset_counts(input [31:0] below_wrap);
        reg     done [0:102];
        integer left, entry;
        reg [31:0] amount;
        begin
            for (entry = 0; entry < mapped_count; entry = entry + 1)
                done[entry] = 1'b0;
            left = mapped_count;
            while (left != 0) begin
                @(negedge clock);
                for (entry = 0; entry < mapped_count; entry = entry + 1) begin
                    if (!done[entry] && !dut.clearing
                            && mapped[entry] != dut.access_address && mapped[entry] != dut.read_address
                            && mapped[entry] != dut.held_address && mapped[entry] != dut.advance_address
                            && mapped[entry] != dut.write_address) begin
                        amount = 32'd0 - below_wrap - count[mapped[entry]] - entry;
                        dut.store[mapped[entry]] = {dut.store[mapped[entry]][49:32],
                                                    dut.store[mapped[entry]][31:0] + amount};
                        add(mapped[entry], amount);
                        total[mapped[entry]] = count[mapped[entry]];
                        done[entry] = 1'b1;
                        left = left - 1;
                    end
                end
            end
        end
    endtask

    initial begin
        if ($value$plusargs("seed=%d", seed))
            seed = $urandom(seed);
        mapped_count = 0;
        for (index = 0; index < 64; index = index + 1) begin
            mapped[mapped_count] = index;
            mapped_count = mapped_count + 1;
        end
        for (index = EXPIRED; index <= TAKEOVER; index = index + 1) begin
            mapped[mapped_count] = index;
            mapped_count = mapped_count + 1;
        end
        for (port = 0; port < 4; port = port + 1)
            for (kind = 0; kind < 9; kind = kind + 1) begin
                mapped[mapped_count] = port_counter(port, kind);
                mapped_count = mapped_count + 1;
            end

        release_valid = 0;
        rx_event_valid = 0;
        rx_clock_lost = 0;
        event_expired = 0;
        event_evicted = 0;
        event_takeover = 0;
        counter_read_request = 1'b0;
        counter_read_address = 9'd0;
        manual_request = 1'b0;
        read_open = 1'b0;
        read_waiting = 1'b0;
        reads_checked = 0;
        longest_answer = 0;
        sources_on = 1'b0;
        reads_on = 1'b0;
        long_lengths = 1'b0;
        expiry_full = 1'b1;
        fold_checks = 0;
        fold_errors = 0;
        longest_fold_gap = 0;
        expiry_all_banks = 0;
        expiry_all_four = 0;
        for (index = 0; index < 4; index = index + 1)
            most_in_fold[index] = 0;
        for (index = 0; index < 20; index = index + 1)
            expiry_seen[index] = 0;
        release_rate = 100;
        bank_rate = 100;
        rx_rate = 100;
        lost_rate = 100;
        read_rate = 30;

        repeat (3) @(posedge clock);
        pulse_reset(4);

        // every source in every cycle and four expiries from every bank, with reads at random times
        start_phase("worst_rate");
        sources_on = 1'b1;
        reads_on   = 1'b1;
        repeat (40000) @(posedge clock);
        finish_phase("worst_rate", 0);

        // random rates and expiry counts of 0 to 4, counts accumulate on top of the last phase
        start_phase("random_rate");
        expiry_full = 1'b0;
        sources_on = 1'b1;
        reads_on   = 1'b1;
        for (round = 0; round < 20; round = round + 1) begin
            release_rate = $urandom % 101;
            bank_rate    = $urandom % 101;
            rx_rate      = $urandom % 101;
            lost_rate    = $urandom % 20;
            read_rate    = 1 + $urandom % 100;
            repeat (2000) @(posedge clock);
        end
        finish_phase("random_rate", 0);

        // every count preset close to 2^32, then driven past it
        start_phase("wrap_preset");
        preset_counts(32'd300);
        expiry_full  = 1'b1;
        release_rate = 100;
        bank_rate    = 100;
        rx_rate      = 100;
        lost_rate    = 100;
        read_rate    = 30;
        sources_on   = 1'b1;
        reads_on     = 1'b1;
        repeat (30000) @(posedge clock);
        wrapped = wrapped_counters(0);
        $display("info statistics wrap_preset: %0d of %0d counters wrapped", wrapped, mapped_count);
        finish_phase("wrap_preset", wrapped != mapped_count);

        // resets in mid-traffic, with events and a read in the first cycle after each
        start_phase("reset_in_traffic");
        expiry_full = 1'b0;
        sources_on = 1'b1;
        reads_on   = 1'b1;
        for (round = 0; round < 30; round = round + 1) begin
            repeat (20 + $urandom % 600) @(posedge clock);
            pulse_reset(1 + $urandom % 4);
        end
        repeat (2000) @(posedge clock);
        finish_phase("reset_in_traffic", 0);

        // the byte counts wrap on their own, from zero and without a preset
        if (!$test$plusargs("short")) begin
            pulse_reset(4);
            start_phase("wrap_long");
            long_lengths = 1'b1;
            expiry_full  = 1'b1;
            release_rate = 100;
            bank_rate    = 100;
            rx_rate      = 100;
            lost_rate    = 100;
            read_rate    = 5;
            sources_on   = 1'b1;
            reads_on     = 1'b1;
            repeat (2850000) @(posedge clock);
            wrapped = wrapped_counters(0);
            $display("info statistics wrap_long: %0d counters wrapped after %0d cycles", wrapped, 2850000);
            finish_phase("wrap_long", wrapped < 8);
        end

        // every bank with each count, and all four banks at once
        bad = 0;
        for (port = 0; port < 4; port = port + 1) begin
            $display("info statistics expiry_counts: bank %0d reported 0, 1, 2, 3, 4 expiries in %0d %0d %0d %0d %0d cycles",
                     port, expiry_seen[5*port], expiry_seen[5*port + 1], expiry_seen[5*port + 2],
                     expiry_seen[5*port + 3], expiry_seen[5*port + 4]);
            for (kind = 0; kind < 5; kind = kind + 1)
                if (expiry_seen[5*port + kind] < 1000)
                    bad = bad + 1;
        end
        $display("info statistics expiry_counts: %0d cycles with every bank reporting, %0d of them with four each",
                 expiry_all_banks, expiry_all_four);
        if (bad != 0 || expiry_all_banks - expiry_all_four < 1000 || expiry_all_four < 1000) begin
            failures = failures + 1;
            $display("result FAIL statistics.expiry_counts: each count in at least 1000 cycles per bank, and 1000 cycles each of mixed and full counts from all banks");
        end else begin
            $display("result PASS statistics.expiry_counts");
        end

        $display("info statistics fold_bound: %0d folds, longest gap %0d cycles, most events in one %0d frames, %0d evictions or takeovers, %0d expiries, %0d bytes",
                 fold_checks, longest_fold_gap, most_in_fold[0], most_in_fold[1], most_in_fold[2], most_in_fold[3]);
        if (fold_errors != 0 || fold_checks < 50000) begin
            failures = failures + 1;
            $display("result FAIL statistics.fold_bound: %0d errors in %0d folds, of which at least 50000 must run",
                     fold_errors, fold_checks);
        end else begin
            $display("result PASS statistics.fold_bound: %0d folds", fold_checks);
        end

        if (failures == 0)
            $display("test passed");
        else
            $display("test failed: %0d", failures);
        $finish;
    end

endmodule
