    // management actions of the stimulus, in time order
    class management_action;
        string  kind;
        longint at_ns;
        int     values [4];
        string  name;
    endclass

    management_action management_plan [$];
    int  millisecond_cycles = 25000;
    bit  heartbeat_checked = 1'b0;
    int  expected_hold_overflows [4] = '{-1, -1, -1, -1};
    int  expected_fifo_overflows [4] = '{-1, -1, -1, -1};
    bit  management_done = 1'b0;

    task automatic read_management(input string line);
        string            kind;
        string            word;
        management_action action;
        int               fields;

        void'($sscanf(line, "%s", kind));
        action = new();
        action.kind = kind;
        case (kind)
            "millisecond": begin
                if ($sscanf(line, "%s %d", kind, millisecond_cycles) != 2 || millisecond_cycles < 50 ||
                    millisecond_cycles > 25000)
                    $fatal(1, "bad stimulus line: %s", line);
                return;
            end
            "heartbeat": begin
                heartbeat_checked = 1'b1;
                return;
            end
            "hold_overflows", "fifo_overflows": begin
                if ($sscanf(line, "%s %d %d", kind, action.values[0], action.values[1]) != 3 ||
                    action.values[0] < 0 || action.values[0] > 3)
                    $fatal(1, "bad stimulus line: %s", line);
                if (kind == "hold_overflows")
                    expected_hold_overflows[action.values[0]] = action.values[1];
                else
                    expected_fifo_overflows[action.values[0]] = action.values[1];
                return;
            end
            "freeze_core", "phy_reset", "interrupt_enable":
                if ($sscanf(line, "%s %d %d", kind, action.at_ns, action.values[0]) != 3)
                    $fatal(1, "bad stimulus line: %s", line);
            "mdio": begin
                fields = $sscanf(line, "%s %d %s %d %d %d", kind, action.at_ns, word, action.values[1],
                                 action.values[2], action.values[3]);
                if (fields != 6 || (word != "read" && word != "write"))
                    $fatal(1, "bad stimulus line: %s", line);
                action.values[0] = word == "read";
            end
            "phy_interrupt", "stall_reader":
                if ($sscanf(line, "%s %d %d %d", kind, action.at_ns, action.values[0], action.values[1]) != 4 ||
                    action.values[0] < 0 || action.values[0] > 3)
                    $fatal(1, "bad stimulus line: %s", line);
            "write": begin
                if ($sscanf(line, "%s %d %s %s", kind, action.at_ns, action.name, word) != 4 ||
                    !(action.name inside {"TIMEOUT", "CONTROL", "SCAN_INTERVAL"}))
                    $fatal(1, "bad stimulus line, a write under traffic takes TIMEOUT, CONTROL or SCAN_INTERVAL: %s",
                           line);
                action.values[0] = text_number(word);
            end
            default:
                $fatal(1, "unknown stimulus line: %s", line);
        endcase
        management_plan.push_back(action);
    endtask

    // millisecond divider
    // The divider's count is set forward once per millisecond, so that a
    // millisecond lasts millisecond_cycles reference cycles while the
    // register block keeps its own terminal count of 24,999. The forced
    // value is held over one edge, which that edge does not count.
    real millisecond_ns;

    initial begin : millisecond_shortener
        wait (stimulus_loaded);
        millisecond_ns = 40.0 * millisecond_cycles;
        if (millisecond_cycles != 25000) begin
            $display("note: a millisecond of the register block lasts %0d reference cycles", millisecond_cycles);
            forever begin
                @(negedge clock_reference);
                if (!dut.registers.reset_reference && dut.registers.millisecond_count == 15'd0) begin
                    force dut.registers.millisecond_count = 15'd25001 - 15'(millisecond_cycles);
                    @(negedge clock_reference);
                    release dut.registers.millisecond_count;
                end
            end
        end
    end

    // PHYs on the MDIO bus, PHY p at address p
    wire [3:0] phy_drives;
    wire [3:0] phy_bits;
    wire       station_drives = dut.mdio_output_enable;
    wire       mdio_line      = station_drives ? dut.mdio_out : |phy_drives ? &(phy_bits | ~phy_drives) : 1'b1;
    reg  [3:0] phy_interrupt_level = 4'hf;

    assign mdio_data       = station_drives ? 1'bz : mdio_line;
    assign phy_interrupt_n = phy_interrupt_level;

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : management_phy
            localparam string MDIO_NAME = m == 0 ? "mdio0" : m == 1 ? "mdio1" : m == 2 ? "mdio2" : "mdio3";
            mdio_phy_model #(.NAME(MDIO_NAME), .ADDRESS(m)) phy (
                .reset_n  (phy_reset_n[m]),
                .mdc      (mdio_clock),
                .mdio     (mdio_line),
                .drive    (phy_drives[m]),
                .data_out (phy_bits[m])
            );
        end
    endgenerate

    function automatic int mdio_errors();
        return management_phy[0].phy.error_count + management_phy[1].phy.error_count +
               management_phy[2].phy.error_count + management_phy[3].phy.error_count;
    endfunction

    // frames a PHY took, reads in the upper half
    function automatic int mdio_frames(input int address);
        case (address)
            0: return management_phy[0].phy.reads << 16 | management_phy[0].phy.writes;
            1: return management_phy[1].phy.reads << 16 | management_phy[1].phy.writes;
            2: return management_phy[2].phy.reads << 16 | management_phy[2].phy.writes;
            3: return management_phy[3].phy.reads << 16 | management_phy[3].phy.writes;
            default: return 0;
        endcase
    endfunction

    function automatic bit [15:0] phy_register(input int address, input int number);
        case (address)
            0: return management_phy[0].phy.registers[number];
            1: return management_phy[1].phy.registers[number];
            2: return management_phy[2].phy.registers[number];
            default: return management_phy[3].phy.registers[number];
        endcase
    endfunction

    // two ends driving, counted once per overlap
    wire mdio_clash = (station_drives && |phy_drives) || $countones(phy_drives) > 1;
    int  mdio_contentions = 0;

    always @(posedge mdio_clash)
        mdio_contentions++;

    // the frame the station drives, bit by bit at the rising edges of MDC
    bit        station_framing = 1'b0;
    bit [63:0] station_bits;
    int        station_count = 0;
    realtime   station_start = 0.0;
    int        station_frames = 0;

    always @(posedge station_drives) begin
        station_framing = 1'b1;
        station_count = 0;
        station_start = $realtime;
    end

    always @(posedge mdio_clock) begin
        if (station_framing && station_drives && station_count < 64) begin
            station_bits[63 - station_count] = dut.mdio_out;
            station_count++;
        end else if (station_framing && !station_drives) begin
            station_framing = 1'b0;
            station_frames++;
        end
    end

    // The host's write of MDIO_COMMAND, the start of its frame and the end
    // of busy are timed at the register block.
    realtime mdio_start_time = 0.0;
    realtime mdio_busy_end = 0.0;

    always @(posedge clock_reference)
        if (dut.registers.mdio_start)
            mdio_start_time = $realtime;

    always @(negedge dut.registers.mdio_busy)
        mdio_busy_end = $realtime;

    // an absent PHY, or one held in reset, leaves the read to the pull-up
    task automatic mdio_transaction(input management_action action);
        bit        read = action.values[0];
        int        address = action.values[1];
        int        number = action.values[2];
        bit [15:0] data = action.values[3];
        bit [31:0] command = {5'd0, read, 5'(address), 5'(number), data};
        bit [31:0] ignored = command ^ 32'h0001_ffff;
        bit [31:0] value;
        bit [15:0] expected;
        bit        answers;
        int        frames_before;
        int        taken;
        int        station_before = station_frames;
        realtime   deadline;
        bit [63:0] frame;

        answers = address < 4 && phy_reset_n[address];
        frames_before = mdio_frames(address);
        expected = read ? (answers ? phy_register(address, number) : 16'hffff) : data;

        host.read_register(16'h0010, value);
        check(!value[31], $sformatf("MDIO_COMMAND 0x%08h shows no frame in progress before the next", value));
        host.write_register(16'h0010, command);

        // a second command while busy is ignored
        host.write_register(16'h0010, ignored);
        host.read_register(16'h0010, value);
        check(value == (command | 32'h8000_0000),
              $sformatf("MDIO_COMMAND reads 0x%08h while busy after a second write, 0x%08h expected", value,
                        command | 32'h8000_0000));

        deadline = $realtime + 60000.0;
        do begin
            host.read_register(16'h0010, value);
        end while (value[31] && $realtime < deadline);
        check(!value[31], "MDIO_COMMAND busy clears within 60 us");
        check(value == command, $sformatf("MDIO_COMMAND reads 0x%08h after the frame, 0x%08h expected", value,
                                          command));

        // one frame, started and ended on time
        check(station_frames == station_before + 1,
              $sformatf("%0d MDIO frames for one command", station_frames - station_before));
        check(station_start > mdio_start_time && station_start - mdio_start_time <= 400.0,
              $sformatf("the MDIO frame starts %0.0f ns after the command is taken", station_start - mdio_start_time));
        check(mdio_busy_end - station_start == 64 * 400.0,
              $sformatf("busy ends %0.0f ns after the start of the frame, 25600 ns expected",
                        mdio_busy_end - station_start));

        // the bits the station drove
        frame = {32'hffff_ffff, 2'b01, read ? 2'b10 : 2'b01, 5'(address), 5'(number), 2'b10, data};
        if (read) begin
            check(station_count == 46 && station_bits[63:18] == frame[63:18],
                  $sformatf("MDIO read frame drives %0d bits %h, 46 bits %h expected", station_count,
                            station_bits[63:18], frame[63:18]));
        end else begin
            check(station_count == 64 && station_bits == frame,
                  $sformatf("MDIO write frame drives %0d bits %h, 64 bits %h expected", station_count, station_bits,
                            frame));
        end

        // what the PHY saw, and what the host reads
        taken = answers ? (read ? 32'h1_0000 : 32'h1) : 0;
        check(mdio_frames(address) - frames_before == taken,
              $sformatf("PHY %0d took %0d reads and %0d writes, %0d and %0d expected", address,
                        (mdio_frames(address) - frames_before) >> 16, (mdio_frames(address) - frames_before) & 16'hffff,
                        taken >> 16, taken & 16'hffff));
        if (read) begin
            host.read_register(16'h0011, value);
            check(value == {16'd0, expected}, $sformatf("MDIO_DATA reads 0x%08h from PHY %0d register %0d, 0x%04h expected",
                                                         value, address, number, expected));
        end else if (answers) begin
            check(phy_register(address, number) == data,
                  $sformatf("PHY %0d register %0d holds 0x%04h after a write of 0x%04h", address, number,
                            phy_register(address, number), data));
        end
        $display("note %0.0f ns: MDIO %0s of PHY %0d register %0d, 0x%04h", $realtime, read ? "read" : "write",
                 address, number, read ? expected : data);
    endtask

    // phy_reset_n rises 10 ms and two reference cycles after the register block leaves reset
    realtime reference_release = 0.0;

    always @(negedge dut.registers.reset_reference)
        reference_release = $realtime;

    bit [3:0] phy_reset_rose = 4'h0;

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : phy_reset_timing
            bit first = 1'b1;

            always @(posedge phy_reset_n[n]) begin
                if (first && dut.registers.phy_reset_register[n] == 1'b0) begin
                    first = 1'b0;
                    phy_reset_rose[n] = 1'b1;
                    check($realtime - reference_release == 40.0 * (10 * millisecond_cycles + 2),
                          $sformatf("phy_reset_n[%0d] rises %0.0f reference cycles after the board reset, %0d expected",
                                    n, ($realtime - reference_release) / 40.0, 10 * millisecond_cycles + 2));
                end
            end
        end
    endgenerate

    // The PHY models follow phy_reset_n when the PHY reset is due to have
    // ended by the time traffic starts, which takes a shortened millisecond.
    // At the real millisecond it outlasts every case, so the models ignore
    // the pin and only its timing is judged. The choice rests on the expected
    // end, never on the pin, so a pin stuck at either level fails here.
    bit phy_reset_followed = 1'b0;

    initial begin : phy_reset_follower
        realtime due;

        wait (traffic_started);
        due = reference_release + 40.0 * (10 * millisecond_cycles + 2);
        if ($realtime < due) begin
            $display("note %0.0f ns: the PHY reset ends at %0.0f ns, after traffic starts, so the PHY models ignore phy_reset_n",
                     $realtime, due);
        end else begin
            phy_reset_followed = 1'b1;
            port_side[0].phy.follow_reset = 1'b1;
            port_side[1].phy.follow_reset = 1'b1;
            port_side[2].phy.follow_reset = 1'b1;
            port_side[3].phy.follow_reset = 1'b1;
            check(phy_reset_rose == 4'hf,
                  $sformatf("phy_reset_n rose once on every port before traffic, rises seen 0x%h", phy_reset_rose));
            check(phy_reset_n == 4'hf, $sformatf("phy_reset_n 0x%h when traffic starts, the PHY reset ended at %0.0f ns",
                                                 phy_reset_n, due));
        end
    end

    generate
        for (n = 0; n < 4; n = n + 1) begin : phy_reset_note
            always @(phy_reset_n[n])
                if (phy_reset_followed)
                    $display("note %0.0f ns: PHY %0d %0s", $realtime, n,
                             phy_reset_n[n] ? "leaves reset" : "held in reset, its port sends and takes nothing");
        end
    endgenerate

    // PHY_RESET reaches phy_reset_n within two reference cycles of the edge
    // that takes the write. Both are sampled between the edges.
    realtime  phy_reset_written = 0.0;
    realtime  phy_reset_changed = 0.0;
    bit [3:0] phy_reset_seen = 4'h0;

    always @(negedge clock_reference) begin
        if (dut.registers.bus_write && dut.registers.bus_address == 16'h0012)
            phy_reset_written = $realtime + 20.0;
        if (phy_reset_n != phy_reset_seen)
            phy_reset_changed = $realtime - 20.0;
        phy_reset_seen = phy_reset_n;
    end

    task automatic set_phy_reset(input int value);
        bit [3:0] previous_level = phy_reset_n;
        host.write_register(16'h0012, value);
        repeat (3) @(posedge clock_reference);
        check(phy_reset_n == ~value[3:0], $sformatf("phy_reset_n 0x%h after PHY_RESET 0x%h", phy_reset_n, value[3:0]));
        if (phy_reset_n != previous_level) begin
            check(phy_reset_changed - phy_reset_written <= 80.0,
                  $sformatf("phy_reset_n follows PHY_RESET %0.0f ns after the write", phy_reset_changed - phy_reset_written));
            $display("note %0.0f ns: phy_reset_n 0x%h, %0.0f ns after the write of PHY_RESET", $realtime, phy_reset_n,
                     phy_reset_changed - phy_reset_written);
        end
    endtask

    // Configuration written under traffic. The core loads a new value in one
    // cycle for every bank, and a request applied after that cycle meets it,
    // while a request already in flight may meet either value. The record
    // gets the write at the time the value reached the core, so the model
    // applies it to the frames sent from then on, and a case must leave the
    // frames in flight at that time without a verdict that depends on it.
    realtime   qspi_last_rise = 0.0;
    realtime   timeout_loaded = 0.0;
    realtime   control_loaded = 0.0;
    realtime   scan_loaded = 0.0;
    bit [15:0] timeout_seen = 16'd0;
    bit [1:0]  control_seen = 2'd0;
    bit [15:0] scan_seen = 16'd0;
    int        requests_open = 0;
    int        timeout_open = 0;
    int        control_open = 0;
    int        scan_open = 0;

    always @(posedge qspi_clock)
        qspi_last_rise = $realtime;

    // requests taken from the parsers and not yet given a verdict by their bank
    always @(posedge dut.clock_core) begin
        if (dut.reset_core)
            requests_open = 0;
        else
            requests_open += $countones(dut.parser_request_valid & dut.parser_request_ready) -
                             $countones(dut.merged_verdict_valid);
        if (dut.config_timeout != timeout_seen) begin
            timeout_loaded = $realtime;
            timeout_open = requests_open;
        end
        if ({dut.config_bypass_drop, dut.config_policy_evict} != control_seen) begin
            control_loaded = $realtime;
            control_open = requests_open;
        end
        if (dut.config_scan_interval != scan_seen) begin
            scan_loaded = $realtime;
            scan_open = requests_open;
        end
        timeout_seen = dut.config_timeout;
        control_seen = {dut.config_bypass_drop, dut.config_policy_evict};
        scan_seen = dut.config_scan_interval;
    end

    function automatic bit config_holds(input string name, input bit [31:0] value);
        case (name)
            "TIMEOUT":       return timeout_seen == (value[15:0] == 16'd0 ? 16'd1 : value[15:0]);
            "CONTROL":       return control_seen == value[2:1];
            default:         return scan_seen == (value[15:0] < 16'd16 ? 16'd16 : value[15:0]);
        endcase
    endfunction

    task automatic config_write(input management_action action);
        bit [31:0] value = action.values[0];
        bit [31:0] control;
        realtime   written;
        realtime   arrived;
        realtime   deadline;
        int        in_flight;
        int        waiting;

        if (action.name == "CONTROL") begin
            read_register("CONTROL", control);
            check(control[0] == value[0], $sformatf("a write of CONTROL 0x%08h under traffic leaves the enable of 0x%08h",
                                                    value, control));
        end
        check(!config_holds(action.name, value), $sformatf("%s 0x%08h changes the configuration of the core",
                                                           action.name, value));
        write_register(action.name, value);
        written = qspi_last_rise;
        deadline = $realtime + 5000.0;
        while (!config_holds(action.name, value) && $realtime < deadline)
            @(posedge dut.clock_core);
        @(posedge dut.clock_core);
        arrived = action.name == "TIMEOUT" ? timeout_loaded : action.name == "CONTROL" ? control_loaded : scan_loaded;
        in_flight = action.name == "TIMEOUT" ? timeout_open : action.name == "CONTROL" ? control_open : scan_open;
        if (!config_holds(action.name, value)) begin
            fail($sformatf("%s 0x%08h has not reached the core 5 us after the write", action.name, value));
            arrived = $realtime;
        end else begin
            check(arrived > written && arrived - written <= 1000.0,
                  $sformatf("%s 0x%08h reaches the core %0.0f ns after the last clock edge of the word", action.name,
                            value, arrived - written));
        end

        // frames sent before the value arrived and still without a verdict
        waiting = 0;
        for (int q = 0; q < 4; q++)
            foreach (plan[q][k])
                if (plan[q][k].queued && plan[q][k].start_time < arrived && !plan[q][k].cut && !plan[q][k].vanished &&
                    (plan[q][k].core == null ? !plan[q][k].matched : !plan[q][k].core.released))
                    waiting++;
        check(waiting > 0, $sformatf("frames in flight when %s reaches the core", action.name));
        $display("note %0.0f ns: %s 0x%08h reached the core at %0.0f ns, %0d frames sent before it without a verdict, %0d requests in the banks",
                 $realtime, action.name, value, arrived, waiting, in_flight);

        register_names.push_back(action.name);
        register_values.push_back(value);
        register_times.push_back(longint'(arrived));
        $fdisplay(record_file, "register %0d %s 0x%08h", longint'(arrived), action.name, value);
    endtask

    // the heartbeat pin and the stalls that should stop it
    class stall_window;
        string   cause;
        realtime start_earliest;
        realtime start_latest;
        realtime end_earliest = 1.0e15;
        realtime end_latest = 1.0e15;
        bit      ended = 1'b0;
        bit      stop_seen = 1'b0;
    endclass

    realtime     heartbeat_toggles [$];
    stall_window stalls [$];
    localparam real SYNCHRONIZER_NS = 200.0;

    // the pin changes at a rising reference edge and is sampled at the falling one
    bit heartbeat_seen = 1'b0;

    always @(negedge clock_reference) begin
        if (heartbeat_checked && traffic_started && heartbeat != heartbeat_seen)
            heartbeat_toggles.push_back($realtime - 20.0);
        heartbeat_seen = heartbeat;
    end

    function automatic realtime last_toggle();
        return heartbeat_toggles.size() != 0 ? heartbeat_toggles[$] : 0.0;
    endfunction

    // The stall must stop the heartbeat once it has lasted eleven
    // boundaries. The stop is seen at the host as INTERRUPT_STATUS [5],
    // which is cleared here.
    task automatic watch_stall(input stall_window stall);
        bit [31:0] status;
        bit [31:0] enable;
        realtime   check_at = stall.start_latest + 12 * millisecond_ns + 2 * SYNCHRONIZER_NS;
        if ($realtime < check_at)
            #(check_at - $realtime);
        if (stall.ended)
            return;
        check($realtime - last_toggle() >= millisecond_ns,
              $sformatf("the heartbeat stops within 11 ms of the %s, last toggle %0.0f ns ago", stall.cause,
                        $realtime - last_toggle()));
        host.read_register(16'h0013, status);
        host.read_register(16'h0014, enable);
        check(status[5], $sformatf("INTERRUPT_STATUS 0x%08h shows the heartbeat stopped during the %s", status,
                                   stall.cause));
        check(host_interrupt_n == !(|(status & enable)),
              $sformatf("host_interrupt_n %b with INTERRUPT_STATUS 0x%08h and INTERRUPT_ENABLE 0x%08h",
                        host_interrupt_n, status, enable));
        host.write_register(16'h0013, 32'h20);
        host.read_register(16'h0013, status);
        check(!status[5], $sformatf("INTERRUPT_STATUS 0x%08h after writing 1 to bit 5", status));
        check(host_interrupt_n == !(|(status & enable)),
              $sformatf("host_interrupt_n %b after the clear, INTERRUPT_STATUS 0x%08h", host_interrupt_n, status));
        if (stall.ended)
            $display("note %0.0f ns: the %s ended during the interrupt check", $realtime, stall.cause);
    endtask

    // work pending without progress, as the register block is told it
    realtime quiet_since = 0.0;

    always @(posedge dut.clock_core)
        if (!dut.core_pending || |dut.release_valid)
            quiet_since = $realtime;

    // the core held in reset by RESET [0]
    stall_window reset_stall;

    always @(posedge dut.registers.reset_register[0])
        if (heartbeat_checked && traffic_started) begin
            reset_stall = new();
            reset_stall.cause = "core reset";
            reset_stall.start_earliest = $realtime;
            reset_stall.start_latest = $realtime + SYNCHRONIZER_NS;
            stalls.push_back(reset_stall);
            fork
                watch_stall(reset_stall);
            join_none
        end

    always @(negedge dut.registers.reset_register[0])
        if (reset_stall != null)
            if (!reset_stall.ended) begin
                reset_stall.ended = 1'b1;
                reset_stall.end_earliest = $realtime;
                reset_stall.end_latest = $realtime + SYNCHRONIZER_NS;
            end

    // passed frames held behind a transmit path that RESET [9] holds
    stall_window transmit_stall;
    bit [3:0]    passed_verdicts;

    generate
        for (n = 0; n < 4; n = n + 1) begin : held_verdict
            assign passed_verdicts[n] =
                (dut.lane[n].hold_verdict_valid && dut.lane[n].hold_verdict_ready &&
                 passes(dut.lane[n].hold_verdict_reason)) ||
                (dut.merged_verdict_valid[n] && passes(dut.merged_verdict_reason_flat[4*n +: 4]));
        end
    endgenerate

    bit transmit_stall_open = 1'b0;

    always @(posedge dut.clock_core)
        if (heartbeat_checked && traffic_started && dut.registers.reset_register[9] && |passed_verdicts &&
            !transmit_stall_open) begin
            transmit_stall_open = 1'b1;
            transmit_stall = new();
            transmit_stall.cause = "transmit path held with passed frames waiting";
            transmit_stall.start_earliest = $realtime;
            transmit_stall.start_latest = $realtime + SYNCHRONIZER_NS;
            stalls.push_back(transmit_stall);
            fork
                watch_stall(transmit_stall);
            join_none
        end

    always @(negedge dut.registers.reset_register[9])
        if (transmit_stall_open) begin
            transmit_stall_open = 1'b0;
            transmit_stall.ended = 1'b1;
            transmit_stall.end_earliest = $realtime;
            transmit_stall.end_latest = $realtime + 20000.0;
        end

    // The core clock is held from the first cycle with work pending after
    // the frame, a stall made by the testbench.
    task automatic freeze_core(input management_action action);
        realtime     deadline = $realtime + 100000.0;
        realtime     started;
        stall_window stall;

        @(negedge dut.clock_core);
        while (!dut.core_pending && $realtime < deadline)
            @(negedge dut.clock_core);
        check(dut.core_pending, "work pending in the core within 100 us of the frame that the freeze waits for");
        force dut.clock_core = 1'b0;
        started = $realtime;
        $display("note %0.0f ns: the core clock stops for %0d ns with work pending", $realtime, action.values[0]);
        if (heartbeat_checked) begin
            stall = new();
            stall.cause = "core clock stop";
            stall.start_earliest = quiet_since;
            stall.start_latest = started + SYNCHRONIZER_NS;
            stalls.push_back(stall);
            fork
                watch_stall(stall);
            join_none
        end

        #(action.values[0]);
        release dut.clock_core;
        if (stall != null) begin
            stall.ended = 1'b1;
            stall.end_earliest = $realtime;
            deadline = $realtime + 100000.0;
            while (dut.core_pending && !(|dut.release_valid) && $realtime < deadline)
                @(posedge dut.clock_core);
            stall.end_latest = $realtime + SYNCHRONIZER_NS;
        end
    endtask

    // Every toggle lies on the millisecond grid. A gap longer than one
    // millisecond is allowed only as the stop of a stall that lasted more
    // than eleven, from the eleventh boundary of the stall to the first
    // boundary after it ended.
    task automatic judge_heartbeat();
        real     period = millisecond_ns;
        realtime previous;
        realtime next;
        real     gap;
        real     phase;
        bit      explained;

        check(heartbeat_toggles.size() >= 3, $sformatf("the heartbeat toggled %0d times during the traffic",
                                                       heartbeat_toggles.size()));
        for (int i = 1; i < heartbeat_toggles.size(); i++) begin
            previous = heartbeat_toggles[i - 1];
            next = heartbeat_toggles[i];
            gap = next - previous;
            phase = (next - heartbeat_toggles[0]) / period;
            if (phase - $floor(phase + 0.5) > 1.0e-6 || phase - $floor(phase + 0.5) < -1.0e-6)
                fail($sformatf("heartbeat toggle at %0.0f ns lies off the millisecond grid", next));
            if (gap < period - 0.5) begin
                fail($sformatf("heartbeat toggled %0.0f ns after the previous toggle", gap));
            end else if (gap > period + 0.5) begin
                explained = 1'b0;
                foreach (stalls[s])
                    if (stalls[s].end_earliest - stalls[s].start_latest > 11 * period + SYNCHRONIZER_NS &&
                        previous > stalls[s].start_earliest + 10 * period &&
                        previous <= stalls[s].start_latest + 11 * period + SYNCHRONIZER_NS &&
                        next > stalls[s].end_earliest && next <= stalls[s].end_latest + period + SYNCHRONIZER_NS) begin
                        explained = 1'b1;
                        stalls[s].stop_seen = 1'b1;
                        $display("note: the heartbeat held from %0.0f to %0.0f ns for the %s from %0.0f to %0.0f ns",
                                 previous, next, stalls[s].cause, stalls[s].start_latest, stalls[s].end_earliest);
                    end
                check(explained, $sformatf("heartbeat held from %0.0f to %0.0f ns outside the stop of a stall",
                                           previous, next));
            end
        end

        foreach (stalls[s]) begin
            if (stalls[s].end_earliest - stalls[s].start_latest > 11 * period + SYNCHRONIZER_NS)
                check(stalls[s].stop_seen,
                      $sformatf("the heartbeat stops at the eleventh millisecond of the %s from %0.0f to %0.0f ns and restarts after it",
                                stalls[s].cause, stalls[s].start_latest, stalls[s].end_earliest));
            else
                $display("note: the %s from %0.0f to %0.0f ns was too short to stop the heartbeat", stalls[s].cause,
                         stalls[s].start_latest, stalls[s].end_earliest);
        end
        $display("note: %0d heartbeat toggles and %0d stalls judged", heartbeat_toggles.size(), stalls.size());
    endtask

    // A stalled reader takes no receive status while the core clock runs.
    // The handshake is held off on both sides, so the port keeps its status
    // and the parser does not see it.
    bit [3:0] reader_held = 4'h0;

    generate
        for (n = 0; n < 4; n = n + 1) begin : reader_stall
            always @(reader_held[n])
                if (reader_held[n]) begin
                    force dut.lane[n].rx_status_valid = 1'b0;
                    force dut.lane[n].rx_status_ready = 1'b0;
                end else begin
                    release dut.lane[n].rx_status_valid;
                    release dut.lane[n].rx_status_ready;
                end
        end
    endgenerate

    task automatic stall_reader(input management_action action);
        @(negedge dut.clock_core);
        reader_held[action.values[0]] = 1'b1;
        $display("note %0.0f ns: the reader of port %0d stalls for %0d ns", $realtime, action.values[0],
                 action.values[1]);
        fork
            begin
                #(action.values[1]);
                @(negedge dut.clock_core);
                reader_held[action.values[0]] = 1'b0;
            end
        join_none
    endtask

    // A PHY interrupt line is a level, so its bit of INTERRUPT_STATUS [9:6]
    // is set for as long as the line is low and clears only after it rises.
    realtime host_interrupt_fall = 0.0;
    bit      host_interrupt_seen = 1'b1;

    always @(negedge clock_reference) begin
        if (host_interrupt_seen && !host_interrupt_n)
            host_interrupt_fall = $realtime - 20.0;
        host_interrupt_seen = host_interrupt_n;
    end

    task automatic phy_interrupt(input management_action action);
        int        port = action.values[0];
        int        number = 6 + port;
        bit [31:0] enable;
        bit [31:0] status;
        bit        enabled;
        bit        raised;
        realtime   low_at;

        host.read_register(16'h0014, enable);
        host.read_register(16'h0013, status);
        enabled = enable[number];
        raised = enabled && !(|(status & enable));
        check(!status[number], $sformatf("INTERRUPT_STATUS 0x%08h shows no interrupt of PHY %0d before its line falls",
                                         status, port));

        phy_interrupt_level[port] = 1'b0;
        low_at = $realtime;
        #200;
        if (raised)
            check(!host_interrupt_n && host_interrupt_fall > low_at && host_interrupt_fall - low_at <= 160.0,
                  $sformatf("host_interrupt_n falls %0.0f ns after the interrupt line of PHY %0d, within 160 ns",
                            host_interrupt_fall - low_at, port));
        else if (!enabled)
            check(host_interrupt_n == !(|(status & enable)),
                  $sformatf("host_interrupt_n %b stays with the interrupt of PHY %0d disabled", host_interrupt_n, port));
        host.read_register(16'h0013, status);
        check(status[number], $sformatf("INTERRUPT_STATUS 0x%08h shows the interrupt of PHY %0d", status, port));
        check(host_interrupt_n == !(|(status & enable)),
              $sformatf("host_interrupt_n %b with INTERRUPT_STATUS 0x%08h and INTERRUPT_ENABLE 0x%08h", host_interrupt_n,
                        status, enable));

        // a clear while the line is low does not hold
        host.write_register(16'h0013, 32'h1 << number);
        host.read_register(16'h0013, status);
        check(status[number], $sformatf("INTERRUPT_STATUS 0x%08h keeps the interrupt of PHY %0d while its line is low",
                                        status, port));

        if ($realtime < low_at + action.values[1])
            #(low_at + action.values[1] - $realtime);
        phy_interrupt_level[port] = 1'b1;
        #200;
        host.read_register(16'h0013, status);
        check(status[number], $sformatf("INTERRUPT_STATUS 0x%08h keeps the interrupt of PHY %0d after the line rises",
                                        status, port));
        host.write_register(16'h0013, 32'h1 << number);
        host.read_register(16'h0013, status);
        check(!status[number], $sformatf("INTERRUPT_STATUS 0x%08h after writing 1 to bit %0d with the line high", status,
                                         number));
        check(host_interrupt_n == !(|(status & enable)),
              $sformatf("host_interrupt_n %b after the clear, INTERRUPT_STATUS 0x%08h and INTERRUPT_ENABLE 0x%08h",
                        host_interrupt_n, status, enable));
        $display("note %0.0f ns: interrupt of PHY %0d %0s", $realtime, port, enabled ? "enabled" : "disabled");
    endtask

    // overflows per port, counted as the trace gives them
    int hold_overflow_count [4] = '{0, 0, 0, 0};
    int fifo_overflow_count [4] = '{0, 0, 0, 0};

    generate
        for (n = 0; n < 4; n = n + 1) begin : overflow_count
            always @(posedge dut.clock_core)
                if (!dut.reset_core && traffic_started) begin
                    if (dut.lane[n].overflow_event)
                        hold_overflow_count[n]++;
                    if (dut.lane[n].rx_status_valid && dut.lane[n].rx_status_ready) begin
                        if (dut.lane[n].rx_status_code == 3'd4)
                            fifo_overflow_count[n]++;
                        else if (dut.lane[n].rx_status_code == 3'd5)
                            fifo_overflow_count[n] += dut.lane[n].rx_status_length;
                    end
                end
        end
    endgenerate

    // the actions in time order, then the judgements
    initial begin : management_driver
        management_action action;
        realtime          target;
        realtime          deadline;
        realtime          settled;
        bit [31:0]        status;

        wait (traffic_started);
        if (heartbeat_checked)
            host.write_register(16'h0014, 32'h20);

        foreach (management_plan[i]) begin
            action = management_plan[i];
            target = traffic_start + action.at_ns;
            if ($realtime < target)
                #(target - $realtime);
            case (action.kind)
                "freeze_core":      freeze_core(action);
                "stall_reader":     stall_reader(action);
                "phy_interrupt":    phy_interrupt(action);
                "mdio":             mdio_transaction(action);
                "phy_reset":        set_phy_reset(action.values[0]);
                "interrupt_enable": host.write_register(16'h0014, action.values[0]);
                "write":            config_write(action);
                default:            fail($sformatf("no driver for the management action %s", action.kind));
            endcase
        end

        wait (senders_done == 4 && reset_writes_done == resets.size() &&
              domain_resets_done == domain_resets.size());
        deadline = $realtime + drain_limit_ns;
        while (!drained() && $realtime < deadline)
            #1000;

        if (heartbeat_checked) begin
            settled = $realtime + 2 * millisecond_ns + SYNCHRONIZER_NS;
            foreach (stalls[s])
                if (stalls[s].end_latest + 2 * millisecond_ns > settled)
                    settled = stalls[s].end_latest + 2 * millisecond_ns;
            #(settled - $realtime);
            judge_heartbeat();
            host.read_register(16'h0013, status);
            check(!status[5], $sformatf("INTERRUPT_STATUS 0x%08h shows no heartbeat stop that was not judged", status));
        end

        for (int q = 0; q < 4; q++) begin
            if (expected_hold_overflows[q] >= 0)
                check(hold_overflow_count[q] == expected_hold_overflows[q],
                      $sformatf("port %0d: %0d frames dropped with HOLD_OVERFLOW, %0d expected", q,
                                hold_overflow_count[q], expected_hold_overflows[q]));
            if (expected_fifo_overflows[q] >= 0)
                check(fifo_overflow_count[q] == expected_fifo_overflows[q],
                      $sformatf("port %0d: %0d frames lost to a full receive FIFO, %0d expected", q,
                                fifo_overflow_count[q], expected_fifo_overflows[q]));
        end
        check(mdio_errors() == 0, $sformatf("%0d MDIO PHY model errors", mdio_errors()));
        check(mdio_contentions == 0, $sformatf("%0d times two ends drove MDIO", mdio_contentions));
        management_done = 1'b1;
    end
