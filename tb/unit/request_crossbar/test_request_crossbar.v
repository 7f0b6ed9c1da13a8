`default_nettype none
`timescale 1ns / 1ps

module test_request_crossbar;

    localparam DEPTH = 4;
    localparam LIMIT = 12;

    // check classes
    localparam CHECK_READY   = 0;
    localparam CHECK_INPUTS  = 1;
    localparam CHECK_HEAD    = 2;
    localparam CHECK_FIELDS  = 3;
    localparam CHECK_PAYLOAD = 4;
    localparam CHECK_WINDOW  = 5;
    localparam CHECKS        = 6;

    reg         clock = 1'b0;
    reg         reset = 1'b1;
    reg  [31:0] cycle = 0;

    always #5 clock = !clock;

    always @(posedge clock)
        cycle <= cycle + 1;

    reg  [3:0]       request_valid = 4'd0;
    reg  [4*212-1:0] request_flat = 0;
    reg  [15:0]      pop_wish = 16'd0;
    reg  [4*2-1:0]   payload_port_flat = 8'd0;
    wire [3:0]       request_ready;
    wire [15:0]      head_valid;
    wire [16*43-1:0] head_fields_flat;
    wire [4*177-1:0] head_payload_flat;

    // disturbed in the middle of a cycle, never at an edge
    reg  [3:0]       disturb_valid = 4'd0;
    reg  [4*212-1:0] disturb_request = 0;
    reg  [15:0]      disturb_pop = 16'd0;
    reg  [4*2-1:0]   disturb_port = 8'd0;

    wire [15:0] head_pop = (pop_wish & head_valid & {16{!reset}}) ^ disturb_pop;

    request_crossbar dut (
        .clock             (clock),
        .reset             (reset),
        .request_valid     (request_valid ^ disturb_valid),
        .request_ready     (request_ready),
        .request_flat      (request_flat ^ disturb_request),
        .head_valid        (head_valid),
        .head_fields_flat  (head_fields_flat),
        .head_pop          (head_pop),
        .payload_port_flat (payload_port_flat ^ disturb_port),
        .head_payload_flat (head_payload_flat)
    );

    // knobs
    reg  [6:0]  offer_rate = 70;
    reg  [6:0]  pop_rate = 40;
    reg  [3:0]  bank_stuck = 4'd0;
    reg  [3:0]  allowed_banks [0:3];
    reg  [1:0]  payload_mode = 2'd0;
    reg         sources_on = 1'b0;

    // error reporting
    integer errors [0:CHECKS-1];
    integer checks [0:CHECKS-1];
    integer printed = 0;
    string  phase = "start";

    task report(input integer check, input integer port, input integer bank, input string what,
                input [211:0] expected, input [211:0] seen);
        begin
            if (printed < LIMIT) begin
                if (bank < 0)
                    $display("FAIL request_crossbar.%0s at cycle %0d, port %0d: %0s expected %0h seen %0h",
                             phase, cycle, port, what, expected, seen);
                else
                    $display("FAIL request_crossbar.%0s at cycle %0d, port %0d bank %0d: %0s expected %0h seen %0h",
                             phase, cycle, port, bank, what, expected, seen);
            end
            printed = printed + 1;
            errors[check] = errors[check] + 1;
        end
    endtask

    function [863:0] random_wide(input integer dummy);
        integer word;
        begin
            for (word = 0; word < 27; word = word + 1)
                random_wide[32*word +: 32] = $urandom;
        end
    endfunction

    // ready must not follow any input but the reset
    reg [3:0] ready_before;

    always @(negedge clock) begin
        ready_before    = request_ready;
        disturb_valid   = $urandom;
        disturb_request = random_wide(0);
        disturb_pop     = $urandom;
        disturb_port    = $urandom;
        #1;
        checks[CHECK_INPUTS] = checks[CHECK_INPUTS] + 1;
        if (request_ready !== ready_before)
            report(CHECK_INPUTS, 0, -1, "request_ready moved with the inputs", ready_before, request_ready);
        disturb_valid   = 4'd0;
        disturb_request = 0;
        disturb_pop     = 16'd0;
        disturb_port    = 8'd0;
    end

    // sources
    reg  [31:0] serial [0:3];

    function [211:0] make_request(input integer port, input [31:0] number, input [1:0] bank);
        reg [211:0] value;
        begin
            value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            value[19:18] = bank;
            value[57:24] = {port[1:0], number};
            make_request = value;
        end
    endfunction

    // a source keeps its request through a reset, so one waits in the first cycle after it
    always @(posedge clock) begin : sources
        integer     port;
        reg [1:0]   bank;
        reg [211:0] fresh;
        for (port = 0; port < 4; port = port + 1) begin
            if (!request_valid[port] || (request_ready[port] && !reset)) begin
                if (sources_on && allowed_banks[port] != 4'd0 && $urandom % 100 < offer_rate) begin
                    bank = $urandom;
                    while (!allowed_banks[port][bank])
                        bank = $urandom;
                    fresh = make_request(port, serial[port], bank);
                    serial[port] = serial[port] + 1;
                    request_flat[212*port +: 212] <= fresh;
                    request_valid[port] <= 1'b1;
                end else begin
                    request_valid[port] <= 1'b0;
                end
            end
        end
    end

    // banks
    always @(posedge clock) begin : banks
        integer   bank, port;
        reg [1:0] name;
        reg [3:0] present;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            name = payload_port_flat[2*bank +: 2];
            case (payload_mode)
                2'd0: name = $urandom;
                2'd1: name = name + 1 + $urandom % 3;
                2'd2: begin
                    present = head_valid[4*bank +: 4];
                    name = $urandom;
                    if (present != 4'd0)
                        while (!present[name])
                            name = $urandom;
                end
                default: if ($urandom % 10 == 0) name = $urandom;
            endcase
            payload_port_flat[2*bank +: 2] <= name;

            // in mode 2 a bank pops only the head it names, as a granting bank does
            for (port = 0; port < 4; port = port + 1) begin
                if (bank_stuck[bank])
                    pop_wish[4*bank + port] <= 1'b0;
                else if (payload_mode == 2'd2)
                    pop_wish[4*bank + port] <= port == name && $urandom % 100 < pop_rate;
                else
                    pop_wish[4*bank + port] <= $urandom % 100 < pop_rate;
            end
        end
    end

    // reference model
    reg  [211:0] model_entry [0:16*DEPTH-1];
    integer      model_read [0:15];
    integer      model_count [0:15];
    integer      count_before [0:15];
    reg  [3:0]   staged = 4'd0;
    reg  [211:0] staged_request [0:3];
    reg  [1:0]   turn = 2'd0;
    reg          writing = 1'b0;
    integer      write_queue;
    reg  [211:0] write_entry;

    reg  [3:0]   payload_pending = 4'd0;
    reg  [176:0] payload_expected [0:3];
    reg  [1:0]   payload_named [0:3];
    integer      reads_by_mode [0:3];

    reg  [15:0]  window_waiting = 16'd0;
    reg  [31:0]  window_take [0:15];
    integer      latency_seen [0:31];

    integer      taken [0:3];
    integer      pops = 0;
    integer      discarded = 0;
    integer      writes_discarded = 0;

    // fingerprint, hold buffer slot, key port and set
    function [42:0] fields_of(input [211:0] request);
        fields_of = {request[211:197], request[196:189], request[21:20], request[17:0]};
    endfunction

    // key to hold buffer slot
    function [176:0] payload_of(input [211:0] request);
        payload_of = request[196:20];
    endfunction

    always @(posedge clock) begin : model
        integer     queue, port, bank, position, latency;
        reg [211:0] head;
        reg [1:0]   name;
        reg [211:0] request;

        // payload named in the previous cycle
        for (bank = 0; bank < 4; bank = bank + 1) begin
            if (payload_pending[bank]) begin
                checks[CHECK_PAYLOAD] = checks[CHECK_PAYLOAD] + 1;
                if (head_payload_flat[177*bank +: 177] !== payload_expected[bank])
                    report(CHECK_PAYLOAD, payload_named[bank], bank, "head_payload",
                           payload_expected[bank], head_payload_flat[177*bank +: 177]);
            end
        end
        payload_pending = 4'd0;

        if (reset) begin
            checks[CHECK_READY] = checks[CHECK_READY] + 1;
            if (request_ready !== 4'd0)
                report(CHECK_READY, 0, -1, "request_ready in reset", 0, request_ready);
            for (port = 0; port < 4; port = port + 1)
                if (staged[port])
                    discarded = discarded + 1;
            if (writing) begin
                discarded = discarded + 1;
                writes_discarded = writes_discarded + 1;
            end
            for (queue = 0; queue < 16; queue = queue + 1) begin
                discarded = discarded + model_count[queue];
                model_count[queue] = 0;
                model_read[queue]  = 0;
            end
            staged         = 4'd0;
            writing        = 1'b0;
            turn           = 2'd0;
            window_waiting = 16'd0;
        end else begin
            // ready rule
            for (port = 0; port < 4; port = port + 1) begin
                checks[CHECK_READY] = checks[CHECK_READY] + 1;
                if (request_ready[port] !== !staged[port])
                    report(CHECK_READY, port, -1, "request_ready", !staged[port], request_ready[port]);
            end

            // arrival window
            for (queue = 0; queue < 16; queue = queue + 1) begin
                if (window_waiting[queue]) begin
                    latency = cycle - window_take[queue];
                    if (head_valid[queue] === 1'b1 || latency >= 6) begin
                        checks[CHECK_WINDOW] = checks[CHECK_WINDOW] + 1;
                        window_waiting[queue] = 1'b0;
                        if (head_valid[queue] !== 1'b1)
                            report(CHECK_WINDOW, queue % 4, queue / 4, "no head six cycles after the take", 1, 0);
                        else if (latency < 3)
                            report(CHECK_WINDOW, queue % 4, queue / 4, "cycles from take to head at least", 3, latency);
                        else
                            latency_seen[8*(queue % 4) + latency] = latency_seen[8*(queue % 4) + latency] + 1;
                    end
                end
            end

            // heads and their field words
            for (queue = 0; queue < 16; queue = queue + 1) begin
                checks[CHECK_HEAD] = checks[CHECK_HEAD] + 1;
                if (head_valid[queue] !== (model_count[queue] != 0)) begin
                    report(CHECK_HEAD, queue % 4, queue / 4, "head_valid with entries queued", model_count[queue],
                           head_valid[queue]);
                end else if (model_count[queue] != 0) begin
                    head = model_entry[DEPTH*queue + model_read[queue]];
                    checks[CHECK_FIELDS] = checks[CHECK_FIELDS] + 1;
                    if (head_fields_flat[43*queue +: 43] !== fields_of(head))
                        report(CHECK_FIELDS, queue % 4, queue / 4, "head_fields", fields_of(head),
                               head_fields_flat[43*queue +: 43]);
                end
                count_before[queue] = model_count[queue];
            end

            // payload named in this cycle
            for (bank = 0; bank < 4; bank = bank + 1) begin
                name  = payload_port_flat[2*bank +: 2];
                queue = 4*bank + name;
                payload_named[bank] = name;
                if (model_count[queue] != 0) begin
                    payload_pending[bank]  = 1'b1;
                    payload_expected[bank] = payload_of(model_entry[DEPTH*queue + model_read[queue]]);
                    reads_by_mode[payload_mode] = reads_by_mode[payload_mode] + 1;
                end
            end

            // write taken in the previous turn
            if (writing) begin
                position = (model_read[write_queue] + model_count[write_queue]) % DEPTH;
                model_entry[DEPTH*write_queue + position] = write_entry;
                model_count[write_queue] = model_count[write_queue] + 1;
                writing = 1'b0;
            end

            // turn of one staging register
            if (staged[turn]) begin
                request = staged_request[turn];
                queue = 4*request[19:18] + turn;
                if (model_count[queue] < DEPTH) begin
                    writing      = 1'b1;
                    write_queue  = queue;
                    write_entry  = request;
                    staged[turn] = 1'b0;
                end
            end

            // pops
            for (queue = 0; queue < 16; queue = queue + 1) begin
                if (head_pop[queue] && count_before[queue] != 0) begin
                    model_read[queue]  = (model_read[queue] + 1) % DEPTH;
                    model_count[queue] = model_count[queue] - 1;
                    pops = pops + 1;
                end
            end

            // takes
            for (port = 0; port < 4; port = port + 1) begin
                if (request_valid[port] && request_ready[port]) begin
                    request = request_flat[212*port +: 212];
                    staged[port] = 1'b1;
                    staged_request[port] = request;
                    taken[port] = taken[port] + 1;
                    queue = 4*request[19:18] + port;
                    if (model_count[queue] == 0) begin
                        window_waiting[queue] = 1'b1;
                        window_take[queue]    = cycle;
                    end
                end
            end

            turn = turn + 1;
        end
    end

    // phase control
    integer failures = 0;
    integer seed;
    integer errors_before;
    integer taken_before [0:3];
    integer taken_mark [0:3];
    integer pops_before;
    integer discarded_before;
    integer bad;

    function integer error_total(input integer dummy);
        integer check;
        begin
            error_total = 0;
            for (check = 0; check < CHECKS; check = check + 1)
                error_total = error_total + errors[check];
        end
    endfunction

    function integer queued(input integer dummy);
        integer queue;
        begin
            queued = writing;
            for (queue = 0; queue < 16; queue = queue + 1)
                queued = queued + model_count[queue];
        end
    endfunction

    function integer taken_total(input integer dummy);
        begin
            taken_total = taken[0] + taken[1] + taken[2] + taken[3];
        end
    endfunction

    // every test action lands 2 ns after an edge, clear of the model
    task step(input integer count);
        begin
            repeat (count) @(posedge clock);
            #2;
        end
    endtask

    task pulse_reset(input integer length);
        begin
            reset = 1'b1;
            step(length);
            reset = 1'b0;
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
                taken_mark[port] = taken[port];
        end
    endtask

    // stops the sources and lets every bank pop until all queues are empty
    task drain(output reg empty);
        integer spent;
        begin
            sources_on = 1'b0;
            bank_stuck = 4'd0;
            pop_rate   = 60;
            spent = 0;
            while ((queued(0) != 0 || staged != 4'd0 || request_valid != 4'd0 || head_valid != 16'd0)
                   && spent < 10000) begin
                step(1);
                spent = spent + 1;
            end
            step(8);
            empty = queued(0) == 0 && staged == 4'd0 && request_valid == 4'd0 && head_valid == 16'd0;
        end
    endtask

    task start_phase(input string name);
        integer port;
        begin
            phase = name;
            errors_before = error_total(0);
            for (port = 0; port < 4; port = port + 1)
                taken_before[port] = taken[port];
            pops_before      = pops;
            discarded_before = discarded;
            bad = 0;
        end
    endtask

    task finish_phase(input reg empty);
        integer requests;
        begin
            requests = taken_total(0) - taken_before[0] - taken_before[1] - taken_before[2] - taken_before[3];
            if (!empty) begin
                $display("FAIL request_crossbar.%0s: %0d requests never reached a bank", phase,
                         queued(0) + (staged[0] + staged[1] + staged[2] + staged[3]));
                bad = bad + 1;
            end else if (pops - pops_before + discarded - discarded_before != requests) begin
                $display("FAIL request_crossbar.%0s: %0d requests taken, %0d popped and %0d discarded by reset",
                         phase, requests, pops - pops_before, discarded - discarded_before);
                bad = bad + 1;
            end
            if (error_total(0) != errors_before || bad != 0) begin
                failures = failures + 1;
                $display("result FAIL request_crossbar.%0s: %0d errors", phase, error_total(0) - errors_before + bad);
            end else begin
                $display("result PASS request_crossbar.%0s: %0d requests, %0d popped, %0d discarded by reset",
                         phase, requests, pops - pops_before, discarded - discarded_before);
            end
        end
    endtask

    task finish_check(input string name, input integer check, input integer minimum, input string unit);
        begin
            if (errors[check] != 0 || checks[check] < minimum) begin
                failures = failures + 1;
                $display("result FAIL request_crossbar.%0s: %0d errors in %0d %0s, of which at least %0d must run",
                         name, errors[check], checks[check], unit, minimum);
            end else begin
                $display("result PASS request_crossbar.%0s: %0d %0s", name, checks[check], unit);
            end
        end
    endtask

    reg     empty;
    integer round, segment, port, latency, stuck, mode;
    integer reads_before [0:3];
    integer writes_before;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            seed = $urandom(seed);
        for (port = 0; port < 4; port = port + 1) begin
            serial[port] = 0;
            taken[port]  = 0;
            reads_by_mode[port] = 0;
        end
        for (round = 0; round < CHECKS; round = round + 1) begin
            errors[round] = 0;
            checks[round] = 0;
        end
        for (round = 0; round < 16; round = round + 1) begin
            model_read[round]  = 0;
            model_count[round] = 0;
        end
        for (round = 0; round < 32; round = round + 1)
            latency_seen[round] = 0;
        set_allowed(4'hf, 4'hf, 4'hf, 4'hf);
        step(4);
        reset = 1'b0;
        step(1);

        // order, loss and repeats under random offers and pops
        start_phase("fifo_order");
        sources_on = 1'b1;
        for (segment = 0; segment < 48; segment = segment + 1) begin
            payload_mode = segment % 4;
            pop_rate     = (segment % 3 == 0) ? 15 : (segment % 3 == 1) ? 40 : 90;
            step(500);
        end
        pop_rate = 40;
        drain(empty);
        finish_phase(empty);

        // a lone request reaches its head three to six cycles after the take
        start_phase("arrival_window");
        for (round = 0; round < 32; round = round + 1)
            latency_seen[round] = 0;
        offer_rate   = 10;
        pop_rate     = 90;
        payload_mode = 2'd0;
        sources_on   = 1'b1;
        step(8000);
        offer_rate = 70;
        drain(empty);
        for (port = 0; port < 4; port = port + 1) begin
            for (latency = 3; latency <= 6; latency = latency + 1) begin
                if (latency_seen[8*port + latency] == 0) begin
                    $display("FAIL request_crossbar.arrival_window: port %0d never reached its head %0d cycles after the take",
                             port, latency);
                    bad = bad + 1;
                end
            end
            $display("info request_crossbar arrival_window: port %0d heads after 3, 4, 5, 6 cycles: %0d %0d %0d %0d",
                     port, latency_seen[8*port + 3], latency_seen[8*port + 4], latency_seen[8*port + 5],
                     latency_seen[8*port + 6]);
        end
        finish_phase(empty);

        // every queue holds exactly four requests and its staging register one more
        start_phase("depth_four");
        for (round = 0; round < 4; round = round + 1) begin
            bank_stuck = 4'hf;
            set_allowed(4'd1 << round, 4'd1 << round, 4'd1 << round, 4'd1 << round);
            offer_rate = 100;
            sources_on = 1'b1;
            mark_taken;
            step(200);
            for (port = 0; port < 4; port = port + 1) begin
                if (taken[port] - taken_mark[port] != DEPTH + 1 || request_ready[port] !== 1'b0
                    || !request_valid[port] || head_valid[4*round + port] !== 1'b1) begin
                    $display("FAIL request_crossbar.depth_four: port %0d bank %0d expected %0d taken and ready low, seen %0d taken and ready %b",
                             port, round, DEPTH + 1, taken[port] - taken_mark[port], request_ready[port]);
                    bad = bad + 1;
                end
            end
            drain(empty);
            if (!empty)
                bad = bad + 1;
        end
        set_allowed(4'hf, 4'hf, 4'hf, 4'hf);
        offer_rate = 70;
        finish_phase(1'b1);

        // a full queue keeps its port's staged request while the other ports flow
        start_phase("full_queue_holds");
        for (round = 0; round < 4; round = round + 1) begin
            stuck = (round + 1) % 4;
            bank_stuck = 4'd1 << stuck;
            set_allowed(4'hf & ~bank_stuck, 4'hf & ~bank_stuck, 4'hf & ~bank_stuck, 4'hf & ~bank_stuck);
            allowed_banks[round] = bank_stuck;
            offer_rate   = 100;
            pop_rate     = 50;
            payload_mode = round;
            sources_on   = 1'b1;
            step(100);
            mark_taken;
            step(300);
            for (port = 0; port < 4; port = port + 1) begin
                if (port == round) begin
                    if (taken[port] != taken_mark[port] || request_ready[port] !== 1'b0 || !staged[port]
                        || model_count[4*stuck + port] != DEPTH) begin
                        $display("FAIL request_crossbar.full_queue_holds: port %0d expected to wait for bank %0d, seen %0d taken and ready %b",
                                 port, stuck, taken[port] - taken_mark[port], request_ready[port]);
                        bad = bad + 1;
                    end
                end else if (taken[port] - taken_mark[port] < 40) begin
                    $display("FAIL request_crossbar.full_queue_holds: port %0d expected at least 40 requests taken while port %0d waited, seen %0d",
                             port, round, taken[port] - taken_mark[port]);
                    bad = bad + 1;
                end
            end

            // the bank wakes, so the waiting request moves on at the port's next turn
            bank_stuck = 4'd0;
            mark_taken;
            step(100);
            if (taken[round] == taken_mark[round]) begin
                $display("FAIL request_crossbar.full_queue_holds: port %0d took nothing after bank %0d popped again",
                         round, stuck);
                bad = bad + 1;
            end
            drain(empty);
            if (!empty)
                bad = bad + 1;
        end
        set_allowed(4'hf, 4'hf, 4'hf, 4'hf);
        offer_rate = 70;
        pop_rate   = 40;
        finish_phase(1'b1);

        // a bank that never pops blocks only the ports that wait for it
        start_phase("stuck_bank");
        bank_stuck = 4'b0001;
        set_allowed(4'hf, 4'hf, 4'he, 4'he);
        payload_mode = 2'd0;
        sources_on   = 1'b1;
        step(3000);
        mark_taken;
        step(3000);
        for (port = 2; port < 4; port = port + 1) begin
            if (taken[port] - taken_mark[port] < 500) begin
                $display("FAIL request_crossbar.stuck_bank: port %0d expected at least 500 requests taken, seen %0d",
                         port, taken[port] - taken_mark[port]);
                bad = bad + 1;
            end
        end
        for (port = 0; port < 2; port = port + 1) begin
            if (request_ready[port] !== 1'b0 || model_count[port] != DEPTH || !staged[port]
                || staged_request[port][19:18] != 2'd0) begin
                $display("FAIL request_crossbar.stuck_bank: port %0d expected to wait for bank 0 with %0d queued, seen %0d queued",
                         port, DEPTH, model_count[port]);
                bad = bad + 1;
            end
        end
        $display("info request_crossbar stuck_bank: ports 2 and 3 took %0d and %0d requests while ports 0 and 1 waited",
                 taken[2] - taken_mark[2], taken[3] - taken_mark[3]);
        set_allowed(4'hf, 4'hf, 4'hf, 4'hf);
        drain(empty);
        finish_phase(empty);

        // payload reads under each way of naming ports
        start_phase("payload_port_sequences");
        sources_on = 1'b1;
        for (mode = 0; mode < 4; mode = mode + 1) begin
            payload_mode = mode;
            reads_before[mode] = reads_by_mode[mode];
            for (segment = 0; segment < 6; segment = segment + 1) begin
                pop_rate = (segment % 3 == 0) ? 15 : (segment % 3 == 1) ? 40 : 90;
                step(500);
            end
            if (reads_by_mode[mode] - reads_before[mode] < 1000) begin
                $display("FAIL request_crossbar.payload_port_sequences: mode %0d checked %0d reads, at least 1000 needed",
                         mode, reads_by_mode[mode] - reads_before[mode]);
                bad = bad + 1;
            end
        end
        $display("info request_crossbar payload_port_sequences: reads checked with random, changing, granted and held names: %0d %0d %0d %0d",
                 reads_by_mode[0] - reads_before[0], reads_by_mode[1] - reads_before[1],
                 reads_by_mode[2] - reads_before[2], reads_by_mode[3] - reads_before[3]);
        pop_rate = 40;
        drain(empty);
        finish_phase(empty);

        // resets in mid-traffic, most of them while a taken request is on its way to its queue
        start_phase("reset_in_traffic");
        writes_before = writes_discarded;
        sources_on = 1'b1;
        pop_rate   = 30;
        for (round = 0; round < 40; round = round + 1) begin
            payload_mode = round % 4;
            step(50 + $urandom % 500);
            pulse_reset(1 + $urandom % 4);
            #1;
            if (request_ready !== 4'hf || head_valid !== 16'd0) begin
                $display("FAIL request_crossbar.reset_in_traffic: after reset expected ready f and no head, seen ready %h heads %h",
                         request_ready, head_valid);
                bad = bad + 1;
            end
        end
        if (writes_discarded - writes_before < 10) begin
            $display("FAIL request_crossbar.reset_in_traffic: %0d resets met a write on its way to a queue, at least 10 needed",
                     writes_discarded - writes_before);
            bad = bad + 1;
        end
        $display("info request_crossbar reset_in_traffic: %0d of 40 resets met a write on its way to a queue",
                 writes_discarded - writes_before);
        drain(empty);
        finish_phase(empty);

        finish_check("ready_rule", CHECK_READY, 1000, "port cycles");
        finish_check("ready_independent_of_inputs", CHECK_INPUTS, 1000, "disturbed cycles");
        finish_check("head_valid", CHECK_HEAD, 1000, "queue cycles");
        finish_check("head_fields", CHECK_FIELDS, 1000, "heads");
        finish_check("head_payload", CHECK_PAYLOAD, 1000, "reads");
        finish_check("arrival_window_every_phase", CHECK_WINDOW, 100, "lone requests");

        if (failures == 0)
            $display("test passed");
        else
            $display("test failed: %0d", failures);
        $finish;
    end

endmodule
