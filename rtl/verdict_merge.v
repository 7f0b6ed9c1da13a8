`default_nettype none

module verdict_merge (
    input  wire        clock,
    input  wire        reset,

    input  wire [3:0]  bank_verdict_valid,
    input  wire [55:0] bank_verdict_flat,
    output reg  [15:0] credit_return,

    input  wire [3:0]  parser_verdict_valid,
    input  wire [31:0] parser_verdict_slot_flat,
    input  wire [15:0] parser_verdict_reason_flat,

    output wire [3:0]  verdict_valid,
    output reg  [31:0] verdict_slot_flat,
    output reg  [15:0] verdict_reason_flat
);

    genvar port, bank;

    reg  [3:0] verdict_shown;

    assign verdict_valid = reset ? 4'd0 : verdict_shown;

    // queue (bank, port) is numbered 4 * bank + port
    wire [15:0]      queue_valid;
    wire [15:0]      queue_pop;
    wire [16*12-1:0] queue_head_flat;

    // landing registers, with nothing in front of them
    reg  [3:0]  landed;
    reg  [55:0] landed_flat;

    always @(posedge clock) begin
        landed      <= reset ? 4'd0 : bank_verdict_valid;
        landed_flat <= bank_verdict_flat;
    end

    always @(posedge clock)
        credit_return <= reset ? 16'd0 : queue_pop;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : bank_side
            wire [13:0] verdict = landed_flat[14*bank +: 14];
            wire [1:0]  target  = verdict[1:0];

            for (port = 0; port < 4; port = port + 1) begin : queue
                localparam INDEX = 4 * bank + port;

                (* ram_style = "distributed" *)
                reg  [11:0] storage [0:15];
                reg  [3:0]  write_pointer;
                reg  [3:0]  read_pointer;
                reg  [4:0]  count;
                reg         held;

                wire       push       = landed[bank] && target == port;
                wire       pop        = queue_pop[INDEX];
                wire [4:0] count_next = count + {4'd0, push} - {4'd0, pop};

                always @(posedge clock) begin
                    if (push)
                        storage[write_pointer] <= verdict[13:2];
                end

                // The flag is registered so that the arbiter works from
                // flops alone. It is formed without the count's adder, which
                // would otherwise follow the arbiter's pop.
                always @(posedge clock) begin
                    if (reset) begin
                        write_pointer <= 4'd0;
                        read_pointer  <= 4'd0;
                        count         <= 5'd0;
                        held          <= 1'b0;
                    end else begin
                        if (push)
                            write_pointer <= write_pointer + 4'd1;
                        if (pop)
                            read_pointer <= read_pointer + 4'd1;
                        count <= count_next;
                        held  <= push || count[4:1] != 4'd0 || (count[0] && !pop);
                    end
                end

`ifndef SYNTHESIS
                always @(posedge clock)
                    if (!reset && push && count == 5'd16)
                        $fatal(1, "verdict_merge: verdict pushed into the full queue of bank %0d port %0d", bank, port);
`endif

                assign queue_valid[INDEX] = held;
                assign queue_head_flat[12*INDEX +: 12] = storage[read_pointer];
            end
        end

        for (port = 0; port < 4; port = port + 1) begin : port_side
            wire [3:0] waiting = {queue_valid[12 + port], queue_valid[8 + port],
                                  queue_valid[4 + port],  queue_valid[port]};
            reg  [1:0] last_bank;
            reg  [1:0] chosen;
            reg        found;
            integer    step;

            // round robin over the banks, starting after the last one served
            always @(*) begin
                chosen = 2'd0;
                found  = 1'b0;
                for (step = 1; step <= 4; step = step + 1) begin
                    if (!found && waiting[last_bank + step[1:0]]) begin
                        chosen = last_bank + step[1:0];
                        found  = 1'b1;
                    end
                end
            end

            // parser verdicts go first and are never queued
            wire        parser_first = parser_verdict_valid[port];
            wire        bank_taken   = found && !parser_first;
            reg  [11:0] bank_head;

            always @(*) begin
                case (chosen)
                    2'd0:    bank_head = queue_head_flat[12*port +: 12];
                    2'd1:    bank_head = queue_head_flat[12*(4 + port) +: 12];
                    2'd2:    bank_head = queue_head_flat[12*(8 + port) +: 12];
                    default: bank_head = queue_head_flat[12*(12 + port) +: 12];
                endcase
            end

            assign queue_pop[port]      = bank_taken && (chosen == 2'd0);
            assign queue_pop[4 + port]  = bank_taken && (chosen == 2'd1);
            assign queue_pop[8 + port]  = bank_taken && (chosen == 2'd2);
            assign queue_pop[12 + port] = bank_taken && (chosen == 2'd3);

            always @(posedge clock) begin
                if (reset) begin
                    last_bank           <= 2'd0;
                    verdict_shown[port] <= 1'b0;
                end else begin
                    if (bank_taken)
                        last_bank <= chosen;
                    verdict_shown[port] <= parser_first || found;
                end

                if (parser_first) begin
                    verdict_slot_flat[8*port +: 8]   <= parser_verdict_slot_flat[8*port +: 8];
                    verdict_reason_flat[4*port +: 4] <= parser_verdict_reason_flat[4*port +: 4];
                end else begin
                    verdict_slot_flat[8*port +: 8]   <= bank_head[7:0];
                    verdict_reason_flat[4*port +: 4] <= bank_head[11:8];
                end
            end
        end
    endgenerate

endmodule

`default_nettype wire
