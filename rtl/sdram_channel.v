`default_nettype none

module sdram_channel #(
    parameter CLOCK_PERIOD_PS = 7500,
    parameter POWER_UP_PS = 200000000,
    parameter REFRESH_PERIOD_PS = 7812500,
    parameter CAPTURE_CYCLES = 4
) (
    input  wire        core_clock,
    input  wire        core_reset,
    input  wire        sdram_clock,
    input  wire        sdram_phase_clock,
    input  wire        sdram_reset,

    input  wire        command_valid,
    output wire        command_ready,
    input  wire [1:0]  command_op,
    input  wire [1:0]  command_halves,
    input  wire [19:0] command_slot,

    input  wire        write_data_valid,
    output wire        write_data_ready,
    input  wire [31:0] write_data,

    output wire        read_data_valid,
    input  wire        read_data_ready,
    output wire [31:0] read_data,
    output wire        read_data_last,

    output wire        channel_ready,

    output wire        sdram_clock_pin,
    output wire [12:0] sdram_address,
    output wire [1:0]  sdram_bank,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire        sdram_dqm,
    inout  wire [31:0] sdram_dq
);

    // a reset on either side resets both, so no gray pointer jumps under a running reader
    (* async_reg = "true" *) reg sdram_reset_meta;
    reg                          sdram_reset_seen;
    (* async_reg = "true" *) reg core_reset_meta;
    reg                          core_reset_seen;

    always @(posedge core_clock) begin
        sdram_reset_meta <= sdram_reset;
        sdram_reset_seen <= sdram_reset_meta;
    end

    always @(posedge sdram_clock) begin
        core_reset_meta <= core_reset;
        core_reset_seen <= core_reset_meta;
    end

    wire core_side_reset = core_reset | sdram_reset_seen;

    // the fabric samples this reset and the I/O registers take it on their asynchronous set and clear
    // verilator lint_off SYNCASYNCNET
    wire sdram_side_reset = sdram_reset | core_reset_seen;
    // verilator lint_on SYNCASYNCNET

    // The fabric takes a registered copy, because the reset comes from the
    // reset block at the far edge of the chip. The I/O registers take a copy
    // that is set asynchronously, so the pins still go idle at once, and
    // released a cycle after the reset ends.
    reg fabric_reset;
    reg pin_reset;

    always @(posedge sdram_clock)
        fabric_reset <= sdram_side_reset;

    always @(posedge sdram_clock or posedge sdram_side_reset)
        if (sdram_side_reset)
            pin_reset <= 1'b1;
        else
            pin_reset <= 1'b0;

    // channel ready
    wire initialized;
    (* async_reg = "true" *) reg initialized_meta;
    reg                          initialized_seen;

    always @(posedge core_clock) begin
        if (core_side_reset) begin
            initialized_meta <= 1'b0;
            initialized_seen <= 1'b0;
        end else begin
            initialized_meta <= initialized;
            initialized_seen <= initialized_meta;
        end
    end

    assign channel_ready = initialized_seen & ~core_side_reset;

    // crossing fifos
    wire        command_full;
    wire        command_empty;
    wire        command_read;
    wire [23:0] command_data;
    wire        write_full;
    wire        write_read;
    wire [31:0] write_word;
    wire [9:0]  write_level;
    wire        read_write;
    wire [32:0] read_word;
    wire [9:0]  read_level;
    wire        read_empty;
    wire        read_pop;
    wire [32:0] read_entry;

    // verilator lint_off UNUSEDSIGNAL
    wire [4:0]  command_write_level;
    wire [4:0]  command_read_level;
    wire [9:0]  write_write_level;
    wire        write_empty;
    wire        read_full;
    wire [9:0]  read_read_level;
    // verilator lint_on UNUSEDSIGNAL

    assign command_ready = channel_ready & ~command_full;
    assign write_data_ready = channel_ready & ~write_full;

    // The SDRAM bank S[1:0] ^ S[8:7] of set S = slot[19:2] replaces slot[3:2] before the crossing, to keep
    // the xor off the activate decode. A victim shares the cache set S[6:0] of the fill that evicts it but
    // not its bank, and consecutive sets still rotate over the banks.
    wire [19:0] command_address = {command_slot[19:4], command_slot[3:2] ^ command_slot[10:9], command_slot[1:0]};

    async_fifo #(.WIDTH(24), .ADDRESS_WIDTH(4)) command_fifo (
        .write_clock(core_clock),
        .write_reset(core_side_reset),
        .write_enable(command_valid & command_ready),
        .write_data({command_halves, command_op, command_address}),
        .write_full(command_full),
        .write_level(command_write_level),
        .read_clock(sdram_clock),
        .read_reset(fabric_reset),
        .read_enable(command_read),
        .read_data(command_data),
        .read_empty(command_empty),
        .read_level(command_read_level)
    );

    async_fifo #(.WIDTH(32), .ADDRESS_WIDTH(9)) write_fifo (
        .write_clock(core_clock),
        .write_reset(core_side_reset),
        .write_enable(write_data_valid & write_data_ready),
        .write_data(write_data),
        .write_full(write_full),
        .write_level(write_write_level),
        .read_clock(sdram_clock),
        .read_reset(fabric_reset),
        .read_enable(write_read),
        .read_data(write_word),
        .read_empty(write_empty),
        .read_level(write_level)
    );

    async_fifo #(.WIDTH(33), .ADDRESS_WIDTH(9)) read_fifo (
        .write_clock(sdram_clock),
        .write_reset(fabric_reset),
        .write_enable(read_write),
        .write_data(read_word),
        .write_full(read_full),
        .write_level(read_level),
        .read_clock(core_clock),
        .read_reset(core_side_reset),
        .read_enable(read_pop),
        .read_data(read_entry),
        .read_empty(read_empty),
        .read_level(read_read_level)
    );

    // the fifo's output and a port register form a two word prefetch, so the port is registered
    reg        entry_held;
    reg        port_held;
    reg [32:0] port_entry;

    wire port_take = port_held & read_data_ready & channel_ready;
    wire port_load = entry_held & (~port_held | port_take);

    assign read_pop = ~read_empty & (~entry_held | port_load);

    always @(posedge core_clock) begin
        if (core_side_reset) begin
            entry_held <= 1'b0;
            port_held  <= 1'b0;
        end else begin
            entry_held <= read_pop | (entry_held & ~port_load);
            port_held  <= port_load | (port_held & ~port_take);
        end
    end

    always @(posedge core_clock)
        if (port_load)
            port_entry <= read_entry;

    assign read_data_valid = port_held & channel_ready;
    assign read_data = port_entry[31:0];
    assign read_data_last = port_entry[32] & port_held;

    // sdram side
    wire        io_ras_n;
    wire        io_cas_n;
    wire        io_we_n;
    wire        io_dqm;
    wire [12:0] io_address;
    wire [1:0]  io_bank;
    wire [31:0] io_dq_out;
    wire        io_dq_tristate;
    wire [31:0] io_dq_in;

    sdram_controller #(
        .CLOCK_PERIOD_PS(CLOCK_PERIOD_PS),
        .POWER_UP_PS(POWER_UP_PS),
        .REFRESH_PERIOD_PS(REFRESH_PERIOD_PS),
        .CAPTURE_CYCLES(CAPTURE_CYCLES),
        .READ_FIFO_DEPTH(512),
        .LEVEL_WIDTH(10)
    ) controller (
        .clock(sdram_clock),
        .reset(fabric_reset),
        .initialized(initialized),
        .command_empty(command_empty),
        .command_read(command_read),
        .command_data(command_data),
        .write_level(write_level),
        .write_read(write_read),
        .write_word(write_word),
        .read_level(read_level),
        .read_write(read_write),
        .read_word(read_word),
        .io_ras_n(io_ras_n),
        .io_cas_n(io_cas_n),
        .io_we_n(io_we_n),
        .io_dqm(io_dqm),
        .io_address(io_address),
        .io_bank(io_bank),
        .io_dq_out(io_dq_out),
        .io_dq_tristate(io_dq_tristate),
        .io_dq_in(io_dq_in)
    );

    sdram_io io (
        .clock(sdram_clock),
        .phase_clock(sdram_phase_clock),
        .reset(pin_reset),
        .ras_n(io_ras_n),
        .cas_n(io_cas_n),
        .we_n(io_we_n),
        .dqm(io_dqm),
        .address(io_address),
        .bank(io_bank),
        .dq_out(io_dq_out),
        .dq_tristate(io_dq_tristate),
        .dq_in(io_dq_in),
        .sdram_clock_pin(sdram_clock_pin),
        .sdram_address(sdram_address),
        .sdram_bank(sdram_bank),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_dqm(sdram_dqm),
        .sdram_dq(sdram_dq)
    );

endmodule

`default_nettype wire
