`timescale 1ns / 1ps
`default_nettype none

module host_registers_tb;

    // clocks
    reg clock_reference = 1'b0;
    reg clock_core      = 1'b0;
    reg clock_tx        = 1'b0;
    reg clock_sdram     = 1'b0;

    always #20.0    clock_reference = ~clock_reference;
    always #5.33333 clock_core      = ~clock_core;
    always #4.0     clock_tx        = ~clock_tx;
    always #3.75    clock_sdram     = ~clock_sdram;

    reg board_reset_n    = 1'b0;
    reg pll_core_locked  = 1'b0;
    reg pll_sdram_locked = 1'b0;

    // core side stimulus
    reg       status_tracking         = 1'b1;
    reg       status_clearing         = 1'b0;
    reg [3:0] status_channel_ready    = 4'b1010;
    reg [3:0] status_rx_clock_present = 4'b0110;
    reg [3:0] event_rx_clock_lost     = 4'h0;
    reg       core_progress           = 1'b0;
    reg       core_pending            = 1'b0;

    // pins
    reg        qspi_clock    = 1'b0;
    reg        qspi_select_n = 1'b1;
    reg  [3:0] host_data     = 4'h0;
    reg        host_drive    = 1'b0;
    tri1 [3:0] qspi_data;
    wire [3:0] dut_data_out;
    wire       dut_data_output_enable;

    assign qspi_data = host_drive ? host_data : 4'bzzzz;

    // output pad delay of the device, which the host timing must absorb
    wire [3:0] pad_data_out;
    wire       pad_data_output_enable;

    assign #12 {pad_data_output_enable, pad_data_out} = {dut_data_output_enable, dut_data_out};
    assign qspi_data = pad_data_output_enable ? pad_data_out : 4'bzzzz;

    wire       mdc;
    tri1       mdio;
    wire       dut_mdio_out;
    wire       dut_mdio_output_enable;
    reg        phy_drive = 1'b0;
    reg        phy_bit   = 1'b1;
    reg  [3:0] phy_interrupt_n = 4'hf;

    assign mdio = dut_mdio_output_enable ? dut_mdio_out : 1'bz;
    assign mdio = phy_drive ? phy_bit : 1'bz;

    wire         reset_reference;
    wire         reset_core;
    wire         reset_tx;
    wire [3:0]   reset_sdram;
    wire [3:0]   port_rx_reset_request;
    wire         host_interrupt_n;
    wire [3:0]   phy_reset_n;
    wire [7:0]   led;
    wire         heartbeat;
    wire         config_enable;
    wire         config_policy_evict;
    wire         config_bypass_drop;
    wire [15:0]  config_timeout;
    wire [4:0]   config_table_bits;
    wire [15:0]  config_scan_interval;
    wire [127:0] config_hash_key;
    wire [15:0]  config_gap_bytes;
    wire [15:0]  config_gap_age;
    wire [31:0]  core_tick;
    wire         counter_read_request;
    wire [8:0]   counter_read_address;
    reg          counter_read_valid = 1'b0;
    reg  [31:0]  counter_read_data  = 32'd0;

    host_registers dut (
        .clock_reference         (clock_reference),
        .clock_core              (clock_core),
        .clock_tx                (clock_tx),
        .clock_sdram             (clock_sdram),
        .board_reset_n           (board_reset_n),
        .pll_core_locked         (pll_core_locked),
        .pll_sdram_locked        (pll_sdram_locked),
        .reset_reference         (reset_reference),
        .reset_core              (reset_core),
        .reset_tx                (reset_tx),
        .reset_sdram             (reset_sdram),
        .port_rx_reset_request   (port_rx_reset_request),
        .qspi_clock              (qspi_clock),
        .qspi_select_n           (qspi_select_n),
        .qspi_data_in            (qspi_data),
        .qspi_data_out           (dut_data_out),
        .qspi_data_output_enable (dut_data_output_enable),
        .host_interrupt_n        (host_interrupt_n),
        .mdc                     (mdc),
        .mdio_in                 (mdio),
        .mdio_out                (dut_mdio_out),
        .mdio_output_enable      (dut_mdio_output_enable),
        .phy_reset_n             (phy_reset_n),
        .phy_interrupt_n         (phy_interrupt_n),
        .led                     (led),
        .heartbeat               (heartbeat),
        .config_enable           (config_enable),
        .config_policy_evict     (config_policy_evict),
        .config_bypass_drop      (config_bypass_drop),
        .config_timeout          (config_timeout),
        .config_table_bits       (config_table_bits),
        .config_scan_interval    (config_scan_interval),
        .config_hash_key         (config_hash_key),
        .config_gap_bytes        (config_gap_bytes),
        .config_gap_age          (config_gap_age),
        .core_tick               (core_tick),
        .status_tracking         (status_tracking),
        .status_clearing         (status_clearing),
        .status_channel_ready    (status_channel_ready),
        .status_rx_clock_present (status_rx_clock_present),
        .event_rx_clock_lost     (event_rx_clock_lost),
        .core_progress           (core_progress),
        .core_pending            (core_pending),
        .counter_read_request    (counter_read_request),
        .counter_read_address    (counter_read_address),
        .counter_read_valid      (counter_read_valid),
        .counter_read_data       (counter_read_data)
    );

    // results
    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] name);
        begin
            if (condition === 1'b1) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0d ns: %0s", $time, name);
            end
        end
    endtask

    task check_equal(input [31:0] actual, input [31:0] expected, input [8*64-1:0] name);
        begin
            if (actual === expected) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0d ns: %0s read 0x%08x, expected 0x%08x", $time, name,
                         actual, expected);
            end
        end
    endtask

    // statistics block model
    integer     stats_latency = 16;
    reg         stats_silent  = 1'b0;
    integer     stats_requests = 0;
    integer     stats_overlaps = 0;
    reg         stats_busy = 1'b0;
    integer     stats_countdown = 0;
    reg [8:0]   stats_address = 9'd0;

    function [31:0] counter_value(input [8:0] offset);
        counter_value = {8'hc5, 7'd0, offset, ~offset[7:0], offset[7:0]};
    endfunction

    always @(posedge clock_core) begin
        counter_read_valid <= 1'b0;
        if (counter_read_request === 1'b1) begin
            stats_requests = stats_requests + 1;
            if (stats_busy)
                stats_overlaps = stats_overlaps + 1;
            stats_busy      <= !stats_silent;
            stats_countdown <= stats_latency - 1;
            stats_address   <= counter_read_address;
        end else if (stats_busy) begin
            if (stats_countdown == 0) begin
                counter_read_valid <= 1'b1;
                counter_read_data  <= counter_value(stats_address);
                stats_busy         <= 1'b0;
            end else begin
                stats_countdown <= stats_countdown - 1;
            end
        end
        if (reset_core)
            stats_busy <= 1'b0;
    end

    // the core tick never steps by more than one
    reg [31:0] previous_core_tick = 32'd0;
    reg        tick_monitor_armed = 1'b0;
    integer    tick_steps = 0;
    integer    tick_jumps = 0;

    always @(posedge clock_core) begin
        previous_core_tick <= core_tick;
        if (tick_monitor_armed) begin
            if (core_tick == previous_core_tick + 32'd1)
                tick_steps = tick_steps + 1;
            else if (core_tick != previous_core_tick)
                tick_jumps = tick_jumps + 1;
        end
    end

    // counter read latency in reference cycles, bus read to answer
    integer read_cycles = -1;
    integer counter_read_cycles_worst = 0;
    reg     read_is_counter = 1'b0;

    always @(posedge clock_reference) begin
        if (dut.bus_read) begin
            read_cycles = 0;
            read_is_counter = dut.counter_mapped && !dut.core_reset_active;
        end else if (read_cycles >= 0) begin
            read_cycles = read_cycles + 1;
        end
        if (dut.bus_read_valid && read_cycles >= 0) begin
            if (read_is_counter && read_cycles > counter_read_cycles_worst)
                counter_read_cycles_worst = read_cycles;
            read_cycles = -1;
        end
    end

    // the host and the device never drive the data lines together
    integer contention = 0;

    always @(*)
        if (host_drive && dut_data_output_enable)
            contention = contention + 1;

    // output valid time after the falling edge
    real sck_fall = 0.0;
    real output_valid_worst = 0.0;
    real output_valid_best = 1.0e9;

    always @(negedge qspi_clock)
        sck_fall = $realtime;

    always @(qspi_data)
        if (dut_data_output_enable && !host_drive && sck_fall > 0.0 && !qspi_clock) begin
            if ($realtime - sck_fall > output_valid_worst)
                output_valid_worst = $realtime - sck_fall;
            if ($realtime - sck_fall < output_valid_best)
                output_valid_best = $realtime - sck_fall;
        end

    // QSPI host
    real    half_period = 160.0;
    real    last_rising_edge = 0.0;
    integer seed = 1;

    task qspi_cycle_out(input [3:0] nibble);
        begin
            host_data  = nibble;
            host_drive = 1'b1;
            #(half_period);
            qspi_clock = 1'b1;
            last_rising_edge = $realtime;
            #(half_period);
            qspi_clock = 1'b0;
        end
    endtask

    task qspi_cycle_idle;
        begin
            host_drive = 1'b0;
            #(half_period);
            qspi_clock = 1'b1;
            #(half_period);
            qspi_clock = 1'b0;
        end
    endtask

    // the host samples 5 ns before its rising edge for its own setup time
    task qspi_cycle_in(output [3:0] nibble);
        begin
            host_drive = 1'b0;
            #(half_period - 5.0);
            nibble = qspi_data;
            #5.0;
            qspi_clock = 1'b1;
            #(half_period);
            qspi_clock = 1'b0;
        end
    endtask

    task qspi_begin;
        integer phase;
        begin
            phase = {$random(seed)} % 40;
            #(phase);
            qspi_select_n = 1'b0;
            #(half_period);
        end
    endtask

    task qspi_end;
        begin
            host_drive = 1'b0;
            #(half_period);
            qspi_select_n = 1'b1;
            #200;
        end
    endtask

    task qspi_header(input [7:0] instruction, input [15:0] address);
        begin
            qspi_cycle_out(instruction[7:4]);
            qspi_cycle_out(instruction[3:0]);
            qspi_cycle_out(address[15:12]);
            qspi_cycle_out(address[11:8]);
            qspi_cycle_out(address[7:4]);
            qspi_cycle_out(address[3:0]);
        end
    endtask

    task qspi_word_out(input [31:0] word);
        integer index;
        begin
            for (index = 7; index >= 0; index = index - 1)
                qspi_cycle_out(word[index*4 +: 4]);
        end
    endtask

    task qspi_word_in(output [31:0] word);
        integer index;
        reg [3:0] nibble;
        begin
            for (index = 7; index >= 0; index = index - 1) begin
                qspi_cycle_in(nibble);
                word[index*4 +: 4] = nibble;
            end
        end
    endtask

    task register_write(input [15:0] address, input [31:0] word);
        begin
            qspi_begin;
            qspi_header(8'h02, address);
            qspi_word_out(word);
            qspi_end;
        end
    endtask

    reg [31:0] read_words [0:63];

    task register_read_burst(input [15:0] address, input integer count);
        integer index;
        begin
            qspi_begin;
            qspi_header(8'h0b, address);
            for (index = 0; index < 4; index = index + 1)
                qspi_cycle_idle;
            for (index = 0; index < count; index = index + 1)
                qspi_word_in(read_words[index]);
            qspi_end;
        end
    endtask

    task register_read(input [15:0] address, output [31:0] word);
        begin
            register_read_burst(address, 1);
            word = read_words[0];
        end
    endtask

    // configuration latency from the last rising edge of a written word
    real config_latency_worst = 0.0;

    // MDIO PHY model
    reg  [63:0] phy_shift = 64'd0;
    integer     phy_bit_index = -1;
    integer     phy_ones = 0;
    reg         phy_reading = 1'b0;
    reg  [4:0]  phy_address_seen = 5'd0;
    reg  [4:0]  phy_register_seen = 5'd0;
    reg  [15:0] phy_data_seen = 16'd0;
    reg  [1:0]  phy_turnaround_seen = 2'd0;
    integer     phy_writes = 0;
    integer     phy_reads = 0;
    reg  [15:0] phy_read_value = 16'h0000;
    real        mdc_last_rise = 0.0;
    real        mdc_period_worst_low = 1.0e9;
    real        mdc_period_worst_high = 0.0;
    real        mdio_last_change = 0.0;
    real        mdio_setup_worst = 1.0e9;
    real        mdio_hold_worst = 1.0e9;

    function [15:0] phy_register_value(input [4:0] phy, input [4:0] register);
        phy_register_value = {phy, register, 6'h2d} ^ 16'ha5c3;
    endfunction

    always @(dut_mdio_out or dut_mdio_output_enable) begin
        if (dut_mdio_output_enable && $realtime > 0) begin
            mdio_last_change = $realtime;
            if ($realtime - mdc_last_rise < mdio_hold_worst)
                mdio_hold_worst = $realtime - mdc_last_rise;
        end
    end

    always @(posedge mdc) begin
        if (mdc_last_rise > 0.0) begin
            if ($realtime - mdc_last_rise < mdc_period_worst_low)
                mdc_period_worst_low = $realtime - mdc_last_rise;
            if ($realtime - mdc_last_rise > mdc_period_worst_high)
                mdc_period_worst_high = $realtime - mdc_last_rise;
        end
        mdc_last_rise = $realtime;
        if (dut_mdio_output_enable && $realtime - mdio_last_change < mdio_setup_worst)
            mdio_setup_worst = $realtime - mdio_last_change;

        if (phy_bit_index < 0) begin
            // preamble of at least 32 ones, then the start bits 01
            if (mdio === 1'b1) begin
                phy_ones = phy_ones + 1;
            end else begin
                if (phy_ones >= 32)
                    phy_bit_index = 32;
                phy_ones = 0;
            end
        end else begin
            phy_bit_index = phy_bit_index + 1;
            phy_shift = {phy_shift[62:0], mdio};
            if (phy_bit_index == 45) begin
                phy_reading       = phy_shift[11:10] == 2'b10;
                phy_address_seen  = phy_shift[9:5];
                phy_register_seen = phy_shift[4:0];
                if (phy_shift[12] !== 1'b1)
                    phy_bit_index = -1;
            end
            // answer with the worst clock to output of a PHY
            if (phy_reading && phy_bit_index >= 46 && phy_bit_index <= 62) begin
                phy_read_value = phy_register_value(phy_address_seen, phy_register_seen);
                phy_drive <= #300 1'b1;
                phy_bit   <= #300 (phy_bit_index == 46 ? 1'b0 :
                                   phy_read_value[62 - phy_bit_index]);
            end
            if (phy_reading && phy_bit_index == 63)
                phy_drive <= #300 1'b0;
            if (phy_bit_index == 47)
                phy_turnaround_seen = phy_shift[1:0];
            if (phy_bit_index == 63) begin
                if (phy_reading) begin
                    phy_reads = phy_reads + 1;
                end else begin
                    phy_writes    = phy_writes + 1;
                    phy_data_seen = phy_shift[15:0];
                end
                phy_bit_index = -1;
                phy_ones = 0;
            end
        end
    end

    // heartbeat toggles
    real    heartbeat_last = 0.0;
    real    heartbeat_interval_low = 1.0e12;
    real    heartbeat_interval_high = 0.0;
    integer heartbeat_toggles = 0;
    reg     heartbeat_watch = 1'b0;

    always @(heartbeat) begin
        if (!reset_reference && $realtime > 0) begin
            if (heartbeat_watch && heartbeat_last > 0.0) begin
                if ($realtime - heartbeat_last < heartbeat_interval_low)
                    heartbeat_interval_low = $realtime - heartbeat_last;
                if ($realtime - heartbeat_last > heartbeat_interval_high)
                    heartbeat_interval_high = $realtime - heartbeat_last;
            end
            heartbeat_last = $realtime;
            heartbeat_toggles = heartbeat_toggles + 1;
        end
    end

    // phy reset release
    real reference_release = 0.0;
    real phy_release = 0.0;

    always @(negedge reset_reference)
        reference_release = $realtime;

    always @(posedge phy_reset_n[0])
        if (phy_release == 0.0)
            phy_release = $realtime;

    // watchdog
    initial begin
        #80_000_000;
        $display("FAIL watchdog expired");
        failed = failed + 1;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // tests
    reg [31:0] word;
    reg [31:0] expected;
    integer    index;
    integer    requests_before;
    integer    zeros;
    integer    answers;
    real       start_time;
    real       stall_start;
    integer    offset;

    task pulse_core(input integer port);
        begin
            @(posedge clock_core);
            event_rx_clock_lost[port] <= 1'b1;
            @(posedge clock_core);
            event_rx_clock_lost[port] <= 1'b0;
        end
    endtask

    initial begin
        if ($value$plusargs("half_period=%d", offset))
            half_period = offset;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;

        #200;
        board_reset_n = 1'b1;
        #800;
        pll_core_locked  = 1'b1;
        pll_sdram_locked = 1'b1;
        #20_000;
        tick_monitor_armed = 1'b1;
        heartbeat_watch = 1'b1;

        // resets released after lock
        $display("%0d ns: resets released after lock", $time);
        check(reset_core === 1'b0 && reset_tx === 1'b0 && reset_sdram === 4'h0 &&
              port_rx_reset_request === 4'h0 && reset_reference === 1'b0,
              "resets released");
        check(phy_reset_n === 4'h0, "phy reset held after board reset");
        check(config_enable === 1'b0 && config_policy_evict === 1'b0 &&
              config_bypass_drop === 1'b0 && config_timeout === 16'd1000 &&
              config_table_bits === 5'd20 && config_scan_interval === 16'd352 &&
              config_hash_key === 128'd0 && config_gap_bytes === 16'd2048 &&
              config_gap_age === 16'd1406, "configuration reset values");
        check(host_interrupt_n === 1'b1 && led === 8'h00 &&
              dut_mdio_output_enable === 1'b0 && dut_data_output_enable === 1'b0 &&
              counter_read_request === 1'b0, "outputs idle after reset");
        check(^{heartbeat, mdc, dut_mdio_out, dut_data_out, core_tick, counter_read_address,
                config_hash_key, reset_sdram, port_rx_reset_request, phy_reset_n} !== 1'bx,
              "no unknown output after reset");

        // reset values over one burst
        $display("%0d ns: reset values over one burst", $time);
        register_read_burst(16'h0000, 22);
        check_equal(read_words[0],  32'h49504652, "IDENTITY");
        check_equal(read_words[1],  32'h00010000, "VERSION");
        check_equal(read_words[2],  32'h00000000, "CONTROL");
        check_equal(read_words[3],  32'h000036a1, "STATUS");
        check_equal(read_words[4],  32'd1000,     "TIMEOUT");
        check_equal(read_words[5],  32'd20,       "TABLE_BITS");
        check_equal(read_words[6],  32'd25000,    "TICK_PERIOD");
        check_equal(read_words[7],  32'd352,      "SCAN_INTERVAL");
        for (index = 8; index < 12; index = index + 1)
            check_equal(read_words[index], 32'd0, "HASH_KEY");
        check_equal(read_words[12], 32'd2048,     "GAP_BYTES");
        check_equal(read_words[13], 32'd1406,     "GAP_AGE");
        check_equal(read_words[14], 32'd0,        "RESET");
        check(read_words[15] < 32'd2, "TICK near zero");
        check_equal(read_words[16], 32'd0,        "MDIO_COMMAND");
        check_equal(read_words[17], 32'd0,        "MDIO_DATA");
        check_equal(read_words[18], 32'd0,        "PHY_RESET");
        check_equal(read_words[19], 32'd0,        "INTERRUPT_STATUS");
        check_equal(read_words[20], 32'd0,        "INTERRUPT_ENABLE");
        check_equal(read_words[21], 32'd0,        "LED");

        // read-only and unused addresses
        $display("%0d ns: read-only and unused addresses", $time);
        register_write(16'h0000, 32'hffffffff);
        register_write(16'h0003, 32'hffffffff);
        register_write(16'h0016, 32'hffffffff);
        register_write(16'h0140, 32'hffffffff);
        register_read(16'h0000, word);
        check_equal(word, 32'h49504652, "IDENTITY after write");
        register_read(16'h0016, word);
        check_equal(word, 32'd0, "unused 0x0016");
        register_read(16'h00ff, word);
        check_equal(word, 32'd0, "unused 0x00ff");
        register_read(16'hffff, word);
        check_equal(word, 32'd0, "unused 0xffff");

        // address wraps at the top
        $display("%0d ns: address wraps at the top", $time);
        register_read_burst(16'hffff, 2);
        check_equal(read_words[0], 32'd0, "wrap 0xffff");
        check_equal(read_words[1], 32'h49504652, "wrap to 0x0000");

        // clamps and read back
        $display("%0d ns: clamps and read back", $time);
        register_write(16'h0004, 32'h00000000);
        register_read(16'h0004, word);
        check_equal(word, 32'd0, "TIMEOUT reads zero as written");
        #1000;
        check(config_timeout === 16'd1, "TIMEOUT zero sent as one");
        register_write(16'h0004, 32'hffff1234);
        register_read(16'h0004, word);
        check_equal(word, 32'h1234, "TIMEOUT upper bits ignored");
        register_write(16'h0005, 32'd3);
        register_read(16'h0005, word);
        check_equal(word, 32'd8, "TABLE_BITS clamps up to 8");
        register_write(16'h0005, 32'd31);
        register_read(16'h0005, word);
        check_equal(word, 32'd20, "TABLE_BITS clamps down to 20");
        register_write(16'h0005, 32'h00000100);
        register_read(16'h0005, word);
        check_equal(word, 32'd8, "TABLE_BITS uses bits 4:0");
        register_write(16'h0005, 32'd12);
        register_read(16'h0005, word);
        check_equal(word, 32'd12, "TABLE_BITS in range");
        register_write(16'h0006, 32'd5);
        register_read(16'h0006, word);
        check_equal(word, 32'd16, "TICK_PERIOD clamps to 16");
        register_write(16'h0007, 32'd0);
        register_read(16'h0007, word);
        check_equal(word, 32'd16, "SCAN_INTERVAL clamps to 16");
        register_write(16'h0007, 32'd1000);
        register_read(16'h0007, word);
        check_equal(word, 32'd1000, "SCAN_INTERVAL in range");
        #1000;
        check(config_scan_interval === 16'd1000 && config_timeout === 16'h1234,
              "scan interval and timeout reach the core");

        // configuration crossing latency
        $display("%0d ns: configuration crossing latency", $time);
        register_write(16'h000c, 32'd777);
        start_time = last_rising_edge;
        wait (config_gap_bytes === 16'd777);
        if ($realtime - start_time > config_latency_worst)
            config_latency_worst = $realtime - start_time;
        register_write(16'h000d, 32'd4321);
        start_time = last_rising_edge;
        wait (config_gap_age === 16'd4321);
        if ($realtime - start_time > config_latency_worst)
            config_latency_worst = $realtime - start_time;
        register_write(16'h0002, 32'h00000006);
        start_time = last_rising_edge;
        wait (config_policy_evict === 1'b1 && config_bypass_drop === 1'b1);
        if ($realtime - start_time > config_latency_worst)
            config_latency_worst = $realtime - start_time;
        check(config_enable === 1'b0, "policy bits without enable");
        check(config_latency_worst < 1000.0, "configuration reaches the core within 1 us");

        // hash key and table size wait for a rising enable
        $display("%0d ns: hash key and table size wait for a rising enable", $time);
        qspi_begin;
        qspi_header(8'h02, 16'h0008);
        qspi_word_out(32'h03020100);
        qspi_word_out(32'h07060504);
        qspi_word_out(32'h0b0a0908);
        qspi_word_out(32'h0f0e0d0c);
        qspi_end;
        register_read_burst(16'h0008, 4);
        check_equal(read_words[0], 32'h03020100, "HASH_KEY0 burst");
        check_equal(read_words[1], 32'h07060504, "HASH_KEY1 burst");
        check_equal(read_words[2], 32'h0b0a0908, "HASH_KEY2 burst");
        check_equal(read_words[3], 32'h0f0e0d0c, "HASH_KEY3 burst");
        #2000;
        check(config_hash_key === 128'd0 && config_table_bits === 5'd20,
              "key and size held while disabled");
        register_write(16'h0002, 32'h00000007);
        start_time = last_rising_edge;
        wait (config_enable === 1'b1);
        if ($realtime - start_time > config_latency_worst)
            config_latency_worst = $realtime - start_time;
        check(config_hash_key === 128'h0f0e0d0c0b0a09080706050403020100 &&
              config_table_bits === 5'd12, "key and size applied with enable");
        register_write(16'h000b, 32'h12345678);
        register_write(16'h0005, 32'd16);
        register_write(16'h0002, 32'h00000003);
        #2000;
        check(config_hash_key[127:96] === 32'h0f0e0d0c && config_table_bits === 5'd12,
              "key and size held while enabled");
        check(config_bypass_drop === 1'b0 && config_policy_evict === 1'b1,
              "policy change while enabled");
        register_write(16'h0002, 32'h00000000);
        #2000;
        check(config_enable === 1'b0 && config_table_bits === 5'd12, "disable");
        register_write(16'h0002, 32'h00000001);
        #2000;
        check(config_enable === 1'b1 && config_table_bits === 5'd16 &&
              config_hash_key[127:96] === 32'h12345678, "second enable applies");

        // partial words and early deselect
        $display("%0d ns: partial words and early deselect", $time);
        qspi_begin;
        qspi_header(8'h02, 16'h0015);
        qspi_word_out(32'h000000a5);
        qspi_cycle_out(4'h0);
        qspi_cycle_out(4'h0);
        qspi_cycle_out(4'h0);
        qspi_end;
        check(led === 8'ha5, "whole word of a burst written");
        register_read(16'h0016, word);
        check_equal(word, 32'd0, "partial word discarded");
        qspi_begin;
        qspi_header(8'h02, 16'h0015);
        qspi_cycle_out(4'h0);
        qspi_cycle_out(4'h0);
        qspi_end;
        check(led === 8'ha5, "partial word leaves LED");
        qspi_begin;
        qspi_header(8'h0b, 16'h0000);
        qspi_cycle_idle;
        qspi_end;
        qspi_begin;
        qspi_header(8'h0b, 16'h0000);
        for (index = 0; index < 4; index = index + 1)
            qspi_cycle_idle;
        qspi_cycle_in(word[3:0]);
        qspi_cycle_in(word[3:0]);
        qspi_end;
        check(dut_data_output_enable === 1'b0, "data released after deselect");
        register_read(16'h0015, word);
        check_equal(word, 32'h000000a5, "read after aborted reads");

        // unknown instruction
        $display("%0d ns: unknown instruction", $time);
        qspi_begin;
        qspi_header(8'h03, 16'h0015);
        qspi_word_out(32'h0000005a);
        qspi_end;
        check(led === 8'ha5, "unknown instruction ignored");

        // counters
        $display("%0d ns: counters", $time);
        requests_before = stats_requests;
        register_read_burst(16'h0100, 8);
        for (index = 0; index < 8; index = index + 1)
            check_equal(read_words[index], counter_value(index), "VERDICT_COUNT");
        register_read_burst(16'h013f, 6);
        check_equal(read_words[0], counter_value(9'h03f), "VERDICT_COUNT p3 r15");
        check_equal(read_words[1], counter_value(9'h040), "EXPIRED_COUNT");
        check_equal(read_words[2], counter_value(9'h041), "EVICTED_COUNT");
        check_equal(read_words[3], counter_value(9'h042), "TAKEOVER_COUNT");
        check_equal(read_words[4], 32'd0, "0x0143 unused");
        check_equal(read_words[5], 32'd0, "0x0144 unused");
        check(stats_requests - requests_before == 14, "no request for unused counters");
        for (offset = 0; offset < 4; offset = offset + 1) begin
            register_read_burst(16'h0180 + offset * 16, 16);
            for (index = 0; index < 16; index = index + 1)
                check_equal(read_words[index],
                            index <= 8 ? counter_value(9'h080 + offset * 16 + index) : 32'd0,
                            "PORT_COUNT");
        end
        register_read(16'h01c0, word);
        check_equal(word, 32'd0, "0x01c0 unused");
        check(stats_requests - requests_before == 14 + 42, "port counter requests");
        stats_latency = 1;
        register_read_burst(16'h0105, 3);
        check_equal(read_words[0], counter_value(9'h005), "counter latency 1");
        check_equal(read_words[2], counter_value(9'h007), "counter latency 1 burst");
        stats_latency = 16;
        register_read_burst(16'h0110, 4);
        for (index = 0; index < 4; index = index + 1)
            check_equal(read_words[index], counter_value(9'h010 + index), "counter latency 16");
        stats_silent = 1'b1;
        register_read_burst(16'h0111, 2);
        check_equal(read_words[0], 32'd0, "silent statistics read as zero");
        check_equal(read_words[1], 32'd0, "silent statistics burst");
        stats_silent = 1'b0;
        register_read(16'h0112, word);
        check_equal(word, counter_value(9'h012), "counter after silent block");
        check(stats_overlaps == 0, "one counter read at a time");

        // tick
        $display("%0d ns: tick", $time);
        register_write(16'h0006, 32'd16);
        register_read(16'h000f, word);
        start_time = last_rising_edge;
        #100_000;
        register_read(16'h000f, expected);
        index = (last_rising_edge - start_time) / 640.0;
        check(expected - word >= index - 2 && expected - word <= index + 2,
              "TICK advances every 16 cycles");
        check(dut.tick - core_tick <= 32'd1, "core tick follows");

        // interrupts
        $display("%0d ns: interrupts", $time);
        register_write(16'h0014, 32'h0000003f);
        pulse_core(2);
        #400;
        check(host_interrupt_n === 1'b0, "interrupt on clock loss");
        register_read(16'h0013, word);
        check_equal(word, 32'h00000004, "INTERRUPT_STATUS clock loss");
        register_write(16'h0013, 32'h00000001);
        register_read(16'h0013, word);
        check_equal(word, 32'h00000004, "write one clears only its bit");
        register_write(16'h0013, 32'h00000004);
        register_read(16'h0013, word);
        check_equal(word, 32'h00000000, "write one clears");
        check(host_interrupt_n === 1'b1, "interrupt released");
        pulse_core(0);
        pulse_core(0);
        pulse_core(3);
        #400;
        register_write(16'h0014, 32'h00000008);
        register_read(16'h0013, word);
        check_equal(word, 32'h00000009, "clock loss bits");
        check(host_interrupt_n === 1'b0, "enabled bit drives interrupt");
        register_write(16'h0014, 32'h00000001);
        register_write(16'h0013, 32'h00000001);
        check(host_interrupt_n === 1'b1, "masked bit leaves interrupt off");
        register_write(16'h0013, 32'h0000003f);

        // PHY interrupt lines
        $display("%0d ns: PHY interrupt lines", $time);
        register_write(16'h0014, 32'h00000080);
        phy_interrupt_n = 4'b1101;
        #200;
        check(host_interrupt_n === 1'b0, "interrupt on the PHY 1 line");
        register_read(16'h0013, word);
        check_equal(word, 32'h00000080, "INTERRUPT_STATUS PHY 1");
        register_write(16'h0013, 32'h000003ff);
        register_read(16'h0013, word);
        check_equal(word, 32'h00000080, "clear while the line is low");
        phy_interrupt_n = 4'hf;
        #200;
        register_read(16'h0013, word);
        check_equal(word, 32'h00000080, "bit held after the line is released");
        register_write(16'h0013, 32'h00000080);
        register_read(16'h0013, word);
        check_equal(word, 32'h00000000, "clear after the line is released");
        check(host_interrupt_n === 1'b1, "PHY interrupt released");
        register_write(16'h0014, 32'h0000003f);

        // register driven resets
        $display("%0d ns: register driven resets", $time);
        requests_before = stats_requests;
        register_write(16'h000e, 32'h00000001);
        #1000;
        check(reset_core === 1'b1 && reset_tx === 1'b0 && reset_sdram === 4'h0,
              "RESET core bit alone");
        check(config_enable === 1'b0 && config_timeout === 16'd1000, "core reset values");
        register_read_burst(16'h0100, 2);
        check_equal(read_words[0], 32'd0, "counter during core reset");
        check(stats_requests == requests_before, "no counter request during core reset");
        pulse_core(1);
        register_write(16'h000e, 32'h00000000);
        #1000;
        check(reset_core === 1'b0, "core reset released");
        check(config_enable === 1'b1 && config_timeout === 16'h1234 &&
              config_table_bits === 5'd16 && config_scan_interval === 16'd1000,
              "configuration restored after core reset");
        register_read(16'h0101, word);
        check_equal(word, counter_value(9'h001), "counter after core reset");
        register_write(16'h000e, 32'h0000001e);
        #1000;
        check(reset_sdram === 4'hf && reset_core === 1'b0 && reset_tx === 1'b0,
              "RESET sdram bits");
        register_write(16'h000e, 32'h00000014);
        #1000;
        check(reset_sdram === 4'b1010, "RESET sdram channels apart");
        register_write(16'h000e, 32'h000001e0);
        #1000;
        check(port_rx_reset_request === 4'hf && reset_sdram === 4'h0, "RESET port bits");
        register_write(16'h000e, 32'h00000140);
        #1000;
        check(port_rx_reset_request === 4'b1010, "RESET ports apart");
        register_write(16'h000e, 32'h00000200);
        #1000;
        check(reset_tx === 1'b1 && reset_core === 1'b0 && port_rx_reset_request === 4'h0,
              "RESET transmit bit");
        register_write(16'h000e, 32'h00000000);
        #1000;
        check(reset_tx === 1'b0, "transmit reset released");
        register_read(16'h000e, word);
        check_equal(word, 32'd0, "RESET reads back");
        register_read(16'h0013, word);
        check_equal(word, 32'd0, "no event from the core reset");

        // lock loss
        $display("%0d ns: lock loss", $time);
        pll_sdram_locked = 1'b0;
        #1;
        check(reset_sdram === 4'hf && reset_core === 1'b0, "sdram lock loss asserts at once");
        #500;
        pll_sdram_locked = 1'b1;
        start_time = $realtime;
        wait (reset_sdram === 4'h0);
        check($realtime - start_time >= 256 * 40 && $realtime - start_time <= 262 * 40,
              "sdram reset held 256 cycles after lock");
        register_read(16'h0013, word);
        check_equal(word, 32'h00000010, "lock loss interrupt");
        register_write(16'h0013, 32'h00000010);
        pll_core_locked = 1'b0;
        #1;
        check(reset_core === 1'b1 && reset_tx === 1'b1 && reset_sdram === 4'h0,
              "core lock loss asserts at once");
        #500;
        pll_core_locked = 1'b1;
        start_time = $realtime;
        wait (reset_core === 1'b0);
        check($realtime - start_time >= 256 * 40 && $realtime - start_time <= 262 * 40,
              "core reset held 256 cycles after lock");
        #1000;
        check(config_enable === 1'b1 && config_table_bits === 5'd16,
              "configuration restored after lock loss");
        register_write(16'h0013, 32'h00000010);

        // counter reads that meet the end of a core reset
        $display("%0d ns: counter reads that meet the end of a core reset", $time);
        zeros   = 0;
        answers = 0;
        for (offset = -8; offset <= 8; offset = offset + 1) begin
            pll_core_locked = 1'b0;
            #500;
            @(posedge clock_reference);
            pll_core_locked = 1'b1;
            // the last address edge lands near the release of the core reset
            #(257 * 40 - 12 * half_period + offset * 40);
            qspi_select_n = 1'b0;
            #(half_period);
            qspi_header(8'h0b, 16'h0120);
            for (index = 0; index < 4; index = index + 1)
                qspi_cycle_idle;
            qspi_word_in(read_words[0]);
            qspi_word_in(read_words[1]);
            qspi_end;
            if (read_words[0] === 32'd0)
                zeros = zeros + 1;
            else if (read_words[0] === counter_value(9'h020))
                answers = answers + 1;
            check_equal(read_words[1], counter_value(9'h021), "second word after reset edge");
        end
        $display("reset edge reads: %0d zero, %0d counts", zeros, answers);
        check(zeros + answers == 17 && zeros > 0 && answers > 0,
              "counter at the reset edge is zero or the count");
        register_write(16'h0013, 32'h0000003f);

        // MDIO write and read
        $display("%0d ns: MDIO write and read", $time);
        register_write(16'h0010, {5'd0, 1'b0, 5'd5, 5'd31, 16'hbeef});
        register_read(16'h0010, word);
        check(word[31] === 1'b1, "MDIO busy during write");
        check_equal({1'b0, word[30:0]}, {5'd0, 1'b0, 5'd5, 5'd31, 16'hbeef}, "MDIO_COMMAND");
        register_write(16'h0010, {5'd0, 1'b1, 5'd7, 5'd7, 16'h0000});
        register_read(16'h0010, word);
        check_equal({1'b0, word[30:0]}, {5'd0, 1'b0, 5'd5, 5'd31, 16'hbeef},
                    "command ignored while busy");
        wait (phy_writes == 1);
        #1000;
        check(phy_address_seen === 5'd5 && phy_register_seen === 5'd31 &&
              phy_data_seen === 16'hbeef && phy_turnaround_seen === 2'b10, "MDIO write frame");
        register_read(16'h0010, word);
        check(word[31] === 1'b0, "MDIO idle after write");
        register_write(16'h0010, {5'd0, 1'b1, 5'd3, 5'd2, 16'hffff});
        wait (phy_reads == 1);
        #1000;
        register_read(16'h0011, word);
        check_equal(word, {16'd0, phy_register_value(5'd3, 5'd2)}, "MDIO_DATA");
        check(phy_address_seen === 5'd3 && phy_register_seen === 5'd2, "MDIO read frame");
        register_write(16'h0010, {5'd0, 1'b1, 5'd30, 5'd17, 16'h0000});
        wait (phy_reads == 2);
        #1000;
        register_read(16'h0011, word);
        check_equal(word, {16'd0, phy_register_value(5'd30, 5'd17)}, "MDIO_DATA second");
        check(mdc_period_worst_low > 399.0 && mdc_period_worst_high < 401.0, "MDC at 2.5 MHz");
        check(mdio_setup_worst >= 150.0 && mdio_hold_worst >= 150.0, "MDIO setup and hold");
        check(dut_mdio_output_enable === 1'b0, "MDIO released when idle");

        // LED and PHY reset
        $display("%0d ns: LED and PHY reset", $time);
        register_write(16'h0015, 32'hffffff3c);
        check(led === 8'h3c, "LED outputs");
        wait (phy_release > 0.0);
        check(phy_release - reference_release > 250_002 * 40.0 - 1.0 &&
              phy_release - reference_release < 250_002 * 40.0 + 1.0,
              "PHY reset held 250,002 reference cycles");
        $display("PHY reset released %0.0f reference cycles after reset",
                 (phy_release - reference_release) / 40.0);
        check(phy_reset_n === 4'hf, "PHY reset released");
        register_write(16'h0012, 32'h00000005);
        check(phy_reset_n === 4'b1010, "PHY_RESET bits");
        register_write(16'h0012, 32'h00000000);

        // heartbeat while idle and while progressing
        $display("%0d ns: heartbeat while idle and while progressing", $time);
        check(heartbeat_interval_low > 999_999.0 && heartbeat_interval_high < 1_000_001.0,
              "heartbeat toggles every 1 ms");
        core_pending = 1'b1;
        for (index = 0; index < 60; index = index + 1) begin
            #200_000;
            core_progress = ~core_progress;
        end
        check(heartbeat_interval_high < 1_000_001.0 && $realtime - heartbeat_last < 1_000_001.0,
              "heartbeat runs while progressing");

        // heartbeat stops after 10 ms pending without progress
        $display("%0d ns: heartbeat stops after 10 ms pending without progress", $time);
        stall_start = $realtime;
        heartbeat_watch = 1'b0;
        #13_000_000;
        check(heartbeat_last - stall_start >= 10_000_000.0 &&
              heartbeat_last - stall_start <= 11_000_000.0 + 160.0,
              "heartbeat stops 10 to 11 ms into a stall");
        register_read(16'h0013, word);
        check_equal(word, 32'h00000020, "heartbeat interrupt");
        check(host_interrupt_n === 1'b0, "heartbeat interrupt asserted");
        core_progress = ~core_progress;
        index = heartbeat_toggles;
        #1_000_200;
        check(heartbeat_toggles > index, "heartbeat restarts on progress");
        core_pending = 1'b0;
        register_write(16'h0013, 32'h00000020);

        // board reset
        tick_monitor_armed = 1'b0;
        check(tick_jumps == 0 && tick_steps > 1000, "core tick steps by one");
        $display("%0d ns: board reset", $time);
        board_reset_n = 1'b0;
        #1;
        check(reset_reference === 1'b1 && reset_core === 1'b1 && reset_tx === 1'b1 &&
              reset_sdram === 4'hf, "board reset asserts at once");
        #200;
        check(phy_reset_n === 4'h0 && led === 8'h00 && config_enable === 1'b0 &&
              port_rx_reset_request === 4'hf, "board reset values");
        board_reset_n = 1'b1;
        #20_000;
        register_read(16'h0002, word);
        check_equal(word, 32'd0, "CONTROL after board reset");

        // A transaction across the end of board reset is ignored. Its tail
        // after the reset is a whole write, which must not be decoded.
        board_reset_n = 1'b0;
        #200;
        qspi_begin;
        qspi_cycle_out(4'hf);
        board_reset_n = 1'b1;
        qspi_header(8'h02, 16'h0015);
        qspi_word_out(32'h00000077);
        qspi_end;
        check(led === 8'h00, "transaction across reset end ignored");

        // an access in the first cycle after board reset ends
        board_reset_n = 1'b0;
        #200;
        board_reset_n = 1'b1;
        @(negedge reset_reference);
        register_write(16'h0015, 32'h00000055);
        check(led === 8'h55, "write right after board reset");
        register_read(16'h0015, word);
        check_equal(word, 32'h00000055, "read right after board reset");

        check(contention == 0, "no data line contention");

        $display("configuration latency worst %0.1f ns", config_latency_worst);
        $display("counter read answered within %0d reference cycles", counter_read_cycles_worst);
        check(counter_read_cycles_worst <= 17, "counter read within 17 reference cycles");
        $display("QSPI output valid %0.1f to %0.1f ns after the falling edge",
                 output_valid_best, output_valid_worst);
        $display("MDIO setup %0.1f ns hold %0.1f ns", mdio_setup_worst, mdio_hold_worst);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
