`default_nettype none
`timescale 1ns / 1ps

// a sender and a receiver joined register to register, with a model of both ends
module link_harness #(
    parameter NAME    = "link",
    parameter WIDTH   = 24,
    parameter CREDITS = 4
) (
    input  wire        clock,
    input  wire        reset,
    input  wire [31:0] cycle,

    input  wire        sources_on,
    input  wire [6:0]  offer_rate,
    input  wire [6:0]  pop_rate,
    input  wire [6:0]  credit_rate,
    input  wire        inject_credit,
    input  wire        inject_word,

    output reg  [31:0] errors,
    output reg  [31:0] sent,
    output reg  [31:0] received,
    output reg  [31:0] lost,
    output reg  [31:0] held_back,
    output reg  [31:0] credit_faults,
    output wire        idle,
    output wire        sender_ready
);

    localparam LIMIT = 8;
    localparam SPACE = 64;

    reg              valid = 1'b0;
    reg  [WIDTH-1:0] data = {WIDTH{1'b0}};
    reg              pop_wish = 1'b0;
    wire             ready;
    wire             link_valid;
    wire [WIDTH-1:0] link_data;
    wire             link_credit;
    wire             out_valid;
    wire [WIDTH-1:0] out_data;

    // disturbed in the middle of a cycle, never at an edge
    reg              disturb_valid = 1'b0;
    reg  [WIDTH-1:0] disturb_data = {WIDTH{1'b0}};
    reg              disturb_pop = 1'b0;

    // credit path, straight or through a random delay
    reg  [7:0] credit_pending = 8'd0;
    reg        credit_released = 1'b0;
    wire       credit_back = (credit_rate == 7'd0 ? link_credit : credit_released) | inject_credit;

    wire             arriving      = link_valid | inject_word;
    wire [WIDTH-1:0] arriving_data = inject_word ? {WIDTH{1'b1}} : link_data;

    link_sender #(.WIDTH(WIDTH), .CREDITS(CREDITS)) sender (
        .clock       (clock),
        .reset       (reset),
        .valid       (valid ^ disturb_valid),
        .ready       (ready),
        .data        (data ^ disturb_data),
        .link_valid  (link_valid),
        .link_data   (link_data),
        .link_credit (credit_back)
    );

    link_receiver #(.WIDTH(WIDTH), .DEPTH(CREDITS)) receiver (
        .clock       (clock),
        .reset       (reset),
        .link_valid  (arriving),
        .link_data   (arriving_data),
        .link_credit (link_credit),
        .valid       (out_valid),
        .ready       (pop_wish ^ disturb_pop),
        .data        (out_data)
    );

    assign sender_ready = ready;

    task report(input string what, input [WIDTH-1:0] expected, input [WIDTH-1:0] seen);
        begin
            if (errors < LIMIT)
                $display("FAIL links.%0s at cycle %0d: %0s expected %0h seen %0h", NAME, cycle, what, expected, seen);
            errors = errors + 1;
        end
    endtask

    task report_count(input string what, input integer expected, input integer seen);
        begin
            if (errors < LIMIT)
                $display("FAIL links.%0s at cycle %0d: %0s expected %0d seen %0d", NAME, cycle, what, expected, seen);
            errors = errors + 1;
        end
    endtask

    // outputs that no input may move within a cycle
    reg             ready_before;
    reg             out_valid_before;
    reg [WIDTH-1:0] out_data_before;

    always @(negedge clock) begin
        ready_before     = ready;
        out_valid_before = out_valid;
        out_data_before  = out_data;
        disturb_valid    = $urandom;
        disturb_data     = {$urandom, $urandom};
        disturb_pop      = $urandom;
        #1;
        if (ready !== ready_before)
            report("sender ready moved with an input", ready_before, ready);
        if (out_valid !== out_valid_before || out_data !== out_data_before)
            report("receiver valid or data moved with an input", out_data_before, out_data);
        disturb_valid = 1'b0;
        disturb_data  = {WIDTH{1'b0}};
        disturb_pop   = 1'b0;
    end

    // sender model
    integer         model_credits = CREDITS;
    reg             model_landed = 1'b0;
    reg             model_ready = 1'b1;
    reg             expect_link_valid = 1'b0;
    reg [WIDTH-1:0] expect_link_data;
    integer         issued = 0;
    integer         returned = 0;

    // receiver model
    reg             model_arrived = 1'b0;
    reg [WIDTH-1:0] model_arrived_data;
    reg [WIDTH-1:0] model_queue [0:SPACE-1];
    integer         model_head = 0;
    integer         model_count = 0;
    reg             expect_credit = 1'b0;

    // words accepted by the sender and not yet popped, in order
    reg [WIDTH-1:0] flight [0:SPACE-1];
    integer         flight_head = 0;
    integer         flight_count = 0;
    reg [15:0]      serial = 16'd0;

    assign idle = flight_count == 0 && !valid && credit_pending == 8'd0 && !credit_released && !link_credit
                  && !link_valid && model_count == 0 && !model_arrived && !model_landed;

    initial begin
        errors        = 0;
        sent          = 0;
        received      = 0;
        lost          = 0;
        held_back     = 0;
        credit_faults = 0;
    end

    // outputs are undefined until the first edge of the reset
    reg started = 1'b0;

    always @(posedge clock) begin : step
        integer       next;
        reg           send;
        reg           pop;
        reg           chance;
        reg [WIDTH-1:0] fresh;

        // outputs against the model
        if (started) begin
            if (link_valid !== expect_link_valid)
                report("link_valid one cycle after the handshake", expect_link_valid, link_valid);
            else if (link_valid && link_data !== expect_link_data)
                report("link_data", expect_link_data, link_data);
            if (link_credit !== expect_credit)
                report("credit pulse one cycle after a pop", expect_credit, link_credit);
            if (out_valid !== (model_count != 0))
                report_count("receiver valid with words queued", model_count, out_valid);
            else if (out_valid && out_data !== model_queue[model_head])
                report("receiver data at the head", model_queue[model_head], out_data);
            if (!reset && ready !== model_ready)
                report("sender ready from its credits", model_ready, ready);
        end
        started = started || reset;

        if (reset) begin
            lost          = lost + flight_count;
            flight_count  = 0;
            model_credits = CREDITS;
            model_landed  = 1'b0;
            model_ready   = 1'b1;
            issued        = 0;
            returned      = 0;
            expect_link_valid = 1'b0;
            model_arrived = 1'b0;
            model_count   = 0;
            expect_credit = 1'b0;
        end else begin
            // sender
            send = valid && ready;
            if (send) begin
                if (CREDITS - issued + returned <= 0) begin
                    report_count("a word sent with no credit left, credits", 0, CREDITS - issued + returned);
                    credit_faults = credit_faults + 1;
                end
                issued = issued + 1;
                if (flight_count == SPACE) begin
                    report_count("words in flight beyond the bench's room", SPACE, flight_count);
                end else begin
                    flight[(flight_head + flight_count) % SPACE] = data;
                    flight_count = flight_count + 1;
                end
                sent = sent + 1;
            end
            if (valid && !ready)
                held_back = held_back + 1;
            if (credit_back)
                returned = returned + 1;
            next = model_credits - send + model_landed;
            if (next > CREDITS)
                report_count("credits above the number issued", CREDITS, next);
            model_credits     = next;
            model_landed      = credit_back;
            model_ready       = next != 0;
            expect_link_valid = send;
            expect_link_data  = data;

            // receiver, a pop first and then the word landed in the cycle before
            pop = out_valid && pop_wish;
            if (pop) begin
                if (flight_count == 0) begin
                    report("a word popped that was never sent", 0, out_data);
                end else begin
                    if (out_data !== flight[flight_head])
                        report("word popped out of order or changed", flight[flight_head], out_data);
                    flight_head  = (flight_head + 1) % SPACE;
                    flight_count = flight_count - 1;
                end
                model_head  = (model_head + 1) % SPACE;
                model_count = model_count - 1;
                received = received + 1;
            end
            expect_credit = pop;
            if (model_arrived) begin
                if (model_count >= CREDITS)
                    report_count("words queued at a receiver", CREDITS, model_count + 1);
                model_queue[(model_head + model_count) % SPACE] = model_arrived_data;
                model_count = model_count + 1;
            end
            model_arrived      = arriving;
            model_arrived_data = arriving_data;
        end

        // Random outcomes are drawn into a variable ahead of each branch. Verilator
        // can split a branch per written variable and would then draw again in each.
        chance = $urandom % 100 < credit_rate;

        // credit delay line, emptied by the reset like the registers it stands for
        if (reset || credit_rate == 7'd0) begin
            credit_pending  <= 8'd0;
            credit_released <= 1'b0;
        end else if (credit_pending + link_credit != 0 && chance) begin
            credit_pending  <= credit_pending + link_credit - 8'd1;
            credit_released <= 1'b1;
        end else begin
            credit_pending  <= credit_pending + link_credit;
            credit_released <= 1'b0;
        end

        // source holds a word until the sender takes it
        chance = $urandom % 100 < offer_rate;
        if (!valid || ready) begin
            if (sources_on && chance) begin
                fresh = {$urandom, $urandom, $urandom};
                fresh[15:0] = serial;
                serial = serial + 16'd1;
                valid <= 1'b1;
                data  <= fresh;
            end else begin
                valid <= 1'b0;
            end
        end

        pop_wish <= $urandom % 100 < pop_rate;
    end

endmodule

module test_links;

    reg         clock = 1'b0;
    reg         reset = 1'b1;
    reg  [31:0] cycle = 0;

    always #5 clock = !clock;

    always @(posedge clock)
        cycle <= cycle + 1;

    // knobs
    reg        sources_on = 1'b0;
    reg  [6:0] offer_rate = 7'd60;
    reg  [6:0] pop_rate = 7'd60;
    reg  [6:0] credit_rate = 7'd0;
    reg  [1:0] inject_credit = 2'd0;
    reg  [1:0] inject_word = 2'd0;

    wire [31:0] errors [0:1];
    wire [31:0] sent [0:1];
    wire [31:0] received [0:1];
    wire [31:0] lost [0:1];
    wire [31:0] held_back [0:1];
    wire [31:0] credit_faults [0:1];
    wire [1:0]  idle;
    wire [1:0]  sender_ready;

    // the command link and the data links of a channel
    link_harness #(.NAME("narrow"), .WIDTH(24), .CREDITS(4)) narrow (
        .clock         (clock),
        .reset         (reset),
        .cycle         (cycle),
        .sources_on    (sources_on),
        .offer_rate    (offer_rate),
        .pop_rate      (pop_rate),
        .credit_rate   (credit_rate),
        .inject_credit (inject_credit[0]),
        .inject_word   (inject_word[0]),
        .errors        (errors[0]),
        .sent          (sent[0]),
        .received      (received[0]),
        .lost          (lost[0]),
        .held_back     (held_back[0]),
        .credit_faults (credit_faults[0]),
        .idle          (idle[0]),
        .sender_ready  (sender_ready[0])
    );

    link_harness #(.NAME("wide"), .WIDTH(33), .CREDITS(16)) wide (
        .clock         (clock),
        .reset         (reset),
        .cycle         (cycle),
        .sources_on    (sources_on),
        .offer_rate    (offer_rate),
        .pop_rate      (pop_rate),
        .credit_rate   (credit_rate),
        .inject_credit (inject_credit[1]),
        .inject_word   (inject_word[1]),
        .errors        (errors[1]),
        .sent          (sent[1]),
        .received      (received[1]),
        .lost          (lost[1]),
        .held_back     (held_back[1]),
        .credit_faults (credit_faults[1]),
        .idle          (idle[1]),
        .sender_ready  (sender_ready[1])
    );

    integer credits [0:1];

    initial begin
        credits[0] = 4;
        credits[1] = 16;
    end

    // phase control
    string  phase = "start";
    integer failures = 0;
    integer bad = 0;
    integer errors_before [0:1];
    integer sent_before [0:1];
    integer received_before [0:1];
    integer lost_before [0:1];

    // every test action lands 2 ns after an edge, clear of the models
    task step(input integer count);
        begin
            repeat (count) @(posedge clock);
            #2;
        end
    endtask

    task start_phase(input string name);
        integer link;
        begin
            phase = name;
            bad = 0;
            for (link = 0; link < 2; link = link + 1) begin
                errors_before[link]   = errors[link];
                sent_before[link]     = sent[link];
                received_before[link] = received[link];
                lost_before[link]     = lost[link];
            end
        end
    endtask

    task fail(input string what);
        begin
            $display("FAIL links.%0s at cycle %0d: %0s", phase, cycle, what);
            bad = bad + 1;
        end
    endtask

    // nothing that follows a stuck drain can pass, so the run ends here
    task stop(input string what);
        begin
            $display("FAIL links.%0s at cycle %0d: %0s", phase, cycle, what);
            $display("result FAIL links.%0s: stopped", phase);
            $display("test failed: %0d", failures + 1);
            $finish;
        end
    endtask

    // stops the sources and lets the sinks pop until both links are empty
    task drain;
        integer spent;
        begin
            sources_on = 1'b0;
            pop_rate   = 7'd70;
            spent = 0;
            while (idle != 2'b11 && spent < 5000) begin
                step(1);
                spent = spent + 1;
            end
            step(4);
            if (idle != 2'b11)
                stop($sformatf("the links did not empty, idle %b", idle));
        end
    endtask

    task finish_phase;
        integer link, count;
        begin
            count = bad;
            for (link = 0; link < 2; link = link + 1)
                count = count + errors[link] - errors_before[link];
            for (link = 0; link < 2; link = link + 1)
                if (sent[link] - sent_before[link] != received[link] - received_before[link] + lost[link] - lost_before[link]) begin
                    $display("FAIL links.%0s: link %0d sent %0d, received %0d and lost %0d in resets", phase, link,
                             sent[link] - sent_before[link], received[link] - received_before[link],
                             lost[link] - lost_before[link]);
                    count = count + 1;
                end
            if (count != 0) begin
                failures = failures + 1;
                $display("result FAIL links.%0s: %0d errors", phase, count);
            end else begin
                $display("result PASS links.%0s: %0d and %0d words, %0d and %0d lost in resets", phase,
                         received[0] - received_before[0], received[1] - received_before[1],
                         lost[0] - lost_before[0], lost[1] - lost_before[1]);
            end
        end
    endtask

    // with the sink stopped, an idle sender takes exactly as many words as it has credits
    task check_credits_home;
        integer link;
        integer mark [0:1];
        begin
            drain;
            pop_rate   = 7'd0;
            offer_rate = 7'd100;
            sources_on = 1'b1;
            for (link = 0; link < 2; link = link + 1)
                mark[link] = sent[link];
            step(60);
            for (link = 0; link < 2; link = link + 1)
                if (sent[link] - mark[link] != credits[link] || sender_ready[link] !== 1'b0)
                    fail($sformatf("link %0d took %0d words with the sink stopped and ready is %b, expected %0d and 0",
                                   link, sent[link] - mark[link], sender_ready[link], credits[link]));
            drain;
        end
    endtask

    integer seed;
    integer round, segment, link;
    integer window_sent [0:1];
    integer window_received [0:1];
    integer window_held [0:1];
    string  violation;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            seed = $urandom(seed);
        if (!$value$plusargs("violation=%s", violation))
            violation = "";
        step(4);
        reset = 1'b0;
        step(2);

        // planted violations, each of which the RTL must stop with an error
        if (violation != "") begin
            phase = violation;
            if (violation == "sender_credit") begin
                inject_credit = 2'b01;
                step(1);
                inject_credit = 2'b00;
            end else if (violation == "receiver_overflow") begin
                pop_rate = 7'd0;
                step(2);
                inject_word = 2'b10;
                step(17);
                inject_word = 2'b00;
            end else begin
                $display("FAIL links: unknown violation %0s", violation);
            end
            step(20);
            $display("test failed: the violation %0s did not stop the run", violation);
            $finish;
        end

        // order, loss and repeats under random offers, pops and credit delays
        start_phase("random_traffic");
        for (segment = 0; segment < 24; segment = segment + 1) begin
            offer_rate  = (segment % 4 == 0) ? 20 : (segment % 4 == 1) ? 60 : 100;
            pop_rate    = (segment % 3 == 0) ? 10 : (segment % 3 == 1) ? 50 : 100;
            credit_rate = (segment % 2 == 0) ? 0 : (segment % 6 == 1) ? 10 : 50;
            sources_on  = 1'b1;
            step(1000);
            drain;
        end
        credit_rate = 7'd0;
        finish_phase;

        // credits return to their reset value once the links are idle
        start_phase("credits_home");
        check_credits_home;
        credit_rate = 7'd30;
        offer_rate  = 7'd80;
        pop_rate    = 7'd30;
        sources_on  = 1'b1;
        step(3000);
        drain;
        credit_rate = 7'd0;
        check_credits_home;
        finish_phase;

        // a sink that pops in every cycle takes one word a cycle from the wide link, and
        // the narrow link's four credits cover four words of its six-cycle credit loop
        start_phase("throughput");
        offer_rate  = 7'd100;
        pop_rate    = 7'd100;
        credit_rate = 7'd0;
        sources_on  = 1'b1;
        step(100);
        for (link = 0; link < 2; link = link + 1) begin
            window_sent[link]     = sent[link];
            window_received[link] = received[link];
            window_held[link]     = held_back[link];
        end
        step(600);
        for (link = 0; link < 2; link = link + 1) begin
            window_sent[link]     = sent[link] - window_sent[link];
            window_received[link] = received[link] - window_received[link];
            window_held[link]     = held_back[link] - window_held[link];
        end
        $display("info links throughput: in 600 cycles the narrow link moved %0d words and the wide link %0d",
                 window_received[0], window_received[1]);
        if (window_received[1] != 600 || window_sent[1] != 600 || window_held[1] != 0)
            fail($sformatf("wide link moved %0d words in 600 cycles with %0d cycles held back, expected 600 and 0",
                           window_received[1], window_held[1]));
        if (window_received[0] < 399)
            fail($sformatf("narrow link moved %0d words in 600 cycles, at least 399 expected", window_received[0]));
        drain;
        finish_phase;

        // resets of both ends in the same cycle, in mid-traffic
        start_phase("reset_in_traffic");
        offer_rate  = 7'd80;
        pop_rate    = 7'd40;
        sources_on  = 1'b1;
        for (round = 0; round < 40; round = round + 1) begin
            step(30 + $urandom % 300);
            reset = 1'b1;
            step(1 + $urandom % 3);
            reset = 1'b0;

            // the reset emptied the delay line, so its rate can change now
            credit_rate = (round % 3 == 0) ? 0 : 25;
            #1;
            if (sender_ready !== 2'b11)
                fail($sformatf("sender ready %b after the reset, expected 11", sender_ready));
        end
        drain;
        credit_rate = 7'd0;
        check_credits_home;
        $display("info links reset_in_traffic: %0d and %0d words lost in 40 resets", lost[0] - lost_before[0],
                 lost[1] - lost_before[1]);
        if (lost[0] == lost_before[0] || lost[1] == lost_before[1])
            fail("no reset met a word in flight");
        finish_phase;

        for (link = 0; link < 2; link = link + 1)
            if (credit_faults[link] != 0) begin
                failures = failures + 1;
                $display("result FAIL links.never_without_credit: link %0d sent %0d words with no credit", link,
                         credit_faults[link]);
            end
        if (credit_faults[0] == 0 && credit_faults[1] == 0)
            $display("result PASS links.never_without_credit: %0d and %0d words", sent[0], sent[1]);

        if (failures == 0)
            $display("test passed");
        else
            $display("test failed: %0d", failures);
        $finish;
    end

endmodule

`default_nettype wire
