`timescale 1ns / 1ps
`default_nettype none

module test_sdram_model;

    localparam [2:0] NOP = 3'b111;
    localparam [2:0] ACTIVATE = 3'b011;
    localparam [2:0] READ = 3'b101;
    localparam [2:0] WRITE = 3'b100;
    localparam [2:0] PRECHARGE = 3'b010;
    localparam [2:0] REFRESH = 3'b001;
    localparam [2:0] LOAD_MODE = 3'b000;

    reg clk = 1'b0;
    reg [12:0] address = 13'h0;
    reg [1:0] bank = 2'd0;
    reg [2:0] command = NOP;
    reg dqm = 1'b0;
    reg [31:0] write_data = 32'h0;
    reg write_enable = 1'b0;
    wire [31:0] dq;

    int failures = 0;
    int expected_errors = 0;

    always #3.75 clk = ~clk;

    assign dq = write_enable ? write_data : 32'bz;

    sdram_model #(.NAME("model")) memory (
        .clk(clk), .address(address), .bank(bank),
        .ras_n(command[2]), .cas_n(command[1]), .we_n(command[0]),
        .dqm(dqm), .dq(dq)
    );

    reg [2:0] early_command = NOP;
    reg [12:0] early_address = 13'h0;
    wire [31:0] early_dq;

    sdram_model #(.NAME("early")) early_memory (
        .clk(clk), .address(early_address), .bank(2'd0),
        .ras_n(early_command[2]), .cas_n(early_command[1]), .we_n(early_command[0]),
        .dqm(1'b0), .dq(early_dq)
    );

    // power-up wait and initialization order on a second memory
    initial begin
        repeat (13000) @(negedge clk);
        early_command = PRECHARGE;
        early_address = 13'h400;
        @(negedge clk);
        early_command = NOP;
        repeat (4) @(negedge clk);
        early_command = REFRESH;
        @(negedge clk);
        early_command = NOP;
        repeat (10) @(negedge clk);
        early_command = ACTIVATE;
        @(negedge clk);
        early_command = NOP;
    end

    // commands change on the falling edge, away from the model's sampling edge, and last one clock
    always @(posedge clk) begin
        #1;
        command = NOP;
        write_enable = 1'b0;
    end

    task automatic issue(input [2:0] op, input [1:0] b, input [12:0] a);
        @(negedge clk);
        command = op;
        bank = b;
        address = a;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic expect_errors(input string step, input int added);
        expected_errors += added;
        if (memory.error_count != expected_errors) begin
            $display("FAIL %s: model reports %0d errors, expected %0d", step, memory.error_count, expected_errors);
            failures++;
            expected_errors = memory.error_count;
        end else
            $display("ok   %s", step);
    endtask

    task automatic write_burst(input [1:0] b, input [8:0] column, input bit auto_precharge, input [31:0] seed);
        @(negedge clk);
        command = WRITE;
        bank = b;
        address = {2'b00, auto_precharge, 1'b0, column};
        write_enable = 1'b1;
        write_data = seed;
        for (int i = 1; i < 8; i++) begin
            @(negedge clk);
            write_enable = 1'b1;
            write_data = seed + i;
        end
    endtask

    // captures on the rising edge like a controller clocked with the memory
    task automatic read_burst(input [1:0] b, input [8:0] column, input bit auto_precharge, output bit [31:0] words [8]);
        @(negedge clk);
        command = READ;
        bank = b;
        address = {2'b00, auto_precharge, 1'b0, column};
        repeat (3) @(posedge clk);
        for (int i = 0; i < 8; i++) begin
            @(posedge clk);
            words[i] = dq;
        end
        @(negedge clk);
    endtask

    task automatic initialize();
        idle(26700);
        issue(PRECHARGE, 0, 13'h400);
        idle(2);
        issue(REFRESH, 0, 0);
        idle(8);
        issue(REFRESH, 0, 0);
        idle(8);
        issue(LOAD_MODE, 0, 13'h033);
        idle(1);
    endtask

    initial begin
        bit [31:0] words [8];
        bit [511:0] record;

        // legal sequence
        initialize();
        expect_errors("initialization", 0);
        issue(ACTIVATE, 1, 13'd100);
        idle(2);
        write_burst(1, 9'd16, 1'b0, 32'h1000_0000);
        idle(1);
        read_burst(1, 9'd20, 1'b0, words);
        for (int i = 0; i < 8; i++)
            if (words[i] != 32'h1000_0000 + ((4 + i) % 8)) begin
                $display("FAIL read word %0d: %h, expected %h", i, words[i], 32'h1000_0000 + ((4 + i) % 8));
                failures++;
            end
        issue(PRECHARGE, 1, 0);
        idle(2);
        expect_errors("write, wrapped read, precharge", 0);

        // backdoor against the pins, slot 0x01235 is bank 0, row 0x24, columns 0xd0 to 0xdf
        for (int i = 0; i < 16; i++)
            record[32 * i +: 32] = 32'hcafe_0000 + i;
        memory.write_record(20'h01235, record);
        issue(ACTIVATE, 0, 13'h24);
        idle(2);
        read_burst(0, 9'h0d8, 1'b1, words);
        for (int i = 0; i < 8; i++)
            if (words[i] != 32'hcafe_0008 + i) begin
                $display("FAIL backdoor word %0d: %h", 8 + i, words[i]);
                failures++;
            end
        idle(2);
        expect_errors("backdoor write, read with auto precharge", 0);
        issue(ACTIVATE, 2, 13'h24);
        idle(2);
        write_burst(2, 9'h0d0, 1'b1, 32'h5000_0000);
        idle(4);
        memory.read_record(20'h0123d, record);
        if (record[255:0] != {32'h5000_0007, 32'h5000_0006, 32'h5000_0005, 32'h5000_0004,
                              32'h5000_0003, 32'h5000_0002, 32'h5000_0001, 32'h5000_0000}) begin
            $display("FAIL backdoor read %h", record[255:0]);
            failures++;
        end
        expect_errors("write with auto precharge, backdoor read", 0);

        // the four ways of set 0x2a5c3 sit in bank 0, row 0x152e, columns 0x000 to 0x03f
        begin
            int misplaced = 0;
            for (int way = 0; way < 4; way++) begin
                for (int i = 0; i < 16; i++)
                    record[32 * i +: 32] = 32'h7000_0000 + 32'(way * 16 + i);
                memory.write_record({18'h2a5c3, 2'(way)}, record);
            end
            for (int column = 0; column < 64; column++)
                if (memory.load_word(2'd0, 13'h152e, 9'(column)) != 32'h7000_0000 + 32'(column))
                    misplaced++;
            if (misplaced != 0) begin
                $display("FAIL four ways of a set: %0d of 64 words misplaced", misplaced);
                failures++;
            end else
                $display("ok   four ways of a set in one bank and row");
        end

        // each violation below must add exactly one error
        issue(ACTIVATE, 0, 13'd5);
        issue(READ, 0, 0);
        idle(12);
        expect_errors("tRCD: READ one clock after ACTIVATE", 1);

        issue(ACTIVATE, 1, 13'd5);
        issue(PRECHARGE, 1, 0);
        idle(8);
        expect_errors("tRAS: PRECHARGE one clock after ACTIVATE", 1);

        issue(ACTIVATE, 1, 13'd6);
        idle(8);
        issue(PRECHARGE, 1, 0);
        issue(ACTIVATE, 1, 13'd7);
        idle(8);
        expect_errors("tRP: ACTIVATE one clock after PRECHARGE", 1);
        issue(PRECHARGE, 1, 0);
        idle(3);

        issue(ACTIVATE, 2, 13'd8);
        issue(ACTIVATE, 3, 13'd8);
        idle(8);
        expect_errors("tRRD: two ACTIVATE one clock apart", 1);
        issue(PRECHARGE, 0, 13'h400);
        idle(3);

        issue(ACTIVATE, 1, 13'd9);
        idle(5);
        issue(PRECHARGE, 1, 0);
        issue(ACTIVATE, 1, 13'd9);
        idle(8);
        expect_errors("tRC and tRP: ACTIVATE seven clocks after ACTIVATE, one after PRECHARGE", 2);
        issue(PRECHARGE, 1, 0);
        idle(3);

        issue(ACTIVATE, 1, 13'd10);
        idle(2);
        write_burst(1, 0, 1'b0, 32'h0);
        issue(PRECHARGE, 1, 0);
        idle(4);
        expect_errors("tWR: PRECHARGE one clock after the last write data", 1);

        issue(ACTIVATE, 1, 13'd11);
        idle(2);
        write_burst(1, 0, 1'b1, 32'h0);
        idle(2);
        issue(ACTIVATE, 1, 13'd12);
        idle(8);
        expect_errors("tWR + tRP: ACTIVATE too early after write with auto precharge", 1);
        issue(PRECHARGE, 1, 0);
        idle(3);

        issue(REFRESH, 0, 0);
        issue(ACTIVATE, 0, 13'd1);
        idle(10);
        expect_errors("tRFC: ACTIVATE one clock after AUTO REFRESH", 1);
        issue(PRECHARGE, 0, 13'h400);
        idle(3);

        issue(LOAD_MODE, 0, 13'h033);
        issue(ACTIVATE, 0, 13'd2);
        idle(8);
        expect_errors("tMRD: ACTIVATE one clock after LOAD MODE REGISTER", 1);
        issue(PRECHARGE, 0, 13'h400);
        idle(3);

        issue(READ, 3, 0);
        idle(12);
        expect_errors("READ to an idle bank", 1);

        issue(WRITE, 3, 0);
        idle(12);
        expect_errors("WRITE to an idle bank", 1);

        issue(ACTIVATE, 3, 13'd1);
        idle(8);
        issue(ACTIVATE, 3, 13'd2);
        idle(8);
        expect_errors("ACTIVATE of an open bank", 1);

        issue(REFRESH, 0, 0);
        idle(10);
        expect_errors("AUTO REFRESH with bank 3 open", 1);
        issue(PRECHARGE, 3, 0);
        idle(3);

        issue(LOAD_MODE, 0, 13'h032);
        idle(3);
        expect_errors("mode register with CL 3 and BL 4", 1);
        issue(LOAD_MODE, 0, 13'h033);
        idle(3);

        issue(ACTIVATE, 0, 13'd3);
        idle(3);
        issue(READ, 0, 0);
        idle(2);
        write_burst(0, 0, 1'b0, 32'h0);
        idle(12);
        expect_errors("bus contention: WRITE while the first read word is on the bus", 1);
        issue(PRECHARGE, 0, 0);
        idle(3);

        // refresh interval, 8.9 intervals without a refresh pass and 9 fail
        issue(REFRESH, 0, 0);
        idle(int'(8.9 * 7812.5 / 7.5));
        expect_errors("refresh debt of 8 intervals", 0);
        idle(int'(0.2 * 7812.5 / 7.5));
        expect_errors("refresh debt of 9 intervals", 1);

        // a lapse accepted by the test loses the contents and raises no error
        issue(REFRESH, 0, 0);
        memory.allow_refresh_lapse(1'b1);
        idle(int'(12.0 * 7812.5 / 7.5));
        memory.allow_refresh_lapse(1'b0);
        issue(REFRESH, 0, 0);
        memory.read_record(20'h01235, record);
        if (record[31:0] == 32'hcafe_0000 || memory.lost_contents_count != 2) begin
            $display("FAIL lapse: word 0 %h, %0d losses", record[31:0], memory.lost_contents_count);
            failures++;
        end
        expect_errors("accepted refresh lapse", 0);

        // a row held open past tRAS maximum while a lapse is accepted
        idle(10);
        issue(ACTIVATE, 3, 13'd9);
        memory.allow_refresh_lapse(1'b1);
        idle(int'(101000.0 / 7.5));
        memory.allow_refresh_lapse(1'b0);
        issue(PRECHARGE, 3, 0);
        idle(3);
        issue(REFRESH, 0, 0);
        idle(10);
        expect_errors("row open past tRAS maximum in an accepted lapse", 0);

        // power-up wait, order, refresh interval and tRAS maximum
        if (early_memory.error_count != 4) begin
            $display("FAIL second memory: %0d errors, expected 4", early_memory.error_count);
            failures++;
        end else
            $display("ok   second memory: early PRECHARGE ALL, ACTIVATE after one AUTO REFRESH, no refresh, row left open");

        memory.report();
        if (failures == 0)
            $display("test passed");
        else
            $display("test failed: %0d checks", failures);
        $finish;
    end

endmodule
