`default_nettype none
`timescale 1ns / 1ps

module dev_links_tb;

    localparam DEPTH = 4;
    localparam RING  = 256;

    reg clock = 1'b0;
    reg reset = 1'b1;
    always #5 clock = !clock;

    integer seed = 1;

    // design
    reg  [3:0]       request_valid = 4'd0;
    wire [3:0]       request_ready;
    reg  [4*212-1:0] request_flat = 0;
    wire [3:0]       bank_write;
    wire [1:0]       bank_write_port;
    wire [42:0]      bank_write_fields;
    wire [176:0]     bank_write_payload;
    wire [15:0]      credit_return;

    wire [15:0]      head_valid;
    wire [16*43-1:0] head_fields_flat;
    reg  [15:0]      pop_wish = 16'd0;
    reg  [15:0]      pop_forced = 16'd0;
    wire [15:0]      head_pop = (pop_wish & head_valid) | pop_forced;
    reg  [4*2-1:0]   payload_port_flat = 8'd0;
    wire [4*177-1:0] head_payload_flat;

    request_crossbar crossbar (
        .clock              (clock),
        .reset              (reset),
        .request_valid      (request_valid),
        .request_ready      (request_ready),
        .request_flat       (request_flat),
        .bank_write         (bank_write),
        .bank_write_port    (bank_write_port),
        .bank_write_fields  (bank_write_fields),
        .bank_write_payload (bank_write_payload),
        .credit_return      (credit_return)
    );

    genvar b, p;

    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            request_queues queues (
                .clock         (clock),
                .reset         (reset),
                .write         (bank_write[b]),
                .write_port    (bank_write_port),
                .write_fields  (bank_write_fields),
                .write_payload (bank_write_payload),
                .head_valid    (head_valid[4*b +: 4]),
                .head_fields   (head_fields_flat[172*b +: 172]),
                .head_pop      (head_pop[4*b +: 4]),
                .payload_port  (payload_port_flat[2*b +: 2]),
                .head_payload  (head_payload_flat[177*b +: 177]),
                .credit_return (credit_return[4*b +: 4])
            );
        end
    endgenerate

    // Every request of queue (b, p) is somewhere on the loop: as a credit at
    // the crossbar, in the write register, in the landing register, in the
    // queue, or as a credit pulse on its way back.
    wire [47:0] credits_flat;
    wire [15:0] loop_written;
    wire [15:0] loop_landed;
    wire [47:0] loop_queued;

    generate
        for (b = 0; b < 4; b = b + 1) begin : loop
            for (p = 0; p < 4; p = p + 1) begin : queue
                assign credits_flat[12*b + 3*p +: 3] = crossbar.bank_side[b].queue[p].credits;
                assign loop_written[4*b + p] = bank_write[b] && bank_write_port == p;
                assign loop_landed[4*b + p]  = bank[b].queues.landed && bank[b].queues.landed_port == p;
                assign loop_queued[12*b + 3*p +: 3] = bank[b].queues.queue[p].write_pointer
                                                    - bank[b].queues.queue[p].read_pointer;
            end
        end
    endgenerate

    // model
    reg  [211:0] expected [0:16*RING-1];
    integer      taken_at [0:16*RING-1];
    integer      first [0:15];
    integer      fill [0:15];
    reg          window = 1'b0;
    reg  [15:0]  lone = 16'd0;
    integer      lone_at [0:15];

    integer edge_count = 0;
    integer errors = 0;
    integer offered = 0;
    integer popped = 0;
    integer payloads_checked = 0;
    integer discarded = 0;
    integer latency_seen [0:15];
    integer latency_low = 0;
    integer latency_high = 0;
    integer late = 0;

    reg  [3:0]   accepted = 4'd0;
    reg  [3:0]   payload_pending = 4'd0;
    reg  [176:0] payload_expected [0:3];

    function [42:0] fields_of(input [211:0] request);
        fields_of = {request[211:197], request[196:189], request[21:20], request[17:0]};
    endfunction

    task fail(input [8*64-1:0] what, input integer queue, input [211:0] wanted, input [211:0] seen);
        begin
            errors = errors + 1;
            if (errors <= 12)
                $display("FAIL edge %0d queue %0d: %0s, expected %h seen %h", edge_count, queue, what, wanted, seen);
        end
    endtask

    integer queue, port, sum, latency;
    reg [211:0] request;

    always @(posedge clock) begin
        edge_count = edge_count + 1;

        // payload named at the previous edge
        for (queue = 0; queue < 4; queue = queue + 1)
            if (payload_pending[queue]) begin
                payloads_checked = payloads_checked + 1;
                if (head_payload_flat[177*queue +: 177] !== payload_expected[queue])
                    fail("head_payload", queue, payload_expected[queue], head_payload_flat[177*queue +: 177]);
            end
        payload_pending = 4'd0;
        accepted = 4'd0;

        if (reset) begin
            for (queue = 0; queue < 16; queue = queue + 1) begin
                discarded   = discarded + fill[queue];
                first[queue] = 0;
                fill[queue]  = 0;
            end
            lone = 16'd0;
        end else begin
            if (bank_write & (bank_write - 4'd1))
                fail("more than one bank written", 0, 0, bank_write);

            for (queue = 0; queue < 16; queue = queue + 1) begin
                sum = credits_flat[3*queue +: 3] + loop_written[queue] + loop_landed[queue]
                    + loop_queued[3*queue +: 3] + credit_return[queue] + crossbar.credit_landed[queue];
                if (sum != DEPTH)
                    fail("requests and credits on the loop", queue, DEPTH, sum);

                // heads and their field words
                if (head_valid[queue]) begin
                    if (fill[queue] == 0) begin
                        fail("head with nothing sent", queue, 0, 1);
                    end else begin
                        request = expected[RING*queue + first[queue]];
                        if (head_fields_flat[43*queue +: 43] !== fields_of(request))
                            fail("head_fields", queue, fields_of(request), head_fields_flat[43*queue +: 43]);
                        if (lone[queue]) begin
                            latency = edge_count - 1 - lone_at[queue];
                            if (latency >= 0 && latency < 16)
                                latency_seen[latency] = latency_seen[latency] + 1;
                            if (latency < 3 || latency > 6)
                                fail("edges from handshake to head", queue, 3, latency);
                            lone[queue] = 1'b0;
                        end
                    end
                end
            end

            // payload named in this cycle, checked after the edge
            for (queue = 0; queue < 4; queue = queue + 1) begin
                port = 4*queue + payload_port_flat[2*queue +: 2];
                if (head_valid[port]) begin
                    payload_pending[queue]  = 1'b1;
                    payload_expected[queue] = expected[RING*port + first[port]][196:20];
                end
            end

            for (queue = 0; queue < 16; queue = queue + 1)
                if (head_pop[queue]) begin
                    first[queue] = (first[queue] + 1) % RING;
                    fill[queue]  = fill[queue] - 1;
                    popped = popped + 1;
                end

            for (port = 0; port < 4; port = port + 1)
                if (request_valid[port] && request_ready[port]) begin
                    request = request_flat[212*port +: 212];
                    queue   = 4*request[19:18] + port;
                    if (fill[queue] == RING)
                        fail("model ring overflow", queue, RING, fill[queue]);
                    expected[RING*queue + (first[queue] + fill[queue]) % RING] = request;
                    if (fill[queue] == 0 && window) begin
                        lone[queue]    = 1'b1;
                        lone_at[queue] = edge_count;
                    end
                    fill[queue] = fill[queue] + 1;
                    offered = offered + 1;
                    accepted[port] = 1'b1;
                end
        end
    end

    // drivers, moved at the falling edge
    integer offer_rate = 0;
    integer pop_rate = 0;
    integer spacing = 0;
    reg [3:0] allowed = 4'hf;
    reg [3:0] stuck = 4'd0;
    reg       name_valid = 1'b0;
    reg [31:0] serial [0:3];
    integer   since [0:3];

    function chance(input integer percent);
        chance = ($random(seed) % 100 + 100) % 100 < percent;
    endfunction

    reg [1:0] target;
    reg [3:0] present;
    integer   index;

    always @(negedge clock) begin
        for (port = 0; port < 4; port = port + 1) begin
            since[port] = since[port] + 1;
            if (!request_valid[port] || accepted[port]) begin
                request_valid[port] = 1'b0;
                if (!reset && since[port] >= spacing && chance(offer_rate)) begin
                    target = $random(seed);
                    while (!allowed[target])
                        target = $random(seed);
                    for (index = 0; index < 7; index = index + 1)
                        request[32*index +: 32] = $random(seed);
                    request[19:18] = target;
                    request[57:24] = {port[1:0], serial[port]};
                    serial[port] = serial[port] + 1;
                    request_flat[212*port +: 212] = request;
                    request_valid[port] = 1'b1;
                    since[port] = 0;
                end
            end
        end

        for (index = 0; index < 4; index = index + 1) begin
            present = head_valid[4*index +: 4];
            target  = $random(seed);
            if (name_valid && present != 4'd0)
                while (!present[target])
                    target = $random(seed);
            payload_port_flat[2*index +: 2] = target;
            for (port = 0; port < 4; port = port + 1)
                pop_wish[4*index + port] = !stuck[index] && chance(pop_rate)
                                        && (!name_valid || port == target);
        end
    end

    task run(input integer cycles);
        repeat (cycles) @(negedge clock);
    endtask

    integer waited;
    integer k;
    integer offered_before;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        for (k = 0; k < 16; k = k + 1) begin
            first[k] = 0;
            fill[k]  = 0;
            latency_seen[k] = 0;
        end
        for (k = 0; k < 4; k = k + 1) begin
            serial[k] = 0;
            since[k]  = 0;
        end

        repeat (3) @(negedge clock);
        reset = 1'b0;

        // mixed traffic, pops at random
        offer_rate = 70;
        pop_rate   = 40;
        run(8000);

        // a bank that pops only the head it names
        name_valid = 1'b1;
        pop_rate   = 60;
        run(8000);
        name_valid = 1'b0;

        // a bank that stops popping holds up only its own queues' senders
        stuck = 4'b0100;
        run(2000);
        stuck = 4'b0000;
        run(500);

        // every port to one bank, popped at once
        allowed  = 4'b0010;
        pop_rate = 100;
        offered_before = offered;
        run(4000);
        $display("one bank, pops at once: %0d requests in 4000 cycles", offered - offered_before);
        allowed = 4'hf;

        // planted pop of an empty queue
        if ($test$plusargs("pop_empty")) begin
            @(negedge clock);
            for (k = 0; k < 16; k = k + 1)
                if (!head_valid[k] && pop_forced == 16'd0)
                    pop_forced[k] = 1'b1;
            @(negedge clock);
            pop_forced = 16'd0;
        end

        // sparse requests for the arrival window
        spacing    = 16;
        offer_rate = 30;
        pop_rate   = 100;
        run(40);
        window = 1'b1;
        run(12000);
        window  = 1'b0;
        spacing = 0;
        $display("edges from handshake to head: 3: %0d, 4: %0d, 5: %0d, 6: %0d",
                 latency_seen[3], latency_seen[4], latency_seen[5], latency_seen[6]);
        for (k = 3; k <= 6; k = k + 1)
            if (latency_seen[k] == 0) begin
                errors = errors + 1;
                $display("FAIL no head arrived %0d edges after its handshake", k);
            end

        // reset in mid-traffic
        offer_rate = 70;
        pop_rate   = 40;
        run(1000);
        reset = 1'b1;
        run(2);
        reset = 1'b0;
        run(4000);

        // drain, then every credit is home
        offer_rate = 0;
        pop_rate   = 100;
        waited = 0;
        while (waited < 1000 && (|request_valid || |head_valid || |bank_write || |credit_return
                                 || |crossbar.credit_landed)) begin
            run(1);
            waited = waited + 1;
        end
        run(4);
        for (k = 0; k < 16; k = k + 1) begin
            if (fill[k] != 0) begin
                errors = errors + 1;
                $display("FAIL queue %0d still owes %0d requests after draining", k, fill[k]);
            end
            if (credits_flat[3*k +: 3] != DEPTH) begin
                errors = errors + 1;
                $display("FAIL queue %0d holds %0d credits when idle", k, credits_flat[3*k +: 3]);
            end
        end

        $display("offered %0d, popped %0d, discarded by reset %0d, payloads checked %0d",
                 offered, popped, discarded, payloads_checked);
        if (offered < 10000 || payloads_checked < 10000) begin
            errors = errors + 1;
            $display("FAIL too little traffic");
        end
        if (errors == 0)
            $display("PASS request links");
        else
            $display("FAIL request links: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
