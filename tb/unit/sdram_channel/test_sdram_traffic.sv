`timescale 1ns / 1ps
`default_nettype none

module test_sdram_traffic;

    `include "test_harness.svh"

    task automatic random_traffic(input int operations);
        for (int i = 0; i < operations; i++) begin
            bit [19:0] slot = slots[random_below(slots.size())];
            int choice = random_below(100);
            if (choice < 45)
                read_line(slot);
            else if (choice < 90)
                write_line(slot, random_line());
            else
                zero_line(slot);
            if (stall_percent != 0 && random_below(4) == 0)
                repeat (random_below(20)) @(posedge core_clock);
        end
    endtask

    initial begin
        realtime start;
        longint start_cycles;
        longint start_beats;
        longint refreshes;
        real cycles_per_line;

        choose_slots(256);

        repeat (10) @(posedge core_clock);
        #0.5 core_reset = 1'b0;
        @(posedge sdram_clock);
        #0.5 sdram_reset = 1'b0;
        start = $realtime;
        wait_channel_ready();
        check(channel_ready, $sformatf("channel_ready %0.1f us after reset", ($realtime - start) / 1000.0));

        // preloaded lines read back through the pins
        foreach (slots[i])
            read_line(slots[i]);
        wait_reads("preloaded lines");
        check(read_errors == 0, "256 preloaded lines read back");

        // a read right after a write of the same slot, and after a zero line
        for (int i = 0; i < 32; i++) begin
            write_line(slots[i], random_line());
            read_line(slots[i]);
            zero_line(slots[i + 32]);
            read_line(slots[i + 32]);
            write_line(slots[i + 32], random_line());
            zero_line(slots[i + 32]);
            read_line(slots[i + 32]);
        end
        wait_reads("read after write");
        check(read_errors == 0, "read after write and after zero line of the same slot");

        // random traffic with a stalling reader and idle gaps
        stall_percent = 40;
        random_traffic(3000);
        wait_reads("random traffic with stalls");
        stall_percent = 0;
        check(read_errors == 0, $sformatf("random traffic with stalls, %0d lines read and %0d written", lines_read, lines_written));

        // saturated traffic, alternating fills and writebacks over random slots, measured after the queue fills
        random_traffic(200);
        start_cycles = memory.cycle_count;
        start_beats = memory.read_beats + memory.write_beats;
        refreshes = memory.refresh_count;
        for (int i = 0; i < 3000; i++) begin
            read_line(slots[random_below(slots.size())]);
            write_line(slots[random_below(slots.size())], random_line());
        end
        cycles_per_line = real'(memory.cycle_count - start_cycles) * 16.0 / real'(memory.read_beats + memory.write_beats - start_beats);
        wait_reads("saturated traffic");
        check(read_errors == 0, "saturated traffic");
        $display("info average %0.2f SDRAM cycles per line over %0d lines and %0d refreshes",
                 cycles_per_line, (memory.read_beats + memory.write_beats - start_beats) / 16, memory.refresh_count - refreshes);
        check(memory.refresh_count - refreshes >= 4, $sformatf("traffic crossed %0d refresh intervals", memory.refresh_count - refreshes));

        repeat (500) @(posedge core_clock);
        check_backdoor("after traffic");
        finish_test();
    end

endmodule
