`default_nettype none

module request_crossbar (
    input  wire              clock,
    input  wire              reset,

    input  wire [3:0]        request_valid,
    output wire [3:0]        request_ready,
    input  wire [4*212-1:0]  request_flat,

    output wire [15:0]       head_valid,
    output wire [16*43-1:0]  head_fields_flat,
    input  wire [15:0]       head_pop,

    input  wire [4*2-1:0]    payload_port_flat,
    output wire [4*177-1:0]  head_payload_flat
);

    genvar port, bank;

    // each port holds one request until its turn on the shared bus
    wire [4*212-1:0] staged_flat;
    reg  [1:0]       turn;

    reg  [211:0] bus;
    wire [1:0]   bus_channel = bus[19:18];
    wire [3:0]   taken;

    // queue (bank, port) is numbered 4 * bank + port
    wire [15:0] queue_full;
    wire [3:0]  bank_writes;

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

            // the full flags are flip-flops, so a port decides its own
            // write without waiting for logic at the bank side
            wire [1:0] channel = staged_request[19:18];
            wire [3:0] full    = {queue_full[12 + port], queue_full[8 + port],
                                  queue_full[4 + port], queue_full[port]};

            assign taken[port] = turn == port && held && !full[channel];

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

    // the taken request is written into its queue at the next edge, from
    // registers, so the bus does not travel to the banks in the cycle of
    // its decision
    reg [176:0] write_payload;
    reg [17:0]  write_set;
    reg [14:0]  write_fingerprint;
    reg [1:0]   write_turn;
    reg [3:0]   write_bank;

    always @(posedge clock) begin
        write_payload     <= bus[196:20];
        write_set         <= bus[17:0];
        write_fingerprint <= bus[211:197];
        write_turn        <= turn;
        write_bank        <= reset ? 4'd0 : (|taken ? 4'b0001 << bus_channel : 4'd0);
    end

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : bank_side
            assign bank_writes[bank] = write_bank[bank];

            wire [7:0] write_slots;
            wire [7:0] read_slots;

            reg  [1:0] turn_slot;
            reg  [1:0] write_slot;
            reg  [1:0] head_slot;

            // The write position is taken a cycle early, with the request,
            // so the block RAM's write address comes from a register. The
            // queue's pointer cannot move in between, because the write at
            // that edge belongs to the previous turn's port.
            always @(*)
                case (turn)
                    2'd0:    turn_slot = write_slots[1:0];
                    2'd1:    turn_slot = write_slots[3:2];
                    2'd2:    turn_slot = write_slots[5:4];
                    default: turn_slot = write_slots[7:6];
                endcase

            // payloads of the bank's four queues, in one block RAM; the read
            // address is the head of the port the bank names, and the data
            // follows a cycle later. A write goes to the tail of a queue
            // that is not full, which is never the head of a non-empty
            // queue, so a read of the position being written is a read of
            // an empty queue that no bank uses. Such a read returns an
            // undefined word, inverted in simulation so that a use shows.
            wire [1:0] payload_port = payload_port_flat[2*bank +: 2];

            always @(*)
                case (payload_port)
                    2'd0:    head_slot = read_slots[1:0];
                    2'd1:    head_slot = read_slots[3:2];
                    2'd2:    head_slot = read_slots[5:4];
                    default: head_slot = read_slots[7:6];
                endcase

            always @(posedge clock)
                write_slot <= turn_slot;

            wire [3:0] write_index  = {write_turn, write_slot};
            wire [3:0] read_index   = {payload_port, head_slot};

            (* ram_style = "block", no_rw_check *)
            reg  [176:0] payloads [0:15];
            reg  [176:0] payload_read;

            always @(posedge clock) begin
                if (bank_writes[bank])
                    payloads[write_index] <= write_payload;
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

                // set, key port, hold slot and fingerprint of the queue,
                // which the bank reads in the cycle of its grant
                (* ram_style = "distributed" *)
                reg  [42:0] fields [0:3];
                reg  [2:0]  write_pointer;
                reg  [2:0]  read_pointer;
                reg         full;
                reg         valid;

                wire push = bank_writes[bank] && write_turn == port;
                wire pop  = head_pop[INDEX] && head_valid[INDEX];

                assign write_slots[2*port +: 2] = write_pointer[1:0];
                assign read_slots[2*port +: 2]  = read_pointer[1:0];
                wire [2:0] write_next = write_pointer + {2'd0, push};
                wire [2:0] read_next  = read_pointer + {2'd0, pop};

                // registered from the next pointers, so equal to the
                // pointers' own state in every cycle out of reset. A full
                // flag is read only in its port's turn, which comes round
                // three cycles after the write of the previous turn.
                always @(posedge clock) begin
                    full  <= !reset && (write_next[1:0] == read_next[1:0])
                          && (write_next[2] != read_next[2]);
                    valid <= !reset && write_next != read_next;
                end

                assign queue_full[INDEX] = full;

                always @(posedge clock) begin
                    if (push)
                        fields[write_pointer[1:0]] <= {write_fingerprint, write_payload[176:169],
                                                       write_payload[1:0], write_set};
                end

`ifndef SYNTHESIS
                always @(posedge clock)
                    if (!reset && push && write_slot != write_pointer[1:0])
                        $fatal(1, "request_crossbar: payload written at slot %0d of queue %0d, tail at %0d",
                               write_slot, INDEX, write_pointer[1:0]);
`endif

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

                assign head_valid[INDEX] = valid;
                assign head_fields_flat[43*INDEX +: 43] = fields[read_pointer[1:0]];
            end
        end
    endgenerate

endmodule

`default_nettype wire
