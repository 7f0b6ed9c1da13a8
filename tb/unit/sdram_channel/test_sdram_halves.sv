`timescale 1ns / 1ps
`default_nettype none

module test_sdram_halves;

    `include "test_harness.svh"

    localparam bit [1:0] ALL_HALVES [4] = '{HALF_LOW, HALF_HIGH, HALF_BOTH, 2'b00};

    // placement of every word of a set, read from the memory array with the mapping of the channel
    task automatic check_set_placement(input string step, input bit [17:0] set);
        int misplaced = 0;
        for (int way = 0; way < 4; way++)
            for (int word = 0; word < 16; word++) begin
                bit [31:0] stored;
                stored = memory.load_word(set_bank(set), set[17:5], {set[4:2], 2'(way), 4'(word)});
                if (stored != shadow[{set, 2'(way)}][32 * word +: 32]) begin
                    if (misplaced < 5)
                        fail($sformatf("%s: set 0x%05h way %0d word %0d is 0x%08h in bank %0d row 0x%04h", step, set,
                                       way, word, stored, set_bank(set), set[17:5]));
                    misplaced++;
                end
            end
        check(misplaced == 0, $sformatf("%s: the four ways of set 0x%05h fill columns 0x%03h to 0x%03h of bank %0d row 0x%04h",
                                        step, set, {set[4:2], 6'h00}, {set[4:2], 6'h3f}, set_bank(set), set[17:5]));
    endtask

    initial begin
        bit [17:0] set;
        bit [19:0] slot;
        bit [511:0] kept;

        choose_slots(64);
        repeat (10) @(posedge core_clock);
        #0.5 core_reset = 1'b0;
        @(posedge sdram_clock);
        #0.5 sdram_reset = 1'b0;
        wait_channel_ready();
        check(channel_ready, "channel ready");

        // every half selection and the reserved op on preloaded records
        for (int i = 0; i < 16; i++)
            foreach (ALL_HALVES[h]) begin
                read_line(slots[i], ALL_HALVES[h]);
                read_line(slots[i], ALL_HALVES[h], OP_RESERVED);
            end
        wait_reads("reads of each half");
        check(read_errors == 0, "reads of words 0-7, words 8-15, both halves and 2'b00, as op 0 and op 3");

        // a one-half write keeps the other half
        for (int i = 16; i < 32; i++) begin
            slot = slots[i];
            kept = shadow[slot];
            write_line(slot, random_line(), i % 2 == 0 ? HALF_LOW : HALF_HIGH);
            read_line(slot);
            wait_reads("one-half write");
            if (i % 2 == 0)
                check(shadow[slot][511:256] == kept[511:256] && read_errors == 0,
                      $sformatf("write of words 0-7 of slot 0x%05h keeps words 8-15", slot));
            else
                check(shadow[slot][255:0] == kept[255:0] && read_errors == 0,
                      $sformatf("write of words 8-15 of slot 0x%05h keeps words 0-7", slot));
        end
        repeat (100) @(posedge core_clock);
        check_backdoor("one-half writes");

        // zero writes of one half, then of both and of 2'b00, and a write right after each
        for (int i = 32; i < 40; i++) begin
            zero_line(slots[i], HALF_LOW);
            read_line(slots[i]);
            zero_line(slots[i + 8], HALF_HIGH);
            read_line(slots[i + 8]);
            write_line(slots[i + 16], random_line(), HALF_HIGH);
            zero_line(slots[i + 16], i % 2 == 0 ? HALF_BOTH : 2'b00);
            write_line(slots[i + 16], random_line(), HALF_LOW);
            read_line(slots[i + 16], HALF_BOTH);
        end
        wait_reads("zero writes");
        check(read_errors == 0 && words_sent == words_queued,
              $sformatf("zero writes of one and both halves take no data, %0d words sent", words_sent));

        // a write of 2'b00 takes sixteen words
        write_line(slots[56], random_line(), 2'b00);
        read_line(slots[56], HALF_HIGH);
        read_line(slots[56], HALF_LOW);
        wait_reads("write of 2'b00");
        check(read_errors == 0, "write of 2'b00 stores both halves");

        // the four records of a set share a bank and a row, consecutive sets rotate over the banks
        set = random_set();
        for (int step = 0; step < 4; step++)
            for (int way = 0; way < 4; way++)
                write_line({set + 18'(step), 2'(way)}, random_line());
        for (int way = 0; way < 4; way++)
            foreach (ALL_HALVES[h])
                read_line({set, 2'(way)}, ALL_HALVES[h]);
        wait_reads("four ways of a set");
        check(read_errors == 0, $sformatf("four ways of sets 0x%05h to 0x%05h read back", set, set + 18'd3));
        for (int step = 0; step < 4; step++)
            check_set_placement("written through the pins", set + 18'(step));

        // a set's head half and way 0's body are written apart, as the cache bank does
        for (int round = 0; round < 8; round++) begin
            write_line({set, 2'd0}, random_line(), round % 2 == 0 ? HALF_HIGH : HALF_LOW);
            write_line({set, 2'(1 + round % 3)}, random_line());
            read_line({set, 2'd0}, HALF_HIGH);
            read_line({set, 2'(1 + round % 3)}, HALF_LOW);
        end
        wait_reads("head half and body");
        check(read_errors == 0, "head half and body of way 0 written separately, ways 1-3 whole, in one row");
        repeat (100) @(posedge core_clock);
        check_set_placement("after separate head and body writes", set);

        // back to back on the ways of a few sets, so the same bank and row follow each other
        begin
            bit [17:0] sets [4];
            foreach (sets[s])
                sets[s] = random_set();
            sets[1] = {sets[0][17:5], sets[1][4:2], sets[0][1:0]};
            queue_limit = 12;
            for (int i = 0; i < 1500; i++)
                random_operation({sets[random_below(4)], 2'(random_below(4))}, 40, 45);
            foreach (sets[s])
                for (int way = 0; way < 4; way++)
                    read_line({sets[s], 2'(way)});
            wait_reads("same set traffic");
            queue_limit = 4;
            check(read_errors == 0, "1,500 operations of random halves on the ways of four sets, two in one row");
            repeat (100) @(posedge core_clock);
            foreach (sets[s])
                check_set_placement("after same set traffic", sets[s]);
        end

        repeat (500) @(posedge core_clock);
        check_backdoor("end");
        finish_test();
    end

endmodule
