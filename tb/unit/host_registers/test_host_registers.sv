`timescale 1ns / 1ps
`default_nettype none

module test_host_registers;

    `include "test_harness.svh"

    localparam [15:0] IDENTITY = 16'h0000;
    localparam [15:0] VERSION = 16'h0001;
    localparam [15:0] CONTROL = 16'h0002;
    localparam [15:0] STATUS = 16'h0003;
    localparam [15:0] TIMEOUT = 16'h0004;
    localparam [15:0] TABLE_BITS = 16'h0005;
    localparam [15:0] TICK_PERIOD = 16'h0006;
    localparam [15:0] SCAN_INTERVAL = 16'h0007;
    localparam [15:0] HASH_KEY0 = 16'h0008;
    localparam [15:0] GAP_BYTES = 16'h000c;
    localparam [15:0] GAP_AGE = 16'h000d;
    localparam [15:0] RESET = 16'h000e;
    localparam [15:0] TICK = 16'h000f;
    localparam [15:0] MDIO_COMMAND = 16'h0010;
    localparam [15:0] MDIO_DATA = 16'h0011;
    localparam [15:0] PHY_RESET = 16'h0012;
    localparam [15:0] INTERRUPT_STATUS = 16'h0013;
    localparam [15:0] INTERRUPT_ENABLE = 16'h0014;
    localparam [15:0] LED = 16'h0015;

    // status inputs of the harness with both PLLs locked
    localparam [31:0] STATUS_VALUE = 32'h0000_36a1;

    bit [15:0] read_write [$] = '{CONTROL, TIMEOUT, TABLE_BITS, TICK_PERIOD, SCAN_INTERVAL,
                                  16'h0008, 16'h0009, 16'h000a, 16'h000b, GAP_BYTES, GAP_AGE,
                                  RESET, PHY_RESET, INTERRUPT_ENABLE, LED};

    bit [15:0] read_only [$] = '{IDENTITY, VERSION, STATUS, MDIO_DATA, 16'h0016, 16'h00ff, 16'h0143, 16'hffff};
    // the two words fetched beyond each of these are unused as well
    bit [15:0] unused_counters [$] = '{16'h0143, 16'h017d, 16'h0189, 16'h018d, 16'h01c0, 16'h01fd};

    function automatic bit [31:0] reset_value(input bit [15:0] address);
        case (address)
            IDENTITY: return 32'h4950_4652;
            VERSION: return 32'h0001_0000;
            STATUS: return STATUS_VALUE;
            TIMEOUT: return 32'd1000;
            TABLE_BITS: return 32'd20;
            TICK_PERIOD: return 32'd25000;
            SCAN_INTERVAL: return 32'd352;
            GAP_BYTES: return 32'd2048;
            GAP_AGE: return 32'd1406;
            default: return 32'h0;
        endcase
    endfunction

    // the value a read returns after a write
    function automatic bit [31:0] read_back(input bit [15:0] address, input bit [31:0] written);
        case (address)
            CONTROL: return written & 32'h7;
            TIMEOUT, GAP_BYTES, GAP_AGE: return written & 32'hffff;
            TABLE_BITS: return written[4:0] < 8 ? 32'd8 : written[4:0] > 20 ? 32'd20 : {27'h0, written[4:0]};
            TICK_PERIOD, SCAN_INTERVAL: return written[15:0] < 16 ? 32'd16 : {16'h0, written[15:0]};
            RESET: return written & 32'h3ff;
            PHY_RESET: return written & 32'hf;
            INTERRUPT_ENABLE: return written & 32'h3ff;
            LED: return written & 32'hff;
            default: return written;
        endcase
    endfunction

    task automatic wait_core(input int nanoseconds);
        #(nanoseconds);
    endtask

    initial begin
        bit [31:0] words [];
        bit [31:0] value;
        bit [31:0] values [5];
        int failures_before;
        int requests;

        board_reset(200.0);
        wait (!reset_reference);
        repeat (300) @(posedge clock_reference);

        // identity and every reset value, one by one and as one burst
        failures_before = failures;
        for (int address = 0; address <= 16'h0015; address++)
            if (address != TICK)
                expect_register("reset value", 16'(address), reset_value(16'(address)));
        check(failures == failures_before, "identity, version, status and reset values read one by one");
        host.read_burst(IDENTITY, words, 22);
        failures_before = failures;
        for (int address = 0; address <= 16'h0015; address++)
            if (address != TICK && words[address] != reset_value(16'(address)))
                fail($sformatf("burst of 22 words: register 0x%04h reads 0x%08h, expected 0x%08h",
                               address, words[address], reset_value(16'(address))));
        check(failures == failures_before, "reset values in one burst of 22 words");

        // every RW register with all ones, zero, random words and the clamping limits, at the shortest high time
        host.set_clock_times(80.0, 240.0);
        failures_before = failures;
        foreach (read_write[i]) begin
            bit [15:0] address;
            address = read_write[i];
            values[0] = 32'hffff_ffff;
            values[1] = 32'h0;
            values[2] = random_word();
            values[3] = random_word();
            values[4] = address == TABLE_BITS ? 32'hffff_ffe7 : address == TICK_PERIOD || address == SCAN_INTERVAL ? 32'h0001_000f : random_word();
            foreach (values[j]) begin
                host.write_register(address, values[j]);
                expect_register("read-back", address, read_back(address, values[j]));
            end
        end
        foreach (read_write[i])
            host.write_register(read_write[i], reset_value(read_write[i]));
        check(failures == failures_before, "read-back of every RW register with all ones, zero and random words");

        // clamping at the edges of each limit, at the shortest low time
        host.set_clock_times(180.0, 140.0);
        failures_before = failures;
        for (int bits = 0; bits < 32; bits++) begin
            host.write_register(TABLE_BITS, 32'(bits));
            expect_register("TABLE_BITS clamp", TABLE_BITS, bits < 8 ? 8 : bits > 20 ? 20 : bits);
        end
        values = '{32'd0, 32'd15, 32'd16, 32'd17, 32'hffff};
        foreach (values[j]) begin
            host.write_register(TICK_PERIOD, values[j]);
            expect_register("TICK_PERIOD clamp", TICK_PERIOD, values[j] < 16 ? 16 : values[j]);
            host.write_register(SCAN_INTERVAL, values[j]);
            expect_register("SCAN_INTERVAL clamp", SCAN_INTERVAL, values[j] < 16 ? 16 : values[j]);
        end
        host.write_register(TIMEOUT, 32'h0);
        expect_register("TIMEOUT of 0", TIMEOUT, 32'h0);
        check(failures == failures_before, "clamping of TABLE_BITS, TICK_PERIOD and SCAN_INTERVAL, TIMEOUT 0 reads 0");
        #1us;
        check(config_timeout == 16'd1, $sformatf("TIMEOUT 0 reaches the core as %0d", config_timeout));
        host.write_register(TIMEOUT, 32'd1000);
        host.write_register(TICK_PERIOD, 32'd25000);
        host.write_register(SCAN_INTERVAL, 32'd352);
        host.write_register(TABLE_BITS, 32'd20);
        host.set_frequency_mhz(3.125);

        // MDIO_COMMAND reads back with busy set until the frame ends, a missing PHY reads 0xffff
        failures_before = failures;
        host.write_register(MDIO_COMMAND, 32'h0422_0000);
        expect_register("MDIO busy", MDIO_COMMAND, 32'h8422_0000);
        host.write_register(MDIO_COMMAND, 32'h0000_1234);
        expect_register("MDIO write while busy", MDIO_COMMAND, 32'h8422_0000);
        #30us;
        expect_register("MDIO done", MDIO_COMMAND, 32'h0422_0000);
        expect_register("MDIO read data", MDIO_DATA, 32'h0000_ffff);
        check(failures == failures_before, "MDIO_COMMAND read-back, busy, a write while busy ignored, MDIO_DATA 0xffff");

        // read-only and unused addresses ignore writes
        failures_before = failures;
        foreach (read_only[i]) begin
            host.read_register(read_only[i], value);
            host.write_register(read_only[i], 32'h5a5a_a5a5);
            expect_register("read-only or unused", read_only[i], value);
        end
        check(failures == failures_before, "writes to read-only and unused addresses are ignored");

        // bursts, a write of the four key words and reads across the map and across the address wrap
        words = new[4];
        foreach (words[i])
            words[i] = random_word();
        host.write_burst(HASH_KEY0, words, 4);
        begin
            bit [31:0] key [];
            host.read_burst(HASH_KEY0, key, 4);
            check(key == words, "burst write and burst read of HASH_KEY0 to HASH_KEY3");
            host.read_burst(16'hfffe, key, 3);
            check(key[0] == 32'h0 && key[1] == 32'h0 && key[2] == 32'h4950_4652,
                  $sformatf("read burst wraps from 0xffff to 0x0000: 0x%08h 0x%08h 0x%08h", key[0], key[1], key[2]));
        end

        // a write cut by select keeps the whole words before the cut
        failures_before = failures;
        begin
            bit [31:0] previous [];
            bit [31:0] after [];
            bit [31:0] cut [];
            cut = new[3];
            host.read_burst(HASH_KEY0, previous, 4);
            foreach (cut[i])
                cut[i] = random_word();
            host.write_cut(HASH_KEY0, cut, 21);
            host.read_burst(HASH_KEY0, after, 4);
            check(after[0] == cut[0] && after[1] == cut[1] && after[2] == previous[2] && after[3] == previous[3],
                  "write cut in the fifth nibble of the third word keeps two words and discards the third");
            host.write_register(LED, 32'h0000_0033);
            cut[0] = 32'h0000_00cc;
            host.write_cut(LED, cut, 7);
            expect_register("cut write", LED, 32'h33);
            check(led == 8'h33, $sformatf("write cut after seven nibbles leaves LED at 0x%02h", led));
            host.write_cut(LED, cut, 0);
            expect_register("cut write", LED, 32'h33);
            host.read_cut(IDENTITY, 3);
            expect_register("after a cut read", IDENTITY, 32'h4950_4652);
            check(failures == failures_before, "cut reads and writes leave the bus usable");
        end

        // other instructions are ignored and never driven
        host.other_instruction(8'h03, 20);
        host.other_instruction(8'h0a, 30);
        host.other_instruction(8'h82, 14);
        expect_register("after ignored instructions", LED, 32'h33);
        check(host.error_count == 0, "instructions 0x03, 0x0a and 0x82 are ignored without driving the bus");

        // counters through the statistics block, with its slowest answer, a late answer and unused addresses
        failures_before = failures;
        for (int delay = 1; delay <= 16; delay += 15) begin
            counter_delay = delay;
            expect_register("counter", 16'h0100, counter_value(9'h000));
            expect_register("counter", 16'h013f, counter_value(9'h03f));
            expect_register("counter", 16'h0142, counter_value(9'h042));
            expect_register("counter", 16'h0188, counter_value(9'h088));
            expect_register("counter", 16'h01b8, counter_value(9'h0b8));
        end
        check(failures == failures_before, "counter reads answered after 1 and 16 core cycles");
        counter_delay = 40;
        expect_register("late counter", 16'h0105, 32'h0);
        check(failures == failures_before, "a counter answered after 40 core cycles reads 0");
        counter_delay = 3;
        #1us;
        failures_before = failures;
        requests = counter_requests;
        foreach (unused_counters[i])
            expect_register("unused counter", unused_counters[i], 32'h0);
        check(failures == failures_before && counter_requests == requests,
              $sformatf("unused counter addresses read 0 with %0d requests", counter_requests - requests));
        host.write_register(RESET, 32'h1);
        #1us;
        failures_before = failures;
        requests = counter_requests;
        expect_register("counter in core reset", 16'h0100, 32'h0);
        check(failures == failures_before && counter_requests == requests, "a counter reads 0 without a request while the core is in reset");
        host.write_register(RESET, 32'h0);

        // interrupt status, set by an event, cleared by writing 1
        failures_before = failures;
        @(posedge clock_core);
        event_rx_clock_lost <= 4'b0100;
        @(posedge clock_core);
        event_rx_clock_lost <= 4'b0000;
        #500;
        expect_register("interrupt", INTERRUPT_STATUS, 32'h4);
        check(host_interrupt_n == 1'b1, "receive clock loss of port 2 sets its status bit, interrupt disabled");
        host.write_register(INTERRUPT_ENABLE, 32'h4);
        #100;
        check(host_interrupt_n == 1'b0, "interrupt asserted once enabled");
        host.write_register(INTERRUPT_STATUS, 32'h3fb);
        expect_register("interrupt", INTERRUPT_STATUS, 32'h4);
        host.write_register(INTERRUPT_STATUS, 32'h4);
        expect_register("interrupt", INTERRUPT_STATUS, 32'h0);
        #100;
        check(host_interrupt_n == 1'b1 && failures == failures_before, "writing 1 clears the bit and the interrupt");

        // a snapshot reaches the core within 1 us
        host.write_register(CONTROL, 32'h7);
        #1us;
        check(config_enable && config_policy_evict && config_bypass_drop, "CONTROL reaches the core");
        host.write_register(GAP_BYTES, 32'h1234);
        #1us;
        check(config_gap_bytes == 16'h1234, "GAP_BYTES reaches the core");
        check(config_scan_interval == 16'd352, $sformatf("SCAN_INTERVAL of 352 reaches the core as %0d", config_scan_interval));
        host.write_register(SCAN_INTERVAL, 32'd5000);
        #1us;
        check(config_scan_interval == 16'd5000, "SCAN_INTERVAL reaches the core");

        finish_test();
    end

endmodule
