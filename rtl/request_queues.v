`default_nettype none

module request_queues (
    input  wire          clock,
    input  wire          reset,

    input  wire          write,
    input  wire [1:0]    write_port,
    input  wire [42:0]   write_fields,
    input  wire [176:0]  write_payload,

    output wire [3:0]    head_valid,
    output wire [171:0]  head_fields,
    input  wire [3:0]    head_pop,

    input  wire [1:0]    payload_port,
    output wire [176:0]  head_payload,

    output reg  [3:0]    credit_return
);

    genvar port;

    // Landing registers, with nothing in front of them. The process is
    // kept, or synthesis would merge the four banks' copies, which share
    // their input.
    reg          landed;
    reg  [1:0]   landed_port;
    reg  [42:0]  landed_fields;
    reg  [176:0] landed_payload;

    always @(posedge clock)
        landed <= reset ? 1'b0 : write;

    (* keep *) always @(posedge clock) begin
        landed_port    <= write_port;
        landed_fields  <= write_fields;
        landed_payload <= write_payload;
    end

    wire [3:0] pop = head_pop & head_valid;

    always @(posedge clock)
        credit_return <= reset ? 4'd0 : pop;

    wire [7:0] write_slots;
    wire [7:0] read_slots;
    reg  [1:0] tail_slot;
    reg  [1:0] head_slot;

    always @(*)
        case (landed_port)
            2'd0:    tail_slot = write_slots[1:0];
            2'd1:    tail_slot = write_slots[3:2];
            2'd2:    tail_slot = write_slots[5:4];
            default: tail_slot = write_slots[7:6];
        endcase

    always @(*)
        case (payload_port)
            2'd0:    head_slot = read_slots[1:0];
            2'd1:    head_slot = read_slots[3:2];
            2'd2:    head_slot = read_slots[5:4];
            default: head_slot = read_slots[7:6];
        endcase

    // Payloads of the four queues share one block RAM, with the data a cycle
    // after the address. A write goes to the tail of a queue that is not
    // full, so a read of the same word in that cycle names an empty queue,
    // which the bank never uses. The word read is undefined and is inverted
    // in simulation so that a use shows.
    wire [3:0] write_index = {landed_port, tail_slot};
    wire [3:0] read_index  = {payload_port, head_slot};

    (* ram_style = "block", no_rw_check *)
    reg  [176:0] payloads [0:15];
    reg  [176:0] payload_read;

    always @(posedge clock) begin
        if (landed)
            payloads[write_index] <= landed_payload;
`ifdef SYNTHESIS
        payload_read <= payloads[read_index];
`else
        if (landed && write_index == read_index)
            payload_read <= ~payloads[read_index];
        else
            payload_read <= payloads[read_index];
`endif
    end

    assign head_payload = payload_read;

    generate
        for (port = 0; port < 4; port = port + 1) begin : queue
            (* ram_style = "distributed" *)
            reg  [42:0] fields [0:3];
            reg  [2:0]  write_pointer;
            reg  [2:0]  read_pointer;
            reg         valid;

            wire push = landed && landed_port == port;

            assign write_slots[2*port +: 2] = write_pointer[1:0];
            assign read_slots[2*port +: 2]  = read_pointer[1:0];
            wire [2:0] write_next = write_pointer + {2'd0, push};
            wire [2:0] read_next  = read_pointer + {2'd0, pop[port]};

            // registered from the next pointers, so equal to the pointers'
            // own state in every cycle out of reset
            always @(posedge clock)
                valid <= !reset && write_next != read_next;

            always @(posedge clock)
                if (push)
                    fields[write_pointer[1:0]] <= landed_fields;

            always @(posedge clock)
                if (reset) begin
                    write_pointer <= 3'd0;
                    read_pointer  <= 3'd0;
                end else begin
                    write_pointer <= write_next;
                    read_pointer  <= read_next;
                end

`ifndef SYNTHESIS
            always @(posedge clock)
                if (!reset && push && write_pointer == read_pointer + 3'd4)
                    $fatal(1, "request_queues: write into the full queue of port %0d", port);
                else if (!reset && head_pop[port] && !valid)
                    $fatal(1, "request_queues: pop of the empty queue of port %0d", port);
`endif

            assign head_valid[port] = valid;
            assign head_fields[43*port +: 43] = fields[read_pointer[1:0]];
        end
    endgenerate

endmodule

`default_nettype wire
