`default_nettype none

module request_crossbar (
    input  wire              clock,
    input  wire              reset,

    input  wire [3:0]        request_valid,
    output wire [3:0]        request_ready,
    input  wire [4*212-1:0]  request_flat,

    output reg  [3:0]        bank_write,
    output reg  [1:0]        bank_write_port,
    output reg  [42:0]       bank_write_fields,
    output reg  [176:0]      bank_write_payload,
    input  wire [15:0]       credit_return
);

    genvar port, bank;

    // each port holds one request until its turn on the shared bus
    wire [4*212-1:0] staged_flat;
    reg  [1:0]       turn;

    reg  [211:0] bus;
    wire [1:0]   bus_channel = bus[19:18];
    wire [3:0]   taken;

    // queue (bank, port) is numbered 4 * bank + port
    wire [15:0] credit_held;
    wire [15:0] credit_spent;

    always @(*)
        case (turn)
            2'd0:    bus = staged_flat[0 +: 212];
            2'd1:    bus = staged_flat[212 +: 212];
            2'd2:    bus = staged_flat[424 +: 212];
            default: bus = staged_flat[636 +: 212];
        endcase

    generate
        for (port = 0; port < 4; port = port + 1) begin : port_side
            reg         held;
            reg [211:0] staged_request;

            wire [1:0] channel = staged_request[19:18];
            wire [3:0] credits = {credit_held[12 + port], credit_held[8 + port],
                                  credit_held[4 + port], credit_held[port]};

            assign taken[port] = turn == port && held && credits[channel];

            for (bank = 0; bank < 4; bank = bank + 1) begin : spend
                assign credit_spent[4*bank + port] = taken[port] && channel == bank;
            end

            assign request_ready[port] = !reset && !held;
            assign staged_flat[212*port +: 212] = staged_request;

            always @(posedge clock) begin
                if (request_valid[port] && request_ready[port])
                    staged_request <= request_flat[212*port +: 212];
                if (reset)
                    held <= 1'b0;
                else if (request_valid[port] && request_ready[port])
                    held <= 1'b1;
                else if (taken[port])
                    held <= 1'b0;
            end
        end
    endgenerate

    always @(posedge clock)
        if (reset)
            turn <= 2'd0;
        else
            turn <= turn + 2'd1;

    // write stage toward the banks
    always @(posedge clock) begin
        bank_write         <= reset ? 4'd0 : (|taken ? 4'b0001 << bus_channel : 4'd0);
        bank_write_port    <= turn;
        bank_write_fields  <= {bus[211:197], bus[196:189], bus[21:20], bus[17:0]};
        bank_write_payload <= bus[196:20];
    end

    // credit landing register
    reg [15:0] credit_landed;

    always @(posedge clock)
        credit_landed <= reset ? 16'd0 : credit_return;

    // One credit per free entry of a queue beside a bank. A take reads the
    // counts alone, so a returned credit counts from the edge after it lands.
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : bank_side
            for (port = 0; port < 4; port = port + 1) begin : queue
                localparam INDEX = 4 * bank + port;

                reg  [2:0] credits;
                wire       spent    = credit_spent[INDEX];
                wire       returned = credit_landed[INDEX];

                always @(posedge clock)
                    if (reset)
                        credits <= 3'd4;
                    else if (spent && !returned)
                        credits <= credits - 3'd1;
                    else if (returned && !spent)
                        credits <= credits + 3'd1;

                assign credit_held[INDEX] = credits != 3'd0;

`ifndef SYNTHESIS
                wire [3:0] credits_next = {1'b0, credits} - {3'd0, spent} + {3'd0, returned};

                always @(posedge clock)
                    if (!reset && credits_next > 4'd4)
                        $fatal(1, "request_crossbar: credit count of queue %0d out of range at %0d",
                               INDEX, $signed(credits_next));
`endif
            end
        end
    endgenerate

endmodule

`default_nettype wire
