`default_nettype none
`timescale 1ns / 1ps

module test_verdict_merge;

    localparam LIMIT = 10;

    reg         clock = 1'b0;
    reg         reset = 1'b1;
    reg  [31:0] cycle = 0;

    always #5 clock = !clock;

    always @(posedge clock)
        cycle <= cycle + 1;

    reg  [3:0]  bank_verdict_valid;
    wire [3:0]  bank_verdict_ready;
    reg  [55:0] bank_verdict_flat;
    reg  [3:0]  parser_verdict_valid;
    reg  [31:0] parser_verdict_slot_flat;
    reg  [15:0] parser_verdict_reason_flat;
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

    // knobs
    reg  [6:0]  bank_rate;
    reg  [6:0]  parser_rate;
    reg         single_target;
    reg  [1:0]  target_port;
    reg         sources_on;

    reg  [31:0] errors = 0;
    string      phase = "start";

    task report(input [8*48-1:0] what, input integer port, input [31:0] expected, input [31:0] seen);
        begin
            if (errors < LIMIT)
                $display("FAIL verdict_merge.%0s at cycle %0d, port %0d: %0s expected %0h seen %0h",
                         phase, cycle, port, what, expected, seen);
            errors = errors + 1;
        end
    endtask

    // every verdict carries a tag of slot and reason that is unique among those in flight to its port
    reg         in_flight [0:4*4096-1];
    reg  [11:0] next_tag [0:3];
    integer     flight_count [0:3];
    reg  [31:0] delivered [0:3];
    reg  [31:0] sent_by_bank;
    reg  [31:0] sent_by_parser;
    reg  [31:0] full_cycles;
    reg  [31:0] same_port_cycles;
    integer     port, bank, index;
    reg  [1:0]  target;
    reg  [11:0] tag;

    function [11:0] take_tag(input integer port_number);
        integer tries;
        begin
            tries = 0;
            while (in_flight[4096 * port_number + next_tag[port_number]] && tries < 4096) begin
                next_tag[port_number] = next_tag[port_number] + 1;
                tries = tries + 1;
            end
            if (tries == 4096) begin
                $display("FAIL verdict_merge.%0s: port %0d has 4096 verdicts in flight, expected at most 80",
                         phase, port_number);
                $display("result FAIL verdict_merge.%0s", phase);
                $display("test failed: verdicts lost");
                $finish;
            end
            take_tag = next_tag[port_number];
            next_tag[port_number] = next_tag[port_number] + 1;
        end
    endfunction

    always @(posedge clock) begin
        if (reset) begin
            if (bank_verdict_ready != 4'd0 || verdict_valid != 4'd0)
                report("ready and valid low in reset", 0, 0, {bank_verdict_ready, verdict_valid});
            for (index = 0; index < 4 * 4096; index = index + 1)
                in_flight[index] = 1'b0;
            for (port = 0; port < 4; port = port + 1)
                flight_count[port] = 0;
        end else begin
            // verdicts taken this cycle
            for (bank = 0; bank < 4; bank = bank + 1) begin
                if (bank_verdict_valid[bank] && bank_verdict_ready[bank]) begin
                    port = bank_verdict_flat[14*bank +: 2];
                    tag  = bank_verdict_flat[14*bank + 2 +: 12];
                    in_flight[4096 * port + tag] = 1'b1;
                    flight_count[port] = flight_count[port] + 1;
                    sent_by_bank = sent_by_bank + 1;
                end
            end
            for (port = 0; port < 4; port = port + 1) begin
                if (parser_verdict_valid[port]) begin
                    tag = {parser_verdict_reason_flat[4*port +: 4], parser_verdict_slot_flat[8*port +: 8]};
                    in_flight[4096 * port + tag] = 1'b1;
                    flight_count[port] = flight_count[port] + 1;
                    sent_by_parser = sent_by_parser + 1;
                end
            end
            if (bank_verdict_valid & ~bank_verdict_ready)
                full_cycles = full_cycles + 1;
            if ((bank_verdict_valid & bank_verdict_ready) == 4'hf
                    && bank_verdict_flat[1:0] == bank_verdict_flat[15:14]
                    && bank_verdict_flat[1:0] == bank_verdict_flat[29:28]
                    && bank_verdict_flat[1:0] == bank_verdict_flat[43:42])
                same_port_cycles = same_port_cycles + 1;

            // each verdict reaches its own port once
            for (port = 0; port < 4; port = port + 1) begin
                if (verdict_valid[port]) begin
                    tag = {verdict_reason_flat[4*port +: 4], verdict_slot_flat[8*port +: 8]};
                    if (!in_flight[4096 * port + tag]) begin
                        report("verdict delivered twice or never sent, tag", port, 0, tag);
                    end else begin
                        in_flight[4096 * port + tag] = 1'b0;
                        flight_count[port] = flight_count[port] - 1;
                        delivered[port] = delivered[port] + 1;
                    end
                end
            end
        end
    end

    // banks hold a verdict until it is taken, and keep offering through a reset
    always @(posedge clock) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            if (!bank_verdict_valid[bank] || (bank_verdict_ready[bank] && !reset)) begin
                if (sources_on && $urandom % 100 < bank_rate) begin
                    target = single_target ? target_port : $urandom;
                    tag = take_tag(target);
                    bank_verdict_valid[bank] <= 1'b1;
                    bank_verdict_flat[14*bank +: 14] <= {tag[11:8], tag[7:0], target};
                end else begin
                    bank_verdict_valid[bank] <= 1'b0;
                end
            end
        end
    end

    // parser verdicts have no ready and are never held back
    always @(posedge clock) begin
        for (port = 0; port < 4; port = port + 1) begin
            if (sources_on && !reset && $urandom % 100 < parser_rate) begin
                tag = take_tag(port);
                parser_verdict_valid[port] <= 1'b1;
                parser_verdict_slot_flat[8*port +: 8]   <= tag[7:0];
                parser_verdict_reason_flat[4*port +: 4] <= tag[11:8];
            end else begin
                parser_verdict_valid[port] <= 1'b0;
            end
        end
    end

    // phase control
    integer failures = 0;
    integer seed;
    reg [31:0] errors_before;
    reg [31:0] delivered_before;
    reg [31:0] phase_start;
    integer round;
    reg empty;

    function integer pending;
        input dummy;
        begin
            pending = flight_count[0] + flight_count[1] + flight_count[2] + flight_count[3];
        end
    endfunction

    function [31:0] delivered_total;
        input dummy;
        begin
            delivered_total = delivered[0] + delivered[1] + delivered[2] + delivered[3];
        end
    endfunction

    task drain(output reg empty);
        integer spent;
        begin
            sources_on = 1'b0;
            spent = 0;
            while ((pending(0) != 0 || bank_verdict_valid != 4'd0) && spent < 10000) begin
                @(posedge clock);
                spent = spent + 1;
            end
            repeat (8) @(posedge clock);
            empty = pending(0) == 0;
        end
    endtask

    task start_phase(input string name);
        begin
            phase = name;
            errors_before    = errors;
            delivered_before = delivered_total(0);
            sent_by_bank     = 0;
            sent_by_parser   = 0;
            full_cycles      = 0;
            same_port_cycles = 0;
            phase_start      = cycle;
            sources_on       = 1'b1;
        end
    endtask

    task finish_phase(input string name, input reg empty, input integer extra);
        begin
            $display("info verdict_merge %0s: %0d bank and %0d parser verdicts, %0d delivered in %0d cycles, %0d cycles with a bank held back, %0d cycles with four banks taken for one port",
                     name, sent_by_bank, sent_by_parser, delivered_total(0) - delivered_before,
                     cycle - phase_start, full_cycles, same_port_cycles);
            if (!empty) begin
                $display("FAIL verdict_merge.%0s: %0d verdicts never delivered", name, pending(0));
                for (port = 0; port < 4; port = port + 1)
                    if (flight_count[port] != 0)
                        $display("FAIL verdict_merge.%0s: port %0d expected 0 outstanding, seen %0d", name, port,
                                 flight_count[port]);
                failures = failures + 1;
                $display("result FAIL verdict_merge.%0s", name);
            end else if (errors != errors_before || extra != 0) begin
                failures = failures + 1;
                $display("result FAIL verdict_merge.%0s: %0d errors", name, errors - errors_before + extra);
            end else begin
                $display("result PASS verdict_merge.%0s", name);
            end
        end
    endtask

    initial begin
        if ($value$plusargs("seed=%d", seed))
            seed = $urandom(seed);
        for (index = 0; index < 4 * 4096; index = index + 1)
            in_flight[index] = 1'b0;
        for (port = 0; port < 4; port = port + 1) begin
            next_tag[port]     = 0;
            flight_count[port] = 0;
            delivered[port]    = 0;
        end
        bank_verdict_valid   = 4'd0;
        bank_verdict_flat    = 0;
        parser_verdict_valid = 4'd0;
        bank_rate     = 50;
        parser_rate   = 3;
        single_target = 1'b0;
        target_port   = 2'd0;
        sources_on    = 1'b0;
        repeat (4) @(posedge clock);
        reset <= 1'b0;
        @(posedge clock);

        // random ports from every bank
        start_phase("random_ports");
        repeat (30000) @(posedge clock);
        drain(empty);
        finish_phase("random_ports", empty, 0);

        // all four banks answer one port in every cycle, each port in turn
        start_phase("four_banks_one_port");
        bank_rate   = 100;
        parser_rate = 0;
        single_target = 1'b1;
        for (round = 0; round < 4; round = round + 1) begin
            target_port = round;
            sources_on  = 1'b1;
            bank_rate   = 100;
            repeat (2000) @(posedge clock);

            // bursts short enough for the queues to take every verdict at once
            repeat (50) begin
                bank_rate = 100;
                repeat (4) @(posedge clock);
                bank_rate = 0;
                repeat (24) @(posedge clock);
            end
        end
        drain(empty);
        finish_phase("four_banks_one_port", empty, same_port_cycles < 100);

        // parser verdicts take the port ahead of queued bank verdicts
        start_phase("parser_and_banks");
        bank_rate   = 100;
        parser_rate = 60;
        single_target = 1'b0;
        repeat (10000) @(posedge clock);
        drain(empty);
        finish_phase("parser_and_banks", empty, 0);

        // resets in mid-traffic, with verdicts offered in the first cycle after each
        start_phase("reset_in_traffic");
        bank_rate   = 70;
        parser_rate = 5;
        for (round = 0; round < 40; round = round + 1) begin
            repeat (50 + $urandom % 500) @(posedge clock);
            reset <= 1'b1;
            repeat (1 + $urandom % 4) @(posedge clock);
            reset <= 1'b0;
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
