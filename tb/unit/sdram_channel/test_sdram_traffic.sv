`timescale 1ns / 1ps
`default_nettype none

module test_sdram_traffic;

    `include "test_harness.svh"

    task automatic random_traffic(input int operations);
        for (int i = 0; i < operations; i++) begin
            random_operation(slots[random_below(slots.size())], 45, 45);
            if (stall_percent != 0 && random_below(4) == 0)
                repeat (random_below(20)) @(posedge core_clock);
        end
    endtask

    // cycles between the first column commands of two accesses, by first and next access, for another bank
    // after one half and after two halves, then for the same bank after one half and after two halves
    localparam int SPACING [4][4] = '{'{8, 16, 14, 22}, '{12, 20, 14, 22}, '{8, 16, 15, 23}, '{8, 16, 15, 23}};
    localparam string PAIR_NAMES [4] = '{"read, read", "read, write", "write, read", "write, write"};

    task automatic queue_access(input bit write, input bit [19:0] slot, input bit [1:0] halves);
        if (write)
            write_line(slot, random_line(), halves);
        else
            read_line(slot, halves);
    endtask

    task automatic wait_channel_idle(input string step);
        int waited = 0;
        wait_reads(step);
        while (commands_in_channel() != 0 && waited < 10000) begin
            @(posedge core_clock);
            waited++;
        end
        repeat (20) @(posedge core_clock);
    endtask

    // two accesses offered together into an idle channel, with the words of both already sent
    task automatic measure_spacing();
        for (int pair = 0; pair < 4; pair++)
            for (int column = 0; column < 4; column++) begin
                bit [17:0] set;
                bit [1:0] halves;
                longint spacing;
                longint refreshes;
                int tries = 0;
                string bank_name;
                string halves_done;
                halves = column % 2 == 0 ? HALF_LOW : HALF_BOTH;
                bank_name = "other";
                if (column >= 2)
                    bank_name = "same";
                halves_done = "one half";
                if (column % 2 == 1)
                    halves_done = "two halves";
                do begin
                    set = random_set();
                    wait_channel_idle("spacing");
                    refreshes = memory.refresh_count;
                    commands_held = 1'b1;
                    queue_access(pair >= 2, {set, 2'd1}, halves);
                    queue_access(pair % 2 == 1, {column < 2 ? set ^ 18'd1 : set ^ 18'd4, 2'd2}, HALF_LOW);
                    while (word_queue.size() != 0)
                        @(posedge core_clock);
                    commands_held = 1'b0;
                    wait_channel_idle("spacing");
                    spacing = first_column_cycle - previous_first_column_cycle;
                    tries++;
                end while (memory.refresh_count != refreshes && tries < 4);
                check(spacing == SPACING[pair][column],
                      $sformatf("%s, %s bank after %s: %0d cycles between first column commands, %0d expected",
                                PAIR_NAMES[pair], bank_name, halves_done, spacing, SPACING[pair][column]));
            end
    endtask

    // saturated accesses to random sets, reads and writes alternating or mixed at random
    task automatic measure_efficiency(input string name, input bit [1:0] halves, input bit alternate, input real derived,
                                      input int count);
        real cycles_per_access;
        wait_channel_idle(name);
        queue_limit = 16;
        start_measure();
        for (int i = 0; i < count; i++)
            queue_access(alternate ? i % 2 == 1 : random_below(2) == 1, {random_set(), 2'(random_below(4))}, halves);
        wait_channel_idle(name);
        measuring = 1'b0;
        queue_limit = 4;
        cycles_per_access = real'(measure_last_data_cycle - measure_first_cycle + 1) / real'(count);
        $display("info %s: %0.2f SDRAM cycles per access over %0d accesses and %0d refreshes, %0.1f derived",
                 name, cycles_per_access, count, measure_refreshes_at_last_data, derived);
        check(read_errors == 0, $sformatf("%s: read data", name));
        check(cycles_per_access <= derived * 1.05 && cycles_per_access >= derived * 0.95,
              $sformatf("%s: %0.2f cycles per access within 5 %% of %0.1f", name, cycles_per_access, derived));
    endtask

    initial begin
        realtime start;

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

        // a read right after a write of the same slot, and after a zero write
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
        check(read_errors == 0, "read after write and after zero write of the same slot");

        // the same with one half written and the other read, or both
        for (int i = 64; i < 128; i++) begin
            write_line(slots[i], random_line(), random_halves());
            read_line(slots[i], random_halves());
            zero_line(slots[i], random_halves());
            read_line(slots[i], random_halves());
        end
        wait_reads("read after one-half write");
        check(read_errors == 0, "read after one-half write and zero write of the same slot");

        // random traffic with a stalling reader and idle gaps
        stall_percent = 40;
        random_traffic(3000);
        wait_reads("random traffic with stalls");
        stall_percent = 0;
        check(read_errors == 0, $sformatf("random traffic with stalls, %0d reads and %0d writes", lines_read, lines_written));

        measure_spacing();

        measure_efficiency("two halves, reads and writes alternating", HALF_BOTH, 1'b1, 19.4, 4000);
        measure_efficiency("one half, reads and writes alternating", HALF_LOW, 1'b1, 11.3, 4000);
        measure_efficiency("two halves, random mix", HALF_BOTH, 1'b0, 18.7, 4000);
        measure_efficiency("one half, random mix", HALF_HIGH, 1'b0, 10.5, 4000);

        repeat (500) @(posedge core_clock);
        check_backdoor("after traffic");
        finish_test();
    end

endmodule
