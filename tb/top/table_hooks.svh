    // forced fingerprint, so that any two keys of one set collide
    initial begin
        wait (stimulus_loaded);
        if (fingerprint_forced) begin
            force dut.lane[0].parser.fingerprint = forced_fingerprint;
            force dut.lane[1].parser.fingerprint = forced_fingerprint;
            force dut.lane[2].parser.fingerprint = forced_fingerprint;
            force dut.lane[3].parser.fingerprint = forced_fingerprint;
            $display("note %0.0f ns: every parser's fingerprint is forced to %0d", $realtime, forced_fingerprint);
        end
    end

    // The tick preset is a testbench-only start value of the reference-domain
    // tick. The counter is set to one below it between two reference edges,
    // so the next tick boundary brings it to the preset. The core's tick
    // jumps with it, which is harmless while the table is still empty.
    task automatic preset_tick();
        bit [31:0] value = start_tick - 32'd1;
        realtime   deadline;
        @(negedge clock_reference);
        force dut.registers.tick_counter.tick = value;
        @(negedge clock_reference);
        release dut.registers.tick_counter.tick;
        deadline = $realtime + 1000.0;
        while (dut.core_tick != value && $realtime < deadline)
            #100;
        check(dut.core_tick == value, $sformatf("the core's tick reads %0d after the preset to %0d", dut.core_tick,
                                                value));
    endtask

    // SDRAM reads of each channel, from the window's frame until the traffic has drained
    longint read_window_start [4];
    bit     read_window_open = 1'b0;

    function automatic longint read_bursts(input int channel);
        case (channel)
            0: return sdram0.read_beats / 8;
            1: return sdram1.read_beats / 8;
            2: return sdram2.read_beats / 8;
            default: return sdram3.read_beats / 8;
        endcase
    endfunction

    initial begin : read_window
        wait (traffic_started);
        if (read_window_at >= 0) begin
            #(traffic_start + read_window_at - $realtime);
            for (int c = 0; c < 4; c++)
                read_window_start[c] = read_bursts(c);
            read_window_open = 1'b1;
            $display("note %0.0f ns: SDRAM reads counted from here, reads so far %0d %0d %0d %0d", $realtime,
                     read_window_start[0], read_window_start[1], read_window_start[2], read_window_start[3]);
        end
    end

    task automatic close_read_window();
        longint reads;
        if (read_window_at < 0)
            return;
        check(read_window_open, "the SDRAM read window opened before the traffic drained");
        if (!read_window_open)
            return;
        for (int c = 0; c < 4; c++) begin
            reads = read_bursts(c) - read_window_start[c];
            $display("note %0.0f ns: channel %0d read %0d bursts within the window", $realtime, c, reads);
            check(reads <= read_window_limit, $sformatf("channel %0d read %0d bursts within the window, %0d allowed", c,
                                                        reads, read_window_limit));
        end
        read_window_open = 1'b0;
    endtask
