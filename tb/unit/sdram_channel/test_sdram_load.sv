`timescale 1ns / 1ps
`default_nettype none

module test_sdram_load;

    `include "test_harness.svh"

    // One 64-byte fragment takes 672 ns on the wire, 63 core cycles. In each such period every one of the
    // four ports sends a fragment, and a random key sends it to this channel one time in four.
    int period_cycles = 63;

    // The run of 1 ms holds 128 refresh intervals and 267 scanner visits. A load beyond the channel's
    // capacity grows the backlog without bound, so some eighth of the run would then see no idle cycle.
    int periods = 1488;
    int saturated_fragments = 1000;
    localparam int PORTS = 4;
    localparam int SCAN_INTERVAL = 352;
    localparam real CORE_PERIOD_NS = 10.666;
    localparam real SDRAM_PERIOD_NS = 7.5;
    localparam real BUSY_LIMIT_PERCENT = 70.0;
    localparam int SEGMENTS = 8;

    // the worst pattern keeps its datagrams in ways 1 to 3 and writes a head half on every visit
    localparam int FLOOD = 0;
    localparam int PAIRS = 1;
    localparam int WORST = 2;

    // record halves of a way, way 0's record holds only its body
    function automatic bit [1:0] record_halves(input int way);
        return way == 0 ? HALF_LOW : HALF_BOTH;
    endfunction

    // fills address the datagram's set, writebacks the victims of other sets
    int fragments = 0;
    int visits = 0;
    bit [17:0] scan_set = 18'h0;
    bit [17:0] open_set = 18'h0;
    int open_way = 0;

    task automatic fragment(input int stream);
        bit second = stream != FLOOD && fragments % 2 == 1;
        if (!second) begin
            open_set = random_set();
            open_way = stream == WORST ? 1 + random_below(3) : random_below(4);
        end
        read_line({open_set, 2'd0}, HALF_HIGH);
        if (second)
            read_line({open_set, 2'(open_way)}, record_halves(open_way));
        write_line({random_set(), 2'(open_way)}, random_line(), record_halves(open_way));
        write_line({random_set(), 2'd0}, random_line(), HALF_HIGH);
        fragments++;
    endtask

    task automatic scanner_visit(input int stream);
        read_line({scan_set, 2'd0}, HALF_HIGH);
        if (stream == WORST)
            write_line({random_set(), 2'd0}, random_line(), HALF_HIGH);
        scan_set++;
        visits++;
    endtask

    // commands offered but not yet through the channel, sampled every core cycle while offering
    bit offering = 1'b0;
    int segment = 0;
    longint pending_most [SEGMENTS];
    bit segment_idle [SEGMENTS];

    function automatic longint pending_commands();
        return command_ops.size() + commands_in_channel();
    endfunction

    always @(posedge core_clock)
        if (offering) begin
            longint pending;
            pending = pending_commands();
            if (pending > pending_most[segment])
                pending_most[segment] = pending;
            if (pending == 0)
                segment_idle[segment] = 1'b1;
        end

    task automatic offered_run(input string name, input int stream);
        longint commands_before = accepted_base + accepted.size();
        longint refused_before = refused_cycles;
        int cycles = periods * period_cycles;
        longint window;
        longint most = 0;
        int idle_segments = 0;
        real busy_percent;
        realtime last_offer;
        int drain_cycles = 0;

        fragments = 0;
        visits = 0;
        foreach (pending_most[s]) begin
            pending_most[s] = 0;
            segment_idle[s] = 1'b0;
        end
        segment = 0;
        queue_limit = 1 << 30;
        start_measure();
        offering = 1'b1;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge core_clock);
            segment = cycle * SEGMENTS / cycles;
            if (cycle % period_cycles == 0)
                for (int port = 0; port < PORTS; port++)
                    if (random_below(PORTS) == 0)
                        fragment(stream);
            if (cycle % SCAN_INTERVAL == 0)
                scanner_visit(stream);
        end
        offering = 1'b0;
        last_offer = $realtime;
        while (pending_commands() != 0 && drain_cycles < 100000) begin
            @(posedge core_clock);
            drain_cycles++;
        end
        wait_reads(name);
        repeat (20) @(posedge core_clock);
        measuring = 1'b0;

        window = measure_last_data_cycle - measure_first_cycle + 1;
        busy_percent = 100.0 * real'(measure_busy_at_last_data) / real'(window);
        foreach (pending_most[s]) begin
            if (pending_most[s] > most)
                most = pending_most[s];
            idle_segments += segment_idle[s];
        end
        $display("info %s: %0d fragments and %0d visits in %0.3f ms, %0d commands", name, fragments, visits,
                 real'(cycles) * CORE_PERIOD_NS / 1.0e6, accepted_base + accepted.size() - commands_before);
        $display("info %s: busy %0.1f %% of %0d SDRAM cycles from the first command to the last data", name,
                 busy_percent, window);
        $display("info %s: %0d words, %0.1f MB/s, %0d refreshes", name, measure_words,
                 real'(measure_words) * 4.0 * 1000.0 / (real'(window) * SDRAM_PERIOD_NS), measure_refreshes_at_last_data);
        $display("info %s: backlog at most %0d commands, idle in %0d of %0d segments, %0d refused cycles, drained %0d core cycles after the last offer",
                 name, most, idle_segments, SEGMENTS, refused_cycles - refused_before, drain_cycles);
        check(read_errors == 0, $sformatf("%s: read data", name));
        check(busy_percent <= BUSY_LIMIT_PERCENT, $sformatf("%s: busy %0.1f %% within %0.0f %%", name, busy_percent,
                                                            BUSY_LIMIT_PERCENT));
        check(idle_segments == SEGMENTS && pending_commands() == 0,
              $sformatf("%s: backlog drained in every segment of %0.0f us", name,
                        real'(cycles) * CORE_PERIOD_NS / SEGMENTS / 1000.0));
    endtask

    // the same mix queued without pause, as the cost of a fragment in SDRAM cycles
    task automatic saturated_run(input string name, input int stream);
        real visit_credit = 0.0;
        real cycles_per_fragment;
        real service_percent;

        fragments = 0;
        queue_limit = 16;
        start_measure();
        for (int i = 0; i < saturated_fragments; i++) begin
            fragment(stream);
            visit_credit += real'(period_cycles) / real'(SCAN_INTERVAL);
            if (visit_credit >= 1.0) begin
                visit_credit -= 1.0;
                scanner_visit(stream);
            end
        end
        wait_reads(name);
        repeat (20) @(posedge core_clock);
        measuring = 1'b0;

        cycles_per_fragment = real'(measure_last_data_cycle - measure_first_cycle + 1) / real'(saturated_fragments);
        service_percent = 100.0 * cycles_per_fragment * SDRAM_PERIOD_NS / (real'(period_cycles) * CORE_PERIOD_NS);
        $display("info %s: saturated %0.1f SDRAM cycles a fragment over %0d fragments and %0d refreshes, %0.1f %% of the offered rate's cycles",
                 name, cycles_per_fragment, saturated_fragments, measure_refreshes_at_last_data, service_percent);
        check(read_errors == 0, $sformatf("%s saturated: read data", name));
        check(service_percent <= BUSY_LIMIT_PERCENT, $sformatf("%s: saturated cost %0.1f %% within %0.0f %%", name,
                                                               service_percent, BUSY_LIMIT_PERCENT));
    endtask

    initial begin
        void'($value$plusargs("period=%d", period_cycles));
        void'($value$plusargs("periods=%d", periods));
        void'($value$plusargs("saturated=%d", saturated_fragments));
        random_state = 11;

        repeat (10) @(posedge core_clock);
        #0.5 core_reset = 1'b0;
        @(posedge sdram_clock);
        #0.5 sdram_reset = 1'b0;
        wait_channel_ready();
        check(channel_ready, "channel ready");

        offered_run("flood", FLOOD);
        offered_run("pairs", PAIRS);
        offered_run("pairs in ways 1-3", WORST);
        saturated_run("flood", FLOOD);
        saturated_run("pairs", PAIRS);
        saturated_run("pairs in ways 1-3", WORST);

        repeat (500) @(posedge core_clock);
        check_backdoor("after the load");
        finish_test();
    end

endmodule
