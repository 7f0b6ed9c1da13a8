`timescale 1ns / 1ps
`default_nettype none

module sdram_channel_x_tb;

    reg core_clock = 1'b0;
    reg sdram_clock = 1'b0;
    reg sdram_phase_clock = 1'b0;
    reg core_reset = 1'b1;
    reg sdram_reset = 1'b1;

    always #5.333 core_clock = ~core_clock;
    always #3.75 sdram_clock = ~sdram_clock;
    initial begin
        #3.375;
        forever #3.75 sdram_phase_clock = ~sdram_phase_clock;
    end

    reg         command_valid = 1'b0;
    reg  [1:0]  command_op = 2'd0;
    reg  [1:0]  command_halves = 2'b11;
    reg  [19:0] command_slot = 20'd0;
    reg         write_data_valid = 1'b0;
    reg  [31:0] write_data = 32'd0;
    wire        command_ready;
    wire        write_data_ready;
    wire        read_data_valid;
    wire [31:0] read_data;
    wire        read_data_last;
    wire        channel_ready;
    wire        clock_pin;
    wire [12:0] address_pin;
    wire [1:0]  bank_pin;
    wire        ras_n_pin;
    wire        cas_n_pin;
    wire        we_n_pin;
    wire        dqm_pin;
    wire [31:0] dq_pin;

    // no memory on the data lines, so read data is unknown and only control is checked
    sdram_channel #(.POWER_UP_PS(1000000)) dut (
        .core_clock(core_clock), .core_reset(core_reset),
        .sdram_clock(sdram_clock), .sdram_phase_clock(sdram_phase_clock), .sdram_reset(sdram_reset),
        .command_valid(command_valid), .command_ready(command_ready),
        .command_op(command_op), .command_halves(command_halves), .command_slot(command_slot),
        .write_data_valid(write_data_valid), .write_data_ready(write_data_ready), .write_data(write_data),
        .read_data_valid(read_data_valid), .read_data_ready(1'b1), .read_data(read_data),
        .read_data_last(read_data_last), .channel_ready(channel_ready),
        .sdram_clock_pin(clock_pin), .sdram_address(address_pin), .sdram_bank(bank_pin),
        .sdram_ras_n(ras_n_pin), .sdram_cas_n(cas_n_pin), .sdram_we_n(we_n_pin),
        .sdram_dqm(dqm_pin), .sdram_dq(dq_pin)
    );

    reg checking = 1'b0;
    integer unknown_count = 0;

    wire [31:0] tristate;
    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : tristate_copy
            assign tristate[g] = dut.io.dq_pin[g].tristate;
        end
    endgenerate

    always @(posedge sdram_clock or negedge sdram_clock) begin
        if (checking) begin
            if (^{clock_pin, address_pin, bank_pin, ras_n_pin, cas_n_pin, we_n_pin, dqm_pin, tristate} === 1'bx) begin
                unknown_count = unknown_count + 1;
                if (unknown_count <= 5)
                    $display("FAIL %0t: unknown pin output", $time);
            end
        end
    end

    always @(posedge core_clock) begin
        if (checking && ^{command_ready, write_data_ready, read_data_valid, read_data_last, channel_ready} === 1'bx) begin
            unknown_count = unknown_count + 1;
            if (unknown_count <= 5)
                $display("FAIL %0t: unknown port output", $time);
        end
    end

    integer word;
    initial begin
        repeat (10) @(negedge core_clock);
        core_reset = 1'b0;
        sdram_reset = 1'b0;
        @(negedge core_clock);
        checking = 1'b1;

        wait (channel_ready);
        for (word = 0; word < 16; word = word + 1) begin
            @(negedge core_clock);
            write_data_valid = 1'b1;
            write_data = 32'h01020304 * (word + 1);
            @(posedge core_clock);
            while (!write_data_ready) @(posedge core_clock);
        end
        @(negedge core_clock);
        write_data_valid = 1'b0;
        command_valid = 1'b1;
        command_op = 2'd1;
        command_slot = 20'h00007;
        @(posedge core_clock);
        while (!command_ready) @(posedge core_clock);
        @(negedge core_clock);
        command_op = 2'd0;
        @(posedge core_clock);
        while (!command_ready) @(posedge core_clock);
        @(negedge core_clock);
        command_halves = 2'b10;
        @(posedge core_clock);
        while (!command_ready) @(posedge core_clock);
        @(negedge core_clock);
        command_valid = 1'b0;

        // the reads return 16 and 8 words, unknown here, with known valid and last
        word = 0;
        while (word < 24) begin
            @(posedge core_clock);
            if (read_data_valid)
                word = word + 1;
        end
        repeat (200) @(posedge core_clock);

        // a reset after the first initialization takes the short restart
        @(negedge core_clock);
        core_reset = 1'b1;
        sdram_reset = 1'b1;
        repeat (20) @(negedge core_clock);
        core_reset = 1'b0;
        sdram_reset = 1'b0;
        wait (channel_ready);
        repeat (200) @(posedge core_clock);

        if (unknown_count == 0)
            $display("sdram_channel_x_tb: 1 passed, 0 failed");
        else
            $display("sdram_channel_x_tb: 0 passed, 1 failed (%0d unknown samples)", unknown_count);
        $finish;
    end

    initial begin
        #200000;
        $display("sdram_channel_x_tb: 0 passed, 1 failed (timeout)");
        $finish;
    end

endmodule

`default_nettype wire
