`timescale 1ns / 1ps
`default_nettype none

module test_host_reset;

    `include "test_harness.svh"

    localparam [15:0] IDENTITY = 16'h0000;
    localparam [15:0] CONTROL = 16'h0002;
    localparam [15:0] TIMEOUT = 16'h0004;
    localparam [15:0] RESET = 16'h000e;
    localparam [15:0] LED = 16'h0015;

    // a reset output follows its RESET bit within two reference cycles and is released by its own clock
    task automatic check_reset_bit(input int index, input string name);
        bit [9:0] outputs;
        host.write_register(RESET, 32'(1 << index));
        repeat (3) @(posedge clock_reference);
        outputs = {reset_tx, port_rx_reset_request, reset_sdram, reset_core};
        check(outputs == 10'(1 << index), $sformatf("RESET bit %0d holds %s alone: outputs 0b%010b", index, name, outputs));
        host.write_register(RESET, 32'h0);
        repeat (4) @(posedge clock_reference);
        outputs = {reset_tx, port_rx_reset_request, reset_sdram, reset_core};
        check(outputs == 10'h0, $sformatf("clearing RESET bit %0d releases %s", index, name));
    endtask

    initial begin
        bit [31:0] value;
        realtime released;

        // a read in the first reference cycle after the release of reset_reference
        fork
            board_reset(400.0);
        join_none
        @(negedge reset_reference);
        released = $realtime;
        host.read_register(IDENTITY, value);
        check(value == 32'h4950_4652, $sformatf("read of IDENTITY started %0.1f ns after the reset release returns 0x%08h",
                                                 host.select_fall_time - released, value));

        // a write in the first cycle after the next release, then its read-back
        host.write_register(LED, 32'h0000_00a5);
        host.write_register(TIMEOUT, 32'd77);
        fork
            board_reset(400.0);
        join_none
        #100;
        check(led == 8'h00 && reset_core, "board reset clears LED and asserts reset_core");
        @(negedge reset_reference);
        host.write_register(LED, 32'h0000_003c);
        host.read_register(LED, value);
        check(value == 32'h3c && led == 8'h3c, $sformatf("write of LED in the first cycle after the release reads back 0x%08h", value));
        host.read_register(TIMEOUT, value);
        check(value == 32'd1000, $sformatf("TIMEOUT back at its reset value after the board reset: %0d", value));

        // a transaction under way when the reset ends is ignored, and the next one works
        board_reset_n = 1'b0;
        #200;
        fork
            host.write_register(LED, 32'h0000_0081);
            begin
                #1000;
                board_reset_n = 1'b1;
            end
        join
        host.read_register(LED, value);
        check(value == 32'h0 && led == 8'h00, $sformatf("a write under way when the reset ends is ignored: LED 0x%08h", value));
        host.write_register(LED, 32'h0000_0042);
        host.read_register(LED, value);
        check(value == 32'h42, "the next write takes effect");

        // every RESET bit holds its own domain only
        wait (!reset_core);
        check_reset_bit(0, "reset_core");
        for (int channel = 0; channel < 4; channel++)
            check_reset_bit(1 + channel, $sformatf("reset_sdram[%0d]", channel));
        for (int port = 0; port < 4; port++)
            check_reset_bit(5 + port, $sformatf("port_rx_reset_request[%0d]", port));
        check_reset_bit(9, "reset_tx");

        // a core reset returns the configuration to its reset values, and the registers are sent again after it
        host.write_register(CONTROL, 32'h3);
        #1us;
        check(config_enable && config_policy_evict, "CONTROL reaches the core");
        host.write_register(RESET, 32'h1);
        #200;
        check(!config_enable && !config_policy_evict && config_timeout == 16'd1000 && config_table_bits == 5'd20
              && config_scan_interval == 16'd352, "configuration outputs at their reset values during a core reset");
        host.write_register(RESET, 32'h0);
        #2us;
        check(config_enable && config_policy_evict, "configuration sent again after the core reset");

        finish_test();
    end

endmodule
