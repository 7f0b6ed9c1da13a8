`default_nettype none

module status_fifo #(
    parameter WIDTH      = 14,
    parameter ADDR_WIDTH = 5
) (
    input  wire             write_clock,
    input  wire             write_reset,
    input  wire             write_enable,
    input  wire [WIDTH-1:0] write_data,
    output wire             write_full,

    input  wire             read_clock,
    input  wire             read_reset,
    input  wire             read_freeze,
    output wire             read_valid,
    input  wire             read_ready,
    output wire [WIDTH-1:0] read_data,
    output wire             read_empty
);

    localparam DEPTH = 1 << ADDR_WIDTH;

    function [ADDR_WIDTH:0] to_gray;
        input [ADDR_WIDTH:0] value;
        begin
            to_gray = value ^ (value >> 1);
        end
    endfunction

    function [ADDR_WIDTH:0] from_gray;
        input [ADDR_WIDTH:0] value;
        integer              index;
        begin
            from_gray[ADDR_WIDTH] = value[ADDR_WIDTH];
            for (index = ADDR_WIDTH - 1; index >= 0; index = index - 1)
                from_gray[index] = from_gray[index + 1] ^ value[index];
        end
    endfunction

    // lut ram, written in the write domain and read asynchronously
    reg [WIDTH-1:0] memory [0:DEPTH-1];

    // write side
    // full is registered and counts one entry early, so a write in the
    // previous cycle can never overrun the ram
    reg  [ADDR_WIDTH:0] write_pointer;
    reg  [ADDR_WIDTH:0] write_gray;
    reg  [ADDR_WIDTH:0] read_seen;
    reg                 full;
    wire [ADDR_WIDTH:0] read_gray_synced;
    wire [ADDR_WIDTH:0] used_entries = write_pointer - read_seen;

    // read side
    reg  [ADDR_WIDTH:0] visible_pointer;
    reg  [ADDR_WIDTH:0] read_pointer;
    reg  [ADDR_WIDTH:0] read_gray;
    reg                 output_valid;
    reg  [WIDTH-1:0]    output_data;
    wire [ADDR_WIDTH:0] write_gray_synced;

    assign write_full = full;

    wire write_accept = write_enable && !full;

    always @(posedge write_clock) begin
        if (write_accept)
            memory[write_pointer[ADDR_WIDTH-1:0]] <= write_data;
    end

    always @(posedge write_clock) begin
        if (write_reset) begin
            write_pointer <= {(ADDR_WIDTH + 1){1'b0}};
            write_gray    <= {(ADDR_WIDTH + 1){1'b0}};
            read_seen     <= {(ADDR_WIDTH + 1){1'b0}};
            full          <= 1'b1;
        end else begin
            read_seen <= from_gray(read_gray_synced);
            full      <= used_entries[ADDR_WIDTH] || (used_entries[ADDR_WIDTH-1:0] == {ADDR_WIDTH{1'b1}});
            if (write_accept) begin
                write_pointer <= write_pointer + 1'b1;
                write_gray    <= to_gray(write_pointer + 1'b1);
            end
        end
    end

    synchronizer #(.WIDTH(ADDR_WIDTH + 1)) read_crossing (
        .clk      (write_clock),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    // output register
    wire load = (read_pointer != visible_pointer) && (!output_valid || read_ready);

    assign read_valid = output_valid;
    assign read_data  = output_data;
    assign read_empty = !output_valid && (read_pointer == visible_pointer);

    always @(posedge read_clock) begin
        if (read_reset) begin
            visible_pointer <= {(ADDR_WIDTH + 1){1'b0}};
            read_pointer    <= {(ADDR_WIDTH + 1){1'b0}};
            read_gray       <= {(ADDR_WIDTH + 1){1'b0}};
            output_valid    <= 1'b0;
            output_data     <= {WIDTH{1'b0}};
        end else begin
            if (!read_freeze)
                visible_pointer <= from_gray(write_gray_synced);

            if (load) begin
                output_data  <= memory[read_pointer[ADDR_WIDTH-1:0]];
                output_valid <= 1'b1;
                read_pointer <= read_pointer + 1'b1;
                read_gray    <= to_gray(read_pointer + 1'b1);
            end else if (read_ready) begin
                output_valid <= 1'b0;
            end
        end
    end

    synchronizer #(.WIDTH(ADDR_WIDTH + 1)) write_crossing (
        .clk      (read_clock),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

endmodule

`default_nettype wire
