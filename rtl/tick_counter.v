`default_nettype none

module tick_counter (
    input  wire        clock_reference,
    input  wire        reset_reference,
    input  wire [15:0] tick_period,
    output reg  [31:0] tick,
    input  wire        clock_core,
    output reg  [31:0] core_tick
);

    // tick in the reference domain
    reg [15:0] prescaler;

    always @(posedge clock_reference) begin
        if (reset_reference) begin
            prescaler <= 16'd0;
            tick      <= 32'd0;
        end else if (prescaler >= tick_period - 16'd1) begin
            prescaler <= 16'd0;
            tick      <= tick + 32'd1;
        end else begin
            prescaler <= prescaler + 16'd1;
        end
    end

    reg [31:0] tick_gray;

    always @(posedge clock_reference) begin
        if (reset_reference)
            tick_gray <= 32'd0;
        else
            tick_gray <= tick ^ (tick >> 1);
    end

    // The core side has no reset, so a core reset never makes the tick jump.
    // Only one Gray bit changes per tick, and ticks are at least 16 reference
    // cycles apart, so every sample is the old or the new count.
    reg [31:0] gray_meta;
    reg [31:0] gray_sync;
    reg [31:0] gray_core;

    always @(posedge clock_core) begin
        gray_meta <= tick_gray;
        gray_sync <= gray_meta;
        gray_core <= gray_sync;
    end

    // gray to binary
    integer bit_index;
    reg [31:0] binary;

    always @(*) begin
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
            binary[bit_index] = ^(gray_core >> bit_index);
    end

    always @(posedge clock_core)
        core_tick <= binary;

endmodule

`default_nettype wire
