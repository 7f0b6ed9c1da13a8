`default_nettype none

module statistics (
    input  wire        clock,
    input  wire        reset,

    input  wire [3:0]  release_valid,
    input  wire [15:0] release_reason_flat,
    input  wire [43:0] release_length_flat,

    input  wire [11:0] event_expired,
    input  wire [3:0]  event_evicted,
    input  wire [3:0]  event_takeover,

    input  wire [3:0]  rx_event_valid,
    input  wire [11:0] rx_event_code_flat,
    input  wire [43:0] rx_event_length_flat,

    input  wire [3:0]  rx_clock_lost,

    input  wire        counter_read_request,
    input  wire [8:0]  counter_read_address,
    output wire        counter_read_valid,
    output wire [31:0] counter_read_data
);

    localparam COUNT_WIDTH = 7;
    localparam BANK_WIDTH  = 11;
    localparam BYTE_WIDTH  = 18;

    localparam [7:0] FIRST_ADDRESS = 8'h00;
    localparam [7:0] LAST_ADDRESS  = 8'hb8;

    genvar port, kind;

    // Events are summed in free-running tallies that are never cleared. The
    // store keeps, next to each counter, the tally value that its last fold
    // took, so a fold or a read adds the tally's advance since then, taken
    // modulo the tally width.

    // fold scan
    // The scan visits the 103 counter addresses in rising order and moves on
    // in every cycle that a host read does not take.
    reg  [7:0] scan_address;
    reg  [7:0] scan_following;
    reg        clearing;
    reg        host_slot;
    wire       scan_go = !reset && !host_slot;

    always @(*) begin
        if (scan_address == LAST_ADDRESS)
            scan_following = FIRST_ADDRESS;
        else if (scan_address == 8'h42)
            scan_following = 8'h80;
        else if (scan_address[7] && scan_address[3:0] == 4'd8)
            scan_following = scan_address + 8'd8;
        else
            scan_following = scan_address + 8'd1;
    end

    always @(posedge clock) begin
        if (reset) begin
            scan_address <= FIRST_ADDRESS;
            clearing     <= 1'b1;
        end else if (scan_go) begin
            scan_address <= scan_following;
            if (scan_address == LAST_ADDRESS)
                clearing <= 1'b0;
        end
    end

    // the address of this cycle's fold or host read, set a cycle ahead
    reg  [7:0] access_address;

    // verdict tallies, offset 16p + r
    // Each port keeps its sixteen tallies in distributed RAM, since one
    // release touches exactly one of them. The RAM is not cleared by reset,
    // so an entry reads as zero until its first write after reset.
    wire [4*COUNT_WIDTH-1:0] verdict_tally_flat;

    generate
        for (port = 0; port < 4; port = port + 1) begin : verdict_port
            (* ram_style = "distributed" *)
            reg  [COUNT_WIDTH-1:0] tally [0:15];
            reg  [15:0]            written;

            wire [3:0]             reason   = release_reason_flat[4*port +: 4];
            wire                   counted  = release_valid[port] && !reset;
            wire [COUNT_WIDTH-1:0] previous = written[reason] ? tally[reason] : {COUNT_WIDTH{1'b0}};
            wire [3:0]             selected = access_address[3:0];

            always @(posedge clock) begin
                if (counted)
                    tally[reason] <= previous + {{COUNT_WIDTH-1{1'b0}}, 1'b1};
            end

            always @(posedge clock) begin
                if (reset)
                    written <= 16'd0;
                else if (counted)
                    written[reason] <= 1'b1;
            end

            assign verdict_tally_flat[COUNT_WIDTH*port +: COUNT_WIDTH] =
                written[selected] ? tally[selected] : {COUNT_WIDTH{1'b0}};
        end
    endgenerate

    // table events, offsets 0x40 to 0x42
    // A scanner visit can expire four ways, so a fold can find up to 1,888
    // expiries (four banks, four a cycle, 118 cycles). The eviction and
    // takeover tallies take the same width, which keeps the read select plain.
    wire [3*BANK_WIDTH-1:0] bank_tally_flat;

    generate
        for (kind = 0; kind < 3; kind = kind + 1) begin : bank_event
            reg  [BANK_WIDTH-1:0] tally;
            wire [4:0]            count;

            case (kind)
                0: begin : expired
                    assign count = ({2'd0, event_expired[2:0]} + {2'd0, event_expired[5:3]})
                                 + ({2'd0, event_expired[8:6]} + {2'd0, event_expired[11:9]});
                end
                1: begin : evicted
                    assign count = ({4'd0, event_evicted[0]} + {4'd0, event_evicted[1]})
                                 + ({4'd0, event_evicted[2]} + {4'd0, event_evicted[3]});
                end
                default: begin : takeover
                    assign count = ({4'd0, event_takeover[0]} + {4'd0, event_takeover[1]})
                                 + ({4'd0, event_takeover[2]} + {4'd0, event_takeover[3]});
                end
            endcase

            always @(posedge clock) begin
                if (reset)
                    tally <= {BANK_WIDTH{1'b0}};
                else
                    tally <= tally + {{BANK_WIDTH-5{1'b0}}, count};
            end

            assign bank_tally_flat[BANK_WIDTH*kind +: BANK_WIDTH] = tally;

`ifndef SYNTHESIS
            // Simulation keeps the exact count as well and stops when more
            // events than the tally can hold fall between two folds.
            localparam [7:0] ADDRESS = 8'h40 + kind;

            reg [31:0] exact;
            reg [31:0] exact_folded;

            always @(posedge clock) begin
                if (reset) begin
                    exact        <= 32'd0;
                    exact_folded <= 32'd0;
                end else begin
                    exact <= exact + {27'd0, count};
                    if (scan_go && scan_address == ADDRESS) begin
                        if (exact - exact_folded >= (32'd1 << BANK_WIDTH))
                            $fatal(1, "statistics: %0d events at offset 0x%02x between two folds, over its %0d-bit tally",
                                   exact - exact_folded, ADDRESS, BANK_WIDTH);
                        exact_folded <= exact;
                    end
                end
            end
`endif
        end
    endgenerate

    // port tallies, offset 0x80 + 16p + k
    // The tallies are padded to the byte width and to sixteen per port so
    // that one select serves every kind. The padding folds away.
    wire [64*BYTE_WIDTH-1:0] port_tally_flat;

    generate
        for (port = 0; port < 4; port = port + 1) begin : port_counters
            localparam PAIRED = port ^ 1;

            wire        rx_valid  = rx_event_valid[port];
            wire [2:0]  rx_code   = rx_event_code_flat[3*port +: 3];
            wire [10:0] rx_length = rx_event_length_flat[11*port +: 11];
            wire        rx_good   = rx_valid && rx_code == 3'd0;
            wire        rx_lost   = rx_valid && rx_code == 3'd5;
            wire [11:0] rx_bytes  = {1'b0, rx_length} + 12'd4;

            wire [3:0]  tx_reason = release_reason_flat[4*PAIRED +: 4];
            wire [10:0] tx_length = release_length_flat[11*PAIRED +: 11];
            wire        tx_passed = release_valid[PAIRED]
                                 && (tx_reason == 4'd0 || tx_reason == 4'd1 || tx_reason == 4'd10);
            wire [11:0] tx_bytes  = {1'b0, tx_length} + 12'd4;

            for (kind = 0; kind < 9; kind = kind + 1) begin : port_kind
                localparam WIDTH = (kind == 1 || kind == 5 || kind == 7) ? BYTE_WIDTH : COUNT_WIDTH;

                reg  [WIDTH-1:0] tally;
                wire [WIDTH-1:0] increment;

                case (kind)
                    0: begin : rx_frames
                        assign increment = {{WIDTH-1{1'b0}}, rx_good};
                    end
                    1: begin : rx_good_bytes
                        assign increment = rx_good ? {{WIDTH-12{1'b0}}, rx_bytes} : {WIDTH{1'b0}};
                    end
                    2: begin : rx_fcs_errors
                        assign increment = {{WIDTH-1{1'b0}}, rx_valid && rx_code == 3'd1};
                    end
                    3: begin : rx_length_errors
                        assign increment = {{WIDTH-1{1'b0}}, rx_valid && rx_code == 3'd2};
                    end
                    4: begin : rx_errors
                        assign increment = {{WIDTH-1{1'b0}}, rx_valid && rx_code == 3'd3};
                    end
                    // a lost-status record carries the number of frames dropped
                    // while the status queue was full, and those count as overflows
                    5: begin : rx_overflows
                        assign increment = rx_lost ? {{WIDTH-11{1'b0}}, rx_length}
                                                   : {{WIDTH-1{1'b0}}, rx_valid && rx_code == 3'd4};
                    end
                    6: begin : tx_frames
                        assign increment = {{WIDTH-1{1'b0}}, tx_passed};
                    end
                    7: begin : tx_good_bytes
                        assign increment = tx_passed ? {{WIDTH-12{1'b0}}, tx_bytes} : {WIDTH{1'b0}};
                    end
                    default: begin : rx_clock_losses
                        assign increment = {{WIDTH-1{1'b0}}, rx_clock_lost[port]};
                    end
                endcase

                always @(posedge clock) begin
                    if (reset)
                        tally <= {WIDTH{1'b0}};
                    else
                        tally <= tally + increment;
                end

                assign port_tally_flat[BYTE_WIDTH*(16*port + kind) +: BYTE_WIDTH] =
                    {{BYTE_WIDTH-WIDTH{1'b0}}, tally};
            end

            assign port_tally_flat[BYTE_WIDTH*(16*port + 9) +: 7*BYTE_WIDTH] = {7*BYTE_WIDTH{1'b0}};
        end
    endgenerate

    // tally of the accessed counter, its width and whether it exists
    reg  [BYTE_WIDTH-1:0] access_tally;
    reg  [BYTE_WIDTH-1:0] access_mask;
    reg                   access_mapped;

    always @(*) begin
        access_tally  = {BYTE_WIDTH{1'b0}};
        access_mask   = {{BYTE_WIDTH-COUNT_WIDTH{1'b0}}, {COUNT_WIDTH{1'b1}}};
        access_mapped = 1'b0;
        case (access_address[7:6])
            2'b00: begin
                access_tally  = {{BYTE_WIDTH-COUNT_WIDTH{1'b0}},
                                 verdict_tally_flat[COUNT_WIDTH*access_address[5:4] +: COUNT_WIDTH]};
                access_mapped = 1'b1;
            end
            2'b01: begin
                access_mask   = {{BYTE_WIDTH-BANK_WIDTH{1'b0}}, {BANK_WIDTH{1'b1}}};
                access_mapped = access_address[5:0] <= 6'h02;
                if (access_address[1:0] == 2'd0)
                    access_tally = {{BYTE_WIDTH-BANK_WIDTH{1'b0}}, bank_tally_flat[0 +: BANK_WIDTH]};
                else if (access_address[1:0] == 2'd1)
                    access_tally = {{BYTE_WIDTH-BANK_WIDTH{1'b0}}, bank_tally_flat[BANK_WIDTH +: BANK_WIDTH]};
                else
                    access_tally = {{BYTE_WIDTH-BANK_WIDTH{1'b0}}, bank_tally_flat[2*BANK_WIDTH +: BANK_WIDTH]};
            end
            2'b10: begin
                access_tally  = port_tally_flat[BYTE_WIDTH*access_address[5:0] +: BYTE_WIDTH];
                access_mapped = access_address[3:0] <= 4'd8;
                if (access_address[3:0] == 4'd1 || access_address[3:0] == 4'd5 || access_address[3:0] == 4'd7)
                    access_mask = {BYTE_WIDTH{1'b1}};
            end
            default: ;
        endcase
    end

    // host read requests
    // A read is issued no sooner than eight cycles after the one before, so
    // reads hold the scan back by at most one cycle in eight.
    reg        host_wanted;
    reg  [8:0] host_address;
    reg  [2:0] host_spacing;
    reg        host_busy;

    // fold and read pipeline: read, hold, advance, write
    reg  [7:0]             read_address;
    reg                    read_fold;
    reg                    read_host;
    reg                    read_zero;
    reg  [BYTE_WIDTH-1:0]  read_tally;
    reg  [BYTE_WIDTH-1:0]  read_mask;
    reg  [BYTE_WIDTH+31:0] read_data;

    reg  [7:0]             held_address;
    reg                    held_fold;
    reg                    held_host;
    reg                    held_zero;
    reg  [BYTE_WIDTH-1:0]  held_tally;
    reg  [BYTE_WIDTH-1:0]  held_mask;
    reg  [BYTE_WIDTH+31:0] held_data;

    reg  [7:0]             advance_address;
    reg                    advance_fold;
    reg                    advance_host;
    reg  [BYTE_WIDTH-1:0]  advance_tally;
    reg  [BYTE_WIDTH-1:0]  advance;
    reg  [31:0]            advance_count;

    reg  [7:0]             write_address;
    reg                    write_valid;
    reg  [BYTE_WIDTH+31:0] write_data;
    reg                    read_answer;

    // The host read slot is chosen a cycle ahead. A read waits while a fold
    // of the same counter is between its read and its write, so that it
    // never meets the write in the store and never takes a store entry that
    // the first scan after reset has not yet set.
    wire [7:0] host_offset = host_address[7:0];
    wire       host_hazard = (scan_go && scan_address == host_offset)
                          || (read_fold && read_address == host_offset)
                          || (held_fold && held_address == host_offset)
                          || (advance_fold && advance_address == host_offset);
    wire       host_next   = host_wanted && !host_slot && host_spacing == 3'd7 && !host_hazard;

    always @(posedge clock) begin
        if (reset) begin
            host_wanted    <= 1'b0;
            host_slot      <= 1'b0;
            access_address <= FIRST_ADDRESS;
            host_spacing   <= 3'd7;
            host_busy      <= 1'b0;
        end else begin
            host_slot <= host_next;

            if (host_next)
                access_address <= host_offset;
            else if (scan_go)
                access_address <= scan_following;
            else
                access_address <= scan_address;

            if (counter_read_request && !host_busy) begin
                host_wanted  <= 1'b1;
                host_busy    <= 1'b1;
                host_address <= counter_read_address;
            end else if (host_next) begin
                host_wanted <= 1'b0;
            end
            if (advance_host)
                host_busy <= 1'b0;

            if (host_slot)
                host_spacing <= 3'd1;
            else if (host_spacing != 3'd7)
                host_spacing <= host_spacing + 3'd1;
        end
    end

    // counter store, the tally snapshot above the count
    // During the first scan after reset the store is taken as zero at every
    // address that the scan has not yet written.
    reg  [BYTE_WIDTH+31:0] store [0:255];

    always @(posedge clock) begin
        if (write_valid)
            store[write_address] <= write_data;
        read_data <= store[access_address];
    end

    wire unmapped = host_slot && (host_address[8] || !access_mapped);

    wire [31:0]           stored_count    = held_zero ? 32'd0 : held_data[31:0];
    wire [BYTE_WIDTH-1:0] stored_snapshot = held_zero ? {BYTE_WIDTH{1'b0}} : held_data[BYTE_WIDTH+31:32];

    always @(posedge clock) begin
        read_address <= access_address;
        read_mask    <= access_mask;
        read_tally   <= unmapped ? {BYTE_WIDTH{1'b0}} : access_tally;
        read_zero    <= host_slot ? (unmapped || (clearing && host_offset >= scan_address))
                                  : clearing;

        held_address <= read_address;
        held_zero    <= read_zero;
        held_tally   <= read_tally;
        held_mask    <= read_mask;
        held_data    <= read_data;

        advance_address <= held_address;
        advance_tally   <= held_tally;
        advance         <= (held_tally - stored_snapshot) & held_mask;
        advance_count   <= stored_count;

        write_address <= advance_address;
        write_data    <= {advance_tally, advance_count + {{32-BYTE_WIDTH{1'b0}}, advance}};

        if (reset) begin
            read_fold          <= 1'b0;
            read_host          <= 1'b0;
            held_fold          <= 1'b0;
            held_host          <= 1'b0;
            advance_fold       <= 1'b0;
            advance_host       <= 1'b0;
            write_valid        <= 1'b0;
            read_answer        <= 1'b0;
        end else begin
            read_fold          <= scan_go;
            read_host          <= host_slot;
            held_fold          <= read_fold;
            held_host          <= read_host;
            advance_fold       <= held_fold;
            advance_host       <= held_host;
            write_valid        <= advance_fold;
            read_answer        <= advance_host;
        end
    end

    assign counter_read_valid = read_answer && !reset;
    assign counter_read_data  = write_data[31:0];

endmodule

`default_nettype wire
