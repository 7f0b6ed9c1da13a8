`default_nettype none

module rgmii_rx (
    input  wire        clk,
    input  wire        reset,

    input  wire [3:0]  rgmii_data,
    input  wire        rgmii_control,

    output wire        fifo_write_enable,
    output wire [64:0] fifo_write_data,
    output wire        fifo_commit,
    output wire        fifo_discard,
    input  wire        fifo_room,

    output wire        status_write_enable,
    output wire [13:0] status_write_data,
    input  wire        status_full
);

    localparam [31:0] CRC_RESIDUE = 32'hdebb20e3;
    localparam [11:0] MIN_FRAME   = 12'd64;
    localparam [11:0] MAX_FRAME   = 12'd1526;
    localparam [11:0] COUNT_LIMIT = 12'd2051;

    localparam [2:0] CODE_GOOD     = 3'd0;
    localparam [2:0] CODE_FCS      = 3'd1;
    localparam [2:0] CODE_LENGTH   = 3'd2;
    localparam [2:0] CODE_ERROR    = 3'd3;
    localparam [2:0] CODE_OVERFLOW = 3'd4;
    localparam [2:0] CODE_LOST     = 3'd5;

    localparam [2:0] STATE_WAIT_IDLE = 3'd0;
    localparam [2:0] STATE_IDLE      = 3'd1;
    localparam [2:0] STATE_PREAMBLE  = 3'd2;
    localparam [2:0] STATE_DATA      = 3'd3;
    localparam [2:0] STATE_END       = 3'd4;
    localparam [2:0] STATE_DISCARD   = 3'd5;

    // ddr capture
    wire [3:0] data_rise;
    wire [3:0] data_fall;
    wire       control_rise;
    wire       control_fall;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : data_capture
            IDDRX1F capture (
                .D    (rgmii_data[lane]),
                .SCLK (clk),
                .RST  (1'b0),
                .Q0   (data_rise[lane]),
                .Q1   (data_fall[lane])
            );
        end
    endgenerate

    IDDRX1F control_capture (
        .D    (rgmii_control),
        .SCLK (clk),
        .RST  (1'b0),
        .Q0   (control_rise),
        .Q1   (control_fall)
    );

    reg [7:0] line_byte;
    reg       line_valid;
    reg       line_error;

    always @(posedge clk) begin
        line_byte  <= {data_fall, data_rise};
        line_valid <= control_rise;
        line_error <= control_rise ^ control_fall;
    end

    // frame state
    reg  [2:0]  state;
    reg  [11:0] byte_count;
    reg  [31:0] crc;
    reg  [31:0] fcs_delay;
    reg         delay_full;
    reg  [63:0] word;
    reg  [3:0]  word_fill;
    reg         error_seen;
    reg         overflow;
    reg         crc_good;
    reg         length_good;
    reg  [10:0] lost_count;
    wire [31:0] crc_next;

    crc32_d8 crc_update (
        .crc_in  (crc),
        .data    (line_byte),
        .crc_out (crc_next)
    );

    wire waiting   = (state == STATE_IDLE) || (state == STATE_END) || (state == STATE_PREAMBLE);
    wire sfd       = waiting && line_valid && !line_error && (line_byte == 8'hd5);
    wire data_byte = (state == STATE_DATA) && line_valid;
    wire frame_end = (state == STATE_DATA) && !line_valid;
    wire ending    = (state == STATE_END);

    // the last four bytes are held back so that the fcs never reaches the fifo
    wire       word_push    = data_byte && delay_full;
    wire       word_full    = (word_fill == 4'd8);
    wire       mid_write    = word_push && word_full && !overflow && fifo_room;
    wire       mid_overflow = word_push && word_full && !overflow && !fifo_room;

    // frame verdict, one cycle after the end of carrier
    reg [2:0] end_code;

    always @(*) begin
        if (error_seen)
            end_code = CODE_ERROR;
        else if (!length_good)
            end_code = CODE_LENGTH;
        else if (!crc_good)
            end_code = CODE_FCS;
        else if (overflow || !fifo_room)
            end_code = CODE_OVERFLOW;
        else
            end_code = CODE_GOOD;
    end

    wire [10:0] frame_length = (byte_count >= 12'd4) ? byte_count[10:0] - 11'd4 : 11'd0;
    wire        keep_frame   = ending && (end_code == CODE_GOOD) && !status_full;
    wire        report_lost  = !ending && (lost_count != 11'd0) && !status_full;

    assign fifo_write_enable   = mid_write || keep_frame;
    assign fifo_write_data     = {keep_frame, word};
    assign fifo_commit         = keep_frame;
    assign fifo_discard        = ending && !keep_frame;
    assign status_write_enable = (ending && !status_full) || report_lost;
    assign status_write_data   = ending ? {end_code, frame_length} : {CODE_LOST, lost_count};

    always @(posedge clk) begin
        if (reset) begin
            state <= STATE_WAIT_IDLE;
        end else begin
            case (state)
                STATE_WAIT_IDLE, STATE_DISCARD:
                    if (!line_valid)
                        state <= STATE_IDLE;
                STATE_DATA:
                    if (!line_valid)
                        state <= STATE_END;
                default:
                    if (!line_valid)
                        state <= STATE_IDLE;
                    else if (sfd)
                        state <= STATE_DATA;
                    else if (line_error || (line_byte != 8'h55))
                        state <= STATE_DISCARD;
                    else
                        state <= STATE_PREAMBLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (sfd) begin
            byte_count <= 12'd0;
            crc        <= 32'hffffffff;
            word       <= 64'd0;
            word_fill  <= 4'd0;
            delay_full <= 1'b0;
            error_seen <= 1'b0;
            overflow   <= 1'b0;
        end

        if (data_byte) begin
            if (byte_count != COUNT_LIMIT)
                byte_count <= byte_count + 12'd1;
            crc       <= crc_next;
            fcs_delay <= {fcs_delay[23:0], line_byte};
            if (byte_count == 12'd3)
                delay_full <= 1'b1;
            if (line_error)
                error_seen <= 1'b1;
        end

        if (word_push) begin
            if (word_full) begin
                word      <= {56'd0, fcs_delay[31:24]};
                word_fill <= 4'd1;
            end else begin
                word[{word_fill[2:0], 3'b000} +: 8] <= fcs_delay[31:24];
                word_fill <= word_fill + 4'd1;
            end
        end

        if (mid_overflow)
            overflow <= 1'b1;

        if (frame_end) begin
            crc_good    <= (crc == CRC_RESIDUE);
            length_good <= (byte_count >= MIN_FRAME) && (byte_count <= MAX_FRAME);
        end
    end

    // frames dropped for want of a status entry, reported in one later entry
    always @(posedge clk) begin
        if (reset)
            lost_count <= 11'd0;
        else if (ending && status_full && (lost_count != 11'h7ff))
            lost_count <= lost_count + 11'd1;
        else if (report_lost)
            lost_count <= 11'd0;
    end

endmodule

`default_nettype wire
