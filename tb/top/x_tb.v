`timescale 1ns / 1ps
`default_nettype none

module x_tb;

    parameter real SETTLE_NS = 20000.0;
    parameter real TRACKING_LIMIT_NS = 400000.0;
    parameter real WINDOW_NS = 40000.0;

    reg clock_reference = 1'b0;
    reg board_reset_n = 1'b0;

    always #20.0 clock_reference = ~clock_reference;

    // receive clocks run, receive control and data idle
    reg [3:0] rx_clock = 4'h0;

    always #4.0 rx_clock = ~rx_clock;

    wire        sdram0_clock, sdram1_clock, sdram2_clock, sdram3_clock;
    wire [12:0] sdram0_address, sdram1_address, sdram2_address, sdram3_address;
    wire [1:0]  sdram0_bank, sdram1_bank, sdram2_bank, sdram3_bank;
    wire        sdram0_ras_n, sdram1_ras_n, sdram2_ras_n, sdram3_ras_n;
    wire        sdram0_cas_n, sdram1_cas_n, sdram2_cas_n, sdram3_cas_n;
    wire        sdram0_we_n, sdram1_we_n, sdram2_we_n, sdram3_we_n;
    wire        sdram0_dqm, sdram1_dqm, sdram2_dqm, sdram3_dqm;
    wire [31:0] sdram0_dq, sdram1_dq, sdram2_dq, sdram3_dq;
    wire [3:0]  tx_clock;
    wire [3:0]  tx_control;
    wire [15:0] tx_data;
    wire        mdio_clock;
    wire        mdio_data;
    wire [3:0]  phy_reset_n;
    wire [3:0]  qspi_data;
    reg         qspi_clock = 1'b0;
    reg         qspi_select_n = 1'b1;
    reg  [3:0]  host_data = 4'h0;
    reg         host_drive = 1'b0;
    wire        host_interrupt_n;
    wire        heartbeat;
    wire [7:0]  led;

    assign qspi_data = host_drive ? host_data : 4'bzzzz;

    embothrium_top dut (
        .clock_reference   (clock_reference),
        .board_reset_n     (board_reset_n),
        .sdram0_clock      (sdram0_clock),
        .sdram0_address    (sdram0_address),
        .sdram0_bank       (sdram0_bank),
        .sdram0_ras_n      (sdram0_ras_n),
        .sdram0_cas_n      (sdram0_cas_n),
        .sdram0_we_n       (sdram0_we_n),
        .sdram0_dqm        (sdram0_dqm),
        .sdram0_dq         (sdram0_dq),
        .sdram1_clock      (sdram1_clock),
        .sdram1_address    (sdram1_address),
        .sdram1_bank       (sdram1_bank),
        .sdram1_ras_n      (sdram1_ras_n),
        .sdram1_cas_n      (sdram1_cas_n),
        .sdram1_we_n       (sdram1_we_n),
        .sdram1_dqm        (sdram1_dqm),
        .sdram1_dq         (sdram1_dq),
        .sdram2_clock      (sdram2_clock),
        .sdram2_address    (sdram2_address),
        .sdram2_bank       (sdram2_bank),
        .sdram2_ras_n      (sdram2_ras_n),
        .sdram2_cas_n      (sdram2_cas_n),
        .sdram2_we_n       (sdram2_we_n),
        .sdram2_dqm        (sdram2_dqm),
        .sdram2_dq         (sdram2_dq),
        .sdram3_clock      (sdram3_clock),
        .sdram3_address    (sdram3_address),
        .sdram3_bank       (sdram3_bank),
        .sdram3_ras_n      (sdram3_ras_n),
        .sdram3_cas_n      (sdram3_cas_n),
        .sdram3_we_n       (sdram3_we_n),
        .sdram3_dqm        (sdram3_dqm),
        .sdram3_dq         (sdram3_dq),
        .rgmii0_rx_clock   (rx_clock[0]),
        .rgmii0_rx_control (1'b0),
        .rgmii0_rx_data    (4'hd),
        .rgmii0_tx_clock   (tx_clock[0]),
        .rgmii0_tx_control (tx_control[0]),
        .rgmii0_tx_data    (tx_data[3:0]),
        .rgmii1_rx_clock   (rx_clock[1]),
        .rgmii1_rx_control (1'b0),
        .rgmii1_rx_data    (4'hd),
        .rgmii1_tx_clock   (tx_clock[1]),
        .rgmii1_tx_control (tx_control[1]),
        .rgmii1_tx_data    (tx_data[7:4]),
        .rgmii2_rx_clock   (rx_clock[2]),
        .rgmii2_rx_control (1'b0),
        .rgmii2_rx_data    (4'hd),
        .rgmii2_tx_clock   (tx_clock[2]),
        .rgmii2_tx_control (tx_control[2]),
        .rgmii2_tx_data    (tx_data[11:8]),
        .rgmii3_rx_clock   (rx_clock[3]),
        .rgmii3_rx_control (1'b0),
        .rgmii3_rx_data    (4'hd),
        .rgmii3_tx_clock   (tx_clock[3]),
        .rgmii3_tx_control (tx_control[3]),
        .rgmii3_tx_data    (tx_data[15:12]),
        .mdio_clock        (mdio_clock),
        .mdio_data         (mdio_data),
        .phy_reset_n       (phy_reset_n),
        .phy_interrupt_n   (4'hf),
        .qspi_clock        (qspi_clock),
        .qspi_select_n     (qspi_select_n),
        .qspi_data         (qspi_data),
        .host_interrupt_n  (host_interrupt_n),
        .heartbeat         (heartbeat),
        .led               (led)
    );

    // memories behind their board traces, as in the top-level testbench
    wire [3:0]   fpga_drives;
    wire [127:0] fpga_data;
    wire [3:0]   memory_clock;
    wire [51:0]  memory_address;
    wire [7:0]   memory_bank;
    wire [3:0]   memory_ras_n;
    wire [3:0]   memory_cas_n;
    wire [3:0]   memory_we_n;
    wire [3:0]   memory_dqm;
    wire [31:0]  memory0_dq, memory1_dq, memory2_dq, memory3_dq;

    genvar c, g;
    generate
        for (c = 0; c < 4; c = c + 1) begin : data_probe
            assign fpga_drives[c] = !dut.channel[c].io.memory.io.dq_pin[0].tristate;
            for (g = 0; g < 32; g = g + 1) begin : data_bit
                assign fpga_data[32*c + g] = dut.channel[c].io.memory.io.dq_pin[g].data_out;
            end
        end
    endgenerate

    sdram_board board0 (
        .fpga_clock(sdram0_clock), .fpga_address(sdram0_address), .fpga_bank(sdram0_bank),
        .fpga_ras_n(sdram0_ras_n), .fpga_cas_n(sdram0_cas_n), .fpga_we_n(sdram0_we_n), .fpga_dqm(sdram0_dqm),
        .fpga_drives(fpga_drives[0]), .fpga_data(fpga_data[31:0]), .fpga_dq(sdram0_dq),
        .memory_clock(memory_clock[0]), .memory_address(memory_address[12:0]), .memory_bank(memory_bank[1:0]),
        .memory_ras_n(memory_ras_n[0]), .memory_cas_n(memory_cas_n[0]), .memory_we_n(memory_we_n[0]),
        .memory_dqm(memory_dqm[0]), .memory_drives(sdram0.dq_enable), .memory_data(sdram0.dq_out),
        .memory_dq(memory0_dq));
    sdram_board board1 (
        .fpga_clock(sdram1_clock), .fpga_address(sdram1_address), .fpga_bank(sdram1_bank),
        .fpga_ras_n(sdram1_ras_n), .fpga_cas_n(sdram1_cas_n), .fpga_we_n(sdram1_we_n), .fpga_dqm(sdram1_dqm),
        .fpga_drives(fpga_drives[1]), .fpga_data(fpga_data[63:32]), .fpga_dq(sdram1_dq),
        .memory_clock(memory_clock[1]), .memory_address(memory_address[25:13]), .memory_bank(memory_bank[3:2]),
        .memory_ras_n(memory_ras_n[1]), .memory_cas_n(memory_cas_n[1]), .memory_we_n(memory_we_n[1]),
        .memory_dqm(memory_dqm[1]), .memory_drives(sdram1.dq_enable), .memory_data(sdram1.dq_out),
        .memory_dq(memory1_dq));
    sdram_board board2 (
        .fpga_clock(sdram2_clock), .fpga_address(sdram2_address), .fpga_bank(sdram2_bank),
        .fpga_ras_n(sdram2_ras_n), .fpga_cas_n(sdram2_cas_n), .fpga_we_n(sdram2_we_n), .fpga_dqm(sdram2_dqm),
        .fpga_drives(fpga_drives[2]), .fpga_data(fpga_data[95:64]), .fpga_dq(sdram2_dq),
        .memory_clock(memory_clock[2]), .memory_address(memory_address[38:26]), .memory_bank(memory_bank[5:4]),
        .memory_ras_n(memory_ras_n[2]), .memory_cas_n(memory_cas_n[2]), .memory_we_n(memory_we_n[2]),
        .memory_dqm(memory_dqm[2]), .memory_drives(sdram2.dq_enable), .memory_data(sdram2.dq_out),
        .memory_dq(memory2_dq));
    sdram_board board3 (
        .fpga_clock(sdram3_clock), .fpga_address(sdram3_address), .fpga_bank(sdram3_bank),
        .fpga_ras_n(sdram3_ras_n), .fpga_cas_n(sdram3_cas_n), .fpga_we_n(sdram3_we_n), .fpga_dqm(sdram3_dqm),
        .fpga_drives(fpga_drives[3]), .fpga_data(fpga_data[127:96]), .fpga_dq(sdram3_dq),
        .memory_clock(memory_clock[3]), .memory_address(memory_address[51:39]), .memory_bank(memory_bank[7:6]),
        .memory_ras_n(memory_ras_n[3]), .memory_cas_n(memory_cas_n[3]), .memory_we_n(memory_we_n[3]),
        .memory_dqm(memory_dqm[3]), .memory_drives(sdram3.dq_enable), .memory_data(sdram3.dq_out),
        .memory_dq(memory3_dq));

    sdram_model #(.NAME("sdram0")) sdram0 (
        .clk(memory_clock[0]), .address(memory_address[12:0]), .bank(memory_bank[1:0]), .ras_n(memory_ras_n[0]),
        .cas_n(memory_cas_n[0]), .we_n(memory_we_n[0]), .dqm(memory_dqm[0]), .dq(memory0_dq));
    sdram_model #(.NAME("sdram1")) sdram1 (
        .clk(memory_clock[1]), .address(memory_address[25:13]), .bank(memory_bank[3:2]), .ras_n(memory_ras_n[1]),
        .cas_n(memory_cas_n[1]), .we_n(memory_we_n[1]), .dqm(memory_dqm[1]), .dq(memory1_dq));
    sdram_model #(.NAME("sdram2")) sdram2 (
        .clk(memory_clock[2]), .address(memory_address[38:26]), .bank(memory_bank[5:4]), .ras_n(memory_ras_n[2]),
        .cas_n(memory_cas_n[2]), .we_n(memory_we_n[2]), .dqm(memory_dqm[2]), .dq(memory2_dq));
    sdram_model #(.NAME("sdram3")) sdram3 (
        .clk(memory_clock[3]), .address(memory_address[51:39]), .bank(memory_bank[7:6]), .ras_n(memory_ras_n[3]),
        .cas_n(memory_cas_n[3]), .we_n(memory_we_n[3]), .dqm(memory_dqm[3]), .dq(memory3_dq));

    // register writes, host nibbles set up while the clock is low and taken at its rising edge
    task qspi_nibble;
        input [3:0] nibble;
        begin
            host_data = nibble;
            host_drive = 1'b1;
            #160.0;
            qspi_clock = 1'b1;
            #160.0;
            qspi_clock = 1'b0;
        end
    endtask

    task write_register;
        input [15:0] address;
        input [31:0] value;
        integer i;
        begin
            qspi_select_n = 1'b0;
            #80.0;
            qspi_nibble(4'h0);
            qspi_nibble(4'h2);
            for (i = 3; i >= 0; i = i - 1)
                qspi_nibble(address[4*i +: 4]);
            for (i = 7; i >= 0; i = i - 1)
                qspi_nibble(value[4*i +: 4]);
            #80.0;
            qspi_select_n = 1'b1;
            host_drive = 1'b0;
            #320.0;
        end
    endtask

    integer passed = 0;
    integer failed = 0;
    integer unknown_outputs = 0;
    integer unknown_bidirectional = 0;
    integer samples = 0;

    // outputs must be 0 or 1, and bidirectional pins may float but never be unknown
    task check_pins;
        input [63:0] value;
        input integer width;
        input [8*20-1:0] name;
        input bidirectional;
        integer i;
        begin
            for (i = 0; i < width; i = i + 1)
                if (value[i] === 1'bx || (!bidirectional && value[i] === 1'bz)) begin
                    if (unknown_outputs + unknown_bidirectional < 10)
                        $display("FAIL %0.0f ns: %0s[%0d] is %b", $realtime, name, i, value[i]);
                    if (bidirectional)
                        unknown_bidirectional = unknown_bidirectional + 1;
                    else
                        unknown_outputs = unknown_outputs + 1;
                end
        end
    endtask

    task sample;
        begin
            samples = samples + 1;
            check_pins(sdram0_clock, 1, "sdram0_clock", 0);
            check_pins(sdram0_address, 13, "sdram0_address", 0);
            check_pins(sdram0_bank, 2, "sdram0_bank", 0);
            check_pins({sdram0_ras_n, sdram0_cas_n, sdram0_we_n, sdram0_dqm}, 4, "sdram0_command", 0);
            check_pins(sdram0_dq, 32, "sdram0_dq", 1);
            check_pins(sdram1_clock, 1, "sdram1_clock", 0);
            check_pins(sdram1_address, 13, "sdram1_address", 0);
            check_pins(sdram1_bank, 2, "sdram1_bank", 0);
            check_pins({sdram1_ras_n, sdram1_cas_n, sdram1_we_n, sdram1_dqm}, 4, "sdram1_command", 0);
            check_pins(sdram1_dq, 32, "sdram1_dq", 1);
            check_pins(sdram2_clock, 1, "sdram2_clock", 0);
            check_pins(sdram2_address, 13, "sdram2_address", 0);
            check_pins(sdram2_bank, 2, "sdram2_bank", 0);
            check_pins({sdram2_ras_n, sdram2_cas_n, sdram2_we_n, sdram2_dqm}, 4, "sdram2_command", 0);
            check_pins(sdram2_dq, 32, "sdram2_dq", 1);
            check_pins(sdram3_clock, 1, "sdram3_clock", 0);
            check_pins(sdram3_address, 13, "sdram3_address", 0);
            check_pins(sdram3_bank, 2, "sdram3_bank", 0);
            check_pins({sdram3_ras_n, sdram3_cas_n, sdram3_we_n, sdram3_dqm}, 4, "sdram3_command", 0);
            check_pins(sdram3_dq, 32, "sdram3_dq", 1);
            check_pins(tx_clock, 4, "rgmii_tx_clock", 0);
            check_pins(tx_control, 4, "rgmii_tx_control", 0);
            check_pins(tx_data, 16, "rgmii_tx_data", 0);
            check_pins(mdio_clock, 1, "mdio_clock", 0);
            check_pins(mdio_data, 1, "mdio_data", 1);
            check_pins(phy_reset_n, 4, "phy_reset_n", 0);
            check_pins(qspi_data, 4, "qspi_data", 1);
            check_pins(host_interrupt_n, 1, "host_interrupt_n", 0);
            check_pins(heartbeat, 1, "heartbeat", 0);
            check_pins(led, 8, "led", 0);
        end
    endtask

    // Every change of a pin from the end of the settling time to the end of
    // the run is screened, and the pins are examined one by one when the
    // screen finds an unknown or floating bit.
    reg sampling = 1'b0;

    wire [118:0] output_pins = {sdram0_clock, sdram0_address, sdram0_bank, sdram0_ras_n, sdram0_cas_n, sdram0_we_n,
                                sdram0_dqm, sdram1_clock, sdram1_address, sdram1_bank, sdram1_ras_n, sdram1_cas_n,
                                sdram1_we_n, sdram1_dqm, sdram2_clock, sdram2_address, sdram2_bank, sdram2_ras_n,
                                sdram2_cas_n, sdram2_we_n, sdram2_dqm, sdram3_clock, sdram3_address, sdram3_bank,
                                sdram3_ras_n, sdram3_cas_n, sdram3_we_n, sdram3_dqm, tx_clock, tx_control, tx_data,
                                mdio_clock, phy_reset_n, host_interrupt_n, heartbeat, led};
    wire [132:0] bidirectional_pins = {sdram0_dq, sdram1_dq, sdram2_dq, sdram3_dq, mdio_data, qspi_data};

    // a data bus is either driven or released as a whole, else its bits are examined
    function bus_suspect;
        input [31:0] bus;
        bus_suspect = ^bus === 1'bx && bus !== 32'bz;
    endfunction

    always @(output_pins or bidirectional_pins)
        if (sampling && (^output_pins === 1'bx || bus_suspect(sdram0_dq) || bus_suspect(sdram1_dq) ||
                         bus_suspect(sdram2_dq) || bus_suspect(sdram3_dq) || mdio_data === 1'bx ||
                         bus_suspect({28'bz, qspi_data})))
            sample;

    function integer memory_errors;
        input dummy;
        memory_errors = sdram0.error_count + sdram1.error_count + sdram2.error_count + sdram3.error_count +
                        board0.contention_count + board1.contention_count + board2.contention_count +
                        board3.contention_count;
    endfunction

    // each memory must have been initialized, written by the table clear and read by the scanner
    task check_memory;
        input [8*6-1:0] name;
        input integer refreshes;
        input integer writes;
        input integer reads;
        begin
            if (refreshes > 0 && writes > 0 && reads > 0) begin
                passed = passed + 1;
            end else begin
                $display("FAIL %0s saw %0d refreshes, %0d written and %0d read words", name, refreshes, writes, reads);
                failed = failed + 1;
            end
        end
    endtask

    // The clear left zero head halves in the 64 sets of each channel, read
    // back here through the models' backdoor, and the bodies stay unwritten
    // and read as the address pattern.
    integer     head_errors = 0;
    reg [511:0] record;

    task check_record;
        input [19:0] slot;
        reg [23:0] location;
        begin
            location = {slot[3:2] ^ slot[10:9], slot[19:7], slot[6:4], slot[1:0], 4'd0};
            if (record[511:256] !== 256'd0 || record[31:0] !== {8'hc3, location})
                head_errors = head_errors + 1;
        end
    endtask

    task check_heads;
        integer set;
        begin
            for (set = 0; set < 64; set = set + 1) begin
                sdram0.read_record({set[17:0], 2'd0}, record);
                check_record({set[17:0], 2'd0});
                sdram1.read_record({set[17:0], 2'd0}, record);
                check_record({set[17:0], 2'd0});
                sdram2.read_record({set[17:0], 2'd0}, record);
                check_record({set[17:0], 2'd0});
                sdram3.read_record({set[17:0], 2'd0}, record);
                check_record({set[17:0], 2'd0});
            end
            if (head_errors == 0) begin
                passed = passed + 1;
            end else begin
                $display("FAIL %0d of 256 way 0 records differ from the clear", head_errors);
                failed = failed + 1;
            end
        end
    endtask

    realtime tracking_at;

    initial begin
        #1000;
        board_reset_n = 1'b1;

        // the PLLs lock and every domain leaves reset
        #(SETTLE_NS);
        if (!dut.pll_core_locked || !dut.pll_sdram_locked) begin
            $display("FAIL the PLLs did not lock within %0.0f ns", SETTLE_NS);
            failed = failed + 1;
        end
        if (dut.reset_core !== 1'b0 || dut.reset_tx !== 1'b0 || dut.reset_sdram !== 4'h0) begin
            $display("FAIL a domain is still in reset %0.0f ns after the board reset", SETTLE_NS);
            failed = failed + 1;
        end
        sampling = 1'b1;
        sample;

        // A small table, so that the clear and a scanner revolution take a
        // few microseconds and the scanner reads every memory soon after.
        write_register(16'h0005, 32'd8);
        write_register(16'h0004, 32'd3);
        write_register(16'h0006, 32'd2500);
        write_register(16'h0007, 32'd16);
        write_register(16'h0002, 32'd1);

        tracking_at = $realtime + TRACKING_LIMIT_NS;
        while (dut.status_tracking !== 1'b1 && $realtime < tracking_at)
            #1000.0;
        if (dut.status_tracking === 1'b1) begin
            passed = passed + 1;
            $display("tracking at %0.0f ns", $realtime);
        end else begin
            $display("FAIL tracking did not start within %0.0f ns of the enable", TRACKING_LIMIT_NS);
            failed = failed + 1;
        end

        #(WINDOW_NS);
        sample;
        sampling = 1'b0;

        check_memory("sdram0", sdram0.refresh_count, sdram0.write_beats, sdram0.read_beats);
        check_memory("sdram1", sdram1.refresh_count, sdram1.write_beats, sdram1.read_beats);
        check_memory("sdram2", sdram2.refresh_count, sdram2.write_beats, sdram2.read_beats);
        check_memory("sdram3", sdram3.refresh_count, sdram3.write_beats, sdram3.read_beats);
        check_heads;
        if (memory_errors(0) == 0) begin
            passed = passed + 1;
        end else begin
            $display("FAIL %0d SDRAM model errors or data line contentions", memory_errors(0));
            failed = failed + 1;
        end
        sdram0.report();
        sdram1.report();
        sdram2.report();
        sdram3.report();

        if (unknown_outputs == 0)
            passed = passed + 1;
        else
            failed = failed + 1;
        if (unknown_bidirectional == 0)
            passed = passed + 1;
        else
            failed = failed + 1;
        if (samples != 0)
            passed = passed + 1;
        else
            failed = failed + 1;

        $display("%0d samples, %0d unknown output samples, %0d unknown bidirectional samples", samples,
                 unknown_outputs, unknown_bidirectional);
        $display("x_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
