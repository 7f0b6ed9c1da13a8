    // included into the body of each host_registers test

    reg clock_reference = 1'b0;
    reg clock_core = 1'b0;
    reg clock_tx = 1'b0;
    reg clock_sdram = 1'b0;
    reg board_reset_n = 1'b0;
    reg pll_core_locked = 1'b1;
    reg pll_sdram_locked = 1'b1;

    always #20.0 clock_reference = ~clock_reference;
    always #5.333 clock_core = ~clock_core;
    always #4.0 clock_tx = ~clock_tx;
    always #3.75 clock_sdram = ~clock_sdram;

    wire reset_reference;
    wire reset_core;
    wire reset_tx;
    wire [3:0] reset_sdram;
    wire [3:0] port_rx_reset_request;

    wire qspi_clock;
    wire qspi_select_n;
    wire [3:0] host_data;
    wire host_output_enable;
    wire [3:0] slave_data;
    wire slave_output_enable;
    wire host_interrupt_n;

    // pull-ups hold an undriven bus high
    wire [3:0] qspi_data = host_output_enable ? host_data : slave_output_enable ? slave_data : 4'hf;

    wire mdc;
    wire mdio_out;
    wire mdio_output_enable;
    wire [3:0] phy_reset_n;
    wire [7:0] led;
    wire heartbeat;
    reg [3:0] phy_interrupt_n = 4'hf;

    wire config_enable;
    wire config_policy_evict;
    wire config_bypass_drop;
    wire [15:0] config_timeout;
    wire [4:0] config_table_bits;
    wire [15:0] config_scan_interval;
    wire [127:0] config_hash_key;
    wire [15:0] config_gap_bytes;
    wire [15:0] config_gap_age;
    wire [31:0] core_tick;

    reg status_tracking = 1'b1;
    reg status_clearing = 1'b0;
    reg [3:0] status_channel_ready = 4'b1010;
    reg [3:0] status_rx_clock_present = 4'b0110;
    reg [3:0] event_rx_clock_lost = 4'b0000;
    reg core_progress = 1'b0;
    reg core_pending = 1'b0;
    wire counter_read_request;
    wire [8:0] counter_read_address;
    reg counter_read_valid = 1'b0;
    reg [31:0] counter_read_data = 32'h0;

    host_registers dut (
        .clock_reference(clock_reference), .clock_core(clock_core), .clock_tx(clock_tx), .clock_sdram(clock_sdram),
        .board_reset_n(board_reset_n), .pll_core_locked(pll_core_locked), .pll_sdram_locked(pll_sdram_locked),
        .reset_reference(reset_reference), .reset_core(reset_core), .reset_tx(reset_tx),
        .reset_sdram(reset_sdram), .port_rx_reset_request(port_rx_reset_request),
        .qspi_clock(qspi_clock), .qspi_select_n(qspi_select_n), .qspi_data_in(qspi_data),
        .qspi_data_out(slave_data), .qspi_data_output_enable(slave_output_enable),
        .host_interrupt_n(host_interrupt_n),
        .mdc(mdc), .mdio_in(mdio_output_enable ? mdio_out : 1'b1), .mdio_out(mdio_out),
        .mdio_output_enable(mdio_output_enable), .phy_reset_n(phy_reset_n), .phy_interrupt_n(phy_interrupt_n), .led(led), .heartbeat(heartbeat),
        .config_enable(config_enable), .config_policy_evict(config_policy_evict),
        .config_bypass_drop(config_bypass_drop), .config_timeout(config_timeout),
        .config_table_bits(config_table_bits), .config_scan_interval(config_scan_interval),
        .config_hash_key(config_hash_key), .config_gap_bytes(config_gap_bytes), .config_gap_age(config_gap_age),
        .core_tick(core_tick),
        .status_tracking(status_tracking), .status_clearing(status_clearing),
        .status_channel_ready(status_channel_ready), .status_rx_clock_present(status_rx_clock_present),
        .event_rx_clock_lost(event_rx_clock_lost), .core_progress(core_progress), .core_pending(core_pending),
        .counter_read_request(counter_read_request), .counter_read_address(counter_read_address),
        .counter_read_valid(counter_read_valid), .counter_read_data(counter_read_data)
    );

    qspi_host_model #(.NAME("host")) host (
        .select_n(qspi_select_n), .clock(qspi_clock), .data_out(host_data),
        .data_output_enable(host_output_enable), .data_in(qspi_data), .slave_output_enable(slave_output_enable)
    );

    int failures = 0;
    int checks = 0;
    int random_state = 11;

    function automatic int random_below(input int limit);
        random_state = random_state * 1103515245 + 12345;
        return int'({1'b0, random_state[30:16]}) % limit;
    endfunction

    function automatic bit [31:0] random_word();
        return {16'(random_below(65536)), 16'(random_below(65536))};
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
        check(host.error_count == 0, $sformatf("host model bus errors: %0d", host.error_count));
        if (failures == 0)
            $display("test passed: %0d checks", checks);
        else
            $display("test failed: %0d failures in %0d checks", failures, checks);
        $finish;
    endtask

    task automatic expect_register(input string step, input [15:0] address, input [31:0] expected);
        bit [31:0] value;
        host.read_register(address, value);
        checks++;
        if (value != expected)
            fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", step, address, value, expected));
    endtask

    // statistics block, answers a counter read after counter_delay core cycles
    int counter_delay = 3;
    int counter_requests = 0;
    int countdown = 0;
    bit [8:0] requested_address = 9'h0;

    function automatic bit [31:0] counter_value(input bit [8:0] address);
        return 32'hc0de_0000 | {23'h0, address};
    endfunction

    always @(posedge clock_core) begin : statistics
        counter_read_valid <= 1'b0;
        if (counter_read_request) begin
            counter_requests++;
            requested_address = counter_read_address;
            countdown = counter_delay;
        end
        if (countdown != 0) begin
            countdown--;
            if (countdown == 0) begin
                counter_read_valid <= 1'b1;
                counter_read_data <= counter_value(requested_address);
            end
        end
    end

    task automatic board_reset(input real hold_ns);
        board_reset_n = 1'b0;
        #(hold_ns);
        @(posedge clock_reference);
        #3 board_reset_n = 1'b1;
    endtask

    initial begin
        #50ms;
        fail("watchdog: the test did not finish within 50 ms of simulated time");
        finish_test();
    end
