`default_nettype none
`timescale 1ns / 1ps

module dev_merge_tb;

    localparam PARSER = 4;

    reg clock = 1'b0;
    reg reset = 1'b1;
    always #5 clock = !clock;

    reg  [31:0] cycle = 32'd0;
    always @(posedge clock)
        cycle <= cycle + 32'd1;

    integer seed = 1;

    // design
    reg  [3:0]  bank_verdict_valid = 4'd0;
    wire [3:0]  bank_verdict_ready;
    reg  [55:0] bank_verdict_flat = 56'd0;
    reg  [3:0]  parser_verdict_valid = 4'd0;
    reg  [31:0] parser_verdict_slot_flat = 32'd0;
    reg  [15:0] parser_verdict_reason_flat = 16'd0;
    wire [3:0]  verdict_valid;
    wire [31:0] verdict_slot_flat;
    wire [15:0] verdict_reason_flat;

    verdict_merge dut (
        .clock                      (clock),
        .reset                      (reset),
        .bank_verdict_valid         (bank_verdict_valid),
        .bank_verdict_ready         (bank_verdict_ready),
        .bank_verdict_flat          (bank_verdict_flat),
        .parser_verdict_valid       (parser_verdict_valid),
        .parser_verdict_slot_flat   (parser_verdict_slot_flat),
        .parser_verdict_reason_flat (parser_verdict_reason_flat),
        .verdict_valid              (verdict_valid),
        .verdict_slot_flat          (verdict_slot_flat),
        .verdict_reason_flat        (verdict_reason_flat)
    );

    // The reason field carries the source (bank 0 to 3, parser 4) and the
    // slot field a per-port sequence number, so every verdict in flight is
    // unique and its source queue is known.
    integer errors = 0;
    integer sent = 0;
    integer delivered = 0;
    integer longest_block = 0;
    integer largest_held = 0;

    reg  [7:0] expected [0:5*4*256-1];
    integer    fill [0:19];
    integer    first [0:19];
    reg  [7:0] next_slot [0:3];
    integer    blocked [0:3];

    integer source;
    integer port;
    integer queue;
    integer held;

    task clear_model;
        begin
            for (queue = 0; queue < 20; queue = queue + 1) begin
                fill[queue]  = 0;
                first[queue] = 0;
            end
            for (port = 0; port < 4; port = port + 1) begin
                next_slot[port] = 8'd0;
                blocked[port]  = 0;
            end
        end
    endtask

    task push;
        input integer from;
        input integer to;
        input [7:0]   slot;
        begin
            queue = 4*from + to;
            expected[256*queue + (first[queue] + fill[queue]) % 256] = slot;
            fill[queue] = fill[queue] + 1;
            sent = sent + 1;
        end
    endtask

    reg  [13:0] verdict;
    reg  [7:0]  slot;
    reg  [3:0]  reason;
    reg  [3:0]  taken = 4'd0;
    reg  [3:0]  parser_sent = 4'd0;

    always @(posedge clock) begin
        if (reset) begin
            if (bank_verdict_ready != 4'd0 || verdict_valid != 4'd0) begin
                errors = errors + 1;
                $display("FAIL cycle %0d: ready or valid shown in reset", cycle);
            end
            clear_model;
            taken       = 4'd0;
            parser_sent = 4'd0;
        end else begin
            // outputs of this edge, each the oldest of its source queue
            for (port = 0; port < 4; port = port + 1) begin
                if (verdict_valid[port]) begin
                    slot   = verdict_slot_flat[8*port +: 8];
                    reason = verdict_reason_flat[4*port +: 4];
                    if (reason > PARSER) begin
                        errors = errors + 1;
                        $display("FAIL cycle %0d: port %0d verdict with unknown source %0d", cycle, port, reason);
                    end else begin
                        queue = 4*reason + port;
                        if (fill[queue] == 0 || expected[256*queue + first[queue]] != slot) begin
                            errors = errors + 1;
                            $display("FAIL cycle %0d: port %0d verdict slot %0d from source %0d out of order or unknown",
                                     cycle, port, slot, reason);
                        end else begin
                            first[queue] = (first[queue] + 1) % 256;
                            fill[queue]  = fill[queue] - 1;
                            delivered    = delivered + 1;
                        end
                    end
                end
                // a parser verdict leaves in the cycle after it arrives
                if (parser_sent[port] && !(verdict_valid[port] && verdict_reason_flat[4*port +: 4] == PARSER)) begin
                    errors = errors + 1;
                    $display("FAIL cycle %0d: parser verdict of port %0d delayed", cycle, port);
                end
            end

            // inputs taken at this edge
            for (port = 0; port < 4; port = port + 1) begin
                parser_sent[port] = parser_verdict_valid[port];
                if (parser_verdict_valid[port])
                    push(PARSER, port, parser_verdict_slot_flat[8*port +: 8]);
            end
            for (source = 0; source < 4; source = source + 1) begin
                verdict = bank_verdict_flat[14*source +: 14];
                taken[source] = bank_verdict_valid[source] && bank_verdict_ready[source];
                if (taken[source])
                    push(source, verdict[1:0], verdict[9:2]);
                if (bank_verdict_valid[source] && !bank_verdict_ready[source]) begin
                    blocked[source] = blocked[source] + 1;
                    if (blocked[source] > longest_block)
                        longest_block = blocked[source];
                end else begin
                    blocked[source] = 0;
                end
            end

            for (queue = 0; queue < 16; queue = queue + 1)
                if (fill[queue] > largest_held)
                    largest_held = fill[queue];
        end
    end

    // drivers
    integer bank_rate;
    integer parser_rate;
    integer parser_gap;
    integer since_parser [0:3];
    reg     one_port;

    function chance;
        input integer percent;
        begin
            chance = ($random(seed) % 100 + 100) % 100 < percent;
        end
    endfunction

    reg [1:0] target;

    always @(negedge clock) begin
        for (source = 0; source < 4; source = source + 1) begin
            if (reset) begin
                bank_verdict_valid[source] = 1'b0;
            end else if (!bank_verdict_valid[source] || taken[source]) begin
                bank_verdict_valid[source] = chance(bank_rate);
                target = one_port ? 2'd2 : $random(seed);
                if (bank_verdict_valid[source]) begin
                    bank_verdict_flat[14*source +: 14] = {source[3:0], next_slot[target], target};
                    next_slot[target] = next_slot[target] + 8'd1;
                end
            end
        end
        for (port = 0; port < 4; port = port + 1) begin
            since_parser[port] = since_parser[port] + 1;
            parser_verdict_valid[port] = !reset && since_parser[port] >= parser_gap && chance(parser_rate);
            if (parser_verdict_valid[port]) begin
                since_parser[port] = 0;
                parser_verdict_slot_flat[8*port +: 8]   = next_slot[port];
                parser_verdict_reason_flat[4*port +: 4] = PARSER;
                next_slot[port] = next_slot[port] + 8'd1;
            end
        end
    end


    task run;
        input integer cycles;
        begin
            repeat (cycles) @(negedge clock);
        end
    endtask

    task check_block;
        input integer limit;
        begin
            if (longest_block > limit) begin
                errors = errors + 1;
                $display("FAIL a bank was refused for %0d cycles in a row, limit %0d", longest_block, limit);
            end
        end
    endtask

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        for (port = 0; port < 4; port = port + 1)
            since_parser[port] = 0;
        clear_model;
        bank_rate   = 0;
        parser_rate = 0;
        parser_gap  = 8;
        one_port    = 1'b0;

        repeat (4) @(negedge clock);
        reset = 1'b0;

        // mixed traffic from the first cycle after reset
        bank_rate   = 60;
        parser_rate = 50;
        run(10000);

        // every bank answers one port in every cycle, the parser at its
        // fastest, so the queues fill and the banks are refused
        one_port    = 1'b1;
        bank_rate   = 100;
        parser_rate = 100;
        longest_block = 0;
        run(10000);
        check_block(5);
        $display("longest refusal with the parser at its rate limit %0d cycles", longest_block);

        // a parser verdict in every cycle starves the banks without loss
        parser_gap = 1;
        run(200);
        parser_gap = 8;
        run(200);

        // reset in mid-traffic
        reset = 1'b1;
        run(2);
        reset    = 1'b0;
        one_port = 1'b0;
        run(5000);

        bank_rate   = 0;
        parser_rate = 0;
        run(200);
        for (queue = 0; queue < 20; queue = queue + 1)
            if (fill[queue] != 0) begin
                errors = errors + 1;
                $display("FAIL source %0d port %0d still holds %0d verdicts", queue / 4, queue % 4, fill[queue]);
            end

        $display("sent %0d, delivered %0d, largest queue %0d", sent, delivered, largest_held);
        if (largest_held < 16) begin
            errors = errors + 1;
            $display("FAIL no bank queue ever filled");
        end
        if (errors == 0)
            $display("PASS verdict_merge");
        else
            $display("FAIL verdict_merge: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
