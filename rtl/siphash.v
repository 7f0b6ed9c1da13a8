`default_nettype none

module siphash (
    input  wire         clock,
    input  wire         reset,

    input  wire         message_valid,
    output wire         message_ready,
    input  wire [127:0] hash_key,
    input  wire [119:0] message,
    input  wire [3:0]   message_length,

    output reg          hash_valid,
    output wire [63:0]  hash
);

    localparam [63:0] INIT0 = 64'h736f6d6570736575;
    localparam [63:0] INIT1 = 64'h646f72616e646f6d;
    localparam [63:0] INIT2 = 64'h6c7967656e657261;
    localparam [63:0] INIT3 = 64'h7465646279746573;

    reg  [63:0] v0;
    reg  [63:0] v1;
    reg  [63:0] v2;
    reg  [63:0] v3;
    reg  [63:0] block;
    reg  [63:0] block_next;
    reg         two_blocks;
    reg  [4:0]  step;
    reg         busy;

    wire [63:0] k0 = hash_key[63:0];
    wire [63:0] k1 = hash_key[127:64];

    assign message_ready = !busy && !reset;
    assign hash          = v0 ^ v1 ^ v2 ^ v3;

    // message padding
    wire [119:0] message_masked;

    genvar index;
    generate
        for (index = 0; index < 15; index = index + 1) begin : mask
            assign message_masked[8*index +: 8] = (index < message_length) ? message[8*index +: 8] : 8'd0;
        end
    endgenerate

    wire [7:0]  length_byte  = {4'd0, message_length};
    wire        long_message = message_length[3];
    wire [63:0] first_block  = long_message ? message_masked[63:0] : {length_byte, message_masked[55:0]};
    wire [63:0] second_block = {length_byte, message_masked[119:64]};

    // one half sipround per cycle
    // The second half is the first half applied to (v2, v1, v0, v3) with
    // rotations 17 and 21, so the state is stored with v0 and v2 swapped
    // after every half and one datapath serves both.
    wire        second_half = step[0];
    wire [63:0] sum_a = v0 + v1;
    wire [63:0] sum_b = v2 + v3;
    wire [63:0] v1_rotated = second_half ? {v1[46:0], v1[63:47]} : {v1[50:0], v1[63:51]};
    wire [63:0] v3_rotated = second_half ? {v3[42:0], v3[63:43]} : {v3[47:0], v3[63:48]};

    wire [63:0] next_v0 = sum_b;
    wire [63:0] next_v1 = v1_rotated ^ sum_a;
    wire [63:0] next_v2 = {sum_a[31:0], sum_a[63:32]};
    wire [63:0] next_v3 = v3_rotated ^ sum_b;

    // step sequence
    wire [4:0] compression_steps = two_blocks ? 5'd8 : 5'd4;
    wire       compressing       = step < compression_steps;
    wire       block_end         = compressing && (step[1:0] == 2'd3);
    wire       last_block        = step == compression_steps - 5'd1;
    wire       last_step         = step == compression_steps + 5'd7;

    always @(posedge clock) begin
        if (reset) begin
            busy       <= 1'b0;
            hash_valid <= 1'b0;
            step       <= 5'd0;
        end else if (!busy) begin
            if (message_valid) begin
                v0         <= k0 ^ INIT0;
                v1         <= k1 ^ INIT1;
                v2         <= k0 ^ INIT2;
                v3         <= k1 ^ INIT3 ^ first_block;
                block      <= first_block;
                block_next <= second_block;
                two_blocks <= long_message;
                step       <= 5'd0;
                busy       <= 1'b1;
                hash_valid <= 1'b0;
            end
        end else begin
            v0   <= block_end ? next_v0 ^ block : next_v0;
            v1   <= next_v1;
            v2   <= (block_end && last_block) ? next_v2 ^ 64'hff : next_v2;
            v3   <= (block_end && !last_block) ? next_v3 ^ block_next : next_v3;
            step <= step + 5'd1;
            if (block_end && !last_block)
                block <= block_next;
            if (last_step) begin
                busy       <= 1'b0;
                hash_valid <= 1'b1;
            end
        end
    end

endmodule
