`default_nettype none

module host_registers (
    // clocks and board
    input  wire         clock_reference,
    input  wire         clock_core,
    input  wire         clock_tx,
    input  wire         clock_sdram,
    input  wire         board_reset_n,
    input  wire         pll_core_locked,
    input  wire         pll_sdram_locked,

    // resets
    output wire         reset_reference,
    output wire         reset_core,
    output wire         reset_tx,
    output wire [3:0]   reset_sdram,
    output wire [3:0]   port_rx_reset_request,

    // host bus
    input  wire         qspi_clock,
    input  wire         qspi_select_n,
    input  wire [3:0]   qspi_data_in,
    output wire [3:0]   qspi_data_out,
    output wire         qspi_data_output_enable,
    output reg          host_interrupt_n,

    // management
    output wire         mdc,
    input  wire         mdio_in,
    output wire         mdio_out,
    output wire         mdio_output_enable,
    output wire [3:0]   phy_reset_n,
    input  wire [3:0]   phy_interrupt_n,
    output reg  [7:0]   led,
    output wire         heartbeat,

    // core domain
    output wire         config_enable,
    output wire         config_policy_evict,
    output wire         config_bypass_drop,
    output wire [15:0]  config_timeout,
    output wire [4:0]   config_table_bits,
    output wire [15:0]  config_scan_interval,
    output wire [127:0] config_hash_key,
    output wire [15:0]  config_gap_bytes,
    output wire [15:0]  config_gap_age,
    output wire [31:0]  core_tick,
    input  wire         status_tracking,
    input  wire         status_clearing,
    input  wire [3:0]   status_channel_ready,
    input  wire [3:0]   status_rx_clock_present,
    input  wire [3:0]   event_rx_clock_lost,
    input  wire         core_progress,
    input  wire         core_pending,
    output reg          counter_read_request,
    output reg  [8:0]   counter_read_address,
    input  wire         counter_read_valid,
    input  wire [31:0]  counter_read_data
);

    localparam [15:0] ADDRESS_IDENTITY          = 16'h0000;
    localparam [15:0] ADDRESS_VERSION           = 16'h0001;
    localparam [15:0] ADDRESS_CONTROL           = 16'h0002;
    localparam [15:0] ADDRESS_STATUS            = 16'h0003;
    localparam [15:0] ADDRESS_TIMEOUT           = 16'h0004;
    localparam [15:0] ADDRESS_TABLE_BITS        = 16'h0005;
    localparam [15:0] ADDRESS_TICK_PERIOD       = 16'h0006;
    localparam [15:0] ADDRESS_SCAN_INTERVAL     = 16'h0007;
    localparam [15:0] ADDRESS_HASH_KEY0         = 16'h0008;
    localparam [15:0] ADDRESS_HASH_KEY1         = 16'h0009;
    localparam [15:0] ADDRESS_HASH_KEY2         = 16'h000a;
    localparam [15:0] ADDRESS_HASH_KEY3         = 16'h000b;
    localparam [15:0] ADDRESS_GAP_BYTES         = 16'h000c;
    localparam [15:0] ADDRESS_GAP_AGE           = 16'h000d;
    localparam [15:0] ADDRESS_RESET             = 16'h000e;
    localparam [15:0] ADDRESS_TICK              = 16'h000f;
    localparam [15:0] ADDRESS_MDIO_COMMAND      = 16'h0010;
    localparam [15:0] ADDRESS_MDIO_DATA         = 16'h0011;
    localparam [15:0] ADDRESS_PHY_RESET         = 16'h0012;
    localparam [15:0] ADDRESS_INTERRUPT_STATUS  = 16'h0013;
    localparam [15:0] ADDRESS_INTERRUPT_ENABLE  = 16'h0014;
    localparam [15:0] ADDRESS_LED               = 16'h0015;

    localparam [31:0] IDENTITY = 32'h49504652;
    localparam [31:0] VERSION  = 32'h00010000;

    localparam [15:0] TIMEOUT_RESET       = 16'd1000;
    localparam [4:0]  TABLE_BITS_RESET    = 5'd20;
    localparam [15:0] TICK_PERIOD_RESET   = 16'd25000;
    localparam [15:0] SCAN_INTERVAL_RESET = 16'd352;
    localparam [15:0] GAP_BYTES_RESET     = 16'd2048;
    localparam [15:0] GAP_AGE_RESET       = 16'd1406;

    localparam CONFIG_WIDTH = 200;
    localparam [CONFIG_WIDTH-1:0] CONFIG_RESET = {GAP_AGE_RESET, GAP_BYTES_RESET,
        128'd0, SCAN_INTERVAL_RESET, TABLE_BITS_RESET, TIMEOUT_RESET, 3'b000};

    // resets
    wire [9:0] reset_register;
    wire [3:0] phy_reset_register;
    wire       millisecond;
    wire       core_locked;
    wire       sdram_locked;
    wire       core_reset_active;

    reset_control reset_control (
        .clock_reference       (clock_reference),
        .clock_core            (clock_core),
        .clock_tx              (clock_tx),
        .clock_sdram           (clock_sdram),
        .board_reset_n         (board_reset_n),
        .pll_core_locked       (pll_core_locked),
        .pll_sdram_locked      (pll_sdram_locked),
        .reset_register        (reset_register),
        .phy_reset_register    (phy_reset_register),
        .millisecond           (millisecond),
        .reset_reference       (reset_reference),
        .reset_core            (reset_core),
        .reset_tx              (reset_tx),
        .reset_sdram           (reset_sdram),
        .port_rx_reset_request (port_rx_reset_request),
        .phy_reset_n           (phy_reset_n),
        .core_locked           (core_locked),
        .sdram_locked          (sdram_locked),
        .core_reset_active     (core_reset_active)
    );

    // clock enables
    reg [14:0] millisecond_count;
    reg        millisecond_enable;
    reg [2:0]  mdc_count;
    reg        mdc_enable;

    always @(posedge clock_reference) begin
        if (reset_reference) begin
            millisecond_count  <= 15'd0;
            millisecond_enable <= 1'b0;
            mdc_count          <= 3'd0;
            mdc_enable         <= 1'b0;
        end else begin
            millisecond_enable <= millisecond_count == 15'd24999;
            if (millisecond_count == 15'd24999)
                millisecond_count <= 15'd0;
            else
                millisecond_count <= millisecond_count + 15'd1;

            mdc_enable <= mdc_count == 3'd4;
            if (mdc_count == 3'd4)
                mdc_count <= 3'd0;
            else
                mdc_count <= mdc_count + 3'd1;
        end
    end

    assign millisecond = millisecond_enable;

    // host bus
    wire [15:0] bus_address;
    wire        bus_write;
    wire [31:0] bus_write_data;
    wire        bus_read;
    reg         bus_read_valid;
    reg  [31:0] bus_read_data;

    qspi_slave qspi_slave (
        .clock                   (clock_reference),
        .reset                   (reset_reference),
        .qspi_clock              (qspi_clock),
        .qspi_select_n           (qspi_select_n),
        .qspi_data_in            (qspi_data_in),
        .qspi_data_out           (qspi_data_out),
        .qspi_data_output_enable (qspi_data_output_enable),
        .bus_address             (bus_address),
        .bus_write               (bus_write),
        .bus_write_data          (bus_write_data),
        .bus_read                (bus_read),
        .bus_read_valid          (bus_read_valid),
        .bus_read_data           (bus_read_data)
    );

    // registers
    reg [2:0]   control;
    reg [15:0]  timeout;
    reg [4:0]   table_bits;
    reg [15:0]  tick_period;
    reg [15:0]  scan_interval;
    reg [127:0] hash_key;
    reg [15:0]  gap_bytes;
    reg [15:0]  gap_age;
    reg [9:0]   reset_bits;
    reg [26:0]  mdio_command;
    reg [3:0]   phy_reset;
    reg [9:0]   interrupt_status;
    reg [9:0]   interrupt_enable;
    reg [4:0]   applied_table_bits;
    reg [127:0] applied_hash_key;
    reg         config_send;

    wire        mdio_busy;
    wire [15:0] mdio_read_data;
    wire [9:0]  interrupt_set;

    wire write_control  = bus_write && bus_address == ADDRESS_CONTROL;
    wire write_mdio     = bus_write && bus_address == ADDRESS_MDIO_COMMAND;
    wire enable_rising  = write_control && !control[0] && bus_write_data[0];
    wire mdio_start     = write_mdio && !mdio_busy;

    wire [4:0]  written_table_bits = bus_write_data[4:0] < 5'd8  ? 5'd8  :
                                     bus_write_data[4:0] > 5'd20 ? 5'd20 :
                                     bus_write_data[4:0];
    wire [15:0] written_minimum16  = bus_write_data[15:0] < 16'd16 ? 16'd16 :
                                     bus_write_data[15:0];

    always @(posedge clock_reference) begin
        if (reset_reference) begin
            control            <= 3'b000;
            timeout            <= TIMEOUT_RESET;
            table_bits         <= TABLE_BITS_RESET;
            tick_period        <= TICK_PERIOD_RESET;
            scan_interval      <= SCAN_INTERVAL_RESET;
            hash_key           <= 128'd0;
            gap_bytes          <= GAP_BYTES_RESET;
            gap_age            <= GAP_AGE_RESET;
            reset_bits         <= 10'd0;
            mdio_command       <= 27'd0;
            phy_reset          <= 4'h0;
            interrupt_status   <= 10'd0;
            interrupt_enable   <= 10'd0;
            led                <= 8'h00;
            applied_table_bits <= TABLE_BITS_RESET;
            applied_hash_key   <= 128'd0;
            config_send        <= 1'b0;
        end else begin
            config_send <= bus_write && bus_address >= ADDRESS_CONTROL &&
                           bus_address <= ADDRESS_GAP_AGE;

            if (bus_write) begin
                case (bus_address)
                    ADDRESS_CONTROL:          control          <= bus_write_data[2:0];
                    ADDRESS_TIMEOUT:          timeout          <= bus_write_data[15:0];
                    ADDRESS_TABLE_BITS:       table_bits       <= written_table_bits;
                    ADDRESS_TICK_PERIOD:      tick_period      <= written_minimum16;
                    ADDRESS_SCAN_INTERVAL:    scan_interval    <= written_minimum16;
                    ADDRESS_HASH_KEY0:        hash_key[31:0]   <= bus_write_data;
                    ADDRESS_HASH_KEY1:        hash_key[63:32]  <= bus_write_data;
                    ADDRESS_HASH_KEY2:        hash_key[95:64]  <= bus_write_data;
                    ADDRESS_HASH_KEY3:        hash_key[127:96] <= bus_write_data;
                    ADDRESS_GAP_BYTES:        gap_bytes        <= bus_write_data[15:0];
                    ADDRESS_GAP_AGE:          gap_age          <= bus_write_data[15:0];
                    ADDRESS_RESET:            reset_bits       <= bus_write_data[9:0];
                    ADDRESS_PHY_RESET:        phy_reset        <= bus_write_data[3:0];
                    ADDRESS_INTERRUPT_ENABLE: interrupt_enable <= bus_write_data[9:0];
                    ADDRESS_LED:              led              <= bus_write_data[7:0];
                    default:                  ;
                endcase
            end

            if (mdio_start)
                mdio_command <= bus_write_data[26:0];

            // table size and hash key reach the core only with a rising enable
            if (enable_rising) begin
                applied_table_bits <= table_bits;
                applied_hash_key   <= hash_key;
            end

            // a set event wins over a clear in the same cycle
            if (bus_write && bus_address == ADDRESS_INTERRUPT_STATUS)
                interrupt_status <= (interrupt_status & ~bus_write_data[9:0]) | interrupt_set;
            else
                interrupt_status <= interrupt_status | interrupt_set;
        end
    end

    assign reset_register     = reset_bits;
    assign phy_reset_register = phy_reset;

    always @(posedge clock_reference) begin
        if (reset_reference)
            host_interrupt_n <= 1'b1;
        else
            host_interrupt_n <= ~|(interrupt_status & interrupt_enable);
    end

    // configuration into the core
    wire [15:0] timeout_sent = timeout == 16'd0 ? 16'd1 : timeout;

    config_crossing #(
        .WIDTH       (CONFIG_WIDTH),
        .RESET_VALUE (CONFIG_RESET)
    ) config_crossing (
        .source_clock       (clock_reference),
        .source_reset       (reset_reference),
        .source_send        (config_send | core_reset_active),
        .source_data        ({gap_age, gap_bytes, applied_hash_key, scan_interval,
                              applied_table_bits, timeout_sent, control}),
        .destination_clock  (clock_core),
        .destination_reset  (reset_core),
        .destination_data   ({config_gap_age, config_gap_bytes, config_hash_key,
                              config_scan_interval, config_table_bits, config_timeout,
                              config_bypass_drop, config_policy_evict, config_enable})
    );

    // tick
    wire [31:0] tick;

    tick_counter tick_counter (
        .clock_reference (clock_reference),
        .reset_reference (reset_reference),
        .tick_period     (tick_period),
        .tick            (tick),
        .clock_core      (clock_core),
        .core_tick       (core_tick)
    );

    // core status into the reference domain
    reg [11:0] status_meta;
    reg [11:0] status_sync;

    always @(posedge clock_reference) begin
        status_meta <= {status_rx_clock_present, status_channel_ready,
                        2'b00, status_clearing, status_tracking};
        status_sync <= status_meta;
    end

    wire [31:0] status = {18'd0, sdram_locked, core_locked, status_sync};

    // Clock loss events cross as flags that stay set until the reference
    // side has seen them. Events that meet inside one handshake merge, which
    // is harmless because the interrupt bit is sticky.
    reg [3:0] lost_flag;
    reg [3:0] lost_acknowledge_meta;
    reg [3:0] lost_acknowledge_sync;
    reg [3:0] lost_meta;
    reg [3:0] lost_sync;
    reg [3:0] lost_seen;

    always @(posedge clock_core) begin
        if (reset_core) begin
            lost_flag             <= 4'h0;
            lost_acknowledge_meta <= 4'h0;
            lost_acknowledge_sync <= 4'h0;
        end else begin
            lost_acknowledge_meta <= lost_sync;
            lost_acknowledge_sync <= lost_acknowledge_meta;
            lost_flag <= event_rx_clock_lost | (lost_flag & ~lost_acknowledge_sync);
        end
    end

    always @(posedge clock_reference) begin
        if (reset_reference) begin
            lost_meta <= 4'h0;
            lost_sync <= 4'h0;
            lost_seen <= 4'h0;
        end else begin
            lost_meta <= lost_flag;
            lost_sync <= lost_meta;
            lost_seen <= lost_sync;
        end
    end

    // lock loss
    reg core_locked_previous;
    reg sdram_locked_previous;

    always @(posedge clock_reference) begin
        if (reset_reference) begin
            core_locked_previous  <= 1'b0;
            sdram_locked_previous <= 1'b0;
        end else begin
            core_locked_previous  <= core_locked;
            sdram_locked_previous <= sdram_locked;
        end
    end

    wire lock_lost = (core_locked_previous && !core_locked) ||
                     (sdram_locked_previous && !sdram_locked);

    // heartbeat
    wire heartbeat_stopped;
    reg  heartbeat_stopped_previous;

    heartbeat heartbeat_generator (
        .clock             (clock_reference),
        .reset             (reset_reference),
        .millisecond       (millisecond),
        .core_progress     (core_progress),
        .core_pending      (core_pending),
        .core_reset_active (core_reset_active),
        .heartbeat         (heartbeat),
        .stopped           (heartbeat_stopped)
    );

    always @(posedge clock_reference) begin
        if (reset_reference)
            heartbeat_stopped_previous <= 1'b0;
        else
            heartbeat_stopped_previous <= heartbeat_stopped;
    end

    // PHY interrupt lines are levels, so a bit cleared while its line is
    // still low is set again in the next cycle
    wire [3:0] phy_interrupt_sync_n;

    synchronizer #(.WIDTH(4)) phy_interrupt_synchronizer (
        .clk      (clock_reference),
        .data_in  (phy_interrupt_n),
        .data_out (phy_interrupt_sync_n)
    );

    assign interrupt_set = {~phy_interrupt_sync_n,
                            heartbeat_stopped && !heartbeat_stopped_previous,
                            lock_lost, lost_sync & ~lost_seen};

    // mdio
    mdio_master mdio_master (
        .clock              (clock_reference),
        .reset              (reset_reference),
        .mdc_enable         (mdc_enable),
        .start              (mdio_start),
        .read               (bus_write_data[26]),
        .phy_address        (bus_write_data[25:21]),
        .register_address   (bus_write_data[20:16]),
        .write_data         (bus_write_data[15:0]),
        .busy               (mdio_busy),
        .read_data          (mdio_read_data),
        .mdc                (mdc),
        .mdio_out           (mdio_out),
        .mdio_output_enable (mdio_output_enable),
        .mdio_in            (mdio_in)
    );

    // local read data
    reg [31:0] local_data;

    always @(*) begin
        case (bus_address)
            ADDRESS_IDENTITY:         local_data = IDENTITY;
            ADDRESS_VERSION:          local_data = VERSION;
            ADDRESS_CONTROL:          local_data = {29'd0, control};
            ADDRESS_STATUS:           local_data = status;
            ADDRESS_TIMEOUT:          local_data = {16'd0, timeout};
            ADDRESS_TABLE_BITS:       local_data = {27'd0, table_bits};
            ADDRESS_TICK_PERIOD:      local_data = {16'd0, tick_period};
            ADDRESS_SCAN_INTERVAL:    local_data = {16'd0, scan_interval};
            ADDRESS_HASH_KEY0:        local_data = hash_key[31:0];
            ADDRESS_HASH_KEY1:        local_data = hash_key[63:32];
            ADDRESS_HASH_KEY2:        local_data = hash_key[95:64];
            ADDRESS_HASH_KEY3:        local_data = hash_key[127:96];
            ADDRESS_GAP_BYTES:        local_data = {16'd0, gap_bytes};
            ADDRESS_GAP_AGE:          local_data = {16'd0, gap_age};
            ADDRESS_RESET:            local_data = {22'd0, reset_bits};
            ADDRESS_TICK:             local_data = tick;
            ADDRESS_MDIO_COMMAND:     local_data = {mdio_busy, 4'd0, mdio_command};
            ADDRESS_MDIO_DATA:        local_data = {16'd0, mdio_read_data};
            ADDRESS_PHY_RESET:        local_data = {28'd0, phy_reset};
            ADDRESS_INTERRUPT_STATUS: local_data = {22'd0, interrupt_status};
            ADDRESS_INTERRUPT_ENABLE: local_data = {22'd0, interrupt_enable};
            ADDRESS_LED:              local_data = {24'd0, led};
            default:                  local_data = 32'd0;
        endcase
    end

    // counter addresses, answered in the core
    wire counter_mapped =
        (bus_address[15:7] == 9'h002 && bus_address[6:0] <= 7'h42) ||
        (bus_address[15:6] == 10'h006 && bus_address[3:0] <= 4'd8);

    // counter read, reference side
    reg        counter_wanted;
    reg        counter_started;
    reg [7:0]  counter_offset;
    reg        counter_request;
    reg [7:0]  counter_request_offset;
    reg [1:0]  counter_acknowledge_sync;
    reg [31:0] counter_held_data;
    reg        counter_acknowledge;

    wire counter_acknowledge_seen = counter_acknowledge_sync[1];

    always @(posedge clock_reference) begin
        if (reset_reference) begin
            bus_read_valid           <= 1'b0;
            bus_read_data            <= 32'd0;
            counter_wanted           <= 1'b0;
            counter_started          <= 1'b0;
            counter_offset           <= 8'd0;
            counter_request          <= 1'b0;
            counter_request_offset   <= 8'd0;
            counter_acknowledge_sync <= 2'b00;
        end else begin
            counter_acknowledge_sync <= {counter_acknowledge_sync[0], counter_acknowledge};
            bus_read_valid           <= 1'b0;

            if (counter_request && counter_acknowledge_seen) begin
                counter_request <= 1'b0;
                if (counter_wanted && counter_started) begin
                    bus_read_valid <= 1'b1;
                    bus_read_data  <= counter_held_data;
                    counter_wanted <= 1'b0;
                end
            end else if (!counter_request && !counter_acknowledge_seen &&
                         counter_wanted && !core_reset_active) begin
                counter_request        <= 1'b1;
                counter_request_offset <= counter_offset;
                counter_started        <= 1'b1;
            end

            // a core reset clears every counter, so the answer is zero
            if (core_reset_active) begin
                counter_request <= 1'b0;
                if (counter_wanted) begin
                    bus_read_valid <= 1'b1;
                    bus_read_data  <= 32'd0;
                    counter_wanted <= 1'b0;
                end
            end

            // a new read replaces any read still in flight
            if (bus_read) begin
                counter_started <= 1'b0;
                if (counter_mapped && !core_reset_active) begin
                    bus_read_valid <= 1'b0;
                    counter_wanted <= 1'b1;
                    counter_offset <= bus_address[7:0];
                end else begin
                    bus_read_valid <= 1'b1;
                    bus_read_data  <= counter_mapped ? 32'd0 : local_data;
                    counter_wanted <= 1'b0;
                end
            end
        end
    end

    // counter read, core side
    reg [1:0] counter_request_sync;
    reg       counter_busy;
    reg [4:0] counter_timer;

    wire counter_request_seen = counter_request_sync[1];

    always @(posedge clock_core) begin
        if (reset_core) begin
            counter_request_sync <= 2'b00;
            counter_acknowledge  <= 1'b0;
            counter_busy         <= 1'b0;
            counter_timer        <= 5'd0;
            counter_held_data    <= 32'd0;
            counter_read_request <= 1'b0;
            counter_read_address <= 9'd0;
        end else begin
            counter_request_sync <= {counter_request_sync[0], counter_request};
            counter_read_request <= 1'b0;

            if (counter_busy) begin
                counter_timer <= counter_timer + 5'd1;
                // An answer that never comes reads as zero after 32 cycles,
                // so the host bus cannot hang on the statistics block.
                if (counter_read_valid || counter_timer == 5'd31) begin
                    counter_held_data   <= counter_read_valid ? counter_read_data : 32'd0;
                    counter_acknowledge <= 1'b1;
                    counter_busy        <= 1'b0;
                end
            end else if (counter_request_seen && !counter_acknowledge) begin
                counter_read_request <= 1'b1;
                counter_read_address <= {1'b0, counter_request_offset};
                counter_busy         <= 1'b1;
                counter_timer        <= 5'd0;
            end else if (!counter_request_seen && counter_acknowledge) begin
                counter_acknowledge <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
