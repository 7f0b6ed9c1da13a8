`default_nettype none

module rgmii_tx (
    input  wire        clk,
    input  wire        clk_shifted,
    input  wire        reset,
    input  wire        short_gap,

    input  wire        fifo_valid,
    output reg         fifo_ready,
    input  wire [67:0] fifo_data,

    output reg         frame_done,

    output wire        rgmii_clock,
    output wire [3:0]  rgmii_data,
    output wire        rgmii_control
);

    localparam [5:0] MIN_PAYLOAD = 6'd60;

    localparam [2:0] STATE_IDLE     = 3'd0;
    localparam [2:0] STATE_PREAMBLE = 3'd1;
    localparam [2:0] STATE_DATA     = 3'd2;
    localparam [2:0] STATE_PAD      = 3'd3;
    localparam [2:0] STATE_FCS      = 3'd4;
    localparam [2:0] STATE_GAP      = 3'd5;

    reg  [2:0]  state;
    reg  [3:0]  step;
    reg  [3:0]  gap_last;
    reg  [63:0] word;
    reg  [2:0]  lane;
    reg  [2:0]  word_last_lane;
    reg         word_last;
    reg  [5:0]  payload_count;
    reg  [31:0] crc;
    reg  [7:0]  line_byte;
    reg         line_enable;
    reg  [7:0]  next_byte;
    wire [31:0] crc_next;

    // word layout: data in 63:0, last in 64, byte count of the last word in 67:65
    // a word leaves the fifo as it is loaded into the shift register
    wire       word_done      = (state == STATE_DATA) && (lane == word_last_lane);
    wire [2:0] load_last_lane = fifo_data[64] ? fifo_data[67:65] - 3'd1 : 3'd7;

    // ready is decoded a cycle ahead so that the fifo's pop starts at a register. A word being
    // loaded never needs the next load at once, because only a frame's last word can end on lane 0.
    wire load_ahead = ((state == STATE_PREAMBLE) && (step == 4'd6))
                   || ((state == STATE_DATA) && (lane + 3'd1 == word_last_lane) && !word_last);

`ifndef SYNTHESIS
    always @(posedge clk)
        if (reset === 1'b0
            && fifo_ready !== (((state == STATE_PREAMBLE) && (step == 4'd7)) || (word_done && !word_last)))
            $fatal(1, "rgmii_tx: early fifo ready differs from the word loads");
`endif

    always @(*) begin
        case (state)
            STATE_PREAMBLE: next_byte = (step == 4'd7) ? 8'hd5 : 8'h55;
            STATE_DATA:     next_byte = word[7:0];
            STATE_FCS:      next_byte = ~crc[7:0];
            default:        next_byte = 8'h00;
        endcase
    end

    wire next_enable = (state == STATE_PREAMBLE) || (state == STATE_DATA) ||
                       (state == STATE_PAD) || (state == STATE_FCS);

    crc32_d8 crc_update (
        .crc_in  (crc),
        .data    ((state == STATE_DATA) ? word[7:0] : 8'h00),
        .crc_out (crc_next)
    );

    always @(posedge clk) begin
        if (reset) begin
            state       <= STATE_IDLE;
            step        <= 4'd0;
            fifo_ready  <= 1'b0;
            frame_done  <= 1'b0;
            line_byte   <= 8'h00;
            line_enable <= 1'b0;
        end else begin
            line_byte   <= next_byte;
            line_enable <= next_enable;
            fifo_ready  <= load_ahead;
            frame_done  <= 1'b0;

            if (fifo_ready) begin
                word           <= fifo_data[63:0];
                word_last      <= fifo_data[64];
                word_last_lane <= load_last_lane;
            end

            case (state)
                STATE_IDLE: begin
                    step <= 4'd0;
                    if (fifo_valid)
                        state <= STATE_PREAMBLE;
                end

                STATE_PREAMBLE: begin
                    step          <= step + 4'd1;
                    lane          <= 3'd0;
                    payload_count <= 6'd0;
                    crc           <= 32'hffffffff;
                    if (step == 4'd7)
                        state <= STATE_DATA;
                end

                STATE_DATA: begin
                    crc  <= crc_next;
                    lane <= lane + 3'd1;
                    step <= 4'd0;
                    if (payload_count != MIN_PAYLOAD)
                        payload_count <= payload_count + 6'd1;
                    if (!fifo_ready)
                        word <= {8'h00, word[63:8]};
                    if (word_done) begin
                        lane <= 3'd0;
                        if (word_last)
                            state <= (payload_count < MIN_PAYLOAD - 6'd1) ? STATE_PAD : STATE_FCS;
                    end
                end

                STATE_PAD: begin
                    crc           <= crc_next;
                    payload_count <= payload_count + 6'd1;
                    if (payload_count == MIN_PAYLOAD - 6'd1)
                        state <= STATE_FCS;
                end

                STATE_FCS: begin
                    step <= step + 4'd1;
                    crc  <= {8'h00, crc[31:8]};
                    if (step == 4'd3) begin
                        state      <= STATE_GAP;
                        step       <= 4'd0;
                        gap_last   <= short_gap ? 4'd7 : 4'd11;
                        frame_done <= 1'b1;
                    end
                end

                STATE_GAP: begin
                    step <= step + 4'd1;
                    if (step == gap_last) begin
                        step  <= 4'd0;
                        state <= fifo_valid ? STATE_PREAMBLE : STATE_IDLE;
                    end
                end

                default:
                    state <= STATE_IDLE;
            endcase
        end
    end

    // ddr launch, transmit error never driven
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : data_launch
            ODDRX1F launch (
                .D0   (line_byte[bit_index]),
                .D1   (line_byte[bit_index + 4]),
                .SCLK (clk),
                .RST  (1'b0),
                .Q    (rgmii_data[bit_index])
            );
        end
    endgenerate

    ODDRX1F control_launch (
        .D0   (line_enable),
        .D1   (line_enable),
        .SCLK (clk),
        .RST  (1'b0),
        .Q    (rgmii_control)
    );

    // transmit clock, a quarter period after the data
    ODDRX1F clock_launch (
        .D0   (1'b1),
        .D1   (1'b0),
        .SCLK (clk_shifted),
        .RST  (1'b0),
        .Q    (rgmii_clock)
    );

endmodule

`default_nettype wire
