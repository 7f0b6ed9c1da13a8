`timescale 1ns / 1ps
`default_nettype none

module rgmii_port_tb;

    `include "frame_pattern.vh"

    localparam RECOVERY_CYCLES = 16384;
    localparam TIMEOUT_CYCLES  = 64;

    localparam KIND_GOOD  = 0;
    localparam KIND_FCS   = 1;
    localparam KIND_ERROR = 2;
    localparam KIND_STOP  = 3;

    localparam CODE_GOOD     = 3'd0;
    localparam CODE_FCS      = 3'd1;
    localparam CODE_LENGTH   = 3'd2;
    localparam CODE_ERROR    = 3'd3;
    localparam CODE_OVERFLOW = 3'd4;
    localparam CODE_LOST     = 3'd5;

    // clocks
    reg clock_core = 1'b0;
    reg clock_tx   = 1'b0;
    reg clock_tx90 = 1'b0;

    always #5.333 clock_core = !clock_core;
    always #4.0 clock_tx = !clock_tx;
    always @(clock_tx) clock_tx90 <= #2.0 clock_tx;

    reg core_reset = 1'b1;
    reg tx_reset   = 1'b1;

    // port 0 is exercised in full, port 1 only receives
    wire        rx_clock [0:1];
    wire [3:0]  rx_pins  [0:1];
    wire        rx_ctl   [0:1];
    wire        tx_clock [0:1];
    wire [3:0]  tx_pins  [0:1];
    wire        tx_ctl   [0:1];

    wire        status_valid  [0:1];
    wire        status_ready  [0:1];
    wire [2:0]  status_code   [0:1];
    wire [10:0] status_length [0:1];
    wire        data_valid    [0:1];
    wire        data_ready    [0:1];
    wire [63:0] data          [0:1];
    wire        data_last     [0:1];
    wire        present       [0:1];
    wire        lost_event    [0:1];
    wire        frame_sent    [0:1];
    wire [9:0]  fifo_free     [0:1];
    wire        tx_ready      [0:1];

    reg         tx_valid    = 1'b0;
    reg  [63:0] tx_data     = 64'd0;
    reg         tx_last     = 1'b0;
    reg  [2:0]  tx_bytes    = 3'd0;
    reg         tx_short_gap = 1'b0;

    rgmii_source #(.HALF_PERIOD(4.002)) source0 (
        .rx_clock   (rx_clock[0]),
        .rx_data    (rx_pins[0]),
        .rx_control (rx_ctl[0])
    );

    rgmii_source #(.HALF_PERIOD(3.998)) source1 (
        .rx_clock   (rx_clock[1]),
        .rx_data    (rx_pins[1]),
        .rx_control (rx_ctl[1])
    );

    genvar port;
    generate
        for (port = 0; port < 2; port = port + 1) begin : ports
            rgmii_port dut (
                .clock_core          (clock_core),
                .core_reset          (core_reset),
                .clock_tx            (clock_tx),
                .clock_tx90          (clock_tx90),
                .tx_reset            (tx_reset),
                .rx_reset_request    (1'b0),
                .rgmii_rx_clock      (rx_clock[port]),
                .rgmii_rx_data       (rx_pins[port]),
                .rgmii_rx_control    (rx_ctl[port]),
                .rgmii_tx_clock      (tx_clock[port]),
                .rgmii_tx_data       (tx_pins[port]),
                .rgmii_tx_control    (tx_ctl[port]),
                .rx_status_valid     (status_valid[port]),
                .rx_status_ready     (status_ready[port]),
                .rx_status_code      (status_code[port]),
                .rx_status_length    (status_length[port]),
                .rx_data_valid       (data_valid[port]),
                .rx_data_ready       (data_ready[port]),
                .rx_data             (data[port]),
                .rx_data_last        (data_last[port]),
                .rx_clock_present    (present[port]),
                .rx_clock_lost_event (lost_event[port]),
                .tx_valid            (port == 0 ? tx_valid : 1'b0),
                .tx_ready            (tx_ready[port]),
                .tx_data             (tx_data),
                .tx_last             (tx_last),
                .tx_bytes            (tx_bytes),
                .tx_short_gap        (tx_short_gap),
                .tx_fifo_free        (fifo_free[port]),
                .tx_frame_sent       (frame_sent[port])
            );
        end
    endgenerate

    rx_checker #(.NAME("port 0 receive")) checker0 (
        .clk           (clock_core),
        .status_valid  (status_valid[0]),
        .status_ready  (status_ready[0]),
        .status_code   (status_code[0]),
        .status_length (status_length[0]),
        .data_valid    (data_valid[0]),
        .data_ready    (data_ready[0]),
        .data          (data[0]),
        .data_last     (data_last[0])
    );

    rx_checker #(.NAME("port 1 receive")) checker1 (
        .clk           (clock_core),
        .status_valid  (status_valid[1]),
        .status_ready  (status_ready[1]),
        .status_code   (status_code[1]),
        .status_length (status_length[1]),
        .data_valid    (data_valid[1]),
        .data_ready    (data_ready[1]),
        .data          (data[1]),
        .data_last     (data_last[1])
    );

    tx_monitor #(.NAME("port 0 transmit")) monitor0 (
        .tx_clock   (tx_clock[0]),
        .tx_data    (tx_pins[0]),
        .tx_control (tx_ctl[0])
    );

    tx_monitor #(.NAME("port 1 transmit")) monitor1 (
        .tx_clock   (tx_clock[1]),
        .tx_data    (tx_pins[1]),
        .tx_control (tx_ctl[1])
    );

    // event counters and checks on the core side
    integer errors = 0;
    integer cycle = 0;
    integer lost_count [0:1];
    integer sent_count = 0;
    integer lost_cycle = 0;
    integer present_cycle = 0;
    reg     previous_present = 1'b0;

    initial begin
        lost_count[0] = 0;
        lost_count[1] = 0;
    end

    always @(posedge clock_core) begin
        cycle = cycle + 1;
        if (lost_event[0]) begin
            lost_count[0] = lost_count[0] + 1;
            lost_cycle = cycle;
        end
        if (lost_event[1])
            lost_count[1] = lost_count[1] + 1;
        if (frame_sent[0])
            sent_count = sent_count + 1;
        if (frame_sent[1]) begin
            errors = errors + 1;
            $display("%t port 1 reported a frame sent", $time);
        end
        if (present[0] && !previous_present)
            present_cycle = cycle;
        previous_present <= present[0];
    end

    // no unknown control output once the first reset has ended
    reg checking_unknown = 1'b0;

    always @(posedge clock_core) begin
        if (checking_unknown) begin
            if (^{status_valid[0], data_valid[0], present[0], lost_event[0], frame_sent[0], tx_ready[0],
                  fifo_free[0], status_valid[1], data_valid[1], present[1], lost_event[1], tx_ready[1]} === 1'bx)
                fail("unknown control output");
            if (status_valid[0] && ^{status_code[0], status_length[0]} === 1'bx)
                fail("unknown status");
            if (data_valid[0] && data_last[0] === 1'bx)
                fail("unknown last flag");
        end
    end

    // the free count may lag, but never promises more than the ram has
    wire [9:0] tx_used = ports[0].dut.tx_frame_fifo.write_pointer - ports[0].dut.tx_frame_fifo.fetch_pointer;

    always @(posedge clock_core) begin
        if (checking_unknown && !ports[0].dut.tx_core_stages[7] && !ports[0].dut.tx_side_stages[7] &&
            !ports[0].dut.tx_write_reset && !ports[0].dut.tx_side_reset &&
            {1'b0, fifo_free[0]} + {1'b0, tx_used} > 11'd512)
            fail("transmit free count above the free space");
    end

    always @(posedge clock_tx) begin
        if (checking_unknown && ^{tx_clock[0], tx_ctl[0], tx_clock[1], tx_ctl[1]} === 1'bx)
            fail("unknown transmit pin");
    end

    task fail;
        input [8*72-1:0] message;
        begin
            errors = errors + 1;
            $display("%t error: %0s", $time, message);
        end
    endtask

    task wait_core;
        input integer count;
        begin
            repeat (count) @(posedge clock_core);
        end
    endtask

    // waits until both checkers have seen every expected frame
    task wait_drained;
        input integer limit;
        integer waited;
        begin
            waited = 0;
            while ((checker0.pending(0) != 0 || checker1.pending(0) != 0) && waited < limit) begin
                @(posedge clock_core);
                waited = waited + 1;
            end
            if (waited >= limit) begin
                fail("receive frames missing");
                $display("    port 0 owes %0d, port 1 owes %0d", checker0.pending(0), checker1.pending(0));
                checker0.flush;
                checker1.flush;
            end
        end
    endtask

    task wait_port0_drained;
        input integer limit;
        integer waited;
        begin
            waited = 0;
            while (checker0.pending(0) != 0 && waited < limit) begin
                @(posedge clock_core);
                waited = waited + 1;
            end
            if (waited >= limit) begin
                fail("port 0 receive frames missing");
                checker0.flush;
            end
        end
    endtask

    task wait_transmitted;
        input integer limit;
        integer waited;
        begin
            waited = 0;
            while (monitor0.head != monitor0.tail && waited < limit) begin
                @(posedge clock_core);
                waited = waited + 1;
            end
            if (waited >= limit) begin
                fail("transmit frames missing");
                monitor0.head = monitor0.tail;
            end
        end
    endtask

    // core-side writer of one transmit frame
    reg     cut_pending = 1'b0;
    integer cut_after   = -1;

    task transmit_frame;
        input [15:0]  id;
        input integer length;
        integer       words;
        integer       word;
        integer       lane;
        reg   [63:0]  value;
        reg           accepted;
        begin
            words = (length + 7) / 8;
            for (word = 0; word < words; word = word + 1) begin
                value = 64'd0;
                for (lane = 0; lane < 8; lane = lane + 1)
                    if (word * 8 + lane < length)
                        value[lane * 8 +: 8] = pattern_byte(id, word * 8 + lane);
                // drive and sample away from the active edge
                @(negedge clock_core);
                tx_valid = 1'b1;
                tx_data  = value;
                tx_last  = (word == words - 1);
                tx_bytes = length % 8;
                accepted = tx_ready[0];
                @(posedge clock_core);
                while (!accepted) begin
                    @(negedge clock_core);
                    accepted = tx_ready[0];
                    @(posedge clock_core);
                end
                if (word == cut_after)
                    cut_pending = 1'b1;
            end
            @(negedge clock_core);
            tx_valid = 1'b0;
            tx_last  = 1'b0;
        end
    endtask

    // test sequences
    integer index;
    integer other;
    integer started;
    integer length;
    integer sent_before;
    reg     port1_busy;

    // background traffic on port 1 for as long as port1_busy is set
    task port1_traffic;
        input [15:0] first_id;
        integer      id;
        begin
            id = first_id;
            while (port1_busy) begin
                length = 60 + (id * 37) % 200;
                checker1.expect_frame(CODE_GOOD, length, id);
                source1.send_frame(id, length, KIND_GOOD, 0, 12);
                id = id + 1;
            end
        end
    endtask

    initial begin
        port1_busy = 1'b0;
        if (crc_step(crc_step(crc_step(crc_step(crc_step(crc_step(crc_step(crc_step(crc_step(
                32'hffffffff, "1"), "2"), "3"), "4"), "5"), "6"), "7"), "8"), "9") != ~32'hcbf43926)
            fail("testbench crc does not match the check value");

        // reset and first release
        wait_core(20);
        core_reset <= 1'b0;
        tx_reset   <= 1'b0;
        started = cycle;
        wait_core(16);
        checking_unknown = 1'b1;
        while (!(present[0] && present[1]) && cycle - started < RECOVERY_CYCLES + 1000)
            @(posedge clock_core);
        $display("%t receive clocks present after %0d core cycles", $time, cycle - started);
        if (cycle - started < RECOVERY_CYCLES || cycle - started > RECOVERY_CYCLES + 100)
            fail("first release outside the recovery window");

        // legal and illegal frames on both ports
        $display("%t frames of every kind", $time);
        checker0.ready_percent = 70;
        checker1.ready_percent = 40;
        fork
            begin
                checker0.expect_frame(CODE_GOOD, 60, 1);
                source0.send_frame(1, 60, KIND_GOOD, 0, 12);
                checker0.expect_frame(CODE_GOOD, 1514, 2);
                source0.send_frame(2, 1514, KIND_GOOD, 0, 12);
                checker0.expect_frame(CODE_GOOD, 1522, 3);
                source0.send_frame(3, 1522, KIND_GOOD, 0, 12);
                checker0.expect_frame(CODE_LENGTH, 1523, 4);
                source0.send_frame(4, 1523, KIND_GOOD, 0, 12);
                checker0.expect_frame(CODE_LENGTH, 59, 5);
                source0.send_frame(5, 59, KIND_GOOD, 0, 12);
                checker0.expect_frame(CODE_LENGTH, 3, 6);
                source0.send_frame(6, 3, KIND_GOOD, 0, 12);
                checker0.expect_frame(CODE_FCS, 100, 7);
                source0.send_frame(7, 100, KIND_FCS, 0, 12);
                checker0.expect_frame(CODE_ERROR, 200, 8);
                source0.send_frame(8, 200, KIND_ERROR, 50, 12);
                checker0.expect_frame(CODE_ERROR, 80, 9);
                source0.send_frame(9, 80, KIND_ERROR, 82, 12);
                checker0.expect_frame(CODE_LENGTH, 1800, 10);
                source0.send_frame(10, 1800, KIND_GOOD, 0, 12);
                for (index = 0; index < 8; index = index + 1) begin
                    checker0.expect_frame(CODE_GOOD, 61 + index, 11 + index);
                    source0.send_frame(11 + index, 61 + index, KIND_GOOD, 0, 12);
                end
            end
            begin
                checker1.expect_frame(CODE_GOOD, 1514, 100);
                source1.send_frame(100, 1514, KIND_GOOD, 0, 12);
                checker1.expect_frame(CODE_FCS, 64, 101);
                source1.send_frame(101, 64, KIND_FCS, 0, 12);
                checker1.expect_frame(CODE_GOOD, 60, 102);
                source1.send_frame(102, 60, KIND_GOOD, 0, 12);
            end
        join
        wait_drained(20000);

        // back-to-back frames with the shortest legal gap
        $display("%t back-to-back frames", $time);
        checker0.ready_percent = 100;
        checker1.ready_percent = 50;
        fork
            begin
                for (index = 0; index < 40; index = index + 1) begin
                    checker0.expect_frame(CODE_GOOD, 60 + (index * 53) % 400, 200 + index);
                    source0.send_frame(200 + index, 60 + (index * 53) % 400, KIND_GOOD, 0, 12);
                end
            end
            begin
                for (other = 0; other < 20; other = other + 1) begin
                    checker1.expect_frame(CODE_GOOD, 60 + (other * 71) % 900, 300 + other);
                    source1.send_frame(300 + other, 60 + (other * 71) % 900, KIND_GOOD, 0, 12);
                end
            end
        join
        wait_drained(20000);

        // receive fifo overflow while the core does not read
        $display("%t receive fifo overflow", $time);
        checker0.stall = 1'b1;
        checker0.expect_frame(CODE_GOOD, 1514, 400);
        source0.send_frame(400, 1514, KIND_GOOD, 0, 12);
        checker0.expect_frame(CODE_GOOD, 1514, 401);
        source0.send_frame(401, 1514, KIND_GOOD, 0, 12);
        checker0.expect_frame(CODE_OVERFLOW, 1514, 402);
        source0.send_frame(402, 1514, KIND_GOOD, 0, 12);
        checker0.expect_frame(CODE_GOOD, 60, 403);
        source0.send_frame(403, 60, KIND_GOOD, 0, 12);
        wait_core(100);
        checker0.ready_percent = 80;
        checker0.stall = 1'b0;
        wait_drained(20000);

        // status fifo overrun, summarized in one entry
        $display("%t status fifo overrun", $time);
        checker0.stall = 1'b1;
        for (index = 0; index < 40; index = index + 1) begin
            if (index < 32)
                checker0.expect_frame(CODE_LENGTH, 20, 500 + index);
            source0.send_frame(500 + index, 20, KIND_GOOD, 0, 12);
        end
        checker0.expect_frame(CODE_LOST, 8, 0);
        wait_core(100);
        checker0.stall = 1'b0;
        wait_drained(20000);
        checker0.expect_frame(CODE_GOOD, 60, 540);
        source0.send_frame(540, 60, KIND_GOOD, 0, 12);
        wait_drained(20000);

        // transmit with both gaps
        $display("%t transmit gaps", $time);
        sent_before = sent_count;
        tx_short_gap = 1'b0;
        wait_core(10);
        // a long frame first gives the writer time to queue the rest
        for (index = 0; index < 8; index = index + 1) begin
            length = (index == 0 || index == 4) ? 1514 : 1 + (index * 23) % 100;
            monitor0.expect_frame(600 + index, length, index == 0 ? 0 : 12, 1'b0);
            transmit_frame(600 + index, length);
        end
        wait_transmitted(40000);
        tx_short_gap = 1'b1;
        wait_core(10);
        for (index = 0; index < 8; index = index + 1) begin
            length = (index == 0 || index == 3) ? 1514 : 40 + (index * 31) % 200;
            monitor0.expect_frame(700 + index, length, index == 0 ? 0 : 8, 1'b0);
            transmit_frame(700 + index, length);
        end
        wait_transmitted(40000);
        tx_short_gap = 1'b0;
        wait_core(20);
        if (sent_count - sent_before != 16) begin
            fail("frame sent pulses do not match the frames sent");
            $display("    %0d pulses", sent_count - sent_before);
        end

        // receive clock stopped mid-frame, committed frames still delivered
        $display("%t receive clock stopped mid-frame", $time);
        port1_busy = 1'b1;
        fork
            port1_traffic(1000);
            begin
                checker0.stall = 1'b1;
                checker0.expect_frame(CODE_GOOD, 100, 800);
                source0.send_frame(800, 100, KIND_GOOD, 0, 12);
                checker0.expect_frame(CODE_GOOD, 200, 801);
                source0.send_frame(801, 200, KIND_GOOD, 0, 12);
                checker0.expect_frame(CODE_GOOD, 60, 802);
                source0.send_frame(802, 60, KIND_GOOD, 0, 12);
                started = cycle;
                source0.send_frame(803, 300, KIND_STOP, 40, 0);
                started = cycle;
                while (lost_count[0] == 0 && cycle - started < 1000)
                    @(posedge clock_core);
                $display("%t loss reported %0d core cycles after the last edge", $time, cycle - started);
                if (lost_count[0] != 1 || present[0])
                    fail("clock loss not reported");
                if (cycle - started < TIMEOUT_CYCLES - 4 || cycle - started > TIMEOUT_CYCLES + 8)
                    fail("clock loss reported outside its window");

                // transmit keeps working while the receive clock is away
                monitor0.expect_frame(810, 300, 0, 1'b0);
                transmit_frame(810, 300);
                monitor0.expect_frame(811, 60, 12, 1'b0);
                transmit_frame(811, 60);

                wait_core(500);
                checker0.stall = 1'b0;
                wait_core(2000);
                if (checker0.pending(0) != 0 || present[0])
                    fail("committed frames not delivered while the clock was stopped");

                // restart, frames inside the recovery time are dropped
                source0.restart_clock;
                started = cycle;
                source0.send_frame(804, 100, KIND_GOOD, 0, 12);
                source0.send_frame(805, 100, KIND_GOOD, 0, 12);
                while (!present[0] && cycle - started < RECOVERY_CYCLES + 1000)
                    @(posedge clock_core);
                $display("%t clock present again %0d core cycles after restart", $time, cycle - started);
                if (cycle - started < RECOVERY_CYCLES || cycle - started > RECOVERY_CYCLES + 100)
                    fail("release outside the recovery window");
                source0.idle(20);
                for (index = 0; index < 3; index = index + 1) begin
                    checker0.expect_frame(CODE_GOOD, 64 + index * 100, 806 + index);
                    source0.send_frame(806 + index, 64 + index * 100, KIND_GOOD, 0, 12);
                end
                wait_port0_drained(20000);
                port1_busy = 1'b0;
            end
        join
        wait_drained(20000);
        wait_transmitted(20000);
        if (lost_count[0] != 1 || lost_count[1] != 0)
            fail("wrong number of clock loss events");

        // clock back before the core has drained the fifo
        $display("%t receive clock back before the fifo is drained", $time);
        checker0.stall = 1'b1;
        checker0.expect_frame(CODE_GOOD, 500, 900);
        source0.send_frame(900, 500, KIND_GOOD, 0, 12);
        checker0.expect_frame(CODE_GOOD, 70, 901);
        source0.send_frame(901, 70, KIND_GOOD, 0, 12);
        source0.send_frame(902, 1000, KIND_STOP, 700, 0);
        wait_core(200);
        if (lost_count[0] != 2)
            fail("second clock loss not reported");
        source0.restart_clock;
        source0.send_frame(903, 100, KIND_GOOD, 0, 12);
        source0.send_frame(904, 100, KIND_GOOD, 0, 12);
        wait_core(1000);
        checker0.stall = 1'b0;
        started = cycle;
        while (!present[0] && cycle - started < RECOVERY_CYCLES + 2000)
            @(posedge clock_core);
        if (cycle - started < RECOVERY_CYCLES || cycle - started > RECOVERY_CYCLES + 1000)
            fail("release outside the recovery window");
        source0.idle(20);
        checker0.expect_frame(CODE_GOOD, 90, 905);
        source0.send_frame(905, 90, KIND_GOOD, 0, 12);
        wait_drained(20000);

        // a receive clock at the 10 Mb/s rate counts as lost and never
        // wedges the drain
        $display("%t receive clock too slow", $time);
        source0.set_half_period(200.0);
        fork
            begin
                source0.send_frame(950, 60, KIND_GOOD, 0, 12);
            end
            begin
                started = cycle;
                while (lost_count[0] != 3 && cycle - started < 5000)
                    @(posedge clock_core);
                if (lost_count[0] != 3)
                    fail("slow clock not reported lost");
            end
        join
        if (present[0])
            fail("slow clock reported present");
        source0.set_half_period(4.002);
        started = cycle;
        while (!present[0] && cycle - started < RECOVERY_CYCLES + 2000)
            @(posedge clock_core);
        if (!present[0])
            fail("no recovery after the slow clock");
        source0.idle(20);
        checker0.expect_frame(CODE_GOOD, 90, 951);
        source0.send_frame(951, 90, KIND_GOOD, 0, 12);
        wait_drained(20000);

        // transmit reset in mid-frame
        $display("%t transmit reset in mid-frame", $time);
        sent_before = sent_count;
        monitor0.expect_frame(1100, 1514, 0, 1'b1);
        transmit_frame(1100, 1514);
        transmit_frame(1101, 1514);
        while (!tx_ctl[0])
            @(posedge clock_core);
        fork
            begin
                cut_after = 50;
                transmit_frame(1102, 1514);
                cut_after = -1;
                monitor0.expect_frame(1103, 100, 0, 1'b0);
                transmit_frame(1103, 100);
            end
            begin
                while (!cut_pending)
                    @(posedge clock_core);
                @(posedge clock_tx);
                tx_reset <= 1'b1;
                repeat (3) @(posedge clock_tx);
                tx_reset <= 1'b0;
                cut_pending = 1'b0;
            end
        join
        wait_transmitted(40000);
        wait_core(20);
        if (sent_count - sent_before != 1)
            fail("frame sent pulses wrong across a transmit reset");

        // core reset in mid-traffic
        $display("%t core reset in mid-traffic", $time);
        fork
            begin
                source0.send_frame(1200, 1000, KIND_GOOD, 0, 12);
            end
            begin
                wait_core(300);
                core_reset <= 1'b1;
                checker0.flush;
                checker1.flush;
                wait_core(3);
                core_reset <= 1'b0;
            end
        join
        started = cycle;
        while (!(present[0] && present[1]) && cycle - started < RECOVERY_CYCLES + 1000)
            @(posedge clock_core);
        if (cycle - started < RECOVERY_CYCLES - 1000)
            fail("release after core reset too early");
        source0.idle(20);
        checker0.expect_frame(CODE_GOOD, 60, 1201);
        source0.send_frame(1201, 60, KIND_GOOD, 0, 12);
        monitor0.expect_frame(1202, 80, 0, 1'b0);
        transmit_frame(1202, 80);
        wait_drained(20000);
        wait_transmitted(20000);

        // summary
        errors = errors + checker0.errors + checker1.errors + monitor0.errors + monitor1.errors;
        $display("port 0 receive: %0d statuses, %0d frames", checker0.statuses, checker0.frames);
        $display("port 1 receive: %0d statuses, %0d frames", checker1.statuses, checker1.frames);
        $display("port 0 transmit: %0d frames", monitor0.frames);
        if (errors == 0)
            $display("TEST PASSED");
        else
            $display("TEST FAILED with %0d errors", errors);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("TEST FAILED: time limit");
        $finish;
    end

endmodule

`default_nettype wire
