`default_nettype none

// unused PLL and port outputs are left open on purpose
/* verilator lint_off PINCONNECTEMPTY */
// the trace points (sequence, stamp, commit) are read by the testbench only
/* verilator lint_off UNUSEDSIGNAL */

module embothrium_top (
    input  wire        clock_reference,
    input  wire        board_reset_n,

    output wire        sdram0_clock,
    output wire [12:0] sdram0_address,
    output wire [1:0]  sdram0_bank,
    output wire        sdram0_ras_n,
    output wire        sdram0_cas_n,
    output wire        sdram0_we_n,
    output wire        sdram0_dqm,
    inout  wire [31:0] sdram0_dq,

    output wire        sdram1_clock,
    output wire [12:0] sdram1_address,
    output wire [1:0]  sdram1_bank,
    output wire        sdram1_ras_n,
    output wire        sdram1_cas_n,
    output wire        sdram1_we_n,
    output wire        sdram1_dqm,
    inout  wire [31:0] sdram1_dq,

    output wire        sdram2_clock,
    output wire [12:0] sdram2_address,
    output wire [1:0]  sdram2_bank,
    output wire        sdram2_ras_n,
    output wire        sdram2_cas_n,
    output wire        sdram2_we_n,
    output wire        sdram2_dqm,
    inout  wire [31:0] sdram2_dq,

    output wire        sdram3_clock,
    output wire [12:0] sdram3_address,
    output wire [1:0]  sdram3_bank,
    output wire        sdram3_ras_n,
    output wire        sdram3_cas_n,
    output wire        sdram3_we_n,
    output wire        sdram3_dqm,
    inout  wire [31:0] sdram3_dq,

    input  wire        rgmii0_rx_clock,
    input  wire        rgmii0_rx_control,
    input  wire [3:0]  rgmii0_rx_data,
    output wire        rgmii0_tx_clock,
    output wire        rgmii0_tx_control,
    output wire [3:0]  rgmii0_tx_data,

    input  wire        rgmii1_rx_clock,
    input  wire        rgmii1_rx_control,
    input  wire [3:0]  rgmii1_rx_data,
    output wire        rgmii1_tx_clock,
    output wire        rgmii1_tx_control,
    output wire [3:0]  rgmii1_tx_data,

    input  wire        rgmii2_rx_clock,
    input  wire        rgmii2_rx_control,
    input  wire [3:0]  rgmii2_rx_data,
    output wire        rgmii2_tx_clock,
    output wire        rgmii2_tx_control,
    output wire [3:0]  rgmii2_tx_data,

    input  wire        rgmii3_rx_clock,
    input  wire        rgmii3_rx_control,
    input  wire [3:0]  rgmii3_rx_data,
    output wire        rgmii3_tx_clock,
    output wire        rgmii3_tx_control,
    output wire [3:0]  rgmii3_tx_data,

    output wire        mdio_clock,
    inout  wire        mdio_data,
    output wire [3:0]  phy_reset_n,
    input  wire [3:0]  phy_interrupt_n,

    input  wire        qspi_clock,
    input  wire        qspi_select_n,
    inout  wire [3:0]  qspi_data,
    output wire        host_interrupt_n,
    output wire        heartbeat,
    output wire [7:0]  led
);

    // clocks
    wire clock_tx;
    wire clock_tx90;
    wire clock_core;
    wire clock_sdram;
    wire clock_sdram_phase;
    wire pll_core_locked;
    wire pll_sdram_locked;

    clock_generation clocks (
        .clock_reference   (clock_reference),
        .clock_tx          (clock_tx),
        .clock_tx90        (clock_tx90),
        .clock_core        (clock_core),
        .clock_sdram       (clock_sdram),
        .clock_sdram_phase (clock_sdram_phase),
        .pll_core_locked   (pll_core_locked),
        .pll_sdram_locked  (pll_sdram_locked)
    );

    // pin groups as vectors
    wire [3:0]  rx_clock_pin   = {rgmii3_rx_clock, rgmii2_rx_clock, rgmii1_rx_clock, rgmii0_rx_clock};
    wire [3:0]  rx_control_pin = {rgmii3_rx_control, rgmii2_rx_control, rgmii1_rx_control, rgmii0_rx_control};
    wire [15:0] rx_data_pin    = {rgmii3_rx_data, rgmii2_rx_data, rgmii1_rx_data, rgmii0_rx_data};
    wire [3:0]  tx_clock_pin;
    wire [3:0]  tx_control_pin;
    wire [15:0] tx_data_pin;

    assign {rgmii3_tx_clock, rgmii2_tx_clock, rgmii1_tx_clock, rgmii0_tx_clock} = tx_clock_pin;
    assign {rgmii3_tx_control, rgmii2_tx_control, rgmii1_tx_control, rgmii0_tx_control} = tx_control_pin;
    assign {rgmii3_tx_data, rgmii2_tx_data, rgmii1_tx_data, rgmii0_tx_data} = tx_data_pin;

    // host registers, resets, tick
    wire         reset_reference;
    wire         reset_core;
    wire         reset_tx;
    wire [3:0]   reset_sdram;
    wire [3:0]   port_rx_reset_request;
    wire [3:0]   qspi_data_out;
    wire         qspi_data_output_enable;
    wire         mdio_out;
    wire         mdio_output_enable;

    wire         config_enable;
    wire         config_policy_evict;
    wire         config_bypass_drop;
    wire [15:0]  config_timeout;
    wire [4:0]   config_table_bits;
    wire [15:0]  config_scan_interval;
    wire [127:0] config_hash_key;
    wire [15:0]  config_gap_bytes;
    wire [15:0]  config_gap_age;
    wire [31:0]  core_tick;

    wire         status_tracking;
    wire         status_clearing;
    wire [3:0]   channel_ready;
    wire [3:0]   rx_clock_present;
    wire [3:0]   rx_clock_lost_event;
    reg          core_progress;
    wire         core_pending;
    wire         counter_read_request;
    wire [8:0]   counter_read_address;
    wire         counter_read_valid;
    wire [31:0]  counter_read_data;

    assign qspi_data = qspi_data_output_enable ? qspi_data_out : 4'bzzzz;
    assign mdio_data = mdio_output_enable ? mdio_out : 1'bz;

    host_registers registers (
        .clock_reference         (clock_reference),
        .clock_core              (clock_core),
        .clock_tx                (clock_tx),
        .clock_sdram             (clock_sdram),
        .board_reset_n           (board_reset_n),
        .pll_core_locked         (pll_core_locked),
        .pll_sdram_locked        (pll_sdram_locked),
        .reset_reference         (reset_reference),
        .reset_core              (reset_core),
        .reset_tx                (reset_tx),
        .reset_sdram             (reset_sdram),
        .port_rx_reset_request   (port_rx_reset_request),
        .qspi_clock              (qspi_clock),
        .qspi_select_n           (qspi_select_n),
        .qspi_data_in            (qspi_data),
        .qspi_data_out           (qspi_data_out),
        .qspi_data_output_enable (qspi_data_output_enable),
        .host_interrupt_n        (host_interrupt_n),
        .mdc                     (mdio_clock),
        .mdio_in                 (mdio_data),
        .mdio_out                (mdio_out),
        .mdio_output_enable      (mdio_output_enable),
        .phy_reset_n             (phy_reset_n),
        .phy_interrupt_n         (phy_interrupt_n),
        .led                     (led),
        .heartbeat               (heartbeat),
        .config_enable           (config_enable),
        .config_policy_evict     (config_policy_evict),
        .config_bypass_drop      (config_bypass_drop),
        .config_timeout          (config_timeout),
        .config_table_bits       (config_table_bits),
        .config_scan_interval    (config_scan_interval),
        .config_hash_key         (config_hash_key),
        .config_gap_bytes        (config_gap_bytes),
        .config_gap_age          (config_gap_age),
        .core_tick               (core_tick),
        .status_tracking         (status_tracking),
        .status_clearing         (status_clearing),
        .status_channel_ready    (channel_ready),
        .status_rx_clock_present (rx_clock_present),
        .event_rx_clock_lost     (rx_clock_lost_event),
        .core_progress           (core_progress),
        .core_pending            (core_pending),
        .counter_read_request    (counter_read_request),
        .counter_read_address    (counter_read_address),
        .counter_read_valid      (counter_read_valid),
        .counter_read_data       (counter_read_data)
    );

    // core reset copies
    // Each unit takes its own registered copy of the core reset, so no unit
    // reads one chip-wide net in its logic. Every copy is one cycle behind
    // the synchronizer, so all units leave reset in the same cycle.
    reg  [3:0] reset_port;
    reg  [3:0] reset_parser;
    reg  [3:0] reset_hold;
    reg  [3:0] reset_bank;
    reg  [3:0] reset_channel;
    reg        reset_crossbar;
    reg        reset_merge;
    reg        reset_statistics;
    reg        reset_shared;

    genvar copy;
    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : reset_copy
            (* keep *) always @(posedge clock_core) reset_port[copy]    <= reset_core;
            (* keep *) always @(posedge clock_core) reset_parser[copy]  <= reset_core;
            (* keep *) always @(posedge clock_core) reset_hold[copy]    <= reset_core;
            (* keep *) always @(posedge clock_core) reset_bank[copy]    <= reset_core;
            (* keep *) always @(posedge clock_core) reset_channel[copy] <= reset_core;
        end
    endgenerate

    (* keep *) always @(posedge clock_core) reset_crossbar   <= reset_core;
    (* keep *) always @(posedge clock_core) reset_merge      <= reset_core;
    (* keep *) always @(posedge clock_core) reset_statistics <= reset_core;
    (* keep *) always @(posedge clock_core) reset_shared     <= reset_core;

    // tracking: hash key and table size are captured when tracking is enabled
    reg          enable_previous;
    reg [127:0]  tracking_hash_key;
    reg  [19:0]  parser_table_bits;
    reg  [19:0]  bank_table_bits;
    reg  [15:0]  clear_start;
    wire [3:0]   bank_tracking;
    wire [3:0]   bank_clearing;
    reg  [3:0]   bank_tracking_seen;
    reg  [3:0]   bank_clearing_seen;
    wire [3:0]   channel_tracking = bank_tracking_seen & {4{enable_previous}};

    always @(posedge clock_core) begin
        bank_tracking_seen <= bank_tracking;
        bank_clearing_seen <= bank_clearing;
    end

    always @(posedge clock_core) begin
        if (reset_shared) begin
            enable_previous     <= 1'b0;
            tracking_hash_key   <= 128'd0;
        end else begin
            enable_previous <= config_enable;
            if (config_enable && !enable_previous) begin
                tracking_hash_key   <= config_hash_key;
            end
        end
    end

    // The clear pulse and the table size are formed once, then copied:
    // four copies of the pulse per bank, one per group of its consumers,
    // and one of the size per bank and parser, placed beside each, so no
    // logic is shared across units and none sits in front of a copy.
    reg       clear_pulse;
    reg [4:0] table_bits_held;

    always @(posedge clock_core) begin
        clear_pulse <= !reset_shared && config_enable && !enable_previous;
        if (reset_shared)
            table_bits_held <= 5'd20;
        else if (config_enable && !enable_previous)
            table_bits_held <= config_table_bits;
    end

    generate
        for (copy = 0; copy < 16; copy = copy + 1) begin : clear_copy
            (* keep *) always @(posedge clock_core)
                clear_start[copy] <= clear_pulse;
        end

        for (copy = 0; copy < 4; copy = copy + 1) begin : size_copy
            (* keep *) always @(posedge clock_core)
                parser_table_bits[5*copy +: 5] <= table_bits_held;

            (* keep *) always @(posedge clock_core)
                bank_table_bits[5*copy +: 5] <= table_bits_held;
        end
    endgenerate

    assign status_tracking = &channel_tracking;
    assign status_clearing = |bank_clearing_seen;

    // per-port lanes
    wire [3:0]     parser_request_valid;
    wire [3:0]     parser_request_ready;
    wire [4*212-1:0] parser_request_flat;
    wire [3:0]     merged_verdict_valid;
    wire [31:0]    merged_verdict_slot_flat;
    wire [15:0]    merged_verdict_reason_flat;
    wire [3:0]     release_valid;
    wire [3:0]     hold_holding;
    wire [3:0]     hold_released;
    wire [15:0]    release_reason_flat;
    wire [43:0]    release_length_flat;
    wire [3:0]     rx_event_valid;
    wire [11:0]    rx_event_code_flat;
    wire [43:0]    rx_event_length_flat;
    wire [3:0]     rx_status_waiting;

    // transmit interface of each port, driven by the hold buffer of its pair
    wire [3:0]     tx_valid;
    wire [3:0]     tx_ready;
    wire [255:0]   tx_data;
    wire [3:0]     tx_last;
    wire [11:0]    tx_bytes;
    wire [3:0]     tx_short_gap;
    wire [39:0]    tx_fifo_free;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : lane
            wire        rx_status_valid;
            wire        rx_status_ready;
            wire [2:0]  rx_status_code;
            wire [10:0] rx_status_length;
            wire        rx_data_valid;
            wire        rx_data_ready;
            wire [63:0] rx_data;
            wire        rx_data_last;

            wire        hold_frame_valid;
            wire        hold_frame_ready;
            wire [10:0] hold_frame_length;
            wire        hold_frame_accept;
            wire [7:0]  hold_frame_slot;
            wire        hold_write_valid;
            wire        hold_write_ready;
            wire [63:0] hold_write_data;
            wire        hold_write_last;
            wire        hold_verdict_valid;
            wire        hold_verdict_ready;
            wire [7:0]  hold_verdict_slot;
            wire [3:0]  hold_verdict_reason;
            wire        overflow_event;
            reg         overflow_pending;
            wire        hold_release_valid;
            wire [3:0]  hold_release_reason;
            wire [10:0] hold_release_length;
            wire [211:0] request;
            wire [31:0] frame_sequence;
            wire        request_stamp;
            wire [31:0] release_sequence;

            // a receive reset from the register is handled like a clock loss:
            // the port drains, holds both fifo sides and recovers after release
            wire rx_reset_request;

            synchronizer rx_reset_crossing (
                .clk      (clock_core),
                .data_in  (port_rx_reset_request[p]),
                .data_out (rx_reset_request)
            );

            rgmii_port port (
                .clock_core          (clock_core),
                .core_reset          (reset_port[p]),
                .clock_tx            (clock_tx),
                .clock_tx90          (clock_tx90),
                .tx_reset            (reset_tx),
                .rx_reset_request    (rx_reset_request),
                .rgmii_rx_clock      (rx_clock_pin[p]),
                .rgmii_rx_data       (rx_data_pin[4*p +: 4]),
                .rgmii_rx_control    (rx_control_pin[p]),
                .rgmii_tx_clock      (tx_clock_pin[p]),
                .rgmii_tx_data       (tx_data_pin[4*p +: 4]),
                .rgmii_tx_control    (tx_control_pin[p]),
                .rx_status_valid     (rx_status_valid),
                .rx_status_ready     (rx_status_ready),
                .rx_status_code      (rx_status_code),
                .rx_status_length    (rx_status_length),
                .rx_data_valid       (rx_data_valid),
                .rx_data_ready       (rx_data_ready),
                .rx_data             (rx_data),
                .rx_data_last        (rx_data_last),
                .rx_clock_present    (rx_clock_present[p]),
                .rx_clock_lost_event (rx_clock_lost_event[p]),
                .tx_valid            (tx_valid[p]),
                .tx_ready            (tx_ready[p]),
                .tx_data             (tx_data[64*p +: 64]),
                .tx_last             (tx_last[p]),
                .tx_bytes            (tx_bytes[3*p +: 3]),
                .tx_short_gap        (tx_short_gap[p]),
                .tx_fifo_free        (tx_fifo_free[10*p +: 10]),
                .tx_frame_sent       ()
            );

            assign rx_event_valid[p]             = rx_status_valid && rx_status_ready;
            assign rx_event_code_flat[3*p +: 3]  = rx_status_code;
            assign rx_event_length_flat[11*p +: 11] = rx_status_length;
            assign rx_status_waiting[p]          = rx_status_valid;

            fragment_parser #(.PORT(p)) parser (
                .clock               (clock_core),
                .reset               (reset_parser[p]),
                .rx_status_valid     (rx_status_valid),
                .rx_status_ready     (rx_status_ready),
                .rx_status_code      (rx_status_code),
                .rx_status_length    (rx_status_length),
                .rx_data_valid       (rx_data_valid),
                .rx_data_ready       (rx_data_ready),
                .rx_data             (rx_data),
                .rx_data_last        (rx_data_last),
                .hash_key            (tracking_hash_key),
                .table_bits          (parser_table_bits[5*p +: 5]),
                .channel_tracking    (channel_tracking),
                .bypass_drop         (config_bypass_drop),
                .tick                (core_tick),
                .hold_frame_valid    (hold_frame_valid),
                .hold_frame_ready    (hold_frame_ready),
                .hold_frame_length   (hold_frame_length),
                .hold_frame_accept   (hold_frame_accept),
                .hold_frame_slot     (hold_frame_slot),
                .hold_write_valid    (hold_write_valid),
                .hold_write_ready    (hold_write_ready),
                .hold_write_data     (hold_write_data),
                .hold_write_last     (hold_write_last),
                .hold_verdict_valid  (hold_verdict_valid),
                .hold_verdict_ready  (hold_verdict_ready),
                .hold_verdict_slot   (hold_verdict_slot),
                .hold_verdict_reason (hold_verdict_reason),
                .overflow_event      (overflow_event),
                .request_valid       (parser_request_valid[p]),
                .request_ready       (parser_request_ready[p]),
                .request             (request),
                .frame_sequence      (frame_sequence),
                .request_stamp       (request_stamp)
            );

            assign parser_request_flat[212*p +: 212] = request;

            // a frame refused by the hold buffer is never released, so its
            // HOLD_OVERFLOW verdict is counted here; a release in the same cycle
            // goes first and the refusal follows one cycle later
            always @(posedge clock_core) begin
                if (reset_hold[p])
                    overflow_pending <= 1'b0;
                else
                    overflow_pending <= overflow_event || (overflow_pending && hold_release_valid);
            end

            assign release_valid[p]              = hold_release_valid || overflow_pending;
            assign hold_released[p]              = hold_release_valid;
            assign release_reason_flat[4*p +: 4] = hold_release_valid ? hold_release_reason : 4'd12;
            assign release_length_flat[11*p +: 11] = hold_release_valid ? hold_release_length : 11'd0;

            // frames from port p leave on its pair p xor 1
            hold_buffer #(.PORT(p)) hold (
                .clock               (clock_core),
                .reset               (reset_hold[p]),
                .hold_frame_valid    (hold_frame_valid),
                .hold_frame_ready    (hold_frame_ready),
                .hold_frame_length   (hold_frame_length),
                .hold_frame_accept   (hold_frame_accept),
                .hold_frame_slot     (hold_frame_slot),
                .hold_write_valid    (hold_write_valid),
                .hold_write_ready    (hold_write_ready),
                .hold_write_data     (hold_write_data),
                .hold_write_last     (hold_write_last),
                .hold_verdict_valid  (hold_verdict_valid),
                .hold_verdict_ready  (hold_verdict_ready),
                .hold_verdict_slot   (hold_verdict_slot),
                .hold_verdict_reason (hold_verdict_reason),
                .verdict_valid       (merged_verdict_valid[p]),
                .verdict_slot        (merged_verdict_slot_flat[8*p +: 8]),
                .verdict_reason      (merged_verdict_reason_flat[4*p +: 4]),
                .tx_valid            (tx_valid[p ^ 1]),
                .tx_ready            (tx_ready[p ^ 1]),
                .tx_data             (tx_data[64*(p ^ 1) +: 64]),
                .tx_last             (tx_last[p ^ 1]),
                .tx_bytes            (tx_bytes[3*(p ^ 1) +: 3]),
                .tx_fifo_free        (tx_fifo_free[10*(p ^ 1) +: 10]),
                .release_valid       (hold_release_valid),
                .release_reason      (hold_release_reason),
                .release_length      (hold_release_length),
                .release_sequence    (release_sequence),
                .gap_bytes           (config_gap_bytes),
                .gap_age             (config_gap_age),
                .short_gap           (tx_short_gap[p ^ 1]),
                .holding             (hold_holding[p])
            );
        end
    endgenerate

    // requests to banks, each bank's queues beside the bank with credits
    // returned to the crossbar
    wire [3:0]   bank_write;
    wire [1:0]   bank_write_port;
    wire [42:0]  bank_write_fields;
    wire [176:0] bank_write_payload;
    wire [15:0]  request_credit;
    wire [15:0]  head_valid;
    reg  [3:0]   queue_pending;

    request_crossbar crossbar (
        .clock              (clock_core),
        .reset              (reset_crossbar),
        .request_valid      (parser_request_valid),
        .request_ready      (parser_request_ready),
        .request_flat       (parser_request_flat),
        .bank_write         (bank_write),
        .bank_write_port    (bank_write_port),
        .bank_write_fields  (bank_write_fields),
        .bank_write_payload (bank_write_payload),
        .credit_return      (request_credit)
    );

    // per-channel bank and controller
    wire [3:0]  bank_verdict_valid;
    wire [55:0] bank_verdict_flat;
    wire [15:0] verdict_credit;
    wire [11:0] event_expired;
    wire [3:0]  event_evicted;
    wire [3:0]  event_takeover;

    wire [3:0]  sdram_clock_pin;
    wire [51:0] sdram_address_pin;
    wire [7:0]  sdram_bank_pin;
    wire [3:0]  sdram_ras_n_pin;
    wire [3:0]  sdram_cas_n_pin;
    wire [3:0]  sdram_we_n_pin;
    wire [3:0]  sdram_dqm_pin;

    assign {sdram3_clock, sdram2_clock, sdram1_clock, sdram0_clock} = sdram_clock_pin;
    assign {sdram3_address, sdram2_address, sdram1_address, sdram0_address} = sdram_address_pin;
    assign {sdram3_bank, sdram2_bank, sdram1_bank, sdram0_bank} = sdram_bank_pin;
    assign {sdram3_ras_n, sdram2_ras_n, sdram1_ras_n, sdram0_ras_n} = sdram_ras_n_pin;
    assign {sdram3_cas_n, sdram2_cas_n, sdram1_cas_n, sdram0_cas_n} = sdram_cas_n_pin;
    assign {sdram3_we_n, sdram2_we_n, sdram1_we_n, sdram0_we_n} = sdram_we_n_pin;
    assign {sdram3_dqm, sdram2_dqm, sdram1_dqm, sdram0_dqm} = sdram_dqm_pin;

    wire [3:0] reset_sdram_core;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : channel
            // channel side of the links
            wire        command_valid;
            wire        command_ready;
            wire [1:0]  command_op;
            wire [1:0]  command_halves;
            wire [19:0] command_slot;
            wire        write_data_valid;
            wire        write_data_ready;
            wire [31:0] write_data;
            wire        read_data_valid;
            wire        read_data_ready;
            wire [31:0] read_data;
            wire        read_data_last;

            // bank side
            wire        bank_command_valid;
            wire        bank_command_ready;
            wire [1:0]  bank_command_op;
            wire [1:0]  bank_command_halves;
            wire [19:0] bank_command_slot;
            wire        bank_write_valid;
            wire        bank_write_ready;
            wire [31:0] bank_write_data;
            wire        bank_read_valid;
            wire        bank_read_ready;
            wire [31:0] bank_read_data;
            wire        bank_read_last;

            // between the two sides, each from a register to a register
            wire        link_command_valid;
            wire [23:0] link_command;
            wire        link_command_credit;
            wire        link_write_valid;
            wire [31:0] link_write;
            wire        link_write_credit;
            wire        link_read_valid;
            wire [32:0] link_read;
            wire        link_read_credit;

            wire [3:0]   queue_valid;
            wire [171:0] queue_fields;
            wire [3:0]   queue_pop;
            wire [1:0]   queue_payload_port;
            wire [176:0] queue_payload;
            wire         verdict_valid;
            wire         verdict_ready;
            wire [13:0]  verdict;
            wire         commit_valid;
            wire [1:0]   commit_port;
            wire [7:0]   commit_hold_slot;

            assign head_valid[4*c +: 4] = queue_valid;

            always @(posedge clock_core)
                queue_pending[c] <= |queue_valid;

            request_queues queues (
                .clock         (clock_core),
                .reset         (reset_bank[c]),
                .write         (bank_write[c]),
                .write_port    (bank_write_port),
                .write_fields  (bank_write_fields),
                .write_payload (bank_write_payload),
                .head_valid    (queue_valid),
                .head_fields   (queue_fields),
                .head_pop      (queue_pop),
                .payload_port  (queue_payload_port),
                .head_payload  (queue_payload),
                .credit_return (request_credit[4*c +: 4])
            );

            // Configuration lands beside the bank. The process is kept, so
            // synthesis does not merge the four banks' copies, which share
            // their inputs.
            reg  [15:0] bank_timeout;
            reg         bank_policy_evict;
            reg         bank_bypass_drop;
            reg  [15:0] bank_scan_interval;
            reg  [31:0] bank_tick;

            (* keep *) always @(posedge clock_core) begin
                bank_timeout       <= config_timeout;
                bank_policy_evict  <= config_policy_evict;
                bank_bypass_drop   <= config_bypass_drop;
                bank_scan_interval <= config_scan_interval;
                bank_tick          <= core_tick;
            end

            // channel ready leaves a register at the channel and lands in one at the bank
            reg channel_ready_sent;
            reg channel_ready_seen;

            always @(posedge clock_core) begin
                channel_ready_sent <= channel_ready[c];
                channel_ready_seen <= channel_ready_sent;
            end

            wire bank_link_reset = reset_bank[c] || !channel_ready_seen;

            cache_bank bank (
                .clock            (clock_core),
                .reset            (reset_bank[c]),
                .head_valid       (queue_valid),
                .head_fields      (queue_fields),
                .head_pop         (queue_pop),
                .payload_port     (queue_payload_port),
                .head_payload     (queue_payload),
                .timeout          (bank_timeout),
                .policy_evict     (bank_policy_evict),
                .bypass_drop      (bank_bypass_drop),
                .table_bits       (bank_table_bits[5*c +: 5]),
                .scan_interval    (bank_scan_interval),
                .clear_start      (clear_start[4*c +: 4]),
                .tick             (bank_tick),
                .verdict_valid    (verdict_valid),
                .verdict_ready    (verdict_ready),
                .verdict          (verdict),
                .event_expired    (event_expired[3*c +: 3]),
                .event_evicted    (event_evicted[c]),
                .event_takeover   (event_takeover[c]),
                .commit_valid     (commit_valid),
                .commit_port      (commit_port),
                .commit_hold_slot (commit_hold_slot),
                .command_valid    (bank_command_valid),
                .command_ready    (bank_command_ready),
                .command_op       (bank_command_op),
                .command_halves   (bank_command_halves),
                .command_slot     (bank_command_slot),
                .write_data_valid (bank_write_valid),
                .write_data_ready (bank_write_ready),
                .write_data       (bank_write_data),
                .read_data_valid  (bank_read_valid),
                .read_data_ready  (bank_read_ready),
                .read_data        (bank_read_data),
                .read_data_last   (bank_read_last),
                .channel_ready    (channel_ready_seen),
                .tracking         (bank_tracking[c]),
                .clearing         (bank_clearing[c])
            );

            verdict_sender #(.CREDITS(16)) verdict_link (
                .clock        (clock_core),
                .reset        (reset_bank[c]),
                .valid        (verdict_valid),
                .ready        (verdict_ready),
                .verdict      (verdict),
                .link_valid   (bank_verdict_valid[c]),
                .link_verdict (bank_verdict_flat[14*c +: 14]),
                .link_credit  (verdict_credit[4*c +: 4])
            );

            link_sender #(.WIDTH(24), .CREDITS(4)) command_sender (
                .clock       (clock_core),
                .reset       (bank_link_reset),
                .valid       (bank_command_valid),
                .ready       (bank_command_ready),
                .data        ({bank_command_halves, bank_command_op, bank_command_slot}),
                .link_valid  (link_command_valid),
                .link_data   (link_command),
                .link_credit (link_command_credit)
            );

            link_sender #(.WIDTH(32), .CREDITS(16)) write_sender (
                .clock       (clock_core),
                .reset       (bank_link_reset),
                .valid       (bank_write_valid),
                .ready       (bank_write_ready),
                .data        (bank_write_data),
                .link_valid  (link_write_valid),
                .link_data   (link_write),
                .link_credit (link_write_credit)
            );

            link_receiver #(.WIDTH(33), .DEPTH(16)) read_receiver (
                .clock       (clock_core),
                .reset       (bank_link_reset),
                .link_valid  (link_read_valid),
                .link_data   (link_read),
                .link_credit (link_read_credit),
                .valid       (bank_read_valid),
                .ready       (bank_read_ready),
                .data        ({bank_read_last, bank_read_data})
            );

            wire channel_link_reset = reset_channel[c] | reset_sdram_core[c];

            link_receiver #(.WIDTH(24), .DEPTH(4)) command_receiver (
                .clock       (clock_core),
                .reset       (channel_link_reset),
                .link_valid  (link_command_valid),
                .link_data   (link_command),
                .link_credit (link_command_credit),
                .valid       (command_valid),
                .ready       (command_ready),
                .data        ({command_halves, command_op, command_slot})
            );

            link_receiver #(.WIDTH(32), .DEPTH(16)) write_receiver (
                .clock       (clock_core),
                .reset       (channel_link_reset),
                .link_valid  (link_write_valid),
                .link_data   (link_write),
                .link_credit (link_write_credit),
                .valid       (write_data_valid),
                .ready       (write_data_ready),
                .data        (write_data)
            );

            link_sender #(.WIDTH(33), .CREDITS(16)) read_sender (
                .clock       (clock_core),
                .reset       (channel_link_reset),
                .valid       (read_data_valid),
                .ready       (read_data_ready),
                .data        ({read_data_last, read_data}),
                .link_valid  (link_read_valid),
                .link_data   (link_read),
                .link_credit (link_read_credit)
            );

            // inout pins cannot be sliced from a vector, so each channel names its own
            case (c)
                0: begin : io
                    sdram_channel memory (
                        .core_clock        (clock_core),
                        .core_reset        (reset_channel[c] | reset_sdram_core[c]),
                        .sdram_clock       (clock_sdram),
                        .sdram_phase_clock (clock_sdram_phase),
                        .sdram_reset       (reset_sdram[c]),
                        .command_valid     (command_valid),
                        .command_ready     (command_ready),
                        .command_op        (command_op),
                        .command_halves    (command_halves),
                        .command_slot      (command_slot),
                        .write_data_valid  (write_data_valid),
                        .write_data_ready  (write_data_ready),
                        .write_data        (write_data),
                        .read_data_valid   (read_data_valid),
                        .read_data_ready   (read_data_ready),
                        .read_data         (read_data),
                        .read_data_last    (read_data_last),
                        .channel_ready     (channel_ready[c]),
                        .sdram_clock_pin   (sdram_clock_pin[c]),
                        .sdram_address     (sdram_address_pin[13*c +: 13]),
                        .sdram_bank        (sdram_bank_pin[2*c +: 2]),
                        .sdram_ras_n       (sdram_ras_n_pin[c]),
                        .sdram_cas_n       (sdram_cas_n_pin[c]),
                        .sdram_we_n        (sdram_we_n_pin[c]),
                        .sdram_dqm         (sdram_dqm_pin[c]),
                        .sdram_dq          (sdram0_dq)
                    );
                end
                1: begin : io
                    sdram_channel memory (
                        .core_clock        (clock_core),
                        .core_reset        (reset_channel[c] | reset_sdram_core[c]),
                        .sdram_clock       (clock_sdram),
                        .sdram_phase_clock (clock_sdram_phase),
                        .sdram_reset       (reset_sdram[c]),
                        .command_valid     (command_valid),
                        .command_ready     (command_ready),
                        .command_op        (command_op),
                        .command_halves    (command_halves),
                        .command_slot      (command_slot),
                        .write_data_valid  (write_data_valid),
                        .write_data_ready  (write_data_ready),
                        .write_data        (write_data),
                        .read_data_valid   (read_data_valid),
                        .read_data_ready   (read_data_ready),
                        .read_data         (read_data),
                        .read_data_last    (read_data_last),
                        .channel_ready     (channel_ready[c]),
                        .sdram_clock_pin   (sdram_clock_pin[c]),
                        .sdram_address     (sdram_address_pin[13*c +: 13]),
                        .sdram_bank        (sdram_bank_pin[2*c +: 2]),
                        .sdram_ras_n       (sdram_ras_n_pin[c]),
                        .sdram_cas_n       (sdram_cas_n_pin[c]),
                        .sdram_we_n        (sdram_we_n_pin[c]),
                        .sdram_dqm         (sdram_dqm_pin[c]),
                        .sdram_dq          (sdram1_dq)
                    );
                end
                2: begin : io
                    sdram_channel memory (
                        .core_clock        (clock_core),
                        .core_reset        (reset_channel[c] | reset_sdram_core[c]),
                        .sdram_clock       (clock_sdram),
                        .sdram_phase_clock (clock_sdram_phase),
                        .sdram_reset       (reset_sdram[c]),
                        .command_valid     (command_valid),
                        .command_ready     (command_ready),
                        .command_op        (command_op),
                        .command_halves    (command_halves),
                        .command_slot      (command_slot),
                        .write_data_valid  (write_data_valid),
                        .write_data_ready  (write_data_ready),
                        .write_data        (write_data),
                        .read_data_valid   (read_data_valid),
                        .read_data_ready   (read_data_ready),
                        .read_data         (read_data),
                        .read_data_last    (read_data_last),
                        .channel_ready     (channel_ready[c]),
                        .sdram_clock_pin   (sdram_clock_pin[c]),
                        .sdram_address     (sdram_address_pin[13*c +: 13]),
                        .sdram_bank        (sdram_bank_pin[2*c +: 2]),
                        .sdram_ras_n       (sdram_ras_n_pin[c]),
                        .sdram_cas_n       (sdram_cas_n_pin[c]),
                        .sdram_we_n        (sdram_we_n_pin[c]),
                        .sdram_dqm         (sdram_dqm_pin[c]),
                        .sdram_dq          (sdram2_dq)
                    );
                end
                default: begin : io
                    sdram_channel memory (
                        .core_clock        (clock_core),
                        .core_reset        (reset_channel[c] | reset_sdram_core[c]),
                        .sdram_clock       (clock_sdram),
                        .sdram_phase_clock (clock_sdram_phase),
                        .sdram_reset       (reset_sdram[c]),
                        .command_valid     (command_valid),
                        .command_ready     (command_ready),
                        .command_op        (command_op),
                        .command_halves    (command_halves),
                        .command_slot      (command_slot),
                        .write_data_valid  (write_data_valid),
                        .write_data_ready  (write_data_ready),
                        .write_data        (write_data),
                        .read_data_valid   (read_data_valid),
                        .read_data_ready   (read_data_ready),
                        .read_data         (read_data),
                        .read_data_last    (read_data_last),
                        .channel_ready     (channel_ready[c]),
                        .sdram_clock_pin   (sdram_clock_pin[c]),
                        .sdram_address     (sdram_address_pin[13*c +: 13]),
                        .sdram_bank        (sdram_bank_pin[2*c +: 2]),
                        .sdram_ras_n       (sdram_ras_n_pin[c]),
                        .sdram_cas_n       (sdram_cas_n_pin[c]),
                        .sdram_we_n        (sdram_we_n_pin[c]),
                        .sdram_dqm         (sdram_dqm_pin[c]),
                        .sdram_dq          (sdram3_dq)
                    );
                end
            endcase
        end
    endgenerate

    // the core side of a channel's crossing resets with its sdram side; the
    // sdram reset is also a synchronous reset inside the controller
    /* verilator lint_off SYNCASYNCNET */
    generate
        for (c = 0; c < 4; c = c + 1) begin : channel_reset
            reset_synchronizer core_side (
                .clk       (clock_core),
                .reset_in  (reset_sdram[c]),
                .reset_out (reset_sdram_core[c])
            );
        end
    endgenerate

    /* verilator lint_on SYNCASYNCNET */

    // verdicts back to the hold buffers
    verdict_merge merge (
        .clock                      (clock_core),
        .reset                      (reset_merge),
        .bank_verdict_valid         (bank_verdict_valid),
        .bank_verdict_flat          (bank_verdict_flat),
        .credit_return              (verdict_credit),
        .parser_verdict_valid       (4'd0),
        .parser_verdict_slot_flat   (32'd0),
        .parser_verdict_reason_flat (16'd0),
        .verdict_valid              (merged_verdict_valid),
        .verdict_slot_flat          (merged_verdict_slot_flat),
        .verdict_reason_flat        (merged_verdict_reason_flat)
    );

    // bank events land in registers beside the statistics unit
    reg [11:0] event_expired_seen;
    reg [3:0]  event_evicted_seen;
    reg [3:0]  event_takeover_seen;

    always @(posedge clock_core) begin
        event_expired_seen  <= reset_statistics ? 12'd0 : event_expired;
        event_evicted_seen  <= reset_statistics ? 4'd0 : event_evicted;
        event_takeover_seen <= reset_statistics ? 4'd0 : event_takeover;
    end

    statistics statistics (
        .clock                (clock_core),
        .reset                (reset_statistics),
        .release_valid        (release_valid),
        .release_reason_flat  (release_reason_flat),
        .release_length_flat  (release_length_flat),
        .event_expired        (event_expired_seen),
        .event_evicted        (event_evicted_seen),
        .event_takeover       (event_takeover_seen),
        .rx_event_valid       (rx_event_valid),
        .rx_event_code_flat   (rx_event_code_flat),
        .rx_event_length_flat (rx_event_length_flat),
        .rx_clock_lost        (rx_clock_lost_event),
        .counter_read_request (counter_read_request),
        .counter_read_address (counter_read_address),
        .counter_read_valid   (counter_read_valid),
        .counter_read_data    (counter_read_data)
    );

    // heartbeat: progress is a frame leaving a hold buffer by its verdict;
    // HOLD_OVERFLOW drops are left out, because a port that drops every
    // frame while its transmit path is stuck is not forwarding
    always @(posedge clock_core) begin
        if (reset_shared)
            core_progress <= 1'b0;
        else if (|hold_released)
            core_progress <= !core_progress;
    end

    // registered before its synchronizer, so no glitch of the or crosses;
    // each bank's queued requests are flagged beside the bank and land here
    // first
    reg [3:0] queue_pending_seen;
    reg       core_pending_level;

    always @(posedge clock_core) begin
        queue_pending_seen <= queue_pending;
        core_pending_level <= |rx_status_waiting || |queue_pending_seen || |hold_holding;
    end

    assign core_pending = core_pending_level;

endmodule

`default_nettype wire
