`default_nettype none
`timescale 1ns / 1ps

module test_request_crossbar;

    localparam DEPTH = 4;
    localparam MODEL = 16;
    localparam LIMIT = 10;

    reg         clock = 1'b0;
    reg         reset = 1'b1;
    reg  [31:0] cycle = 0;

    always #5 clock = !clock;

    always @(posedge clock)
        cycle <= cycle + 1;

    reg  [3:0]        request_valid;
    wire [3:0]        request_ready;
    reg  [4*199-1:0]  request_flat;
    wire [15:0]       head_valid;
    wire [16*197-1:0] head_request_flat;
    reg  [15:0]       head_pop;

    request_crossbar dut (
        .clock             (clock),
        .reset             (reset),
        .request_valid     (request_valid),
        .request_ready     (request_ready),
        .request_flat      (request_flat),
        .head_valid        (head_valid),
        .head_request_flat (head_request_flat),
        .head_pop          (head_pop)
    );

    // knobs
    reg  [6:0]  offer_rate;
    reg  [6:0]  pop_rate;
    reg  [3:0]  bank_stuck;
    reg  [3:0]  port_avoid_stuck;
    reg         fixed_bank_mode;
    reg  [1:0]  fixed_bank;
    reg         sources_on;

    reg  [31:0] errors = 0;
    string      phase = "start";

    task report(input [8*48-1:0] what, input integer queue, input [196:0] expected, input [196:0] seen);
        begin
            if (errors < LIMIT)
                $display("FAIL request_crossbar.%0s at cycle %0d, port %0d bank %0d: %0s expected %0h seen %0h",
                         phase, cycle, queue % 4, queue / 4, what, expected, seen);
            errors = errors + 1;
        end
    endtask

    // sources, each request numbered by port so that any loss or repeat shows
    reg  [31:0] serial [0:3];
    reg  [31:0] accepted [0:3];
    integer     port, queue;
    reg  [198:0] fresh;
    reg  [1:0]  channel;

    function [198:0] make_request(input integer port_number, input [31:0] number, input [1:0] bank_number);
        reg [198:0] value;
        begin
            value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            value[21:20] = bank_number;
            value[55:22] = {number, port_number[1:0]};
            make_request = value;
        end
    endfunction

    // sources keep offering through a reset, so a request is waiting in the first cycle after it
    always @(posedge clock) begin
        begin
            for (port = 0; port < 4; port = port + 1) begin
                if (!request_valid[port] || (request_ready[port] && !reset)) begin
                    if (request_valid[port] && !reset)
                        accepted[port] = accepted[port] + 1;
                    if (sources_on && $urandom % 100 < offer_rate) begin
                        if (fixed_bank_mode) begin
                            channel = fixed_bank;
                        end else begin
                            channel = $urandom;
                            while (port_avoid_stuck[port] && bank_stuck[channel])
                                channel = $urandom;
                        end
                        fresh = make_request(port, serial[port], channel);
                        serial[port] = serial[port] + 1;
                        request_flat[199*port +: 199] <= fresh;
                        request_valid[port] <= 1'b1;
                    end else begin
                        request_valid[port] <= 1'b0;
                    end
                end
            end
        end
    end

    // banks pop at random, a stuck bank never
    always @(posedge clock) begin
        for (queue = 0; queue < 16; queue = queue + 1)
            head_pop[queue] <= !bank_stuck[queue / 4] && ($urandom % 100 < pop_rate);
    end

    // reference queues, one per port and bank
    reg  [196:0] model [0:16*MODEL-1];
    integer      model_read [0:15];
    integer      model_count [0:15];
    integer      hidden_run [0:15];
    integer      blocked_run [0:3];
    reg  [31:0]  pops [0:15];
    reg  [196:0] entry;
    reg  [198:0] offered;
    integer      count_before [0:15];

    always @(posedge clock) begin
        if (reset) begin
            if (request_ready != 4'd0 || head_valid != 16'd0)
                report("ready and valid low in reset", 0, 0, {request_ready, head_valid});
            for (queue = 0; queue < 16; queue = queue + 1) begin
                model_read[queue]  = 0;
                model_count[queue] = 0;
                hidden_run[queue]  = 0;
            end
            for (port = 0; port < 4; port = port + 1)
                blocked_run[port] = 0;
        end else begin
            for (queue = 0; queue < 16; queue = queue + 1) begin
                count_before[queue] = model_count[queue];

                // the head must be the oldest request, unchanged until popped
                if (head_valid[queue]) begin
                    if (model_count[queue] == 0)
                        report("no head in an empty queue", queue, 0, head_request_flat[197*queue +: 197]);
                    else if (head_request_flat[197*queue +: 197] !== model[MODEL*queue + model_read[queue]])
                        report("head request", queue, model[MODEL*queue + model_read[queue]],
                               head_request_flat[197*queue +: 197]);
                end
                hidden_run[queue] = (!head_valid[queue] && model_count[queue] != 0) ? hidden_run[queue] + 1 : 0;
                if (hidden_run[queue] == 2)
                    report("head valid with a request queued", queue, 1, 0);

                if (head_pop[queue] && head_valid[queue] && model_count[queue] != 0) begin
                    model_read[queue]  = (model_read[queue] + 1) % MODEL;
                    model_count[queue] = model_count[queue] - 1;
                    pops[queue] = pops[queue] + 1;
                end
            end

            for (port = 0; port < 4; port = port + 1) begin
                if (request_valid[port]) begin
                    offered = request_flat[199*port +: 199];
                    queue = 4 * offered[21:20] + port;
                    entry = {offered[198:22], offered[19:0]};

                    // a queue holds four requests, and only a full one may refuse
                    if (request_ready[port] && count_before[queue] >= DEPTH && model_count[queue] >= DEPTH)
                        report("request taken into a full queue, entries", queue, DEPTH, count_before[queue] + 1);
                    blocked_run[port] = (!request_ready[port] && count_before[queue] < DEPTH) ? blocked_run[port] + 1 : 0;
                    if (blocked_run[port] == 2)
                        report("ready with room in the queue, entries", queue, 1, count_before[queue]);

                    if (request_ready[port]) begin
                        if (model_count[queue] == MODEL)
                            report("reference queue overflow", queue, MODEL, MODEL + 1);
                        else begin
                            model[MODEL*queue + (model_read[queue] + model_count[queue]) % MODEL] = entry;
                            model_count[queue] = model_count[queue] + 1;
                        end
                    end
                end else begin
                    blocked_run[port] = 0;
                end
            end
        end
    end

    // phase control
    integer failures = 0;
    integer seed;
    integer bad;
    reg [31:0] errors_before;
    reg [31:0] accepted_before [0:3];
    reg [31:0] accepted_late [0:3];

    task pulse_reset(input integer length);
        begin
            reset <= 1'b1;
            repeat (length) @(posedge clock);
            reset <= 1'b0;
        end
    endtask

    function integer queued;
        input dummy;
        integer index;
        begin
            queued = 0;
            for (index = 0; index < 16; index = index + 1)
                queued = queued + model_count[index];
        end
    endfunction

    // stops the sources and lets every bank pop until all queues are empty
    task drain(output reg empty);
        integer spent;
        begin
            sources_on = 1'b0;
            bank_stuck = 4'd0;
            pop_rate   = 60;
            spent = 0;
            while ((queued(0) != 0 || request_valid != 4'd0 || head_valid != 16'd0) && spent < 10000) begin
                @(posedge clock);
                spent = spent + 1;
            end
            repeat (8) @(posedge clock);
            empty = queued(0) == 0 && head_valid == 16'd0;
        end
    endtask

    task finish_phase(input string name, input reg empty, input integer extra);
        begin
            if (!empty) begin
                $display("FAIL request_crossbar.%0s: %0d requests never reached a bank", name, queued(0));
                failures = failures + 1;
                $display("result FAIL request_crossbar.%0s", name);
            end else if (errors != errors_before || extra != 0) begin
                failures = failures + 1;
                $display("result FAIL request_crossbar.%0s: %0d errors", name, errors - errors_before + extra);
            end else begin
                $display("result PASS request_crossbar.%0s: %0d requests", name,
                         accepted[0] + accepted[1] + accepted[2] + accepted[3]
                         - accepted_before[0] - accepted_before[1] - accepted_before[2] - accepted_before[3]);
            end
        end
    endtask

    task start_phase(input string name);
        begin
            phase = name;
            errors_before = errors;
            for (port = 0; port < 4; port = port + 1)
                accepted_before[port] = accepted[port];
        end
    endtask

    reg empty;
    integer round;
    integer resets;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            seed = $urandom(seed);
        for (port = 0; port < 4; port = port + 1) begin
            serial[port]   = 0;
            accepted[port] = 0;
        end
        for (queue = 0; queue < 16; queue = queue + 1)
            pops[queue] = 0;
        request_valid    = 4'd0;
        request_flat     = 0;
        head_pop         = 16'd0;
        offer_rate       = 70;
        pop_rate         = 40;
        bank_stuck       = 4'd0;
        port_avoid_stuck = 4'd0;
        fixed_bank_mode  = 1'b0;
        fixed_bank       = 2'd0;
        sources_on       = 1'b0;
        repeat (4) @(posedge clock);
        reset <= 1'b0;
        @(posedge clock);

        // order, loss and duplication under random offers and pops
        start_phase("fifo_order");
        sources_on = 1'b1;
        repeat (30000) @(posedge clock);
        drain(empty);
        finish_phase("fifo_order", empty, 0);

        // each of the sixteen queues holds exactly four requests
        start_phase("depth_four");
        bad = 0;
        for (round = 0; round < 4; round = round + 1) begin
            bank_stuck      = 4'hf;
            fixed_bank_mode = 1'b1;
            fixed_bank      = round;
            offer_rate      = 100;
            sources_on      = 1'b1;
            repeat (200) @(posedge clock);
            for (port = 0; port < 4; port = port + 1) begin
                if (model_count[4 * round + port] != DEPTH || request_ready[port] || !request_valid[port]) begin
                    $display("FAIL request_crossbar.depth_four: port %0d bank %0d expected %0d queued and ready low, seen %0d queued and ready %b",
                             port, round, DEPTH, model_count[4 * round + port], request_ready[port]);
                    bad = bad + 1;
                end
            end
            drain(empty);
            if (!empty)
                bad = bad + 1;
        end
        fixed_bank_mode = 1'b0;
        offer_rate      = 70;
        finish_phase("depth_four", 1'b1, bad);

        // a bank that never pops blocks only the ports that wait for it
        start_phase("stuck_bank");
        bad = 0;
        bank_stuck       = 4'b0001;
        port_avoid_stuck = 4'b1100;
        pop_rate         = 40;
        sources_on       = 1'b1;
        repeat (3000) @(posedge clock);
        for (port = 0; port < 4; port = port + 1)
            accepted_late[port] = accepted[port];
        repeat (3000) @(posedge clock);
        for (port = 2; port < 4; port = port + 1) begin
            if (accepted[port] - accepted_late[port] < 500) begin
                $display("FAIL request_crossbar.stuck_bank: port %0d expected at least 500 requests taken, seen %0d",
                         port, accepted[port] - accepted_late[port]);
                bad = bad + 1;
            end
        end
        for (port = 0; port < 2; port = port + 1) begin
            if (request_ready[port] || model_count[port] != DEPTH || request_flat[199*port + 20 +: 2] != 2'd0) begin
                $display("FAIL request_crossbar.stuck_bank: port %0d expected to wait for bank 0 with %0d queued, seen %0d",
                         port, DEPTH, model_count[port]);
                bad = bad + 1;
            end
        end
        $display("info request_crossbar stuck_bank: ports 2 and 3 took %0d and %0d requests while ports 0 and 1 waited",
                 accepted[2] - accepted_late[2], accepted[3] - accepted_late[3]);
        port_avoid_stuck = 4'd0;
        drain(empty);
        finish_phase("stuck_bank", empty, bad);

        // resets in mid-traffic
        start_phase("reset_in_traffic");
        resets = 0;
        sources_on = 1'b1;
        pop_rate   = 30;
        for (round = 0; round < 40; round = round + 1) begin
            repeat (50 + $urandom % 500) @(posedge clock);
            pulse_reset(1 + $urandom % 4);
            resets = resets + 1;
        end
        drain(empty);
        finish_phase("reset_in_traffic", empty, 0);

        if (failures == 0)
            $display("test passed");
        else
            $display("test failed: %0d", failures);
        $finish;
    end

endmodule
