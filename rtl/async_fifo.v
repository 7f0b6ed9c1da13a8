`default_nettype none

module async_fifo #(
    parameter WIDTH = 32,
    parameter ADDRESS_WIDTH = 4
) (
    input  wire                     write_clock,
    input  wire                     write_reset,
    input  wire                     write_enable,
    input  wire [WIDTH-1:0]         write_data,
    output reg                      write_full,
    output reg  [ADDRESS_WIDTH:0]   write_level,

    input  wire                     read_clock,
    input  wire                     read_reset,
    input  wire                     read_enable,
    output reg  [WIDTH-1:0]         read_data,
    output reg                      read_empty,
    output reg  [ADDRESS_WIDTH:0]   read_level
);

    localparam DEPTH = 1 << ADDRESS_WIDTH;
    localparam [ADDRESS_WIDTH:0] FULL_LEVEL = DEPTH;

    function [ADDRESS_WIDTH:0] gray_to_binary;
        input [ADDRESS_WIDTH:0] gray;
        integer i;
        begin
            gray_to_binary[ADDRESS_WIDTH] = gray[ADDRESS_WIDTH];
            for (i = ADDRESS_WIDTH - 1; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
        end
    endfunction

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    reg [ADDRESS_WIDTH:0] write_pointer;
    reg [ADDRESS_WIDTH:0] write_pointer_step;
    reg [ADDRESS_WIDTH:0] write_pointer_gray;
    reg [ADDRESS_WIDTH:0] read_pointer;
    reg [ADDRESS_WIDTH:0] read_pointer_step;
    reg [ADDRESS_WIDTH:0] read_pointer_gray;

    // gray pointers seen from the other side
    (* async_reg = "true" *) reg [ADDRESS_WIDTH:0] read_gray_meta;
    reg [ADDRESS_WIDTH:0] read_gray_sync;
    reg [ADDRESS_WIDTH:0] read_pointer_seen;
    (* async_reg = "true" *) reg [ADDRESS_WIDTH:0] write_gray_meta;
    reg [ADDRESS_WIDTH:0] write_gray_sync;
    reg [ADDRESS_WIDTH:0] write_pointer_seen;

    // write side
    wire                   write_accept = write_enable & ~write_full;
    wire [ADDRESS_WIDTH:0] write_level_hold = write_pointer - read_pointer_seen;
    wire [ADDRESS_WIDTH:0] write_level_step = write_pointer_step - read_pointer_seen;

    always @(posedge write_clock) begin
        if (write_accept)
            memory[write_pointer[ADDRESS_WIDTH-1:0]] <= write_data;
    end

    // both outcomes are prepared so that the enable only selects between them
    always @(posedge write_clock) begin
        if (write_reset) begin
            write_pointer      <= {(ADDRESS_WIDTH + 1){1'b0}};
            write_pointer_step <= {{ADDRESS_WIDTH{1'b0}}, 1'b1};
            write_pointer_gray <= {(ADDRESS_WIDTH + 1){1'b0}};
            read_gray_meta     <= {(ADDRESS_WIDTH + 1){1'b0}};
            read_gray_sync     <= {(ADDRESS_WIDTH + 1){1'b0}};
            read_pointer_seen  <= {(ADDRESS_WIDTH + 1){1'b0}};
            write_full         <= 1'b0;
            write_level        <= {(ADDRESS_WIDTH + 1){1'b0}};
        end else begin
            read_gray_meta    <= read_pointer_gray;
            read_gray_sync    <= read_gray_meta;
            read_pointer_seen <= gray_to_binary(read_gray_sync);
            if (write_accept) begin
                write_pointer      <= write_pointer_step;
                write_pointer_step <= write_pointer_step + {{ADDRESS_WIDTH{1'b0}}, 1'b1};
                write_pointer_gray <= write_pointer_step ^ (write_pointer_step >> 1);
                write_full         <= write_level_step == FULL_LEVEL;
                write_level        <= write_level_step;
            end else begin
                write_full  <= write_level_hold == FULL_LEVEL;
                write_level <= write_level_hold;
            end
        end
    end

    // read side
    wire                   read_accept = read_enable & ~read_empty;
    wire [ADDRESS_WIDTH:0] read_level_hold = write_pointer_seen - read_pointer;
    wire [ADDRESS_WIDTH:0] read_level_step = write_pointer_seen - read_pointer_step;

    always @(posedge read_clock) begin
        if (read_accept)
            read_data <= memory[read_pointer[ADDRESS_WIDTH-1:0]];
    end

    always @(posedge read_clock) begin
        if (read_reset) begin
            read_pointer       <= {(ADDRESS_WIDTH + 1){1'b0}};
            read_pointer_step  <= {{ADDRESS_WIDTH{1'b0}}, 1'b1};
            read_pointer_gray  <= {(ADDRESS_WIDTH + 1){1'b0}};
            write_gray_meta    <= {(ADDRESS_WIDTH + 1){1'b0}};
            write_gray_sync    <= {(ADDRESS_WIDTH + 1){1'b0}};
            write_pointer_seen <= {(ADDRESS_WIDTH + 1){1'b0}};
            read_empty         <= 1'b1;
            read_level         <= {(ADDRESS_WIDTH + 1){1'b0}};
        end else begin
            write_gray_meta    <= write_pointer_gray;
            write_gray_sync    <= write_gray_meta;
            write_pointer_seen <= gray_to_binary(write_gray_sync);
            if (read_accept) begin
                read_pointer      <= read_pointer_step;
                read_pointer_step <= read_pointer_step + {{ADDRESS_WIDTH{1'b0}}, 1'b1};
                read_pointer_gray <= read_pointer_step ^ (read_pointer_step >> 1);
                read_empty        <= read_level_step == {(ADDRESS_WIDTH + 1){1'b0}};
                read_level        <= read_level_step;
            end else begin
                read_empty <= read_level_hold == {(ADDRESS_WIDTH + 1){1'b0}};
                read_level <= read_level_hold;
            end
        end
    end

endmodule

`default_nettype wire
