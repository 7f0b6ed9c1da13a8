`default_nettype none

module config_crossing #(
    parameter WIDTH = 8,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             source_clock,
    input  wire             source_reset,
    input  wire             source_send,
    input  wire [WIDTH-1:0] source_data,
    input  wire             destination_clock,
    input  wire             destination_reset,
    output reg  [WIDTH-1:0] destination_data
);

    // source side, four-phase handshake
    reg             request;
    reg             pending;
    reg [WIDTH-1:0] held;
    reg [1:0]       acknowledge_sync;
    reg             acknowledge;

    wire acknowledge_seen = acknowledge_sync[1];

    always @(posedge source_clock) begin
        if (source_reset) begin
            acknowledge_sync <= 2'b00;
            request          <= 1'b0;
            pending          <= 1'b0;
            held             <= RESET_VALUE;
        end else begin
            acknowledge_sync <= {acknowledge_sync[0], acknowledge};

            if (!request && !acknowledge_seen && (pending || source_send)) begin
                held    <= source_data;
                request <= 1'b1;
                pending <= 1'b0;
            end else begin
                if (request && acknowledge_seen)
                    request <= 1'b0;
                if (source_send)
                    pending <= 1'b1;
            end
        end
    end

    // destination side
    reg [1:0] request_sync;

    wire request_seen = request_sync[1];

    always @(posedge destination_clock) begin
        if (destination_reset) begin
            request_sync     <= 2'b00;
            acknowledge      <= 1'b0;
            destination_data <= RESET_VALUE;
        end else begin
            request_sync <= {request_sync[0], request};

            // held stays still from the request edge until the acknowledge
            // returns, so it is sampled here without a synchronizer
            if (request_seen && !acknowledge) begin
                destination_data <= held;
                acknowledge      <= 1'b1;
            end else if (!request_seen && acknowledge) begin
                acknowledge <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
