`default_nettype none
`timescale 1ns / 1ps

module dev_merge_tb;

    localparam PARSER  = 4;
    localparam CREDITS = 16;

    reg clock = 1'b0;
    reg reset = 1'b1;
    always #5 clock = !clock;

    integer seed = 1;

    // design
    reg  [3:0]  bank_verdict_valid = 4'd0;
    reg  [55:0] bank_verdict_flat = 56'd0;
    wire [15:0] credit_return;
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
        .bank_verdict_flat          (bank_verdict_flat),
        .credit_return              (credit_return),
        .parser_verdict_valid       (parser_verdict_valid),
        .parser_verdict_slot_flat   (parser_verdict_slot_flat),
        .parser_verdict_reason_flat (parser_verdict_reason_flat),
        .verdict_valid              (verdict_valid),
        .verdict_slot_flat          (verdict_slot_flat),
        .verdict_reason_flat        (verdict_reason_flat)
    );

    // queue occupancy inside the merge, for the credit loop check
    wire [79:0] queued_flat;
    wire [15:0] landed_for;

    genvar b, p;

    generate
        for (b = 0; b < 4; b = b + 1) begin : loop
            for (p = 0; p < 4; p = p + 1) begin : queue
                assign queued_flat[20*b + 5*p +: 5] = dut.bank_side[b].queue[p].count;
                assign landed_for[4*b + p] = dut.landed[b] && dut.landed_flat[14*b +: 2] == p;
            end
        end
    endgenerate

    // The bank side of each link: a credit count per port that drops when a
    // verdict enters the output register, and a landing register for the
    // returned pulses. The reason field carries the source (bank 0 to 3,
    // parser 4) and the slot field a per-port sequence number.
    integer    credit_start = CREDITS;
    integer    credits [0:15];
    reg [15:0] credit_landed = 16'd0;
    reg [3:0]  pending = 4'd0;
    reg [1:0]  pending_port [0:3];
    reg [7:0]  next_slot [0:3];

    integer errors = 0;
    integer sent = 0;
    integer delivered = 0;
    integer largest_held = 0;
    integer longest_wait = 0;
    integer waiting [0:3];
    integer run_length [0:3];
    integer burst = 1000;
    integer burst_most = 0;
    reg     burst_open = 1'b0;
    reg [3:0] burst_seen = 4'd0;

    reg  [7:0] expected [0:5*4*256-1];
    integer    fill [0:19];
    integer    first [0:19];

    integer source, port, queue, sum;

    task clear_model;
        begin
            for (queue = 0; queue < 20; queue = queue + 1) begin
                fill[queue]  = 0;
                first[queue] = 0;
            end
            for (queue = 0; queue < 16; queue = queue + 1)
                credits[queue] = credit_start;
            for (source = 0; source < 4; source = source + 1) begin
                next_slot[source]  = 8'd0;
                waiting[source]    = 0;
                run_length[source] = 0;
            end
        end
    endtask

    task push(input integer from, input integer to, input [7:0] slot);
        begin
            queue = 4*from + to;
            expected[256*queue + (first[queue] + fill[queue]) % 256] = slot;
            fill[queue] = fill[queue] + 1;
            sent = sent + 1;
        end
    endtask

    task fail(input [8*64-1:0] what, input integer where, input integer wanted, input integer seen);
        begin
            errors = errors + 1;
            if (errors <= 12)
                $display("FAIL %0s at %0t, queue %0d: expected %0d seen %0d", what, $time, where, wanted, seen);
        end
    endtask

    integer bank_rate = 0;
    reg     one_port = 1'b0;
    reg [7:0] slot;
    reg [3:0] reason;
    reg [3:0] parser_sent = 4'd0;

    function chance(input integer percent);
        chance = ($random(seed) % 100 + 100) % 100 < percent;
    endfunction

    always @(posedge clock) begin
        if (reset) begin
            if (verdict_valid != 4'd0)
                fail("verdict shown in reset", 0, 0, verdict_valid);
            clear_model;
            bank_verdict_valid <= 4'd0;
            credit_landed      <= 16'd0;
            pending             = 4'd0;
            parser_sent         = 4'd0;
        end else begin
            // outputs of this edge, each the oldest of its source queue
            for (port = 0; port < 4; port = port + 1) begin
                if (verdict_valid[port]) begin
                    slot   = verdict_slot_flat[8*port +: 8];
                    reason = verdict_reason_flat[4*port +: 4];
                    queue  = 4*reason + port;
                    if (reason > PARSER)
                        fail("verdict from no source", port, PARSER, reason);
                    else if (fill[queue] == 0 || expected[256*queue + first[queue]] != slot)
                        fail("verdict out of order or unknown", queue, expected[256*queue + first[queue]], slot);
                    else begin
                        first[queue] = (first[queue] + 1) % 256;
                        fill[queue]  = fill[queue] - 1;
                        delivered    = delivered + 1;
                    end
                end
                if (parser_sent[port] && !(verdict_valid[port] && verdict_reason_flat[4*port +: 4] == PARSER))
                    fail("parser verdict delayed", port, 1, 0);
                parser_sent[port] = parser_verdict_valid[port];
                if (parser_verdict_valid[port])
                    push(PARSER, port, parser_verdict_slot_flat[8*port +: 8]);
            end

            for (queue = 0; queue < 16; queue = queue + 1) begin
                sum = credits[queue] + credit_landed[queue] + credit_return[queue] + queued_flat[5*queue +: 5]
                    + landed_for[queue] + (bank_verdict_valid[queue / 4] && bank_verdict_flat[14*(queue / 4) +: 2] == queue % 4);
                if (sum != credit_start)
                    fail("verdicts and credits on the loop", queue, credit_start, sum);
                if (queued_flat[5*queue +: 5] > largest_held)
                    largest_held = queued_flat[5*queue +: 5];
            end

            // bank side of the links, as registers; a returned credit
            // counts from the edge after it lands
            for (source = 0; source < 4; source = source + 1) begin
                if (!pending[source] && chance(bank_rate)) begin
                    pending[source] = 1'b1;
                    pending_port[source] = one_port ? 2'd2 : $random(seed);
                end
                queue = 4*source + (pending[source] ? pending_port[source] : 2'd0);
                if (pending[source] && credits[queue] > 0) begin
                    bank_verdict_valid[source] <= 1'b1;
                    bank_verdict_flat[14*source +: 14] <= {source[3:0], next_slot[pending_port[source]],
                                                           pending_port[source]};
                    push(source, pending_port[source], next_slot[pending_port[source]]);
                    next_slot[pending_port[source]] = next_slot[pending_port[source]] + 8'd1;
                    credits[queue] = credits[queue] - 1;
                    pending[source] = 1'b0;
                    waiting[source] = 0;
                    run_length[source] = run_length[source] + 1;
                end else begin
                    bank_verdict_valid[source] <= 1'b0;
                    if (pending[source]) begin
                        waiting[source] = waiting[source] + 1;
                        if (waiting[source] > longest_wait)
                            longest_wait = waiting[source];
                        if (burst_open && !burst_seen[source]) begin
                            burst_seen[source] = 1'b1;
                            if (run_length[source] < burst)
                                burst = run_length[source];
                            if (run_length[source] > burst_most)
                                burst_most = run_length[source];
                        end
                    end
                    run_length[source] = 0;
                end
            end

            for (queue = 0; queue < 16; queue = queue + 1)
                credits[queue] = credits[queue] + credit_landed[queue];
            credit_landed <= credit_return;
        end
    end

    // parser verdicts, moved at the falling edge
    integer parser_rate = 0;
    integer parser_gap = 8;
    integer since_parser [0:3];

    always @(negedge clock)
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

    task run(input integer cycles);
        repeat (cycles) @(negedge clock);
    endtask

    integer k;
    integer waited;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        if ($value$plusargs("credit_start=%d", credit_start))
            $display("credits at reset %0d", credit_start);
        for (k = 0; k < 4; k = k + 1)
            since_parser[k] = 0;
        clear_model;

        repeat (4) @(negedge clock);
        reset = 1'b0;

        // mixed traffic from the first cycle after reset
        bank_rate   = 60;
        parser_rate = 50;
        run(10000);

        // every bank answers one port in every cycle from idle, parser off
        bank_rate   = 0;
        parser_rate = 0;
        run(100);
        one_port   = 1'b1;
        bank_rate  = 100;
        burst_open = 1'b1;
        run(200);
        burst_open = 1'b0;
        $display("four banks to one port from idle: %0d to %0d verdicts each before the first wait",
                 burst, burst_most);
        if (burst != 19 || burst_most != 20)
            fail("verdicts before the first wait", 0, 19, burst);

        // the same with the parser at its rate limit
        parser_rate  = 100;
        longest_wait = 0;
        run(10000);
        $display("longest wait for a credit with the parser at its rate limit: %0d cycles", longest_wait);
        if (longest_wait > 7)
            fail("bank waited too long for a credit", 0, 7, longest_wait);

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

        // drain, then every credit is home
        bank_rate   = 0;
        parser_rate = 0;
        waited = 0;
        while (waited < 1000 && (|pending || |bank_verdict_valid || |verdict_valid || |credit_return
                                 || |credit_landed)) begin
            run(1);
            waited = waited + 1;
        end
        run(4);
        for (k = 0; k < 20; k = k + 1)
            if (fill[k] != 0)
                fail("verdicts never delivered", k, 0, fill[k]);
        for (k = 0; k < 16; k = k + 1)
            if (credits[k] != credit_start)
                fail("credits when idle", k, credit_start, credits[k]);

        $display("sent %0d, delivered %0d, largest queue %0d", sent, delivered, largest_held);
        if (largest_held < CREDITS)
            fail("no bank queue ever filled", 0, CREDITS, largest_held);
        if (delivered < 20000)
            fail("too little traffic", 0, 20000, delivered);
        if (errors == 0)
            $display("PASS verdict_merge");
        else
            $display("FAIL verdict_merge: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
