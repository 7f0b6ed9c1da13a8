`timescale 1ns / 1ps
`default_nettype none

module x_tb;

    parameter real SETTLE_NS = 20000.0;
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
    wire        host_interrupt_n;
    wire        heartbeat;
    wire [7:0]  led;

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
        .qspi_clock        (1'b0),
        .qspi_select_n     (1'b1),
        .qspi_data         (qspi_data),
        .host_interrupt_n  (host_interrupt_n),
        .heartbeat         (heartbeat),
        .led               (led)
    );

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

        repeat (WINDOW_NS / 4.0) begin
            #4.0;
            sample;
        end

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
