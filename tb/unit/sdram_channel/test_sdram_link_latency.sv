`timescale 1ns / 1ps
`default_nettype none

// times every word from the sender's handshake to the receiver's output
module link_timer #(
    parameter string NAME = "link",
    parameter int WIDTH = 24,
    parameter int CYCLES = 3
) (
    input wire clock,
    input wire [63:0] cycle,
    input wire sender_valid,
    input wire sender_ready,
    input wire [WIDTH-1:0] sender_data,
    input wire receiver_valid,
    input wire receiver_ready,
    input wire [WIDTH-1:0] receiver_data
);

    int words = 0;
    int errors = 0;
    int behind = 0;
    longint shortest = 1000000;
    longint longest = 0;

    longint sent_cycles [$];
    bit [WIDTH-1:0] sent_data [$];
    bit head_timed = 1'b0;
    longint last_pop = -2;

    // a word queued behind another is due in the cycle after that one leaves
    always @(posedge clock) begin
        if (receiver_valid && !head_timed) begin
            if (sent_cycles.size() == 0) begin
                if (errors < 5)
                    $display("FAIL [%0t] %s link: a word at the receiver's output with none sent", $realtime, NAME);
                errors++;
            end else begin
                longint due;
                longint latency;
                latency = cycle - sent_cycles[0];
                due = sent_cycles[0] + CYCLES;
                if (last_pop + 1 > due) begin
                    due = last_pop + 1;
                    behind++;
                end else begin
                    shortest = latency < shortest ? latency : shortest;
                    longest = latency > longest ? latency : longest;
                end
                if (cycle != due || receiver_data != sent_data[0]) begin
                    if (errors < 5)
                        $display("FAIL [%0t] %s link: word %0d sent in cycle %0d at the receiver's output in cycle %0d, due in %0d, data 0x%h sent 0x%h",
                                 $realtime, NAME, words, sent_cycles[0], cycle, due, receiver_data, sent_data[0]);
                    errors++;
                end
                words++;
            end
            head_timed = 1'b1;
        end

        if (receiver_valid && receiver_ready) begin
            if (sent_cycles.size() != 0) begin
                void'(sent_cycles.pop_front());
                void'(sent_data.pop_front());
            end
            last_pop = cycle;
            head_timed = 1'b0;
        end

        if (sender_valid && sender_ready) begin
            sent_cycles.push_back(cycle);
            sent_data.push_back(sender_data);
        end
    end

    function automatic int in_flight();
        return sent_cycles.size();
    endfunction

endmodule

module test_sdram_link_latency;

    localparam real CORE_PERIOD_NS = 10.666;
    localparam real SDRAM_PERIOD_NS = 7.5;
    localparam real PHASE_NS = 3.375;
    localparam real OUTPUT_DELAY_NS = 3.0;
    localparam real INPUT_DELAY_NS = 0.5;

    // bounds in core cycles
    localparam int LINK_CYCLES = 3;
    localparam int IDLE_FIRST_WORD = 19;
    localparam int IDLE_LAST_WORD = 35;
    localparam int FILL_CYCLES = LINK_CYCLES + IDLE_LAST_WORD + LINK_CYCLES;
    localparam real ACCESS_SPACING = 16.2;
    localparam real REFRESH_TERM = 34.5;
    localparam real FOLLOW_LIMIT = ACCESS_SPACING + FILL_CYCLES;
    localparam real REFRESH_LIMIT = FOLLOW_LIMIT + REFRESH_TERM;

    // at these periods 3,750 core cycles are exactly 5,333 SDRAM cycles, so the clocks meet again in phase
    localparam int PHASE_REPEAT = 3750;
    localparam int PHASE_STEP = 301;
    localparam int IDLE_TRIALS = 16;
    localparam int REFRESH_TRIALS = 24;
    localparam real REFRESH_PERIOD_NS = 1041 * SDRAM_PERIOD_NS;

    localparam [1:0] OP_READ = 2'd0;
    localparam [1:0] OP_WRITE = 2'd1;
    localparam [1:0] HALF_BOTH = 2'b11;

    localparam [2:0] PIN_ACTIVATE = 3'b011;
    localparam [2:0] PIN_REFRESH = 3'b001;

    // clocks and resets
    reg core_clock = 1'b0;
    reg sdram_clock = 1'b0;
    reg sdram_phase_clock = 1'b0;
    reg core_reset = 1'b0;
    reg sdram_reset = 1'b0;

    initial #1 {core_reset, sdram_reset} = 2'b11;

    always #5.333 core_clock = ~core_clock;
    always #3.75 sdram_clock = ~sdram_clock;
    // below half a period, where an intra-assignment delay still works in verilator
    always @(sdram_clock) sdram_phase_clock <= #(PHASE_NS) sdram_clock;

    // bank side
    reg bank_command_valid = 1'b0;
    wire bank_command_ready;
    reg [23:0] bank_command = 24'h0;
    reg bank_write_valid = 1'b0;
    wire bank_write_ready;
    reg [31:0] bank_write_data = 32'h0;
    wire bank_read_valid;
    wire bank_read_ready = 1'b1;
    wire [31:0] bank_read_data;
    wire bank_read_last;

    reg channel_ready_sent = 1'b0;
    reg channel_ready_seen = 1'b0;
    wire channel_ready;

    always @(posedge core_clock) begin
        channel_ready_sent <= channel_ready;
        channel_ready_seen <= channel_ready_sent;
    end

    wire bank_link_reset = core_reset || !channel_ready_seen;

    wire link_command_valid;
    wire [23:0] link_command;
    wire link_command_credit;
    wire link_write_valid;
    wire [31:0] link_write;
    wire link_write_credit;
    wire link_read_valid;
    wire [32:0] link_read;
    wire link_read_credit;

    link_sender #(.WIDTH(24), .CREDITS(4)) command_sender (
        .clock(core_clock), .reset(bank_link_reset),
        .valid(bank_command_valid), .ready(bank_command_ready), .data(bank_command),
        .link_valid(link_command_valid), .link_data(link_command), .link_credit(link_command_credit)
    );

    link_sender #(.WIDTH(32), .CREDITS(16)) write_sender (
        .clock(core_clock), .reset(bank_link_reset),
        .valid(bank_write_valid), .ready(bank_write_ready), .data(bank_write_data),
        .link_valid(link_write_valid), .link_data(link_write), .link_credit(link_write_credit)
    );

    link_receiver #(.WIDTH(33), .DEPTH(16)) read_receiver (
        .clock(core_clock), .reset(bank_link_reset),
        .link_valid(link_read_valid), .link_data(link_read), .link_credit(link_read_credit),
        .valid(bank_read_valid), .ready(bank_read_ready), .data({bank_read_last, bank_read_data})
    );

    // channel side
    wire command_valid;
    wire command_ready;
    wire [1:0] command_op;
    wire [1:0] command_halves;
    wire [19:0] command_slot;
    wire write_data_valid;
    wire write_data_ready;
    wire [31:0] write_data;
    wire read_data_valid;
    wire read_data_ready;
    wire [31:0] read_data;
    wire read_data_last;

    link_receiver #(.WIDTH(24), .DEPTH(4)) command_receiver (
        .clock(core_clock), .reset(core_reset),
        .link_valid(link_command_valid), .link_data(link_command), .link_credit(link_command_credit),
        .valid(command_valid), .ready(command_ready), .data({command_halves, command_op, command_slot})
    );

    link_receiver #(.WIDTH(32), .DEPTH(16)) write_receiver (
        .clock(core_clock), .reset(core_reset),
        .link_valid(link_write_valid), .link_data(link_write), .link_credit(link_write_credit),
        .valid(write_data_valid), .ready(write_data_ready), .data(write_data)
    );

    link_sender #(.WIDTH(33), .CREDITS(16)) read_sender (
        .clock(core_clock), .reset(core_reset),
        .valid(read_data_valid), .ready(read_data_ready), .data({read_data_last, read_data}),
        .link_valid(link_read_valid), .link_data(link_read), .link_credit(link_read_credit)
    );

    wire clock_pin;
    wire [12:0] address_pin;
    wire [1:0] bank_pin;
    wire ras_n_pin;
    wire cas_n_pin;
    wire we_n_pin;
    wire dqm_pin;
    wire [31:0] dq_pin;

    sdram_channel channel (
        .core_clock(core_clock), .core_reset(core_reset),
        .sdram_clock(sdram_clock), .sdram_phase_clock(sdram_phase_clock), .sdram_reset(sdram_reset),
        .command_valid(command_valid), .command_ready(command_ready),
        .command_op(command_op), .command_halves(command_halves), .command_slot(command_slot),
        .write_data_valid(write_data_valid), .write_data_ready(write_data_ready), .write_data(write_data),
        .read_data_valid(read_data_valid), .read_data_ready(read_data_ready),
        .read_data(read_data), .read_data_last(read_data_last),
        .channel_ready(channel_ready),
        .sdram_clock_pin(clock_pin), .sdram_address(address_pin), .sdram_bank(bank_pin),
        .sdram_ras_n(ras_n_pin), .sdram_cas_n(cas_n_pin), .sdram_we_n(we_n_pin),
        .sdram_dqm(dqm_pin), .sdram_dq(dq_pin)
    );

    // board traces
    reg memory_clock = 1'b0;
    reg [12:0] memory_address = 13'h0;
    reg [1:0] memory_bank = 2'd0;
    reg memory_ras_n = 1'b1;
    reg memory_cas_n = 1'b1;
    reg memory_we_n = 1'b1;
    reg memory_dqm = 1'b1;
    wire [31:0] memory_dq;
    reg [31:0] dq_at_memory = 32'h0;
    reg memory_drives_at_pin = 1'b0;
    reg [31:0] memory_data_at_pin = 32'h0;

    // the outputs go through a queued transport delay, because verilator takes the value of an
    // intra-assignment delay at its end, which would turn a clock delayed by over half a period upside down
    wire [52:0] pins = {clock_pin, address_pin, bank_pin, ras_n_pin, cas_n_pin, we_n_pin, dqm_pin, dq_pin};
    realtime pin_times [$];
    bit [52:0] pin_values [$];
    int pins_queued = 0;
    int pins_applied = 0;

    always @(pins) begin
        pin_times.push_back($realtime + OUTPUT_DELAY_NS);
        pin_values.push_back(pins);
        pins_queued++;
    end

    initial forever begin
        wait (pins_queued != pins_applied);
        if (pin_times[0] > $realtime)
            #(pin_times[0] - $realtime);
        {memory_clock, memory_address, memory_bank, memory_ras_n, memory_cas_n, memory_we_n, memory_dqm,
         dq_at_memory} = pin_values.pop_front();
        void'(pin_times.pop_front());
        pins_applied++;
    end

    always @(memory.dq_enable) memory_drives_at_pin <= #(INPUT_DELAY_NS) memory.dq_enable;
    always @(memory.dq_out) memory_data_at_pin <= #(INPUT_DELAY_NS) memory.dq_out;

    assign memory_dq = memory.dq_enable ? 32'bz : dq_at_memory;
    assign dq_pin = memory_drives_at_pin ? memory_data_at_pin : 32'bz;

    sdram_model #(.NAME("memory")) memory (
        .clk(memory_clock), .address(memory_address), .bank(memory_bank),
        .ras_n(memory_ras_n), .cas_n(memory_cas_n), .we_n(memory_we_n),
        .dqm(memory_dqm), .dq(memory_dq)
    );

    // link timers
    longint core_cycle = 0;

    link_timer #(.NAME("command"), .WIDTH(24), .CYCLES(LINK_CYCLES)) command_timer (
        .clock(core_clock), .cycle(core_cycle),
        .sender_valid(bank_command_valid), .sender_ready(bank_command_ready), .sender_data(bank_command),
        .receiver_valid(command_valid), .receiver_ready(command_ready),
        .receiver_data({command_halves, command_op, command_slot})
    );

    link_timer #(.NAME("write data"), .WIDTH(32), .CYCLES(LINK_CYCLES)) write_timer (
        .clock(core_clock), .cycle(core_cycle),
        .sender_valid(bank_write_valid), .sender_ready(bank_write_ready), .sender_data(bank_write_data),
        .receiver_valid(write_data_valid), .receiver_ready(write_data_ready), .receiver_data(write_data)
    );

    link_timer #(.NAME("read data"), .WIDTH(33), .CYCLES(LINK_CYCLES)) read_timer (
        .clock(core_clock), .cycle(core_cycle),
        .sender_valid(read_data_valid), .sender_ready(read_data_ready), .sender_data({read_data_last, read_data}),
        .receiver_valid(bank_read_valid), .receiver_ready(bank_read_ready),
        .receiver_data({bank_read_last, bank_read_data})
    );

    // results
    int failures = 0;
    int checks = 0;
    bit finished = 1'b0;

    task automatic fail(input string message);
        failures++;
        $display("FAIL [%0t] %s", $realtime, message);
    endtask

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition)
            fail(message);
    endtask

    int random_state = 29;

    function automatic int random_below(input int limit);
        random_state = random_state * 1103515245 + 12345;
        return int'({1'b0, random_state[30:16]}) % limit;
    endfunction

    function automatic bit [19:0] random_slot();
        return {5'(random_below(32)), 15'(random_below(32768))};
    endfunction

    function automatic bit [511:0] random_line();
        bit [511:0] line;
        for (int i = 0; i < 32; i++)
            line[16 * i +: 16] = 16'(random_below(65536));
        return line;
    endfunction

    // SDRAM bank S[1:0] ^ S[8:7] and row S[17:5] of the slot {S, w}
    function automatic bit [1:0] slot_bank(input bit [19:0] slot);
        return slot[3:2] ^ slot[10:9];
    endfunction

    function automatic bit [12:0] slot_row(input bit [19:0] slot);
        return slot[19:7];
    endfunction

    // records as the memory holds them
    bit [511:0] contents [bit [19:0]];

    task automatic know_slot(input bit [19:0] slot);
        bit [511:0] line;
        if (!contents.exists(slot)) begin
            memory.read_record(slot, line);
            contents[slot] = line;
        end
    endtask

    // offers are driven only from this block, which has no delays, because verilator lets a rising edge
    // see what a process woken by that same edge assigns
    bit [31:0] word_queue [$];
    longint word_releases [$];
    bit [23:0] command_queue [$];
    longint command_releases [$];
    longint command_words_needed [$];
    longint words_queued = 0;
    longint words_sent = 0;
    int commands_queued = 0;
    int read_count = 0;

    always @(posedge core_clock) begin : driver
        if (bank_write_valid && bank_write_ready) begin
            void'(word_queue.pop_front());
            void'(word_releases.pop_front());
            words_sent++;
        end
        if (bank_command_valid && bank_command_ready) begin
            void'(command_queue.pop_front());
            void'(command_releases.pop_front());
            void'(command_words_needed.pop_front());
        end

        if (word_queue.size() != 0 && word_releases[0] <= core_cycle + 1) begin
            bank_write_valid <= 1'b1;
            bank_write_data <= word_queue[0];
        end else
            bank_write_valid <= 1'b0;

        if (command_queue.size() != 0 && command_releases[0] <= core_cycle + 1 && words_sent >= command_words_needed[0]) begin
            bank_command_valid <= 1'b1;
            bank_command <= command_queue[0];
        end else
            bank_command_valid <= 1'b0;
    end

    // every command in handshake order
    localparam int COMMANDS = 1024;

    longint command_bank_cycle [COMMANDS];
    realtime command_bank_time [COMMANDS];
    bit [23:0] command_sent [COMMANDS];
    longint command_channel_cycle [COMMANDS];
    longint first_word_serial [COMMANDS];
    realtime activate_time [COMMANDS];
    bit [1:0] activate_bank [COMMANDS];
    bit [12:0] activate_row [COMMANDS];
    longint first_channel_cycle [COMMANDS];
    longint last_channel_cycle [COMMANDS];
    longint last_bank_cycle [COMMANDS];
    realtime last_bank_time [COMMANDS];
    bit [511:0] expected_line [COMMANDS];

    initial
        for (int k = 0; k < COMMANDS; k++) begin
            command_bank_cycle[k] = -1;
            command_channel_cycle[k] = -1;
            activate_time[k] = -1.0;
            first_channel_cycle[k] = -1;
            last_channel_cycle[k] = -1;
            last_bank_cycle[k] = -1;
            last_bank_time[k] = -1.0;
        end

    int commands_sent = 0;
    int commands_accepted = 0;
    int activates = 0;
    int reads_at_channel [$];
    int reads_at_bank [$];
    int channel_word = 0;
    int bank_word = 0;
    int read_errors = 0;
    realtime word_times [$];
    longint edge_cycle = 0;
    realtime edge_time = 0.0;

    always @(posedge core_clock) begin : core_monitor
        core_cycle <= core_cycle + 1;
        edge_cycle = core_cycle;
        edge_time = $realtime;

        if (bank_write_valid && bank_write_ready)
            word_times.push_back($realtime);

        if (bank_command_valid && bank_command_ready) begin
            if (commands_sent < COMMANDS) begin
                command_bank_cycle[commands_sent] = core_cycle;
                command_bank_time[commands_sent] = $realtime;
                command_sent[commands_sent] = bank_command;
            end
            if (bank_command[21:20] != OP_WRITE) begin
                reads_at_channel.push_back(commands_sent);
                reads_at_bank.push_back(commands_sent);
            end
            commands_sent++;
        end

        if (command_valid && command_ready) begin
            if (commands_accepted < COMMANDS)
                command_channel_cycle[commands_accepted] = core_cycle;
            commands_accepted++;
        end

        // read words at the channel's port and at the bank
        if (read_data_valid && read_data_ready) begin
            if (reads_at_channel.size() == 0)
                fail("read data at the channel with no read outstanding");
            else begin
                int k;
                k = reads_at_channel[0];
                if (channel_word == 0)
                    first_channel_cycle[k] = core_cycle;
                channel_word++;
                if (read_data_last) begin
                    last_channel_cycle[k] = core_cycle;
                    void'(reads_at_channel.pop_front());
                    channel_word = 0;
                end
            end
        end

        if (bank_read_valid && bank_read_ready) begin
            if (reads_at_bank.size() == 0)
                fail("read data at the bank with no read outstanding");
            else begin
                int k;
                k = reads_at_bank[0];
                if (bank_word > 15 || bank_read_data != expected_line[k][32 * (bank_word % 16) +: 32]
                        || bank_read_last != (bank_word == 15)) begin
                    if (read_errors < 5)
                        fail($sformatf("slot 0x%05h word %0d at the bank 0x%08h last %0d, expected 0x%08h",
                                       command_sent[k][19:0], bank_word, bank_read_data, bank_read_last,
                                       expected_line[k][32 * (bank_word % 16) +: 32]));
                    read_errors++;
                end
                bank_word++;
                if (bank_read_last) begin
                    last_bank_cycle[k] = core_cycle;
                    last_bank_time[k] = $realtime;
                    void'(reads_at_bank.pop_front());
                    bank_word = 0;
                end
            end
        end
    end

    // ACTIVATE and AUTO REFRESH at the memory
    realtime refresh_times [$];

    always @(posedge memory_clock) begin : pin_monitor
        case ({memory_ras_n, memory_cas_n, memory_we_n})
            PIN_ACTIVATE: begin
                if (activates < COMMANDS) begin
                    activate_time[activates] = $realtime;
                    activate_bank[activates] = memory_bank;
                    activate_row[activates] = memory_address;
                end
                activates++;
            end
            PIN_REFRESH:
                refresh_times.push_back($realtime);
            default: ;
        endcase
    end

    // scheduling
    function automatic longint cycle_at(input realtime when);
        return edge_cycle + $rtoi($floor((when - edge_time) / CORE_PERIOD_NS + 0.5));
    endfunction

    task automatic queue_read(input bit [19:0] slot, input longint offer_cycle, output int index);
        know_slot(slot);
        index = commands_queued++;
        read_count++;
        expected_line[index] = contents[slot];
        first_word_serial[index] = -1;
        command_queue.push_back({HALF_BOTH, OP_READ, slot});
        command_releases.push_back(offer_cycle);
        command_words_needed.push_back(words_queued);
    endtask

    // sixteen words back to back, the last in the cycle before the command
    task automatic queue_write(input bit [19:0] slot, input longint offer_cycle, output int index);
        bit [511:0] line = random_line();
        index = commands_queued++;
        first_word_serial[index] = words_queued;
        for (int i = 0; i < 16; i++) begin
            word_queue.push_back(line[32 * i +: 32]);
            word_releases.push_back(offer_cycle - 16);
        end
        words_queued += 16;
        contents[slot] = line;
        command_queue.push_back({HALF_BOTH, OP_WRITE, slot});
        command_releases.push_back(offer_cycle);
        command_words_needed.push_back(words_queued);
    endtask

    task automatic wait_done(input string step, input longint limit_cycles);
        longint start = core_cycle;
        while ((activates < commands_queued || reads_at_bank.size() != 0 || commands_sent < commands_queued)
               && core_cycle - start < limit_cycles)
            @(posedge core_clock);
        check(activates == commands_queued && reads_at_bank.size() == 0,
              $sformatf("%s: %0d of %0d commands activated and %0d reads unfinished after %0d core cycles", step,
                        activates, commands_queued, reads_at_bank.size(), limit_cycles));
    endtask

    function automatic bit refresh_between(input realtime from, input realtime to);
        foreach (refresh_times[i])
            if (refresh_times[i] >= from && refresh_times[i] <= to)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic real activate_delay(input int k);
        return (activate_time[k] - command_bank_time[k]) / SDRAM_PERIOD_NS;
    endfunction

    task automatic check_planned(input int k, input longint planned);
        check(command_bank_cycle[k] == planned,
              $sformatf("command %0d taken at the bank in cycle %0d, planned for %0d", k, command_bank_cycle[k], planned));
    endtask

    bit trace = $test$plusargs("trace");

    // idle reads and writebacks
    int idle_first_low = 1000;
    int idle_first_high = 0;
    int idle_last_low = 1000;
    int idle_last_high = 0;
    int fill_low = 1000;
    int fill_high = 0;
    int idle_clean = 0;
    real read_activate_low = 1000.0;
    real read_activate_high = 0.0;
    real write_activate_low = 1000.0;
    real write_activate_high = 0.0;
    real activate_lag = -1000.0;
    int pairs_clean = 0;

    task automatic idle_accesses();
        int reads [IDLE_TRIALS];
        int writes [IDLE_TRIALS];
        longint read_cycles [IDLE_TRIALS];
        longint write_cycles [IDLE_TRIALS];
        bit [19:0] slot;
        longint base;
        int r = 0;
        int w = 0;

        // the reads step through the phase of the SDRAM clock by 466 ps, and each writeback's command
        // follows its read's by a whole phase period to meet the clocks alike
        base = core_cycle + 100;
        for (int i = 0; i < IDLE_TRIALS; i++) begin
            read_cycles[i] = base + PHASE_STEP * i;
            write_cycles[i] = read_cycles[i] + PHASE_REPEAT;
        end
        while (r < IDLE_TRIALS || w < IDLE_TRIALS) begin
            slot = random_slot();
            if (w == IDLE_TRIALS || (r < IDLE_TRIALS && read_cycles[r] < write_cycles[w])) begin
                queue_read(slot, read_cycles[r], reads[r]);
                r++;
            end else begin
                queue_write(slot, write_cycles[w], writes[w]);
                w++;
            end
        end
        wait_done("idle accesses", write_cycles[IDLE_TRIALS - 1] - core_cycle + 1000);

        for (int i = 0; i < IDLE_TRIALS; i++) begin
            int k = reads[i];
            int kw = writes[i];
            int first;
            int last;
            int fill;
            bit read_refreshed;
            bit write_refreshed;
            real read_activate;
            real write_activate;

            check_planned(k, read_cycles[i]);
            check_planned(kw, write_cycles[i]);
            first = int'(first_channel_cycle[k] - command_channel_cycle[k]);
            last = int'(last_channel_cycle[k] - command_channel_cycle[k]);
            fill = int'(last_bank_cycle[k] - command_bank_cycle[k]);
            read_activate = activate_delay(k);
            write_activate = activate_delay(kw);
            // a refresh up to tRFC ahead of the command still holds back its ACTIVATE
            read_refreshed = refresh_between(command_bank_time[k] - 100.0, last_bank_time[k]);
            write_refreshed = refresh_between(command_bank_time[kw] - 100.0, activate_time[kw]);
            if (trace)
                $display("trace idle %0d: first %0d last %0d fill %0d, ACTIVATE read %0.2f writeback %0.2f, refresh %0d %0d",
                         i, first, last, fill, read_activate, write_activate, read_refreshed, write_refreshed);

            if (!read_refreshed) begin
                idle_clean++;
                idle_first_low = first < idle_first_low ? first : idle_first_low;
                idle_first_high = first > idle_first_high ? first : idle_first_high;
                idle_last_low = last < idle_last_low ? last : idle_last_low;
                idle_last_high = last > idle_last_high ? last : idle_last_high;
                fill_low = fill < fill_low ? fill : fill_low;
                fill_high = fill > fill_high ? fill : fill_high;
                check(first >= 0 && first <= IDLE_FIRST_WORD,
                      $sformatf("idle read %0d: first word at the channel %0d core cycles after the command, limit %0d",
                                i, first, IDLE_FIRST_WORD));
                check(last >= 0 && last <= IDLE_LAST_WORD,
                      $sformatf("idle read %0d: last word at the channel %0d core cycles after the command, limit %0d",
                                i, last, IDLE_LAST_WORD));
                check(fill >= 0 && fill <= FILL_CYCLES,
                      $sformatf("idle read %0d: last word at the bank %0d core cycles after the bank's command, limit %0d",
                                i, fill, FILL_CYCLES));
            end

            if (!read_refreshed && !write_refreshed) begin
                pairs_clean++;
                read_activate_low = read_activate < read_activate_low ? read_activate : read_activate_low;
                read_activate_high = read_activate > read_activate_high ? read_activate : read_activate_high;
                write_activate_low = write_activate < write_activate_low ? write_activate : write_activate_low;
                write_activate_high = write_activate > write_activate_high ? write_activate : write_activate_high;
                activate_lag = write_activate - read_activate > activate_lag ? write_activate - read_activate
                                                                             : activate_lag;
                check(activate_time[k] >= 0.0 && activate_time[kw] >= 0.0 && write_activate <= read_activate + 0.001,
                      $sformatf("pair %0d: writeback ACTIVATE %0.2f SDRAM cycles after its command, idle read's %0.2f",
                                i, write_activate, read_activate));
            end
        end

        check(idle_clean >= IDLE_TRIALS - 4, $sformatf("%0d of %0d idle reads clear of refresh", idle_clean, IDLE_TRIALS));
        check(pairs_clean >= IDLE_TRIALS - 6,
              $sformatf("%0d of %0d read and writeback pairs clear of refresh", pairs_clean, IDLE_TRIALS));
    endtask

    // writeback, then at once a fill from another SDRAM bank
    int follow_plain = 0;
    int follow_refreshed = 0;
    int follow_plain_worst = 0;
    int follow_refreshed_worst = 0;
    int follow_plain_best = 1000;

    task automatic writeback_then_fill(input string step, input longint write_cycle);
        bit [19:0] write_slot;
        bit [19:0] read_slot;
        int kw;
        int kr;
        int fill;
        bit refreshed;
        realtime from;

        // a victim shares the fill's cache set S[6:0] but not its S[8:7]
        read_slot = random_slot();
        if (random_below(2) == 0)
            write_slot = {5'(random_below(32)), 4'(random_below(16)), read_slot[10:9] ^ 2'(1 + random_below(3)),
                          read_slot[8:2], 2'(random_below(4))};
        else
            do
                write_slot = random_slot();
            while (slot_bank(write_slot) == slot_bank(read_slot));

        queue_write(write_slot, write_cycle, kw);
        queue_read(read_slot, write_cycle + 1, kr);
        wait_done(step, write_cycle - core_cycle + 1000);

        check_planned(kw, write_cycle);
        check_planned(kr, write_cycle + 1);
        check(activate_bank[kw] == slot_bank(write_slot) && activate_row[kw] == slot_row(write_slot)
              && activate_bank[kr] == slot_bank(read_slot) && activate_row[kr] == slot_row(read_slot)
              && activate_bank[kw] != activate_bank[kr],
              $sformatf("%s: writeback 0x%05h ACTIVATE bank %0d row 0x%04h, fill 0x%05h bank %0d row 0x%04h, expected banks %0d and %0d",
                        step, write_slot, activate_bank[kw], activate_row[kw], read_slot, activate_bank[kr],
                        activate_row[kr], slot_bank(write_slot), slot_bank(read_slot)));

        fill = int'(last_bank_cycle[kr] - command_bank_cycle[kr]);
        from = word_times[first_word_serial[kw]];
        refreshed = refresh_between(from, last_bank_time[kr]);
        if (trace)
            $display("trace %s: writeback 0x%05h fill 0x%05h, %0d core cycles, refresh %0d", step, write_slot, read_slot,
                     fill, refreshed);
        if (refreshed) begin
            follow_refreshed++;
            follow_refreshed_worst = fill > follow_refreshed_worst ? fill : follow_refreshed_worst;
            check(fill >= 0 && fill <= REFRESH_LIMIT,
                  $sformatf("%s: fill behind a writeback and a refresh, last word at the bank %0d core cycles after its command, limit %0.1f",
                            step, fill, REFRESH_LIMIT));
        end else begin
            follow_plain++;
            follow_plain_worst = fill > follow_plain_worst ? fill : follow_plain_worst;
            follow_plain_best = fill < follow_plain_best ? fill : follow_plain_best;
            check(fill >= 0 && fill <= FOLLOW_LIMIT,
                  $sformatf("%s: fill behind a writeback, last word at the bank %0d core cycles after its command, limit %0.1f",
                            step, fill, FOLLOW_LIMIT));
        end
    endtask

    // refresh ticks, from the earliest refresh of each interval since the channel became ready
    realtime ready_time = 0.0;

    function automatic realtime refresh_anchor();
        realtime first = -1.0;
        realtime anchor = -1.0;
        foreach (refresh_times[i])
            if (refresh_times[i] > ready_time) begin
                realtime offset;
                if (first < 0.0)
                    first = refresh_times[i];
                offset = refresh_times[i] - first;
                offset = offset - REFRESH_PERIOD_NS * $floor(offset / REFRESH_PERIOD_NS + 0.5);
                if (anchor < 0.0 || first + offset < anchor)
                    anchor = first + offset;
            end
        return anchor;
    endfunction

    task automatic following_accesses();
        realtime anchor;
        realtime next_refresh;
        longint write_cycle;

        anchor = refresh_anchor();
        check(anchor >= 0.0, "a refresh seen at the memory since the channel became ready");
        if (anchor < 0.0)
            return;

        // each interval places the refresh 2 SDRAM cycles further into the pair, from before the first
        // word to past the fill's ACTIVATE, and holds two pairs well away from it
        for (int j = 0; j < REFRESH_TRIALS; j++) begin
            next_refresh = anchor + REFRESH_PERIOD_NS * $ceil(($realtime + 500.0 - anchor) / REFRESH_PERIOD_NS);
            write_cycle = cycle_at(next_refresh - (2 * j - 8) * SDRAM_PERIOD_NS);
            if (write_cycle < core_cycle + 30)
                write_cycle += $rtoi(REFRESH_PERIOD_NS / CORE_PERIOD_NS);
            writeback_then_fill($sformatf("pair %0d near a refresh", j), write_cycle);
            writeback_then_fill($sformatf("pair %0d after a refresh", j),
                                cycle_at(next_refresh + 0.3 * REFRESH_PERIOD_NS) + random_below(40));
            writeback_then_fill($sformatf("pair %0d between refreshes", j),
                                cycle_at(next_refresh + 0.6 * REFRESH_PERIOD_NS) + random_below(40));
        end
    endtask

    task automatic finish_test();
        if (finished)
            return;
        finished = 1'b1;
        if (failures == 0)
            $display("test passed");
        else
            $display("test failed");
        $finish;
    endtask

    initial begin
        #5ms;
        fail("watchdog: the test did not finish within 5 ms");
        finish_test();
    end

    initial begin
        realtime start;

        repeat (10) @(posedge core_clock);
        #0.5 core_reset = 1'b0;
        @(posedge sdram_clock);
        #0.5 sdram_reset = 1'b0;
        start = $realtime;
        while (!channel_ready && $realtime - start < 400000.0)
            @(posedge core_clock);
        check(channel_ready, "channel ready after power-up");
        ready_time = $realtime;
        repeat (20) @(posedge core_clock);
        check(channel_ready_seen && bank_command_ready && bank_write_ready, "bank side of the links ready");

        idle_accesses();
        $display("info idle two-half read at the channel: first word %0d to %0d core cycles after the command, last word %0d to %0d, over %0d of %0d reads clear of refresh (limits %0d and %0d)",
                 idle_first_low, idle_first_high, idle_last_low, idle_last_high, idle_clean, IDLE_TRIALS, IDLE_FIRST_WORD,
                 IDLE_LAST_WORD);
        $display("info idle two-half read from the bank's command to its last word at the bank: %0d to %0d core cycles (limit %0d)",
                 fill_low, fill_high, FILL_CYCLES);
        if (activate_lag > -0.005 && activate_lag < 0.005)
            activate_lag = 0.0;
        $display("info ACTIVATE at the memory after the bank's command: idle read %0.2f to %0.2f SDRAM cycles, writeback %0.2f to %0.2f, writeback later by at most %0.2f over %0d pairs in equal phase",
                 read_activate_low, read_activate_high, write_activate_low, write_activate_high, activate_lag, pairs_clean);

        following_accesses();
        $display("info fill behind a writeback to another bank, no refresh: %0d pairs, %0d to %0d core cycles (limit %0.1f)",
                 follow_plain, follow_plain_best, follow_plain_worst, FOLLOW_LIMIT);
        $display("info fill behind a writeback to another bank, with a refresh: %0d pairs, worst %0d core cycles (limit %0.1f)",
                 follow_refreshed, follow_refreshed_worst, REFRESH_LIMIT);
        check(follow_plain >= REFRESH_TRIALS, $sformatf("%0d pairs without a refresh", follow_plain));
        check(follow_refreshed >= REFRESH_TRIALS / 2, $sformatf("%0d pairs with a refresh", follow_refreshed));

        repeat (100) @(posedge core_clock);
        $display("info command link: %0d words, %0d to %0d core cycles, %0d queued behind another", command_timer.words,
                 command_timer.shortest, command_timer.longest, command_timer.behind);
        $display("info read data link: %0d words, %0d to %0d core cycles, %0d queued behind another", read_timer.words,
                 read_timer.shortest, read_timer.longest, read_timer.behind);
        $display("info write data link: %0d words, %0d to %0d core cycles, %0d queued behind another", write_timer.words,
                 write_timer.shortest, write_timer.longest, write_timer.behind);
        // nothing here holds a receiver's output, so a word queued behind another was late itself
        check(command_timer.errors == 0 && command_timer.behind == 0 && command_timer.words == commands_queued
              && command_timer.in_flight() == 0,
              $sformatf("command link: %0d of %0d words timed, %0d late or wrong, %0d queued behind another",
                        command_timer.words, commands_queued, command_timer.errors, command_timer.behind));
        check(read_timer.errors == 0 && read_timer.behind == 0 && read_timer.words == 16 * read_count
              && read_timer.in_flight() == 0,
              $sformatf("read data link: %0d of %0d words timed, %0d late or wrong, %0d queued behind another",
                        read_timer.words, 16 * read_count, read_timer.errors, read_timer.behind));
        check(write_timer.errors == 0 && write_timer.behind == 0 && write_timer.words == words_queued
              && write_timer.in_flight() == 0,
              $sformatf("write data link: %0d of %0d words timed, %0d late or wrong, %0d queued behind another",
                        write_timer.words, words_queued, write_timer.errors, write_timer.behind));

        check(read_errors == 0, $sformatf("%0d read words wrong at the bank", read_errors));
        begin
            int mismatches;
            mismatches = 0;
            foreach (contents[slot]) begin
                bit [511:0] line;
                memory.read_record(slot, line);
                if (line != contents[slot])
                    mismatches++;
            end
            check(mismatches == 0, $sformatf("%0d of %0d records differ in the memory", mismatches, contents.size()));
        end
        begin
            int misplaced;
            misplaced = 0;
            for (int k = 0; k < commands_queued && k < COMMANDS; k++)
                if (activate_bank[k] != slot_bank(command_sent[k][19:0]) || activate_row[k] != slot_row(command_sent[k][19:0]))
                    misplaced++;
            check(misplaced == 0, $sformatf("%0d of %0d ACTIVATEs off the slot's bank and row", misplaced, commands_queued));
        end
        memory.report();
        check(memory.error_count == 0, $sformatf("memory model timing and protocol errors: %0d", memory.error_count));
        finish_test();
    end

endmodule
