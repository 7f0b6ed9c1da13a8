`timescale 1ns / 1ps
`default_nettype none

module test_sdram_reset;

    `include "test_harness.svh"

    bit traffic_running = 1'b0;

    task automatic traffic_until_abort();
        traffic_running = 1'b1;
        while (!abort_traffic)
            random_operation(slots[random_below(slots.size())], 50, 40);
        traffic_running = 1'b0;
    endtask

    // resets are released just after a rising edge, as by a synchronizer
    task automatic release_channel();
        fork
            begin
                @(posedge core_clock);
                #0.5 core_reset = 1'b0;
            end
            begin
                @(posedge sdram_clock);
                #0.5 sdram_reset = 1'b0;
            end
        join
    endtask

    // both resets asserted off the clock edges, queued work is dropped by the test as well
    task automatic channel_reset(input string step, input real hold_ns);
        #2.1;
        core_reset = 1'b1;
        sdram_reset = 1'b1;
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
        #(hold_ns);
        release_channel();
        consumer_enabled = 1'b1;
        $display("info %s: reset held %0.1f us, %0d reads and %0d writes so far", step, hold_ns / 1000.0, lines_read, lines_written);
    endtask

    // the first access is offered in the cycle after channel_ready is first seen high
    task automatic first_access(input string step, input bit [1:0] op);
        realtime start = $realtime;
        int lost = memory.lost_contents_count;
        realtime ready_time;
        string name;
        bit [19:0] slot = slots[random_below(slots.size())];
        bit [511:0] line = random_line();

        do
            @(posedge core_clock);
        while (!channel_ready && $realtime - start < 400000.0);
        check(channel_ready, $sformatf("%s: channel_ready %0.1f us after the reset ended", step, ($realtime - start) / 1000.0));
        resynchronize_monitor();

        // the table may have lost its contents, the shadow is loaded again through the backdoor
        foreach (shadow[preloaded])
            memory.write_record(preloaded, shadow[preloaded]);
        memory.allow_refresh_lapse(1'b0);
        if (memory.lost_contents_count != lost)
            $display("info %s: the memory went without refresh during the reset and lost its contents", step);

        ready_time = $realtime;
        first_transfer_time = 0.0;
        case (op)
            OP_READ: read_line(slot);
            OP_WRITE: begin
                write_line(slot, line, HALF_HIGH);
                read_line(slot);
            end
            default: begin
                zero_line(slot, HALF_LOW);
                read_line(slot);
            end
        endcase
        wait_queues_empty();
        $display("info %s: first transfer %0d core cycles after the edge at which channel_ready was seen", step,
                 int'((first_transfer_time - ready_time + 1.0) / 10.666));
        wait_reads(step);
        name = op == OP_READ ? "read" : op == OP_WRITE ? "write of words 8-15" : "zero write of words 0-7";
        check(read_errors == 0, $sformatf("%s: first access, a %s of slot 0x%05h offered in the first cycle after channel_ready",
                                          step, name, slot));

        for (int i = 0; i < 300; i++)
            random_operation(slots[random_below(slots.size())], 34, 33);
        wait_reads(step);
        check(read_errors == 0, $sformatf("%s: 300 operations after the reset", step));
    endtask

    initial begin
        choose_slots(64);

        // a reset during the power-up wait
        repeat (10) @(posedge core_clock);
        release_channel();
        #100us;
        check(!channel_ready, "channel not ready 100 us after power-up");
        channel_reset("power-up wait", 1000.0);
        first_access("after a reset in the power-up wait", OP_READ);

        // queue and read buffer full, reader stopped
        consumer_enabled = 1'b0;
        fork
            traffic_until_abort();
        join_none
        #20us;
        check(!command_ready, "queue full with the reader stopped");
        channel_reset("full queue", 2000.0);
        first_access("after a reset with a full queue", OP_READ);

        // running traffic with a stalling reader
        stall_percent = 30;
        fork
            traffic_until_abort();
        join_none
        #13.37us;
        channel_reset("running traffic", 1000.0);
        stall_percent = 0;
        first_access("after a reset in running traffic", OP_WRITE);

        // in the middle of the words of a write
        begin
            longint base;
            base = words_sent;
            queue_words(random_line(), HALF_BOTH);
            wait (words_sent == base + 7);
            channel_reset("seven words of a write", 500.0);
        end
        first_access("after a reset between the words of a write", OP_ZERO);

        // during the initialization that follows a reset
        channel_reset("before a reset in the initialization", 1000.0);
        #300;
        check(!channel_ready, "channel not ready 300 ns after the reset");
        channel_reset("initialization", 700.0);
        first_access("after a reset during the initialization", OP_READ);

        // writes still queued in the channel finish before the memory is compared
        #20us;
        check_backdoor("after the resets");
        finish_test();
    end

endmodule
