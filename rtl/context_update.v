`default_nettype none

module context_update (
    input  wire         clock,

    // only the body and the created tick are read; the key written is the request's
    // verilator lint_off UNUSEDSIGNAL
    input  wire [511:0] record,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [2:0]   state,
    input  wire         fresh,
    input  wire [101:0] key,
    input  wire [12:0]  start,
    input  wire [16:0]  end_bytes,
    input  wire [3:0]   ihl,
    input  wire         last,
    input  wire [31:0]  tick,

    // the key and start as registered, a cycle after the inputs
    output wire [101:0] held_key,
    output wire [12:0]  held_start,

    // five cycles after the inputs; result holds a record only when changed is set
    output reg  [511:0] result,
    output reg  [3:0]   reason,
    output reg          changed
);

    localparam [2:0] STATE_OPEN     = 3'd1;
    localparam [2:0] STATE_COMPLETE = 3'd2;
    localparam [2:0] STATE_DROPPED  = 3'd3;
    localparam [2:0] STATE_EXPIRED  = 3'd4;

    localparam [3:0] PASS_FRAGMENT    = 4'd1;
    localparam [3:0] OVERLAP          = 4'd2;
    localparam [3:0] DUPLICATE        = 4'd3;
    localparam [3:0] TOO_LONG         = 4'd4;
    localparam [3:0] TOO_MANY_RANGES  = 4'd5;
    localparam [3:0] EXPIRED          = 4'd6;
    localparam [3:0] DATAGRAM_DROPPED = 4'd7;

    integer i;

    // input registers; a new datagram starts from an empty body
    reg  [2:0]   in_state;
    reg          in_seen;
    reg  [3:0]   in_count;
    reg  [31:0]  in_created;
    reg  [16:0]  in_last_end;
    reg  [3:0]   in_first_ihl;
    reg  [7:0]   in_fragments;
    reg  [207:0] in_ranges;
    reg  [101:0] in_key;
    reg  [12:0]  in_start;
    reg  [16:0]  in_end;
    reg  [13:0]  in_end_units;
    reg  [3:0]   in_ihl;
    reg          in_last;

    always @(posedge clock) begin
        in_state     <= fresh ? STATE_OPEN : state;
        in_seen      <= record[0] && !fresh;
        in_count     <= fresh ? 4'd0 : record[4:1];
        in_created   <= fresh ? tick : record[397:366];
        in_last_end  <= fresh ? 17'd0 : record[21:5];
        in_first_ihl <= fresh ? 4'd0 : record[25:22];
        in_fragments <= fresh ? 8'd0 : record[33:26];
        in_ranges    <= fresh ? 208'd0 : record[255:48];
        in_key       <= key;
        in_start     <= start;
        in_end       <= end_bytes;
        in_end_units <= end_bytes[16:3] + {13'd0, |end_bytes[2:0]};
        in_ihl       <= ihl;
        in_last      <= last;
    end

    assign held_key   = in_key;
    assign held_start = in_start;

    // stage 1: byte tests, and the start and end comparisons
    wire [13:0] end_units      = in_end_units;
    wire [17:0] header_end     = {1'b0, in_end} + {12'd0, in_ihl, 2'b00};

    reg  [7:0] range_valid;
    reg  [7:0] start_below_start;
    reg  [7:0] start_inside_end;
    reg  [7:0] end_at_start;
    reg  [7:0] end_below_start;
    reg  [7:0] end_past_bytes;
    reg  [7:0] end_covered;
    reg  [7:0] start_before_end;
    reg  [7:0] start_at_end;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            end_covered[i]       = {1'b0, in_ranges[26*i+13 +: 13]} >= end_units;
            start_before_end[i]  = {1'b0, in_ranges[26*i +: 13]} < end_units;
            start_at_end[i]      = {1'b0, in_ranges[26*i +: 13]} == end_units;
            range_valid[i]       = i < in_count;
            start_below_start[i] = in_ranges[26*i +: 13] <= in_start;
            start_inside_end[i]  = in_start < in_ranges[26*i+13 +: 13];
            end_at_start[i]      = in_ranges[26*i+13 +: 13] == in_start;
            end_below_start[i]   = in_ranges[26*i+13 +: 13] < in_start;
            end_past_bytes[i]    = {1'b0, in_ranges[26*i+13 +: 13], 3'b000} > in_end;
        end
    end

    reg  [12:0]  one_end_units;
    reg          one_too_long;
    reg          one_end_past_last;
    reg          one_end_differs;
    reg  [7:0]   one_range_valid;
    reg  [7:0]   one_contains_start;
    reg  [7:0]   one_start_inside;
    reg  [7:0]   one_end_at_start;
    reg  [7:0]   one_below;
    reg  [7:0]   one_end_past_bytes;
    reg  [7:0]   one_end_covered;
    reg  [7:0]   one_start_before_end;
    reg  [7:0]   one_start_at_end;
    reg  [2:0]   one_state;
    reg          one_seen;
    reg  [3:0]   one_count;
    reg  [101:0] one_key;
    reg  [31:0]  one_created;
    reg  [16:0]  one_last_end;
    reg  [3:0]   one_first_ihl;
    reg  [7:0]   one_fragments;
    reg  [207:0] one_ranges;
    reg  [12:0]  one_start;
    reg  [16:0]  one_end;
    reg  [3:0]   one_ihl;
    reg          one_last;

    always @(posedge clock) begin
        one_end_units      <= end_units[12:0];
        one_too_long       <= header_end > 18'd65535;
        one_end_past_last  <= in_end > in_last_end;
        one_end_differs    <= in_end != in_last_end;
        one_range_valid    <= range_valid;
        one_contains_start <= range_valid & start_below_start;
        one_start_inside   <= range_valid & start_inside_end;
        one_end_at_start   <= range_valid & end_at_start;
        one_below          <= range_valid & end_below_start;
        one_end_past_bytes <= end_past_bytes;
        one_end_covered    <= end_covered;
        one_start_before_end <= start_before_end;
        one_start_at_end   <= start_at_end;
        one_state          <= in_state;
        one_seen           <= in_seen;
        one_count          <= in_count;
        one_key            <= in_key;
        one_created        <= in_created;
        one_last_end       <= in_last_end;
        one_first_ihl      <= in_first_ihl;
        one_fragments      <= in_fragments;
        one_ranges         <= in_ranges;
        one_start          <= in_start;
        one_end            <= in_end;
        one_ihl            <= in_ihl;
        one_last           <= in_last;
    end

    // stage 2: rule 2 and the joins

    reg        highest_past_bytes;

    always @(*) begin
        case (one_count)
            4'd1:    highest_past_bytes = one_end_past_bytes[0];
            4'd2:    highest_past_bytes = one_end_past_bytes[1];
            4'd3:    highest_past_bytes = one_end_past_bytes[2];
            4'd4:    highest_past_bytes = one_end_past_bytes[3];
            4'd5:    highest_past_bytes = one_end_past_bytes[4];
            4'd6:    highest_past_bytes = one_end_past_bytes[5];
            4'd7:    highest_past_bytes = one_end_past_bytes[6];
            4'd8:    highest_past_bytes = one_end_past_bytes[7];
            default: highest_past_bytes = 1'b0;
        endcase
    end

    wire        end_contradicts = (one_seen && one_end_past_last)
                               || (one_seen && one_last && one_end_differs)
                               || (!one_seen && one_last && highest_past_bytes);
    // the flags that decide whether the fragment is applied are reduced
    // here, so the merge's selects are a few gates from registers
    wire [7:0] duplicate_next = one_contains_start & one_end_covered;
    wire [7:0] overlap_next   = one_start_inside & one_start_before_end;

    wire [16:0] last_end_next   = one_last ? one_end : one_last_end;
    wire [13:0] last_units_next = last_end_next[16:3] + {13'd0, |last_end_next[2:0]};
    wire [7:0]  fragments_next  = (one_fragments == 8'd255) ? 8'd255 : one_fragments + 8'd1;

    reg          two_too_long;
    reg          two_end_contradicts;
    reg          two_duplicate;
    reg          two_overlap;
    reg          two_open;
    reg          two_fits;
    reg  [3:0]   two_count_next;
    reg  [7:0]   two_below;
    reg          two_joins_left;
    reg          two_joins_right;
    reg          two_joined_start_zero;
    reg  [12:0]  two_joined_start;
    reg  [12:0]  two_joined_end;
    reg  [13:0]  two_last_units;
    reg  [16:0]  two_last_end;
    reg  [7:0]   two_fragments_next;
    reg  [2:0]   two_state;
    reg          two_seen;
    reg  [3:0]   two_count;
    reg  [101:0] two_key;
    reg  [31:0]  two_created;
    reg  [16:0]  two_stored_last_end;
    reg  [3:0]   two_first_ihl;
    reg  [7:0]   two_fragments;
    reg  [207:0] two_ranges;
    reg  [12:0]  two_start;
    reg  [3:0]   two_ihl;
    reg          two_last;

    // joins are settled here so the merge only shifts and compares
    wire [7:0]  join_right_next = one_range_valid & one_start_at_end;
    wire [3:0]  joined_count    = one_count + 4'd1 - {3'd0, |one_end_at_start} - {3'd0, |join_right_next};
    reg  [7:0]  range_start_zero;
    reg  [12:0] join_left_start;
    reg  [12:0] join_right_end;

    // ranges are disjoint, so at most one joins on each side
    always @(*) begin : joins
        integer r;

        join_left_start = 13'd0;
        join_right_end  = 13'd0;
        for (r = 0; r < 8; r = r + 1) begin
            range_start_zero[r] = one_ranges[26*r +: 13] == 13'd0;
            join_left_start     = join_left_start | (one_end_at_start[r] ? one_ranges[26*r +: 13] : 13'd0);
            join_right_end      = join_right_end | (join_right_next[r] ? one_ranges[26*r+13 +: 13] : 13'd0);
        end
    end

    always @(posedge clock) begin
        two_joins_left        <= |one_end_at_start;
        two_joins_right       <= |join_right_next;
        two_joined_start_zero <= (|one_end_at_start) ? |(one_end_at_start & range_start_zero) : one_start == 13'd0;
        two_joined_start      <= (|one_end_at_start) ? join_left_start : one_start;
        two_joined_end        <= (|join_right_next) ? join_right_end : one_end_units[12:0];
    end

    always @(posedge clock) begin
        two_too_long        <= one_too_long;
        two_end_contradicts <= end_contradicts;
        two_duplicate       <= |duplicate_next;
        two_overlap         <= |overlap_next;
        two_open            <= one_state == STATE_OPEN && !one_too_long;
        two_fits            <= joined_count <= 4'd8;
        two_count_next      <= joined_count;
        two_below           <= one_below;
        two_last_units      <= last_units_next;
        two_last_end        <= last_end_next;
        two_fragments_next  <= fragments_next;
        two_state           <= one_state;
        two_seen            <= one_seen;
        two_count           <= one_count;
        two_key             <= one_key;
        two_created         <= one_created;
        two_stored_last_end <= one_last_end;
        two_first_ihl       <= one_first_ihl;
        two_fragments       <= one_fragments;
        two_ranges          <= one_ranges;
        two_start           <= one_start;
        two_ihl             <= one_ihl;
        two_last            <= one_last;
    end

    // stage 3: merge
    wire        join_left  = two_joins_left;
    wire        join_right = two_joins_right;
    wire [3:0]  count_next = two_count_next;

    // rules 1 to 6
    reg [3:0] apply_reason;

    always @(*) begin
        if (two_too_long)
            apply_reason = TOO_LONG;
        else if (two_end_contradicts)
            apply_reason = OVERLAP;
        else if (two_duplicate)
            apply_reason = DUPLICATE;
        else if (two_overlap)
            apply_reason = OVERLAP;
        else if (count_next > 4'd8)
            apply_reason = TOO_MANY_RANGES;
        else
            apply_reason = PASS_FRAGMENT;
    end

    wire complete_next = count_next == 4'd1 && two_joined_start_zero
                      && {1'b0, two_joined_end} == two_last_units && (two_seen || two_last);

    // the record is settled here: an applied fragment takes the merged
    // fields, anything else keeps the stored ones
    wire pass = two_open && two_fits && !two_end_contradicts && !two_duplicate && !two_overlap;

`ifndef SYNTHESIS
    // the registers hold a datagram's fields from the third edge on
    integer edges;

    initial edges = 0;

    always @(posedge clock)
        if (edges < 3)
            edges <= edges + 1;

    always @(posedge clock) if (edges >= 3) begin
        if (pass != (two_state == STATE_OPEN && !two_too_long && !two_end_contradicts
                     && !two_duplicate && !two_overlap && count_next <= 4'd8))
            $fatal(1, "context_update: pass flag differs from its terms");
        if (count_next != two_count + 4'd1 - {3'd0, join_left} - {3'd0, join_right})
            $fatal(1, "context_update: range count registered early differs");
    end
`endif

    wire [12:0]  joined_start = two_joined_start;
    wire [12:0]  joined_end   = two_joined_end;
    reg  [207:0] merged;
    reg  [25:0]  shifted;

    // a fragment that is not applied keeps every range where it is
    wire [7:0]   below       = pass ? two_below : 8'hff;
    wire [259:0] padded      = {26'd0, two_ranges, 26'd0};
    wire [7:0]   below_prior = {below[6:0], 1'b1};

    always @(*) begin
        // entries above the new range move by the number of joins less one
        for (i = 0; i < 8; i = i + 1) begin
            if (join_left && join_right)
                shifted = padded[26*(i+2) +: 26];
            else if (join_left || join_right)
                shifted = padded[26*(i+1) +: 26];
            else
                shifted = padded[26*i +: 26];

            if (below[i])
                merged[26*i +: 26] = two_ranges[26*i +: 26];
            else if (below_prior[i])
                merged[26*i +: 26] = {joined_end, joined_start};
            else if (i < count_next)
                merged[26*i +: 26] = shifted;
            else
                merged[26*i +: 26] = 26'd0;
        end
    end

    reg  [2:0]   three_state;
    reg  [3:0]   three_reason;
    reg          three_changed;
    reg          three_seen;
    reg  [3:0]   three_count;
    reg  [101:0] three_key;
    reg  [31:0]  three_created;
    reg  [16:0]  three_last_end;
    reg  [3:0]   three_first_ihl;
    reg  [7:0]   three_fragments;
    reg  [207:0] three_ranges;

    always @(posedge clock) begin
        if (pass)
            three_state <= complete_next ? STATE_COMPLETE : STATE_OPEN;
        else if (two_state == STATE_OPEN && apply_reason != DUPLICATE)
            three_state <= STATE_DROPPED;
        else
            three_state <= two_state;

        if (two_state == STATE_OPEN)
            three_reason <= apply_reason;
        else if (two_state == STATE_EXPIRED)
            three_reason <= EXPIRED;
        else
            three_reason <= DATAGRAM_DROPPED;
        three_changed <= two_state == STATE_OPEN && apply_reason != DUPLICATE;

        three_key       <= two_key;
        three_created   <= two_created;
        three_seen      <= pass ? two_seen || two_last : two_seen;
        three_count     <= pass ? count_next : two_count;
        three_last_end  <= pass ? two_last_end : two_stored_last_end;
        three_first_ihl <= (pass && two_start == 13'd0) ? two_ihl : two_first_ihl;
        three_fragments <= pass ? two_fragments_next : two_fragments;
        three_ranges    <= merged;
    end

    // stage 4: the written record and reason
    always @(posedge clock) begin
        result  <= {114'd0, three_created, three_key, 5'd0, three_state, three_ranges, 14'd0, three_fragments,
                    three_first_ihl, three_last_end, three_count, three_seen};
        reason  <= three_reason;
        changed <= three_changed;
    end

endmodule

`default_nettype wire
