`timescale 1ns / 1ps
`default_nettype none

module qspi_host_model #(
    parameter string NAME = "host",
    parameter integer DUMMY_CLOCKS = 4,
    parameter real SELECT_SETUP_NS = 80.0,
    parameter real SELECT_HOLD_NS = 80.0,
    parameter real SELECT_HIGH_NS = 160.0,
    parameter real READ_VALID_NS = 132.0,
    parameter real READ_HOLD_NS = 80.0,
    parameter real RELEASE_NS = 132.0
) (
    output reg select_n,
    output reg clock,
    output reg [3:0] data_out,
    output reg data_output_enable,
    input wire [3:0] data_in,
    input wire slave_output_enable
);

    localparam [7:0] INSTRUCTION_WRITE = 8'h02;
    localparam [7:0] INSTRUCTION_READ = 8'h0b;

    int error_count = 0;
    int transactions = 0;
    real high_ns = 160.0;
    real low_ns = 160.0;

    bit busy = 1'b0;
    bit read_window = 1'b0;
    bit read_phase = 1'b0;
    realtime falling_time = 0.0;
    realtime select_fall_time = 0.0;

    initial begin
        select_n = 1'b1;
        clock = 1'b0;
        data_out = 4'h0;
        data_output_enable = 1'b0;
    end

    task automatic fail(input string message);
        error_count++;
        $error("%s: %s", NAME, message);
    endtask

    task automatic set_frequency_mhz(input real frequency);
        high_ns = 500.0 / frequency;
        low_ns = 500.0 / frequency;
    endtask

    task automatic set_clock_times(input real high, input real low);
        high_ns = high;
        low_ns = low;
    endtask

    // the slave may drive from the falling edge after the last dummy clock until RELEASE_NS after select rises
    always @(slave_output_enable or read_window or data_output_enable) begin
        if (slave_output_enable && !read_window)
            fail("slave drives the data lines outside the read data phase");
        if (slave_output_enable && data_output_enable)
            fail("slave and host drive the data lines together");
    end

    // read data changes only between READ_HOLD_NS and READ_VALID_NS after a falling edge
    always @(data_in) begin
        if (read_phase && slave_output_enable && clock == 1'b0) begin
            if ($realtime - falling_time < READ_HOLD_NS)
                fail($sformatf("read data changed %0.1f ns after the falling edge, hold is %0.1f ns",
                               $realtime - falling_time, READ_HOLD_NS));
            if ($realtime - falling_time > READ_VALID_NS)
                fail($sformatf("read data changed %0.1f ns after the falling edge, valid by %0.1f ns",
                               $realtime - falling_time, READ_VALID_NS));
        end else if (read_phase && slave_output_enable && clock == 1'b1)
            fail("read data changed while the clock is high");
    end

    // one clock, the host's nibble is set up while the clock is low and the slave's is taken at the rising edge
    task automatic clock_cycle(input bit drive, input [3:0] nibble, input real low_time, output [3:0] sampled);
        if (drive) begin
            data_out = nibble;
            data_output_enable = 1'b1;
        end
        #(low_time);
        clock = 1'b1;
        sampled = data_in;
        if (read_phase && !slave_output_enable)
            fail("slave not driving at a rising edge of the read data phase");
        #(high_ns);
        clock = 1'b0;
        falling_time = $realtime;
    endtask

    task automatic begin_transaction(input [7:0] instruction, input [15:0] address);
        bit [3:0] unused;
        while (busy)
            #(low_ns);
        busy = 1'b1;
        transactions++;
        select_n = 1'b0;
        select_fall_time = $realtime;
        clock_cycle(1'b1, instruction[7:4], SELECT_SETUP_NS, unused);
        clock_cycle(1'b1, instruction[3:0], low_ns, unused);
        for (int i = 3; i >= 0; i--)
            clock_cycle(1'b1, address[4 * i +: 4], low_ns, unused);
    endtask

    // select rises SELECT_HOLD_NS after the last rising edge at the earliest
    task automatic end_transaction();
        if (SELECT_HOLD_NS > high_ns)
            #(SELECT_HOLD_NS - high_ns);
        select_n = 1'b1;
        data_output_enable = 1'b0;
        read_phase = 1'b0;
        #(RELEASE_NS);
        read_window = 1'b0;
        if (SELECT_HIGH_NS > RELEASE_NS)
            #(SELECT_HIGH_NS - RELEASE_NS);
        busy = 1'b0;
    endtask

    task automatic dummy_clocks();
        bit [3:0] unused;
        data_output_enable = 1'b0;
        for (int i = 0; i < DUMMY_CLOCKS; i++)
            clock_cycle(1'b0, 4'h0, low_ns, unused);
        read_window = 1'b1;
        read_phase = 1'b1;
    endtask

    task automatic write_burst(input [15:0] address, input bit [31:0] words [], input int count);
        bit [3:0] unused;
        begin_transaction(INSTRUCTION_WRITE, address);
        for (int word = 0; word < count; word++)
            for (int i = 7; i >= 0; i--)
                clock_cycle(1'b1, words[word][4 * i +: 4], low_ns, unused);
        end_transaction();
    endtask

    task automatic read_burst(input [15:0] address, output bit [31:0] words [], input int count);
        bit [3:0] nibble;
        begin_transaction(INSTRUCTION_READ, address);
        dummy_clocks();
        words = new[count];
        for (int word = 0; word < count; word++)
            for (int i = 7; i >= 0; i--) begin
                clock_cycle(1'b0, 4'h0, low_ns, nibble);
                words[word][4 * i +: 4] = nibble;
            end
        end_transaction();
    endtask

    task automatic write_register(input [15:0] address, input [31:0] data);
        bit [31:0] words [];
        words = new[1];
        words[0] = data;
        write_burst(address, words, 1);
    endtask

    task automatic read_register(input [15:0] address, output [31:0] data);
        bit [31:0] words [];
        read_burst(address, words, 1);
        data = words[0];
    endtask

    // select rises after the given number of data nibbles
    task automatic write_cut(input [15:0] address, input bit [31:0] words [], input int nibbles);
        bit [3:0] unused;
        begin_transaction(INSTRUCTION_WRITE, address);
        for (int n = 0; n < nibbles; n++)
            clock_cycle(1'b1, words[n / 8][4 * (7 - n % 8) +: 4], low_ns, unused);
        end_transaction();
    endtask

    task automatic read_cut(input [15:0] address, input int nibbles);
        bit [3:0] unused;
        begin_transaction(INSTRUCTION_READ, address);
        dummy_clocks();
        for (int n = 0; n < nibbles; n++)
            clock_cycle(1'b0, 4'h0, low_ns, unused);
        end_transaction();
    endtask

    // any other instruction, followed by clocks with the host driving
    task automatic other_instruction(input [7:0] instruction, input int clocks);
        bit [3:0] unused;
        while (busy)
            #(low_ns);
        busy = 1'b1;
        transactions++;
        select_n = 1'b0;
        clock_cycle(1'b1, instruction[7:4], SELECT_SETUP_NS, unused);
        clock_cycle(1'b1, instruction[3:0], low_ns, unused);
        for (int n = 0; n < clocks; n++)
            clock_cycle(1'b1, 4'(n), low_ns, unused);
        end_transaction();
    endtask

endmodule
