`default_nettype none

module scanner (
    input  wire        clock,
    input  wire        reset,

    input  wire [4:0]  table_bits,
    input  wire [15:0] scan_interval,
    input  wire [31:0] tick,
    input  wire        restart,
    input  wire        tracking,

    output reg         visit_valid,
    output reg  [17:0] visit_set,
    output reg  [31:0] visit_tick,
    input  wire        visit_accepted,

    output wire        zero_valid,
    output reg  [17:0] zero_set,
    input  wire        zero_accepted,
    output wire        zeroed
);

    // table sets, four slots each
    reg [17:0] set_mask;

    always @(*) begin
        if (table_bits <= 5'd8)
            set_mask = 18'h0003f;
        else if (table_bits >= 5'd20)
            set_mask = 18'h3ffff;
        else
            set_mask = ~(18'h3ffff << (table_bits - 5'd2));
    end

    // table clear, one zero head half per set
    reg zeroing;

    assign zero_valid = zeroing;
    assign zeroed     = !zeroing;

    always @(posedge clock) begin
        if (reset || restart) begin
            zeroing  <= 1'b1;
            zero_set <= 18'd0;
        end else if (zeroing && zero_accepted) begin
            zero_set <= (zero_set + 18'd1) & set_mask;
            if (zero_set == set_mask)
                zeroing <= 1'b0;
        end
    end

    // visits, one per interval; a pending visit holds the wheel
    reg [15:0] interval_count;

    always @(posedge clock) begin
        if (reset || restart || !tracking) begin
            visit_valid    <= 1'b0;
            visit_set      <= 18'd0;
            interval_count <= 16'd0;
        end else begin
            if (interval_count + 16'd1 < scan_interval)
                interval_count <= interval_count + 16'd1;
            if (visit_valid && visit_accepted) begin
                visit_valid <= 1'b0;
                visit_set   <= (visit_set + 18'd1) & set_mask;
            end else if (!visit_valid && interval_count + 16'd1 >= scan_interval) begin
                visit_valid    <= 1'b1;
                visit_tick     <= tick;
                interval_count <= 16'd0;
            end
        end
    end

endmodule

`default_nettype wire
