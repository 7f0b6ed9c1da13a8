    // A RESET write goes with the frame after it in the stimulus and with
    // every frame planned to start before the write's release, and these are
    // sent at their planned distances from that frame while the write is timed
    // against it. Without probes a core reset must catch each of its frames
    // before the frame's reception ends, so that none may leave, and a channel
    // reset takes one frame a port, because the counters of a port cannot
    // tell two verdicts apart.

    realtime qspi_last_rise = 0.0;

    always @(posedge qspi_clock)
        qspi_last_rise = $realtime;

    // the SDRAM models of the channels in reset
    task automatic allow_refresh_lapse(input [3:0] channels, input bit allowed);
        if (channels[0])
            sdram0.allow_refresh_lapse(allowed);
        if (channels[1])
            sdram1.allow_refresh_lapse(allowed);
        if (channels[2])
            sdram2.allow_refresh_lapse(allowed);
        if (channels[3])
            sdram3.allow_refresh_lapse(allowed);
    endtask

    // the frame that each reset line comes before, by port and index
    int reset_port [$];
    int reset_index [$];

    task automatic find_reset_frames();
        int    file;
        string line;
        string kind;
        int    port;
        int    waiting = 0;
        int    count [4] = '{0, 0, 0, 0};

        file = $fopen(stimulus_path, "r");
        if (file == 0)
            $fatal(1, "cannot open stimulus %s", stimulus_path);
        while ($fgets(line, file)) begin
            if ($sscanf(line, "%s", kind) != 1)
                continue;
            if (kind == "reset") begin
                waiting++;
            end else if (kind == "frame") begin
                void'($sscanf(line, "%s %d", kind, port));
                if (waiting > 1)
                    $fatal(1, "the netlist run takes one RESET write before a frame");
                if (waiting == 1) begin
                    reset_port.push_back(port);
                    reset_index.push_back(count[port]);
                end
                waiting = 0;
                count[port]++;
            end
        end
        $fclose(file);
        if (reset_port.size() != resets.size())
            $fatal(1, "%0d reset lines, %0d with a frame after them", resets.size(), reset_port.size());
        foreach (resets[i])
            if (resets[i].value & ~32'h1f)
                $fatal(1, "the netlist run takes core and channel resets only, not RESET 0x%03h", resets[i].value);
    endtask

    function automatic reset_event reset_with(input frame_entry frame);
        foreach (reset_port[i])
            if (reset_port[i] == frame.port && reset_index[i] == frame.index)
                return resets[i];
        return null;
    endfunction

    // the write's first rising QSPI edge follows the select by the setup time
    // and its last by thirteen clock periods more
    function automatic real write_ns();
        return host.SELECT_SETUP_NS + 13 * (host.low_ns + host.high_ns);
    endfunction

    function automatic longint planned_release(input reset_event entry);
        return (entry.effect_ns >= 0 ? entry.effect_ns : entry.at_ns + longint'(write_ns())) + entry.length_ns;
    endfunction

    function automatic realtime reception_end(input frame_entry frame);
        return frame.start_time + 8.0 * (frame.data.size() + 12);
    endfunction

    function automatic void check_epoch_ticks();
        int timeout_ticks = register_setting("TIMEOUT", 1000);
        check(request_tick - epoch_tick + 2 < timeout_ticks,
              $sformatf("the traffic from tick %0d to %0d stays within the timeout of %0d ticks", epoch_tick,
                        request_tick, timeout_ticks));
    endfunction

    task automatic send_at(input frame_entry frame, input realtime at);
        if ($realtime < at)
            #(at - $realtime);
        wait_port_idle(frame.port);
        frame.start_time = $realtime;
        frame.queued = 1'b1;
        send_frame_on_port(frame);
    endtask

    task automatic run_reset(input reset_event entry, input frame_entry group [$]);
        frame_entry anchor = group[0];
        bit         core = entry.value[0];
        bit [3:0]   channels = core ? 4'hf : entry.value[4:1];
        int         ports_used [4] = '{0, 0, 0, 0};
        int         sent_before [4];
        real        lead_ns;
        realtime    start;
        realtime    effect;
        realtime    deadline;
        bit [31:0]  value;
        bit [31:0]  words [];
        bit         cleared;

        foreach (group[k])
            ports_used[group[k].port]++;
        if (!core)
            foreach (ports_used[q])
                if (ports_used[q] > 1)
                    $fatal(1, "a channel reset of the netlist run takes one frame a port, port %0d has %0d", q,
                           ports_used[q]);

        // passed frames gone, and the epoch closed with its counters
        deadline = $realtime + 200000.0;
        while (!departed() && $realtime < deadline)
            #1000;
        check(departed(), $sformatf("every passed frame left before the RESET 0x%03h write", entry.value));
        for (int q = 0; q < 4; q++) begin
            wait_port_idle(q);
            sent_before[q] = departures[q].size();
        end
        if (core) begin
            expire_and_read_counters();
            write_late_register("TICK_PERIOD", register_setting("TICK_PERIOD", 25000));
            write_late_register("SCAN_INTERVAL", register_setting("SCAN_INTERVAL", 352));
            host.read_register(16'h0180 + 16'(16 * anchor.port), value);
            check(value != 0, $sformatf("RX_FRAMES of port %0d reads %0d before the core reset", anchor.port, value));
        end

        // frames at their planned distances, the write timed against the first
        host.read_register(TICK_ADDRESS, request_tick);
        lead_ns = entry.effect_ns >= 0 ? entry.effect_ns - entry.at_ns : write_ns();
        start = $realtime + 1000.0 + (lead_ns < write_ns() ? write_ns() - lead_ns : 0.0);
        effect = start + lead_ns;
        allow_refresh_lapse(channels, 1'b1);
        foreach (group[k]) begin
            automatic frame_entry member = group[k];
            automatic realtime at = start + (member.planned_ns - anchor.planned_ns);
            fork
                send_at(member, at);
            join_none
        end
        #(effect - write_ns() - $realtime);
        write_register("RESET", entry.value);
        check(qspi_last_rise > effect - 0.5 && qspi_last_rise < effect + 0.5,
              $sformatf("RESET 0x%03h took effect at %0.1f ns, planned for %0.1f ns", entry.value, qspi_last_rise,
                        effect));
        effect = qspi_last_rise;
        $display("note %0.0f ns: RESET 0x%03h takes effect", effect, entry.value);
        foreach (group[k])
            if (group[k].queued && reception_end(group[k]) > effect - 2000.0 && reception_end(group[k]) < effect + 2000.0)
                $display("note %0.0f ns: port %0d frame %0d ends %0.0f ns from the RESET write", $realtime,
                         group[k].port, group[k].index, reception_end(group[k]) - effect);

        // A core reset clears the counters and loses the frames held in the
        // core, so the model follows a new epoch from here.
        if (core) begin
            epoch++;
            open_epoch();
            for (int q = 0; q < 4; q++)
                next_seq[q] = 0;
            $display("note %0.0f ns: core reset, the model follows epoch %0d from here", $realtime, epoch);
        end

        // the domains in reset, as the registers show them
        read_register("STATUS", value);
        check(!value[0], $sformatf("STATUS shows no tracking during RESET 0x%03h, STATUS 0x%08h", entry.value, value));
        if (core) begin
            check(value[11:8] == 4'h0,
                  $sformatf("STATUS shows the receive sides held during the core reset, STATUS 0x%08h", value));
            host.read_register(16'h0180 + 16'(16 * anchor.port), value);
            check(value == 0, $sformatf("RX_FRAMES of port %0d reads %0d during the core reset", anchor.port, value));
        end else begin
            check((value[7:4] & entry.value[4:1]) == 4'h0,
                  $sformatf("STATUS shows channels %b not ready during their reset, STATUS 0x%08h", entry.value[4:1],
                            value));
        end
        if ($realtime > effect + entry.length_ns)
            $display("note %0.0f ns: the reset lasts %0.0f ns longer than planned, for its register reads", $realtime,
                     $realtime - effect - entry.length_ns);
        else
            #(effect + entry.length_ns - $realtime);
        write_register("RESET", 0);

        // every channel tracks again and every receive clock is present
        deadline = $realtime + 1.0e6 + 200.0 * (1 << (register_setting("TABLE_BITS", 20) - 2));
        do begin
            #5000;
            read_register("STATUS", value);
        end while ((!value[0] || value[7:4] != 4'hf || value[11:8] != 4'hf) && $realtime < deadline);
        check(value[0] && value[7:4] == 4'hf && value[11:8] == 4'hf,
              $sformatf("STATUS shows tracking, every channel ready and every receive clock present within 1 ms of RESET 0x%03h, STATUS 0x%08h",
                        entry.value, value));
        allow_refresh_lapse(channels, 1'b0);
        $display("note %0.0f ns: tracking again %0.1f us after the release", $realtime,
                 ($realtime - effect - entry.length_ns) / 1000.0);

        if (core) begin
            // no caught frame is judged or leaves
            foreach (group[k])
                check(reception_end(group[k]) > effect,
                      $sformatf("port %0d frame %0d is still arriving when the core reset takes effect, it ends %0.0f ns from the write",
                                group[k].port, group[k].index, reception_end(group[k]) - effect));
            for (int q = 0; q < 4; q++) begin
                host.read_burst(16'h0100 + 16'(16 * q), words, 16);
                cleared = 1'b1;
                for (int r = 0; r < 16; r++) begin
                    verdict_seen[q][r] = words[r];
                    if (words[r] != 0)
                        cleared = 1'b0;
                end
                check(cleared, $sformatf("the verdict counters of port %0d read 0 after the core reset", q));
                check(departures[q].size() == sent_before[q],
                      $sformatf("port %0d transmitted %0d frames across the core reset", q,
                                departures[q].size() - sent_before[q]));
            end
            host.read_register(TICK_ADDRESS, epoch_tick);
            request_tick = epoch_tick;
        end else begin
            // each frame's verdict, then the clear of each channel reset
            foreach (group[k])
                judge_frame(group[k]);
            for (int c = 0; c < 4; c++)
                if (entry.value[1 + c])
                    $fdisplay(trace_file, "clear %0d", c);
        end
    endtask
