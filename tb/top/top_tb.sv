`timescale 1ns / 1ps
`default_nettype none

module top_tb;

    // files from the command line, and limits
    string stimulus_path;
    string output_path;
    real   drain_limit_ns = 3.0e6;
    real   latency_limit_ns = 50000.0;

    // board
    reg clock_reference = 1'b0;
    reg board_reset_n = 1'b0;

    always #20.0 clock_reference = ~clock_reference;

    wire [3:0]  rx_clock;
    wire [3:0]  rx_control;
    wire [15:0] rx_data;
    wire [3:0]  tx_clock;
    wire [3:0]  tx_control;
    wire [15:0] tx_data;

    wire        sdram0_clock, sdram1_clock, sdram2_clock, sdram3_clock;
    wire [12:0] sdram0_address, sdram1_address, sdram2_address, sdram3_address;
    wire [1:0]  sdram0_bank, sdram1_bank, sdram2_bank, sdram3_bank;
    wire        sdram0_ras_n, sdram1_ras_n, sdram2_ras_n, sdram3_ras_n;
    wire        sdram0_cas_n, sdram1_cas_n, sdram2_cas_n, sdram3_cas_n;
    wire        sdram0_we_n, sdram1_we_n, sdram2_we_n, sdram3_we_n;
    wire        sdram0_dqm, sdram1_dqm, sdram2_dqm, sdram3_dqm;
    wire [31:0] sdram0_dq, sdram1_dq, sdram2_dq, sdram3_dq;

    wire        mdio_clock;
    wire        mdio_data;
    wire [3:0]  phy_reset_n;
    wire [3:0]  phy_interrupt_n;
    wire        qspi_clock;
    wire        qspi_select_n;
    wire [3:0]  qspi_data;
    wire [3:0]  host_data;
    wire        host_drive;
    wire        host_interrupt_n;
    wire        heartbeat;
    wire [7:0]  led;

    assign qspi_data = host_drive ? host_data : 4'bzzzz;

    embothrium_top dut (
        .clock_reference   (clock_reference),
        .board_reset_n     (board_reset_n),
        .sdram0_clock      (sdram0_clock),
        .sdram0_address    (sdram0_address),
        .sdram0_bank       (sdram0_bank),
        .sdram0_ras_n      (sdram0_ras_n),
        .sdram0_cas_n      (sdram0_cas_n),
        .sdram0_we_n       (sdram0_we_n),
        .sdram0_dqm        (sdram0_dqm),
        .sdram0_dq         (sdram0_dq),
        .sdram1_clock      (sdram1_clock),
        .sdram1_address    (sdram1_address),
        .sdram1_bank       (sdram1_bank),
        .sdram1_ras_n      (sdram1_ras_n),
        .sdram1_cas_n      (sdram1_cas_n),
        .sdram1_we_n       (sdram1_we_n),
        .sdram1_dqm        (sdram1_dqm),
        .sdram1_dq         (sdram1_dq),
        .sdram2_clock      (sdram2_clock),
        .sdram2_address    (sdram2_address),
        .sdram2_bank       (sdram2_bank),
        .sdram2_ras_n      (sdram2_ras_n),
        .sdram2_cas_n      (sdram2_cas_n),
        .sdram2_we_n       (sdram2_we_n),
        .sdram2_dqm        (sdram2_dqm),
        .sdram2_dq         (sdram2_dq),
        .sdram3_clock      (sdram3_clock),
        .sdram3_address    (sdram3_address),
        .sdram3_bank       (sdram3_bank),
        .sdram3_ras_n      (sdram3_ras_n),
        .sdram3_cas_n      (sdram3_cas_n),
        .sdram3_we_n       (sdram3_we_n),
        .sdram3_dqm        (sdram3_dqm),
        .sdram3_dq         (sdram3_dq),
        .rgmii0_rx_clock   (rx_clock[0]),
        .rgmii0_rx_control (rx_control[0]),
        .rgmii0_rx_data    (rx_data[3:0]),
        .rgmii0_tx_clock   (tx_clock[0]),
        .rgmii0_tx_control (tx_control[0]),
        .rgmii0_tx_data    (tx_data[3:0]),
        .rgmii1_rx_clock   (rx_clock[1]),
        .rgmii1_rx_control (rx_control[1]),
        .rgmii1_rx_data    (rx_data[7:4]),
        .rgmii1_tx_clock   (tx_clock[1]),
        .rgmii1_tx_control (tx_control[1]),
        .rgmii1_tx_data    (tx_data[7:4]),
        .rgmii2_rx_clock   (rx_clock[2]),
        .rgmii2_rx_control (rx_control[2]),
        .rgmii2_rx_data    (rx_data[11:8]),
        .rgmii2_tx_clock   (tx_clock[2]),
        .rgmii2_tx_control (tx_control[2]),
        .rgmii2_tx_data    (tx_data[11:8]),
        .rgmii3_rx_clock   (rx_clock[3]),
        .rgmii3_rx_control (rx_control[3]),
        .rgmii3_rx_data    (rx_data[15:12]),
        .rgmii3_tx_clock   (tx_clock[3]),
        .rgmii3_tx_control (tx_control[3]),
        .rgmii3_tx_data    (tx_data[15:12]),
        .mdio_clock        (mdio_clock),
        .mdio_data         (mdio_data),
        .phy_reset_n       (phy_reset_n),
        .phy_interrupt_n   (phy_interrupt_n),
        .qspi_clock        (qspi_clock),
        .qspi_select_n     (qspi_select_n),
        .qspi_data         (qspi_data),
        .host_interrupt_n  (host_interrupt_n),
        .heartbeat         (heartbeat),
        .led               (led)
    );

    // memories behind their board traces
    wire [3:0]   fpga_drives;
    wire [127:0] fpga_data;
    wire         memory_clock [4];
    wire [12:0]  memory_address [4];
    wire [1:0]   memory_bank [4];
    wire         memory_ras_n [4];
    wire         memory_cas_n [4];
    wire         memory_we_n [4];
    wire         memory_dqm [4];
    wire [31:0]  memory0_dq, memory1_dq, memory2_dq, memory3_dq;

    genvar c, g;
`ifdef NETLIST
    `include "netlist_pads.svh"
`else
    generate
        for (c = 0; c < 4; c = c + 1) begin : data_probe
            assign fpga_drives[c] = !dut.channel[c].io.memory.io.dq_pin[0].tristate;
            for (g = 0; g < 32; g = g + 1) begin : data_bit
                assign fpga_data[32*c + g] = dut.channel[c].io.memory.io.dq_pin[g].data_out;
            end
        end
    endgenerate
`endif

    sdram_board board0 (
        .fpga_clock(sdram0_clock), .fpga_address(sdram0_address), .fpga_bank(sdram0_bank),
        .fpga_ras_n(sdram0_ras_n), .fpga_cas_n(sdram0_cas_n), .fpga_we_n(sdram0_we_n), .fpga_dqm(sdram0_dqm),
        .fpga_drives(fpga_drives[0]), .fpga_data(fpga_data[31:0]), .fpga_dq(sdram0_dq),
        .memory_clock(memory_clock[0]), .memory_address(memory_address[0]), .memory_bank(memory_bank[0]),
        .memory_ras_n(memory_ras_n[0]), .memory_cas_n(memory_cas_n[0]), .memory_we_n(memory_we_n[0]),
        .memory_dqm(memory_dqm[0]), .memory_drives(sdram0.dq_enable), .memory_data(sdram0.dq_out),
        .memory_dq(memory0_dq));
    sdram_board board1 (
        .fpga_clock(sdram1_clock), .fpga_address(sdram1_address), .fpga_bank(sdram1_bank),
        .fpga_ras_n(sdram1_ras_n), .fpga_cas_n(sdram1_cas_n), .fpga_we_n(sdram1_we_n), .fpga_dqm(sdram1_dqm),
        .fpga_drives(fpga_drives[1]), .fpga_data(fpga_data[63:32]), .fpga_dq(sdram1_dq),
        .memory_clock(memory_clock[1]), .memory_address(memory_address[1]), .memory_bank(memory_bank[1]),
        .memory_ras_n(memory_ras_n[1]), .memory_cas_n(memory_cas_n[1]), .memory_we_n(memory_we_n[1]),
        .memory_dqm(memory_dqm[1]), .memory_drives(sdram1.dq_enable), .memory_data(sdram1.dq_out),
        .memory_dq(memory1_dq));
    sdram_board board2 (
        .fpga_clock(sdram2_clock), .fpga_address(sdram2_address), .fpga_bank(sdram2_bank),
        .fpga_ras_n(sdram2_ras_n), .fpga_cas_n(sdram2_cas_n), .fpga_we_n(sdram2_we_n), .fpga_dqm(sdram2_dqm),
        .fpga_drives(fpga_drives[2]), .fpga_data(fpga_data[95:64]), .fpga_dq(sdram2_dq),
        .memory_clock(memory_clock[2]), .memory_address(memory_address[2]), .memory_bank(memory_bank[2]),
        .memory_ras_n(memory_ras_n[2]), .memory_cas_n(memory_cas_n[2]), .memory_we_n(memory_we_n[2]),
        .memory_dqm(memory_dqm[2]), .memory_drives(sdram2.dq_enable), .memory_data(sdram2.dq_out),
        .memory_dq(memory2_dq));
    sdram_board board3 (
        .fpga_clock(sdram3_clock), .fpga_address(sdram3_address), .fpga_bank(sdram3_bank),
        .fpga_ras_n(sdram3_ras_n), .fpga_cas_n(sdram3_cas_n), .fpga_we_n(sdram3_we_n), .fpga_dqm(sdram3_dqm),
        .fpga_drives(fpga_drives[3]), .fpga_data(fpga_data[127:96]), .fpga_dq(sdram3_dq),
        .memory_clock(memory_clock[3]), .memory_address(memory_address[3]), .memory_bank(memory_bank[3]),
        .memory_ras_n(memory_ras_n[3]), .memory_cas_n(memory_cas_n[3]), .memory_we_n(memory_we_n[3]),
        .memory_dqm(memory_dqm[3]), .memory_drives(sdram3.dq_enable), .memory_data(sdram3.dq_out),
        .memory_dq(memory3_dq));

    sdram_model #(.NAME("sdram0")) sdram0 (
        .clk(memory_clock[0]), .address(memory_address[0]), .bank(memory_bank[0]), .ras_n(memory_ras_n[0]),
        .cas_n(memory_cas_n[0]), .we_n(memory_we_n[0]), .dqm(memory_dqm[0]), .dq(memory0_dq));
    sdram_model #(.NAME("sdram1")) sdram1 (
        .clk(memory_clock[1]), .address(memory_address[1]), .bank(memory_bank[1]), .ras_n(memory_ras_n[1]),
        .cas_n(memory_cas_n[1]), .we_n(memory_we_n[1]), .dqm(memory_dqm[1]), .dq(memory1_dq));
    sdram_model #(.NAME("sdram2")) sdram2 (
        .clk(memory_clock[2]), .address(memory_address[2]), .bank(memory_bank[2]), .ras_n(memory_ras_n[2]),
        .cas_n(memory_cas_n[2]), .we_n(memory_we_n[2]), .dqm(memory_dqm[2]), .dq(memory2_dq));
    sdram_model #(.NAME("sdram3")) sdram3 (
        .clk(memory_clock[3]), .address(memory_address[3]), .bank(memory_bank[3]), .ras_n(memory_ras_n[3]),
        .cas_n(memory_cas_n[3]), .we_n(memory_we_n[3]), .dqm(memory_dqm[3]), .dq(memory3_dq));

    // host
    qspi_host_model host (
        .select_n            (qspi_select_n),
        .clock               (qspi_clock),
        .data_out            (host_data),
        .data_output_enable  (host_drive),
        .data_in             (qspi_data),
        .slave_output_enable (dut.qspi_data_output_enable)
    );

    // checks
    int checks_passed = 0;
    int checks_failed = 0;

    function automatic void fail(input string message);
        checks_failed++;
        $display("FAIL %0.0f ns: %s", $realtime, message);
    endfunction

    function automatic void check(input bit condition, input string message);
        if (condition)
            checks_passed++;
        else
            fail(message);
    endfunction

    // names used in traces
    localparam string REASON_NAMES [16] = '{
        "PASS_NONFRAGMENT", "PASS_FRAGMENT", "OVERLAP", "DUPLICATE", "TOO_LONG", "TOO_MANY_RANGES",
        "EXPIRED", "DATAGRAM_DROPPED", "TABLE_FULL", "MALFORMED", "BYPASS_PASS", "BYPASS_DROP",
        "HOLD_OVERFLOW", "SHORT_TRANSPORT", "HEADER_OVERWRITE", "RESERVED"};
    localparam string PORT_COUNTER_NAMES [9] = '{
        "RX_FRAMES", "RX_BYTES", "RX_FCS_ERRORS", "RX_LENGTH_ERRORS", "RX_ERRORS", "RX_OVERFLOWS",
        "TX_FRAMES", "TX_BYTES", "RX_CLOCK_LOSSES"};

    localparam [3:0] PASS_NONFRAGMENT = 4'd0;
    localparam [3:0] PASS_FRAGMENT    = 4'd1;
    localparam [3:0] BYPASS_PASS      = 4'd10;
    localparam [3:0] BYPASS_DROP      = 4'd11;
    localparam [3:0] HOLD_OVERFLOW    = 4'd12;

    function automatic bit passes(input [3:0] reason);
        return reason == PASS_NONFRAGMENT || reason == PASS_FRAGMENT || reason == BYPASS_PASS;
    endfunction

    // register map
    function automatic bit [15:0] register_address(input string name);
        case (name)
            "CONTROL":       return 16'h0002;
            "STATUS":        return 16'h0003;
            "TIMEOUT":       return 16'h0004;
            "TABLE_BITS":    return 16'h0005;
            "TICK_PERIOD":   return 16'h0006;
            "SCAN_INTERVAL": return 16'h0007;
            "HASH_KEY0":     return 16'h0008;
            "HASH_KEY1":     return 16'h0009;
            "HASH_KEY2":     return 16'h000a;
            "HASH_KEY3":     return 16'h000b;
            "GAP_BYTES":     return 16'h000c;
            "GAP_AGE":       return 16'h000d;
            "RESET":         return 16'h000e;
            default:         return 16'hffff;
        endcase
    endfunction

    localparam [31:0] IDENTITY = 32'h49504652;

    typedef class frame_entry;

    // a frame as the core saw it, numbered per port from the last core reset
    class core_frame;
        int           port;
        int           seq;
        frame_entry   sent;
        bit           requested;
        int           tick;
        bit           released;
        int           reason;
        bit           left;
        bit           lost_in_reset;
    endclass

    // one frame of the stimulus and what became of it
    class frame_entry;
        int          port;
        int          index;
        longint      planned_ns;
        bit          fcs_bad;
        int          error_at;
        string       hex;
        byte unsigned data [];

        bit          stop;
        longint      stop_at_ns;
        longint      stop_off_ns;

        bit          queued;
        realtime     start_time;
        bit          cut;
        bit          matched;
        bit          vanished;
        core_frame   core;
    endclass

    frame_entry plan [4][$];

    class reset_event;
        longint at_ns;
        int     value;
        longint length_ns;
        longint effect_ns;
    endclass

    reset_event resets [$];

    string  register_names [$];
    int     register_values [$];
    real    ppm [4] = '{0.0, 0.0, 0.0, 0.0};
    bit     stimulus_loaded = 1'b0;

    // test hooks of the stimulus
    bit [14:0] forced_fingerprint;
    bit        fingerprint_forced = 1'b0;
    bit [31:0] start_tick;
    bit        tick_preset = 1'b0;
    longint    read_window_at = -1;
    int        read_window_limit;

    function automatic int text_number(input string text);
        if (text.len() > 2 && text.substr(0, 1) == "0x")
            return text.substr(2, text.len() - 1).atohex();
        return text.atoi();
    endfunction

    task automatic read_stimulus();
        int          file;
        string       line;
        string       kind;
        string       name;
        string       value;
        string       hex;
        int          port;
        longint      time_ns;
        int          flags;
        int          error_at;
        longint      at_ns;
        longint      off_ns;
        int          index;
        real         offset;
        longint      effect_ns;
        frame_entry  frame;
        reset_event  reset;
        int          count [4] = '{0, 0, 0, 0};

        file = $fopen(stimulus_path, "r");
        if (file == 0)
            $fatal(1, "cannot open stimulus %s", stimulus_path);
        while ($fgets(line, file)) begin
            if ($sscanf(line, "%s", kind) != 1)
                continue;
            case (kind)
                "register": begin
                    void'($sscanf(line, "%s %s %s", kind, name, value));
                    if (register_address(name) == 16'hffff)
                        $fatal(1, "stimulus names unknown register %s", name);
                    register_names.push_back(name);
                    register_values.push_back(text_number(value));
                end
                "ppm": begin
                    void'($sscanf(line, "%s %d %f", kind, port, offset));
                    ppm[port] = offset;
                end
                "frame": begin
                    if ($sscanf(line, "%s %d %d %d %d %s", kind, port, time_ns, flags, error_at, hex) != 6)
                        $fatal(1, "bad stimulus line: %s", line);
                    frame = new();
                    frame.port = port;
                    frame.index = count[port]++;
                    frame.planned_ns = time_ns;
                    frame.fcs_bad = flags[0];
                    frame.error_at = error_at;
                    frame.hex = hex;
                    frame.data = new[hex.len() / 2];
                    foreach (frame.data[i])
                        frame.data[i] = hex.substr(2 * i, 2 * i + 1).atohex();
                    plan[port].push_back(frame);
                end
                "stop_clock": begin
                    void'($sscanf(line, "%s %d %d %d %d", kind, port, index, at_ns, off_ns));
                    plan[port][index].stop = 1'b1;
                    plan[port][index].stop_at_ns = at_ns;
                    plan[port][index].stop_off_ns = off_ns;
                end
                "fingerprint": begin
                    void'($sscanf(line, "%s %d", kind, index));
                    forced_fingerprint = index;
                    fingerprint_forced = 1'b1;
                end
                "start_tick": begin
                    void'($sscanf(line, "%s %s", kind, value));
                    start_tick = text_number(value);
                    tick_preset = 1'b1;
                end
                "sdram_reads": begin
                    void'($sscanf(line, "%s %d %d", kind, at_ns, index));
                    read_window_at = at_ns;
                    read_window_limit = index;
                end
                "reset": begin
                    reset = new();
                    if ($sscanf(line, "%s %d %s %d", kind, at_ns, value, off_ns) != 4)
                        $fatal(1, "bad stimulus line: %s", line);
                    reset.at_ns = at_ns;
                    reset.value = text_number(value);
                    reset.length_ns = off_ns;
                    reset.effect_ns = -1;
                    if ($sscanf(line, "%s %d %s %d %d", kind, at_ns, value, off_ns, effect_ns) == 5)
                        reset.effect_ns = effect_ns;
                    resets.push_back(reset);
                end
`ifndef NETLIST
                "unlock", "board_reset", "align":
                    read_domain_reset(line);
                "millisecond", "heartbeat", "freeze_core", "stall_reader", "mdio", "phy_reset", "phy_interrupt",
                "interrupt_enable", "hold_overflows", "fifo_overflows", "write":
                    read_management(line);
`endif
`ifdef LONG_RUN
                "preload":
                    read_preload_line(line);
`endif
                default:
                    $fatal(1, "unknown stimulus line: %s", line);
            endcase
        end
        $fclose(file);
        stimulus_loaded = 1'b1;
    endtask

    function automatic int register_setting(input string name, input int fallback);
        int result = fallback;
        foreach (register_names[i])
            if (register_names[i] == name)
                result = register_values[i];
        return result;
    endfunction

    // model files, one pair per epoch between core resets
    int     epoch = 0;
    int     record_file = 0;
    int     trace_file = 0;
    longint register_times [$];

    task automatic open_epoch();
        if (record_file != 0)
            $fclose(record_file);
        if (trace_file != 0)
            $fclose(trace_file);
        record_file = $fopen($sformatf("%s/record.%0d", output_path, epoch), "w");
        trace_file = $fopen($sformatf("%s/trace.%0d", output_path, epoch), "w");
        if (record_file == 0 || trace_file == 0)
            $fatal(1, "cannot write the model files in %s", output_path);
        if (fingerprint_forced)
            $fdisplay(record_file, "force fingerprint %0d", forced_fingerprint);
        foreach (register_times[i])
            $fdisplay(record_file, "register %0d %s 0x%08h", register_times[i], register_names[i],
                      register_values[i]);
    endtask

    // host bus
    task automatic write_register(input string name, input int value);
        host.write_register(register_address(name), value);
        if (name == "RESET")
            $fdisplay(record_file, "# register %0d RESET 0x%08h", longint'($realtime), value);
    endtask

    task automatic read_register(input string name, output bit [31:0] value);
        host.read_register(register_address(name), value);
    endtask

    // per-port state, indexed by the port the frame came in on
    int         match_pointer [4] = '{0, 0, 0, 0};
    int         next_seq [4] = '{0, 0, 0, 0};
    int         current_seq [4] = '{-1, -1, -1, -1};
    core_frame  by_seq [4][$];
    int         slot_seq [4][256];
    int         accepted [4][$];
    int         record_count [4] = '{0, 0, 0, 0};
    bit         capturing [4] = '{0, 0, 0, 0};
    int         capture_length [4];
    byte unsigned capture [4][$];
    int         clock_losses [4] = '{0, 0, 0, 0};
    int         vanished_count = 0;

    // per transmit port
    core_frame  tx_expected [4][$];
    core_frame  flushed [4][$];
    realtime    tx_start [4][$];

    // time windows in which frames of one port, or of all at -1, may be lost without a status
    int         quiet_port [$];
    realtime    quiet_from [$];
    realtime    quiet_until [$];

    function automatic bit in_quiet_window(input int port, input realtime at);
        foreach (quiet_from[i])
            if ((quiet_port[i] < 0 || quiet_port[i] == port) && at >= quiet_from[i] && at <= quiet_until[i])
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic record_send(input frame_entry frame, input string flag);
        $fdisplay(record_file, "send %0d %0d %s%s", frame.port, longint'(frame.start_time), frame.hex, flag);
        record_count[frame.port]++;
    endtask

    function automatic string frame_flag(input frame_entry frame);
        if (frame.error_at >= 0)
            return " rx_error";
        if (frame.fcs_bad)
            return " fcs=bad";
        return "";
    endfunction

    // A core-side frame is matched against the frames sent on its port in
    // wire order. Frames passed over were lost without a status, which only
    // a clock stop or a reset may cause.
    function automatic bit status_fits(input frame_entry frame, input int code, input int length);
        int wire_length = frame.data.size() + 4;
        case (code)
            0: return !frame.fcs_bad && frame.error_at < 0 && frame.data.size() == length;
            1: return frame.fcs_bad && frame.error_at < 0;
            2: return wire_length < 64 || wire_length > 1526;
            3: return frame.error_at >= 0;
            default: return 1'b1;
        endcase
    endfunction

    function automatic frame_entry match_frame(input int port, input int code, input int length,
                                               input byte unsigned bytes [$]);
        for (int k = match_pointer[port]; k < plan[port].size(); k++) begin
            frame_entry candidate = plan[port][k];
            bit same = 1'b1;
            if (!candidate.queued)
                break;
            if (candidate.cut)
                continue;
            if (!status_fits(candidate, code, length))
                continue;
            if (code == 0)
                foreach (candidate.data[i])
                    if (bytes[i] != candidate.data[i])
                        same = 1'b0;
            if (!same)
                continue;
            for (int skipped = match_pointer[port]; skipped < k; skipped++) begin
                frame_entry lost = plan[port][skipped];
                if (!lost.cut) begin
                    lost.vanished = 1'b1;
                    vanished_count++;
                    if (!in_quiet_window(port, lost.start_time))
                        fail($sformatf("port %0d frame %0d sent at %0.0f ns never reached the core",
                                       port, lost.index, lost.start_time));
                end
            end
            match_pointer[port] = k + 1;
            candidate.matched = 1'b1;
            return candidate;
        end
        fail($sformatf("port %0d: core-side frame (status code %0d, %0d bytes) matches no frame sent",
                       port, code, length));
        return null;
    endfunction

    // ticks of stamped requests, for the one-tick bound
    int one_tick_violations = 0;
    int commits_seen = 0;

    task automatic commit_probe(input int channel, input int port, input int hold_slot, input int tick);
        int seq = slot_seq[port][hold_slot];
        core_frame frame;
        if (seq < 0 || seq >= by_seq[port].size()) begin
            fail($sformatf("channel %0d committed port %0d hold slot %0d, which holds no known frame",
                           channel, port, hold_slot));
            return;
        end
        frame = by_seq[port][seq];
        $fdisplay(trace_file, "commit %0d %0d", port, seq);
        commits_seen++;
        if (!frame.requested) begin
            fail($sformatf("commit of port %0d seq %0d before its request", port, seq));
        end else if (tick - frame.tick < 0 || tick - frame.tick > 1) begin
            one_tick_violations++;
            fail($sformatf("port %0d seq %0d stamped at tick %0d committed at tick %0d", port, seq,
                           frame.tick, tick));
        end
    endtask

    // bring-up and traffic
    realtime traffic_start = 0.0;
    bit      traffic_started = 1'b0;
    int      senders_done = 0;
    int      reset_writes_done = 0;
    realtime last_core_reset = -1.0e12;
    int      phy_errors_cut = 0;
    int      phy_errors_other = 0;
    real     tick_ns;
    real     latency_worst = 0.0;
    int      latency_port = -1;

`ifdef NETLIST
    `include "netlist_smoke.svh"
`else
    `include "table_hooks.svh"
    `include "resets.svh"
    `include "management.svh"

    // A core reset can cut a frame in its preamble, which the PHY model then
    // drops, so a transmit start without a frame is allowed around a reset.
    task automatic unmatched_start(input int port, input realtime at);
        if (at >= last_transmit_reset - 1000.0 && at < last_transmit_reset + 20000.0)
            $display("note %0.0f ns: port %0d started a frame at %0.0f ns that a reset cut", $realtime,
                     port, at);
        else
            fail($sformatf("port %0d: a transmit start at %0.0f ns without a frame", port, at));
    endtask
`endif

    // per-port processes: the PHY, its sender, the transmit check and probes
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : port_side
            localparam string PHY_NAME = p == 0 ? "phy0" : p == 1 ? "phy1" : p == 2 ? "phy2" : "phy3";

            rgmii_phy_model #(
                .NAME     (PHY_NAME),
                .START_NS (10.0 + 1.7 * p)
            ) phy (
                .rx_clock   (rx_clock[p]),
                .rx_control (rx_control[p]),
                .rx_data    (rx_data[4*p +: 4]),
                .tx_clock   (tx_clock[p]),
                .tx_control (tx_control[p]),
                .tx_data    (tx_data[4*p +: 4]),
                .reset_n    (phy_reset_n[p])
            );

`ifndef NETLIST
            // errors of the transmit check, apart from frames cut on the wire by a core reset
            int errors_counted = 0;

            always @(phy.error_count) begin
                while (errors_counted < phy.error_count) begin
                    errors_counted++;
                    if ($realtime >= last_transmit_reset && $realtime < last_transmit_reset + 20000.0)
                        phy_errors_cut++;
                    else
                        phy_errors_other++;
                end
            end
`endif

            // the transmit MAC may shorten the gap to 8 bytes under backlog
            initial begin
                wait (stimulus_loaded);
                phy.set_ppm(ppm[p]);
                phy.minimum_gap = 8;
            end

`ifndef NETLIST
            // sender
            initial begin : sender
                frame_entry frame;
                realtime    target;
                realtime    deadline;
                int         losses_before;
                int         quiet_window;

                wait (traffic_started);
                for (int i = 0; i < plan[p].size(); i++) begin
                    frame = plan[p][i];
                    target = traffic_start + frame.planned_ns;
                    if ($realtime < target)
                        #(target - $realtime);
                    await_alignment(p, i);
                    phy.wait_idle();
                    frame.start_time = $realtime;
                    frame.queued = 1'b1;
                    phy.queue_frame(frame.data, frame.data.size(), frame.fcs_bad, frame.error_at, 12);

                    if (frame.stop) begin
                        losses_before = clock_losses[p];
                        #(frame.stop_at_ns);
                        // the gap symbols are the last twelve in the queue
                        frame.cut = phy.symbols.size() > 12;
                        phy.stop_clock();
                        phy.discard_pending();
                        quiet_window = quiet_from.size();
                        quiet_port.push_back(p);
                        quiet_from.push_back($realtime);
                        quiet_until.push_back(1.0e15);
                        #(frame.stop_off_ns);
                        phy.start_clock();
                        deadline = $realtime + 1.0e6;
                        while ((clock_losses[p] == losses_before || !dut.rx_clock_present[p]) && $realtime < deadline)
                            #100;
                        check(clock_losses[p] != losses_before,
                              $sformatf("port %0d: a clock stop of %0d ns is seen as a clock loss", p,
                                        frame.stop_off_ns));
                        check(dut.rx_clock_present[p],
                              $sformatf("port %0d: receive clock present again within 1 ms of restarting", p));
                        #1000;
                        quiet_until[quiet_window] = $realtime;
                    end
                end
                phy.wait_idle();
                senders_done++;
            end
`endif

            // first transmitted nibble of every frame
            reg tx_enable_previous = 1'b0;

            always @(posedge tx_clock[p]) begin
                if (tx_control[p] && !tx_enable_previous)
                    tx_start[p].push_back($realtime);
                tx_enable_previous <= tx_control[p];
            end

`ifdef NETLIST
            `include "netlist_port.svh"
`else
            // every transmitted frame must be the next passed frame of the paired port
            initial begin : transmit_check
                byte unsigned received [];
                int           gap;
                realtime      started;
                core_frame    expected;
                bit           same;
                int           found;

                forever begin
                    phy.receive_frame(received, gap);
                    while (tx_start[p].size() > 1 && tx_start[p][0] < phy.last_start_time - 100.0)
                        unmatched_start(p, tx_start[p].pop_front());
                    started = tx_start[p].size() != 0 ? tx_start[p].pop_front() : $realtime;

                    // a frame already on the wire when a core reset flushed the transmit side
                    if (tx_expected[p].size() == 0 && flushed[p].size() != 0 && started < last_transmit_reset + 20000.0) begin
                        void'(flushed[p].pop_front());
                        $display("note %0.0f ns: port %0d sent a frame that was in flight at a reset", $realtime, p);
                        continue;
                    end
                    if (tx_expected[p].size() == 0) begin
                        fail($sformatf("port %0d transmitted a %0d-byte frame that was never passed", p,
                                       received.size()));
                        continue;
                    end

                    found = -1;
                    foreach (tx_expected[p][k]) begin
                        same = tx_expected[p][k].sent.data.size() == received.size();
                        if (same)
                            foreach (received[i])
                                if (received[i] != tx_expected[p][k].sent.data[i])
                                    same = 1'b0;
                        if (same && found < 0)
                            found = k;
                    end

                    if (found < 0) begin
                        expected = tx_expected[p].pop_front();
                        fail($sformatf("port %0d: frame of port %0d seq %0d left with its bytes changed",
                                       p, p ^ 1, expected.seq));
                        continue;
                    end
                    expected = tx_expected[p][found];
                    tx_expected[p].delete(found);
                    check(found == 0, $sformatf("port %0d: port %0d seq %0d left %0d frames early", p, p ^ 1,
                                                expected.seq, found));
                    expected.left = 1'b1;
`ifdef LONG_RUN
                    note_latency(p ^ 1, expected.seq, expected.sent.start_time, started);
`endif
                    if (started - expected.sent.start_time > latency_worst) begin
                        latency_worst = started - expected.sent.start_time;
                        latency_port = p ^ 1;
                    end
                    check(started - expected.sent.start_time <= latency_limit_ns + transmit_stall_ns(expected.sent.start_time),
                          $sformatf("port %0d seq %0d added %0.0f ns of latency", p ^ 1, expected.seq,
                                    started - expected.sent.start_time));
                end
            end

            // core-side probes
            wire        status_taken   = dut.lane[p].rx_status_valid && dut.lane[p].rx_status_ready;
            wire [2:0]  status_code    = dut.lane[p].rx_status_code;
            wire [10:0] status_length  = dut.lane[p].rx_status_length;
            wire        word_taken     = dut.lane[p].rx_data_valid && dut.lane[p].rx_data_ready;
            wire [63:0] word           = dut.lane[p].rx_data;
            wire        word_last      = dut.lane[p].rx_data_last;
            wire        allocated      = dut.lane[p].hold_frame_valid && dut.lane[p].hold_frame_ready;
            wire        allocation_ok  = dut.lane[p].hold_frame_accept;
            wire [7:0]  allocated_slot = dut.lane[p].hold_frame_slot;
            wire        overflow       = dut.lane[p].overflow_event;
            wire        stamped        = dut.lane[p].request_stamp;
            wire [211:0] request       = dut.lane[p].request;
            wire        parser_verdict = dut.lane[p].hold_verdict_valid && dut.lane[p].hold_verdict_ready;
            wire [7:0]  parser_slot    = dut.lane[p].hold_verdict_slot;
            wire [3:0]  parser_reason  = dut.lane[p].hold_verdict_reason;
            wire        bank_verdict   = dut.merged_verdict_valid[p];
            wire [7:0]  bank_slot      = dut.merged_verdict_slot_flat[8*p +: 8];
            wire [3:0]  bank_reason    = dut.merged_verdict_reason_flat[4*p +: 4];
            wire        released       = dut.lane[p].hold.release_valid;
            wire [3:0]  release_reason = dut.lane[p].hold.release_reason;
            wire [31:0] release_seq    = dut.lane[p].hold.release_sequence;
            wire        clock_lost     = dut.rx_clock_lost_event[p];

            initial
                for (int s = 0; s < 256; s++)
                    slot_seq[p][s] = -1;

            always @(posedge dut.clock_core) begin : probe
                core_frame  frame;
                core_frame  leaving;
                frame_entry sent;
                int         loss_index;

                if (clock_lost) begin
                    clock_losses[p]++;
                    $fdisplay(trace_file, "given %0d - CLOCK_LOSS", p);
                end

                if (!dut.reset_core && traffic_started) begin
                    frame = current_seq[p] >= 0 ? by_seq[p][current_seq[p]] : null;

                    if (overflow && frame != null) begin
                        $fdisplay(trace_file, "given %0d %0d HOLD_OVERFLOW", p, frame.seq);
                        $fdisplay(trace_file, "verdict %0d %0d HOLD_OVERFLOW", p, frame.seq);
                        frame.released = 1'b1;
                        frame.reason = HOLD_OVERFLOW;
                    end

                    if (allocated && allocation_ok && frame != null) begin
                        accepted[p].push_back(frame.seq);
                        slot_seq[p][allocated_slot] = frame.seq;
                    end

                    if (stamped && frame != null) begin
                        $fdisplay(trace_file, "request %0d %0d %0d", p, frame.seq, request[188:157]);
                        frame.requested = 1'b1;
                        frame.tick = request[188:157];
                        if (slot_seq[p][request[196:189]] != frame.seq)
                            fail($sformatf("port %0d seq %0d requested with hold slot %0d", p, frame.seq,
                                           request[196:189]));
                        if (fingerprint_forced && request[211:197] != forced_fingerprint)
                            fail($sformatf("port %0d seq %0d requested with fingerprint %0d, not the forced one",
                                           p, frame.seq, request[211:197]));
                    end

                    if (parser_verdict && (parser_reason == BYPASS_PASS || parser_reason == BYPASS_DROP))
                        $fdisplay(trace_file, "given %0d %0d %s", p, slot_seq[p][parser_slot],
                                  REASON_NAMES[parser_reason]);

                    if (bank_verdict && (bank_reason == BYPASS_PASS || bank_reason == BYPASS_DROP))
                        $fdisplay(trace_file, "given %0d %0d %s", p, slot_seq[p][bank_slot],
                                  REASON_NAMES[bank_reason]);

                    if (released) begin
                        if (accepted[p].size() == 0) begin
                            fail($sformatf("port %0d released a frame it never accepted", p));
                        end else begin
                            leaving = by_seq[p][accepted[p].pop_front()];
                            if (release_seq != leaving.seq)
                                fail($sformatf("port %0d released seq %0d, the hold buffer says %0d", p,
                                               leaving.seq, release_seq));
                            $fdisplay(trace_file, "verdict %0d %0d %s", p, leaving.seq,
                                      REASON_NAMES[release_reason]);
                            leaving.released = 1'b1;
                            leaving.reason = release_reason;
                            if (passes(release_reason) && leaving.sent != null)
                                tx_expected[p ^ 1].push_back(leaving);
                        end
                    end

                    if (word_taken && capturing[p]) begin
                        for (int i = 0; i < 8; i++)
                            if (capture[p].size() < capture_length[p])
                                capture[p].push_back(word[8*i +: 8]);
                        if (word_last) begin
                            capturing[p] = 1'b0;
                            sent = match_frame(p, 0, capture_length[p], capture[p]);
                            if (frame != null && sent != null) begin
                                frame.sent = sent;
                                sent.core = frame;
                                record_send(sent, "");
                            end
                        end
                    end

                    if (status_taken) begin
                        if (status_code == 3'd0) begin
                            frame = new();
                            frame.port = p;
                            frame.seq = next_seq[p]++;
                            frame.reason = -1;
                            by_seq[p].push_back(frame);
                            current_seq[p] = frame.seq;
                            capturing[p] = 1'b1;
                            capture_length[p] = status_length;
                            capture[p].delete();
                        end else if (status_code == 3'd5) begin
                            // frames dropped while the status queue was full
                            for (int n = 0; n < status_length; n++) begin
                                sent = match_frame(p, 4, 0, capture[p]);
                                if (sent != null) begin
                                    loss_index = record_count[p];
                                    record_send(sent, frame_flag(sent));
                                    $fdisplay(trace_file, "given %0d %0d FIFO_OVERFLOW", p, loss_index);
                                end
                            end
                        end else begin
                            sent = match_frame(p, status_code, status_length, capture[p]);
                            if (sent != null) begin
                                loss_index = record_count[p];
                                record_send(sent, frame_flag(sent));
                                if (status_code == 3'd4)
                                    $fdisplay(trace_file, "given %0d %0d FIFO_OVERFLOW", p, loss_index);
                            end
                        end
                    end
                end
            end
`endif
        end
    endgenerate

`ifndef NETLIST
    // commits in bank order within a cycle, and the table clears
    wire [3:0]  commit_valid = {dut.channel[3].commit_valid, dut.channel[2].commit_valid,
                                dut.channel[1].commit_valid, dut.channel[0].commit_valid};
    wire [7:0]  commit_port  = {dut.channel[3].commit_port, dut.channel[2].commit_port,
                                dut.channel[1].commit_port, dut.channel[0].commit_port};
    wire [31:0] commit_slot  = {dut.channel[3].commit_hold_slot, dut.channel[2].commit_hold_slot,
                                dut.channel[1].commit_hold_slot, dut.channel[0].commit_hold_slot};
    wire [3:0]  clearing     = dut.bank_clearing;
    reg  [3:0]  clearing_previous = 4'h0;
    reg         core_reset_previous = 1'b1;

    // no interface moves while the logic behind it is in reset, and the first
    // transfer after each release is timed
    wire [3:0] command_taken = {dut.channel[3].command_valid && dut.channel[3].command_ready,
                                dut.channel[2].command_valid && dut.channel[2].command_ready,
                                dut.channel[1].command_valid && dut.channel[1].command_ready,
                                dut.channel[0].command_valid && dut.channel[0].command_ready};
    wire [3:0] read_taken    = {dut.channel[3].read_data_valid && dut.channel[3].read_data_ready,
                                dut.channel[2].read_data_valid && dut.channel[2].read_data_ready,
                                dut.channel[1].read_data_valid && dut.channel[1].read_data_ready,
                                dut.channel[0].read_data_valid && dut.channel[0].read_data_ready};
    wire [3:0] channel_reset = dut.reset_sdram_core | {4{dut.reset_core}};
    wire [3:0] status_taken  = {dut.lane[3].rx_status_valid && dut.lane[3].rx_status_ready,
                                dut.lane[2].rx_status_valid && dut.lane[2].rx_status_ready,
                                dut.lane[1].rx_status_valid && dut.lane[1].rx_status_ready,
                                dut.lane[0].rx_status_valid && dut.lane[0].rx_status_ready};
    // the commit pulse is a probe of the bank, not an interface, so it is left out
    wire [6:0] core_moving   = {|status_taken, |(dut.parser_request_valid & dut.parser_request_ready),
                                |dut.request_credit, |dut.merged_verdict_valid, |dut.release_valid,
                                |dut.bank_verdict_valid, dut.counter_read_valid};
    wire       core_moves    = |core_moving;
    localparam string CORE_INTERFACES [7] = '{
        "receive status", "parser request", "bank request pop", "merged verdict", "release",
        "bank verdict", "counter read"};
    reg  [3:0] channel_reset_previous = 4'hf;
    int        channel_wait [4] = '{-1, -1, -1, -1};
    int        core_wait = -1;

    always @(posedge dut.clock_core) begin
        if (traffic_started) begin
            for (int c = 0; c < 4; c++) begin
                if (channel_reset[c] && (command_taken[c] || read_taken[c])) begin
                    fail($sformatf("channel %0d moved a command or read word while in reset", c));
                end
                if (!channel_reset[c] && channel_reset_previous[c])
                    channel_wait[c] = 0;
                if (channel_wait[c] >= 0 && (command_taken[c] || read_taken[c])) begin
                    $display("note %0.0f ns: channel %0d moved its first command %0d core cycles after its reset",
                             $realtime, c, channel_wait[c]);
                    channel_wait[c] = -1;
                end else if (channel_wait[c] >= 0) begin
                    channel_wait[c]++;
                end
            end
            // each unit takes a registered copy of the core reset, equal to
            // core_reset_previous, so that copy decides
            if (core_reset_previous && core_moves) begin
                for (int k = 0; k < 7; k++)
                    if (core_moving[6 - k])
                        fail($sformatf("%s moved while the core was in reset", CORE_INTERFACES[k]));
            end
            if (!dut.reset_core && core_reset_previous)
                core_wait = 0;
            if (core_wait >= 0 && core_moves) begin
                $display("note %0.0f ns: the first core transfer came %0d core cycles after the core reset",
                         $realtime, core_wait);
                core_wait = -1;
            end else if (core_wait >= 0) begin
                core_wait++;
            end
        end
        channel_reset_previous <= channel_reset;
    end

    always @(posedge dut.clock_core) begin
        if (dut.reset_core && !core_reset_previous && traffic_started)
            start_epoch();
        core_reset_previous <= dut.reset_core;

        for (int c = 0; c < 4; c++) begin
            if (clearing[c] && !clearing_previous[c])
                $fdisplay(trace_file, "clear %0d", c);
            if (commit_valid[c] && !dut.reset_core)
                commit_probe(c, commit_port[2*c +: 2], commit_slot[8*c +: 8], dut.core_tick);
        end
        clearing_previous <= clearing;
    end

    // A core reset loses every frame held in the core and clears the
    // counters, so the model follows only the frames after it.
    task automatic start_epoch();
        last_core_reset = $realtime;
        // Frames still in a receive FIFO are lost too, and the receive sides
        // stay held for 16,384 core cycles after the reset.
        quiet_port.push_back(-1);
        quiet_from.push_back($realtime - 30000.0);
        quiet_until.push_back($realtime + 250000.0);
        for (int q = 0; q < 4; q++) begin
            foreach (by_seq[q][s])
                if (!by_seq[q][s].released)
                    by_seq[q][s].lost_in_reset = 1'b1;
            foreach (tx_expected[q][k]) begin
                tx_expected[q][k].lost_in_reset = 1'b1;
                flushed[q].push_back(tx_expected[q][k]);
            end
            tx_expected[q].delete();
            by_seq[q].delete();
            accepted[q].delete();
            for (int s = 0; s < 256; s++)
                slot_seq[q][s] = -1;
            next_seq[q] = 0;
            current_seq[q] = -1;
            capturing[q] = 1'b0;
            record_count[q] = 0;
        end
        epoch++;
        open_epoch();
        $display("note %0.0f ns: core reset, the model follows epoch %0d from here", $realtime, epoch);
    endtask

    // resets through the RESET register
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

    initial begin : reset_writer
        reset_event event_entry;
        realtime    target;
        realtime    effect;
        realtime    deadline;
        bit [3:0]   channels;

        wait (traffic_started);
        foreach (resets[i]) begin
            event_entry = resets[i];
            target = traffic_start + event_entry.at_ns;
            effect = traffic_start + event_entry.effect_ns;
            // a timed write starts early, so that the rising edge of its
            // fourteenth and last nibble comes at the planned time
            if (event_entry.effect_ns >= 0)
                target = effect - host.SELECT_SETUP_NS - 13 * (host.low_ns + host.high_ns);
            if ($realtime < target)
                #(target - $realtime);
            channels = event_entry.value[0] ? 4'hf : event_entry.value[4:1];
            allow_refresh_lapse(channels, 1'b1);
            write_register("RESET", event_entry.value);
            if (event_entry.effect_ns >= 0) begin
                check(qspi_last_rise > effect - 0.5 && qspi_last_rise < effect + 0.5,
                      $sformatf("RESET 0x%03h took effect at %0.1f ns, planned for %0.1f ns", event_entry.value,
                                qspi_last_rise, effect));
                $display("note %0.0f ns: RESET 0x%03h takes effect", qspi_last_rise, event_entry.value);
                effect = qspi_last_rise;
            end
            #(event_entry.length_ns);
            write_register("RESET", 0);
            if (event_entry.effect_ns >= 0)
                note_frames_around(effect);
            reset_writes_done++;
            deadline = $realtime + 1.0e6;
            while ((dut.channel_ready & channels) != channels && $realtime < deadline)
                #1000;
            check((dut.channel_ready & channels) == channels,
                  $sformatf("channels %b ready within 1 ms of the reset", channels));
            allow_refresh_lapse(channels, 1'b0);
        end
    end
`endif

    // memory and host model errors
    function automatic int memory_errors();
        return sdram0.error_count + sdram1.error_count + sdram2.error_count + sdram3.error_count;
    endfunction

    function automatic int contentions();
        return board0.contention_count + board1.contention_count + board2.contention_count
             + board3.contention_count;
    endfunction

    // counters, read in two bursts
    task automatic read_counters();
        bit [31:0] words [];
        host.read_burst(16'h0100, words, 67);
        for (int a = 0; a < 64; a++)
            $fdisplay(trace_file, "counter VERDICT_COUNT.%0d.%s %0d", a / 16, REASON_NAMES[a % 16], words[a]);
        $fdisplay(trace_file, "counter EXPIRED_COUNT %0d", words[64]);
        $fdisplay(trace_file, "counter EVICTED_COUNT %0d", words[65]);
        $fdisplay(trace_file, "counter TAKEOVER_COUNT %0d", words[66]);
        for (int q = 0; q < 4; q++) begin
            host.read_burst(16'h0180 + 16 * q, words, 9);
            for (int k = 0; k < 9; k++)
                $fdisplay(trace_file, "counter PORT_COUNT.%0d.%s %0d", q, PORT_COUNTER_NAMES[k], words[k]);
        end
    endtask

    function automatic bit drained();
        for (int q = 0; q < 4; q++) begin
            if (tx_expected[q].size() != 0)
                return 1'b0;
            foreach (plan[q][k]) begin
                frame_entry frame = plan[q][k];
                if (frame.queued && !frame.cut && !frame.vanished && !frame.matched)
                    return 1'b0;
            end
            foreach (by_seq[q][s])
                if (!by_seq[q][s].released)
                    return 1'b0;
        end
        return 1'b1;
    endfunction

    // progress lines, for measuring the simulator's speed
    initial begin : progress
        int interval_us;
        if ($value$plusargs("progress_us=%d", interval_us) && interval_us > 0)
            forever begin
                #(interval_us * 1000.0);
                $display("progress %0.0f us, traffic %0d", $realtime / 1000.0, traffic_started);
                $fflush;
            end
    end

`ifndef NETLIST
    // main sequence
    initial begin : main
        bit [31:0] value;
        int        tries;
        int        timeout_ticks;
        int        table_bits;
        int        scan_interval;
        real       tail_ns;
        realtime   deadline;
        int        frame_count;
        int        passed_count;
        int        left_count;
        bit [31:0] boundary_tick;
        frame_entry sent;
        core_frame frame;

        void'($value$plusargs("latency_limit_ns=%f", latency_limit_ns));
        if (!$value$plusargs("stimulus=%s", stimulus_path))
            $fatal(1, "+stimulus=FILE is required");
        if (!$value$plusargs("out=%s", output_path))
            $fatal(1, "+out=DIRECTORY is required");
        read_stimulus();
        host.set_frequency_mhz(3.125);
        open_epoch();

        // board reset, then wait for the host bus to answer
        #1000;
        board_reset_n = 1'b1;
        tries = 0;
        do begin
            #2000;
            host.read_register(16'h0000, value);
            tries++;
        end while (value != IDENTITY && tries < 100);
        check(value == IDENTITY, $sformatf("IDENTITY reads 0x%08h after reset", value));

        // configuration, enable last
        foreach (register_names[i]) begin
            write_register(register_names[i], register_values[i]);
            register_times.push_back(longint'($realtime));
            $fdisplay(record_file, "register %0d %s 0x%08h", register_times[i], register_names[i],
                      register_values[i]);
            // the table clear writes one head half per set, about 120 ns each
            if (register_names[i] == "CONTROL" && register_values[i][0]) begin
                deadline = $realtime + 2.0e6 + 200.0 * (1 << (register_setting("TABLE_BITS", 20) - 2));
                do begin
                    #5000;
                    read_register("STATUS", value);
                end while (!value[0] && $realtime < deadline);
                check(value[0], $sformatf("STATUS.tracking within the clear time of the enable, STATUS 0x%08h", value));
            end
        end

        timeout_ticks = register_setting("TIMEOUT", 1000);
        table_bits = register_setting("TABLE_BITS", 20);
        scan_interval = register_setting("SCAN_INTERVAL", 352);
        tick_ns = 40.0 * register_setting("TICK_PERIOD", 25000);

        // the receive sides leave reset once their clocks have run cleanly for a while
        deadline = $realtime + 1.0e6;
        do begin
            read_register("STATUS", value);
            if (value[11:8] != 4'hf)
                #5000;
        end while (value[11:8] != 4'hf && $realtime < deadline);
        check(value[11:8] == 4'hf, $sformatf("STATUS shows every receive clock present, STATUS 0x%08h", value));

        // traffic starts just after a tick boundary
        if (tick_preset)
            preset_tick();
        boundary_tick = dut.core_tick;
        while (dut.core_tick == boundary_tick)
            #100;
        traffic_start = $realtime + 1000.0;
        #1000;
        traffic_started = 1'b1;
        $display("note %0.0f ns: traffic starts at tick %0d", $realtime, dut.core_tick);

        wait (senders_done == 4 && reset_writes_done == resets.size() && domain_resets_done == domain_resets.size() &&
              management_done);
        if ($test$plusargs("stop_after_traffic")) begin
            $display("stopped after the traffic, %0d checks passed and %0d failed so far", checks_passed,
                     checks_failed);
            $finish;
        end

        // every frame has a verdict and every passed frame has left
        deadline = $realtime + drain_limit_ns;
        while (!drained() && $realtime < deadline)
            #1000;
        check(drained(), "every frame drained within the limit after the last send");
        close_read_window();

        // then every open context passes the timeout and one scanner revolution
        tail_ns = (timeout_ticks + 2) * tick_ns + (1 << (table_bits - 2)) * scan_interval * 10.6667;
`ifdef LONG_RUN
        close_visits(tail_ns);
`endif
        $display("note %0.0f ns: drained, waiting %0.0f ns for expiry", $realtime, tail_ns);
        #(tail_ns);
        read_counters();

        // frame accounting
        frame_count = 0;
        passed_count = 0;
        left_count = 0;
        for (int q = 0; q < 4; q++) begin
            foreach (plan[q][k]) begin
                sent = plan[q][k];
                frame = sent.core;
                if (!sent.queued)
                    fail($sformatf("port %0d frame %0d was never sent", q, k));
                if (sent.queued && !sent.cut && !sent.vanished && !sent.matched && !in_quiet_window(q, sent.start_time)) begin
                    sent.vanished = 1'b1;
                    vanished_count++;
                    fail($sformatf("port %0d frame %0d sent at %0.0f ns never reached the core", q, k,
                                   sent.start_time));
                end
                if (frame != null) begin
                    frame_count++;
                    if (!frame.released && !frame.lost_in_reset)
                        fail($sformatf("port %0d seq %0d has no verdict", q, frame.seq));
                    if (frame.released && passes(frame.reason)) begin
                        passed_count++;
                        if (frame.left)
                            left_count++;
                        else if (!frame.lost_in_reset)
                            fail($sformatf("port %0d seq %0d was passed and never left", q, frame.seq));
                    end
                end
            end
            foreach (tx_start[q][k])
                unmatched_start(q, tx_start[q][k]);
        end

        check(memory_errors() == 0, $sformatf("%0d SDRAM model errors", memory_errors()));
        check(contentions() == 0, $sformatf("%0d times both ends drove the SDRAM data lines", contentions()));
        check(phy_errors_other == 0, $sformatf("%0d PHY model errors", phy_errors_other));
        if (phy_errors_cut != 0)
            $display("note: %0d PHY model errors within 20 us of a core or transmit reset, from frames it cut", phy_errors_cut);
        check(host.error_count == 0, $sformatf("%0d QSPI host model errors", host.error_count));
        check(one_tick_violations == 0, $sformatf("%0d commits outside the one-tick bound", one_tick_violations));

        $display("frames %0d at the core, %0d passed, %0d left, %0d commits, %0d vanished, epoch %0d",
                 frame_count, passed_count, left_count, commits_seen, vanished_count, epoch);
        $display("worst added latency %0.0f ns (port %0d)", latency_worst, latency_port);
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
`endif

`ifdef LONG_RUN
    `include "long_run.svh"
`endif

endmodule

`default_nettype wire
