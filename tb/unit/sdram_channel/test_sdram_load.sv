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
    localparam real COST_ACCOUNTED = 0.98;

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

    // The bank's caches are indexed by S[6:0], so a victim shares the cache set of the fill that evicts it,
    // and the bank writes it back after the next fill has been issued. The victim's S[8:7] is its own, so
    // it lands in the fill's SDRAM bank one time in four, like a random set. With cache_set_victims the
    // writebacks follow that order, otherwise they are random sets written at once. The victim is drawn
    // alike in both cases, to keep the random sequence of the first runs.
    bit cache_set_victims = 1'b0;
    bit [19:0] victim_slots [$];
    bit [511:0] victim_lines [$];
    bit [1:0] victim_halves [$];

    function automatic bit [17:0] victim_set(input bit [17:0] set);
        bit [17:0] victim = random_set();
        return cache_set_victims ? {victim[17:7], set[6:0]} : victim;
    endfunction

    task automatic write_victim(input bit [19:0] slot, input bit [511:0] line, input bit [1:0] halves);
        if (cache_set_victims) begin
            victim_slots.push_back(slot);
            victim_lines.push_back(line);
            victim_halves.push_back(halves);
        end else
            write_line(slot, line, halves);
    endtask

    task automatic flush_victims();
        while (victim_slots.size() != 0)
            write_line(victim_slots.pop_front(), victim_lines.pop_front(), victim_halves.pop_front());
    endtask

    task automatic fragment(input int stream);
        bit second = stream != FLOOD && fragments % 2 == 1;
        if (!second) begin
            open_set = random_set();
            open_way = stream == WORST ? 1 + random_below(3) : random_below(4);
        end
        read_line({open_set, 2'd0}, HALF_HIGH);
        if (second)
            read_line({open_set, 2'(open_way)}, record_halves(open_way));
        flush_victims();
        write_victim({victim_set(open_set), 2'(open_way)}, random_line(), record_halves(open_way));
        write_victim({victim_set(open_set), 2'd0}, random_line(), HALF_HIGH);
        fragments++;
    endtask

    task automatic scanner_visit(input int stream);
        read_line({scan_set, 2'd0}, HALF_HIGH);
        if (stream == WORST)
            write_victim({victim_set(scan_set), 2'd0}, random_line(), HALF_HIGH);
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

    // Channel load from the memory pins, as the derivation counts it. Each access is charged the least
    // spacing from its first column command to that of the next access, so the stream is costed as if it
    // were queued back to back, and an AUTO REFRESH between two accesses charges the first one its
    // same-bank spacing plus tRFC.
    localparam int RFC_CYCLES = 9;
    localparam [2:0] PIN_PRECHARGE = 3'b010;

    typedef struct {
        longint activates;
        longint reads;
        longint writes;
        longint precharges;
        longint refreshes;
        longint other_commands;
        longint accesses;
        longint cost_cycles;
        longint data_cycles;
        longint turnaround_idle;
        longint bank_idle;
        longint refresh_idle;
        longint same_bank;
        longint read_to_write;
        longint write_to_read;
        longint back_to_back;
        longint closer;
        longint beats;
    } load_counts;

    load_counts load;
    bit load_open = 1'b0;
    bit load_previous = 1'b0;
    bit load_second = 1'b0;
    bit load_write = 1'b0;
    bit load_line = 1'b0;
    bit load_refreshed = 1'b0;
    bit [1:0] load_bank = 2'd0;
    longint load_cycle = 0;
    longint load_first_column = 0;
    longint load_beats_start = 0;

    function automatic int access_spacing(input bit write, input bit line, input bit same_bank, input bit next_write);
        int data = line ? 16 : 8;
        if (same_bank)
            return data + (write ? 7 : 6);
        return !write && next_write ? data + 4 : data;
    endfunction

    always @(posedge memory_clock) begin : load_count
        bit [2:0] command;
        command = {memory_ras_n, memory_cas_n, memory_we_n};
        load_cycle++;

        // counted from the first ACTIVATE of a measurement, like the harness's window
        if (!measuring)
            load_open = 1'b0;
        else if (!load_open && command == PIN_ACTIVATE) begin
            load_open = 1'b1;
            load = '{default: 0};
            load_previous = 1'b0;
            load_second = 1'b0;
            load_beats_start = memory.read_beats + memory.write_beats;
        end

        if (load_open) begin
            case (command)
                PIN_ACTIVATE: load.activates++;
                PIN_READ: load.reads++;
                PIN_WRITE: load.writes++;
                PIN_PRECHARGE: load.precharges++;
                PIN_REFRESH: begin
                    load.refreshes++;
                    load_refreshed = 1'b1;
                end
                PIN_NOP: ;
                default: load.other_commands++;
            endcase
            load.beats = memory.read_beats + memory.write_beats - load_beats_start;

            // A10 low marks the first burst of a line, whose second burst follows with A10 high
            if (command == PIN_READ || command == PIN_WRITE) begin
                bit write;
                write = command == PIN_WRITE;
                if (load_second)
                    load_second = 1'b0;
                else begin
                    if (load_previous) begin
                        int data;
                        int spacing;
                        int rule;
                        bit same_bank;
                        same_bank = memory_bank == load_bank;
                        data = load_line ? 16 : 8;
                        spacing = access_spacing(load_write, load_line, same_bank, write);
                        rule = load_refreshed ? access_spacing(load_write, load_line, 1'b1, write) + RFC_CYCLES : spacing;
                        load.cost_cycles += rule;
                        load.data_cycles += data;
                        if (same_bank)
                            load.bank_idle += spacing - data;
                        else
                            load.turnaround_idle += spacing - data;
                        load.refresh_idle += rule - spacing;
                        load.same_bank += same_bank;
                        load.read_to_write += !load_write && write;
                        load.write_to_read += load_write && !write;
                        if (load_cycle - load_first_column == rule)
                            load.back_to_back++;
                        if (load_cycle - load_first_column < rule) begin
                            if (load.closer < 5)
                                $display("note [%0t] access %0d cycles after the previous, the access costs give %0d",
                                         $realtime, load_cycle - load_first_column, rule);
                            load.closer++;
                        end
                    end
                    load_previous = 1'b1;
                    load_write = write;
                    load_line = !memory_address[10];
                    load_second = !memory_address[10];
                    load_bank = memory_bank;
                    load_first_column = load_cycle;
                    load_refreshed = 1'b0;
                    load.accesses++;
                end
            end
        end
    end

    function automatic real share(input longint part, input longint whole);
        return 100.0 * real'(part) / real'(whole);
    endfunction

    // shares of the measured window, the last access uncharged
    task automatic report_load(input string name, input longint window, output real cost_percent);
        longint slots = load.activates + load.reads + load.writes + load.precharges + load.refreshes + load.other_commands;
        longint words = 8 * (load.reads + load.writes);
        longint pairs = load.accesses - 1;
        cost_percent = share(load.cost_cycles, window);
        $display("info %s: data bus %0.1f %% of %0d cycles, %0d words from the column commands, %0d counted by the memory",
                 name, share(words, window), window, words, load.beats);
        $display("info %s: command slots %0.1f %%, %0d ACTIVATE, %0d READ, %0d WRITE, %0d PRECHARGE, %0d AUTO REFRESH, %0d other",
                 name, share(slots, window), load.activates, load.reads, load.writes, load.precharges, load.refreshes,
                 load.other_commands);
        $display("info %s: access cost %0.1f %%, %0.2f cycles over %0d accesses: data %0.1f %%, read-to-write turnaround %0.1f %%, same bank %0.1f %%, refresh %0.1f %%",
                 name, cost_percent, real'(load.cost_cycles) / real'(pairs), load.accesses, share(load.data_cycles, window),
                 share(load.turnaround_idle, window), share(load.bank_idle, window), share(load.refresh_idle, window));
        $display("info %s: of %0d pairs %0.1f %% same bank, %0.1f %% read to write, %0.1f %% write to read, %0d back to back, %0d closer than the access costs",
                 name, pairs, share(load.same_bank, pairs), share(load.read_to_write, pairs), share(load.write_to_read, pairs),
                 load.back_to_back, load.closer);
        // a write burst can still be under way when the measurement ends
        check(words >= load.beats && words < load.beats + 8,
              $sformatf("%s: %0d words on the data bus, as the memory counted but for a burst cut at the end", name,
                        words));
        check(load.closer == 0, $sformatf("%s: no access closer than the access costs", name));
    endtask

    task automatic offered_run(input string name, input int stream);
        longint commands_before = accepted_base + accepted.size();
        longint refused_before = refused_cycles;
        int cycles = periods * period_cycles;
        longint window;
        longint most = 0;
        int idle_segments = 0;
        real busy_percent;
        real cost_percent;
        real nominal_percent;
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
        load_open = 1'b0;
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
        flush_victims();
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
        report_load(name, window, cost_percent);

        // Arrivals are random, so a run holds more or fewer fragments than one per period. The allowance
        // applies at the mean rate, which the derivation assumes.
        nominal_percent = cost_percent * real'(periods) / real'(fragments);
        $display("info %s: access cost %0.1f %% at the mean rate of one fragment per %0d core cycles", name,
                 nominal_percent, period_cycles);
        check(nominal_percent <= BUSY_LIMIT_PERCENT, $sformatf("%s: access cost %0.1f %% at the mean rate within %0.0f %%",
                                                               name, nominal_percent, BUSY_LIMIT_PERCENT));
        check(idle_segments == SEGMENTS && pending_commands() == 0,
              $sformatf("%s: backlog drained in every segment of %0.0f us", name,
                        real'(cycles) * CORE_PERIOD_NS / SEGMENTS / 1000.0));
    endtask

    // the same mix queued without pause, as the cost of a fragment in SDRAM cycles
    task automatic saturated_run(input string name, input int stream);
        real visit_credit = 0.0;
        real cycles_per_fragment;
        real service_percent;
        real cost_percent;
        longint window;

        fragments = 0;
        queue_limit = 16;
        start_measure();
        load_open = 1'b0;
        for (int i = 0; i < saturated_fragments; i++) begin
            fragment(stream);
            visit_credit += real'(period_cycles) / real'(SCAN_INTERVAL);
            if (visit_credit >= 1.0) begin
                visit_credit -= 1.0;
                scanner_visit(stream);
            end
        end
        flush_victims();
        wait_reads(name);
        repeat (20) @(posedge core_clock);
        measuring = 1'b0;

        window = measure_last_data_cycle - measure_first_cycle + 1;
        cycles_per_fragment = real'(measure_last_data_cycle - measure_first_cycle + 1) / real'(saturated_fragments);
        service_percent = 100.0 * cycles_per_fragment * SDRAM_PERIOD_NS / (real'(period_cycles) * CORE_PERIOD_NS);
        $display("info %s: saturated %0.1f SDRAM cycles a fragment over %0d fragments and %0d refreshes, %0.1f %% of the offered rate's cycles",
                 name, cycles_per_fragment, saturated_fragments, measure_refreshes_at_last_data, service_percent);
        check(read_errors == 0, $sformatf("%s saturated: read data", name));
        check(service_percent <= BUSY_LIMIT_PERCENT, $sformatf("%s: saturated cost %0.1f %% within %0.0f %%", name,
                                                               service_percent, BUSY_LIMIT_PERCENT));

        // back to back, the access costs should account for every cycle of the run
        report_load({name, " saturated"}, window, cost_percent);
        check(load.cost_cycles <= window && real'(load.cost_cycles) >= COST_ACCOUNTED * real'(window),
              $sformatf("%s saturated: access costs %0d of %0d cycles, at least %0.0f %%", name, load.cost_cycles,
                        window, 100.0 * COST_ACCOUNTED));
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

        cache_set_victims = 1'b1;
        offered_run("flood, cache-set victims", FLOOD);
        offered_run("pairs in ways 1-3, cache-set victims", WORST);
        saturated_run("flood, cache-set victims", FLOOD);
        saturated_run("pairs in ways 1-3, cache-set victims", WORST);

        repeat (500) @(posedge core_clock);
        check_backdoor("after the load");
        finish_test();
    end

endmodule
