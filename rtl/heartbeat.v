`default_nettype none

module heartbeat (
    input  wire clock,
    input  wire reset,
    input  wire millisecond,
    input  wire core_progress,
    input  wire core_pending,
    input  wire core_reset_active,
    output reg  heartbeat,
    output reg  stopped
);

    // core status into the reference domain
    reg [2:0] progress_sync;
    reg [1:0] pending_sync;

    always @(posedge clock) begin
        progress_sync <= {progress_sync[1:0], core_progress};
        pending_sync  <= {pending_sync[0], core_pending};
    end

    wire progress = progress_sync[2] ^ progress_sync[1];

    // A core held in reset passes no traffic, so it counts as stalled.
    wire waiting = pending_sync[1] | core_reset_active;

    // The stall is counted in whole milliseconds. Eleven boundaries are
    // needed so that a stall that starts just before a boundary still
    // lasts at least 10 ms.
    reg [3:0] stall_count;

    always @(posedge clock) begin
        if (reset) begin
            stall_count <= 4'd0;
            stopped     <= 1'b0;
            heartbeat   <= 1'b0;
        end else begin
            if (progress || !waiting) begin
                stall_count <= 4'd0;
                stopped     <= 1'b0;
            end else if (millisecond && !stopped) begin
                if (stall_count == 4'd10)
                    stopped <= 1'b1;
                else
                    stall_count <= stall_count + 4'd1;
            end

            if (millisecond && !stopped)
                heartbeat <= ~heartbeat;
        end
    end

endmodule

`default_nettype wire
