`default_nettype none

module request_crossbar (
    input  wire              clock,
    input  wire              reset,

    input  wire [3:0]        request_valid,
    output wire [3:0]        request_ready,
    input  wire [4*199-1:0]  request_flat,

    output wire [15:0]       head_valid,
    output wire [16*197-1:0] head_request_flat,
    input  wire [15:0]       head_pop
);

    genvar port, bank;

    // queue (bank, port) is numbered 4 * bank + port
    generate
        for (port = 0; port < 4; port = port + 1) begin : port_side
            wire [198:0] request = request_flat[199*port +: 199];
            wire [1:0]   channel = request[21:20];
            wire [196:0] entry   = {request[198:22], request[19:0]};
            wire [3:0]   full;

            assign request_ready[port] = !reset && !full[channel];

            for (bank = 0; bank < 4; bank = bank + 1) begin : queue
                localparam INDEX = 4 * bank + port;

                (* ram_style = "distributed" *)
                reg  [196:0] storage [0:3];
                reg  [2:0]   write_pointer;
                reg  [2:0]   read_pointer;

                wire push = request_valid[port] && request_ready[port] && (channel == bank);
                wire pop  = head_pop[INDEX] && head_valid[INDEX];

                assign full[bank] = (write_pointer[1:0] == read_pointer[1:0])
                                 && (write_pointer[2] != read_pointer[2]);

                always @(posedge clock) begin
                    if (push)
                        storage[write_pointer[1:0]] <= entry;
                end

                always @(posedge clock) begin
                    if (reset) begin
                        write_pointer <= 3'd0;
                        read_pointer  <= 3'd0;
                    end else begin
                        if (push)
                            write_pointer <= write_pointer + 3'd1;
                        if (pop)
                            read_pointer <= read_pointer + 3'd1;
                    end
                end

                assign head_valid[INDEX] = !reset && (write_pointer != read_pointer);
                assign head_request_flat[197*INDEX +: 197] = storage[read_pointer[1:0]];
            end
        end
    endgenerate

endmodule

`default_nettype wire
