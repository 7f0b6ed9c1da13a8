`default_nettype none
`timescale 1ns / 1ps

module dev_crossbar_tb;

    localparam DEPTH = 4;

    reg clock = 1'b0;
    reg reset = 1'b1;
    always #5 clock = !clock;

    reg  [31:0] cycle = 32'd0;
    always @(posedge clock)
        cycle <= cycle + 32'd1;

    integer seed = 1;

    // design
    reg  [3:0]        request_valid = 4'd0;
    wire [3:0]        request_ready;
    reg  [4*199-1:0]  request_flat = {4*199{1'b0}};
    wire [15:0]       head_valid;
    wire [16*197-1:0] head_request_flat;
    reg  [15:0]       head_pop = 16'd0;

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

    integer errors = 0;
    integer accepted = 0;
    integer popped = 0;
    integer refused_full = 0;
    integer popped_by_bank [0:3];

    reg  [3:0]   taken = 4'd0;

    // reference queues, numbered 4 * bank + port
    reg  [196:0] expected [0:16*8-1];
    integer      fill [0:15];
    integer      first [0:15];

    integer queue;
    integer port;
    integer bank;
    integer slot;

    task clear_model;
        begin
            for (queue = 0; queue < 16; queue = queue + 1) begin
                fill[queue]  = 0;
                first[queue] = 0;
            end
        end
    endtask

    function [196:0] strip;
        input [198:0] request;
        begin
            strip = {request[198:22], request[19:0]};
        end
    endfunction

    // checks at the sampling edge
    reg  [198:0] offered;
    reg  [1:0]   channel;

    always @(posedge clock) begin
        if (reset) begin
            if (request_ready != 4'd0 || head_valid != 16'd0) begin
                errors = errors + 1;
                $display("FAIL cycle %0d: ready or valid shown in reset", cycle);
            end
            clear_model;
            taken = 4'd0;
        end else begin
            // heads, before the pops and pushes of this edge
            for (queue = 0; queue < 16; queue = queue + 1) begin
                if (head_valid[queue] != (fill[queue] != 0)) begin
                    errors = errors + 1;
                    $display("FAIL cycle %0d: queue %0d valid %0d with %0d held", cycle, queue,
                             head_valid[queue], fill[queue]);
                end else if (head_valid[queue]
                             && head_request_flat[197*queue +: 197] !== expected[8*queue + first[queue]]) begin
                    errors = errors + 1;
                    $display("FAIL cycle %0d: queue %0d head differs from the oldest request", cycle, queue);
                end
            end

            // ready follows only the queue that the offered request needs
            for (port = 0; port < 4; port = port + 1) begin
                offered = request_flat[199*port +: 199];
                channel = offered[21:20];
                queue   = 4*channel + port;
                if (request_ready[port] != (fill[queue] < DEPTH)) begin
                    errors = errors + 1;
                    $display("FAIL cycle %0d: port %0d ready %0d with %0d held for bank %0d", cycle, port,
                             request_ready[port], fill[queue], channel);
                end
                if (request_valid[port] && !request_ready[port])
                    refused_full = refused_full + 1;
            end

            // pops
            for (queue = 0; queue < 16; queue = queue + 1) begin
                if (head_pop[queue] && fill[queue] != 0) begin
                    first[queue] = (first[queue] + 1) % 8;
                    fill[queue]  = fill[queue] - 1;
                    popped       = popped + 1;
                    popped_by_bank[queue / 4] = popped_by_bank[queue / 4] + 1;
                end
            end

            // pushes
            for (port = 0; port < 4; port = port + 1) begin
                taken[port] = request_valid[port] && request_ready[port];
                if (taken[port]) begin
                    offered = request_flat[199*port +: 199];
                    channel = offered[21:20];
                    queue   = 4*channel + port;
                    slot    = (first[queue] + fill[queue]) % 8;
                    expected[8*queue + slot] = strip(offered);
                    fill[queue] = fill[queue] + 1;
                    accepted    = accepted + 1;
                end
            end
        end
    end

    // parser side: a request is held until it is taken
    integer offer_rate;
    integer pop_rate;
    reg     [3:0] stalled_banks;
    reg     limit_bank0;
    integer bank0_quota [0:3];

    function chance;
        input integer percent;
        begin
            chance = ($random(seed) % 100 + 100) % 100 < percent;
        end
    endfunction

    function [198:0] random_request;
        input [1:0] channel_wanted;
        integer word;
        reg [223:0] bits;
        begin
            for (word = 0; word < 7; word = word + 1)
                bits[32*word +: 32] = $random(seed);
            random_request = bits[198:0];
            random_request[21:20] = channel_wanted;
        end
    endfunction

    reg [1:0] pick;

    always @(negedge clock) begin
        for (port = 0; port < 4; port = port + 1) begin
            if (reset) begin
                request_valid[port] = 1'b0;
            end else if (!request_valid[port] || taken[port]) begin
                request_valid[port] = chance(offer_rate);
                pick = $random(seed);
                if (limit_bank0 && pick == 2'd0) begin
                    if (bank0_quota[port] == 0)
                        pick = 2'd1 + (($random(seed) & 32'h7fffffff) % 3);
                    else if (request_valid[port])
                        bank0_quota[port] = bank0_quota[port] - 1;
                end
                request_flat[199*port +: 199] = random_request(pick);
            end
        end
        for (queue = 0; queue < 16; queue = queue + 1)
            head_pop[queue] = !reset && !stalled_banks[queue / 4] && chance(pop_rate);
    end

    integer popped_before [0:3];

    task run;
        input integer cycles;
        begin
            repeat (cycles) @(negedge clock);
        end
    endtask

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        for (bank = 0; bank < 4; bank = bank + 1)
            popped_by_bank[bank] = 0;
        clear_model;
        offer_rate    = 0;
        pop_rate      = 50;
        stalled_banks = 4'd0;
        limit_bank0   = 1'b0;

        repeat (4) @(negedge clock);
        reset      = 1'b0;
        offer_rate = 100;

        // busy traffic with pops of every rate
        run(5000);
        pop_rate = 10;
        run(5000);
        pop_rate = 90;
        run(5000);

        // bank 0 fills its queues and then holds its heads without popping,
        // while the other banks keep taking requests
        pop_rate      = 60;
        stalled_banks = 4'b0001;
        @(negedge clock);
        for (port = 0; port < 4; port = port + 1)
            bank0_quota[port] = DEPTH - fill[port];
        limit_bank0 = 1'b1;
        run(200);
        for (bank = 0; bank < 4; bank = bank + 1)
            popped_before[bank] = popped_by_bank[bank];
        run(3000);
        if (head_valid[3:0] != 4'hf || popped_by_bank[0] != popped_before[0]) begin
            errors = errors + 1;
            $display("FAIL bank 0 queues not held full while stalled");
        end
        for (bank = 1; bank < 4; bank = bank + 1)
            if (popped_by_bank[bank] - popped_before[bank] < 1000) begin
                errors = errors + 1;
                $display("FAIL bank %0d popped only %0d while bank 0 was stalled", bank,
                         popped_by_bank[bank] - popped_before[bank]);
            end
        limit_bank0 = 1'b0;
        stalled_banks = 4'd0;
        run(2000);

        // reset in mid-traffic and traffic from the first cycle after it
        reset = 1'b1;
        run(2);
        reset = 1'b0;
        run(3000);

        offer_rate = 0;
        pop_rate   = 100;
        run(100);
        for (queue = 0; queue < 16; queue = queue + 1)
            if (fill[queue] != 0) begin
                errors = errors + 1;
                $display("FAIL queue %0d not drained", queue);
            end

        $display("accepted %0d, popped %0d, offers refused for a full queue %0d", accepted, popped, refused_full);
        if (refused_full == 0) begin
            errors = errors + 1;
            $display("FAIL no queue ever filled");
        end
        if (errors == 0)
            $display("PASS request_crossbar");
        else
            $display("FAIL request_crossbar: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
