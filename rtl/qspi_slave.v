`default_nettype none

module qspi_slave #(
    parameter DUMMY_CLOCKS = 4
) (
    input  wire        clock,
    input  wire        reset,
    input  wire        qspi_clock,
    input  wire        qspi_select_n,
    input  wire [3:0]  qspi_data_in,
    output reg  [3:0]  qspi_data_out,
    output reg         qspi_data_output_enable,
    output reg  [15:0] bus_address,
    output reg         bus_write,
    output reg  [31:0] bus_write_data,
    output reg         bus_read,
    input  wire        bus_read_valid,
    input  wire [31:0] bus_read_data
);

    localparam INSTRUCTION_WRITE = 8'h02;
    localparam INSTRUCTION_READ  = 8'h0b;

    localparam PHASE_INSTRUCTION = 3'd0;
    localparam PHASE_ADDRESS     = 3'd1;
    localparam PHASE_WRITE       = 3'd2;
    localparam PHASE_DUMMY       = 3'd3;
    localparam PHASE_READ        = 3'd4;
    localparam PHASE_IGNORE      = 3'd5;

    localparam [2:0] LAST_DUMMY = DUMMY_CLOCKS - 1;

    // The pin synchronizers keep running in reset, so that the first cycle
    // after reset already sees the real select level.
    reg [1:0] select_sync;
    reg [2:0] clock_sync;
    reg [3:0] data_meta;
    reg [3:0] data_sync;

    always @(posedge clock) begin
        select_sync <= {select_sync[0], qspi_select_n};
        clock_sync  <= {clock_sync[1:0], qspi_clock};
        data_meta   <= qspi_data_in;
        data_sync   <= data_meta;
    end

    wire selected      = !select_sync[1];
    wire clock_rising  = clock_sync[1] && !clock_sync[2];
    wire clock_falling = !clock_sync[1] && clock_sync[2];

    reg [2:0]  phase;
    reg [2:0]  count;
    reg        reading;
    reg [15:0] address;
    reg [31:0] shift;
    reg [31:0] next_word;

    wire [31:0] shifted = {shift[27:0], data_sync};

    always @(posedge clock) begin
        if (reset) begin
            qspi_data_out           <= 4'h0;
            qspi_data_output_enable <= 1'b0;
            bus_address             <= 16'd0;
            bus_write               <= 1'b0;
            bus_write_data          <= 32'd0;
            bus_read                <= 1'b0;
            // a transaction under way when reset ends is ignored
            phase                   <= PHASE_IGNORE;
            count                   <= 3'd0;
            reading                 <= 1'b0;
            address                 <= 16'd0;
            shift                   <= 32'd0;
            next_word               <= 32'd0;
        end else begin
            bus_write <= 1'b0;
            bus_read  <= 1'b0;

            // An answer in the cycle after a new read belongs to the read
            // before it, so it is dropped.
            if (bus_read_valid && !bus_read)
                next_word <= bus_read_data;

            if (!selected) begin
                phase                   <= PHASE_INSTRUCTION;
                count                   <= 3'd0;
                qspi_data_output_enable <= 1'b0;
            end else if (clock_rising && phase != PHASE_READ && phase != PHASE_IGNORE) begin
                shift <= shifted;
                count <= count + 3'd1;

                case (phase)
                    PHASE_INSTRUCTION:
                        if (count == 3'd1) begin
                            count   <= 3'd0;
                            reading <= shifted[7:0] == INSTRUCTION_READ;
                            if (shifted[7:0] == INSTRUCTION_READ ||
                                shifted[7:0] == INSTRUCTION_WRITE)
                                phase <= PHASE_ADDRESS;
                            else
                                phase <= PHASE_IGNORE;
                        end

                    PHASE_ADDRESS:
                        if (count == 3'd3) begin
                            count   <= 3'd0;
                            address <= shifted[15:0];
                            if (reading) begin
                                bus_address <= shifted[15:0];
                                bus_read    <= 1'b1;
                                next_word   <= 32'd0;
                                phase       <= PHASE_DUMMY;
                            end else begin
                                phase <= PHASE_WRITE;
                            end
                        end

                    PHASE_WRITE:
                        if (count == 3'd7) begin
                            bus_address    <= address;
                            bus_write      <= 1'b1;
                            bus_write_data <= shifted;
                            address        <= address + 16'd1;
                        end

                    default:
                        if (count == LAST_DUMMY) begin
                            count <= 3'd0;
                            phase <= PHASE_READ;
                        end
                endcase
            end else if (clock_falling && phase == PHASE_READ) begin
                // present one nibble, and fetch the next word as soon as a
                // word is loaded
                qspi_data_output_enable <= 1'b1;
                count                   <= count + 3'd1;
                if (count == 3'd0) begin
                    qspi_data_out <= next_word[31:28];
                    shift         <= {next_word[27:0], 4'h0};
                    address       <= address + 16'd1;
                    bus_address   <= address + 16'd1;
                    bus_read      <= 1'b1;
                    next_word     <= 32'd0;
                end else begin
                    qspi_data_out <= shift[31:28];
                    shift         <= {shift[27:0], 4'h0};
                end
            end
        end
    end

endmodule

`default_nettype wire
