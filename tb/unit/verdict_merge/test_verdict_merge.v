`default_nettype none
`timescale 1ns / 1ps

module test_verdict_merge;

    localparam CREDITS = 16;
    localparam DEPTH   = 16;
    localparam LIMIT   = 12;
    localparam ROOM    = 32;

    reg         clock = 1'b0;
    reg         reset = 1'b1;
    reg  [31:0] cycle = 0;

    always #5 clock = !clock;

    always @(posedge clock)
        cycle <= cycle + 1;

    // banks
    reg  [3:0]  offer_valid = 4'd0;
    reg  [55:0] offer_flat = 56'd0;
    wire [3:0]  offer_ready;

    // links
    wire [3:0]  link_valid;
    wire [55:0] link_flat;
    wire [15:0] merge_credit;
    wire [15:0] bank_credit;

    // parsers and hold buffers
    reg  [3:0]  parser_valid = 4'd0;
    reg  [31:0] parser_slot_flat = 32'd0;
    reg  [15:0] parser_reason_flat = 16'd0;
    wire [3:0]  verdict_valid;
    wire [31:0] verdict_slot_flat;
    wire [15:0] verdict_reason_flat;

    // planted violations
    reg         inject_verdict = 1'b0;
    reg  [15:0] inject_credit = 16'd0;

    // disturbed in the middle of a cycle, never at an edge
    reg  [3:0]  disturb_valid = 4'd0;
    reg  [55:0] disturb_flat = 56'd0;
    reg  [3:0]  disturb_parser = 4'd0;
    reg  [47:0] disturb_parser_fields = 48'd0;
    reg  [15:0] disturb_credit = 16'd0;

    // credit path, straight or through a random delay
    reg  [6:0]  credit_rate = 7'd0;
    reg  [7:0]  credit_pending [0:15];
    reg  [15:0] credit_released = 16'd0;

    assign bank_credit = (credit_rate == 7'd0 ? merge_credit : credit_released) | inject_credit | disturb_credit;

    wire [3:0]  merge_valid = link_valid | {3'd0, inject_verdict};
    wire [55:0] merge_flat  = inject_verdict ? {link_flat[55:14], 14'h3ffc} : link_flat;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : side
            verdict_sender #(.CREDITS(CREDITS)) sender (
                .clock        (clock),
                .reset        (reset),
                .valid        (offer_valid[b] ^ disturb_valid[b]),
                .ready        (offer_ready[b]),
                .verdict      (offer_flat[14*b +: 14] ^ disturb_flat[14*b +: 14]),
                .link_valid   (link_valid[b]),
                .link_verdict (link_flat[14*b +: 14]),
                .link_credit  (bank_credit[4*b +: 4])
            );
        end
    endgenerate

    verdict_merge dut (
        .clock                      (clock),
        .reset                      (reset),
        .bank_verdict_valid         (merge_valid),
        .bank_verdict_flat          (merge_flat),
        .credit_return              (merge_credit),
        .parser_verdict_valid       (parser_valid ^ disturb_parser),
        .parser_verdict_slot_flat   (parser_slot_flat ^ disturb_parser_fields[31:0]),
        .parser_verdict_reason_flat (parser_reason_flat ^ disturb_parser_fields[47:32]),
        .verdict_valid              (verdict_valid),
        .verdict_slot_flat          (verdict_slot_flat),
        .verdict_reason_flat        (verdict_reason_flat)
    );

    // knobs
    reg         sources_on = 1'b0;
    reg  [6:0]  offer_rate = 7'd50;
    reg  [6:0]  parser_rate = 7'd0;
    reg  [3:0]  parser_hold = 4'd0;
    reg         fixed_target = 1'b0;
    reg  [1:0]  target_port [0:3];

    // error reporting
    integer errors = 0;
    integer printed = 0;
    string  phase = "start";

    task report(input string what, input integer bank, input integer port, input [31:0] expected,
                input [31:0] seen);
        begin
            if (printed < LIMIT) begin
                if (port < 0)
                    $display("FAIL verdict_merge.%0s at cycle %0d: %0s expected %0h seen %0h",
                             phase, cycle, what, expected, seen);
                else if (bank < 0)
                    $display("FAIL verdict_merge.%0s at cycle %0d, port %0d: %0s expected %0h seen %0h",
                             phase, cycle, port, what, expected, seen);
                else
                    $display("FAIL verdict_merge.%0s at cycle %0d, bank %0d port %0d: %0s expected %0h seen %0h",
                             phase, cycle, bank, port, what, expected, seen);
            end
            printed = printed + 1;
            errors = errors + 1;
        end
    endtask

    task report_count(input string what, input integer bank, input integer port, input integer expected,
                      input integer seen);
        begin
            if (printed < LIMIT)
                $display("FAIL verdict_merge.%0s at cycle %0d, bank %0d port %0d: %0s expected %0d seen %0d",
                         phase, cycle, bank, port, what, expected, seen);
            printed = printed + 1;
            errors = errors + 1;
        end
    endtask

    // bank side model
    integer     credits [0:15];
    reg  [15:0] credit_landed = 16'd0;
    reg  [15:0] available = 16'hffff;
    reg  [3:0]  expect_link = 4'd0;
    reg  [13:0] expect_link_verdict [0:3];
    integer     issued [0:15];
    integer     returned [0:15];

    // merge model, queue (bank, port) numbered 4 * bank + port
    reg  [3:0]  landed = 4'd0;
    reg  [13:0] landed_verdict [0:3];
    reg  [11:0] entry [0:16*DEPTH-1];
    integer     entry_read [0:15];
    integer     entry_count [0:15];
    reg  [1:0]  last_bank [0:3];
    reg  [3:0]  expect_valid = 4'd0;
    reg  [11:0] expect_verdict [0:3];
    reg  [15:0] expect_credit = 16'd0;

    // verdicts on their way to each port, from each bank and from the parser
    reg  [11:0] flight [0:16*ROOM-1];
    integer     flight_read [0:15];
    integer     flight_count [0:15];
    reg  [11:0] parser_flight [0:3];
    reg  [3:0]  parser_pending = 4'd0;

    // tallies
    integer     sent [0:3];
    integer     waits [0:3];
    integer     delivered [0:3];
    integer     parser_sent = 0;
    integer     lost = 0;
    integer     credit_faults = 0;
    reg  [3:0]  watch = 4'd0;
    integer     watch_mark [0:3];
    integer     first_wait [0:3];
    reg  [8:0]  serial [0:15];
    reg  [10:0] parser_serial = 11'd0;
    reg         started = 1'b0;

    // the bank side's ready follows the pool of the offered port alone
    reg  [3:0]  ready_before;
    reg  [3:0]  valid_before;
    reg  [47:0] verdict_before;
    reg  [15:0] credit_before;
    reg  [3:0]  link_before;

    always @(negedge clock) begin : disturb
        integer bank, port;

        ready_before   = offer_ready;
        valid_before   = verdict_valid;
        verdict_before = {verdict_reason_flat, verdict_slot_flat};
        credit_before  = merge_credit;
        link_before    = link_valid;
        disturb_valid  = $urandom;
        disturb_flat   = {$urandom, $urandom} & {4{14'h3ffc}};
        disturb_parser = $urandom;
        disturb_parser_fields = {$urandom, $urandom};
        disturb_credit = $urandom;
        #1;
        if (offer_ready !== ready_before)
            report("ready moved with an input other than the port", -1, -1, ready_before, offer_ready);
        if (verdict_valid !== valid_before || {verdict_reason_flat, verdict_slot_flat} !== verdict_before)
            report("verdict output moved with an input", -1, -1, valid_before, verdict_valid);
        if (merge_credit !== credit_before || link_valid !== link_before)
            report("credit_return or link valid moved with an input", -1, -1, credit_before, merge_credit);
        disturb_valid  = 4'd0;
        disturb_parser = 4'd0;
        disturb_parser_fields = 48'd0;
        disturb_credit = 16'd0;
        for (port = 0; port < 4; port = port + 1) begin
            for (bank = 0; bank < 4; bank = bank + 1)
                disturb_flat[14*bank +: 2] = offer_flat[14*bank +: 2] ^ port[1:0];
            #0.5;
            if (!reset && started)
                for (bank = 0; bank < 4; bank = bank + 1)
                    if (offer_ready[bank] !== available[4*bank + port])
                        report("ready for a verdict to this port", bank, port, available[4*bank + port],
                               offer_ready[bank]);
        end
        disturb_flat = 56'd0;
    end

    always @(posedge clock) begin : model
        integer     bank, port, queue, next, offset;
        reg [1:0]   target;
        reg         send;
        reg         found;
        reg [11:0]  tag;
        reg [13:0]  verdict;
        reg         chance;
        reg [15:0]  released;
        reg [3:0]   offer;
        reg [55:0]  offer_next;
        reg [3:0]   parser;
        reg [31:0]  parser_slot;
        reg [15:0]  parser_reason;

        // outputs against the model
        if (started) begin
            for (bank = 0; bank < 4; bank = bank + 1) begin
                target = offer_flat[14*bank +: 2];
                if (!reset && offer_ready[bank] !== available[4*bank + target])
                    report("ready from the pool of the offered port", bank, target, available[4*bank + target],
                           offer_ready[bank]);
                if (link_valid[bank] !== expect_link[bank])
                    report("link valid one cycle after the handshake", bank, 0, expect_link[bank], link_valid[bank]);
                else if (link_valid[bank] && link_flat[14*bank +: 14] !== expect_link_verdict[bank])
                    report("link verdict", bank, 0, expect_link_verdict[bank], link_flat[14*bank +: 14]);
            end
            if (merge_credit !== expect_credit)
                report("credit_return one cycle after each pop", -1, -1, expect_credit, merge_credit);
            for (port = 0; port < 4; port = port + 1) begin
                if (verdict_valid[port] !== (!reset && expect_valid[port])) begin
                    report("verdict_valid", -1, port, !reset && expect_valid[port], verdict_valid[port]);
                end else if (verdict_valid[port]) begin
                    tag = {verdict_reason_flat[4*port +: 4], verdict_slot_flat[8*port +: 8]};
                    if (tag !== expect_verdict[port])
                        report("verdict, reason and slot", -1, port, expect_verdict[port], tag);

                    // each verdict reaches its port once and in order for its bank
                    if (tag[11]) begin
                        if (!parser_pending[port] || tag !== parser_flight[port])
                            report("parser verdict a cycle after it is offered", -1, port, parser_flight[port], tag);
                        parser_pending[port] = 1'b0;
                    end else begin
                        queue = 4*tag[10:9] + port;
                        if (flight_count[queue] == 0) begin
                            report("verdict delivered that no bank sent", tag[10:9], port, 0, tag);
                        end else begin
                            if (tag !== flight[ROOM*queue + flight_read[queue]])
                                report("verdict out of order, repeated or changed", tag[10:9], port,
                                       flight[ROOM*queue + flight_read[queue]], tag);
                            flight_read[queue]  = (flight_read[queue] + 1) % ROOM;
                            flight_count[queue] = flight_count[queue] - 1;
                        end
                    end
                    delivered[port] = delivered[port] + 1;
                end
            end
        end
        started = started || reset;

        if (reset) begin
            for (queue = 0; queue < 16; queue = queue + 1) begin
                lost = lost + flight_count[queue];
                flight_count[queue] = 0;
                entry_count[queue]  = 0;
                credits[queue]      = CREDITS;
                issued[queue]       = 0;
                returned[queue]     = 0;
            end
            for (port = 0; port < 4; port = port + 1) begin
                lost = lost + parser_pending[port];
                last_bank[port] = 2'd0;
            end
            credit_landed  = 16'd0;
            available      = 16'hffff;
            expect_link    = 4'd0;
            landed         = 4'd0;
            expect_valid   = 4'd0;
            expect_credit  = 16'd0;
            parser_pending = 4'd0;
        end else begin
            // output of each port, a parser verdict first, else round robin over the banks
            expect_credit = 16'd0;
            for (port = 0; port < 4; port = port + 1) begin
                found = 1'b0;
                if (parser_valid[port]) begin
                    expect_valid[port]   = 1'b1;
                    expect_verdict[port] = {parser_reason_flat[4*port +: 4], parser_slot_flat[8*port +: 8]};
                    parser_flight[port]  = expect_verdict[port];
                    parser_pending[port] = 1'b1;
                    parser_sent = parser_sent + 1;
                end else begin
                    for (offset = 1; offset <= 4; offset = offset + 1) begin
                        bank  = (last_bank[port] + offset) % 4;
                        queue = 4*bank + port;
                        if (!found && entry_count[queue] != 0) begin
                            found = 1'b1;
                            expect_verdict[port] = entry[DEPTH*queue + entry_read[queue]];
                            entry_read[queue]    = (entry_read[queue] + 1) % DEPTH;
                            entry_count[queue]   = entry_count[queue] - 1;
                            expect_credit[queue] = 1'b1;
                            last_bank[port]      = bank;
                        end
                    end
                    expect_valid[port] = found;
                end
            end

            // verdicts landed in the cycle before enter their queues
            for (bank = 0; bank < 4; bank = bank + 1) begin
                if (landed[bank]) begin
                    queue = 4*bank + landed_verdict[bank][1:0];
                    if (entry_count[queue] == DEPTH) begin
                        report_count("verdict pushed into a full queue", bank, queue % 4, DEPTH, DEPTH + 1);
                    end else begin
                        entry[DEPTH*queue + (entry_read[queue] + entry_count[queue]) % DEPTH]
                            = landed_verdict[bank][13:2];
                        entry_count[queue] = entry_count[queue] + 1;
                    end
                end
                landed[bank]         = merge_valid[bank];
                landed_verdict[bank] = merge_flat[14*bank +: 14];
            end

            // bank side, the landed credit counts at the next edge
            for (bank = 0; bank < 4; bank = bank + 1) begin
                verdict = offer_flat[14*bank +: 14];
                target  = verdict[1:0];
                send    = offer_valid[bank] && available[4*bank + target];
                if (offer_valid[bank] && !send) begin
                    waits[bank] = waits[bank] + 1;
                    if (watch[bank]) begin
                        first_wait[bank] = sent[bank] - watch_mark[bank];
                        watch[bank] = 1'b0;
                    end
                end
                if (send) begin
                    queue = 4*bank + target;
                    if (issued[queue] - returned[queue] >= CREDITS) begin
                        report_count("verdict sent with no credit", bank, target, CREDITS, issued[queue] - returned[queue]);
                        credit_faults = credit_faults + 1;
                    end
                    issued[queue] = issued[queue] + 1;
                    if (flight_count[queue] == ROOM) begin
                        report_count("verdicts in flight beyond the bench's room", bank, target, ROOM, ROOM + 1);
                    end else begin
                        flight[ROOM*queue + (flight_read[queue] + flight_count[queue]) % ROOM] = verdict[13:2];
                        flight_count[queue] = flight_count[queue] + 1;
                    end
                    sent[bank] = sent[bank] + 1;
                end
                expect_link[bank]         = send;
                expect_link_verdict[bank] = verdict;
                for (port = 0; port < 4; port = port + 1) begin
                    queue = 4*bank + port;
                    next  = credits[queue] - (send && target == port) + credit_landed[queue];
                    if (next > CREDITS)
                        report_count("credits above the number issued", bank, port, CREDITS, next);
                    if (bank_credit[queue])
                        returned[queue] = returned[queue] + 1;
                    credits[queue]       = next;
                    available[queue]     = next != 0;
                    credit_landed[queue] = bank_credit[queue];
                end
            end
        end

        // Random outcomes are drawn into a variable ahead of each branch. Verilator
        // can split a branch per written variable and would then draw again in each.

        // credit delay line, emptied by the reset like the registers it stands for
        released = 16'd0;
        for (queue = 0; queue < 16; queue = queue + 1) begin
            if (reset || credit_rate == 7'd0) begin
                credit_pending[queue] = 8'd0;
            end else begin
                next = credit_pending[queue] + merge_credit[queue];
                chance = $urandom % 100 < credit_rate;
                if (next != 0 && chance) begin
                    released[queue] = 1'b1;
                    next = next - 1;
                end
                credit_pending[queue] = next;
            end
        end
        credit_released <= released;

        // banks hold a verdict until their side of the link takes it
        offer = offer_valid;
        offer_next = offer_flat;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            chance = $urandom % 100 < offer_rate;
            if (!offer_valid[bank] || offer_ready[bank]) begin
                offer[bank] = 1'b0;
                if (sources_on && chance) begin
                    target = fixed_target ? target_port[bank] : $urandom;
                    queue  = 4*bank + target;
                    offer_next[14*bank +: 14] = {1'b0, bank[1:0], serial[queue], target};
                    offer[bank] = 1'b1;
                    serial[queue] = serial[queue] + 9'd1;
                end
            end
        end
        offer_valid <= offer;
        offer_flat  <= offer_next;

        // parser verdicts have no ready
        parser = 4'd0;
        parser_slot = parser_slot_flat;
        parser_reason = parser_reason_flat;
        for (port = 0; port < 4; port = port + 1) begin
            chance = $urandom % 100 < parser_rate;
            if (parser_hold[port] || (sources_on && chance)) begin
                parser[port] = 1'b1;
                parser_slot[8*port +: 8]   = parser_serial[7:0];
                parser_reason[4*port +: 4] = {1'b1, parser_serial[10:8]};
                parser_serial = parser_serial + 11'd1;
            end
        end
        parser_valid       <= parser;
        parser_slot_flat   <= parser_slot;
        parser_reason_flat <= parser_reason;
    end

    // phase control
    integer failures = 0;
    integer bad = 0;
    integer seed;
    integer errors_before;
    integer sent_before;
    integer delivered_before;
    integer parser_before;
    integer lost_before;
    integer mark [0:3];
    integer mark_out [0:3];

    function integer total(input integer which);
        integer index;
        begin
            total = 0;
            for (index = 0; index < 4; index = index + 1)
                total = total + (which == 0 ? sent[index] : delivered[index]);
        end
    endfunction

    function integer in_flight(input integer dummy);
        integer queue;
        begin
            in_flight = 0;
            for (queue = 0; queue < 16; queue = queue + 1)
                in_flight = in_flight + flight_count[queue] + credit_pending[queue];
        end
    endfunction

    // every test action lands 2 ns after an edge, clear of the model
    task step(input integer count);
        begin
            repeat (count) @(posedge clock);
            #2;
        end
    endtask

    task fail(input string what);
        begin
            $display("FAIL verdict_merge.%0s at cycle %0d: %0s", phase, cycle, what);
            bad = bad + 1;
        end
    endtask

    // nothing that follows a stuck drain can pass, so the run ends here
    task stop(input string what);
        begin
            $display("FAIL verdict_merge.%0s at cycle %0d: %0s", phase, cycle, what);
            $display("result FAIL verdict_merge.%0s: stopped", phase);
            $display("test failed: %0d", failures + 1);
            $finish;
        end
    endtask

    task aim(input [1:0] port0, input [1:0] port1, input [1:0] port2, input [1:0] port3);
        begin
            target_port[0] = port0;
            target_port[1] = port1;
            target_port[2] = port2;
            target_port[3] = port3;
        end
    endtask

    task mark_sent;
        integer index;
        begin
            for (index = 0; index < 4; index = index + 1) begin
                mark[index]     = sent[index];
                mark_out[index] = delivered[index];
            end
        end
    endtask

    // stops every source and waits until all verdicts and credits are home
    task drain;
        integer spent;
        begin
            sources_on  = 1'b0;
            parser_hold = 4'd0;
            spent = 0;
            while ((in_flight(0) != 0 || offer_valid != 4'd0 || parser_valid != 4'd0 || credit_released != 16'd0
                    || merge_credit != 16'd0 || credit_landed != 16'd0) && spent < 10000) begin
                step(1);
                spent = spent + 1;
            end
            step(4);
            if (in_flight(0) != 0 || offer_valid != 4'd0)
                stop($sformatf("%0d verdicts and credits did not come home", in_flight(0)));
        end
    endtask

    task start_phase(input string name);
        begin
            phase = name;
            bad = 0;
            errors_before    = errors;
            sent_before      = total(0);
            delivered_before = total(1);
            parser_before    = parser_sent;
            lost_before      = lost;
        end
    endtask

    task finish_phase;
        integer verdicts;
        begin
            verdicts = total(0) - sent_before + parser_sent - parser_before;
            if (total(1) - delivered_before + lost - lost_before != verdicts)
                fail($sformatf("%0d verdicts sent, %0d delivered and %0d lost in resets", verdicts,
                               total(1) - delivered_before, lost - lost_before));
            if (errors != errors_before || bad != 0) begin
                failures = failures + 1;
                $display("result FAIL verdict_merge.%0s: %0d errors", phase, errors - errors_before + bad);
            end else begin
                $display("result PASS verdict_merge.%0s: %0d bank and %0d parser verdicts, %0d lost in resets", phase,
                         total(0) - sent_before, parser_sent - parser_before, lost - lost_before);
            end
        end
    endtask

    // with a port's output taken by its parser, each idle bank sends exactly 16 verdicts to it
    task check_credits_home;
        integer port, bank;
        begin
            for (port = 0; port < 4; port = port + 1) begin
                drain;
                parser_hold  = 4'd1 << port;
                step(2);
                fixed_target = 1'b1;
                aim(port, port, port, port);
                offer_rate = 7'd100;
                sources_on = 1'b1;
                mark_sent;
                step(60);
                for (bank = 0; bank < 4; bank = bank + 1)
                    if (sent[bank] - mark[bank] != CREDITS || offer_ready[bank] !== 1'b0)
                        fail($sformatf("bank %0d sent %0d verdicts to held port %0d and ready is %b, expected %0d and 0",
                                       bank, sent[bank] - mark[bank], port, offer_ready[bank], CREDITS));
            end
            fixed_target = 1'b0;
            drain;
        end
    endtask

    integer round, segment, port, queue, bank, spent;
    string  violation;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            seed = $urandom(seed);
        if (!$value$plusargs("violation=%s", violation))
            violation = "";
        for (queue = 0; queue < 16; queue = queue + 1) begin
            credits[queue]        = CREDITS;
            issued[queue]         = 0;
            returned[queue]       = 0;
            entry_read[queue]     = 0;
            entry_count[queue]    = 0;
            flight_read[queue]    = 0;
            flight_count[queue]   = 0;
            credit_pending[queue] = 8'd0;
            serial[queue]         = 9'd0;
        end
        for (port = 0; port < 4; port = port + 1) begin
            sent[port]      = 0;
            waits[port]     = 0;
            delivered[port] = 0;
            last_bank[port] = 2'd0;
        end
        aim(0, 1, 2, 3);
        step(4);
        reset = 1'b0;
        step(2);

        // planted violations, each of which the RTL must stop with an error
        if (violation != "") begin
            phase = violation;
            if (violation == "merge_full") begin
                parser_hold = 4'b0001;
                step(2);
                inject_verdict = 1'b1;
                step(DEPTH + 1);
                inject_verdict = 1'b0;
            end else if (violation == "sender_credit") begin
                inject_credit = 16'h0400;
                step(1);
                inject_credit = 16'd0;
            end else begin
                $display("FAIL verdict_merge: unknown violation %0s", violation);
            end
            step(20);
            $display("test failed: the violation %0s did not stop the run", violation);
            $finish;
        end

        // order, loss and repeats under random offers, parser verdicts and credit delays
        start_phase("random_traffic");
        for (segment = 0; segment < 30; segment = segment + 1) begin
            offer_rate   = (segment % 3 == 0) ? 30 : (segment % 3 == 1) ? 70 : 100;
            parser_rate  = (segment % 4 == 0) ? 0 : (segment % 4 == 1) ? 5 : (segment % 4 == 2) ? 30 : 70;
            credit_rate  = (segment % 2 == 0) ? 0 : (segment % 5 == 1) ? 10 : 40;
            fixed_target = segment % 7 == 3;
            aim($urandom, $urandom, $urandom, $urandom);
            sources_on   = 1'b1;
            step(800);
            drain;
        end
        credit_rate  = 7'd0;
        parser_rate  = 7'd0;
        fixed_target = 1'b0;
        finish_phase;

        // every count is back at 16 once the links are idle
        start_phase("credits_home");
        check_credits_home;
        finish_phase;

        // a bank with a port to itself sends in every cycle
        start_phase("own_port");
        fixed_target = 1'b1;
        aim(0, 1, 2, 3);
        offer_rate = 7'd100;
        for (round = 0; round < 2; round = round + 1) begin
            if (round == 1)
                aim(2, 3, 0, 1);
            sources_on = 1'b1;
            step(20);
            mark_sent;
            spent = waits[0] + waits[1] + waits[2] + waits[3];
            step(1000);
            for (bank = 0; bank < 4; bank = bank + 1)
                if (sent[bank] - mark[bank] != 1000 || delivered[bank] - mark_out[bank] != 1000)
                    fail($sformatf("bank %0d sent %0d verdicts and port %0d received %0d in 1000 cycles, expected 1000 each",
                                   bank, sent[bank] - mark[bank], bank, delivered[bank] - mark_out[bank]));
            if (waits[0] + waits[1] + waits[2] + waits[3] != spent)
                fail($sformatf("banks waited for a credit in %0d cycles", waits[0] + waits[1] + waits[2] + waits[3] - spent));
            drain;
        end
        fixed_target = 1'b0;
        finish_phase;

        // four banks that send to one port in every cycle from idle send 19 or 20 verdicts before
        // their first wait and one in four cycles after that
        start_phase("shared_port");
        for (port = 0; port < 4; port = port + 1) begin
            drain;
            fixed_target = 1'b1;
            aim(port, port, port, port);
            offer_rate = 7'd100;
            for (bank = 0; bank < 4; bank = bank + 1) begin
                watch_mark[bank] = sent[bank];
                first_wait[bank] = -1;
            end
            watch = 4'hf;
            sources_on = 1'b1;
            step(200);
            mark_sent;
            step(400);
            $display("info verdict_merge shared_port: port %0d, banks 0 to 3 sent %0d %0d %0d %0d before the first wait",
                     port, first_wait[0], first_wait[1], first_wait[2], first_wait[3]);
            for (bank = 0; bank < 4; bank = bank + 1) begin
                if (first_wait[bank] != 19 && first_wait[bank] != 20)
                    fail($sformatf("bank %0d sent %0d verdicts before its first wait, expected 19 or 20", bank,
                                   first_wait[bank]));
                if (sent[bank] - mark[bank] < 99 || sent[bank] - mark[bank] > 101)
                    fail($sformatf("bank %0d sent %0d verdicts in 400 cycles, expected 100", bank, sent[bank] - mark[bank]));
            end
            if (delivered[port] - mark_out[port] != 400)
                fail($sformatf("port %0d received %0d verdicts in 400 cycles, expected 400", port,
                               delivered[port] - mark_out[port]));
        end
        fixed_target = 1'b0;
        drain;
        finish_phase;

        // parser verdicts take the output ahead of full bank queues
        start_phase("parser_first");
        offer_rate  = 7'd100;
        parser_rate = 7'd60;
        sources_on  = 1'b1;
        step(6000);
        parser_rate = 7'd0;
        drain;
        finish_phase;

        // core resets of the merge and the bank sides in the same cycle, in mid-traffic
        start_phase("reset_in_traffic");
        offer_rate  = 7'd80;
        parser_rate = 7'd10;
        sources_on  = 1'b1;
        for (round = 0; round < 40; round = round + 1) begin
            step(40 + $urandom % 400);
            reset = 1'b1;
            step(1 + $urandom % 3);
            reset = 1'b0;

            // the reset emptied the delay line, so its rate can change now
            credit_rate = (round % 3 == 0) ? 0 : 30;
            #1;
            if (verdict_valid !== 4'd0 || merge_credit !== 16'd0 || link_valid !== 4'd0)
                fail($sformatf("after the reset valid %h credits %h links %h, expected 0", verdict_valid, merge_credit,
                               link_valid));
        end
        credit_rate = 7'd0;
        parser_rate = 7'd0;
        drain;
        check_credits_home;
        $display("info verdict_merge reset_in_traffic: %0d verdicts lost in 40 resets", lost - lost_before);
        if (lost == lost_before)
            fail("no reset met a verdict in flight");
        finish_phase;

        if (credit_faults != 0) begin
            failures = failures + 1;
            $display("result FAIL verdict_merge.never_without_credit: %0d verdicts sent with no credit", credit_faults);
        end else begin
            $display("result PASS verdict_merge.never_without_credit: %0d verdicts", total(0));
        end

        if (failures == 0)
            $display("test passed");
        else
            $display("test failed: %0d", failures);
        $finish;
    end

endmodule

`default_nettype wire
