`default_nettype none

module fragment_parser #(
    parameter PORT = 0
) (
    input  wire         clock,
    input  wire         reset,

    input  wire         rx_status_valid,
    output wire         rx_status_ready,
    input  wire [2:0]   rx_status_code,
    input  wire [10:0]  rx_status_length,
    input  wire         rx_data_valid,
    output wire         rx_data_ready,
    input  wire [63:0]  rx_data,
    input  wire         rx_data_last,

    input  wire [127:0] hash_key,
    input  wire [4:0]   table_bits,
    input  wire [3:0]   channel_tracking,
    input  wire         bypass_drop,
    input  wire [31:0]  tick,

    output wire         hold_frame_valid,
    input  wire         hold_frame_ready,
    output reg  [10:0]  hold_frame_length,
    input  wire         hold_frame_accept,
    input  wire [7:0]   hold_frame_slot,
    output wire         hold_write_valid,
    input  wire         hold_write_ready,
    output wire [63:0]  hold_write_data,
    output wire         hold_write_last,
    output wire         hold_verdict_valid,
    input  wire         hold_verdict_ready,
    output reg  [7:0]   hold_verdict_slot,
    output reg  [3:0]   hold_verdict_reason,
    output wire         overflow_event,

    output wire         request_valid,
    input  wire         request_ready,
    output reg  [211:0] request,

    output reg  [31:0]  frame_sequence,
    output wire         request_stamp
);

    localparam [2:0] STATE_IDLE     = 3'd0;
    localparam [2:0] STATE_ALLOCATE = 3'd1;
    localparam [2:0] STATE_DATA     = 3'd2;
    localparam [2:0] STATE_DECIDE   = 3'd3;
    localparam [2:0] STATE_VERDICT  = 3'd4;
    localparam [2:0] STATE_REQUEST  = 3'd5;

    localparam [3:0] PASS_NONFRAGMENT = 4'd0;
    localparam [3:0] MALFORMED        = 4'd9;
    localparam [3:0] BYPASS_PASS      = 4'd10;
    localparam [3:0] BYPASS_DROP      = 4'd11;

    localparam [15:0] ETHERTYPE_IPV4 = 16'h0800;
    localparam [15:0] TPID_CUSTOMER  = 16'h8100;
    localparam [15:0] TPID_SERVICE   = 16'h88a8;

    localparam [1:0] PORT_NUMBER = PORT;

    reg  [2:0]  state;
    reg  [10:0] frame_length;
    reg         frame_kept;
    reg  [7:0]  hold_slot;

    // The valid outputs are masked with reset, so nothing is offered even in
    // the first cycle of a reset.
    reg         frame_offer;
    reg         verdict_offer;
    reg         overflow_pulse;
    reg         request_offer;

    assign hold_frame_valid   = frame_offer && !reset;
    assign hold_verdict_valid = verdict_offer && !reset;
    assign overflow_event     = overflow_pulse && !reset;
    assign request_valid      = request_offer && !reset;

    // input word stage
    reg         word_valid;
    reg  [63:0] word;
    reg         word_last;
    reg         input_done;
    reg         flush_done;
    reg  [3:0]  word_count;
    reg  [63:16] previous_word;

    wire word_leaving = word_valid && (!frame_kept || hold_write_ready);
    wire rx_accept    = rx_data_valid && rx_data_ready;

    assign rx_status_ready = !reset && (state == STATE_IDLE);
    assign rx_data_ready   = !reset && (state == STATE_DATA) && !input_done
                          && (!word_valid || word_leaving);

    assign hold_write_valid = word_valid && frame_kept && !reset;
    assign hold_write_data  = word;
    assign hold_write_last  = word_last;

    // Every word is processed once, then one zero word follows, because a
    // header that ends in the first bytes of the last word still needs the
    // next word to be aligned.
    wire        flushing      = input_done && !word_valid && !flush_done && (state == STATE_DATA);
    wire        process_valid = word_leaving || flushing;
    wire [63:0] process_word  = flushing ? 64'd0 : word;

    // ethertype and vlan tags
    reg         ether_known;
    reg         ipv4;
    reg         shift_six;
    reg         base_three;
    reg  [11:0] vlan;

    wire [15:0] type_lower = {word[7:0], word[15:8]};
    wire [15:0] type_upper = {word[39:32], word[47:40]};
    wire [11:0] vlan_outer = {word[51:48], word[63:56]};
    wire        lower_tag  = (type_lower == TPID_CUSTOMER) || (type_lower == TPID_SERVICE);
    wire        upper_tag  = (type_upper == TPID_CUSTOMER) || (type_upper == TPID_SERVICE);

    // header alignment
    reg         aligned_valid;
    reg  [63:0] aligned;
    reg  [2:0]  aligned_index;

    wire [3:0]  header_base  = base_three ? 4'd3 : 4'd2;
    wire [3:0]  header_word  = word_count - header_base;
    wire        in_header    = ether_known && ipv4 && (word_count >= header_base) && (header_word < 4'd8);

    // header fields
    reg  [3:0]  version;
    reg  [3:0]  ihl;
    reg  [15:0] total_length;
    reg  [15:0] identification;
    reg         more_fragments;
    reg  [12:0] fragment_offset;
    reg  [15:0] payload_length;
    reg  [7:0]  protocol;
    reg  [31:0] source;
    reg  [31:0] destination;
    reg  [31:0] arrival_tick;
    reg         fragment;
    reg         key_ready;

    wire [3:0]  aligned_ihl   = (aligned_index == 3'd0) ? aligned[3:0] : ihl;
    wire [3:0]  index_twice   = {aligned_index, 1'b0};
    wire        lanes_low     = index_twice < aligned_ihl;
    wire        lanes_high    = (index_twice + 4'd1) < aligned_ihl;

    // checksum
    // The lanes are summed byte-swapped, which leaves an all-ones sum unchanged.
    reg         lanes_valid;
    reg  [17:0] lanes_sum;
    reg  [20:0] checksum_sum;

    wire [15:0] lane0 = lanes_low  ? aligned[15:0]  : 16'd0;
    wire [15:0] lane1 = lanes_low  ? aligned[31:16] : 16'd0;
    wire [15:0] lane2 = lanes_high ? aligned[47:32] : 16'd0;
    wire [15:0] lane3 = lanes_high ? aligned[63:48] : 16'd0;

    wire [16:0] checksum_fold  = {1'b0, checksum_sum[15:0]} + {12'd0, checksum_sum[20:16]};
    wire [15:0] checksum_final = checksum_fold[15:0] + {15'd0, checksum_fold[16]};

    // keyed hash
    wire         hash_ready;
    wire         hash_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0]  hash;
    /* verilator lint_on UNUSEDSIGNAL */
    reg          hash_started;
    wire [101:0] key = {identification, protocol, destination, source, vlan, PORT_NUMBER};
    wire         hash_start = key_ready && fragment && !hash_started && hash_ready;

    siphash hasher (
        .clock          (clock),
        .reset          (reset),
        .message_valid  (hash_start),
        .message_ready  (hash_ready),
        .hash_key       (hash_key),
        .message        ({18'd0, key}),
        .message_length (4'd13),
        .hash_valid     (hash_valid),
        .hash           (hash)
    );

    // parser checks
    wire [5:0]  header_bytes  = {ihl, 2'b00};
    wire [4:0]  header_offset = base_three ? (shift_six ? 5'd22 : 5'd18) : 5'd14;
    wire [10:0] header_end    = {6'd0, header_offset} + {5'd0, header_bytes};
    wire [10:0] ip_available  = frame_length - {6'd0, header_offset};
    wire        malformed_now = (version != 4'd4) || (ihl < 4'd5)
                             || (header_end > frame_length)
                             || (checksum_final != 16'hffff)
                             || (total_length <= {10'd0, header_bytes})
                             || (total_length > {5'd0, ip_available})
                             || (more_fragments && (payload_length[2:0] != 3'd0));
    wire [16:0] fragment_end  = {1'b0, fragment_offset, 3'b000} + {1'b0, payload_length};

    // The checks are registered. Their inputs settle before the pipeline
    // empties, so the decision sees the final value.
    reg         malformed;

    always @(posedge clock)
        malformed <= malformed_now;

    wire        pipeline_empty = input_done && !word_valid && flush_done && !aligned_valid && !lanes_valid;
    wire        hash_settled   = !(key_ready && fragment) || (hash_started && hash_valid);

    // table position
    // A testbench may force the fingerprint to make keys of one set collide.
    wire [1:0]  channel     = hash[1:0];
    wire [14:0] fingerprint = hash[34:20];
    wire [17:0] set_mask;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 18; bit_index = bit_index + 1) begin : mask
            assign set_mask[bit_index] = bit_index + 2 < table_bits;
        end
    endgenerate

    wire [17:0] table_set = hash[19:2] & set_mask;

    assign request_stamp = request_valid && request_ready;

    always @(posedge clock) begin
        overflow_pulse <= 1'b0;

        if (reset) begin
            state          <= STATE_IDLE;
            frame_offer    <= 1'b0;
            verdict_offer  <= 1'b0;
            request_offer  <= 1'b0;
            overflow_pulse <= 1'b0;
            frame_sequence <= 32'd0;
            frame_kept     <= 1'b0;
            word_valid     <= 1'b0;
            input_done     <= 1'b0;
            flush_done     <= 1'b0;
            aligned_valid  <= 1'b0;
            lanes_valid    <= 1'b0;
            hash_started   <= 1'b0;
            key_ready      <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (rx_status_valid && rx_status_code == 3'd0) begin
                        frame_length      <= rx_status_length;
                        hold_frame_length <= rx_status_length;
                        frame_offer       <= 1'b1;
                        state             <= STATE_ALLOCATE;
                    end
                    input_done   <= 1'b0;
                    flush_done   <= 1'b0;
                    word_count   <= 4'd0;
                    ether_known  <= 1'b0;
                    ipv4         <= 1'b0;
                    shift_six    <= 1'b0;
                    base_three   <= 1'b0;
                    vlan         <= 12'd0;
                    fragment     <= 1'b0;
                    key_ready    <= 1'b0;
                    hash_started <= 1'b0;
                    checksum_sum <= 21'd0;
                end

                STATE_ALLOCATE: begin
                    if (hold_frame_ready) begin
                        frame_offer    <= 1'b0;
                        frame_kept     <= hold_frame_accept;
                        hold_slot      <= hold_frame_slot;
                        overflow_pulse <= !hold_frame_accept;
                        state          <= STATE_DATA;
                    end
                end

                STATE_DATA: begin
                    if (pipeline_empty)
                        state <= STATE_DECIDE;
                end

                STATE_DECIDE: begin
                    if (hash_settled) begin
                        hold_verdict_slot <= hold_slot;
                        if (!frame_kept) begin
                            frame_sequence <= frame_sequence + 32'd1;
                            state          <= STATE_IDLE;
                        end else if (!ipv4 || !fragment) begin
                            hold_verdict_reason <= PASS_NONFRAGMENT;
                            verdict_offer       <= 1'b1;
                            state               <= STATE_VERDICT;
                        end else if (malformed) begin
                            hold_verdict_reason <= MALFORMED;
                            verdict_offer       <= 1'b1;
                            state               <= STATE_VERDICT;
                        end else if (!channel_tracking[channel]) begin
                            hold_verdict_reason <= bypass_drop ? BYPASS_DROP : BYPASS_PASS;
                            verdict_offer       <= 1'b1;
                            state               <= STATE_VERDICT;
                        end else begin
                            request       <= {fingerprint, hold_slot, arrival_tick, !more_fragments, ihl,
                                              fragment_end, fragment_offset, key, channel, table_set};
                            request_offer <= 1'b1;
                            state         <= STATE_REQUEST;
                        end
                    end
                end

                STATE_VERDICT: begin
                    if (hold_verdict_ready) begin
                        verdict_offer  <= 1'b0;
                        frame_sequence <= frame_sequence + 32'd1;
                        state          <= STATE_IDLE;
                    end
                end

                STATE_REQUEST: begin
                    if (request_ready) begin
                        request_offer  <= 1'b0;
                        frame_sequence <= frame_sequence + 32'd1;
                        state          <= STATE_IDLE;
                    end
                end

                default: state <= STATE_IDLE;
            endcase

            // input word stage
            if (rx_accept) begin
                word       <= rx_data;
                word_last  <= rx_data_last;
                word_valid <= 1'b1;
                if (rx_data_last)
                    input_done <= 1'b1;
            end else if (word_leaving) begin
                word_valid <= 1'b0;
            end

            if (flushing)
                flush_done <= 1'b1;

            // ethertype and tags
            if (process_valid) begin
                previous_word <= process_word[63:16];
                if (word_count != 4'd15)
                    word_count <= word_count + 4'd1;

                if (word_count == 4'd1) begin
                    if (type_upper == ETHERTYPE_IPV4) begin
                        ether_known <= 1'b1;
                        ipv4        <= 1'b1;
                        shift_six   <= 1'b1;
                    end else if (upper_tag) begin
                        vlan <= vlan_outer;
                    end else begin
                        ether_known <= 1'b1;
                    end
                end

                if (word_count == 4'd2 && !ether_known) begin
                    ether_known <= 1'b1;
                    base_three  <= 1'b1;
                    if (type_lower == ETHERTYPE_IPV4) begin
                        ipv4 <= 1'b1;
                    end else if (lower_tag && type_upper == ETHERTYPE_IPV4) begin
                        ipv4      <= 1'b1;
                        shift_six <= 1'b1;
                    end
                end
            end

            // aligned header words
            aligned_valid <= process_valid && in_header;
            if (process_valid && in_header) begin
                aligned_index <= header_word[2:0];
                if (shift_six)
                    aligned <= {process_word[47:0], previous_word[63:48]};
                else
                    aligned <= {process_word[15:0], previous_word[63:16]};
            end

            // header fields
            if (aligned_valid) begin
                case (aligned_index)
                    3'd0: begin
                        version         <= aligned[7:4];
                        ihl             <= aligned[3:0];
                        total_length    <= {aligned[23:16], aligned[31:24]};
                        identification  <= {aligned[39:32], aligned[47:40]};
                        more_fragments  <= aligned[53];
                        fragment_offset <= {aligned[52:48], aligned[63:56]};
                        payload_length  <= {aligned[23:16], aligned[31:24]} - {10'd0, aligned[3:0], 2'b00};
                        fragment        <= aligned[53] || ({aligned[52:48], aligned[63:56]} != 13'd0);
                        arrival_tick    <= tick;
                    end
                    3'd1: begin
                        protocol <= aligned[15:8];
                        source   <= {aligned[39:32], aligned[47:40], aligned[55:48], aligned[63:56]};
                    end
                    3'd2: begin
                        destination <= {aligned[7:0], aligned[15:8], aligned[23:16], aligned[31:24]};
                        key_ready   <= 1'b1;
                    end
                    default: ;
                endcase
            end

            lanes_valid <= aligned_valid;
            if (aligned_valid)
                lanes_sum <= ({2'd0, lane0} + {2'd0, lane1}) + ({2'd0, lane2} + {2'd0, lane3});
            if (lanes_valid)
                checksum_sum <= checksum_sum + {3'd0, lanes_sum};

            if (hash_start)
                hash_started <= 1'b1;
        end
    end

endmodule
