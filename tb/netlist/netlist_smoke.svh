    // The synthesized netlist is seen through its pins. Frames are sent one at
    // a time, and the verdict of each is read from the growth of its port's
    // verdict counters before the next is sent, so the trace for the model is
    // built from pins alone. The frames of a RESET write go together, as
    // netlist_resets.svh describes. The timeout must outlast the traffic of an
    // epoch, because the request ticks are taken from TICK before each frame
    // and may lag the design's stamp by one.

    assign phy_interrupt_n = 4'hf;
    pullup (mdio_data);

    localparam [15:0] VERSION_ADDRESS = 16'h0001;
    localparam [15:0] TICK_ADDRESS    = 16'h000f;
    localparam [15:0] LED_ADDRESS     = 16'h0015;
    localparam [31:0] VERSION         = 32'h00010000;

    class departure;
        byte unsigned data [];
        realtime      started;
    endclass

    departure   departures [4][$];
    frame_entry passed_frames [4][$];
    bit [31:0]  verdict_seen [4][16];
    real        verdict_limit_ns = 200000.0;
    int         verdicts_missing = 0;
    bit [31:0]  request_tick;
    bit [31:0]  epoch_tick;
    int         frames_judged = 0;
    int         frames_passed = 0;

    function automatic bit same_bytes(input byte unsigned first [], input byte unsigned second []);
        if (first.size() != second.size())
            return 1'b0;
        foreach (first[i])
            if (first[i] != second[i])
                return 1'b0;
        return 1'b1;
    endfunction

    // the PHY models by port number
    task automatic send_frame_on_port(input frame_entry frame);
        case (frame.port)
            0: port_side[0].phy.queue_frame(frame.data, frame.data.size(), 1'b0, -1, 12);
            1: port_side[1].phy.queue_frame(frame.data, frame.data.size(), 1'b0, -1, 12);
            2: port_side[2].phy.queue_frame(frame.data, frame.data.size(), 1'b0, -1, 12);
            default: port_side[3].phy.queue_frame(frame.data, frame.data.size(), 1'b0, -1, 12);
        endcase
    endtask

    task automatic wait_port_idle(input int port);
        case (port)
            0: port_side[0].phy.wait_idle();
            1: port_side[1].phy.wait_idle();
            2: port_side[2].phy.wait_idle();
            default: port_side[3].phy.wait_idle();
        endcase
    endtask

    function automatic int phy_errors();
        return port_side[0].phy.error_count + port_side[1].phy.error_count + port_side[2].phy.error_count
             + port_side[3].phy.error_count;
    endfunction

    // A frame's verdict is the one reason whose counter grew by one. The
    // reason is -1 when no counter grew within the limit or more than one
    // verdict appeared.
    task automatic await_verdict(input frame_entry frame, output int reason);
        bit [31:0] words [];
        int        grown;
        int        reasons_grown;
        realtime   deadline;

        deadline = $realtime + verdict_limit_ns;
        reason = -1;
        forever begin
            host.read_burst(16'h0100 + 16'(16 * frame.port), words, 16);
            grown = 0;
            reasons_grown = 0;
            for (int r = 0; r < 16; r++)
                if (words[r] != verdict_seen[frame.port][r]) begin
                    grown += int'(words[r] - verdict_seen[frame.port][r]);
                    reasons_grown++;
                    reason = r;
                    verdict_seen[frame.port][r] = words[r];
                end
            if (grown == 1 && reasons_grown == 1)
                return;
            if (grown != 0) begin
                fail($sformatf("port %0d frame %0d: %0d verdicts in %0d reasons where one was due", frame.port,
                               frame.index, grown, reasons_grown));
                reason = -1;
                return;
            end
            if ($realtime > deadline) begin
                fail($sformatf("port %0d frame %0d sent at %0.0f ns has no verdict after %0.0f us", frame.port,
                               frame.index, frame.start_time, verdict_limit_ns / 1000.0));
                verdicts_missing++;
                return;
            end
            #2000;
        end
    endtask

    // trace lines of a verdict, with the request and commit that a table verdict implies
    task automatic trace_verdict(input int port, input int seq, input int reason, input bit [31:0] tick);
        if (reason >= 1 && reason <= 8) begin
            $fdisplay(trace_file, "request %0d %0d %0d", port, seq, tick);
            $fdisplay(trace_file, "commit %0d %0d", port, seq);
        end else if (reason == BYPASS_PASS || reason == BYPASS_DROP || reason == HOLD_OVERFLOW) begin
            $fdisplay(trace_file, "given %0d %0d %s", port, seq, REASON_NAMES[reason]);
        end
        $fdisplay(trace_file, "verdict %0d %0d %s", port, seq, REASON_NAMES[reason]);
    endtask

    // a register write after the traffic, in the record too
    task automatic write_late_register(input string name, input int value);
        write_register(name, value);
        $fdisplay(record_file, "register %0d %s 0x%08h", longint'($realtime), name, value);
    endtask

    // the verdict of a sent frame into the record and trace of the epoch
    task automatic judge_frame(input frame_entry frame);
        int reason;
        int seq;

        await_verdict(frame, reason);
        if (reason < 0)
            return;
        seq = next_seq[frame.port]++;
        record_send(frame, "");
        frame.matched = 1'b1;
        trace_verdict(frame.port, seq, reason, request_tick);
        frames_judged++;
        if (passes(reason)) begin
            frames_passed++;
            passed_frames[frame.port ^ 1].push_back(frame);
        end
    endtask

    function automatic bit departed();
        for (int q = 0; q < 4; q++)
            if (departures[q].size() < passed_frames[q].size())
                return 1'b0;
        return 1'b1;
    endfunction

    // Open contexts must expire before the counters are read. Short ticks
    // and scanner intervals bring that about within microseconds, and the
    // model ignores both registers.
    task automatic expire_and_read_counters();
        int  timeout_ticks = register_setting("TIMEOUT", 1000);
        int  table_bits = register_setting("TABLE_BITS", 20);
        real tail_ns = (timeout_ticks + 2) * 16 * 40.0 + (1 << (table_bits - 2)) * 16 * 10.6667 + 5000.0;

        write_late_register("TICK_PERIOD", 16);
        write_late_register("SCAN_INTERVAL", 16);
        $display("note %0.0f ns: drained, waiting %0.0f ns for expiry", $realtime, tail_ns);
        #(tail_ns);
        read_counters();
    endtask

    `include "netlist_resets.svh"

    // main sequence of the netlist run
    initial begin : netlist_main
        bit [31:0]  value;
        int         tries;
        realtime    deadline;
        frame_entry order [$];
        frame_entry group [$];
        frame_entry frame;
        departure   leaving;
        reset_event entry;
        longint     release_ns;
        int         next;
        bit [7:0]   patterns [2] = '{8'h5a, 8'ha5};

        void'($value$plusargs("latency_limit_ns=%f", latency_limit_ns));
        if (!$value$plusargs("stimulus=%s", stimulus_path))
            $fatal(1, "+stimulus=FILE is required");
        if (!$value$plusargs("out=%s", output_path))
            $fatal(1, "+out=DIRECTORY is required");
        read_stimulus();
        if (fingerprint_forced || tick_preset || read_window_at >= 0)
            $fatal(1, "the netlist run takes register, frame and reset lines only");
        for (int q = 0; q < 4; q++)
            foreach (plan[q][k])
                if (plan[q][k].fcs_bad || plan[q][k].error_at >= 0 || plan[q][k].stop)
                    $fatal(1, "the netlist run sends good frames only, port %0d frame %0d is not", q, k);
        host.set_frequency_mhz(3.125);
        open_epoch();

        // board reset, identity and version
        #1000;
        board_reset_n = 1'b1;
        tries = 0;
        do begin
            #2000;
            host.read_register(16'h0000, value);
            tries++;
        end while (value != IDENTITY && tries < 100);
        check(value == IDENTITY, $sformatf("IDENTITY reads 0x%08h after reset", value));
        host.read_register(VERSION_ADDRESS, value);
        check(value == VERSION, $sformatf("VERSION reads 0x%08h", value));

        // LED as a scratch register, seen on the pins as well
        host.read_register(LED_ADDRESS, value);
        check(value == 0 && led == 8'h00, $sformatf("LED reads 0x%08h and the pins show 0x%02h after reset", value, led));
        foreach (patterns[i]) begin
            host.write_register(LED_ADDRESS, {24'h0, patterns[i]});
            host.read_register(LED_ADDRESS, value);
            check(value == {24'h0, patterns[i]} && led == patterns[i],
                  $sformatf("LED written 0x%02h reads 0x%08h and the pins show 0x%02h", patterns[i], value, led));
        end
        host.write_register(LED_ADDRESS, 0);

        // configuration, enable last
        foreach (register_names[i]) begin
            write_register(register_names[i], register_values[i]);
            register_times.push_back(longint'($realtime));
            $fdisplay(record_file, "register %0d %s 0x%08h", register_times[i], register_names[i],
                      register_values[i]);
            if (register_names[i] == "CONTROL" && register_values[i][0]) begin
                deadline = $realtime + 2.0e6 + 200.0 * (1 << (register_setting("TABLE_BITS", 20) - 2));
                do begin
                    #5000;
                    read_register("STATUS", value);
                end while (!value[0] && $realtime < deadline);
                check(value[0], $sformatf("STATUS.tracking within the clear time of the enable, STATUS 0x%08h", value));
            end
        end

        // memories initialized, PLLs locked, every receive clock present
        deadline = $realtime + 1.0e6;
        do begin
            read_register("STATUS", value);
            if (value[11:8] != 4'hf)
                #5000;
        end while (value[11:8] != 4'hf && $realtime < deadline);
        check(value[11:8] == 4'hf, $sformatf("STATUS shows every receive clock present, STATUS 0x%08h", value));
        check(value[7:4] == 4'hf && value[13:12] == 2'b11,
              $sformatf("STATUS shows every channel ready and both PLLs locked, STATUS 0x%08h", value));
        check(sdram0.init_state == 3 && sdram1.init_state == 3 && sdram2.init_state == 3 && sdram3.init_state == 3,
              "every SDRAM model has seen its initialization");
        check(sdram0.write_beats > 0 && sdram1.write_beats > 0 && sdram2.write_beats > 0 && sdram3.write_beats > 0,
              "the table clear wrote every SDRAM");

        // frames one at a time, in the order of their planned times, and a
        // RESET write with the frames planned before its release
        for (int q = 0; q < 4; q++)
            foreach (plan[q][k])
                order.push_back(plan[q][k]);
        order.sort() with ((item.planned_ns * 4 + item.port) * 4096 + item.index);
        find_reset_frames();
        traffic_start = $realtime;
        traffic_started = 1'b1;
        host.read_register(TICK_ADDRESS, epoch_tick);
        $display("note %0.0f ns: traffic starts at tick %0d", $realtime, epoch_tick);

        request_tick = epoch_tick;
        next = 0;
        while (next < order.size()) begin
            frame = order[next];
            entry = reset_with(frame);
            if (entry != null) begin
                group.delete();
                release_ns = planned_release(entry);
                do begin
                    if (group.size() != 0 && reset_with(order[next]) != null)
                        $fatal(1, "the netlist run needs one RESET write to end before the next starts");
                    group.push_back(order[next]);
                    next++;
                end while (next < order.size() && order[next].planned_ns < release_ns);
                check_epoch_ticks();
                run_reset(entry, group);
                continue;
            end

            if ($realtime < traffic_start + frame.planned_ns)
                #(traffic_start + frame.planned_ns - $realtime);
            host.read_register(TICK_ADDRESS, request_tick);
            wait_port_idle(frame.port);
            frame.start_time = $realtime;
            frame.queued = 1'b1;
            send_frame_on_port(frame);
            wait_port_idle(frame.port);
            #2000;
            judge_frame(frame);
            next++;
        end
        check_epoch_ticks();

        // every passed frame leaves the paired port unchanged and in verdict order
        deadline = $realtime + 200000.0;
        while ($realtime < deadline && !departed())
            #1000;
        #20000;
        for (int q = 0; q < 4; q++) begin
            check(departures[q].size() == passed_frames[q].size(),
                  $sformatf("port %0d transmitted %0d frames, %0d were passed to it", q, departures[q].size(),
                            passed_frames[q].size()));
            foreach (departures[q][k]) begin
                leaving = departures[q][k];
                if (k >= passed_frames[q].size())
                    break;
                frame = passed_frames[q][k];
                check(same_bytes(leaving.data, frame.data),
                      $sformatf("port %0d: transmitted frame %0d is port %0d frame %0d unchanged", q, k, q ^ 1,
                                frame.index));
                check(leaving.started - frame.start_time <= latency_limit_ns,
                      $sformatf("port %0d frame %0d added %0.0f ns of latency", q ^ 1, frame.index,
                                leaving.started - frame.start_time));
            end
            foreach (tx_start[q][k])
                fail($sformatf("port %0d: a transmit start at %0.0f ns without a frame", q, tx_start[q][k]));
        end

        expire_and_read_counters();

        check(verdicts_missing == 0, $sformatf("%0d frames without a verdict", verdicts_missing));
        check(memory_errors() == 0, $sformatf("%0d SDRAM model errors", memory_errors()));
        check(contentions() == 0, $sformatf("%0d times both ends drove the SDRAM data lines", contentions()));
        check(phy_errors() == 0, $sformatf("%0d PHY model errors", phy_errors()));
        check(host.error_count == 0, $sformatf("%0d QSPI host model errors", host.error_count));

        $display("frames %0d judged, %0d passed, epoch %0d", frames_judged, frames_passed, epoch);
        sdram0.report();
        sdram1.report();
        sdram2.report();
        sdram3.report();
        $display("simulated %0.0f us", $realtime / 1000.0);
        $fclose(record_file);
        $fclose(trace_file);
        $display("toptb: %0d passed, %0d failed", checks_passed, checks_failed);
        $finish;
    end
