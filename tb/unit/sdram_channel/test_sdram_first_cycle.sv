`timescale 1ns / 1ps
`default_nettype none

module test_sdram_first_cycle;

    `include "test_harness.svh"

    bit traffic_running = 1'b0;

    task automatic traffic_until_abort();
        traffic_running = 1'b1;
        while (!abort_traffic)
            random_operation(slots[random_below(slots.size())], 40, 45);
        traffic_running = 1'b0;
    endtask

    // the port around each release
    longint  core_cycle = 0;
    longint  release_cycle = -1;
    longint  ready_cycle = -1;
    longint  command_cycle = -1;
    longint  word_cycle = -1;
    realtime asserted_time = -1.0;
    int      open_before_ready = 0;

    always @(posedge core_clock) begin
        core_cycle++;
        if (asserted_time >= 0.0 && $realtime - asserted_time > 3 * 10.666 + 1.0 &&
            !channel_ready && (command_ready || write_data_ready || read_data_valid))
            open_before_ready++;
        if (release_cycle >= 0 && ready_cycle < 0 && channel_ready)
            ready_cycle = core_cycle;
        if (release_cycle >= 0 && command_cycle < 0 && command_valid && command_ready)
            command_cycle = core_cycle;
        if (release_cycle >= 0 && word_cycle < 0 && write_data_valid && write_data_ready)
            word_cycle = core_cycle;
    end

    // the reset is asserted off the clock edges in the middle of the traffic, which the test drops
    task automatic assert_reset(input bit core_side, input bit sdram_side);
        #2.1;
        if (core_side)
            core_reset = 1'b1;
        if (sdram_side)
            sdram_reset = 1'b1;
        asserted_time = $realtime;
        monitor_enabled = 1'b0;
        memory.allow_refresh_lapse(1'b1);
        abort_traffic = 1'b1;
        wait (!traffic_running);
        repeat (2) @(posedge core_clock);
        expected_lines.delete();
        expected_slots.delete();
        expected_halves.delete();
        word_index = 0;
        abort_traffic = 1'b0;
        consumer_enabled = 1'b1;
    endtask

    // Both sides are in reset by now and the memory sees only NOP, so a
    // write cut by the reset is undone through the backdoor before the
    // release.
    task automatic release_reset(input real hold_ns);
        #(hold_ns);
        foreach (shadow[slot])
            memory.write_record(slot, shadow[slot]);
        resynchronize_monitor();
        release_cycle = -1;
        ready_cycle = -1;
        command_cycle = -1;
        word_cycle = -1;
        fork
            begin
                if (core_reset) begin
                    @(posedge core_clock);
                    #0.5 core_reset = 1'b0;
                end
            end
            begin
                if (sdram_reset) begin
                    @(posedge sdram_clock);
                    #0.5 sdram_reset = 1'b0;
                end
            end
        join
        release_cycle = core_cycle;
    endtask

    // One access offered from the first core cycle after the release, held
    // until it is taken in the first cycle that channel_ready is high. A
    // write offers its first word from that cycle and its command after the
    // words.
    task automatic first_access(input string step, input bit core_side, input bit sdram_side, input bit [1:0] op);
        bit [19:0] slot = slots[random_below(slots.size())];
        bit [511:0] line = random_line();
        longint taken;
        realtime deadline;
        int open_count;
        string held = op == OP_WRITE ? "first write word" : "command";

        stall_percent = 30;
        fork
            traffic_until_abort();
        join_none
        repeat (200 + random_below(400)) @(posedge core_clock);
        assert_reset(core_side, sdram_side);
        stall_percent = 0;
        release_reset(1000.0);

        case (op)
            OP_READ: read_line(slot);
            OP_WRITE: write_line(slot, line, HALF_BOTH);
            default: zero_line(slot, HALF_HIGH);
        endcase
        deadline = $realtime + 20000.0;
        while ((op == OP_WRITE ? word_cycle : command_cycle) < 0 && $realtime < deadline)
            @(posedge core_clock);
        taken = op == OP_WRITE ? word_cycle : command_cycle;
        open_count = open_before_ready;
        asserted_time = -1.0;
        open_before_ready = 0;

        check(ready_cycle >= 0 && (ready_cycle - release_cycle) * 10.666 <= 1500.0,
              $sformatf("%s: channel_ready rises %0d core cycles after the release, within 1.5 us", step,
                        ready_cycle - release_cycle));
        check(open_count == 0, $sformatf("%s: %0d cycles with a handshake open before channel_ready", step, open_count));
        check(taken >= 0 && ready_cycle >= 0 && taken == ready_cycle,
              $sformatf("%s: the %s held from the first cycle after the release taken in cycle %0d, channel_ready in %0d",
                        step, held, taken - release_cycle, ready_cycle - release_cycle));

        read_line(slot);
        if (op == OP_WRITE)
            read_line(slot, HALF_LOW);
        wait_reads(step);
        memory.allow_refresh_lapse(1'b0);
        check(read_errors == 0, $sformatf("%s: the access and a read of its slot", step));

        for (int i = 0; i < 300; i++)
            random_operation(slots[random_below(slots.size())], 34, 33);
        wait_reads(step);
        check(read_errors == 0, $sformatf("%s: 300 operations after the reset", step));
    endtask

    initial begin
        choose_slots(64);
        repeat (10) @(posedge core_clock);
        #0.5 core_reset = 1'b0;
        @(posedge sdram_clock);
        #0.5 sdram_reset = 1'b0;
        wait_channel_ready();
        check(channel_ready, "channel ready after power-up");

        first_access("both resets, read", 1'b1, 1'b1, OP_READ);
        first_access("core reset, read", 1'b1, 1'b0, OP_READ);
        first_access("sdram reset, read", 1'b0, 1'b1, OP_READ);
        first_access("both resets, write", 1'b1, 1'b1, OP_WRITE);
        first_access("core reset, write", 1'b1, 1'b0, OP_WRITE);
        first_access("sdram reset, zero write", 1'b0, 1'b1, OP_ZERO);

        #20us;
        check_backdoor("after the resets");
        finish_test();
    end

endmodule
