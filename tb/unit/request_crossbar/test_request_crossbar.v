`default_nettype none
`timescale 1ns / 1ps

module test_request_crossbar;

    localparam DEPTH = 4;
    localparam LIMIT = 12;
    localparam ROOM  = 8;

    reg         clock = 1'b0;
    reg         reset = 1'b1;
    reg  [31:0] cycle = 0;

    always #5 clock = !clock;

    always @(posedge clock)
        cycle <= cycle + 1;

    // parsers
    reg  [3:0]       request_valid = 4'd0;
    reg  [4*212-1:0] request_flat = 0;
    wire [3:0]       request_ready;

    // write registers toward the banks
    wire [3:0]       bank_write;
    wire [1:0]       bank_write_port;
    wire [42:0]      bank_write_fields;
    wire [176:0]     bank_write_payload;

    // banks
    reg  [15:0]      pop_wish = 16'd0;
    reg  [7:0]       payload_port_flat = 8'd0;
    wire [15:0]      head_valid;
    wire [4*172-1:0] head_fields_flat;
    wire [4*177-1:0] head_payload_flat;
    wire [15:0]      head_pop;
    wire [15:0]      queue_credit;
    wire [15:0]      crossbar_credit;

    // planted violations
    reg              inject_write = 1'b0;
    reg  [15:0]      inject_pop = 16'd0;
    reg  [15:0]      inject_credit = 16'd0;

    // disturbed in the middle of a cycle, never at an edge
    reg  [3:0]       disturb_valid = 4'd0;
    reg  [4*212-1:0] disturb_request = 0;
    reg  [15:0]      disturb_credit = 16'd0;
    reg  [15:0]      disturb_pop = 16'd0;
    reg  [7:0]       disturb_port = 8'd0;

    // credit path, straight or through a random delay
    reg  [6:0]       credit_rate = 7'd0;
    reg  [7:0]       credit_pending [0:15];
    reg  [15:0]      credit_released = 16'd0;

    assign crossbar_credit = (credit_rate == 7'd0 ? queue_credit : credit_released) | inject_credit | disturb_credit;
    assign head_pop = (pop_wish & head_valid) | inject_pop | disturb_pop;

    request_crossbar dut (
        .clock              (clock),
        .reset              (reset),
        .request_valid      (request_valid ^ disturb_valid),
        .request_ready      (request_ready),
        .request_flat       (request_flat ^ disturb_request),
        .bank_write         (bank_write),
        .bank_write_port    (bank_write_port),
        .bank_write_fields  (bank_write_fields),
        .bank_write_payload (bank_write_payload),
        .credit_return      (crossbar_credit)
    );

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : side
            request_queues queues (
                .clock         (clock),
                .reset         (reset),
                .write         (bank_write[b] | (b == 0 && inject_write)),
                .write_port    (inject_write ? 2'd0 : bank_write_port),
                .write_fields  (bank_write_fields),
                .write_payload (bank_write_payload),
                .head_valid    (head_valid[4*b +: 4]),
                .head_fields   (head_fields_flat[172*b +: 172]),
                .head_pop      (head_pop[4*b +: 4]),
                .payload_port  (payload_port_flat[2*b +: 2] ^ disturb_port[2*b +: 2]),
                .head_payload  (head_payload_flat[177*b +: 177]),
                .credit_return (queue_credit[4*b +: 4])
            );
        end
    endgenerate

    // knobs
    reg         sources_on = 1'b0;
    reg  [6:0]  offer_rate = 7'd70;
    reg  [6:0]  pop_rate = 7'd40;
    reg  [3:0]  bank_stuck = 4'd0;
    reg  [3:0]  allowed_banks [0:3];
    reg  [1:0]  payload_mode = 2'd0;
    reg         single_pop = 1'b0;

    // error reporting
    integer errors = 0;
    integer printed = 0;
    string  phase = "start";

    task report(input string what, input integer queue, input [211:0] expected, input [211:0] seen);
        begin
            if (printed < LIMIT) begin
                if (queue < 0)
                    $display("FAIL request_crossbar.%0s at cycle %0d: %0s expected %0h seen %0h",
                             phase, cycle, what, expected, seen);
                else
                    $display("FAIL request_crossbar.%0s at cycle %0d, bank %0d port %0d: %0s expected %0h seen %0h",
                             phase, cycle, queue / 4, queue % 4, what, expected, seen);
            end
            printed = printed + 1;
            errors = errors + 1;
        end
    endtask

    task report_count(input string what, input integer queue, input integer expected, input integer seen);
        begin
            if (printed < LIMIT)
                $display("FAIL request_crossbar.%0s at cycle %0d, bank %0d port %0d: %0s expected %0d seen %0d",
                         phase, cycle, queue / 4, queue % 4, what, expected, seen);
            printed = printed + 1;
            errors = errors + 1;
        end
    endtask

    function [863:0] random_wide(input integer dummy);
        integer word;
        begin
            for (word = 0; word < 27; word = word + 1)
                random_wide[32*word +: 32] = $urandom;
        end
    endfunction

    // fingerprint, hold buffer slot, key port and set
    function [42:0] fields_of(input [211:0] request);
        fields_of = {request[211:197], request[196:189], request[21:20], request[17:0]};
    endfunction

    // key to hold buffer slot
    function [176:0] payload_of(input [211:0] request);
        payload_of = request[196:20];
    endfunction

    // ready depends on no input, and the heads and credits move only at an edge
    reg [3:0]   ready_before;
    reg [15:0]  valid_before;
    reg [687:0] fields_before;
    reg [707:0] payload_before;
    reg [15:0]  credit_before;

    always @(negedge clock) begin
        ready_before    = request_ready;
        valid_before    = head_valid;
        fields_before   = head_fields_flat;
        payload_before  = head_payload_flat;
        credit_before   = queue_credit;
        disturb_valid   = $urandom;
        disturb_request = random_wide(0);
        disturb_credit  = $urandom;
        disturb_pop     = $urandom;
        disturb_port    = $urandom;
        #1;
        if (request_ready !== ready_before)
            report("request_ready moved with an input", -1, ready_before, request_ready);
        if (head_valid !== valid_before || head_fields_flat !== fields_before)
            report("head_valid or head_fields moved with an input", -1, valid_before, head_valid);
        if (head_payload_flat !== payload_before || queue_credit !== credit_before)
            report("head_payload or credit_return moved with an input", -1, credit_before, queue_credit);
        disturb_valid   = 4'd0;
        disturb_request = 0;
        disturb_credit  = 16'd0;
        disturb_pop     = 16'd0;
        disturb_port    = 8'd0;
    end

    // crossbar model
    reg  [3:0]   staged = 4'd0;
    reg  [211:0] staged_request [0:3];
    reg  [1:0]   turn = 2'd0;
    integer      credits [0:15];
    reg  [15:0]  credit_landed = 16'd0;
    reg  [3:0]   expect_write = 4'd0;
    reg  [1:0]   expect_port;
    reg  [211:0] expect_request;
    integer      handshake_cycle [0:3];

    // request queue model
    reg  [3:0]   landed = 4'd0;
    reg  [1:0]   landed_port [0:3];
    reg  [42:0]  landed_fields [0:3];
    reg  [176:0] landed_payload [0:3];
    reg  [42:0]  entry_fields [0:16*DEPTH-1];
    reg  [176:0] entry_payload [0:16*DEPTH-1];
    integer      entry_read [0:15];
    integer      entry_count [0:15];
    reg  [15:0]  expect_credit = 16'd0;
    reg  [3:0]   payload_pending = 4'd0;
    reg  [176:0] payload_expected [0:3];

    // requests taken from each port for each bank, in order
    reg  [211:0] flight [0:16*ROOM-1];
    integer      flight_read [0:15];
    integer      flight_count [0:15];

    // tallies
    integer      taken [0:3];
    integer      popped = 0;
    integer      lost = 0;
    integer      lost_in_transit = 0;
    integer      payload_reads = 0;
    integer      credit_faults = 0;
    integer      outstanding [0:15];
    integer      writes = 0;
    integer      arrival [0:15];
    integer      write_idle = 0;
    reg          started = 1'b0;

    reg  [31:0]  serial [0:3];

    function [211:0] make_request(input integer port, input [31:0] number, input [1:0] target);
        reg [211:0] value;
        begin
            value = random_wide(0);
            value[19:18] = target;
            value[57:24] = {port[1:0], number};
            make_request = value;
        end
    endfunction

    always @(posedge clock) begin : model
        integer     queue, port, bank, position, next;
        reg [3:0]   take;
        reg [1:0]   target;
        reg [211:0] request;
        reg [1:0]   name;
        reg         chance;
        reg [15:0]  released;
        reg [3:0]   offer;
        reg [847:0] offer_flat;
        reg [15:0]  wish;
        reg [7:0]   names;

        // outputs against the model
        if (started) begin
            for (port = 0; port < 4; port = port + 1)
                if (request_ready[port] !== (!reset && !staged[port]))
                    report($sformatf("request_ready of port %0d while its staging register is empty", port), -1,
                           !reset && !staged[port], request_ready[port]);
            if (bank_write !== expect_write) begin
                report("bank_write", -1, expect_write, bank_write);
            end else if (bank_write != 4'd0) begin
                if (bank_write_port !== expect_port)
                    report("bank_write_port", -1, expect_port, bank_write_port);
                if (bank_write_fields !== fields_of(expect_request))
                    report("bank_write_fields", -1, fields_of(expect_request), bank_write_fields);
                if (bank_write_payload !== payload_of(expect_request))
                    report("bank_write_payload", -1, payload_of(expect_request), bank_write_payload);
            end
            if (queue_credit !== expect_credit)
                report("credit_return one cycle after each pop", -1, expect_credit, queue_credit);
            for (queue = 0; queue < 16; queue = queue + 1) begin
                if (head_valid[queue] !== (entry_count[queue] != 0))
                    report("head_valid with requests queued", queue, entry_count[queue], head_valid[queue]);
                else if (head_valid[queue]
                         && head_fields_flat[43*queue +: 43] !== entry_fields[DEPTH*queue + entry_read[queue]])
                    report("head_fields", queue, entry_fields[DEPTH*queue + entry_read[queue]],
                           head_fields_flat[43*queue +: 43]);
            end
            for (bank = 0; bank < 4; bank = bank + 1) begin
                if (payload_pending[bank]) begin
                    payload_reads = payload_reads + 1;
                    if (head_payload_flat[177*bank +: 177] !== payload_expected[bank])
                        report("head_payload a cycle after payload_port", 4*bank + payload_port_flat[2*bank +: 2],
                               payload_expected[bank], head_payload_flat[177*bank +: 177]);
                end
            end
        end
        started = started || reset;

        // payload named in this cycle, read in the next
        for (bank = 0; bank < 4; bank = bank + 1) begin
            queue = 4*bank + payload_port_flat[2*bank +: 2];
            payload_pending[bank]  = !reset && entry_count[queue] != 0;
            payload_expected[bank] = entry_payload[DEPTH*queue + entry_read[queue]];
        end

        if (reset) begin
            if (expect_write != 4'd0 || landed != 4'd0)
                lost_in_transit = lost_in_transit + 1;
            for (queue = 0; queue < 16; queue = queue + 1) begin
                lost = lost + flight_count[queue];
                flight_count[queue] = 0;
                entry_count[queue]  = 0;
                credits[queue]      = DEPTH;
                outstanding[queue]  = 0;
            end
            staged        = 4'd0;
            turn          = 2'd0;
            credit_landed = 16'd0;
            expect_write  = 4'd0;
            landed        = 4'd0;
            expect_credit = 16'd0;
        end else begin
            // writes against the credits returned so far, from the crossbar's ports alone
            for (queue = 0; queue < 16; queue = queue + 1)
                outstanding[queue] = outstanding[queue] - crossbar_credit[queue];
            for (bank = 0; bank < 4; bank = bank + 1) begin
                if (bank_write[bank] === 1'b1) begin
                    queue = 4*bank + bank_write_port;
                    outstanding[queue] = outstanding[queue] + 1;
                    writes = writes + 1;
                    if (outstanding[queue] > DEPTH) begin
                        report_count("a request sent with no credit for its queue, outstanding", queue, DEPTH,
                               outstanding[queue]);
                        credit_faults = credit_faults + 1;
                    end
                end
            end

            // pops, then the write landed in the cycle before
            for (queue = 0; queue < 16; queue = queue + 1) begin
                expect_credit[queue] = head_pop[queue];
                if (head_pop[queue]) begin
                    if (entry_count[queue] == 0) begin
                        report_count("pop of an empty queue", queue, 0, 1);
                    end else begin
                        if (flight_count[queue] == 0) begin
                            report("a head popped that no port sent", queue, 0, head_fields_flat[43*queue +: 43]);
                        end else begin
                            request = flight[ROOM*queue + flight_read[queue]];
                            if (head_fields_flat[43*queue +: 43] !== fields_of(request))
                                report("popped head out of order or changed", queue, fields_of(request),
                                       head_fields_flat[43*queue +: 43]);
                            flight_read[queue]  = (flight_read[queue] + 1) % ROOM;
                            flight_count[queue] = flight_count[queue] - 1;
                        end
                        entry_read[queue]  = (entry_read[queue] + 1) % DEPTH;
                        entry_count[queue] = entry_count[queue] - 1;
                        popped = popped + 1;
                    end
                end
            end
            for (bank = 0; bank < 4; bank = bank + 1) begin
                if (landed[bank]) begin
                    queue = 4*bank + landed_port[bank];
                    if (entry_count[queue] == DEPTH) begin
                        report_count("write into a full queue", queue, DEPTH, DEPTH + 1);
                    end else begin
                        position = DEPTH*queue + (entry_read[queue] + entry_count[queue]) % DEPTH;
                        entry_fields[position]  = landed_fields[bank];
                        entry_payload[position] = landed_payload[bank];
                        entry_count[queue] = entry_count[queue] + 1;
                    end
                end
            end

            // turn of one staging register, against the counts alone
            take = 4'd0;
            if (staged[turn]) begin
                target = staged_request[turn][19:18];
                queue  = 4*target + turn;
                if (credits[queue] > 0) begin
                    take[turn] = 1'b1;
                    credits[queue] = credits[queue] - 1;
                    // a request alone in flight to its queue shows as the head two edges after the take
                    if (flight_count[queue] == 1) begin
                        position = cycle - handshake_cycle[turn] + 2;
                        arrival[position > 15 ? 15 : position] = arrival[position > 15 ? 15 : position] + 1;
                    end
                end
            end
            expect_write   = take != 4'd0 ? 4'd1 << staged_request[turn][19:18] : 4'd0;
            expect_port    = turn;
            expect_request = staged_request[turn];
            if (expect_write == 4'd0)
                write_idle = write_idle + 1;
            for (queue = 0; queue < 16; queue = queue + 1) begin
                if (credit_landed[queue]) begin
                    credits[queue] = credits[queue] + 1;
                    if (credits[queue] > DEPTH)
                        report_count("credit count above four", queue, DEPTH, credits[queue]);
                end
            end
            credit_landed = crossbar_credit;

            // handshakes
            for (port = 0; port < 4; port = port + 1) begin
                if (take[port]) begin
                    staged[port] = 1'b0;
                end else if (request_valid[port] && !staged[port]) begin
                    request = request_flat[212*port +: 212];
                    staged[port] = 1'b1;
                    staged_request[port] = request;
                    handshake_cycle[port] = cycle;
                    taken[port] = taken[port] + 1;
                    queue = 4*request[19:18] + port;
                    if (flight_count[queue] == ROOM) begin
                        report_count("requests in flight beyond the bench's room", queue, ROOM, ROOM + 1);
                    end else begin
                        flight[ROOM*queue + (flight_read[queue] + flight_count[queue]) % ROOM] = request;
                        flight_count[queue] = flight_count[queue] + 1;
                    end
                end
            end
            turn = turn + 2'd1;

            // queue landing registers
            for (bank = 0; bank < 4; bank = bank + 1) begin
                landed[bank]         = bank_write[bank] | (bank == 0 && inject_write);
                landed_port[bank]    = inject_write ? 2'd0 : bank_write_port;
                landed_fields[bank]  = bank_write_fields;
                landed_payload[bank] = bank_write_payload;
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
                next = credit_pending[queue] + queue_credit[queue];
                chance = $urandom % 100 < credit_rate;
                if (next != 0 && chance) begin
                    released[queue] = 1'b1;
                    next = next - 1;
                end
                credit_pending[queue] = next;
            end
        end
        credit_released <= released;

        // parsers hold a request until it is taken
        offer = request_valid;
        offer_flat = request_flat;
        for (port = 0; port < 4; port = port + 1) begin
            chance = $urandom % 100 < offer_rate;
            if (!request_valid[port] || (request_ready[port] && !reset)) begin
                offer[port] = 1'b0;
                if (sources_on && allowed_banks[port] != 4'd0 && chance) begin
                    target = $urandom;
                    while (!allowed_banks[port][target])
                        target = $urandom;
                    offer_flat[212*port +: 212] = make_request(port, serial[port], target);
                    offer[port] = 1'b1;
                    serial[port] = serial[port] + 1;
                end
            end
        end
        request_valid <= offer;
        request_flat  <= offer_flat;

        // banks pop at random, one head a cycle when single_pop is set, and name a port for the payload
        wish  = 16'd0;
        names = payload_port_flat;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            name = names[2*bank +: 2];
            case (payload_mode)
                2'd0:    name = $urandom;
                2'd1:    name = name + 2'd1;
                2'd2:    name = name;
                default: if ($urandom % 8 == 0) name = $urandom;
            endcase
            chance = $urandom % 100 < pop_rate;
            if (single_pop) begin
                if (!bank_stuck[bank] && chance)
                    wish[4*bank + name] = 1'b1;
            end else begin
                for (port = 0; port < 4; port = port + 1)
                    wish[4*bank + port] = !bank_stuck[bank] && $urandom % 100 < pop_rate;
            end
            names[2*bank +: 2] = name;
        end
        pop_wish          <= wish;
        payload_port_flat <= names;
    end

    // phase control
    integer failures = 0;
    integer bad = 0;
    integer seed;
    integer errors_before;
    integer taken_before;
    integer popped_before;
    integer lost_before;
    integer mark [0:3];

    function integer taken_total(input integer dummy);
        taken_total = taken[0] + taken[1] + taken[2] + taken[3];
    endfunction

    function integer in_flight(input integer dummy);
        integer queue;
        begin
            in_flight = 0;
            for (queue = 0; queue < 16; queue = queue + 1)
                in_flight = in_flight + flight_count[queue];
        end
    endfunction

    function integer credits_out(input integer dummy);
        integer queue;
        begin
            credits_out = 0;
            for (queue = 0; queue < 16; queue = queue + 1)
                credits_out = credits_out + credit_pending[queue];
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
            $display("FAIL request_crossbar.%0s at cycle %0d: %0s", phase, cycle, what);
            bad = bad + 1;
        end
    endtask

    // nothing that follows a stuck drain can pass, so the run ends here
    task stop(input string what);
        begin
            $display("FAIL request_crossbar.%0s at cycle %0d: %0s", phase, cycle, what);
            $display("result FAIL request_crossbar.%0s: stopped", phase);
            $display("test failed: %0d", failures + 1);
            $finish;
        end
    endtask

    task set_allowed(input [3:0] port0, input [3:0] port1, input [3:0] port2, input [3:0] port3);
        begin
            allowed_banks[0] = port0;
            allowed_banks[1] = port1;
            allowed_banks[2] = port2;
            allowed_banks[3] = port3;
        end
    endtask

    task mark_taken;
        integer port;
        begin
            for (port = 0; port < 4; port = port + 1)
                mark[port] = taken[port];
        end
    endtask

    // stops the parsers and lets every bank pop until all queues and credits are home
    task drain;
        integer spent;
        begin
            sources_on = 1'b0;
            bank_stuck = 4'd0;
            single_pop = 1'b0;
            pop_rate   = 7'd60;
            spent = 0;
            while ((in_flight(0) != 0 || request_valid != 4'd0 || credits_out(0) != 0 || credit_released != 16'd0
                    || queue_credit != 16'd0 || credit_landed != 16'd0) && spent < 10000) begin
                step(1);
                spent = spent + 1;
            end
            step(4);
            if (in_flight(0) != 0 || request_valid != 4'd0 || head_valid != 16'd0 || credits_out(0) != 0)
                stop($sformatf("%0d requests and %0d credits did not come home", in_flight(0), credits_out(0)));
        end
    endtask

    task start_phase(input string name);
        begin
            phase = name;
            bad = 0;
            errors_before = errors;
            taken_before  = taken_total(0);
            popped_before = popped;
            lost_before   = lost;
        end
    endtask

    task finish_phase;
        integer requests;
        begin
            requests = taken_total(0) - taken_before;
            if (popped - popped_before + lost - lost_before != requests)
                fail($sformatf("%0d requests taken, %0d popped and %0d lost in resets", requests,
                               popped - popped_before, lost - lost_before));
            if (errors != errors_before || bad != 0) begin
                failures = failures + 1;
                $display("result FAIL request_crossbar.%0s: %0d errors", phase, errors - errors_before + bad);
            end else begin
                $display("result PASS request_crossbar.%0s: %0d requests, %0d popped, %0d lost in resets", phase,
                         requests, popped - popped_before, lost - lost_before);
            end
        end
    endtask

    // with every bank stopped, each port's queue at each bank takes exactly four requests
    // and its staging register a fifth
    task check_credits_home;
        integer target, port;
        begin
            for (target = 0; target < 4; target = target + 1) begin
                drain;
                bank_stuck = 4'hf;
                set_allowed(4'd1 << target, 4'd1 << target, 4'd1 << target, 4'd1 << target);
                offer_rate = 7'd100;
                sources_on = 1'b1;
                mark_taken;
                step(80);
                for (port = 0; port < 4; port = port + 1)
                    if (taken[port] - mark[port] != DEPTH + 1 || request_ready[port] !== 1'b0
                        || head_valid[4*target + port] !== 1'b1)
                        fail($sformatf("port %0d took %0d requests for stopped bank %0d and ready is %b, expected %0d and 0",
                                       port, taken[port] - mark[port], target, request_ready[port], DEPTH + 1));
            end
            set_allowed(4'hf, 4'hf, 4'hf, 4'hf);
            drain;
        end
    endtask

    integer round, segment, port, queue, spent, stuck;
    integer window;
    string  violation;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            seed = $urandom(seed);
        if (!$value$plusargs("violation=%s", violation))
            violation = "";
        for (port = 0; port < 4; port = port + 1) begin
            serial[port] = 0;
            taken[port]  = 0;
        end
        for (queue = 0; queue < 16; queue = queue + 1) begin
            credits[queue]        = DEPTH;
            entry_read[queue]     = 0;
            entry_count[queue]    = 0;
            flight_read[queue]    = 0;
            flight_count[queue]   = 0;
            credit_pending[queue] = 8'd0;
            outstanding[queue]    = 0;
            arrival[queue]        = 0;
        end
        set_allowed(4'hf, 4'hf, 4'hf, 4'hf);
        step(4);
        reset = 1'b0;
        step(2);

        // planted violations, each of which the RTL must stop with an error
        if (violation != "") begin
            phase = violation;
            if (violation == "credit_count") begin
                inject_credit = 16'h0020;
                step(1);
                inject_credit = 16'd0;
            end else if (violation == "queue_full") begin
                bank_stuck   = 4'hf;
                inject_write = 1'b1;
                step(DEPTH + 1);
                inject_write = 1'b0;
            end else if (violation == "empty_pop") begin
                inject_pop = 16'h0100;
                step(1);
                inject_pop = 16'd0;
            end else begin
                $display("FAIL request_crossbar: unknown violation %0s", violation);
            end
            step(20);
            $display("test failed: the violation %0s did not stop the run", violation);
            $finish;
        end

        // order, loss and repeats under random offers, pops, payload names and credit delays
        start_phase("random_traffic");
        sources_on = 1'b1;
        for (segment = 0; segment < 36; segment = segment + 1) begin
            payload_mode = segment % 4;
            single_pop   = segment % 5 >= 3;
            offer_rate   = (segment % 4 == 0) ? 20 : 80;
            pop_rate     = (segment % 3 == 0) ? 15 : (segment % 3 == 1) ? 40 : 90;
            credit_rate  = (segment % 2 == 0) ? 0 : (segment % 6 == 1) ? 10 : 40;
            sources_on   = 1'b1;
            step(600);
            drain;
        end
        credit_rate = 7'd0;
        finish_phase;

        // every count is back at four once the links are idle
        start_phase("credits_home");
        check_credits_home;
        credit_rate = 7'd30;
        offer_rate  = 7'd90;
        pop_rate    = 7'd25;
        sources_on  = 1'b1;
        step(4000);
        drain;
        credit_rate = 7'd0;
        check_credits_home;
        finish_phase;

        // a lone request reaches its head three to six edges after the handshake
        start_phase("arrival_window");
        for (round = 0; round < 16; round = round + 1)
            arrival[round] = 0;
        offer_rate = 7'd8;
        pop_rate   = 7'd100;
        sources_on = 1'b1;
        step(6000);
        drain;
        $display("info request_crossbar arrival_window: lone requests at their head 3, 4, 5 and 6 edges after the handshake: %0d %0d %0d %0d",
                 arrival[3], arrival[4], arrival[5], arrival[6]);
        for (round = 0; round < 16; round = round + 1)
            if ((round >= 3 && round <= 6) ? arrival[round] < 20 : arrival[round] != 0)
                fail($sformatf("%0d lone requests at their head %0d edges after the handshake", arrival[round], round));
        finish_phase;

        // banks that pop every head as it arrives let every port take a request in every turn
        start_phase("full_rate");
        for (round = 0; round < 5; round = round + 1) begin
            offer_rate = 7'd100;
            pop_rate   = 7'd100;
            if (round < 4)
                set_allowed(4'd1 << round, 4'd1 << round, 4'd1 << round, 4'd1 << round);
            else
                set_allowed(4'hf, 4'hf, 4'hf, 4'hf);
            sources_on = 1'b1;
            step(40);
            mark_taken;
            window = write_idle;
            step(400);
            for (port = 0; port < 4; port = port + 1)
                if (taken[port] - mark[port] < 99)
                    fail($sformatf("port %0d took %0d requests in 400 cycles, expected 100", port, taken[port] - mark[port]));
            if (write_idle != window)
                fail($sformatf("the write registers stood empty in %0d of 400 cycles, banks allowed %h %h %h %h",
                               write_idle - window, allowed_banks[0], allowed_banks[1], allowed_banks[2],
                               allowed_banks[3]));
            drain;
        end
        set_allowed(4'hf, 4'hf, 4'hf, 4'hf);
        finish_phase;

        // a stopped bank holds only the ports whose staged request waits for it
        start_phase("stuck_bank");
        for (round = 0; round < 4; round = round + 1) begin
            stuck = (round + 1) % 4;
            bank_stuck = 4'd1 << stuck;
            set_allowed(4'hf & ~bank_stuck, 4'hf & ~bank_stuck, 4'hf & ~bank_stuck, 4'hf & ~bank_stuck);
            allowed_banks[round] = bank_stuck;
            offer_rate = 7'd100;
            pop_rate   = 7'd50;
            sources_on = 1'b1;
            step(100);
            mark_taken;
            step(400);
            for (port = 0; port < 4; port = port + 1) begin
                if (port == round) begin
                    if (taken[port] != mark[port] || request_ready[port] !== 1'b0 || entry_count[4*stuck + port] != DEPTH)
                        fail($sformatf("port %0d took %0d requests with bank %0d stopped, expected none and a full queue",
                                       port, taken[port] - mark[port], stuck));
                end else if (taken[port] - mark[port] < 40) begin
                    fail($sformatf("port %0d took %0d requests while port %0d waited, expected at least 40",
                                   port, taken[port] - mark[port], round));
                end
            end
            bank_stuck = 4'd0;
            mark_taken;
            step(40);
            if (taken[round] == mark[round])
                fail($sformatf("port %0d took nothing after bank %0d popped again", round, stuck));
            drain;
        end
        set_allowed(4'hf, 4'hf, 4'hf, 4'hf);
        finish_phase;

        // core resets in mid-traffic, many of them with a request on its way to a queue
        start_phase("reset_in_traffic");
        offer_rate = 7'd80;
        pop_rate   = 7'd30;
        sources_on = 1'b1;
        spent = lost_in_transit;
        for (round = 0; round < 40; round = round + 1) begin
            payload_mode = round % 4;
            step(40 + $urandom % 400);
            reset = 1'b1;
            step(1 + $urandom % 3);
            reset = 1'b0;

            // the reset emptied the delay line, so its rate can change now
            credit_rate = (round % 3 == 0) ? 0 : 30;
            #1;
            if (request_ready !== 4'hf || head_valid !== 16'd0 || bank_write !== 4'd0 || queue_credit !== 16'd0)
                fail($sformatf("after the reset ready %h heads %h writes %h credits %h, expected f, 0, 0 and 0",
                               request_ready, head_valid, bank_write, queue_credit));
        end
        credit_rate = 7'd0;
        drain;
        check_credits_home;
        $display("info request_crossbar reset_in_traffic: %0d requests lost in 40 resets, %0d resets met a request between the crossbar and a queue",
                 lost - lost_before, lost_in_transit - spent);
        if (lost_in_transit - spent < 5)
            fail("fewer than five resets met a request between the crossbar and a queue");
        finish_phase;

        if (credit_faults != 0) begin
            failures = failures + 1;
            $display("result FAIL request_crossbar.never_without_credit: %0d of %0d requests sent with no credit",
                     credit_faults, writes);
        end else begin
            $display("result PASS request_crossbar.never_without_credit: %0d requests", writes);
        end
        if (payload_reads < 10000) begin
            failures = failures + 1;
            $display("result FAIL request_crossbar.payload_reads: %0d checked, at least 10000 needed", payload_reads);
        end else begin
            $display("result PASS request_crossbar.payload_reads: %0d checked", payload_reads);
        end

        if (failures == 0)
            $display("test passed");
        else
            $display("test failed: %0d", failures);
        $finish;
    end

endmodule

`default_nettype wire
