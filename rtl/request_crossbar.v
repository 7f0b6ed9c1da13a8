`default_nettype none

module request_crossbar (
    input  wire              clock,
    input  wire              reset,

    input  wire [3:0]        request_valid,
    output wire [3:0]        request_ready,
    input  wire [4*199-1:0]  request_flat,

    output wire [15:0]       head_valid,
    output wire [16*30-1:0]  head_fields_flat,
    input  wire [15:0]       head_pop,

    input  wire [4*2-1:0]    payload_port_flat,
    output wire [4*177-1:0]  head_payload_flat
);

    genvar port, bank;

    // each port holds one request until its turn on the shared bus
    wire [3:0]       staged;
    wire [4*199-1:0] staged_flat;
    reg  [1:0]       turn;

    reg  [198:0] bus;
    wire         bus_valid   = staged[turn];
    wire [1:0]   bus_channel = bus[21:20];
    wire [196:0] bus_entry   = {bus[198:22], bus[19:0]};
    wire [3:0]   taken;

    // queue (bank, port) is numbered 4 * bank + port
    wire [15:0] queue_full;
    wire [3:0]  bank_writes;

    always @(*)
        case (turn)
            2'd0:    bus = staged_flat[0 +: 199];
            2'd1:    bus = staged_flat[199 +: 199];
            2'd2:    bus = staged_flat[398 +: 199];
            default: bus = staged_flat[597 +: 199];
        endcase

    generate
        for (port = 0; port < 4; port = port + 1) begin : port_side
            reg         held;
            reg [198:0] staged_request;

            // the full flags are flip-flops, so a port decides its own
            // write without waiting for logic at the bank side
            wire [1:0] channel = staged_request[21:20];
            wire [3:0] full    = {queue_full[12 + port], queue_full[8 + port],
                                  queue_full[4 + port], queue_full[port]};

            assign taken[port] = turn == port && held && !full[channel];

            assign request_ready[port] = !reset && !held;
            assign staged[port] = held;
            assign staged_flat[199*port +: 199] = staged_request;

            always @(posedge clock) begin
                if (request_valid[port] && request_ready[port])
                    staged_request <= request_flat[199*port +: 199];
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

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : bank_side
            assign bank_writes[bank] = bus_valid && bus_channel == bank && !queue_full[4*bank + turn];

            wire [11:0] write_pointers;
            wire [11:0] read_pointers;

            wire [1:0] turn_slot    = write_pointers[3*turn +: 2];

            // payloads of the bank's four queues, in one block RAM; the read
            // address is the head of the port the bank names, and the data
            // follows a cycle later. A write goes to the tail of a queue
            // that is not full, which is never the head of a non-empty
            // queue, so a read of the position being written is a read of
            // an empty queue that no bank uses. Such a read returns an
            // undefined word, inverted in simulation so that a use shows.
            wire [1:0] payload_port = payload_port_flat[2*bank +: 2];
            wire [1:0] head_slot    = read_pointers[3*payload_port +: 2];
            wire [3:0] write_index  = {turn, turn_slot};
            wire [3:0] read_index   = {payload_port, head_slot};

            (* ram_style = "block", no_rw_check *)
            reg  [176:0] payloads [0:15];
            reg  [176:0] payload_read;

            always @(posedge clock) begin
                if (bank_writes[bank])
                    payloads[write_index] <= bus_entry[196:20];
`ifdef SYNTHESIS
                payload_read <= payloads[read_index];
`else
                if (bank_writes[bank] && write_index == read_index)
                    payload_read <= ~payloads[read_index];
                else
                    payload_read <= payloads[read_index];
`endif
            end

            assign head_payload_flat[177*bank +: 177] = payload_read;

            for (port = 0; port < 4; port = port + 1) begin : queue
                localparam INDEX = 4 * bank + port;

                // slot, key port and hold slot of the queue, which the bank
                // reads in the cycle of its grant
                (* ram_style = "distributed" *)
                reg  [29:0] fields [0:3];
                reg  [2:0]  write_pointer;
                reg  [2:0]  read_pointer;
                reg         full;

                wire push = bank_writes[bank] && turn == port;
                wire pop  = head_pop[INDEX] && head_valid[INDEX];

                assign write_pointers[3*port +: 3] = write_pointer;
                assign read_pointers[3*port +: 3]  = read_pointer;
                wire [2:0] write_next = write_pointer + {2'd0, push};
                wire [2:0] read_next  = read_pointer + {2'd0, pop};

                // registered from the next pointers, so equal to the
                // pointers' own full state in every cycle
                always @(posedge clock)
                    full <= !reset && (write_next[1:0] == read_next[1:0])
                         && (write_next[2] != read_next[2]);

                assign queue_full[INDEX] = full;

                always @(posedge clock) begin
                    if (push)
                        fields[write_pointer[1:0]] <= {bus_entry[196:189], bus_entry[21:0]};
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
                assign head_fields_flat[30*INDEX +: 30] = fields[read_pointer[1:0]];
            end
        end
    endgenerate

endmodule

`default_nettype wire
