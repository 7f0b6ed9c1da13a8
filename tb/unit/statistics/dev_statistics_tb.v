`default_nettype none
`timescale 1ns / 1ps

module dev_statistics_tb;

    localparam FOLD_LIMIT  = 118;
    localparam READ_LIMIT  = 16;

    reg clock = 1'b0;
    reg reset = 1'b1;
    always #5 clock = !clock;

    reg  [31:0] cycle = 32'd0;
    always @(posedge clock)
        cycle <= cycle + 32'd1;

    integer seed = 1;

    // design
    reg  [3:0]  release_valid = 4'd0;
    reg  [15:0] release_reason_flat = 16'd0;
    reg  [43:0] release_length_flat = 44'd0;
    reg  [11:0] event_expired = 12'd0;
    reg  [3:0]  event_evicted = 4'd0;
    reg  [3:0]  event_takeover = 4'd0;
    reg  [3:0]  rx_event_valid = 4'd0;
    reg  [11:0] rx_event_code_flat = 12'd0;
    reg  [43:0] rx_event_length_flat = 44'd0;
    reg  [3:0]  rx_clock_lost = 4'd0;
    reg         counter_read_request = 1'b0;
    reg  [8:0]  counter_read_address = 9'd0;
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

    integer errors = 0;
    integer reads_checked = 0;
    integer folds_checked = 0;
    integer longest_fold = 0;
    integer longest_read = 0;
    integer largest_share = 0;

    // reference counters and amounts since the last fold, by offset
    reg  [31:0] model [0:511];
    reg  [31:0] since_fold [0:255];
    integer     last_fold [0:255];

    integer index;
    integer port;

    function integer tally_width;
        input integer address;
        begin
            if (address < 64)
                tally_width = 7;
            else if (address == 64)
                tally_width = 11;
            else if (address < 128)
                tally_width = 9;
            else if ((address % 16) == 1 || (address % 16) == 5 || (address % 16) == 7)
                tally_width = 18;
            else
                tally_width = 7;
        end
    endfunction

    function is_pass;
        input [3:0] reason;
        begin
            is_pass = reason == 4'd0 || reason == 4'd1 || reason == 4'd10;
        end
    endfunction

    task clear_model;
        begin
            for (index = 0; index < 512; index = index + 1)
                model[index] = 32'd0;
            for (index = 0; index < 256; index = index + 1) begin
                since_fold[index] = 32'd0;
                last_fold[index]  = -1;
            end
        end
    endtask

    task count;
        input integer address;
        input integer amount;
        begin
            model[address] = model[address] + amount;
            if (address < 256)
                since_fold[address] = since_fold[address] + amount;
        end
    endtask

    // host read state
    reg         read_open = 1'b0;
    reg  [8:0]  read_address;
    integer     read_start;
    integer     snapshot_count;
    reg  [31:0] snapshots [0:63];
    integer     match;

    task snapshot;
        begin
            if (read_open && snapshot_count < 64) begin
                snapshots[snapshot_count] = model[read_address];
                snapshot_count = snapshot_count + 1;
            end
        end
    endtask

    // Model, fold and read checks run at the edge at which the design samples
    // its inputs. A read must return the model value as it stood around one
    // of the edges between its request and its answer, and must answer in
    // time. A fold must come within the fold limit of the last fold of the
    // same offset and must find less than its tally can hold.
    reg  [3:0]  reason;
    reg  [10:0] length;
    reg  [2:0]  code;
    integer     peer;

    always @(posedge clock) begin
        if (reset) begin
            clear_model;
            read_open = 1'b0;
        end else begin
            if (counter_read_request && !read_open) begin
                read_open      = 1'b1;
                read_address   = counter_read_address;
                read_start     = cycle;
                snapshot_count = 0;
            end
            snapshot;

            if (dut.scan_go) begin
                index = dut.scan_address;
                if (last_fold[index] >= 0) begin
                    folds_checked = folds_checked + 1;
                    if (cycle - last_fold[index] > longest_fold)
                        longest_fold = cycle - last_fold[index];
                    if (cycle - last_fold[index] > FOLD_LIMIT) begin
                        errors = errors + 1;
                        $display("FAIL cycle %0d: offset 0x%02x folded %0d cycles after its last fold",
                                 cycle, index[7:0], cycle - last_fold[index]);
                    end
                end
                if (since_fold[index] > largest_share)
                    largest_share = since_fold[index];
                if (since_fold[index] >= (32'd1 << tally_width(index))) begin
                    errors = errors + 1;
                    $display("FAIL cycle %0d: offset 0x%02x gathered %0d since its last fold, over its %0d-bit tally",
                             cycle, index[7:0], since_fold[index], tally_width(index));
                end
                last_fold[index]  = cycle;
                since_fold[index] = 32'd0;
            end

            for (port = 0; port < 4; port = port + 1) begin
                peer = port ^ 1;
                if (release_valid[port]) begin
                    reason = release_reason_flat[4*port +: 4];
                    length = release_length_flat[11*port +: 11];
                    count(16*port + reason, 1);
                    if (is_pass(reason)) begin
                        count(128 + 16*peer + 6, 1);
                        count(128 + 16*peer + 7, length + 4);
                    end
                end
                if (rx_event_valid[port]) begin
                    code   = rx_event_code_flat[3*port +: 3];
                    length = rx_event_length_flat[11*port +: 11];
                    case (code)
                        3'd0: begin
                            count(128 + 16*port, 1);
                            count(128 + 16*port + 1, length + 4);
                        end
                        3'd1, 3'd2, 3'd3, 3'd4:
                            count(128 + 16*port + code + 1, 1);
                        3'd5:
                            count(128 + 16*port + 5, length);
                        default: ;
                    endcase
                end
                if (rx_clock_lost[port])
                    count(128 + 16*port + 8, 1);
                count(64, event_expired[3*port +: 3]);
                if (event_evicted[port])
                    count(65, 1);
                if (event_takeover[port])
                    count(66, 1);
            end

            snapshot;

            if (counter_read_valid) begin
                if (!read_open) begin
                    errors = errors + 1;
                    $display("FAIL cycle %0d: answer without a request", cycle);
                end else begin
                    match = 0;
                    for (index = 0; index < snapshot_count; index = index + 1)
                        if (snapshots[index] == counter_read_data)
                            match = 1;
                    if (cycle - read_start > longest_read)
                        longest_read = cycle - read_start;
                    if (!match) begin
                        errors = errors + 1;
                        $display("FAIL cycle %0d: offset 0x%03x read %0d, model %0d to %0d",
                                 cycle, read_address, counter_read_data, snapshots[0],
                                 snapshots[snapshot_count - 1]);
                    end
                    reads_checked = reads_checked + 1;
                end
                read_open = 1'b0;
            end
            if (read_open && cycle - read_start > READ_LIMIT) begin
                errors = errors + 1;
                $display("FAIL cycle %0d: read of offset 0x%03x unanswered after %0d cycles",
                         cycle, read_address, READ_LIMIT);
                read_open = 1'b0;
            end
        end
    end

    // stimulus
    integer rate;
    integer host_rate;
    reg     full_rate;
    reg     most_bytes;
    reg     reads_on;

    function chance;
        input integer percent;
        begin
            chance = ($random(seed) % 100 + 100) % 100 < percent;
        end
    endfunction

    task drive_events;
        integer p;
        begin
            for (p = 0; p < 4; p = p + 1) begin
                release_valid[p]                 = full_rate || chance(rate);
                release_reason_flat[4*p +: 4]    = most_bytes ? 4'd1 : $random(seed);
                release_length_flat[11*p +: 11]  = full_rate ? 11'h7ff : $random(seed);
                rx_event_valid[p]                = full_rate || chance(rate);
                rx_event_code_flat[3*p +: 3]     = most_bytes ? (chance(50) ? 3'd0 : 3'd5) : $random(seed);
                rx_event_length_flat[11*p +: 11] = full_rate ? 11'h7ff : $random(seed);
                rx_clock_lost[p]                 = full_rate || chance(rate / 4);
                event_expired[3*p +: 3]          = full_rate ? 3'd4 : chance(rate) ? 3'd1 + (($random(seed) & 32'h7fffffff) % 4) : 3'd0;
                event_evicted[p]                 = full_rate || chance(rate);
                event_takeover[p]                = full_rate || chance(rate);
            end
        end
    endtask

    task quiet;
        begin
            release_valid  = 4'd0;
            rx_event_valid = 4'd0;
            rx_clock_lost  = 4'd0;
            event_expired  = 12'd0;
            event_evicted  = 4'd0;
            event_takeover = 4'd0;
        end
    endtask

    function [8:0] pick_address;
        input integer choice;
        begin
            case (choice)
                0, 1, 2: pick_address = $random(seed) & 9'h03f;
                3:       pick_address = 9'h040 + (($random(seed) & 32'h7fffffff) % 3);
                4, 5, 6: pick_address = 9'h080 + (($random(seed) & 3) << 4) + (($random(seed) & 32'h7fffffff) % 9);
                default: pick_address = $random(seed);
            endcase
        end
    endfunction

    // The request line has this one driver. A read is requested only once
    // the last one is answered, as the host block does.
    reg        waiting = 1'b0;
    reg        manual_pending = 1'b0;
    reg  [8:0] manual_address;

    always @(negedge clock) begin
        counter_read_request = 1'b0;
        if (reset) begin
            waiting = 1'b0;
        end else if (!waiting) begin
            if (manual_pending) begin
                counter_read_request = 1'b1;
                counter_read_address = manual_address;
                manual_pending       = 1'b0;
                waiting              = 1'b1;
            end else if (reads_on && chance(host_rate)) begin
                counter_read_request = 1'b1;
                counter_read_address = pick_address(($random(seed) & 32'h7fffffff) % 8);
                waiting              = 1'b1;
            end
        end
    end

    always @(posedge clock)
        if (counter_read_valid)
            waiting <= 1'b0;

    task run;
        input integer cycles;
        integer step;
        begin
            for (step = 0; step < cycles; step = step + 1) begin
                @(negedge clock);
                drive_events;
            end
        end
    endtask

    // every offset read with the traffic stopped, so each read is exact
    task read_all;
        integer address;
        begin
            reads_on = 1'b0;
            @(negedge clock);
            quiet;
            repeat (2 * FOLD_LIMIT) @(negedge clock);
            for (address = 0; address < 512; address = address + 1) begin
                manual_address = address;
                manual_pending = 1'b1;
                @(negedge clock);
                while (manual_pending || waiting)
                    @(negedge clock);
            end
        end
    endtask

    reg [63:0] wrap_start;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        full_rate  = 1'b0;
        most_bytes = 1'b0;
        reads_on   = 1'b0;
        rate      = 0;
        host_rate = 100;
        clear_model;

        repeat (4) @(negedge clock);
        reset = 1'b0;

        // reads from the first cycle after reset, during the first scan
        reads_on = 1'b1;
        rate     = 30;
        run(400);

        // every source in every cycle, reads back to back
        full_rate = 1'b1;
        run(20000);
        most_bytes = 1'b1;
        run(5000);
        most_bytes = 1'b0;
        full_rate  = 1'b0;

        // random load
        rate = 12;
        run(20000);
        read_all;

        // reset in mid-traffic, then an access in the first cycle after it
        reads_on = 1'b1;
        rate     = 40;
        run(3000);
        @(negedge clock);
        reset = 1'b1;
        repeat (3) @(negedge clock);
        reset = 1'b0;
        full_rate = 1'b1;
        run(3000);
        full_rate = 1'b0;
        read_all;

        // wrap of a byte counter, on request only because it is long
        if ($test$plusargs("wrap")) begin
            @(negedge clock);
            quiet;
            wrap_start           = {32'd0, model[9'h81]};
            rx_event_valid       = 4'b0001;
            rx_event_code_flat   = 12'd0;
            rx_event_length_flat = {33'd0, 11'h7ff};
            reads_on             = 1'b0;
            repeat (2100000) @(negedge clock);
            if (wrap_start + 64'd2100000 * 64'd2051 < 64'h1_0000_0000) begin
                errors = errors + 1;
                $display("FAIL wrap run too short to wrap RX_BYTES");
            end
            read_all;
        end

        $display("reads %0d, folds %0d, longest fold interval %0d cycles, largest tally share %0d, longest read %0d cycles",
                 reads_checked, folds_checked, longest_fold, largest_share, longest_read);
        if (errors == 0)
            $display("PASS statistics");
        else
            $display("FAIL statistics: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
