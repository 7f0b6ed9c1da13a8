`timescale 1ns / 1ps
`default_nettype none

module test_sdram_bank_map;

    `include "test_harness.svh"

    // activates at the memory pins, in command order
    bit capturing = 1'b0;
    bit [1:0] activated_banks [$];
    bit [12:0] activated_rows [$];

    always @(posedge memory_clock)
        if (capturing && {memory_ras_n, memory_cas_n, memory_we_n} == PIN_ACTIVATE) begin
            activated_banks.push_back(memory_bank);
            activated_rows.push_back(memory_address);
        end

    // one-half reads of the sets, one activate each
    task automatic activate_sets(input string step, input bit [17:0] sets [$]);
        activated_banks.delete();
        activated_rows.delete();
        capturing = 1'b1;
        foreach (sets[i])
            read_line({sets[i], 2'(i)}, HALF_LOW);
        wait_reads(step);
        repeat (10) @(posedge core_clock);
        capturing = 1'b0;
        check(activated_banks.size() == sets.size() && read_errors == 0,
              $sformatf("%s: %0d activates for %0d reads", step, activated_banks.size(), sets.size()));
    endtask

    task automatic expect_activate(input string step, input int index, input bit [17:0] set, input bit [1:0] bank,
                                   input bit [12:0] row);
        if (index >= activated_banks.size())
            fail($sformatf("%s: set 0x%05h has no activate", step, set));
        else
            check(activated_banks[index] == bank && activated_rows[index] == row,
                  $sformatf("%s: set 0x%05h activates bank %0d row 0x%04h, expected bank %0d row 0x%04h", step, set,
                            activated_banks[index], activated_rows[index], bank, row));
    endtask

    function automatic int distinct_banks();
        bit [3:0] seen = 4'h0;
        foreach (activated_banks[i])
            seen[activated_banks[i]] = 1'b1;
        return $countones(seen);
    endfunction

    function automatic string bank_list();
        string text = "";
        foreach (activated_banks[i]) begin
            if (i != 0)
                text = {text, " "};
            text = {text, $sformatf("%0d", activated_banks[i])};
        end
        return text;
    endfunction

    task automatic wait_writes_done();
        int waited = 0;
        wait_queues_empty();
        while (commands_in_channel() != 0 && waited < 10000) begin
            @(posedge core_clock);
            waited++;
        end
        repeat (20) @(posedge core_clock);
    endtask

    initial begin
        bit [17:0] base;
        bit [17:0] sets [$];
        bit [19:0] map_slots [$];
        bit [511:0] line;
        bit [511:0] written [bit [19:0]];
        bit [15:0] seen;
        int mismatches;
        int errors_before;

        repeat (10) @(posedge core_clock);
        #0.5 core_reset = 1'b0;
        @(posedge sdram_clock);
        #0.5 sdram_reset = 1'b0;
        wait_channel_ready();
        check(channel_ready, "channel ready");

        // sets of one cache set that differ in S[8:7], as a fill and its victims
        base = 18'h1d2b6;
        sets.delete();
        for (int v = 0; v < 4; v++)
            sets.push_back({base[17:9], 2'(v), base[6:0]});
        activate_sets("S[8:7] apart", sets);
        for (int v = 0; v < 4; v++)
            expect_activate("S[8:7] apart", v, sets[v], base[1:0] ^ 2'(v), {base[17:9], 2'(v), base[6:5]});
        check(distinct_banks() == 4, $sformatf("sets 0x%05h, 0x%05h, 0x%05h and 0x%05h of cache set 0x%02h in banks %s",
                                               sets[0], sets[1], sets[2], sets[3], base[6:0], bank_list()));

        // four consecutive sets, S[8:7] = 2
        base = 18'h0b900;
        sets.delete();
        for (int j = 0; j < 4; j++)
            sets.push_back(base + 18'(j));
        activate_sets("consecutive sets", sets);
        for (int j = 0; j < 4; j++)
            expect_activate("consecutive sets", j, sets[j], 2'(j) ^ 2'd2, base[17:5]);
        check(distinct_banks() == 4, $sformatf("sets 0x%05h to 0x%05h in banks %s", base, base + 18'd3, bank_list()));

        // S[1:0] equal to S[8:7]
        sets.delete();
        for (int v = 0; v < 4; v++)
            sets.push_back({9'h15b, 2'(v), 5'h0e, 2'(v)});
        activate_sets("S[1:0] = S[8:7]", sets);
        for (int v = 0; v < 4; v++)
            expect_activate("S[1:0] = S[8:7]", v, sets[v], 2'd0, sets[v][17:5]);

        // every S[1:0] with every S[8:7], each its own bank and row
        base = 18'h2c64d;
        sets.delete();
        for (int a = 0; a < 4; a++)
            for (int b = 0; b < 4; b++)
                sets.push_back({base[17:9], 2'(a), base[6:2], 2'(b)});
        activate_sets("one to one", sets);
        seen = 16'h0;
        mismatches = 0;
        foreach (activated_banks[i]) begin
            seen[{activated_rows[i][3:2], activated_banks[i]}] = 1'b1;
            if ((activated_banks[i] ^ activated_rows[i][3:2]) != sets[i][1:0] || activated_rows[i] != sets[i][17:5])
                mismatches++;
        end
        check($countones(seen) == 16 && mismatches == 0,
              $sformatf("16 sets of one S[17:9] and S[6:2]: %0d distinct banks and rows, %0d without S[1:0] = bank ^ row[3:2]",
                        $countones(seen), mismatches));

        // written through the pins, read through the backdoor
        foreach (sets[i]) begin
            map_slots.push_back({sets[i], 2'(i)});
            map_slots.push_back({sets[i], 2'(i) ^ 2'd2});
        end
        for (int i = 0; i < map_slots.size(); i += 2) begin
            line = random_line();
            written[map_slots[i]] = line;
            write_line(map_slots[i], line);
        end
        wait_writes_done();
        mismatches = 0;
        foreach (written[slot]) begin
            memory.read_record(slot, line);
            if (line != written[slot]) begin
                if (mismatches < 5)
                    fail($sformatf("slot 0x%05h written through the pins reads 0x%08h as word 0 through the backdoor, expected 0x%08h",
                                   slot, line[31:0], written[slot][31:0]));
                mismatches++;
            end
        end
        check(mismatches == 0, $sformatf("%0d records written through the pins read back through the backdoor",
                                         written.size()));

        // written through the backdoor, read through the pins
        errors_before = read_errors;
        for (int i = 1; i < map_slots.size(); i += 2) begin
            line = random_line();
            memory.write_record(map_slots[i], line);
            shadow[map_slots[i]] = line;
            read_line(map_slots[i]);
        end
        wait_reads("backdoor records");
        check(read_errors == errors_before, $sformatf("%0d records written through the backdoor read back through the pins",
                                                      map_slots.size() / 2));

        repeat (100) @(posedge core_clock);
        check_backdoor("end");
        finish_test();
    end

endmodule
