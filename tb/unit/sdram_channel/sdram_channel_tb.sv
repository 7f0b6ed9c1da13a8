`timescale 1ns / 1ps
`default_nettype none

module sdram_channel_tb;

    parameter int RANDOM_LINES = 4000;
    parameter int STALL_LINES = 600;
    parameter int SEED = 1;
    // reads and writes alternate in the measured run, as fills and writebacks do in the bank
    parameter bit ALTERNATE = 1'b0;
    // FPGA clock to pad plus trace for every output, the clock pin included, and trace back for DQ
    parameter real OUTPUT_DELAY_NS = 3.0;
    parameter real INPUT_DELAY_NS = 0.5;
    // phase clock lag, 18 steps of the VCO's eighth period
    parameter real PHASE_NS = 3.375;
    parameter real POWER_UP_NS = 200000.0;

    localparam [1:0] OP_READ = 2'd0;
    localparam [1:0] OP_WRITE = 2'd1;
    localparam [1:0] OP_ZERO = 2'd2;

    // clocks
    reg core_clock = 1'b0;
    reg sdram_clock = 1'b0;
    reg sdram_phase_clock = 1'b0;

    always #5.333 core_clock = ~core_clock;
    always #3.75 sdram_clock = ~sdram_clock;
    initial begin
        #(PHASE_NS);
        forever #3.75 sdram_phase_clock = ~sdram_phase_clock;
    end

    reg core_reset = 1'b1;
    reg sdram_reset = 1'b1;

    // core port
    reg         command_valid = 1'b0;
    wire        command_ready;
    reg  [1:0]  command_op = 2'd0;
    reg  [1:0]  command_halves = 2'b11;
    reg  [19:0] command_slot = 20'd0;
    reg         write_data_valid = 1'b0;
    wire        write_data_ready;
    reg  [31:0] write_data = 32'd0;
    wire        read_data_valid;
    reg         read_data_ready = 1'b1;
    wire [31:0] read_data;
    wire        read_data_last;
    wire        channel_ready;

    // pins on the FPGA side
    wire        clock_pin;
    wire [12:0] address_pin;
    wire [1:0]  bank_pin;
    wire        ras_n_pin;
    wire        cas_n_pin;
    wire        we_n_pin;
    wire        dqm_pin;
    wire [31:0] dq_pin;

    sdram_channel #(
        .POWER_UP_PS(int'(POWER_UP_NS * 1000.0))
    ) dut (
        .core_clock(core_clock),
        .core_reset(core_reset),
        .sdram_clock(sdram_clock),
        .sdram_phase_clock(sdram_phase_clock),
        .sdram_reset(sdram_reset),
        .command_valid(command_valid),
        .command_ready(command_ready),
        .command_op(command_op),
        .command_halves(command_halves),
        .command_slot(command_slot),
        .write_data_valid(write_data_valid),
        .write_data_ready(write_data_ready),
        .write_data(write_data),
        .read_data_valid(read_data_valid),
        .read_data_ready(read_data_ready),
        .read_data(read_data),
        .read_data_last(read_data_last),
        .channel_ready(channel_ready),
        .sdram_clock_pin(clock_pin),
        .sdram_address(address_pin),
        .sdram_bank(bank_pin),
        .sdram_ras_n(ras_n_pin),
        .sdram_cas_n(cas_n_pin),
        .sdram_we_n(we_n_pin),
        .sdram_dqm(dqm_pin),
        .sdram_dq(dq_pin)
    );

    // board, every FPGA output reaches the memory OUTPUT_DELAY_NS late; the starting values are
    // those of the output registers after configuration
    reg         memory_clock = 1'b0;
    reg  [12:0] memory_address = 13'd0;
    reg  [1:0]  memory_bank = 2'd0;
    reg         memory_ras_n = 1'b1;
    reg         memory_cas_n = 1'b1;
    reg         memory_we_n = 1'b1;
    reg         memory_dqm = 1'b1;
    wire [31:0] memory_dq;

    // the clock is delayed in two halves, because a delayed assignment keeps only one event in flight
    reg memory_clock_half = 1'b0;
    always @(clock_pin) memory_clock_half <= #(OUTPUT_DELAY_NS / 2.0) clock_pin;
    always @(memory_clock_half) memory_clock <= #(OUTPUT_DELAY_NS / 2.0) memory_clock_half;
    always @(address_pin) memory_address <= #(OUTPUT_DELAY_NS) address_pin;
    always @(bank_pin) memory_bank <= #(OUTPUT_DELAY_NS) bank_pin;
    always @(ras_n_pin) memory_ras_n <= #(OUTPUT_DELAY_NS) ras_n_pin;
    always @(cas_n_pin) memory_cas_n <= #(OUTPUT_DELAY_NS) cas_n_pin;
    always @(we_n_pin) memory_we_n <= #(OUTPUT_DELAY_NS) we_n_pin;
    always @(dqm_pin) memory_dqm <= #(OUTPUT_DELAY_NS) dqm_pin;

    wire        fpga_drives = !dut.io.dq_pin[0].tristate;
    wire [31:0] fpga_dq;
    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : dq_copy
            assign fpga_dq[g] = dut.io.dq_pin[g].data_out;
        end
    endgenerate

    reg         fpga_drives_at_memory = 1'b0;
    reg  [31:0] fpga_dq_at_memory = 32'd0;
    reg         memory_drives_at_fpga = 1'b0;
    reg  [31:0] memory_dq_at_fpga = 32'd0;

    always @(fpga_drives) fpga_drives_at_memory <= #(OUTPUT_DELAY_NS) fpga_drives;
    always @(fpga_dq) fpga_dq_at_memory <= #(OUTPUT_DELAY_NS) fpga_dq;
    always @(memory.dq_enable) memory_drives_at_fpga <= #(INPUT_DELAY_NS) memory.dq_enable;
    always @(memory.dq_out) memory_dq_at_fpga <= #(INPUT_DELAY_NS) memory.dq_out;

    assign memory_dq = fpga_drives_at_memory ? fpga_dq_at_memory : 32'bz;
    assign dq_pin = memory_drives_at_fpga ? memory_dq_at_fpga : 32'bz;

    sdram_model #(
        .NAME("channel"),
        .POWER_UP_NS(POWER_UP_NS)
    ) memory (
        .clk(memory_clock),
        .address(memory_address),
        .bank(memory_bank),
        .ras_n(memory_ras_n),
        .cas_n(memory_cas_n),
        .we_n(memory_we_n),
        .dqm(memory_dqm),
        .dq(memory_dq)
    );

    // checks
    int failures = 0;
    int checks = 0;

    task automatic fail(input string message);
        failures++;
        $display("FAIL %0t: %s", $time, message);
    endtask

    // both ends driving the data lines at the memory
    always @(posedge fpga_drives_at_memory or posedge memory.dq_enable)
        if (fpga_drives_at_memory && memory.dq_enable)
            fail("data bus contention at the memory pins");

    // no transfer while the port is in reset or initializing
    always @(posedge core_clock)
        if ((core_reset || !channel_ready) && (command_ready || write_data_ready || read_data_valid))
            fail("port handshake open while in reset or initializing");

    // reference contents
    bit [511:0] shadow [bit [19:0]];
    bit         unknown [bit [19:0]];
    bit [511:0] expected_line [$];
    bit [19:0]  expected_slot [$];
    bit [1:0]   expected_halves [$];
    bit         expected_known [$];
    int         read_words = 0;
    int         read_lines = 0;
    int         mismatches = 0;

    function automatic bit [511:0] stored_line(input bit [19:0] slot);
        bit [511:0] line;
        if (shadow.exists(slot))
            return shadow[slot];
        for (int word = 0; word < 16; word++)
            line[32 * word +: 32] = {memory.contents_epoch, slot[3:2] ^ slot[10:9], slot[19:7], slot[6:4],
                                     slot[1:0], word[3:0]};
        return line;
    endfunction

    function automatic bit [511:0] half_mask(input bit [1:0] halves);
        return {{256{halves[1]}}, {256{halves[0]}}};
    endfunction

    // a queued command is applied to the reference when it is accepted, which is execution order
    task automatic account(input bit [1:0] op, input bit [1:0] halves, input bit [19:0] slot, input bit [511:0] line);
        bit [511:0] mask;
        mask = half_mask(halves);
        if (op == OP_WRITE || op == OP_ZERO) begin
            shadow[slot] = (stored_line(slot) & ~mask) | (op == OP_WRITE ? line & mask : 512'd0);
            if (halves == 2'b11)
                unknown.delete(slot);
        end else begin
            expected_line.push_back(stored_line(slot));
            expected_slot.push_back(slot);
            expected_halves.push_back(halves);
            expected_known.push_back(!unknown.exists(slot));
        end
    endtask

    // read data checker
    int word_index = 0;
    always @(posedge core_clock) begin
        if (read_data_valid && read_data_ready) begin
            read_words++;
            if (expected_line.size() == 0) begin
                fail("read data with no read outstanding");
            end else begin
                int word;
                int last_index;
                word = (expected_halves[0] == 2'b10 ? 8 : 0) + word_index;
                last_index = expected_halves[0] == 2'b11 ? 15 : 7;
                if (expected_known[0] && read_data !== expected_line[0][32 * word +: 32]) begin
                    mismatches++;
                    failures++;
                    if (mismatches <= 10)
                        $display("FAIL %0t: slot %05h word %0d read %08h expected %08h", $time, expected_slot[0],
                                 word, read_data, expected_line[0][32 * word +: 32]);
                end
                if (read_data_last != (word_index == last_index))
                    fail($sformatf("read_data_last %0d at word %0d", read_data_last, word));
                if (word_index == last_index) begin
                    word_index = 0;
                    read_lines++;
                    void'(expected_line.pop_front());
                    void'(expected_slot.pop_front());
                    void'(expected_halves.pop_front());
                    void'(expected_known.pop_front());
                end else begin
                    word_index++;
                end
            end
        end
    end

    // traffic, the data pusher runs ahead of the command pusher
    typedef struct {
        bit [1:0]   op;
        bit [1:0]   halves;
        bit [19:0]  slot;
        bit [511:0] line;
    } line_command;

    line_command lines [$];
    int data_index = 0;
    int command_index = 0;
    int stall_percent = 0;
    bit traffic_stop = 1'b0;

    bit ready_stalls = 1'b0;
    always @(negedge core_clock)
        if (ready_stalls)
            read_data_ready = $urandom_range(99) >= 60;

    task automatic push_data();
        while (data_index < lines.size() && !traffic_stop) begin
            if (lines[data_index].op != OP_WRITE) begin
                data_index++;
                continue;
            end
            for (int word = lines[data_index].halves == 2'b10 ? 8 : 0;
                 word < (lines[data_index].halves == 2'b01 ? 8 : 16) && !traffic_stop; word++) begin
                @(negedge core_clock);
                while ($urandom_range(99) < stall_percent) begin
                    write_data_valid = 1'b0;
                    @(negedge core_clock);
                end
                write_data_valid = 1'b1;
                write_data = lines[data_index].line[32 * word +: 32];
                do @(posedge core_clock); while (!write_data_ready && !traffic_stop);
            end
            data_index++;
        end
        @(negedge core_clock);
        write_data_valid = 1'b0;
    endtask

    task automatic push_commands();
        while (command_index < lines.size() && !traffic_stop) begin
            @(negedge core_clock);
            if (command_index >= data_index || $urandom_range(99) < stall_percent) begin
                command_valid = 1'b0;
                continue;
            end
            command_valid = 1'b1;
            command_op = lines[command_index].op;
            command_halves = lines[command_index].halves;
            command_slot = lines[command_index].slot;
            @(posedge core_clock);
            if (command_ready) begin
                account(lines[command_index].op, lines[command_index].halves, lines[command_index].slot,
                        lines[command_index].line);
                command_index++;
            end
        end
        @(negedge core_clock);
        command_valid = 1'b0;
    endtask

    task automatic run_lines();
        data_index = 0;
        command_index = 0;
        fork
            push_data();
            push_commands();
        join
    endtask

    task automatic wait_drained(input int limit_cycles);
        int cycles = 0;
        while (expected_line.size() != 0 && cycles < limit_cycles) begin
            @(posedge core_clock);
            cycles++;
        end
        if (expected_line.size() != 0)
            fail($sformatf("%0d read lines still outstanding", expected_line.size()));
    endtask

    function automatic bit [511:0] random_line();
        bit [511:0] line;
        for (int word = 0; word < 16; word++)
            line[32 * word +: 32] = $urandom;
        return line;
    endfunction

    bit [19:0] written [$];

    bit random_halves = 1'b0;

    function automatic line_command make_line(input bit [1:0] op, input bit [19:0] slot);
        line_command entry;
        entry.op = op;
        entry.halves = random_halves ? 2'($urandom_range(2) + 1) : 2'b11;
        entry.slot = slot;
        entry.line = op == OP_WRITE ? random_line() : 512'd0;
        if (op != OP_READ)
            written.push_back(slot);
        return entry;
    endfunction

    // half reads, of which half go to slots written before, and half writes, one in five of them zero lines
    task automatic random_lines(input int count, input bit [19:0] slot_mask, input bit alternate);
        for (int k = 0; k < count; k++) begin
            int pick = $urandom_range(99);
            bit [19:0] slot = $urandom & slot_mask;
            if (alternate)
                pick = k % 2 == 0 ? pick % 50 : 50 + pick % 50;
            if (pick < 25 && written.size() != 0)
                lines.push_back(make_line(OP_READ, written[$urandom_range(written.size() - 1)]));
            else if (pick < 50)
                lines.push_back(make_line(OP_READ, slot));
            else if (pick < 90)
                lines.push_back(make_line(OP_WRITE, slot));
            else
                lines.push_back(make_line(OP_ZERO, slot));
        end
    endtask

    // pin monitor at the memory: line timing and refresh spacing
    localparam [2:0] PIN_READ = 3'b101;
    localparam [2:0] PIN_WRITE = 3'b100;
    localparam [2:0] PIN_REFRESH = 3'b001;

    longint memory_cycle = 0;
    bit      measuring = 1'b0;
    longint  first_column_cycle = -1;
    longint  last_second_cycle = -1;
    int      measured_lines = 0;
    longint  last_refresh_cycle = -1;
    longint  longest_refresh_gap = 0;
    int      refreshes_seen = 0;

    always @(posedge memory_clock) begin
        bit [2:0] command;
        command = {memory_ras_n, memory_cas_n, memory_we_n};
        memory_cycle++;
        if (measuring && (command == PIN_READ || command == PIN_WRITE)) begin
            if (!memory_address[10]) begin
                if (first_column_cycle < 0)
                    first_column_cycle = memory_cycle;
                measured_lines++;
            end else begin
                last_second_cycle = memory_cycle;
            end
        end
        if (command == PIN_REFRESH) begin
            refreshes_seen++;
            if (last_refresh_cycle >= 0 && memory_cycle - last_refresh_cycle > longest_refresh_gap
                    && dut.controller.initialized)
                longest_refresh_gap = memory_cycle - last_refresh_cycle;
            last_refresh_cycle = memory_cycle;
        end
    end

    // cycles from a refresh falling due to its issue
    int refresh_wait = 0;
    int longest_refresh_wait = 0;
    always @(posedge sdram_clock) begin
        if (dut.controller.refresh_pending && !dut.controller.refresh_issue)
            refresh_wait++;
        else
            refresh_wait = 0;
        if (refresh_wait > longest_refresh_wait)
            longest_refresh_wait = refresh_wait;
    end

    // the controller has nothing queued while lines remain to be sent
    longint starved_cycles = 0;
    always @(posedge sdram_clock)
        if (measuring && !dut.controller.head_valid && !dut.controller.act_valid && !dut.controller.column_active)
            starved_cycles++;

    task automatic reset_channel(input bit core_side, input bit sdram_side, input int cycles);
        traffic_stop = 1'b1;
        @(negedge core_clock);
        core_reset = core_side;
        sdram_reset = sdram_side;
        command_valid = 1'b0;
        write_data_valid = 1'b0;
        repeat (cycles) @(negedge core_clock);
        core_reset = 1'b0;
        sdram_reset = 1'b0;
        traffic_stop = 1'b0;
    endtask

    // everything queued is lost, so the written slots of the interrupted traffic are no longer known
    task automatic forget_queued();
        for (int k = 0; k < lines.size(); k++)
            if (lines[k].op != OP_READ) begin
                unknown[lines[k].slot] = 1'b1;
                shadow.delete(lines[k].slot);
            end
        expected_line.delete();
        expected_slot.delete();
        expected_halves.delete();
        expected_known.delete();
        word_index = 0;
        lines.delete();
        written.delete();
    endtask

    task automatic wait_ready(input int limit_cycles);
        int cycles = 0;
        while (!channel_ready && cycles < limit_cycles) begin
            @(posedge core_clock);
            cycles++;
        end
        if (!channel_ready)
            fail("channel not ready");
    endtask

    // one reset kind in mid traffic, then checked traffic again
    task automatic reset_in_traffic(input string name, input bit core_side, input bit sdram_side, input int after_cycles);
        int failures_before = failures;
        random_lines(200, 20'hfffff, 1'b0);
        fork
            run_lines();
            begin
                repeat (after_cycles) @(posedge core_clock);
                reset_channel(core_side, sdram_side, 30);
            end
        join
        forget_queued();
        wait_ready(500);
        random_lines(200, 20'h000ff, 1'b0);
        run_lines();
        wait_drained(20000);
        checks++;
        $display("%s %s", failures == failures_before ? "ok  " : "FAIL", name);
    endtask

    initial begin
        int failures_before;
        int seed;
        real cycles_per_line;

        if (!$value$plusargs("seed=%d", seed))
            seed = SEED;
        void'($urandom(seed));

        repeat (20) @(negedge core_clock);
        core_reset = 1'b0;
        sdram_reset = 1'b0;
        wait_ready(30000);
        $display("ready at %0t", $time);

        // latency of one read into an idle channel, from the accepting edge to the first and last word
        begin
            int first_word = 0;
            int cycles = 0;
            @(negedge core_clock);
            command_valid = 1'b1;
            command_op = OP_READ;
            command_halves = 2'b11;
            command_slot = 20'h00abc;
            do @(posedge core_clock); while (!command_ready);
            account(OP_READ, 2'b11, 20'h00abc, 512'd0);
            @(negedge core_clock);
            command_valid = 1'b0;
            while (expected_line.size() != 0 && cycles < 1000) begin
                @(posedge core_clock);
                cycles++;
                if (read_data_valid && first_word == 0)
                    first_word = cycles;
            end
            $display("idle read latency: first word after %0d core cycles, last after %0d", first_word, cycles);
        end

        // directed lines
        failures_before = failures;
        lines.push_back(make_line(OP_WRITE, 20'h00005));
        lines.push_back(make_line(OP_READ, 20'h00005));
        lines.push_back(make_line(OP_ZERO, 20'h00005));
        lines.push_back(make_line(OP_READ, 20'h00005));
        lines.push_back(make_line(OP_READ, 20'h12345));
        for (int k = 0; k < 8; k++) begin
            lines.push_back(make_line(OP_WRITE, 20'h00040 + 20'd4 * k[19:0]));
            lines.push_back(make_line(OP_READ, 20'h00040 + 20'd4 * k[19:0]));
        end
        for (int k = 0; k < 8; k++)
            lines.push_back(make_line(OP_READ, 20'h00040 + 20'd4 * k[19:0]));
        lines.push_back(make_line(OP_WRITE, 20'hfffff));
        lines.push_back(make_line(OP_READ, 20'hfffff));
        run_lines();
        wait_drained(5000);
        checks++;
        $display("%s directed lines", failures == failures_before ? "ok  " : "FAIL");

        // random lines at full rate, measured at the memory pins
        failures_before = failures;
        lines.delete();
        random_lines(RANDOM_LINES, 20'hfffff, ALTERNATE);
        measuring = 1'b1;
        first_column_cycle = -1;
        measured_lines = 0;
        starved_cycles = 0;
        run_lines();
        wait_drained(20000);
        repeat (20) @(posedge sdram_clock);
        measuring = 1'b0;
        cycles_per_line = real'(last_second_cycle + 8 - first_column_cycle) / real'(measured_lines);
        checks++;
        $display("%s random lines: %0d lines, %0d cycles, %0.2f cycles per line, %0d starved cycles",
                 failures == failures_before ? "ok  " : "FAIL", measured_lines,
                 last_second_cycle + 8 - first_column_cycle, cycles_per_line, starved_cycles);

        // stalls on every port, with one-half commands from here on
        failures_before = failures;
        lines.delete();
        random_halves = 1'b1;
        stall_percent = 30;
        random_lines(STALL_LINES, 20'h003ff, 1'b0);
        ready_stalls = 1'b1;
        run_lines();
        wait_drained(200000);
        ready_stalls = 1'b0;
        read_data_ready = 1'b1;
        stall_percent = 0;
        checks++;
        $display("%s lines with stalls", failures == failures_before ? "ok  " : "FAIL");

        // read data held off for longer than the refresh model's debt limit
        failures_before = failures;
        lines.delete();
        random_lines(300, 20'h003ff, 1'b0);
        read_data_ready = 1'b0;
        fork
            run_lines();
            begin
                repeat (15000) @(negedge core_clock);
                read_data_ready = 1'b1;
            end
        join
        wait_drained(20000);
        checks++;
        $display("%s read data held off for 160 us", failures == failures_before && memory.error_count == 0 ? "ok  " : "FAIL");

        // resets in mid traffic
        lines.delete();
        reset_in_traffic("channel reset in traffic", 1'b1, 1'b1, 300);
        reset_in_traffic("core reset in traffic", 1'b1, 1'b0, 450);
        reset_in_traffic("sdram reset in traffic", 1'b0, 1'b1, 377);

        repeat (100) @(posedge core_clock);
        memory.report();
        if (memory.error_count != 0)
            fail($sformatf("memory model reports %0d errors", memory.error_count));
        if (longest_refresh_gap > 1041 + 64)
            fail($sformatf("refresh gap of %0d cycles", longest_refresh_gap));
        $display("refreshes %0d, longest gap after initialization %0d cycles, longest wait for a due refresh %0d cycles",
                 refreshes_seen, longest_refresh_gap, longest_refresh_wait);
        $display("read lines %0d, read words %0d, mismatches %0d", read_lines, read_words, mismatches);
        $display("sdram_channel_tb: %0d passed, %0d failed", failures == 0 ? checks : 0, failures == 0 ? 0 : failures);
        $finish;
    end

    initial begin
        #50ms;
        $display("FAIL timeout");
        $display("sdram_channel_tb: 0 passed, 1 failed");
        $finish;
    end

endmodule

`default_nettype wire
