    // included into the body of each sdram_channel test

    // clock to pad plus trace for every output, the clock pin included, and the trace back for DQ
    real output_delay_ns = 3.0;
    real input_delay_ns = 0.5;
    localparam real PHASE_NS = 3.375;

    localparam [1:0] OP_READ = 2'd0;
    localparam [1:0] OP_WRITE = 2'd1;
    localparam [1:0] OP_ZERO = 2'd2;
    localparam [1:0] OP_RESERVED = 2'd3;

    localparam [1:0] HALF_LOW = 2'b01;
    localparam [1:0] HALF_HIGH = 2'b10;
    localparam [1:0] HALF_BOTH = 2'b11;

    reg core_clock = 1'b0;
    reg sdram_clock = 1'b0;
    reg sdram_phase_clock = 1'b0;
    reg core_reset = 1'b0;
    reg sdram_reset = 1'b0;

    // an asserting edge at power-up, as the reset controller gives
    initial #1 {core_reset, sdram_reset} = 2'b11;

    always #5.333 core_clock = ~core_clock;
    always #3.75 sdram_clock = ~sdram_clock;
    // below half a period, where an intra-assignment delay still works in Verilator
    always @(sdram_clock) sdram_phase_clock <= #(PHASE_NS) sdram_clock;

    reg command_valid = 1'b0;
    wire command_ready;
    reg [1:0] command_op = OP_READ;
    reg [1:0] command_halves = HALF_BOTH;
    reg [19:0] command_slot = 20'h0;
    reg write_data_valid = 1'b0;
    wire write_data_ready;
    reg [31:0] write_data = 32'h0;
    wire read_data_valid;
    reg read_data_ready = 1'b0;
    wire [31:0] read_data;
    wire read_data_last;
    wire channel_ready;

    wire clock_pin;
    wire [12:0] address_pin;
    wire [1:0] bank_pin;
    wire ras_n_pin;
    wire cas_n_pin;
    wire we_n_pin;
    wire dqm_pin;
    wire [31:0] dq_pin;

    sdram_channel dut (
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

    // board, every signal delayed by its trace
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

    // The outputs go through a queued transport delay. Verilator takes the value of an intra-assignment
    // delay at the end of the delay, which turns a clock delayed by more than half a period upside down.
    wire [52:0] pins = {clock_pin, address_pin, bank_pin, ras_n_pin, cas_n_pin, we_n_pin, dqm_pin, dq_pin};
    realtime pin_times [$];
    bit [52:0] pin_values [$];
    int pins_queued = 0;
    int pins_applied = 0;

    always @(pins) begin
        pin_times.push_back($realtime + output_delay_ns);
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

    // the way back is shorter than the time between two changes of the memory outputs
    always @(memory.dq_enable) memory_drives_at_pin <= #(input_delay_ns) memory.dq_enable;
    always @(memory.dq_out) memory_data_at_pin <= #(input_delay_ns) memory.dq_out;

    // the memory side carries the FPGA pins whenever the memory itself does not drive
    assign memory_dq = memory.dq_enable ? 32'bz : dq_at_memory;
    assign dq_pin = memory_drives_at_pin ? memory_data_at_pin : 32'bz;

    sdram_model #(.NAME("memory")) memory (
        .clk(memory_clock), .address(memory_address), .bank(memory_bank),
        .ras_n(memory_ras_n), .cas_n(memory_cas_n), .we_n(memory_we_n),
        .dqm(memory_dqm), .dq(memory_dq)
    );

    int failures = 0;
    int checks = 0;
    int random_state = 7;
    int stall_percent = 0;
    bit consumer_enabled = 1'b1;
    bit [511:0] shadow [bit [19:0]];
    bit [19:0] slots [$];

    // expected read commands in command order
    bit [511:0] expected_lines [$];
    bit [19:0] expected_slots [$];
    bit [1:0] expected_halves [$];
    int word_index = 0;
    int lines_read = 0;
    int lines_written = 0;
    int read_errors = 0;

    function automatic int random_below(input int limit);
        random_state = random_state * 1103515245 + 12345;
        return int'({1'b0, random_state[30:16]}) % limit;
    endfunction

    function automatic bit [31:0] random_word();
        return {16'(random_below(65536)), 16'(random_below(65536))};
    endfunction

    function automatic bit [17:0] random_set();
        return {3'(random_below(8)), 15'(random_below(32768))};
    endfunction

    // sdram bank of a set
    function automatic bit [1:0] set_bank(input bit [17:0] set);
        return set[1:0] ^ set[8:7];
    endfunction

    function automatic bit [511:0] random_line();
        bit [511:0] line;
        for (int i = 0; i < 16; i++)
            line[32 * i +: 32] = random_word();
        return line;
    endfunction

    function automatic bit [1:0] random_halves();
        case (random_below(3))
            0: return HALF_LOW;
            1: return HALF_HIGH;
            default: return HALF_BOTH;
        endcase
    endfunction

    // the channel executes 2'b00 as both halves
    function automatic bit [1:0] executed_halves(input bit [1:0] halves);
        return halves == 2'b00 ? HALF_BOTH : halves;
    endfunction

    function automatic int words_of(input bit [1:0] halves);
        return executed_halves(halves) == HALF_BOTH ? 16 : 8;
    endfunction

    function automatic int first_word_of(input bit [1:0] halves);
        return executed_halves(halves) == HALF_HIGH ? 8 : 0;
    endfunction

    function automatic bit [511:0] half_mask(input bit [1:0] halves);
        bit [1:0] executed = executed_halves(halves);
        return {{256{executed[1]}}, {256{executed[0]}}};
    endfunction

    function automatic string halves_name(input bit [1:0] halves);
        case (halves)
            HALF_LOW: return "words 0-7";
            HALF_HIGH: return "words 8-15";
            HALF_BOTH: return "both halves";
            default: return "halves 2'b00";
        endcase
    endfunction

    task automatic fail(input string message);
        failures++;
        $display("FAIL [%0t] %s", $realtime, message);
    endtask

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition)
            fail(message);
        else
            $display("ok   %s", message);
    endtask

    // pin monitor counts
    int pin_errors = 0;
    longint pin_cycle = 0;

    task automatic finish_test();
        memory.report();
        check(memory.error_count == 0, $sformatf("memory model timing and protocol errors: %0d", memory.error_count));
        check(pin_errors == 0, $sformatf("command sequence errors at the memory pins: %0d", pin_errors));
        if (failures == 0)
            $display("test passed: %0d checks", checks);
        else
            $display("test failed: %0d failures in %0d checks", failures, checks);
        $finish;
    endtask

    // no transfer is offered in reset, one edge of grace after the assertion
    bit reset_seen = 1'b0;
    always @(posedge core_clock) begin
        if (core_reset && reset_seen && (command_ready || write_data_ready || read_data_valid || channel_ready))
            fail($sformatf("during core reset command_ready %0d write_data_ready %0d read_data_valid %0d channel_ready %0d",
                           command_ready, write_data_ready, read_data_valid, channel_ready));
        reset_seen <= core_reset;
    end

    // consumer, compares every read word with the record expected for its command
    always @(posedge core_clock) begin : consumer
        if (read_data_valid && read_data_ready) begin
            if (trace && (word_index == 0 || read_data_last))
                $display("trace [%0t] data %h last %0d word %0d", $realtime, read_data, read_data_last, word_index);
            if (expected_lines.size() == 0) begin
                fail("read data without an outstanding read command");
                read_errors++;
            end else begin
                int words;
                int word;
                bit [31:0] want;
                words = words_of(expected_halves[0]);
                word = first_word_of(expected_halves[0]) + word_index;
                want = expected_lines[0][32 * word +: 32];
                if (read_data != want) begin
                    if (read_errors < 10)
                        fail($sformatf("slot 0x%05h %s word %0d read 0x%08h, expected 0x%08h", expected_slots[0],
                                       halves_name(expected_halves[0]), word, read_data, want));
                    read_errors++;
                end
                if (read_data_last != (word_index == words - 1)) begin
                    if (read_errors < 10)
                        fail($sformatf("slot 0x%05h %s word %0d read_data_last %0d", expected_slots[0],
                                       halves_name(expected_halves[0]), word, read_data_last));
                    read_errors++;
                end
                word_index++;
                if (word_index == words) begin
                    word_index = 0;
                    void'(expected_lines.pop_front());
                    void'(expected_slots.pop_front());
                    void'(expected_halves.pop_front());
                    lines_read++;
                end
            end
        end
        read_data_ready <= consumer_enabled && random_below(100) >= stall_percent;
    end

    // The tests queue words and commands and these blocks drive them. Inputs are driven only from blocks
    // without delays, because Verilator lets a rising edge see what a process woken by that same edge
    // assigns, even with a nonblocking assignment.
    bit abort_traffic = 1'b0;
    bit [31:0] word_queue [$];
    bit [1:0] command_ops [$];
    bit [1:0] command_halves_queue [$];
    bit [19:0] command_slots [$];
    bit [511:0] command_lines [$];
    longint command_words_needed [$];
    longint words_queued = 0;
    longint words_sent = 0;
    int queue_limit = 4;
    bit commands_held = 1'b0;
    realtime first_transfer_time = -1.0;
    int word_wait = 0;
    int command_wait = 0;
    longint refused_cycles = 0;

    // accepted commands in execution order, followed by the pin monitor
    typedef struct {
        bit [1:0] op;
        bit [1:0] halves;
        bit [19:0] slot;
        bit [511:0] line;
    } accepted_command;
    accepted_command accepted [$];
    longint accepted_base = 0;

    always @(posedge core_clock) begin : word_driver
        if (write_data_valid && write_data_ready) begin
            void'(word_queue.pop_front());
            words_sent++;
            if (first_transfer_time == 0.0)
                first_transfer_time = $realtime;
        end
        word_wait = write_data_valid && !write_data_ready && !core_reset ? word_wait + 1 : 0;
        if (word_wait == 93750)
            fail("write_data_ready low for 1 ms");
        if (abort_traffic)
            word_queue.delete();
        write_data_valid <= word_queue.size() != 0;
        write_data <= word_queue.size() != 0 ? word_queue[0] : 32'h0;
    end

    always @(posedge core_clock) begin : command_driver
        if (command_valid && command_ready) begin
            accepted_command entry;
            if (first_transfer_time == 0.0)
                first_transfer_time = $realtime;
            entry.op = command_ops[0];
            entry.halves = executed_halves(command_halves_queue[0]);
            entry.slot = command_slots[0];
            entry.line = command_lines[0];
            accepted.push_back(entry);
            void'(command_ops.pop_front());
            void'(command_halves_queue.pop_front());
            void'(command_slots.pop_front());
            void'(command_lines.pop_front());
            void'(command_words_needed.pop_front());
        end
        if (command_valid && !command_ready && !core_reset)
            refused_cycles++;
        command_wait = command_valid && !command_ready && !core_reset ? command_wait + 1 : 0;
        if (command_wait == 93750)
            fail($sformatf("command_ready low for 1 ms with channel_ready %0d, %0d read commands outstanding",
                           channel_ready, expected_lines.size()));
        if (abort_traffic) begin
            command_ops.delete();
            command_halves_queue.delete();
            command_slots.delete();
            command_lines.delete();
            command_words_needed.delete();
            words_queued = words_sent;
        end

        // a write is offered only after its words have gone
        if (command_ops.size() != 0 && words_sent >= command_words_needed[0] && !commands_held) begin
            command_valid <= 1'b1;
            command_op <= command_ops[0];
            command_halves <= command_halves_queue[0];
            command_slot <= command_slots[0];
        end else
            command_valid <= 1'b0;
    end

    always @(posedge core_clock)
        if (word_wait >= 93750 || command_wait >= 93750)
            finish_test();

    task automatic queue_command(input bit [1:0] op, input bit [1:0] halves, input bit [19:0] slot,
                                 input bit [511:0] line);
        while (command_ops.size() >= queue_limit)
            @(posedge core_clock);
        command_ops.push_back(op);
        command_halves_queue.push_back(halves);
        command_slots.push_back(slot);
        command_lines.push_back(line);
        command_words_needed.push_back(words_queued);
    endtask

    task automatic queue_words(input bit [511:0] line, input bit [1:0] halves);
        int first = first_word_of(halves);
        int words = words_of(halves);
        for (int i = first; i < first + words; i++)
            word_queue.push_back(line[32 * i +: 32]);
        words_queued += words;
    endtask

    task automatic wait_queues_empty();
        while (command_ops.size() != 0 || word_queue.size() != 0)
            @(posedge core_clock);
    endtask

    // the shadow follows the command order, which is the order the channel executes
    bit trace = $test$plusargs("trace");
    initial memory.trace = $test$plusargs("trace");

    // a slot the test has not written reads as whatever the memory holds
    task automatic know_slot(input bit [19:0] slot);
        bit [511:0] line;
        if (!shadow.exists(slot)) begin
            memory.read_record(slot, line);
            shadow[slot] = line;
        end
    endtask

    task automatic write_line(input bit [19:0] slot, input bit [511:0] line, input bit [1:0] halves = HALF_BOTH);
        bit [511:0] mask = half_mask(halves);
        if (trace)
            $display("trace [%0t] write 0x%05h %s %h", $realtime, slot, halves_name(halves), line[31:0]);
        while (command_ops.size() >= queue_limit)
            @(posedge core_clock);
        know_slot(slot);
        queue_words(line, halves);
        queue_command(OP_WRITE, halves, slot, line);
        shadow[slot] = (shadow[slot] & ~mask) | (line & mask);
        lines_written++;
    endtask

    task automatic zero_line(input bit [19:0] slot, input bit [1:0] halves = HALF_BOTH);
        if (trace)
            $display("trace [%0t] zero 0x%05h %s", $realtime, slot, halves_name(halves));
        know_slot(slot);
        queue_command(OP_ZERO, halves, slot, 512'h0);
        shadow[slot] = shadow[slot] & ~half_mask(halves);
        lines_written++;
    endtask

    task automatic read_line(input bit [19:0] slot, input bit [1:0] halves = HALF_BOTH, input bit [1:0] op = OP_READ);
        know_slot(slot);
        if (trace)
            $display("trace [%0t] read 0x%05h %s %h", $realtime, slot, halves_name(halves), shadow[slot][31:0]);
        expected_lines.push_back(shadow[slot]);
        expected_slots.push_back(slot);
        expected_halves.push_back(halves);
        queue_command(op, halves, slot, 512'h0);
    endtask

    task automatic random_operation(input bit [19:0] slot, input int read_percent, input int write_percent);
        int choice = random_below(100);
        if (choice < read_percent)
            read_line(slot, random_halves());
        else if (choice < read_percent + write_percent)
            write_line(slot, random_line(), random_halves());
        else
            zero_line(slot, random_halves());
    endtask

    task automatic wait_reads(input string step, input int timeout_cycles = 100000);
        int waited = 0;
        wait_queues_empty();
        while (expected_lines.size() != 0 && waited < timeout_cycles) begin
            @(posedge core_clock);
            waited++;
        end
        checks++;
        if (expected_lines.size() != 0)
            fail($sformatf("%s: %0d read commands still missing after %0d core cycles", step, expected_lines.size(), timeout_cycles));
    endtask

    task automatic wait_channel_ready(input int timeout_us = 400);
        realtime start = $realtime;
        while (!channel_ready && $realtime - start < timeout_us * 1000.0)
            @(posedge core_clock);
    endtask

    // slots spread over every bank and many rows, with other ways of the same set, other rows of the same
    // bank and other banks of the same row
    task automatic choose_slots(input int count);
        bit [19:0] slot;
        bit [12:0] row;
        slots.delete();
        for (int i = 0; i < count; i++) begin
            case (i % 4)
                0: slot = 20'(random_below(1 << 20));
                1: slot = {slots[i - 1][19:2], slots[i - 1][1:0] ^ 2'(1 + random_below(3))};
                2: begin
                    row = 13'(random_below(1 << 13));
                    slot = {row, slots[i - 1][6:4], set_bank(slots[i - 1][19:2]) ^ row[3:2], slots[i - 1][1:0]};
                end
                default: slot = slots[i - 1] ^ {16'h0, 2'(1 + random_below(3)), 2'b00};
            endcase
            if (shadow.exists(slot))
                slot = 20'(random_below(1 << 20));
            if (!shadow.exists(slot)) begin
                slots.push_back(slot);
                shadow[slot] = random_line();
                memory.write_record(slot, shadow[slot]);
            end else
                i--;
        end
    endtask

    task automatic check_backdoor(input string step);
        int errors = 0;
        foreach (shadow[slot]) begin
            bit [511:0] line;
            memory.read_record(slot, line);
            if (line != shadow[slot]) begin
                if (errors < 5)
                    fail($sformatf("%s: slot 0x%05h in the memory differs from the shadow", step, slot));
                errors++;
            end
        end
        check(errors == 0, $sformatf("%s: %0d slots in the memory match the shadow", step, shadow.size()));
    endtask

    // Pin monitor. Commands run in acceptance order, so every ACTIVATE and column command at the memory
    // belongs to the oldest accepted command that has not had it yet. A reset loses the queued commands,
    // so the monitor is held off from the reset until the channel is ready again.
    localparam [2:0] PIN_ACTIVATE = 3'b011;
    localparam [2:0] PIN_READ = 3'b101;
    localparam [2:0] PIN_WRITE = 3'b100;
    localparam [2:0] PIN_REFRESH = 3'b001;
    localparam [2:0] PIN_NOP = 3'b111;

    bit monitor_enabled = 1'b1;
    longint next_activate = 0;
    longint next_column = 0;
    int bursts_done = 0;
    longint first_burst_cycle = 0;
    bit [19:0] burst_slot = 20'h0;
    longint first_column_cycle = -1;
    longint previous_first_column_cycle = -1;
    int write_beat = 8;
    bit [1:0] write_half = 2'd0;
    bit [511:0] write_expected = 512'h0;
    bit [19:0] write_slot = 20'h0;
    bit [63:0] data_marks = 64'h0;

    // load figures, counted while measuring
    bit measuring = 1'b0;
    longint measure_first_cycle = -1;
    longint measure_last_data_cycle = -1;
    longint measure_busy_cycles = 0;
    longint measure_busy_at_last_data = 0;
    longint measure_words = 0;
    longint measure_refreshes = 0;
    longint measure_refreshes_at_last_data = 0;

    task automatic pin_error(input string message);
        pin_errors++;
        if (pin_errors <= 10)
            fail(message);
    endtask

    // commands accepted but not yet through their last column command
    function automatic longint commands_in_channel();
        return accepted_base + accepted.size() - next_column;
    endfunction

    task automatic resynchronize_monitor();
        next_activate = accepted_base + accepted.size();
        next_column = next_activate;
        bursts_done = 0;
        write_beat = 8;
        data_marks = 64'h0;
        monitor_enabled = 1'b1;
    endtask

    always @(posedge memory_clock) begin : pin_monitor
        bit [2:0] command;
        bit data_now;
        command = {memory_ras_n, memory_cas_n, memory_we_n};
        pin_cycle++;

        // write data of the burst in progress
        if (monitor_enabled && write_beat < 8) begin
            int word;
            word = 8 * write_half + write_beat;
            if (memory_dqm || memory_dq !== write_expected[32 * word +: 32])
                pin_error($sformatf("slot 0x%05h word %0d at the memory 0x%08h dqm %0d, expected 0x%08h",
                                    write_slot, word, memory_dq, memory_dqm, write_expected[32 * word +: 32]));
            write_beat++;
        end

        if (monitor_enabled && bursts_done == 1 && pin_cycle > first_burst_cycle + 8) begin
            pin_error($sformatf("slot 0x%05h: no second burst 8 cycles after the first", burst_slot));
            bursts_done = 0;
            next_column++;
        end

        if (monitor_enabled && command == PIN_ACTIVATE) begin
            if (next_activate >= accepted_base + accepted.size())
                pin_error($sformatf("ACTIVATE bank %0d row 0x%04h with no command waiting", memory_bank, memory_address));
            else begin
                accepted_command entry;
                entry = accepted[next_activate - accepted_base];
                if (memory_bank != set_bank(entry.slot[19:2]) || memory_address != entry.slot[19:7])
                    pin_error($sformatf("slot 0x%05h: ACTIVATE bank %0d row 0x%04h, expected bank %0d row 0x%04h",
                                        entry.slot, memory_bank, memory_address, set_bank(entry.slot[19:2]),
                                        entry.slot[19:7]));
                next_activate++;
            end
        end

        if (monitor_enabled && (command == PIN_READ || command == PIN_WRITE)) begin
            if (next_column >= next_activate)
                pin_error($sformatf("%s bank %0d before the ACTIVATE of its command",
                                    command == PIN_READ ? "READ" : "WRITE", memory_bank));
            else begin
                accepted_command entry;
                bit write;
                bit [1:0] half;
                bit last;
                bit [12:0] want_address;
                entry = accepted[next_column - accepted_base];
                write = entry.op == OP_WRITE || entry.op == OP_ZERO;
                half = bursts_done == 1 || entry.halves == HALF_HIGH ? 2'd1 : 2'd0;
                last = bursts_done == 1 || entry.halves != HALF_BOTH;
                want_address = {2'b00, last, 1'b0, entry.slot[6:4], entry.slot[1:0], half[0], 3'b000};
                if ((command == PIN_WRITE) != write)
                    pin_error($sformatf("slot 0x%05h: %s for op %0d", entry.slot, command == PIN_READ ? "READ" : "WRITE",
                                        entry.op));
                if (memory_bank != set_bank(entry.slot[19:2]) || memory_address != want_address)
                    pin_error($sformatf("slot 0x%05h %s burst %0d: bank %0d address 0x%04h, expected bank %0d address 0x%04h",
                                        entry.slot, halves_name(entry.halves), bursts_done, memory_bank, memory_address,
                                        set_bank(entry.slot[19:2]), want_address));
                if (bursts_done == 1 && pin_cycle != first_burst_cycle + 8)
                    pin_error($sformatf("slot 0x%05h: second burst %0d cycles after the first", entry.slot,
                                        pin_cycle - first_burst_cycle));
                if (write) begin
                    write_half = half;
                    write_expected = entry.op == OP_ZERO ? 512'h0 : entry.line;
                    write_slot = entry.slot;
                    if (memory_dqm || memory_dq !== write_expected[256 * half +: 32])
                        pin_error($sformatf("slot 0x%05h word %0d at the memory 0x%08h dqm %0d, expected 0x%08h",
                                            write_slot, 8 * half, memory_dq, memory_dqm, write_expected[256 * half +: 32]));
                    write_beat = 1;
                    for (int beat = 0; beat < 8; beat++)
                        data_marks[(pin_cycle + beat) % 64] = 1'b1;
                end else
                    for (int beat = 0; beat < 8; beat++)
                        data_marks[(pin_cycle + 3 + beat) % 64] = 1'b1;
                if (bursts_done == 0) begin
                    previous_first_column_cycle = first_column_cycle;
                    first_column_cycle = pin_cycle;
                end
                if (last) begin
                    bursts_done = 0;
                    next_column++;
                end else begin
                    bursts_done = 1;
                    first_burst_cycle = pin_cycle;
                    burst_slot = entry.slot;
                end
            end
        end

        // command or data on the pins
        data_now = data_marks[pin_cycle % 64];
        data_marks[pin_cycle % 64] = 1'b0;
        if (measuring) begin
            if (command == PIN_ACTIVATE && measure_first_cycle < 0)
                measure_first_cycle = pin_cycle;
            if (measure_first_cycle >= 0) begin
                if (command != PIN_NOP || data_now)
                    measure_busy_cycles++;
                if (command == PIN_REFRESH)
                    measure_refreshes++;
                if (data_now) begin
                    measure_words++;
                    measure_last_data_cycle = pin_cycle;
                    measure_busy_at_last_data = measure_busy_cycles;
                    measure_refreshes_at_last_data = measure_refreshes;
                end
            end
        end

        // drop the accepted commands the monitor is done with
        while (accepted.size() > 64 && accepted_base < next_column - 4) begin
            void'(accepted.pop_front());
            accepted_base++;
        end
    end

    task automatic start_measure();
        measure_first_cycle = -1;
        measure_last_data_cycle = -1;
        measure_busy_cycles = 0;
        measure_busy_at_last_data = 0;
        measure_words = 0;
        measure_refreshes = 0;
        measure_refreshes_at_last_data = 0;
        measuring = 1'b1;
    endtask

    initial begin
        #20ms;
        fail("watchdog: the test did not finish within 20 ms of simulated time");
        finish_test();
    end
