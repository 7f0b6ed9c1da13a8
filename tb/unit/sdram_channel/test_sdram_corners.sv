`timescale 1ns / 1ps
`default_nettype none

module test_sdram_corners;

    `include "test_harness.svh"

    // clock to pad of 2.0 and 4.0 ns plus the 0.5 ns trace, the ends of the assumed range
    initial output_delay_ns = 2.5;

    task automatic corner_traffic(input string step);
        for (int i = 0; i < 1000; i++)
            random_operation(slots[random_below(slots.size())], 34, 33);
        foreach (slots[i])
            read_line(slots[i]);
        wait_reads(step);
        check(read_errors == 0, $sformatf("%s: 1,000 random operations and a read of every slot", step));
    endtask

    initial begin
        choose_slots(128);
        repeat (10) @(posedge core_clock);
        #0.5 core_reset = 1'b0;
        @(posedge sdram_clock);
        #0.5 sdram_reset = 1'b0;
        wait_channel_ready();
        check(channel_ready, "channel ready");
        corner_traffic("outputs 2.5 ns late");

        // a longer delay only stretches one memory clock period while the channel is idle
        repeat (100) @(posedge core_clock);
        output_delay_ns = 4.5;
        repeat (100) @(posedge core_clock);
        corner_traffic("outputs 4.5 ns late");

        repeat (500) @(posedge core_clock);
        check_backdoor("after both corners");
        finish_test();
    end

endmodule
