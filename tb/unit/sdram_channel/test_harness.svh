    // included into the body of each sdram_channel test

    // clock to pad plus trace for every output, the clock pin included, and the trace back for DQ
    real output_delay_ns = 3.0;
    real input_delay_ns = 0.5;
    localparam real PHASE_NS = 3.375;

    localparam [1:0] OP_READ = 2'd0;
    localparam [1:0] OP_WRITE = 2'd1;
    localparam [1:0] OP_ZERO = 2'd2;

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
        .command_op(command_op), .command_slot(command_slot),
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

    // expected read lines in command order
    bit [511:0] expected_lines [$];
    bit [19:0] expected_slots [$];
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

    function automatic bit [511:0] random_line();
        bit [511:0] line;
        for (int i = 0; i < 16; i++)
            line[32 * i +: 32] = random_word();
        return line;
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

    task automatic finish_test();
        memory.report();
        check(memory.error_count == 0, $sformatf("memory model timing and protocol errors: %0d", memory.error_count));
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

    // consumer, compares every read word with the line expected for its command
    always @(posedge core_clock) begin : consumer
        if (read_data_valid && read_data_ready) begin
            if (trace && (word_index == 0 || read_data_last))
                $display("trace [%0t] data %h last %0d word %0d", $realtime, read_data, read_data_last, word_index);
            if (expected_lines.size() == 0) begin
                fail("read data without an outstanding read command");
                read_errors++;
            end else begin
                bit [31:0] want;
                want = expected_lines[0][32 * word_index +: 32];
                if (read_data != want) begin
                    if (read_errors < 10)
                        fail($sformatf("slot 0x%05h word %0d read 0x%08h, expected 0x%08h",
                                       expected_slots[0], word_index, read_data, want));
                    read_errors++;
                end
                if (read_data_last != (word_index == 15)) begin
                    if (read_errors < 10)
                        fail($sformatf("slot 0x%05h word %0d read_data_last %0d", expected_slots[0], word_index, read_data_last));
                    read_errors++;
                end
                word_index++;
                if (word_index == 16) begin
                    word_index = 0;
                    void'(expected_lines.pop_front());
                    void'(expected_slots.pop_front());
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
    bit [19:0] command_slots [$];
    longint command_words_needed [$];
    longint words_queued = 0;
    longint words_sent = 0;
    int queue_limit = 4;
    realtime first_transfer_time = -1.0;
    int word_wait = 0;
    int command_wait = 0;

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
            if (first_transfer_time == 0.0)
                first_transfer_time = $realtime;
            void'(command_ops.pop_front());
            void'(command_slots.pop_front());
            void'(command_words_needed.pop_front());
        end
        command_wait = command_valid && !command_ready && !core_reset ? command_wait + 1 : 0;
        if (command_wait == 93750)
            fail($sformatf("command_ready low for 1 ms with channel_ready %0d, %0d read lines outstanding",
                           channel_ready, expected_lines.size()));
        if (abort_traffic) begin
            command_ops.delete();
            command_slots.delete();
            command_words_needed.delete();
            words_queued = words_sent;
        end

        // a write line is offered only after its sixteen words have gone
        if (command_ops.size() != 0 && words_sent >= command_words_needed[0]) begin
            command_valid <= 1'b1;
            command_op <= command_ops[0];
            command_slot <= command_slots[0];
        end else
            command_valid <= 1'b0;
    end

    always @(posedge core_clock)
        if (word_wait >= 93750 || command_wait >= 93750)
            finish_test();

    task automatic queue_command(input bit [1:0] op, input bit [19:0] slot);
        while (command_ops.size() >= queue_limit)
            @(posedge core_clock);
        command_ops.push_back(op);
        command_slots.push_back(slot);
        command_words_needed.push_back(words_queued);
    endtask

    task automatic queue_words(input bit [511:0] line);
        for (int i = 0; i < 16; i++)
            word_queue.push_back(line[32 * i +: 32]);
        words_queued += 16;
    endtask

    task automatic wait_queues_empty();
        while (command_ops.size() != 0 || word_queue.size() != 0)
            @(posedge core_clock);
    endtask

    // the shadow follows the command order, which is the order the channel executes
    bit trace = $test$plusargs("trace");
    initial memory.trace = $test$plusargs("trace");

    task automatic write_line(input bit [19:0] slot, input bit [511:0] line);
        if (trace)
            $display("trace [%0t] write 0x%05h %h", $realtime, slot, line[31:0]);
        while (command_ops.size() >= queue_limit)
            @(posedge core_clock);
        queue_words(line);
        queue_command(OP_WRITE, slot);
        shadow[slot] = line;
        lines_written++;
    endtask

    task automatic zero_line(input bit [19:0] slot);
        if (trace)
            $display("trace [%0t] zero 0x%05h", $realtime, slot);
        queue_command(OP_ZERO, slot);
        shadow[slot] = 512'h0;
        lines_written++;
    endtask

    task automatic read_line(input bit [19:0] slot);
        if (trace)
            $display("trace [%0t] read 0x%05h %h", $realtime, slot, shadow[slot][31:0]);
        expected_lines.push_back(shadow[slot]);
        expected_slots.push_back(slot);
        queue_command(OP_READ, slot);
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
            fail($sformatf("%s: %0d read lines still missing after %0d core cycles", step, expected_lines.size(), timeout_cycles));
    endtask

    task automatic wait_channel_ready(input int timeout_us = 400);
        realtime start = $realtime;
        while (!channel_ready && $realtime - start < timeout_us * 1000.0)
            @(posedge core_clock);
    endtask

    // slots spread over every bank and many rows, some sharing a row or a bank
    task automatic choose_slots(input int count);
        bit [19:0] slot;
        slots.delete();
        for (int i = 0; i < count; i++) begin
            case (i % 4)
                0: slot = 20'(random_below(1 << 20));
                1: slot = {slots[i - 1][19:7], 5'(random_below(32)), slots[i - 1][1:0]};
                2: slot = {13'(random_below(1 << 13)), slots[i - 1][6:0]};
                default: slot = slots[i - 1] ^ 20'h1;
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

    initial begin
        #20ms;
        fail("watchdog: the test did not finish within 20 ms of simulated time");
        finish_test();
    end
