    // probes of the banks, the crossbar and the hold buffers
    wire [4:0]  probe_misses [4];
    wire [6:0]  probe_waiters [4];
    wire [2:0]  probe_queue [4];
    wire [4:0]  probe_crossbar [4];
    wire        probe_refused [4];
    wire        probe_completed [4];
    wire        probe_head_fill [4];
    wire        probe_line_fill [4];
    wire        probe_visit_accepted [4];
    wire [17:0] probe_visit_set [4];
    wire [31:0] probe_visit_tick [4];
    wire        probe_visit_done [4];
    wire [17:0] probe_done_set [4];
    wire [1:0]  probe_command_op [4];
    wire        probe_trigger [4];
    wire [8:0]  probe_held [4];
    wire [14:0] probe_held_bytes [4];
    wire        probe_short_gap [4];
    wire        probe_received [4];
    wire        probe_released [4];
    wire        probe_stamp [4];
    wire [7:0]  probe_stamp_slot [4];
    wire        probe_verdict [4];
    wire [7:0]  probe_verdict_slot [4];

    function automatic bit [4:0] busy_entries(input bit [47:0] states);
        busy_entries = 5'd0;
        for (int e = 0; e < 16; e++)
            busy_entries += {4'd0, states[3*e +: 3] != 3'd0};
    endfunction

    function automatic bit [6:0] queued_waiters(input bit [47:0] counts);
        queued_waiters = 7'd0;
        for (int e = 0; e < 16; e++)
            queued_waiters += {4'd0, counts[3*e +: 3]};
    endfunction

    genvar long_channel, long_port;
    generate
        for (long_channel = 0; long_channel < 4; long_channel = long_channel + 1) begin : long_bank
            assign probe_misses[long_channel]         = busy_entries(dut.channel[long_channel].bank.entry_state);
            assign probe_waiters[long_channel]        = queued_waiters(dut.channel[long_channel].bank.entry_count);
            assign probe_queue[long_channel]          = dut.channel[long_channel].bank.queue_count;
            assign probe_refused[long_channel]        = dut.channel[long_channel].bank.offer_w
                                                     && !dut.channel[long_channel].bank.accepted_w;
            assign probe_completed[long_channel]      = dut.channel[long_channel].bank.complete_w;
            assign probe_head_fill[long_channel]      = dut.channel[long_channel].bank.head_fill_w;
            assign probe_line_fill[long_channel]      = dut.channel[long_channel].bank.line_fill_w;
            assign probe_visit_accepted[long_channel] = dut.channel[long_channel].bank.visit_accepted;
            assign probe_visit_set[long_channel]      = dut.channel[long_channel].bank.visit_set;
            assign probe_visit_tick[long_channel]     = dut.channel[long_channel].bank.visit_tick;
            assign probe_visit_done[long_channel]     = dut.channel[long_channel].bank.complete_w
                                                     && dut.channel[long_channel].bank.visit_w;
            assign probe_done_set[long_channel]       = dut.channel[long_channel].bank.set_w;
            assign probe_command_op[long_channel]     = dut.channel[long_channel].command_op;
            assign probe_trigger[long_channel]        = dut.channel[long_channel].bank.trigger;
            assign probe_crossbar[long_channel] =
                  {2'd0, dut.channel[long_channel].queues.queue[0].write_pointer
                       - dut.channel[long_channel].queues.queue[0].read_pointer}
                + {2'd0, dut.channel[long_channel].queues.queue[1].write_pointer
                       - dut.channel[long_channel].queues.queue[1].read_pointer}
                + {2'd0, dut.channel[long_channel].queues.queue[2].write_pointer
                       - dut.channel[long_channel].queues.queue[2].read_pointer}
                + {2'd0, dut.channel[long_channel].queues.queue[3].write_pointer
                       - dut.channel[long_channel].queues.queue[3].read_pointer};
        end
        for (long_port = 0; long_port < 4; long_port = long_port + 1) begin : long_lane
            assign probe_held[long_port]         = dut.lane[long_port].hold.frames_held;
            assign probe_held_bytes[long_port]   = dut.lane[long_port].hold.backlog_bytes;
            assign probe_short_gap[long_port]    = dut.lane[long_port].hold.short_gap;
            assign probe_received[long_port]     = dut.lane[long_port].rx_status_valid
                                                && dut.lane[long_port].rx_status_ready
                                                && dut.lane[long_port].rx_status_code == 3'd0;
            assign probe_released[long_port]     = dut.lane[long_port].hold.release_valid;
            assign probe_stamp[long_port]        = dut.lane[long_port].request_stamp;
            assign probe_stamp_slot[long_port]   = dut.lane[long_port].request[196:189];
            assign probe_verdict[long_port]      = dut.merged_verdict_valid[long_port];
            assign probe_verdict_slot[long_port] = dut.merged_verdict_slot_flat[8*long_port +: 8];
        end
    endgenerate

    // preload through the SDRAM models' backdoor
    string      preload_path [4] = '{"", "", "", ""};
    int         preload_step [4] = '{0, 0, 0, 0};
    bit [511:0] preload_tail [4][$];

    task automatic read_preload_line(input string line);
        string kind;
        string path;
        int    channel;
        if ($sscanf(line, "%s %d %s", kind, channel, path) != 3 || channel < 0 || channel > 3)
            $fatal(1, "bad stimulus line: %s", line);
        preload_path[channel] = path;
    endtask

    task automatic backdoor_write(input int channel, input bit [19:0] slot, input bit [511:0] record);
        case (channel)
            0: sdram0.write_record(slot, record);
            1: sdram1.write_record(slot, record);
            2: sdram2.write_record(slot, record);
            default: sdram3.write_record(slot, record);
        endcase
    endtask

    task automatic backdoor_read(input int channel, input bit [19:0] slot, output bit [511:0] record);
        case (channel)
            0: sdram0.read_record(slot, record);
            1: sdram1.read_record(slot, record);
            2: sdram2.read_record(slot, record);
            default: sdram3.read_record(slot, record);
        endcase
    endtask

    task automatic load_preload(input int channel);
        bit [511:0] image [int];
        int         slots = 1 << register_setting("TABLE_BITS", 20);

        $readmemh(preload_path[channel], image);
        if (image.size() != slots) begin
            fail($sformatf("preload %s holds %0d records, the table has %0d slots", preload_path[channel],
                           image.size(), slots));
            return;
        end
        for (int slot = 0; slot < slots; slot++)
            backdoor_write(channel, slot[19:0], image[slot]);

        // the last heads are kept, to show when traffic starts that no zero write of the clear followed the load
        for (int slot = slots - 64; slot < slots; slot += 4)
            preload_tail[channel].push_back(image[slot]);
        image.delete();
        $fdisplay(trace_file, "preload %0d %s", channel, preload_path[channel]);
        $display("note %0.0f ns: channel %0d preloaded from %s, %0d records", $realtime, channel,
                 preload_path[channel], slots);
    endtask

    task automatic check_preload_tail(input int channel);
        bit [511:0] record;
        int         slots = 1 << register_setting("TABLE_BITS", 20);
        int         index = 0;
        bit         kept = 1'b1;
        for (int slot = slots - 64; slot < slots; slot += 4) begin
            backdoor_read(channel, slot[19:0], record);
            if (record[511:256] != preload_tail[channel][index][511:256])
                kept = 1'b0;
            index++;
        end
        check(kept, $sformatf("channel %0d keeps the preloaded heads of its last 16 sets", channel));
    endtask

    // The clear's zero writes are cut to the last 64 sets, because at full
    // size they take 16 ms, nearly half an hour of simulation. The position
    // of the scanner's zero writes is moved once the bank's clear trigger,
    // which restarts them, has fallen with the channel up. Every record of
    // the table, and so every head half, is written by the preload before
    // anything reads the table, so the memory ends the same as after a
    // whole clear. +full_clear keeps the whole clear.
    bit shorten_clear = 1'b1;

    initial
        if ($test$plusargs("full_clear"))
            shorten_clear = 1'b0;

    task automatic skip_zero_writes(input int channel);
        bit [17:0] position = 18'((1 << (register_setting("TABLE_BITS", 20) - 2)) - 64);
        @(negedge dut.clock_core);
        if (probe_trigger[channel])
            return;
        case (channel)
            0: dut.channel[0].bank.wheel.zero_set = position;
            1: dut.channel[1].bank.wheel.zero_set = position;
            2: dut.channel[2].bank.wheel.zero_set = position;
            default: dut.channel[3].bank.wheel.zero_set = position;
        endcase
        $display("note %0.0f ns: channel %0d clears from set %0d on, the preload writes the sets below", $realtime,
                 channel, position);
    endtask

    // The load waits for the first read after the clear that the enable
    // starts. Every zero write of the clear was queued ahead of that read and
    // the channel runs its commands in order, and the bank's caches stay
    // empty until the read returns.
    always @(posedge dut.clock_core) begin : preload_steps
        for (int c = 0; c < 4; c++) begin
            if (preload_path[c] == "")
                continue;
            case (preload_step[c])
                0: if (dut.clear_start[4*c])
                    preload_step[c] = 1;
                1: if (clearing[c] && !probe_trigger[c]) begin
                    if (shorten_clear && register_setting("TABLE_BITS", 20) > 8) begin
                        automatic int channel = c;
                        fork
                            skip_zero_writes(channel);
                        join_none
                    end
                    preload_step[c] = 2;
                end
                2: if (!clearing[c]) begin
                    $display("note %0.0f ns: channel %0d ends its clear", $realtime, c);
                    preload_step[c] = 3;
                end
                3: if (command_taken[c] && probe_command_op[c] != 2'd2) begin
                    check(probe_command_op[c] == 2'd0,
                          $sformatf("channel %0d: the first command after the clear is a read", c));
                    load_preload(c);
                    preload_step[c] = 4;
                end
                default: ;
            endcase
        end
    end

    initial begin : preload_watch
        realtime deadline;
        wait (stimulus_loaded);
        for (int c = 0; c < 4; c++) begin
            if (preload_path[c] == "")
                continue;
            deadline = $realtime + 2.0e6 + 200.0 * (1 << register_setting("TABLE_BITS", 20));
            while (preload_step[c] != 4 && $realtime < deadline)
                #1000;
            if (preload_step[c] != 4)
                fail($sformatf("channel %0d was never preloaded (step %0d)", c, preload_step[c]));
        end
        wait (traffic_started);
        for (int c = 0; c < 4; c++)
            if (preload_step[c] == 4)
                check_preload_tail(c);
    end

    // scanner visits for the model, with the expiries the bank counted
    int      visit_ticks [4][int];
    bit      visit_reported [4] = '{0, 0, 0, 0};
    int      visit_set [4];
    int      visit_tick [4];
    longint  visits_seen = 0;
    bit      visits_closed = 1'b0;

    always @(posedge dut.clock_core) begin : visit_probe
        for (int c = 0; c < 4; c++) begin
            if (visit_reported[c]) begin
                $fdisplay(trace_file, "visit %0d %0d %0d %0d", c, visit_set[c], visit_tick[c],
                          dut.event_expired[3*c +: 3]);
                visits_seen++;
                if (visits_closed)
                    fail($sformatf("channel %0d visited set %0d while the counters were read", c, visit_set[c]));
            end
            visit_reported[c] = 1'b0;
            if (dut.reset_core)
                continue;
            if (probe_visit_accepted[c])
                visit_ticks[c][probe_visit_set[c]] = probe_visit_tick[c];
            if (probe_visit_done[c]) begin
                if (visit_ticks[c].exists(probe_done_set[c])) begin
                    visit_reported[c] = 1'b1;
                    visit_set[c] = probe_done_set[c];
                    visit_tick[c] = visit_ticks[c][probe_done_set[c]];
                    visit_ticks[c].delete(probe_done_set[c]);
                end else begin
                    fail($sformatf("channel %0d completed a visit of set %0d that the scanner never issued", c,
                                   probe_done_set[c]));
                end
            end
        end
    end

    // added latency, and the delay from a request to its verdict
    real     latency_top = 0.0;
    int      latency_top_port = -1;
    int      latency_top_seq = -1;
    realtime latency_top_sent = 0.0;
    real     delay_top = 0.0;
    int      delay_top_port = -1;
    int      delay_top_seq = -1;
    realtime stamp_time [4][256];
    real     window_port_latency [4] = '{0.0, 0.0, 0.0, 0.0};
    real     window_port_delay [4] = '{0.0, 0.0, 0.0, 0.0};

    function automatic void note_latency(input int port, input int seq, input realtime sent, input realtime started);
        real added = started - sent;
        if (added > latency_top) begin
            latency_top = added;
            latency_top_port = port;
            latency_top_seq = seq;
            latency_top_sent = sent;
        end
        if (added > window_port_latency[port])
            window_port_latency[port] = added;
    endfunction

    always @(posedge dut.clock_core) begin : verdict_delay
        real delay;
        for (int p = 0; p < 4; p++) begin
            if (dut.reset_core)
                continue;
            if (probe_verdict[p] && stamp_time[p][probe_verdict_slot[p]] >= 0.0) begin
                delay = $realtime - stamp_time[p][probe_verdict_slot[p]];
                stamp_time[p][probe_verdict_slot[p]] = -1.0;
                if (delay > window_port_delay[p])
                    window_port_delay[p] = delay;
                if (delay > delay_top) begin
                    delay_top = delay;
                    delay_top_port = p;
                    delay_top_seq = slot_seq[p][probe_verdict_slot[p]];
                end
            end
            if (probe_stamp[p])
                stamp_time[p][probe_stamp_slot[p]] = $realtime;
        end
    end

    initial
        for (int p = 0; p < 4; p++)
            for (int s = 0; s < 256; s++)
                stamp_time[p][s] = -1.0;

    // per-window figures
    real     window_ns = 1.0e6;
    int      window_file = 0;
    int      window_index = 0;

    longint  window_core_cycles;
    longint  window_sdram_cycles;
    longint  commands_total [4] = '{0, 0, 0, 0};
    longint  window_commands [4];
    longint  window_backlog_sum [4];
    longint  window_backlog_max [4];
    longint  window_busy [4];
    longint  busy_total [4] = '{0, 0, 0, 0};
    longint  sdram_cycles_total = 0;
    longint  busy_until [4] = '{0, 0, 0, 0};
    longint  sdram_cycle = 0;
    longint  last_reads [4];
    longint  last_writes [4];
    longint  last_refreshes [4];
    longint  last_activates [4];
    longint  first_refreshes [4];

    int      window_queue_max [4];
    int      window_crossbar_max [4];
    longint  window_misses_sum [4];
    int      window_misses_max [4];
    longint  window_waiters_sum [4];
    int      window_waiters_max [4];
    longint  window_refusals [4];
    longint  window_operations [4];
    longint  window_head_fills [4];
    longint  window_line_fills [4];
    int      misses_top [4] = '{0, 0, 0, 0};
    int      waiters_top [4] = '{0, 0, 0, 0};
    longint  refusals_total [4] = '{0, 0, 0, 0};

    longint  window_received [4];
    longint  window_released [4];
    int      window_held_max [4];
    longint  window_held_sum [4];
    int      window_held_bytes_max [4];
    longint  window_short_gap [4];

    function automatic longint sdram_count(input int channel, input int which);
        case (channel)
            0: return which == 0 ? sdram0.read_beats : which == 1 ? sdram0.write_beats
                    : which == 2 ? sdram0.refresh_count : sdram0.activate_count;
            1: return which == 0 ? sdram1.read_beats : which == 1 ? sdram1.write_beats
                    : which == 2 ? sdram1.refresh_count : sdram1.activate_count;
            2: return which == 0 ? sdram2.read_beats : which == 1 ? sdram2.write_beats
                    : which == 2 ? sdram2.refresh_count : sdram2.activate_count;
            default: return which == 0 ? sdram3.read_beats : which == 1 ? sdram3.write_beats
                    : which == 2 ? sdram3.refresh_count : sdram3.activate_count;
        endcase
    endfunction

    // Channel load from the memory pins, as the derivation counts it. Each access is charged the least
    // spacing from its first column command to that of the next access, as if the stream were queued
    // back to back, and an AUTO REFRESH between two accesses charges the first one its same-bank spacing
    // plus tRFC. The board counts the memory clock edges that carry a word on the data lines.
    localparam int RFC_CYCLES = 9;
    localparam int LOAD_FIELDS = 20;
    localparam int LOAD_CYCLES = 0;
    localparam int LOAD_READ_BUS = 1;
    localparam int LOAD_WRITE_BUS = 2;
    localparam int LOAD_ACTIVATES = 3;
    localparam int LOAD_READS = 4;
    localparam int LOAD_WRITES = 5;
    localparam int LOAD_PRECHARGES = 6;
    localparam int LOAD_REFRESHES = 7;
    localparam int LOAD_OTHER = 8;
    localparam int LOAD_ACCESSES = 9;
    localparam int LOAD_COST = 10;
    localparam int LOAD_DATA = 11;
    localparam int LOAD_TURNAROUND = 12;
    localparam int LOAD_BANK = 13;
    localparam int LOAD_REFRESH = 14;
    localparam int LOAD_SAME_BANK = 15;
    localparam int LOAD_READ_TO_WRITE = 16;
    localparam int LOAD_WRITE_TO_READ = 17;
    localparam int LOAD_BACK_TO_BACK = 18;
    localparam int LOAD_CLOSER = 19;

    string   load_names [LOAD_FIELDS] = '{"sdram_cycles", "read_bus_cycles", "write_bus_cycles", "activates", "reads",
                                          "writes", "precharges", "refreshes", "other_commands", "accesses",
                                          "access_cycles", "data_cycles", "turnaround_idle", "bank_idle",
                                          "refresh_idle", "same_bank", "read_to_write", "write_to_read",
                                          "back_to_back", "closer"};
    longint  load_window [4][LOAD_FIELDS];
    longint  load_total [4][LOAD_FIELDS];
    longint  load_last_read_bus [4];
    longint  load_last_write_bus [4];
    int      load_file = 0;

    longint  load_cycle = 0;
    bit      load_previous [4] = '{0, 0, 0, 0};
    bit      load_second [4] = '{0, 0, 0, 0};
    bit      load_write [4];
    bit      load_line [4];
    bit      load_refreshed [4] = '{0, 0, 0, 0};
    bit [1:0] load_bank [4];
    longint  load_first_column [4];

    function automatic longint board_count(input int channel, input bit write);
        case (channel)
            0: return write ? board0.write_cycles : board0.read_cycles;
            1: return write ? board1.write_cycles : board1.read_cycles;
            2: return write ? board2.write_cycles : board2.read_cycles;
            default: return write ? board3.write_cycles : board3.read_cycles;
        endcase
    endfunction

    function automatic int access_spacing(input bit write, input bit line, input bit same_bank, input bit next_write);
        int data = line ? 16 : 8;
        if (same_bank)
            return data + (write ? 7 : 6);
        return !write && next_write ? data + 4 : data;
    endfunction

    function automatic void load_add(input int channel, input int field, input longint amount);
        load_window[channel][field] += amount;
        load_total[channel][field] += amount;
    endfunction

    function automatic void open_load_window();
        for (int c = 0; c < 4; c++) begin
            for (int f = 0; f < LOAD_FIELDS; f++)
                load_window[c][f] = 0;
            load_last_read_bus[c] = board_count(c, 1'b0);
            load_last_write_bus[c] = board_count(c, 1'b1);
        end
    endfunction

    function automatic void close_load_window(input real end_us, input int sending);
        for (int c = 0; c < 4; c++) begin
            load_window[c][LOAD_READ_BUS] = board_count(c, 1'b0) - load_last_read_bus[c];
            load_window[c][LOAD_WRITE_BUS] = board_count(c, 1'b1) - load_last_write_bus[c];
            load_total[c][LOAD_READ_BUS] += load_window[c][LOAD_READ_BUS];
            load_total[c][LOAD_WRITE_BUS] += load_window[c][LOAD_WRITE_BUS];
            $fwrite(load_file, "window %0d end_us=%0.1f sending=%0d channel=%0d", window_index, end_us, sending, c);
            for (int f = 0; f < LOAD_FIELDS; f++)
                $fwrite(load_file, " %s=%0d", load_names[f], load_window[c][f]);
            $fwrite(load_file, "\n");
        end
        $fflush(load_file);
    endfunction

    initial begin : load_output
        wait (stimulus_loaded);
        load_file = $fopen($sformatf("%s/sdram_load", output_path), "w");
        if (load_file == 0)
            $fatal(1, "cannot write %s/sdram_load", output_path);
    end

    function automatic void open_window();
        window_core_cycles = 0;
        window_sdram_cycles = 0;
        for (int c = 0; c < 4; c++) begin
            window_commands[c] = 0;
            window_backlog_sum[c] = 0;
            window_backlog_max[c] = 0;
            window_busy[c] = 0;
            last_reads[c] = sdram_count(c, 0);
            last_writes[c] = sdram_count(c, 1);
            last_refreshes[c] = sdram_count(c, 2);
            last_activates[c] = sdram_count(c, 3);
            window_queue_max[c] = 0;
            window_crossbar_max[c] = 0;
            window_misses_sum[c] = 0;
            window_misses_max[c] = 0;
            window_waiters_sum[c] = 0;
            window_waiters_max[c] = 0;
            window_refusals[c] = 0;
            window_operations[c] = 0;
            window_head_fills[c] = 0;
            window_line_fills[c] = 0;
            window_received[c] = 0;
            window_released[c] = 0;
            window_held_max[c] = 0;
            window_held_sum[c] = 0;
            window_held_bytes_max[c] = 0;
            window_short_gap[c] = 0;
            window_port_latency[c] = 0.0;
            window_port_delay[c] = 0.0;
        end
        open_load_window();
    endfunction

    function automatic real mean(input longint sum, input longint count);
        return count == 0 ? 0.0 : real'(sum) / real'(count);
    endfunction

    function automatic void close_window();
        real end_us = ($realtime - traffic_start) / 1000.0;
        int  sending = senders_done != 4;
        for (int c = 0; c < 4; c++) begin
            $fwrite(window_file, "window %0d end_us=%0.1f sending=%0d channel=%0d core_cycles=%0d sdram_cycles=%0d ",
                    window_index, end_us, sending, c, window_core_cycles, window_sdram_cycles);
            $fwrite(window_file, "busy_cycles=%0d read_words=%0d write_words=%0d activates=%0d refreshes=%0d ",
                    window_busy[c], sdram_count(c, 0) - last_reads[c], sdram_count(c, 1) - last_writes[c],
                    sdram_count(c, 3) - last_activates[c], sdram_count(c, 2) - last_refreshes[c]);
            $fwrite(window_file, "commands=%0d backlog_max=%0d backlog_mean=%0.3f queue_max=%0d crossbar_max=%0d ",
                    window_commands[c], window_backlog_max[c], mean(window_backlog_sum[c], window_sdram_cycles),
                    window_queue_max[c], window_crossbar_max[c]);
            $fwrite(window_file, "misses_max=%0d misses_mean=%0.3f waiters_max=%0d waiters_mean=%0.3f ",
                    window_misses_max[c], mean(window_misses_sum[c], window_core_cycles), window_waiters_max[c],
                    mean(window_waiters_sum[c], window_core_cycles));
            $fwrite(window_file, "refusals=%0d operations=%0d head_fills=%0d line_fills=%0d\n", window_refusals[c],
                    window_operations[c], window_head_fills[c], window_line_fills[c]);
        end
        for (int p = 0; p < 4; p++) begin
            $fwrite(window_file, "window %0d end_us=%0.1f sending=%0d port=%0d received=%0d released=%0d ",
                    window_index, end_us, sending, p, window_received[p], window_released[p]);
            $fwrite(window_file, "held_max=%0d held_mean=%0.3f held_bytes_max=%0d short_gap_cycles=%0d ",
                    window_held_max[p], mean(window_held_sum[p], window_core_cycles), window_held_bytes_max[p],
                    window_short_gap[p]);
            $fwrite(window_file, "latency_max_ns=%0.0f verdict_delay_max_ns=%0.0f\n", window_port_latency[p],
                    window_port_delay[p]);
        end
        $fflush(window_file);
        close_load_window(end_us, sending);
        window_index++;
    endfunction

    initial begin : windows
        real window_us;
        if ($value$plusargs("window_us=%f", window_us))
            window_ns = 1000.0 * window_us;
        wait (stimulus_loaded);
        window_file = $fopen($sformatf("%s/windows", output_path), "w");
        if (window_file == 0)
            $fatal(1, "cannot write %s/windows", output_path);
        wait (traffic_started);
        for (int c = 0; c < 4; c++)
            first_refreshes[c] = sdram_count(c, 2);
        open_window();
        forever begin
            #(window_ns);
            if (visits_closed)
                break;
            close_window();
            open_window();
        end
    end

    // A cycle of a memory is busy from an ACTIVATE until its bank has
    // precharged, and for tRFC after an AUTO REFRESH. The four memory clocks
    // are copies of one clock behind equal traces.
    function automatic longint later(input longint first, input longint second);
        return first > second ? first : second;
    endfunction

    always @(posedge memory_clock[0]) begin : sdram_occupancy
        longint backlog;
        sdram_cycle++;
        if (traffic_started && !visits_closed) begin
            window_sdram_cycles++;
            sdram_cycles_total++;
        end
        for (int c = 0; c < 4; c++) begin
            case ({memory_ras_n[c], memory_cas_n[c], memory_we_n[c]})
                3'b011, 3'b010: busy_until[c] = later(busy_until[c], sdram_cycle + 3);
                3'b101:         busy_until[c] = later(busy_until[c], sdram_cycle + 11);
                3'b100:         busy_until[c] = later(busy_until[c], sdram_cycle + 12);
                3'b001:         busy_until[c] = later(busy_until[c], sdram_cycle + 9);
                default: ;
            endcase
            if (traffic_started && !visits_closed) begin
                if (sdram_cycle < busy_until[c]) begin
                    window_busy[c]++;
                    busy_total[c]++;
                end
                backlog = commands_total[c] - sdram_count(c, 3);
                window_backlog_sum[c] += backlog;
                if (backlog > window_backlog_max[c])
                    window_backlog_max[c] = backlog;
            end
        end
    end

    always @(posedge memory_clock[0]) begin : sdram_load_count
        bit counting;
        load_cycle++;
        counting = traffic_started && !visits_closed;
        for (int c = 0; c < 4; c++) begin
            bit [2:0] command;
            command = {memory_ras_n[c], memory_cas_n[c], memory_we_n[c]};
            if (counting) begin
                load_add(c, LOAD_CYCLES, 1);
                case (command)
                    3'b011: load_add(c, LOAD_ACTIVATES, 1);
                    3'b101: load_add(c, LOAD_READS, 1);
                    3'b100: load_add(c, LOAD_WRITES, 1);
                    3'b010: load_add(c, LOAD_PRECHARGES, 1);
                    3'b001: load_add(c, LOAD_REFRESHES, 1);
                    3'b111: ;
                    default: load_add(c, LOAD_OTHER, 1);
                endcase
            end
            if (command == 3'b001)
                load_refreshed[c] = 1'b1;

            // A10 low marks the first burst of a line, whose second burst follows with A10 high
            if (command == 3'b101 || command == 3'b100) begin
                bit write;
                write = command == 3'b100;
                if (load_second[c])
                    load_second[c] = 1'b0;
                else begin
                    if (load_previous[c] && counting) begin
                        int  data;
                        int  spacing;
                        int  rule;
                        bit  same_bank;
                        same_bank = memory_bank[c] == load_bank[c];
                        data = load_line[c] ? 16 : 8;
                        spacing = access_spacing(load_write[c], load_line[c], same_bank, write);
                        rule = load_refreshed[c] ? access_spacing(load_write[c], load_line[c], 1'b1, write) + RFC_CYCLES
                                                 : spacing;
                        load_add(c, LOAD_COST, rule);
                        load_add(c, LOAD_DATA, data);
                        load_add(c, same_bank ? LOAD_BANK : LOAD_TURNAROUND, spacing - data);
                        load_add(c, LOAD_REFRESH, rule - spacing);
                        load_add(c, LOAD_SAME_BANK, same_bank);
                        load_add(c, LOAD_READ_TO_WRITE, !load_write[c] && write);
                        load_add(c, LOAD_WRITE_TO_READ, load_write[c] && !write);
                        load_add(c, LOAD_BACK_TO_BACK, load_cycle - load_first_column[c] == rule);
                        if (load_cycle - load_first_column[c] < rule) begin
                            if (load_total[c][LOAD_CLOSER] < 5)
                                $display("note %0.0f ns: channel %0d access %0d cycles after the previous, the access costs give %0d",
                                         $realtime, c, load_cycle - load_first_column[c], rule);
                            load_add(c, LOAD_CLOSER, 1);
                        end
                    end
                    if (counting)
                        load_add(c, LOAD_ACCESSES, 1);
                    load_previous[c] = 1'b1;
                    load_write[c] = write;
                    load_line[c] = !memory_address[c][10];
                    load_second[c] = !memory_address[c][10];
                    load_bank[c] = memory_bank[c];
                    load_first_column[c] = load_cycle;
                    load_refreshed[c] = 1'b0;
                end
            end
        end
    end

    always @(posedge dut.clock_core) begin : occupancy
        for (int c = 0; c < 4; c++) begin
            if (command_taken[c]) begin
                commands_total[c]++;
                window_commands[c]++;
            end
        end
        if (traffic_started && !visits_closed && !dut.reset_core) begin
            window_core_cycles++;
            for (int c = 0; c < 4; c++) begin
                window_misses_sum[c] += probe_misses[c];
                if (probe_misses[c] > window_misses_max[c])
                    window_misses_max[c] = probe_misses[c];
                if (probe_misses[c] > misses_top[c])
                    misses_top[c] = probe_misses[c];
                window_waiters_sum[c] += probe_waiters[c];
                if (probe_waiters[c] > window_waiters_max[c])
                    window_waiters_max[c] = probe_waiters[c];
                if (probe_waiters[c] > waiters_top[c])
                    waiters_top[c] = probe_waiters[c];
                if (probe_queue[c] > window_queue_max[c])
                    window_queue_max[c] = probe_queue[c];
                if (probe_crossbar[c] > window_crossbar_max[c])
                    window_crossbar_max[c] = probe_crossbar[c];
                window_refusals[c] += probe_refused[c];
                refusals_total[c] += probe_refused[c];
                window_operations[c] += probe_completed[c];
                window_head_fills[c] += probe_head_fill[c];
                window_line_fills[c] += probe_line_fill[c];
            end
            for (int p = 0; p < 4; p++) begin
                window_held_sum[p] += probe_held[p];
                if (probe_held[p] > window_held_max[p])
                    window_held_max[p] = probe_held[p];
                if (probe_held_bytes[p] > window_held_bytes_max[p])
                    window_held_bytes_max[p] = probe_held_bytes[p];
                window_short_gap[p] += probe_short_gap[p];
                window_received[p] += probe_received[p];
                window_released[p] += probe_released[p];
            end
        end
    end

    // The expiry count is read without waiting for every context to expire.
    // The model follows the traced visits instead, and the scanner is slowed
    // to one visit per 65,535 core cycles, so none lands while the counters
    // are read.
    task automatic close_visits(inout real tail_ns);
        realtime deadline;
        write_register("SCAN_INTERVAL", 65535);
        $fdisplay(record_file, "# register %0d SCAN_INTERVAL 0x0000ffff", longint'($realtime));
        deadline = $realtime + 50000.0;
        while (dut.config_scan_interval != 16'hffff && $realtime < deadline)
            #100;
        check(dut.config_scan_interval == 16'hffff, "the slowed scan interval reaches the core");
        #20000;
        close_window();
        visits_closed = 1'b1;
        tail_ns = 0.0;
        $display("note %0.0f ns: the counters are read without the expiry wait, after %0d traced visits",
                 $realtime, visits_seen);
        report_long_run();
    endtask

    task automatic report_long_run();
        for (int c = 0; c < 4; c++)
            $display("long channel %0d: busy %0.1f %%, %0d refreshes, misses at most %0d, waiters at most %0d, %0d refusals",
                     c, 100.0 * mean(busy_total[c], sdram_cycles_total), sdram_count(c, 2) - first_refreshes[c],
                     misses_top[c], waiters_top[c], refusals_total[c]);
        for (int c = 0; c < 4; c++)
            $display("long channel %0d load: data bus %0.1f %%, command slots %0.1f %%, access cost %0.1f %% over %0d accesses, %0d closer than the access costs",
                     c, 100.0 * mean(load_total[c][LOAD_READ_BUS] + load_total[c][LOAD_WRITE_BUS], load_total[c][LOAD_CYCLES]),
                     100.0 * mean(load_total[c][LOAD_ACTIVATES] + load_total[c][LOAD_READS] + load_total[c][LOAD_WRITES]
                                  + load_total[c][LOAD_PRECHARGES] + load_total[c][LOAD_REFRESHES]
                                  + load_total[c][LOAD_OTHER], load_total[c][LOAD_CYCLES]),
                     100.0 * mean(load_total[c][LOAD_COST], load_total[c][LOAD_CYCLES]), load_total[c][LOAD_ACCESSES],
                     load_total[c][LOAD_CLOSER]);
        $display("long latency: worst %0.0f ns, port %0d seq %0d sent at %0.0f ns", latency_top, latency_top_port,
                 latency_top_seq, latency_top_sent);
        $display("long verdict delay: worst %0.0f ns, port %0d seq %0d", delay_top, delay_top_port, delay_top_seq);
    endtask
`include "verdict_probe.svh"
