    // included into the body of each rgmii_port test

    reg clock_core = 1'b0;
    reg clock_tx = 1'b0;
    reg clock_tx90 = 1'b0;
    reg core_reset = 1'b0;
    reg tx_reset = 1'b0;

    // an asserting edge at power-up, as the reset controller gives
    initial #1 {core_reset, tx_reset} = 2'b11;

    always #5.333 clock_core = ~clock_core;
    always #4.0 clock_tx = ~clock_tx;
    always @(clock_tx) clock_tx90 <= #2.0 clock_tx;

    wire rgmii_rx_clock;
    wire rgmii_rx_control;
    wire [3:0] rgmii_rx_data;
    wire rgmii_tx_clock;
    wire rgmii_tx_control;
    wire [3:0] rgmii_tx_data;

    wire rx_status_valid;
    reg rx_status_ready = 1'b0;
    wire [2:0] rx_status_code;
    wire [10:0] rx_status_length;
    wire rx_data_valid;
    reg rx_data_ready = 1'b0;
    wire [63:0] rx_data;
    wire rx_data_last;
    wire rx_clock_present;
    wire rx_clock_lost_event;

    reg tx_valid = 1'b0;
    wire tx_ready;
    reg [63:0] tx_data = 64'h0;
    reg tx_last = 1'b0;
    reg [2:0] tx_bytes = 3'd0;
    reg tx_short_gap = 1'b0;
    wire [9:0] tx_fifo_free;
    wire tx_frame_sent;

    rgmii_port dut (
        .clock_core(clock_core), .core_reset(core_reset),
        .clock_tx(clock_tx), .clock_tx90(clock_tx90), .tx_reset(tx_reset), .rx_reset_request(1'b0),
        .rgmii_rx_clock(rgmii_rx_clock), .rgmii_rx_data(rgmii_rx_data), .rgmii_rx_control(rgmii_rx_control),
        .rgmii_tx_clock(rgmii_tx_clock), .rgmii_tx_data(rgmii_tx_data), .rgmii_tx_control(rgmii_tx_control),
        .rx_status_valid(rx_status_valid), .rx_status_ready(rx_status_ready),
        .rx_status_code(rx_status_code), .rx_status_length(rx_status_length),
        .rx_data_valid(rx_data_valid), .rx_data_ready(rx_data_ready),
        .rx_data(rx_data), .rx_data_last(rx_data_last),
        .rx_clock_present(rx_clock_present), .rx_clock_lost_event(rx_clock_lost_event),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data), .tx_last(tx_last),
        .tx_bytes(tx_bytes), .tx_short_gap(tx_short_gap),
        .tx_fifo_free(tx_fifo_free), .tx_frame_sent(tx_frame_sent)
    );

    rgmii_phy_model #(.NAME("phy")) phy (
        .rx_clock(rgmii_rx_clock), .rx_control(rgmii_rx_control), .rx_data(rgmii_rx_data),
        .tx_clock(rgmii_tx_clock), .tx_control(rgmii_tx_control), .tx_data(rgmii_tx_data)
    );

    localparam [2:0] STATUS_GOOD = 3'd0;
    localparam [2:0] STATUS_FCS = 3'd1;
    localparam [2:0] STATUS_LENGTH = 3'd2;
    localparam [2:0] STATUS_RX_ERROR = 3'd3;
    localparam [2:0] STATUS_OVERFLOW = 3'd4;

    int failures = 0;
    int checks = 0;
    longint core_cycle = 0;
    int random_state = 1;

    always @(posedge clock_core)
        core_cycle <= core_cycle + 1;

    function automatic int random_below(input int limit);
        random_state = random_state * 1103515245 + 12345;
        return int'({1'b0, random_state[30:16]}) % limit;
    endfunction

    task automatic fail(input string message);
        failures++;
        $display("FAIL [%0t] %s", $realtime, message);
    endtask

    int allowed_phy_errors = 0;

    task automatic finish_test();
        if (phy.error_count != allowed_phy_errors)
            fail($sformatf("the PHY model reported %0d errors, %0d expected", phy.error_count, allowed_phy_errors));
        if (failures == 0)
            $display("test passed: %0d checks", checks);
        else
            $display("test failed: %0d failures in %0d checks", failures, checks);
        $finish;
    endtask

    task automatic make_frame(output byte unsigned frame [], input int length);
        frame = new[length];
        foreach (frame[i])
            frame[i] = 8'(random_below(256));
    endtask

    // the receive side starts as a lost clock and comes up after 16,384 clean core cycles
    task automatic release_resets();
        int waited = 0;
        repeat (20) @(posedge clock_core);
        fork
            begin
                @(posedge clock_core);
                #0.5 core_reset = 1'b0;
            end
            begin
                @(posedge clock_tx);
                #0.5 tx_reset = 1'b0;
            end
        join
        while (!rx_clock_present && waited < 20000) begin
            @(posedge clock_core);
            waited++;
        end
        checks++;
        if (!rx_clock_present)
            fail("rx_clock_present not high 20,000 core cycles after reset");
        else
            $display("ok   rx_clock_present %0d core cycles after reset", waited);
        repeat (10) @(posedge clock_core);
    endtask

    // no transfer is offered while the core side is in reset
    always @(posedge clock_core)
        if (core_reset && (rx_status_valid || rx_data_valid || tx_ready))
            fail($sformatf("during core reset rx_status_valid %0d rx_data_valid %0d tx_ready %0d",
                           rx_status_valid, rx_data_valid, tx_ready));

    // receive consumer, takes a status and then its words like the parser
    bit consumer_enabled = 1'b1;
    int stall_percent = 0;
    bit [2:0] received_codes [$];
    int received_lengths [$];
    byte unsigned received_bytes [$];
    bit [2:0] expected_codes [$];
    int expected_lengths [$];
    byte unsigned expected_bytes [$];
    int words_left = 0;
    int bytes_left = 0;

    always @(posedge clock_core) begin : consumer
        if (rx_status_valid && rx_status_ready) begin
            received_codes.push_back(rx_status_code);
            received_lengths.push_back(int'(rx_status_length));
            if (rx_status_code == STATUS_GOOD) begin
                words_left = (int'(rx_status_length) + 7) / 8;
                bytes_left = int'(rx_status_length);
            end
        end
        if (rx_data_valid && rx_data_ready) begin
            if (words_left == 0)
                fail("receive data word without a good status");
            else begin
                for (int i = 0; i < 8 && bytes_left > 0; i++) begin
                    received_bytes.push_back(rx_data[8 * i +: 8]);
                    bytes_left--;
                end
                words_left--;
                if (rx_data_last != (words_left == 0))
                    fail($sformatf("rx_data_last is %0d with %0d words left", rx_data_last, words_left));
            end
        end
        rx_status_ready <= consumer_enabled && words_left == 0 && random_below(100) >= stall_percent;
        rx_data_ready <= consumer_enabled && words_left != 0 && random_below(100) >= stall_percent;
    end

    task automatic expect_status(input bit [2:0] code, input int length, input byte unsigned frame []);
        expected_codes.push_back(code);
        expected_lengths.push_back(length);
        if (code == STATUS_GOOD)
            for (int i = 0; i < length; i++)
                expected_bytes.push_back(frame[i]);
    endtask

    // a length below 0 is not compared, for statuses of frames that are not good
    task automatic check_received(input string step, input int timeout_cycles = 200000);
        int waited = 0;
        int errors = 0;
        int frames = expected_codes.size();
        checks++;
        while (received_codes.size() < expected_codes.size() || words_left != 0) begin
            @(posedge clock_core);
            if (++waited > timeout_cycles)
                break;
        end
        repeat (200) @(posedge clock_core);
        if (received_codes.size() != expected_codes.size()) begin
            fail($sformatf("%s: %0d statuses received, expected %0d", step, received_codes.size(), expected_codes.size()));
            errors++;
        end
        for (int i = 0; i < frames && received_codes.size() != 0; i++) begin
            bit [2:0] code = received_codes.pop_front();
            int length = received_lengths.pop_front();
            bit [2:0] want_code = expected_codes.pop_front();
            int want_length = expected_lengths.pop_front();
            if (code != want_code || (want_length >= 0 && length != want_length)) begin
                if (errors < 5)
                    fail($sformatf("%s: status %0d is code %0d length %0d, expected code %0d length %0d",
                                   step, i, code, length, want_code, want_length));
                errors++;
            end
        end
        if (received_bytes.size() != expected_bytes.size()) begin
            fail($sformatf("%s: %0d data bytes received, expected %0d", step, received_bytes.size(), expected_bytes.size()));
            errors++;
        end else
            foreach (expected_bytes[i])
                if (received_bytes[i] != expected_bytes[i]) begin
                    fail($sformatf("%s: data byte %0d is 0x%02h, expected 0x%02h", step, i, received_bytes[i], expected_bytes[i]));
                    errors++;
                    break;
                end
        if (errors == 0)
            $display("ok   %s: %0d statuses", step, frames);
        received_codes.delete();
        received_lengths.delete();
        received_bytes.delete();
        expected_codes.delete();
        expected_lengths.delete();
        expected_bytes.delete();
    endtask

    // Transmit words are queued by the tests and driven from a block without delays, because Verilator lets
    // a rising edge see what a process woken by that same edge assigns, even with a nonblocking assignment.
    realtime last_word_time = 0.0;
    bit abort_transmit = 1'b0;
    bit [63:0] word_queue [$];
    bit last_queue [$];
    bit [2:0] bytes_queue [$];

    always @(posedge clock_core) begin : transmit_driver
        if (tx_valid && tx_ready) begin
            void'(word_queue.pop_front());
            void'(last_queue.pop_front());
            void'(bytes_queue.pop_front());
            last_word_time = $realtime;
        end
        if (abort_transmit) begin
            word_queue.delete();
            last_queue.delete();
            bytes_queue.delete();
        end
        tx_valid <= word_queue.size() != 0;
        tx_data <= word_queue.size() != 0 ? word_queue[0] : 64'h0;
        tx_last <= last_queue.size() != 0 ? last_queue[0] : 1'b0;
        tx_bytes <= bytes_queue.size() != 0 ? bytes_queue[0] : 3'd0;
    end

    // returns once the last word has been taken, stall_cycles idle cycles follow every word
    task automatic transmit(input byte unsigned frame [], input int length, input int stall_cycles = 0);
        int words = (length + 7) / 8;
        for (int word = 0; word < words && !abort_transmit; word++) begin
            bit [63:0] packed_word = 64'h0;
            for (int i = 0; i < 8 && 8 * word + i < length; i++)
                packed_word[8 * i +: 8] = frame[8 * word + i];
            while (word_queue.size() >= 4 && !abort_transmit)
                @(posedge clock_core);
            word_queue.push_back(packed_word);
            last_queue.push_back(word == words - 1);
            bytes_queue.push_back(word == words - 1 ? 3'(length % 8) : 3'd0);
            if (stall_cycles > 0) begin
                while (word_queue.size() != 0 && !abort_transmit)
                    @(posedge clock_core);
                repeat (stall_cycles) @(posedge clock_core);
            end
        end
        while (word_queue.size() != 0 && !abort_transmit)
            @(posedge clock_core);
    endtask

    task automatic expect_transmitted(input string step, input byte unsigned frame [], input int gap);
        byte unsigned received [];
        int received_gap;
        int waited = 0;
        checks++;
        while (phy.received_lengths.size() == 0 && waited < 100000) begin
            @(posedge clock_core);
            waited++;
        end
        if (phy.received_lengths.size() == 0) begin
            fail($sformatf("%s: no frame on the transmit pins within 100,000 core cycles", step));
            finish_test();
        end
        phy.receive_frame(received, received_gap);
        if (received != frame) begin
            int first = 0;
            while (first < frame.size() && first < received.size() && received[first] == frame[first])
                first++;
            fail($sformatf("%s: frame of %0d bytes came out as %0d bytes, first difference at byte %0d%s", step,
                           frame.size(), received.size(), first,
                           first < frame.size() && first < received.size()
                               ? $sformatf(" (0x%02h, expected 0x%02h)", received[first], frame[first]) : ""));
        end
        else if (gap >= 0 && received_gap != gap)
            fail($sformatf("%s: gap of %0d bytes, expected %0d", step, received_gap, gap));
    endtask

    initial begin
        #50ms;
        fail("watchdog: the test did not finish within 50 ms of simulated time");
        finish_test();
    end
