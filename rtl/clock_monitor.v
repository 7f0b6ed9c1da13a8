`default_nettype none

module clock_monitor #(
    parameter TIMEOUT_CYCLES  = 64,
    parameter RECOVERY_CYCLES = 16384
) (
    input  wire clk,
    input  wire reset,

    input  wire monitored_clock,
    input  wire monitored_reset,

    input  wire reset_request,
    input  wire drained,
    output reg  freeze,
    output reg  hold,
    output reg  present,
    output reg  lost_event
);

    localparam [1:0] STATE_RUNNING = 2'd0;
    localparam [1:0] STATE_DRAIN   = 2'd1;
    localparam [1:0] STATE_HOLD    = 2'd2;

    localparam [6:0]  TIMEOUT_LAST  = TIMEOUT_CYCLES - 1;
    localparam [14:0] RECOVERY_LAST = RECOVERY_CYCLES - 1;

    // activity toggle, every fourth edge of the monitored clock
    reg [1:0] activity_count;
    reg       activity;

    always @(posedge monitored_clock) begin
        if (monitored_reset) begin
            activity_count <= 2'd0;
            activity       <= 1'b0;
        end else begin
            activity_count <= activity_count + 2'd1;
            if (activity_count == 2'd3)
                activity <= !activity;
        end
    end

    wire activity_synced;

    synchronizer activity_crossing (
        .clk      (clk),
        .data_in  (activity),
        .data_out (activity_synced)
    );

    // gap and recovery timers
    reg        activity_previous;
    reg  [6:0] quiet_cycles;
    reg [14:0] clean_cycles;
    reg  [1:0] state;

    wire edge_seen = activity_synced != activity_previous;
    wire timed_out = (quiet_cycles == TIMEOUT_LAST) && !edge_seen;
    wire recovered = (clean_cycles == RECOVERY_LAST) && !timed_out;

    always @(posedge clk) begin
        activity_previous <= activity_synced;

        if (reset) begin
            quiet_cycles <= TIMEOUT_LAST;
            clean_cycles <= 15'd0;
            state        <= STATE_HOLD;
            freeze       <= 1'b1;
            hold         <= 1'b1;
            present      <= 1'b0;
            lost_event   <= 1'b0;
        end else begin
            lost_event <= 1'b0;

            if (edge_seen)
                quiet_cycles <= 7'd0;
            else if (!timed_out)
                quiet_cycles <= quiet_cycles + 7'd1;

            if (state != STATE_HOLD || timed_out || reset_request)
                clean_cycles <= 15'd0;
            else if (!recovered)
                clean_cycles <= clean_cycles + 15'd1;

            case (state)
                STATE_RUNNING:
                    if (timed_out || reset_request) begin
                        state      <= STATE_DRAIN;
                        freeze     <= 1'b1;
                        present    <= 1'b0;
                        lost_event <= timed_out;
                    end
                STATE_DRAIN:
                    if (drained) begin
                        state <= STATE_HOLD;
                        hold  <= 1'b1;
                    end
                default:
                    if (recovered && !reset_request) begin
                        state   <= STATE_RUNNING;
                        freeze  <= 1'b0;
                        hold    <= 1'b0;
                        present <= 1'b1;
                    end
            endcase
        end
    end

endmodule

`default_nettype wire
