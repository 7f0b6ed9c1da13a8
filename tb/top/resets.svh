    // lock losses, board resets and aligned frames of the stimulus
    class domain_reset;
        string  kind;
        longint at_ns;
        int     pll;
        longint length_ns;
        longint program_ns;
        longint effect_ns = -1;
    endclass

    domain_reset domain_resets [$];
    int          domain_resets_done = 0;
    int          aligned_frame [4] = '{-1, -1, -1, -1};

    task automatic read_domain_reset(input string line);
        string       kind;
        domain_reset entry;
        int          port;
        int          index;
        longint      effect_ns;

        void'($sscanf(line, "%s", kind));
        entry = new();
        entry.kind = kind;
        case (kind)
            "unlock": begin
                if ($sscanf(line, "%s %d %d %d", kind, entry.at_ns, entry.pll, entry.length_ns) != 4 ||
                    entry.pll < 0 || entry.pll > 1)
                    $fatal(1, "bad stimulus line: %s", line);
                if ($sscanf(line, "%s %d %d %d %d", kind, entry.at_ns, entry.pll, entry.length_ns, effect_ns) == 5)
                    entry.effect_ns = effect_ns;
            end
            "board_reset":
                if ($sscanf(line, "%s %d %d %d", kind, entry.at_ns, entry.length_ns, entry.program_ns) != 4)
                    $fatal(1, "bad stimulus line: %s", line);
            default: begin
                if ($sscanf(line, "%s %d %d", kind, port, index) != 3 || port < 0 || port > 3 ||
                    aligned_frame[port] >= 0)
                    $fatal(1, "bad stimulus line, or a second aligned frame on its port: %s", line);
                aligned_frame[port] = index;
                return;
            end
        endcase
        domain_resets.push_back(entry);
    endtask

    function automatic bit [31:0] register_reset_value(input string name);
        case (name)
            "TIMEOUT":       return 1000;
            "TABLE_BITS":    return 20;
            "TICK_PERIOD":   return 25000;
            "SCAN_INTERVAL": return 352;
            "GAP_BYTES":     return 2048;
            "GAP_AGE":       return 1406;
            default:         return 0;
        endcase
    endfunction

    // transmit resets, by the time they were asserted and released
    realtime last_transmit_reset = -1.0e12;
    realtime transmit_reset_from [$];
    realtime transmit_reset_until [$];

    // A full hold buffer of minimum frames drains in 256 frame times at line
    // rate, so frames that waited behind a transmit reset get that much more
    // latency on top of the reset itself.
    localparam real HOLD_DRAIN_NS = 256 * 672.0;

    function automatic real transmit_stall_ns(input realtime sent_at);
        real stall = 0.0;
        foreach (transmit_reset_from[i])
            if (sent_at < transmit_reset_until[i] + HOLD_DRAIN_NS && sent_at + latency_limit_ns > transmit_reset_from[i] &&
                transmit_reset_until[i] - transmit_reset_from[i] + HOLD_DRAIN_NS > stall)
                stall = transmit_reset_until[i] - transmit_reset_from[i] + HOLD_DRAIN_NS;
        return stall;
    endfunction

    always @(posedge dut.reset_core or posedge dut.reset_tx)
        if (traffic_started)
            last_transmit_reset = $realtime;

    always @(posedge dut.reset_tx) begin
        if (traffic_started) begin
            transmit_reset_from.push_back($realtime);
            transmit_reset_until.push_back(1.0e15);
            // every committed frame in a transmit FIFO is lost, and the one on the wire is cut
            for (int q = 0; q < 4; q++) begin
                foreach (tx_expected[q][k]) begin
                    tx_expected[q][k].lost_in_reset = 1'b1;
                    flushed[q].push_back(tx_expected[q][k]);
                end
                if (tx_expected[q].size() != 0)
                    $display("note %0.0f ns: port %0d lost %0d passed frames to the transmit reset", $realtime, q,
                             tx_expected[q].size());
                tx_expected[q].delete();
            end
        end
    end

    always @(negedge dut.reset_tx)
        if (transmit_reset_until.size() != 0 && transmit_reset_until[$] > 1.0e14)
            transmit_reset_until[$] = $realtime;

    // receive side of each port
    wire [3:0] rx_side_reset = {dut.lane[3].port.rx_reset, dut.lane[2].port.rx_reset,
                                dut.lane[1].port.rx_reset, dut.lane[0].port.rx_reset};
    wire [3:0] rx_core_hold  = {dut.lane[3].port.rx_hold, dut.lane[2].port.rx_hold,
                                dut.lane[1].port.rx_hold, dut.lane[0].port.rx_hold};
    bit  [3:0] rx_requested = 4'h0;
    realtime   rx_request_at [4];
    realtime   rx_request_end [4];
    realtime   rx_hold_end [4];
    realtime   rx_side_release [4];
    realtime   core_reset_end = 0.0;
    realtime   aligned_release [4];

    always @(negedge dut.reset_core)
        core_reset_end = $realtime;

    function automatic realtime wire_end(input frame_entry frame);
        return frame.start_time + 8.0 * (frame.data.size() + 12);
    endfunction

    // A frame whose commit is within this margin of the request may or may not
    // be read, because the request and the commit cross into the core domain
    // on their own synchronizers.
    localparam real COMMIT_MARGIN_NS = 300.0;

    // The receiver looks at RX_DV two receive clock edges late, and the PHY
    // model starts a frame up to one period after it is queued, so a frame
    // queued within three periods before the release may still be received.
    localparam real RELEASE_MARGIN_NS = 24.0;

    // Frame aligned to a receive release: the sender waits for the port to
    // enter its hold and to leave it again, so the frame starts at the first
    // receive clock edge after the receive side leaves reset.
    task automatic await_alignment(input int port, input int index);
        realtime deadline;
        if (aligned_frame[port] != index)
            return;
        deadline = $realtime + 100000.0;
        while (!rx_side_reset[port] && $realtime < deadline)
            #100;
        if (!rx_side_reset[port]) begin
            fail($sformatf("port %0d: the aligned frame %0d found no receive reset within 100 us", port, index));
            return;
        end
        wait (!rx_side_reset[port]);
        aligned_release[port] = $realtime;
        fork
            check_aligned(port, index);
        join_none
    endtask

    task automatic check_aligned(input int port, input int index);
        frame_entry frame = plan[port][index];
        #(frame.data.size() * 8.0 + 20000.0);
        check(frame.queued && frame.start_time == aligned_release[port],
              $sformatf("port %0d frame %0d queued at the release of the receive side at %0.0f ns, queued at %0.0f ns",
                        port, index, aligned_release[port], frame.start_time));
        check(frame.matched && frame.core != null,
              $sformatf("port %0d frame %0d, starting at the first receive clock edge after the release, reached the core",
                        port, index));
        if (frame.matched)
            $display("note %0.0f ns: port %0d frame %0d, queued %0.3f ns after the receive side left reset, reached the core",
                     $realtime, port, index, frame.start_time - aligned_release[port]);
    endtask

    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : receive_reset

            // a receive reset request opens a loss window from the frame in progress
            always @(posedge dut.port_rx_reset_request[r]) begin : receive_request
                realtime from;
                if (traffic_started) begin
                    rx_requested[r] = 1'b1;
                    rx_request_at[r] = $realtime;
                    from = $realtime;
                    foreach (plan[r][k])
                        if (plan[r][k].queued && wire_end(plan[r][k]) > $realtime - COMMIT_MARGIN_NS &&
                            plan[r][k].start_time < from)
                            from = plan[r][k].start_time;
                    quiet_port.push_back(r);
                    quiet_from.push_back(from);
                    quiet_until.push_back(1.0e15);
                    $display("note %0.0f ns: receive reset of port %0d, frames from %0.0f ns may be lost", $realtime, r,
                             from);
                    fork
                        begin
                            #20000;
                            check(rx_core_hold[r] || !rx_requested[r],
                                  $sformatf("port %0d holds its receive FIFOs within 20 us of its receive reset", r));
                        end
                    join_none
                end
            end

            always @(negedge dut.port_rx_reset_request[r])
                if (rx_requested[r])
                    rx_request_end[r] = $realtime;

            always @(negedge rx_side_reset[r])
                rx_side_release[r] = $realtime;

            // The receive side leaves reset two receive clock edges after the
            // core side. Frames read after the release are taken into account
            // before the frames of the reset are judged.
            always @(negedge rx_core_hold[r]) begin : receive_release
                realtime released;
                int      lost;
                if (rx_requested[r]) begin
                    rx_hold_end[r] = $realtime;
                    // a board reset holds the core domain longer than the request
                    if (core_reset_end > rx_request_end[r])
                        rx_request_end[r] = core_reset_end;
                    check(rx_hold_end[r] - rx_request_end[r] >= 16384 * 10.6667 &&
                          rx_hold_end[r] - rx_request_end[r] <= 16484 * 10.6667,
                          $sformatf("port %0d: receive clock present %0.0f core cycles after its reset ended", r,
                                    (rx_hold_end[r] - rx_request_end[r]) / 10.6667));
                    while (rx_side_reset[r] && $realtime < rx_hold_end[r] + 100.0)
                        #1;
                    released = rx_side_reset[r] || rx_side_release[r] < rx_hold_end[r] ? $realtime : rx_side_release[r];
                    check(!rx_side_reset[r] && released - rx_hold_end[r] <= 26.0,
                          $sformatf("port %0d: receive side released %0.1f ns after the core side", r,
                                    released - rx_hold_end[r]));
                    for (int w = 0; w < quiet_port.size(); w++)
                        if (quiet_port[w] == r && quiet_until[w] > 1.0e14)
                            quiet_until[w] = released - 0.001;
                    rx_requested[r] = 1'b0;

                    #50000;
                    lost = 0;
                    foreach (plan[r][k]) begin
                        if (plan[r][k].queued && plan[r][k].start_time < released - RELEASE_MARGIN_NS &&
                            wire_end(plan[r][k]) > rx_request_at[r] + COMMIT_MARGIN_NS) begin
                            if (plan[r][k].matched)
                                fail($sformatf("port %0d frame %0d, in progress or sent during the receive reset, reached the core",
                                               r, k));
                            else
                                lost++;
                        end
                    end
                    $display("note %0.0f ns: port %0d left its receive reset at %0.0f ns, %0d frames lost in it", $realtime,
                             r, released, lost);
                end
            end

            // nothing leaves a held receive FIFO, and no other port loses its clock
            always @(posedge dut.clock_core) begin
                if (rx_core_hold[r] && (dut.lane[r].rx_status_valid || dut.lane[r].rx_data_valid))
                    fail($sformatf("port %0d offered a receive status or word while its receive side was held", r));
                if (traffic_started && !dut.reset_core && (rx_requested & ~(4'h1 << r)) != 0 &&
                    !rx_requested[r] && !dut.rx_clock_present[r])
                    fail($sformatf("port %0d lost its receive clock during another port's receive reset", r));
            end
        end
    endgenerate

    // transmit side of each port
    int overflows_in_transmit_reset = 0;

    always @(negedge dut.reset_tx)
        if (traffic_started) begin
            $display("note %0.0f ns: transmit reset ends, %0d frames dropped with HOLD_OVERFLOW during it", $realtime,
                     overflows_in_transmit_reset);
            overflows_in_transmit_reset = 0;
        end

    generate
        for (r = 0; r < 4; r = r + 1) begin : transmit_reset
            wire tx_accept        = dut.tx_valid[r] && dut.tx_ready[r];
            wire tx_write_held    = dut.lane[r].port.tx_core_stages[7] || dut.lane[r].port.tx_write_reset;
            wire pair_release     = dut.lane[r ^ 1].hold.release_valid;
            wire pair_passes      = passes(dut.lane[r ^ 1].hold.release_reason);
            reg  write_held_previous = 1'b0;
            int  held_cycles = 0;
            int  free_cycles = -1;
            realtime held_from = 0.0;
            int  mac_reset_edges = 0;
            bit  tail_cut = 1'b0;
            bit  lost_release = 1'b0;
            int  lost_seq;

            always @(posedge dut.clock_core) begin
                held_cycles = tx_write_held ? held_cycles + 1 : 0;
                if (held_cycles == 1)
                    held_from = $realtime;
                if (tx_write_held && tx_accept)
                    fail($sformatf("port %0d took a transmit word while its transmit FIFO was in reset", r));
                if (dut.reset_tx && dut.lane[r].overflow_event)
                    overflows_in_transmit_reset++;

                // a word waiting at the release of a transmit reset is taken in the first cycle
                if (write_held_previous && !tx_write_held && traffic_started && core_reset_end < held_from) begin
                    free_cycles = 0;
                    if (dut.tx_valid[r])
                        check(dut.tx_ready[r], $sformatf("port %0d: a waiting transmit word was taken in the first core cycle after the transmit reset",
                                                         r));
                end
                if (free_cycles >= 0 && tx_accept) begin
                    $display("note %0.0f ns: port %0d took its first transmit word %0d core cycles after the transmit reset",
                             $realtime, r, free_cycles);
                    free_cycles = -1;
                end else if (free_cycles >= 0) begin
                    free_cycles++;
                end
                write_held_previous <= tx_write_held;

                // A passed frame released during the reset was written before
                // it and is lost with the FIFO. After the reset the tail of a
                // frame cut by it is taken and dropped, and its release follows.
                if (tx_accept && dut.tx_last[r] && dut.lane[r].port.tx_discarding)
                    tail_cut = 1'b1;
                if (pair_release && pair_passes && !dut.reset_core && (tx_write_held || tail_cut)) begin
                    if (tx_write_held && held_cycles > 4)
                        fail($sformatf("hold buffer %0d released a passed frame %0d cycles into the transmit reset", r ^ 1,
                                       held_cycles));
                    tail_cut = 1'b0;
                    lost_release = 1'b1;
                    lost_seq = dut.lane[r ^ 1].hold.release_sequence;
                end
            end

            always @(negedge dut.clock_core) begin
                if (lost_release) begin
                    lost_release = 1'b0;
                    foreach (tx_expected[r][k])
                        if (tx_expected[r][k].seq == lost_seq) begin
                            tx_expected[r][k].lost_in_reset = 1'b1;
                            $display("note %0.0f ns: port %0d seq %0d, written before the transmit reset, is lost with the FIFO",
                                     $realtime, r ^ 1, lost_seq);
                            tx_expected[r].delete(k);
                            break;
                        end
                end
            end

            // TX_EN stays low while the MAC is in reset
            always @(posedge dut.clock_tx) begin
                mac_reset_edges = dut.lane[r].port.tx_side_reset ? mac_reset_edges + 1 : 0;
                if (mac_reset_edges > 2 && tx_control[r])
                    fail($sformatf("port %0d: TX_EN high while its transmit MAC was in reset", r));
            end
        end
    endgenerate

    // frames that end near a timed RESET write or lock loss, by their distance from it
    function automatic void note_frames_around(input realtime effect, input string cause = "the RESET write");
        for (int q = 0; q < 4; q++)
            foreach (plan[q][k])
                if (plan[q][k].queued && wire_end(plan[q][k]) > effect - 2000.0 && wire_end(plan[q][k]) < effect + 2000.0)
                    $display("note %0.0f ns: port %0d frame %0d seq %0d ends %0.0f ns from %s", $realtime,
                             q, k, plan[q][k].core != null ? plan[q][k].core.seq : -1, wire_end(plan[q][k]) - effect,
                             cause);
    endfunction

    // SDRAM pins and table clears
    int idle_pin_failures = 0;

    function automatic void check_idle_pins(input int channel, input bit ras_n, input bit cas_n, input bit we_n,
                                            input bit dqm);
        if (!(ras_n && cas_n && we_n && dqm && !fpga_drives[channel])) begin
            idle_pin_failures++;
            if (idle_pin_failures <= 10)
                fail($sformatf("channel %0d: SDRAM pins not idle in reset (RAS# %0d CAS# %0d WE# %0d DQM %0d, data driven %0d)",
                               channel, ras_n, cas_n, we_n, dqm, fpga_drives[channel]));
            else
                checks_failed++;
        end
    endfunction

    generate
        for (r = 0; r < 4; r = r + 1) begin : channel_reset_checks
            wire     pins_held = dut.channel[r].io.memory.sdram_side_reset;
            wire     reset_now = dut.reset_sdram_core[r] || dut.reset_core;
            reg      reset_previous = 1'b0;
            bit      awaiting_clear = 1'b0;
            bit      clear_started = 1'b0;
            realtime reset_end;

            always @(posedge dut.clock_sdram) begin
                if (pins_held) begin
                    case (r)
                        0: check_idle_pins(r, sdram0_ras_n, sdram0_cas_n, sdram0_we_n, sdram0_dqm);
                        1: check_idle_pins(r, sdram1_ras_n, sdram1_cas_n, sdram1_we_n, sdram1_dqm);
                        2: check_idle_pins(r, sdram2_ras_n, sdram2_cas_n, sdram2_we_n, sdram2_dqm);
                        default: check_idle_pins(r, sdram3_ras_n, sdram3_cas_n, sdram3_we_n, sdram3_dqm);
                    endcase
                end
            end

            // After a reset of the channel the bank commits nothing until its new
            // clear ends. The channel's ready flag reaches the bank through three
            // registers, so an operation already in its last stage may still
            // complete in the first four cycles.
            int cycles_since_reset = 0;

            always @(posedge dut.clock_core) begin
                if (traffic_started && reset_now && !reset_previous) begin
                    awaiting_clear = 1'b1;
                    clear_started = 1'b0;
                    cycles_since_reset = 0;
                end else if (cycles_since_reset < 1000)
                    cycles_since_reset++;
                if (reset_previous && !reset_now)
                    reset_end = $realtime;
                if (awaiting_clear) begin
                    if (dut.channel[r].commit_valid && !dut.reset_core && cycles_since_reset > 4)
                        fail($sformatf("channel %0d committed a request before the clear that follows its reset", r));
                    if (dut.bank_clearing[r])
                        clear_started = 1'b1;
                    if (clear_started && !dut.bank_clearing[r] && !reset_now) begin
                        awaiting_clear = 1'b0;
                        $display("note %0.0f ns: channel %0d tracks again %0.1f us after its reset", $realtime, r,
                                 ($realtime - reset_end) / 1000.0);
                    end
                end
                reset_previous <= reset_now;
            end

            // the clear follows within 1 ms and its own length, once tracking is enabled
            initial forever begin : clear_deadline
                realtime deadline;
                wait (awaiting_clear && !reset_now);
                deadline = $realtime + 1.0e6 + 200.0 * (1 << (register_setting("TABLE_BITS", 20) - 2));
                while (awaiting_clear && ($realtime < deadline || !dut.config_enable))
                    #1000;
                check(!awaiting_clear, $sformatf("channel %0d cleared its table within 1 ms of its reset", r));
                awaiting_clear = 1'b0;
            end
        end
    endgenerate

    // PLL lock losses
    bit [1:0] lock_forced = 2'b00;

    always @(posedge clock_reference) begin
        if (lock_forced[0] && dut.reset_sdram != 4'h0)
            fail("an SDRAM channel reset while only the core PLL had lost its lock");
        if (lock_forced[1] && (dut.reset_core || dut.reset_tx))
            fail("the core or transmit domain reset while only the SDRAM PLL had lost its lock");
    end

    function automatic bit pll_domains_held(input int pll);
        return pll == 0 ? dut.reset_core && dut.reset_tx : dut.reset_sdram == 4'hf;
    endfunction

    function automatic bit pll_domains_free(input int pll);
        return pll == 0 ? !dut.reset_core && !dut.reset_tx : dut.reset_sdram == 4'h0;
    endfunction

    task automatic lose_lock(input domain_reset entry);
        realtime   lost_at;
        realtime   locked_at;
        realtime   deadline;
        bit [31:0] value;

        allow_refresh_lapse(4'hf, 1'b1);
        // The lock output of the PLL model is written directly, because a
        // released force would keep its value until the model writes it again.
        lock_forced[entry.pll] = 1'b1;
        if (entry.pll == 0)
            dut.clocks.pll_core.LOCK = 1'b0;
        else
            dut.clocks.pll_sdram.LOCK = 1'b0;
        lost_at = $realtime;
        $display("note %0.0f ns: PLL %0d loses its lock for %0d ns", $realtime, entry.pll, entry.length_ns);
        if (entry.effect_ns >= 0)
            check(lost_at > traffic_start + entry.effect_ns - 0.5 && lost_at < traffic_start + entry.effect_ns + 0.5,
                  $sformatf("PLL %0d lost its lock at %0.1f ns, planned for %0.1f ns", entry.pll, lost_at,
                            traffic_start + entry.effect_ns));
        #1;
        check(pll_domains_held(entry.pll), $sformatf("PLL %0d: its domains enter reset at once when the lock is lost",
                                                     entry.pll));
        read_register("STATUS", value);
        check(!value[12 + entry.pll], $sformatf("STATUS shows PLL %0d unlocked during the loss, STATUS 0x%08h", entry.pll,
                                                value));
        if ($realtime < lost_at + entry.length_ns)
            #(lost_at + entry.length_ns - $realtime);
        if (entry.pll == 0)
            dut.clocks.pll_core.LOCK = 1'b1;
        else
            dut.clocks.pll_sdram.LOCK = 1'b1;
        locked_at = $realtime;
        if (entry.effect_ns >= 0)
            note_frames_around(lost_at, $sformatf("the lock loss of PLL %0d", entry.pll));

        // The lock synchronizer, the request register and the release edges
        // add at most five reference and two core cycles to the 256 cycles of
        // steady lock.
        deadline = $realtime + 20000.0;
        while (!pll_domains_free(entry.pll) && $realtime < deadline)
            #10;
        check($realtime - locked_at >= 10240.0 && $realtime - locked_at <= 10480.0,
              $sformatf("PLL %0d: its domains leave reset %0.0f ns after the lock returns", entry.pll,
                        $realtime - locked_at));
        #1000;
        lock_forced[entry.pll] = 1'b0;

        read_register("STATUS", value);
        check(value[12 + entry.pll], $sformatf("STATUS shows PLL %0d locked again, STATUS 0x%08h", entry.pll, value));
        host.read_register(16'h0013, value);
        check(value[4], $sformatf("INTERRUPT_STATUS shows the lock loss, 0x%08h", value));
        host.write_register(16'h0013, 32'h10);

        deadline = $realtime + 1.0e6;
        while (dut.channel_ready != 4'hf && $realtime < deadline)
            #1000;
        check(dut.channel_ready == 4'hf, $sformatf("PLL %0d: every channel ready within 1 ms of the lock's return",
                                                   entry.pll));
        allow_refresh_lapse(4'hf, 1'b0);
    endtask

    // board reset, the only reset of the register block
    bit      board_reset_pulsed = 1'b0;
    realtime reference_released_at = 0.0;
    realtime programming_from = 1.0e15;
    realtime programming_until = 1.0e15;

    always @(negedge dut.reset_reference)
        reference_released_at = $realtime;

    always @(posedge clock_reference) begin : board_reset_checks
        int edges;
        if (board_reset_n)
            edges = 0;
        else
            edges++;
        if (traffic_started && edges >= 3) begin
            check(dut.reset_reference && dut.reset_core && dut.reset_tx && dut.reset_sdram == 4'hf &&
                  dut.port_rx_reset_request == 4'hf,
                  "every domain is in reset during the board reset");
            check(!dut.qspi_data_output_enable, "the QSPI slave releases its data lines during the board reset");
        end
        if (board_reset_pulsed && edges != 1 && phy_reset_n != 4'h0)
            fail($sformatf("phy_reset_n 0x%h within 10 ms of the board reset", phy_reset_n));
    end

    task automatic pulse_board_reset(input domain_reset entry);
        realtime   started;
        realtime   deadline;
        bit [31:0] value;
        int        written;

        if (dut.registers.reset_control.phy_hold_count == 0)
            $display("note %0.0f ns: the count of the 10 ms PHY reset has not started, so its restart is not seen",
                     $realtime);
        allow_refresh_lapse(4'hf, 1'b1);
        board_reset_n = 1'b0;
        started = $realtime;
        board_reset_pulsed = 1'b1;
        $display("note %0.0f ns: board reset for %0d ns", $realtime, entry.length_ns);
        #(entry.length_ns);
        board_reset_n = 1'b1;

        // the register block leaves reset at the second reference edge, and the
        // first QSPI edge follows in the next reference cycle
        repeat (2) @(posedge clock_reference);
        #1;
        check(dut.registers.reset_control.phy_hold_count == 0, "the 10 ms PHY reset starts again with the board reset");
        host.read_register(16'h0000, value);
        check(value == IDENTITY && host.select_fall_time > reference_released_at &&
              host.select_fall_time < reference_released_at + 40.0,
              $sformatf("IDENTITY read 0x%08h with select falling %0.1f ns after the register block left reset", value,
                        host.select_fall_time - reference_released_at));

        // the register block returned to its reset values and the new epoch sees them
        written = register_names.size();
        for (int i = 0; i < written; i++) begin
            bit repeated = 1'b0;
            for (int j = 0; j < i; j++)
                if (register_names[j] == register_names[i])
                    repeated = 1'b1;
            if (repeated)
                continue;
            read_register(register_names[i], value);
            check(value == register_reset_value(register_names[i]),
                  $sformatf("%s reads 0x%08h after the board reset", register_names[i], value));
            $fdisplay(record_file, "register %0d %s 0x%08h", longint'(started), register_names[i],
                      register_reset_value(register_names[i]));
            register_names.push_back(register_names[i]);
            register_values.push_back(register_reset_value(register_names[i]));
            register_times.push_back(longint'(started));
        end
        read_register("STATUS", value);
        check(!value[0], $sformatf("tracking is off after the board reset, STATUS 0x%08h", value));
        host.read_register(16'h000f, value);
        check(value == 0, $sformatf("TICK reads %0d after the board reset", value));

        deadline = $realtime + 1.0e6;
        while (dut.channel_ready != 4'hf && $realtime < deadline)
            #1000;
        check(dut.channel_ready == 4'hf, "every channel ready within 1 ms of the board reset");
        allow_refresh_lapse(4'hf, 1'b0);

        // configuration again, enable last, while the case keeps the ports quiet
        if ($realtime < started + entry.program_ns)
            #(started + entry.program_ns - $realtime);
        programming_from = $realtime;
        for (int i = 0; i < written; i++) begin
            write_register(register_names[i], register_values[i]);
            register_names.push_back(register_names[i]);
            register_values.push_back(register_values[i]);
            register_times.push_back(longint'($realtime));
            $fdisplay(record_file, "register %0d %s 0x%08h", register_times[$], register_names[i], register_values[i]);
            if (register_names[i] == "CONTROL" && register_values[i][0]) begin
                deadline = $realtime + 2.0e6 + 200.0 * (1 << (register_setting("TABLE_BITS", 20) - 2));
                do begin
                    #5000;
                    read_register("STATUS", value);
                end while (!value[0] && $realtime < deadline);
                check(value[0], $sformatf("STATUS.tracking after the enable that follows the board reset, STATUS 0x%08h",
                                          value));
            end
        end
        programming_until = $realtime;
        for (int q = 0; q < 4; q++)
            foreach (plan[q][k])
                if (plan[q][k].queued && plan[q][k].start_time >= programming_from &&
                    plan[q][k].start_time <= programming_until)
                    fail($sformatf("port %0d frame %0d was sent while the registers were written again", q, k));
    endtask

    initial begin : domain_reset_driver
        realtime target;
        wait (traffic_started);
        foreach (domain_resets[i]) begin
            target = traffic_start + domain_resets[i].at_ns;
            if (domain_resets[i].effect_ns >= 0)
                target = traffic_start + domain_resets[i].effect_ns;
            if ($realtime < target)
                #(target - $realtime);
            if (domain_resets[i].kind == "unlock")
                lose_lock(domain_resets[i]);
            else
                pulse_board_reset(domain_resets[i]);
            domain_resets_done++;
        end
    end
