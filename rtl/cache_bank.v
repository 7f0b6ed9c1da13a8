`default_nettype none

module cache_bank (
    input  wire         clock,
    input  wire         reset,

    input  wire [3:0]   head_valid,
    input  wire [171:0] head_fields,
    output wire [3:0]   head_pop,
    output wire [1:0]   payload_port,
    input  wire [176:0] head_payload,

    input  wire [15:0]  timeout,
    input  wire         policy_evict,
    input  wire         bypass_drop,
    input  wire [4:0]   table_bits,
    input  wire [15:0]  scan_interval,
    input  wire [3:0]   clear_start,
    input  wire [31:0]  tick,

    output wire         verdict_valid,
    input  wire         verdict_ready,
    output wire [13:0]  verdict,
    output reg  [2:0]   event_expired,
    output reg          event_evicted,
    output reg          event_takeover,

    output reg          commit_valid,
    output reg  [1:0]   commit_port,
    output reg  [7:0]   commit_hold_slot,

    output wire         command_valid,
    input  wire         command_ready,
    output wire [1:0]   command_op,
    output wire [1:0]   command_halves,
    output wire [19:0]  command_slot,
    output wire         write_data_valid,
    input  wire         write_data_ready,
    output wire [31:0]  write_data,
    input  wire         read_data_valid,
    output wire         read_data_ready,
    input  wire [31:0]  read_data,
    input  wire         read_data_last,

    input  wire         channel_ready,
    output wire         tracking,
    output wire         clearing
);

    genvar j;

    localparam [1:0] OP_READ  = 2'd0;
    localparam [1:0] OP_WRITE = 2'd1;
    localparam [1:0] OP_ZERO  = 2'd2;

    localparam [1:0] HALF_BODY = 2'b01;
    localparam [1:0] HALF_HEAD = 2'b10;
    localparam [1:0] HALF_BOTH = 2'b11;

    localparam [1:0] KIND_OFFER  = 2'd0;
    localparam [1:0] KIND_FILL   = 2'd1;
    localparam [1:0] KIND_REPLAY = 2'd2;

    localparam [2:0] TARGET_VISIT     = 3'd0;
    localparam [2:0] TARGET_MATCH     = 3'd1;
    localparam [2:0] TARGET_CANDIDATE = 3'd2;
    localparam [2:0] TARGET_NEW       = 3'd3;
    localparam [2:0] TARGET_FULL      = 3'd4;

    localparam [2:0] DECIDE_REFUSE    = 3'd0;
    localparam [2:0] DECIDE_APPEND    = 3'd1;
    localparam [2:0] DECIDE_HEAD_FILL = 3'd2;
    localparam [2:0] DECIDE_LINE_FILL = 3'd3;
    localparam [2:0] DECIDE_APPLY     = 3'd4;
    localparam [2:0] DECIDE_NEW       = 3'd5;
    localparam [2:0] DECIDE_HEAD      = 3'd6;
    localparam [2:0] DECIDE_PASS      = 3'd7;

    // bit 2 marks a busy entry
    localparam [2:0] ENTRY_UNUSED       = 3'b000;
    localparam [2:0] ENTRY_CLAIMED      = 3'b100;
    localparam [2:0] ENTRY_HEAD_FILLING = 3'b101;
    localparam [2:0] ENTRY_LINE_FILLING = 3'b110;
    localparam [2:0] ENTRY_REPLAYING    = 3'b111;

    localparam [1:0] BUFFER_IDLE    = 2'd0;
    localparam [1:0] BUFFER_CLAIMED = 2'd1;
    localparam [1:0] BUFFER_LOADED  = 2'd2;
    localparam [1:0] BUFFER_PUSHING = 2'd3;

    localparam [2:0] STATE_FREE     = 3'd0;
    localparam [2:0] STATE_OPEN     = 3'd1;
    localparam [2:0] STATE_COMPLETE = 3'd2;
    localparam [2:0] STATE_DROPPED  = 3'd3;
    localparam [2:0] STATE_EXPIRED  = 3'd4;

    localparam [3:0] EXPIRED          = 4'd6;
    localparam [3:0] DATAGRAM_DROPPED = 4'd7;
    localparam [3:0] TABLE_FULL       = 4'd8;
    localparam [3:0] BYPASS_PASS      = 4'd10;
    localparam [3:0] BYPASS_DROP      = 4'd11;

    localparam [2:0] SOURCE_SCANNER = 3'd4;

    localparam QUEUE_DEPTH   = 4;
    localparam VERDICT_DEPTH = 16;

    // stages after the grant: 1 tag read, 2 compare, 3 head read, 5 ages,
    // 7 way choice, 8 the chosen way's fields and line read, 9 decision and
    // into the rules, 14 write back
    localparam STAGES = 14;

    // fields of an operation, carried through every stage
    localparam M_VALID        = 0;
    localparam M_KIND         = 1;
    localparam M_SOURCE       = 3;
    localparam M_VISIT        = 6;
    localparam M_SET          = 7;
    localparam M_ENTRY        = 25;
    localparam M_HOLD         = 29;
    localparam M_PORT         = 37;
    localparam M_PRINT        = 39;
    localparam M_BUSY         = 54;
    localparam M_QUEUE_FULL   = 55;
    localparam M_HEAD_PINS    = 56;
    localparam M_LINE_PINS    = 60;
    localparam M_HEAD_HIT     = 64;
    localparam M_HEAD_WAY     = 65;
    localparam M_HEAD_FOUND   = 67;
    localparam M_HEAD_VALID   = 68;
    localparam M_HEAD_DIRTY   = 69;
    localparam M_LINE_HITS    = 70;
    localparam M_LINE_WAYS    = 74;
    localparam M_VICTIM       = 82;
    localparam M_VICTIM_FOUND = 84;
    localparam M_VICTIM_VALID = 85;
    localparam M_VICTIM_DIRTY = 86;
    localparam M_VICTIM_RECORD = 87;
    localparam M_TICK         = 89;
    localparam M_TIMEOUT      = 108;
    localparam M_EVICT        = 124;
    localparam M_TARGET       = 125;
    localparam M_WAY          = 128;
    localparam M_EFFECTIVE    = 130;
    localparam M_STORED       = 133;
    localparam M_CHANGE       = 136;
    localparam M_EXPIRIES     = 137;
    localparam M_EVICTION     = 140;
    localparam M_TAKEOVER     = 141;
    localparam M_LINE_HIT     = 142;
    localparam M_LINE_AT      = 143;
    localparam M_PAST         = 145;
    localparam M_DOUBLE       = 149;
    localparam M_DECISION     = 153;
    localparam M_SAME         = 156;
    localparam M_WANT         = 157;
    localparam M_NEED_ENTRY   = 160;
    localparam M_NEED_ONE     = 161;
    localparam M_NEED_TWO     = 162;
    localparam M_NEED_BUFFER  = 163;
    localparam M_HEAD_EARLY   = 164;
    localparam M_TAGS_EARLY   = 165;
    localparam M_SLOT         = 166;
    localparam M_CHOSEN       = 170;
    localparam M_STATES       = 174;
    localparam M_EXPIRING     = 186;
    localparam M_CHANGING     = 190;
    localparam META           = 194;

    // a request without its set, as the crossbar keeps it
    localparam PAYLOAD = 177;

    // a set's lookup fields: way 0 state, key and created, then the directory
    localparam HEAD      = 248;
    localparam DIRECTORY = 137;

    // head tags: pointer, then valid, dirty and tag of each way
    localparam HEAD_TAGS = 54;
    // line tags: pointer, then valid, dirty and {set[17:7], way} of each way
    localparam LINE_TAGS = 62;

    // field positions of a directory entry
    function integer print_at;
        input integer way;
        begin
            print_at = DIRECTORY + 37 * (way - 1);
        end
    endfunction

    function [11:0] states_of;
        // verilator lint_off UNUSEDSIGNAL
        input [HEAD-1:0] entry;
        // verilator lint_on UNUSEDSIGNAL
        begin
            states_of = {entry[DIRECTORY + 89 +: 3], entry[DIRECTORY + 52 +: 3], entry[DIRECTORY + 15 +: 3],
                         entry[2:0]};
        end
    endfunction

    function [HEAD-1:0] with_states;
        input [HEAD-1:0] entry;
        input [11:0]     states;
        begin
            with_states = entry;
            with_states[2:0]                 = states[2:0];
            with_states[DIRECTORY + 15 +: 3] = states[5:3];
            with_states[DIRECTORY + 52 +: 3] = states[8:6];
            with_states[DIRECTORY + 89 +: 3] = states[11:9];
        end
    endfunction

    function [HEAD-1:0] with_state;
        input [HEAD-1:0] entry;
        input [1:0]      way;
        input [2:0]      state;
        begin
            with_state = entry;
            case (way)
                2'd0:    with_state[2:0] = state;
                2'd1:    with_state[DIRECTORY + 15 +: 3] = state;
                2'd2:    with_state[DIRECTORY + 52 +: 3] = state;
                default: with_state[DIRECTORY + 89 +: 3] = state;
            endcase
        end
    endfunction

    // record words 8-15 and the head entry; reserved bits are zero
    function [255:0] upper_half;
        input [HEAD-1:0] entry;
        begin
            upper_half = {1'b0, entry[247:137], 2'b00, entry[136:105], entry[104:3], 5'd0, entry[2:0]};
        end
    endfunction

    function [HEAD-1:0] head_entry;
        // verilator lint_off UNUSEDSIGNAL
        input [255:0] upper;
        // verilator lint_on UNUSEDSIGNAL
        begin
            head_entry = {upper[254:144], upper[141:110], upper[109:8], upper[2:0]};
        end
    endfunction

    function [1:0] encode;
        // verilator lint_off UNUSEDSIGNAL
        input [3:0] one_hot;
        // verilator lint_on UNUSEDSIGNAL
        begin
            encode = {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
        end
    endfunction

    // lowest set bit of sixteen, 0 for none, through the carry chain
    // rather than a chain of sixteen priority muxes
    function [3:0] first_index;
        input [15:0] bits;
        reg   [15:0] one_hot;
        begin
            one_hot     = bits & (~bits + 16'd1);
            first_index = {|one_hot[15:8], |{one_hot[15:12], one_hot[7:4]},
                           |{one_hot[15:14], one_hot[11:10], one_hot[7:6], one_hot[3:2]},
                           |(one_hot & 16'haaaa)};
        end
    endfunction

    function [3:0] lowest;
        input [3:0] members;
        begin
            lowest = members & ~{members[2:0], 1'b0} & ~{members[1:0], 2'b0} & ~{members[0], 3'b0};
        end
    endfunction

    // the member of greatest age, the lowest way on a tie; older holds
    // "way i at least as old as way j" for (i, j) = 01, 02, 03, 12, 13, 23
    function [3:0] oldest;
        input [3:0] members;
        input [5:0] older;
        begin
            oldest[0] = members[0] && (!members[1] || older[0]) && (!members[2] || older[1])
                     && (!members[3] || older[2]);
            oldest[1] = members[1] && (!members[0] || !older[0]) && (!members[2] || older[3])
                     && (!members[3] || older[4]);
            oldest[2] = members[2] && (!members[0] || !older[1]) && (!members[1] || !older[3])
                     && (!members[3] || older[5]);
            oldest[3] = members[3] && (!members[0] || !older[2]) && (!members[1] || !older[4])
                     && (!members[2] || !older[5]);
        end
    endfunction

    // the first way after the pointer that is not pinned, the pointer's own way last
    function [3:0] after_pointer;
        input [3:0] pinned;
        input [1:0] pointer;
        integer k;
        reg [1:0] way;
        begin
            after_pointer = 4'b0000;
            for (k = 4; k >= 1; k = k - 1) begin
                way = pointer + k[1:0];
                if (!pinned[way])
                    after_pointer = 4'b0001 << way;
            end
        end
    endfunction

    function [1:0] halves_of;
        input [1:0] way;
        begin
            halves_of = (way == 2'd0) ? HALF_BODY : HALF_BOTH;
        end
    endfunction

    // clear and tracking
    // The channel's ready is registered here, since it comes from the SDRAM
    // controller's crossing at the chip edge. The channel closes its own
    // handshakes in the cycle it drops ready, so the bank reacts a cycle
    // later without any transfer in between. The clear pulse and the
    // registered ready come in four copies, one for each group of their
    // consumers (pipeline valid bits, decision and write stages, command
    // queue, clear and grant), because a single pair spread over the whole
    // bank set the core clock.
    //
    // The clear pulse is registered here too, so a clear acts a cycle after
    // it arrives, and the last stage learns a cycle ahead whether a trigger
    // will cancel it: its cases are decoded in stage 13 from the pulse and
    // the channel's ready as they arrive.
    localparam GROUP_STAGES = 0, GROUP_DECIDE = 1, GROUP_QUEUE = 2, GROUP_CLEAR = 3;

    reg  [3:0] channel_up;
    reg  [3:0] clear_seen;
    genvar group;

    generate
        for (group = 0; group < 4; group = group + 1) begin : up_copy
            (* keep *) always @(posedge clock)
                channel_up[group] <= channel_ready && !reset;
            (* keep *) always @(posedge clock)
                clear_seen[group] <= clear_start[group] && !reset;
        end
    endgenerate

    wire       trigger_ahead = clear_start[GROUP_DECIDE] || !channel_ready || reset;
    wire [3:0] trigger_copy  = clear_seen | ~channel_up;
    wire       trigger       = trigger_copy[GROUP_CLEAR];
    wire       trigger_stage = trigger_copy[GROUP_STAGES];
    wire       trigger_w     = trigger_copy[GROUP_DECIDE];
    wire       trigger_queue = trigger_copy[GROUP_QUEUE];
    wire       queue_up      = channel_up[GROUP_QUEUE];

`ifndef SYNTHESIS
    always @(posedge clock)
        if (reset === 1'b0 && ((clear_seen != 4'd0 && clear_seen != 4'hf)
                               || (channel_up != 4'd0 && channel_up != 4'hf)))
            $fatal(1, "cache_bank: copies of the clear pulse or channel ready differ");
`endif

    reg        cleared;
    reg        flushing;
    reg        sweeping;
    reg  [6:0] sweep_address;
    wire       zeroed;
    reg  [4:0] discard_count;
    wire       discarding = discard_count != 5'd0;

    // tracking leaves the bank from a flip-flop, set from the next values of
    // cleared and channel_up so it keeps their timing
    reg  tracking_flag;
    wire cleared_next = !reset && !trigger
                     && (cleared || (!flushing && !sweeping && zeroed && !discarding));

    // clearing leaves from a flip-flop too
    reg  clearing_flag;

    always @(posedge clock) begin
        tracking_flag <= cleared_next && channel_ready && !reset;
        clearing_flag <= !cleared_next;
    end

`ifndef SYNTHESIS
    // both flags follow cleared from the first reset on
    reg reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clock) begin
        if (reset === 1'b1)
            reset_seen <= 1'b1;
        if (reset === 1'b0 && reset_seen
            && (tracking_flag != (cleared && channel_up[GROUP_CLEAR]) || clearing_flag != !cleared))
            $fatal(1, "cache_bank: tracking or clearing flag differs from cleared and channel_up");
    end
`endif

    assign tracking = tracking_flag;
    assign clearing = clearing_flag;

    // miss status table, one entry per busy table set
    reg  [47:0]  entry_state;
    reg  [287:0] entry_set;
    reg  [31:0]  entry_head_way;
    reg  [63:0]  entry_head_mask;
    reg  [15:0]  entry_line_pinned;
    reg  [31:0]  entry_line_way;
    reg  [63:0]  entry_line_mask;
    reg  [47:0]  entry_differ;
    reg  [31:0]  entry_head;
    reg  [47:0]  entry_count;
    reg  [15:0]  entry_in_pipe;
    reg  [15:0]  entry_busy;
    reg  [15:0]  entry_replaying;
    reg  [15:0]  entry_full;

    always @(*) begin : entry_flags
        integer e;

        for (e = 0; e < 16; e = e + 1) begin
            entry_busy[e]      = entry_state[3*e + 2];
            entry_replaying[e] = entry_state[3*e +: 3] == ENTRY_REPLAYING;
            entry_full[e]      = entry_count[3*e +: 3] == 3'd4;
        end
    end

    // waiters, two rows each, in block RAM: row 0 holds payload bits 107:2,
    // row 1 the key port, payload bits 176:108, the visit flag and the
    // fingerprint. A waiter is written only into a queue position that no
    // replay reads until the writing operation has left the pipeline, since
    // the set interlock keeps the entry's replay out, and a flush reads only
    // while nothing is written. A read of the row being written is therefore
    // never used, and returns its word inverted in simulation so that a use
    // shows.
    (* ram_style = "block", no_rw_check *)
    reg  [105:0] waiter_memory [0:127];
    reg  [6:0]   waiter_read_address;
    reg  [105:0] waiter_read_data;
    reg          waiter_write;
    reg  [6:0]   waiter_write_address;
    reg  [105:0] waiter_write_data;

    always @(posedge clock) begin
        if (waiter_write)
            waiter_memory[waiter_write_address] <= waiter_write_data;
`ifdef SYNTHESIS
        waiter_read_data <= waiter_memory[waiter_read_address];
`else
        if (waiter_write && waiter_write_address == waiter_read_address)
            waiter_read_data <= ~waiter_memory[waiter_read_address];
        else
            waiter_read_data <= waiter_memory[waiter_read_address];
`endif
    end

    // pipeline registers, stage k at offset k - 1
    reg  [META*STAGES-1:0]          meta;
    reg  [HEAD-1:0]                 head_5;
    reg  [11:0]                     states_6;
    reg  [11:0]                     states_7;
    reg  [11:0]                     states_8;
    reg  [11:0]                     states_9;
    reg  [12*6-1:0]                 template_states;
    reg  [HEAD_TAGS-1:0]            head_tags_2;
    reg  [LINE_TAGS-1:0]            line_tags_2;

    wire [META-1:0] meta_1  = meta[0 +: META];
    wire [META-1:0] meta_2  = meta[META*1 +: META];
    wire [META-1:0] meta_5  = meta[META*4 +: META];
    wire [META-1:0] meta_7  = meta[META*6 +: META];
    wire [META-1:0] meta_8  = meta[META*7 +: META];
    wire [META-1:0] meta_9  = meta[META*8 +: META];
    wire [META-1:0] meta_10 = meta[META*9 +: META];
    wire [META-1:0] meta_11 = meta[META*10 +: META];
    wire [META-1:0] meta_12 = meta[META*11 +: META];
    wire [META-1:0] meta_13 = meta[META*12 +: META];
    wire [META-1:0] meta_w  = meta[META*(STAGES-1) +: META];

    // The payload is parked in distributed RAM at the slot its grant took,
    // and each stage that needs part of it reads its own copy, so no
    // payload bus runs along the pipeline. Grants are at least two cycles
    // apart and an operation lives fourteen stages, so a slot is written
    // again only after its operation has left.
    reg  [3:0]   park_slot;
    reg  [18:0]  tick_3;

    (* ram_style = "distributed" *) reg [101:0] park_key [0:15];
    (* ram_style = "distributed" *) reg [168:0] park_rules [0:15];
    (* ram_style = "distributed" *) reg [70:0]  park_upper [0:15];

    wire [101:0]       key_5      = park_key[meta_5[M_SLOT +: 4]];
    wire [168:0]       payload_9  = park_rules[meta_9[M_SLOT +: 4]];
    wire [70:0]        upper_11   = park_upper[meta_11[M_SLOT +: 4]];

    wire [11:0] template_states_w = template_states[12*4 +: 12];

    // set interlock on the set index, against stages 1 to 13, which are
    // stages 2 to 14 of the next cycle
    function set_busy_early;
        input [6:0]             index;
        input [META*STAGES-1:0] stages;
        integer s;
        begin
            set_busy_early = 1'b0;
            for (s = 0; s < STAGES - 1; s = s + 1)
                if (stages[META*s + M_VALID] && stages[META*s + M_SET +: 7] == index)
                    set_busy_early = 1'b1;
        end
    endfunction

    // verdict queue
    reg  [13:0] verdict_memory [0:VERDICT_DEPTH-1];
    reg  [3:0]  verdict_head;
    reg  [3:0]  verdict_tail;
    reg  [4:0]  verdict_count;
    reg  [4:0]  verdicts_in_flight;
    reg         verdict_push;
    reg  [13:0] verdict_push_data;
    reg         verdict_stored;
    reg  [13:0] verdict_stored_data;

    assign verdict_valid = verdict_count != 5'd0;
    assign verdict       = verdict_memory[verdict_head];

    wire verdict_pop   = verdict_valid && verdict_ready;
    wire [4:0] verdicts_held = verdict_count + {4'd0, verdict_stored};
    wire verdict_space = verdicts_held < VERDICT_DEPTH;

    // Room for every operation in flight and the one granted next, judged a
    // cycle early with one entry more. While tracking only a grant raises
    // the sum of held and flying verdicts, by one, and no grant follows a
    // grant, so the registered judgement implies the exact one.
    reg  verdict_room;
    wire [5:0] verdicts_owed = {1'b0, verdicts_held} + {1'b0, verdicts_in_flight};

    always @(posedge clock)
        verdict_room <= !reset && verdicts_owed + 6'd2 < VERDICT_DEPTH;

`ifndef SYNTHESIS
    always @(posedge clock)
        if (reset === 1'b0 && verdict_room && verdicts_owed + 6'd1 >= VERDICT_DEPTH)
            $fatal(1, "cache_bank: verdict room judged early does not hold");
`endif

    // pushes are registered once before they enter the queue
    always @(posedge clock) begin
        verdict_stored      <= verdict_push && !reset;
        verdict_stored_data <= verdict_push_data;
        if (verdict_stored)
            verdict_memory[verdict_tail] <= verdict_stored_data;
        if (reset) begin
            verdict_head  <= 4'd0;
            verdict_tail  <= 4'd0;
            verdict_count <= 5'd0;
        end else begin
            if (verdict_stored)
                verdict_tail <= verdict_tail + 4'd1;
            if (verdict_pop)
                verdict_head <= verdict_head + 4'd1;
            verdict_count <= verdict_count + {4'd0, verdict_stored} - {4'd0, verdict_pop};
        end
    end

    // scanner
    wire        visit_valid;
    wire [17:0] visit_set;
    wire [31:0] visit_tick;
    wire        visit_accepted;
    wire        zero_valid;
    wire [17:0] zero_set;
    wire        zero_accepted;

    scanner wheel (
        .clock          (clock),
        .reset          (reset),
        .table_bits     (table_bits),
        .scan_interval  (scan_interval),
        .tick           (tick),
        .restart        (trigger),
        .tracking       (tracking),
        .visit_valid    (visit_valid),
        .visit_set      (visit_set),
        .visit_tick     (visit_tick),
        .visit_accepted (visit_accepted),
        .zero_valid     (zero_valid),
        .zero_set       (zero_set),
        .zero_accepted  (zero_accepted),
        .zeroed         (zeroed)
    );

    // stage 0: arbiter
    reg  [4:0]  in_pipe;
    reg  [4:0]  round_robin;
    reg  [15:0] replay_turn;
    reg         arrived_valid;
    reg  [3:0]  arrived_entry;
    reg  [17:0] arrived_set;
    reg         replay_pick_valid;
    reg  [3:0]  replay_pick;
    reg         replay_held_valid;
    reg  [3:0]  replay_held;
    reg  [17:0] replay_held_set;
    reg  [1:0]  replay_held_head;
    reg         replay_early_valid;
    reg  [3:0]  replay_early;
    reg  [17:0] replay_early_set;
    reg  [1:0]  replay_early_head;
    reg  [3:0]  replay_candidate;
    reg  [17:0] replay_set;
    reg  [1:0]  replay_head;
    reg         granted_last;

    // A replaying entry is picked in round robin, after the last one
    // granted, from flags registered a cycle earlier, and its fields are
    // registered before the interlock judges it. A stale pick costs
    // nothing, because the candidate is checked again before its grant.
    reg  [15:0] pick_ready;
    reg  [15:0] pick_later;
    reg  [3:0]  pick_next;
    reg         pick_found;

    always @(posedge clock) begin
        pick_ready <= entry_replaying & ~entry_in_pipe;
        pick_later <= entry_replaying & ~entry_in_pipe & replay_turn;
    end

    always @(*) begin : replay_choice
        pick_found = pick_ready != 16'd0;
        pick_next  = (pick_later != 16'd0) ? first_index(pick_later) : first_index(pick_ready);
    end

    reg  [17:0] pick_set;
    reg  [1:0]  pick_head;

    always @(*) begin : picked_fields
        pick_set  = entry_set[18*replay_pick +: 18];
        pick_head = entry_head[2*replay_pick +: 2];
    end

    // Eligibility is judged a cycle ahead against stages 1 to 14, which are
    // stages 2 to 14 and the cycle of the late tag write at the grant. A
    // grant is allowed only after a cycle without one, so stage 1 is empty
    // whenever the judgement is used.
    //
    // The judgement takes two cycles. Each source's set is compared with
    // stages 1 to 13 and the result registered, and the next cycle adds
    // stage 1. A source whose set may have changed in between waits a
    // cycle: a head that has just appeared or whose source has just left
    // the pipeline, a fill that has just arrived. A source stays held
    // through its last stage, so its head or visit has moved on before it
    // is judged again. The bypass pops heads only while not tracking, and
    // no source is judged eligible then.
    reg [6:0] eligible_next;
    reg [6:0] busy_early;
    reg [3:0] head_seen;
    reg [4:0] held_seen;
    reg       arrived_seen;

    always @(posedge clock) begin : interlock_early
        integer k;

        for (k = 0; k < 4; k = k + 1)
            busy_early[k] <= set_busy_early(head_fields[43*k +: 7], meta);
        busy_early[4] <= set_busy_early(visit_set[6:0], meta);
        busy_early[5] <= set_busy_early(arrived_set[6:0], meta);
        busy_early[6] <= set_busy_early(replay_held_set[6:0], meta);
        head_seen     <= head_valid;
        held_seen     <= in_pipe;
        arrived_seen  <= arrived_valid;
    end

    // the stage is an argument, so that the always block below is
    // sensitive to it in simulation
    function in_stage_1;
        input [6:0]      index;
        input [META-1:0] stage;
        begin
            in_stage_1 = stage[M_VALID] && stage[M_SET +: 7] == index;
        end
    endfunction

    always @(*) begin : eligibility
        integer k;

        for (k = 0; k < 4; k = k + 1)
            eligible_next[k] = tracking && head_valid[k] && head_seen[k] && !in_pipe[k] && !held_seen[k]
                            && !busy_early[k] && !in_stage_1(head_fields[43*k +: 7], meta_1);
        eligible_next[4] = tracking && visit_valid && !in_pipe[4] && !held_seen[4]
                        && !busy_early[4] && !in_stage_1(visit_set[6:0], meta_1);
        eligible_next[5] = arrived_valid && arrived_seen && !busy_early[5] && !in_stage_1(arrived_set[6:0], meta_1);
        eligible_next[6] = replay_early_valid && !busy_early[6] && !in_stage_1(replay_early_set[6:0], meta_1);
    end

`ifndef SYNTHESIS
    // the two-step judgement against the one-step form it replaces
    function set_busy;
        input [6:0]             index;
        input [META*STAGES-1:0] stages;
        integer s;
        begin
            set_busy = 1'b0;
            for (s = 0; s < STAGES; s = s + 1)
                if (stages[META*s + M_VALID] && stages[META*s + M_SET +: 7] == index)
                    set_busy = 1'b1;
        end
    endfunction

    always @(posedge clock) begin : interlock_check
        integer k;

        for (k = 0; k < 4; k = k + 1)
            if (reset === 1'b0 && eligible_next[k] && set_busy(head_fields[43*k +: 7], meta))
                $fatal(1, "cache_bank: port %0d judged eligible on a busy set", k);
        if (reset === 1'b0 && ((eligible_next[4] && set_busy(visit_set[6:0], meta))
                               || (eligible_next[5] && set_busy(arrived_set[6:0], meta))
                               || (eligible_next[6] && set_busy(replay_early_set[6:0], meta))))
            $fatal(1, "cache_bank: a visit, fill or replay judged eligible on a busy set");
    end
`endif

    // The source is chosen a cycle ahead, from the same eligibility and the
    // next values of the replay check and the verdict room. Only a grant
    // changes the round robin, and no grant follows a grant. A fill or head
    // that arrives meanwhile waits a cycle. The replay candidate is checked
    // again a cycle before its grant: only a grant can put its entry in the
    // pipeline meanwhile.
    reg  [6:0]  grant_select;
    wire        replay_live_next  = replay_early_valid
                                 && |(entry_replaying & ~entry_in_pipe & (16'd1 << replay_early));

    reg  [4:0]  offer_wanted;

    always @(*) begin : offers
        integer k;

        for (k = 0; k < 4; k = k + 1)
            offer_wanted[k] = eligible_next[k] && head_valid[k] && verdict_room;
        offer_wanted[4] = eligible_next[4] && visit_valid;
    end

    // one-hot choice, so the tag address is a plain and-or of the sources.
    // The round robin keeps the sources after the last grant as a mask, and
    // the lowest ready source in the mask goes first. A trigger cancels a
    // grant of its own cycle, since it clears every valid bit at that edge.
    wire [4:0]  offer_later  = offer_wanted & round_robin;
    wire [4:0]  offer_pool   = (offer_later != 5'd0) ? offer_later : offer_wanted;
    wire [4:0]  offer_choice = offer_pool & ~{offer_pool[3:0], 1'b0} & ~{offer_pool[2:0], 2'b0}
                             & ~{offer_pool[1:0], 3'b0} & ~{offer_pool[0], 4'b0};
    wire [6:0]  select_next  = eligible_next[5] ? 7'b0100000
                             : (eligible_next[6] && replay_live_next && verdict_room) ? 7'b1000000
                             : {2'b00, offer_choice};

    wire grant_enable = tracking && !granted_last;
    wire fill_ready   = grant_enable && grant_select[5];
    wire replay_ready = grant_enable && grant_select[6];
    wire offer_grant  = grant_enable && |grant_select[4:0];

    reg  [META-1:0] source_meta [0:6];
    reg  [META-1:0] grant_meta;

    always @(*) begin : grant_fields
        integer k;

        for (k = 0; k < 7; k = k + 1)
            source_meta[k] = {META{1'b0}};
        for (k = 0; k < 4; k = k + 1) begin
            source_meta[k][M_VALID]       = 1'b1;
            source_meta[k][M_KIND +: 2]   = KIND_OFFER;
            source_meta[k][M_SOURCE +: 3] = k[2:0];
            source_meta[k][M_SET +: 18]   = head_fields[43*k +: 18];
            source_meta[k][M_PORT +: 2]   = head_fields[43*k + 18 +: 2];
            source_meta[k][M_HOLD +: 8]   = head_fields[43*k + 20 +: 8];
            source_meta[k][M_PRINT +: 15] = head_fields[43*k + 28 +: 15];
        end
        source_meta[4][M_VALID]       = 1'b1;
        source_meta[4][M_KIND +: 2]   = KIND_OFFER;
        source_meta[4][M_SOURCE +: 3] = SOURCE_SCANNER;
        source_meta[4][M_VISIT]       = 1'b1;
        source_meta[4][M_SET +: 18]   = visit_set;
        source_meta[5][M_VALID]       = 1'b1;
        source_meta[5][M_KIND +: 2]   = KIND_FILL;
        source_meta[5][M_SET +: 18]   = arrived_set;
        source_meta[5][M_ENTRY +: 4]  = arrived_entry;
        source_meta[6][M_VALID]       = 1'b1;
        source_meta[6][M_KIND +: 2]   = KIND_REPLAY;
        source_meta[6][M_SET +: 18]   = replay_set;
        source_meta[6][M_ENTRY +: 4]  = replay_candidate;

        grant_meta = {META{1'b0}};
        for (k = 0; k < 7; k = k + 1)
            if (grant_select[k])
                grant_meta = grant_meta | source_meta[k];
        grant_meta[M_VALID]     = grant_enable && grant_select != 7'd0;
        grant_meta[M_SLOT +: 4] = park_slot;
    end

`ifndef SYNTHESIS
    // the tag and waiter read ports serve a grant and, in the next cycle,
    // the second reads, so two grants must never come in consecutive cycles
    always @(posedge clock)
        if (reset === 1'b0 && grant_meta[M_VALID] && meta_1[M_VALID])
            $fatal(1, "cache_bank: grants in consecutive cycles");
`endif

    // heads and the pending visit stay put until the operation leaves the
    // last stage. The crossbar reads the payload of the port named in stage
    // 1 from its block RAM, so the payload is chosen in stage 2. A replay
    // reads its waiter's row 0 in the grant cycle and row 1 a cycle later.
    assign payload_port = meta_1[M_SOURCE +: 2];

    reg  [6:0]   replay_row_address;
    reg  [105:0] waiter_low;

    wire replay_1 = meta_1[M_VALID] && meta_1[M_KIND +: 2] == KIND_REPLAY;

    always @(posedge clock)
        if (replay_1)
            waiter_low <= waiter_read_data;

    // The tags are read again for the write stage, in stage 11 when no
    // grant takes the read port, else in stage 12, which never follows a
    // grant. The interlock keeps every other write off the set meanwhile.
    wire tags_reread_11 = meta_11[M_VALID] && !grant_meta[M_VALID];
    wire tags_reread_12 = meta_12[M_VALID] && !meta_12[M_TAGS_EARLY];
    wire [6:0] tag_read_address = tags_reread_11 ? meta_11[M_SET +: 7]
                                : tags_reread_12 ? meta_12[M_SET +: 7] : grant_meta[M_SET +: 7];

    // tag RAMs
    wire [HEAD_TAGS-1:0] head_tag_read;
    reg                  head_tag_write;
    reg  [6:0]           head_tag_address;
    reg  [HEAD_TAGS-1:0] head_tag_data;
    wire [LINE_TAGS-1:0] line_tag_read;
    reg                  line_tag_write;
    reg  [6:0]           line_tag_address;
    reg  [LINE_TAGS-1:0] line_tag_data;

    // tag writes are registered once too; the interlock covers their cycle
    reg                  head_tag_write_late;
    reg  [6:0]           head_tag_address_late;
    reg  [HEAD_TAGS-1:0] head_tag_data_late;
    reg                  line_tag_write_late;
    reg  [6:0]           line_tag_address_late;
    reg  [LINE_TAGS-1:0] line_tag_data_late;

    always @(posedge clock) begin
        head_tag_write_late   <= head_tag_write;
        head_tag_address_late <= head_tag_address;
        head_tag_data_late    <= head_tag_data;
        line_tag_write_late   <= line_tag_write;
        line_tag_address_late <= line_tag_address;
        line_tag_data_late    <= line_tag_data;
    end

    bank_ram #(.WIDTH(HEAD_TAGS), .ADDRESS_BITS(7)) head_tags (
        .clock         (clock),
        .write_enable  (head_tag_write_late),
        .write_address (head_tag_address_late),
        .write_data    (head_tag_data_late),
        .read_address  (tag_read_address),
        .read_data     (head_tag_read)
    );

    bank_ram #(.WIDTH(LINE_TAGS), .ADDRESS_BITS(7)) line_tags (
        .clock         (clock),
        .write_enable  (line_tag_write_late),
        .write_address (line_tag_address_late),
        .write_data    (line_tag_data_late),
        .read_address  (tag_read_address),
        .read_data     (line_tag_read)
    );

    // stage 1: the set's miss status entry and the ways pinned in its index
    // Entries of an index change only in the decision and write stages of
    // operations on that index, which the interlock keeps out.
    wire [17:0] set_1  = meta_1[M_SET +: 18];
    wire [3:0]  own_1  = meta_1[M_ENTRY +: 4];

    reg  [15:0] index_match;
    reg  [15:0] set_match;
    reg         busy_1;
    reg  [3:0]  found_1;
    reg  [3:0]  head_pins_1;
    reg  [3:0]  line_pins_1;

    always @(*) begin : set_lookup
        integer e;

        found_1     = 4'd0;
        head_pins_1 = 4'd0;
        line_pins_1 = 4'd0;
        for (e = 0; e < 16; e = e + 1) begin
            index_match[e] = entry_busy[e] && entry_set[18*e +: 7] == set_1[6:0];
            set_match[e]   = index_match[e] && entry_set[18*e + 7 +: 11] == set_1[17:7];
            if (set_match[e])
                found_1 = found_1 | e[3:0];
            if (index_match[e])
                head_pins_1 = head_pins_1 | entry_head_mask[4*e +: 4];
            if (index_match[e] && entry_line_pinned[e] && !(replay_1 && own_1 == e[3:0]))
                line_pins_1 = line_pins_1 | entry_line_mask[4*e +: 4];
        end
        busy_1 = |set_match;
    end

    reg [META-1:0] looked_meta;

    always @(*) begin
        looked_meta = meta_1;
        looked_meta[M_BUSY]         = busy_1;
        looked_meta[M_QUEUE_FULL]   = |(set_match & entry_full);
        looked_meta[M_HEAD_PINS +: 4] = head_pins_1;
        looked_meta[M_LINE_PINS +: 4] = line_pins_1;
        if (meta_1[M_KIND +: 2] == KIND_OFFER && busy_1)
            looked_meta[M_ENTRY +: 4] = found_1;
    end

    // stage 2: tag compares
    wire [10:0] tag_2      = meta_2[M_SET + 7 +: 11];
    wire [1:0]  kind_2     = meta_2[M_KIND +: 2];
    wire [2:0]  source_2   = meta_2[M_SOURCE +: 3];
    wire        replay_2   = meta_2[M_VALID] && kind_2 == KIND_REPLAY;

    reg  [3:0]  head_valid_ways;
    reg  [3:0]  head_hits;
    reg  [3:0]  line_valid_ways;
    reg  [3:0]  line_upper_hits;
    reg  [3:0]  line_hits;
    reg  [7:0]  line_ways;

    always @(*) begin : tag_compare
        integer k;
        integer x;
        reg [3:0] owners;

        for (k = 0; k < 4; k = k + 1) begin
            head_valid_ways[k] = head_tags_2[13*k + 12];
            head_hits[k]       = head_valid_ways[k] && head_tags_2[13*k +: 11] == tag_2;
            line_valid_ways[k] = line_tags_2[15*k + 14];
            line_upper_hits[k] = line_valid_ways[k] && line_tags_2[15*k + 2 +: 11] == tag_2;
        end
        for (x = 0; x < 4; x = x + 1) begin
            for (k = 0; k < 4; k = k + 1)
                owners[k] = line_upper_hits[k] && line_tags_2[15*k +: 2] == x[1:0];
            line_hits[x]       = |owners;
            line_ways[2*x +: 2] = encode(owners);
        end
    end

    // the payload, from the crossbar, the waiter or the visit
    reg  [PAYLOAD-1:0] chosen_payload;
    reg                chosen_visit;
    reg  [14:0]        chosen_print;

    always @(*) begin
        chosen_payload = {PAYLOAD{1'b0}};
        chosen_visit   = meta_2[M_VISIT];
        chosen_print   = meta_2[M_PRINT +: 15];
        if (kind_2 == KIND_REPLAY) begin
            chosen_payload = {waiter_read_data[70:2], waiter_low, waiter_read_data[1:0]};
            chosen_visit   = waiter_read_data[71];
            chosen_print   = waiter_read_data[86:72];
        end else if (source_2 == SOURCE_SCANNER)
            chosen_payload[168:137] = visit_tick;
        else if (kind_2 == KIND_OFFER)
            chosen_payload = head_payload;
    end

    reg [META-1:0] compared_meta;

    always @(*) begin
        compared_meta = meta_2;
        compared_meta[M_HEAD_HIT]          = |head_hits;
        compared_meta[M_HEAD_WAY +: 2]     = encode(head_hits);
        compared_meta[M_LINE_HITS +: 4]    = line_hits;
        compared_meta[M_LINE_WAYS +: 8]    = line_ways;
        compared_meta[M_VISIT]             = chosen_visit;
        compared_meta[M_PRINT +: 15]       = chosen_print;
        if (replay_2) begin
            compared_meta[M_HOLD +: 8] = chosen_payload[176:169];
            compared_meta[M_PORT +: 2] = chosen_payload[1:0];
        end
    end

    // the payload is parked as the operation enters stage 3
    always @(posedge clock) begin
        tick_3 <= chosen_payload[137 +: 19];
        if (meta_2[M_VALID]) begin
            park_key[meta_2[M_SLOT +: 4]]   <= chosen_payload[101:0];
            park_rules[meta_2[M_SLOT +: 4]] <= chosen_payload[168:0];
            park_upper[meta_2[M_SLOT +: 4]] <= {chosen_payload[176:108], chosen_payload[1:0]};
        end
    end

    // stage 3: victims, the first invalid way, else the unpinned way after
    // the pointer; a pinned way is always valid. A head miss reads the head
    // store in this stage at way 0, which nothing uses.
    reg  [HEAD_TAGS-1:0] head_tags_3;
    reg  [LINE_TAGS-1:0] line_tags_3;
    reg  [3:0]           head_valid_3;
    reg  [3:0]           head_dirty_3;
    reg  [3:0]           line_valid_3;
    reg  [3:0]           line_dirty_3;

    always @(*) begin : ways_3
        integer k;

        for (k = 0; k < 4; k = k + 1) begin
            head_valid_3[k] = head_tags_3[13*k + 12];
            head_dirty_3[k] = head_tags_3[13*k + 11];
            line_valid_3[k] = line_tags_3[15*k + 14];
            line_dirty_3[k] = line_tags_3[15*k + 13];
        end
    end

    wire [3:0] head_pins   = meta[META*2 + M_HEAD_PINS +: 4];
    wire [3:0] head_choice = !(&head_valid_3) ? lowest(~head_valid_3)
                           : after_pointer(head_pins, head_tags_3[53:52]);
    wire [1:0] head_victim = encode(head_choice);
    wire       head_found  = !(&head_valid_3) || !(&head_pins);
    wire       head_full   = &head_valid_3;

    wire [3:0] line_pins   = meta[META*2 + M_LINE_PINS +: 4];
    wire [3:0] line_choice = !(&line_valid_3) ? lowest(~line_valid_3)
                           : after_pointer(line_pins, line_tags_3[61:60]);
    wire [1:0] line_victim = encode(line_choice);
    wire       line_found  = !(&line_valid_3) || !(&line_pins);
    wire       line_full   = &line_valid_3;

    reg [1:0] line_victim_record;

    always @(*) begin : victim_record
        integer k;

        line_victim_record = 2'd0;
        for (k = 0; k < 4; k = k + 1)
            line_victim_record = line_victim_record | (line_choice[k] ? line_tags_3[15*k +: 2] : 2'd0);
    end

    // stage 3: frames are judged at their arrival tick, visits a tick before their own
    reg [META-1:0] ticked_meta;

    always @(*) begin
        ticked_meta = meta[META*2 +: META];
        ticked_meta[M_TICK +: 19] = tick_3 - {18'd0, meta[META*2 + M_VISIT]};
        if (!meta[META*2 + M_HEAD_HIT])
            ticked_meta[M_HEAD_WAY +: 2] = head_victim;
        ticked_meta[M_HEAD_FOUND]         = head_found;
        ticked_meta[M_HEAD_VALID]         = head_full;
        ticked_meta[M_HEAD_DIRTY]         = head_full && |(head_choice & head_dirty_3);
        ticked_meta[M_VICTIM +: 2]        = line_victim;
        ticked_meta[M_VICTIM_FOUND]       = line_found;
        ticked_meta[M_VICTIM_VALID]       = line_full;
        ticked_meta[M_VICTIM_DIRTY]       = line_full && |(line_choice & line_dirty_3);
        ticked_meta[M_VICTIM_RECORD +: 2] = line_victim_record;
    end

    // stage 3: head store read; stage 4: its data, registered
    wire [HEAD-1:0] head_read_data;
    reg  [8:0]      head_read_address;
    reg             head_write;
    reg  [8:0]      head_write_address;
    reg  [HEAD-1:0] head_write_data;

    // head writes are registered once, like the line writes below
    reg             head_write_late;
    reg  [8:0]      head_write_address_late;
    reg  [HEAD-1:0] head_write_data_late;

    always @(posedge clock) begin
        head_write_late         <= head_write;
        head_write_address_late <= head_write_address;
        head_write_data_late    <= head_write_data;
    end

    bank_ram #(.WIDTH(HEAD), .ADDRESS_BITS(9)) head_store (
        .clock         (clock),
        .write_enable  (head_write_late),
        .write_address (head_write_address_late),
        .write_data    (head_write_data_late),
        .read_address  (head_read_address),
        .read_data     (head_read_data)
    );

    // the head entry is read again for the write stage, in stage 11 when
    // stage 3 is empty, else in stage 12
    wire head_reread_11 = meta_11[M_VALID] && !meta[META*2 + M_VALID];
    wire head_reread_12 = meta_12[M_VALID] && !meta_12[M_HEAD_EARLY];

    always @(*)
        if (head_reread_11)
            head_read_address = {meta_11[M_HEAD_WAY +: 2], meta_11[M_SET +: 7]};
        else if (head_reread_12)
            head_read_address = {meta_12[M_HEAD_WAY +: 2], meta_12[M_SET +: 7]};
        else
            head_read_address = {meta[META*2 + M_HEAD_WAY +: 2], meta[META*2 + M_SET +: 7]};

    reg [META-1:0] early_meta;

    always @(*) begin
        early_meta = meta_11;
        early_meta[M_HEAD_EARLY] = !meta[META*2 + M_VALID];
        early_meta[M_TAGS_EARLY] = !grant_meta[M_VALID];
    end

    reg [HEAD-1:0]      head_again;
    reg [HEAD_TAGS-1:0] head_tags_again;
    reg [LINE_TAGS-1:0] line_tags_again;

    always @(posedge clock) begin
        if ((meta_12[M_VALID] && meta_12[M_HEAD_EARLY]) || (meta_13[M_VALID] && !meta_13[M_HEAD_EARLY]))
            head_again <= head_read_data;
        if ((meta_12[M_VALID] && meta_12[M_TAGS_EARLY]) || (meta_13[M_VALID] && !meta_13[M_TAGS_EARLY])) begin
            head_tags_again <= head_tag_read;
            line_tags_again <= line_tag_read;
        end
    end

    // stage 5: ages, the key of way 0 and the fingerprints of ways 1-3
    reg  [75:0] difference_6;
    reg         key_same_6;
    reg  [3:1]  print_same_6;

    always @(posedge clock) begin : ages
        integer w;

        difference_6[18:0] <= meta_5[M_TICK +: 19] - head_5[105 +: 19];
        for (w = 1; w < 4; w = w + 1) begin
            difference_6[19*w +: 19] <= meta_5[M_TICK +: 19] - head_5[print_at(w) + 18 +: 19];
            print_same_6[w]          <= head_5[print_at(w) +: 15] == meta_5[M_PRINT +: 15];
        end
        key_same_6 <= head_5[104:3] == key_5;
    end

    // timeout and policy are sampled as the operation leaves stage 5
    reg [META-1:0] sampled_meta;

    always @(*) begin
        sampled_meta = meta_5;
        sampled_meta[M_TIMEOUT +: 16] = (timeout == 16'd0) ? 16'd1 : timeout;
        sampled_meta[M_EVICT]         = policy_evict;
    end

    // stage 6: ages against T and 2T, and their order; a negative age is zero
    wire [15:0] timeout_6 = meta[META*5 + M_TIMEOUT +: 16];

    reg  [3:0]  past_7;
    reg  [3:0]  double_7;
    reg  [5:0]  older_7;
    reg         key_same_7;
    reg  [3:1]  print_same_7;
    reg  [71:0] age_6;

    always @(*) begin : clamp
        integer w;

        for (w = 0; w < 4; w = w + 1)
            age_6[18*w +: 18] = difference_6[19*w + 18] ? 18'd0 : difference_6[19*w +: 18];
    end

    always @(posedge clock) begin : age_order
        integer w;

        for (w = 0; w < 4; w = w + 1) begin
            past_7[w]   <= !difference_6[19*w + 18] && difference_6[19*w +: 18] >= {2'b00, timeout_6};
            double_7[w] <= !difference_6[19*w + 18] && difference_6[19*w +: 18] >= {1'b0, timeout_6, 1'b0};
        end
        older_7[0]   <= age_6[0 +: 18] >= age_6[18 +: 18];
        older_7[1]   <= age_6[0 +: 18] >= age_6[36 +: 18];
        older_7[2]   <= age_6[0 +: 18] >= age_6[54 +: 18];
        older_7[3]   <= age_6[18 +: 18] >= age_6[36 +: 18];
        older_7[4]   <= age_6[18 +: 18] >= age_6[54 +: 18];
        older_7[5]   <= age_6[36 +: 18] >= age_6[54 +: 18];
        key_same_7   <= key_same_6;
        print_same_7 <= print_same_6;
    end

    // a replay's mask of candidates already tried, read a stage early; only
    // the replay's own last stage changes it, and the entry stays out of
    // the pipeline meanwhile
    reg [2:0] differ_7;

    always @(posedge clock)
        differ_7 <= (meta[META*5 + M_KIND +: 2] == KIND_REPLAY) ? entry_differ[3*meta[META*5 + M_ENTRY +: 4] +: 3]
                                                                : 3'd0;

    // stage 7: effective states, the match and the way a new datagram takes
    reg  [11:0] effective_7;
    reg  [3:0]  matchable;
    reg  [3:0]  free_class;
    reg  [3:0]  expired_class;
    reg  [3:0]  complete_class;
    reg  [3:0]  expiring;
    reg  [3:0]  changing;
    reg  [3:0]  candidates;
    reg  [2:0]  target;
    reg  [3:0]  chosen;
    reg         eviction;
    reg         takeover;

    always @(*) begin : selection
        integer w;
        reg [2:0] stored;
        reg [2:0] state;

        for (w = 0; w < 4; w = w + 1) begin
            stored = states_7[3*w +: 3];
            state  = stored;
            if (state == STATE_OPEN && past_7[w])
                state = STATE_EXPIRED;
            if (state != STATE_FREE && double_7[w])
                state = STATE_FREE;
            effective_7[3*w +: 3] = state;
            matchable[w]      = state == STATE_OPEN || state == STATE_EXPIRED || state == STATE_DROPPED;
            free_class[w]     = state == STATE_FREE;
            expired_class[w]  = state == STATE_EXPIRED || (state == STATE_DROPPED && past_7[w]);
            complete_class[w] = state == STATE_COMPLETE;
            expiring[w]       = stored == STATE_OPEN && past_7[w];
            changing[w]       = expiring[w] || (stored != STATE_FREE && double_7[w]);
        end
        candidates = {matchable[3:1] & print_same_7 & ~differ_7, 1'b0};

        eviction = 1'b0;
        takeover = 1'b0;
        chosen   = 4'b0001;
        if (meta_7[M_VISIT])
            target = TARGET_VISIT;
        else if (matchable[0] && key_same_7)
            target = TARGET_MATCH;
        else if (candidates != 4'd0) begin
            target = TARGET_CANDIDATE;
            chosen = lowest(candidates);
        end else if (free_class != 4'd0) begin
            target = TARGET_NEW;
            chosen = lowest(free_class);
        end else if (expired_class != 4'd0) begin
            target = TARGET_NEW;
            chosen = oldest(expired_class, older_7);
        end else if (complete_class != 4'd0) begin
            target   = TARGET_NEW;
            chosen   = oldest(complete_class, older_7);
            takeover = 1'b1;
        end else if (meta_7[M_EVICT]) begin
            target   = TARGET_NEW;
            chosen   = oldest(4'b1111, older_7);
            eviction = 1'b1;
        end else
            target = TARGET_FULL;
    end

`ifndef SYNTHESIS
    always @(posedge clock)
        if (reset === 1'b0 && meta_7[M_VALID] && (chosen == 4'd0 || (chosen & (chosen - 4'd1)) != 4'd0))
            $fatal(1, "cache_bank: way choice %b is not one-hot", chosen);
`endif

    reg [META-1:0] chosen_meta;

    always @(*) begin
        chosen_meta = meta_7;
        chosen_meta[M_TARGET +: 3]    = target;
        chosen_meta[M_WAY +: 2]       = encode(chosen);
        chosen_meta[M_CHOSEN +: 4]    = chosen;
        chosen_meta[M_STATES +: 12]   = effective_7;
        chosen_meta[M_EXPIRING +: 4]  = expiring;
        chosen_meta[M_CHANGING +: 4]  = changing;
        chosen_meta[M_EVICTION]       = eviction;
        chosen_meta[M_TAKEOVER]       = takeover;
        chosen_meta[M_PAST +: 4]      = past_7;
        chosen_meta[M_DOUBLE +: 4]    = double_7;
    end

    // stage 8: the chosen way's fields, and the decision as far as it does
    // not depend on the shared tables. chosen is one-hot, so the fields are
    // and-or selected from it rather than through its encoding.
    wire [1:0] kind_8      = meta_8[M_KIND +: 2];
    wire [2:0] target_8    = meta_8[M_TARGET +: 3];
    wire [3:0] chosen_8    = meta_8[M_CHOSEN +: 4];
    wire [3:0] line_hits_8 = meta_8[M_LINE_HITS +: 4];
    wire [7:0] line_ways_8 = meta_8[M_LINE_WAYS +: 8];
    wire       line_hit_8  = |(line_hits_8 & chosen_8);

    reg  [2:0] effective_x;
    reg  [2:0] stored_x;
    reg  [1:0] line_way_8;

    always @(*) begin : chosen_fields
        integer w;

        effective_x = 3'd0;
        stored_x    = 3'd0;
        line_way_8  = 2'd0;
        for (w = 0; w < 4; w = w + 1) begin
            effective_x = effective_x | (meta_8[M_STATES + 3*w +: 3] & {3{chosen_8[w]}});
            stored_x    = stored_x | (states_8[3*w +: 3] & {3{chosen_8[w]}});
            line_way_8  = line_way_8 | (line_ways_8[2*w +: 2] & {2{chosen_8[w]}});
        end
    end

    wire offer_8      = kind_8 == KIND_OFFER;
    wire needs_line_8 = target_8 == TARGET_CANDIDATE || (target_8 == TARGET_MATCH && effective_x == STATE_OPEN);

    reg [2:0] want;
    reg       need_entry;
    reg       need_one;
    reg       need_two;
    reg       need_buffer;

    always @(*) begin
        need_entry  = 1'b0;
        need_one    = 1'b0;
        need_two    = 1'b0;
        need_buffer = 1'b0;
        if (kind_8 == KIND_FILL)
            want = DECIDE_PASS;
        else if (offer_8 && meta_8[M_BUSY])
            want = meta_8[M_QUEUE_FULL] ? DECIDE_REFUSE : DECIDE_APPEND;
        else if (!meta_8[M_HEAD_HIT]) begin
            want        = (offer_8 && meta_8[M_HEAD_FOUND]) ? DECIDE_HEAD_FILL : DECIDE_REFUSE;
            need_entry  = 1'b1;
            need_one    = 1'b1;
            need_two    = meta_8[M_HEAD_DIRTY];
            need_buffer = meta_8[M_HEAD_DIRTY];
        end else if (needs_line_8 && !line_hit_8) begin
            want        = meta_8[M_VICTIM_FOUND] ? DECIDE_LINE_FILL : DECIDE_REFUSE;
            need_entry  = offer_8;
            need_one    = 1'b1;
            need_two    = meta_8[M_VICTIM_DIRTY];
            need_buffer = meta_8[M_VICTIM_DIRTY];
        end else if (target_8 == TARGET_CANDIDATE) begin
            want       = DECIDE_APPLY;
            need_entry = offer_8;
        end else if (needs_line_8)
            want = DECIDE_APPLY;
        else if (target_8 == TARGET_NEW) begin
            want        = (line_hit_8 || meta_8[M_VICTIM_FOUND]) ? DECIDE_NEW : DECIDE_REFUSE;
            need_one    = !line_hit_8 && meta_8[M_VICTIM_DIRTY];
            need_buffer = !line_hit_8 && meta_8[M_VICTIM_DIRTY];
        end else
            want = DECIDE_HEAD;
    end

    wire [3:0] expiring_8 = meta_8[M_EXPIRING +: 4];

    reg [META-1:0] selected_meta;

    always @(*) begin
        selected_meta = meta_8;
        selected_meta[M_WANT +: 3]     = want;
        selected_meta[M_NEED_ENTRY]    = need_entry;
        selected_meta[M_NEED_ONE]      = need_one;
        selected_meta[M_NEED_TWO]      = need_two;
        selected_meta[M_NEED_BUFFER]   = need_buffer;
        selected_meta[M_EFFECTIVE +: 3] = effective_x;
        selected_meta[M_STORED +: 3]    = stored_x;
        selected_meta[M_LINE_HIT]       = line_hit_8;
        selected_meta[M_LINE_AT +: 2]   = line_hit_8 ? line_way_8 : meta_8[M_VICTIM +: 2];
        case (target_8)
            TARGET_VISIT: begin
                selected_meta[M_CHANGE]       = |meta_8[M_CHANGING +: 4];
                selected_meta[M_EXPIRIES +: 3] = {2'b00, expiring_8[0]} + {2'b00, expiring_8[1]}
                                               + {2'b00, expiring_8[2]} + {2'b00, expiring_8[3]};
            end
            TARGET_MATCH, TARGET_CANDIDATE: begin
                selected_meta[M_CHANGE]       = effective_x == STATE_EXPIRED && stored_x == STATE_OPEN;
                selected_meta[M_EXPIRIES +: 3] = {2'b00, effective_x == STATE_EXPIRED && stored_x == STATE_OPEN};
            end
            TARGET_NEW: begin
                selected_meta[M_CHANGE]       = 1'b1;
                selected_meta[M_EXPIRIES +: 3] = {2'b00, |(expiring_8 & chosen_8)};
            end
            default: begin
                selected_meta[M_CHANGE]       = 1'b0;
                selected_meta[M_EXPIRIES +: 3] = 3'd0;
            end
        endcase
    end

    // stage 9: decision, claiming the shared tables in the same cycle
    reg [2:0] queue_count;
    reg [2:0] commands_claimed;
    reg [1:0] buffer_state;

    // the free entry and the command room are registered a cycle ahead and
    // leave out that cycle's claim. This is safe because an operation never
    // reaches this stage in two cycles running, and a claim still blocks the
    // next one in case one does.
    reg        free_found;
    reg [3:0]  free_entry;
    reg [15:0] free_first;
    reg        room_for_one;
    reg        room_for_two;

    wire        valid_9      = meta_9[M_VALID] && !trigger_w;
    wire [2:0]  target_9     = meta_9[M_TARGET +: 3];
    wire [1:0]  way_9        = meta_9[M_WAY +: 2];
    wire [2:0]  want_9       = meta_9[M_WANT +: 3];

    wire resources = (!meta_9[M_NEED_ENTRY] || free_found)
                  && (!meta_9[M_NEED_ONE] || room_for_one)
                  && (!meta_9[M_NEED_TWO] || room_for_two)
                  && (!meta_9[M_NEED_BUFFER] || buffer_state == BUFFER_IDLE);
    wire [2:0] decision = resources ? want_9 : DECIDE_REFUSE;
    wire       granted_9 = valid_9 && resources && want_9 != DECIDE_REFUSE;

    // an offer that may wait takes an entry: a fill, or a candidate whose
    // key may differ from the request's
    wire claim_entry  = granted_9 && meta_9[M_NEED_ENTRY];
    wire claim_buffer = granted_9 && meta_9[M_NEED_BUFFER];
    wire [2:0] commands_claim = !granted_9 ? 3'd0
                              : meta_9[M_NEED_TWO] ? 3'd2 : {2'b00, meta_9[M_NEED_ONE]};

    reg [META-1:0] decided_meta;

    always @(*) begin
        decided_meta = meta_9;
        decided_meta[M_DECISION +: 3] = decision;
        if (claim_entry)
            decided_meta[M_ENTRY +: 4] = free_entry;
    end

    // the states as they will be written, less the state of an applied way
    reg [11:0] template_9;

    always @(*) begin : head_template
        integer w;
        reg [2:0] state;
        reg [11:0] visited;

        for (w = 0; w < 4; w = w + 1) begin
            state = states_9[3*w +: 3];
            if (state == STATE_OPEN && meta_9[M_PAST + w])
                state = STATE_EXPIRED;
            if (state != STATE_FREE && meta_9[M_DOUBLE + w])
                state = STATE_FREE;
            visited[3*w +: 3] = state;
        end

        template_9 = states_9;
        if (meta_9[M_HEAD_HIT])
            case (target_9)
                TARGET_VISIT:
                    template_9 = visited;
                TARGET_MATCH, TARGET_CANDIDATE:
                    if (meta_9[M_EFFECTIVE +: 3] == STATE_EXPIRED)
                        template_9[3*way_9 +: 3] = STATE_EXPIRED;
                default: ;
            endcase
    end

    // the waiter goes to the tail of the found entry, or heads a new one
    reg [1:0] waiter_tail;

    always @(*) begin : waiter_position
        waiter_tail = entry_head[2*meta_9[M_ENTRY +: 4] +: 2] + entry_count[3*meta_9[M_ENTRY +: 4] +: 2];
        if (decision != DECIDE_APPEND)
            waiter_tail = 2'd0;
    end

    wire waiting_9 = (valid_9 && decision == DECIDE_APPEND) || claim_entry;

    reg       waiter_row_0;
    reg       waiter_row_1;
    reg [5:0] waiter_place;

    always @(posedge clock) begin
        waiter_row_0 <= waiting_9 && !reset;
        waiter_row_1 <= waiter_row_0 && !trigger_w && !reset;
        if (waiting_9)
            waiter_place <= {decided_meta[M_ENTRY +: 4], waiter_tail};
    end

    // stage 9: the record into the rules, a dirty line victim into the write buffer
    wire [511:0] line_read_data;
    wire [511:0] record_read = line_read_data;

    wire [101:0] held_key;
    // verilator lint_off UNUSEDSIGNAL
    wire [12:0]  held_start;
    // verilator lint_on UNUSEDSIGNAL
    wire [511:0] rule_record;
    wire [3:0]   rule_reason;
    wire         rule_changed;

    context_update rules (
        .clock     (clock),
        .record    (record_read),
        .state     (meta_9[M_EFFECTIVE +: 3]),
        .fresh     (meta_9[M_TARGET +: 3] == TARGET_NEW),
        .key       (payload_9[101:0]),
        .start     (payload_9[114:102]),
        .end_bytes (payload_9[131:115]),
        .ihl       (payload_9[135:132]),
        .last      (payload_9[136]),
        .tick      (payload_9[168:137]),
        .held_key  (held_key),
        .held_start (held_start),
        .result    (rule_record),
        .reason    (rule_reason),
        .changed   (rule_changed)
    );

    // a candidate's key is compared in stage 10, with the request's key as
    // the rules hold it
    reg  [101:0] record_key_10;

    always @(posedge clock)
        record_key_10 <= record_read[365:264];

    reg [META-1:0] keyed_meta;

    always @(*) begin
        keyed_meta = meta_10;
        keyed_meta[M_SAME] = record_key_10 == held_key;
    end

    // waiter rows, written in stages 10 and 11; row 0 comes from the rules'
    // input registers
    always @(*) begin
        waiter_write         = (waiter_row_0 && !trigger_w) || waiter_row_1;
        waiter_write_address = {waiter_place, waiter_row_1};
        if (waiter_row_1)
            waiter_write_data = {19'd0, meta_11[M_PRINT +: 15], meta_11[M_VISIT], upper_11};
        else
            waiter_write_data = {held_start[5:0], held_key[101:2]};
    end

    reg [511:0] buffer_data;
    reg [3:0]   buffer_word;
    reg [3:0]   buffer_last;

    // A line victim is loaded while the buffer is free, whether or not the
    // decision claims it, so the load enable comes from registers. A head
    // victim is loaded from the entry read again for the last stage.
    wire load_line_buffer = meta_9[M_VALID] && meta_9[M_NEED_BUFFER] && meta_9[M_HEAD_HIT]
                         && buffer_state == BUFFER_IDLE;
    wire load_head_buffer;

    always @(posedge clock) begin
        if (load_head_buffer)
            buffer_data[511:256] <= upper_half(head_again);
        else if (load_line_buffer)
            buffer_data <= record_read;
    end

    // last stage: write back and answer
    wire        valid_w    = meta_w[M_VALID] && !trigger_w;
    wire [1:0]  kind_w     = meta_w[M_KIND +: 2];
    wire [2:0]  source_w   = meta_w[M_SOURCE +: 3];
    wire        visit_w    = meta_w[M_VISIT];
    wire [17:0] set_w      = meta_w[M_SET +: 18];
    wire [3:0]  entry_w    = meta_w[M_ENTRY +: 4];
    wire [2:0]  decision_w = meta_w[M_DECISION +: 3];
    wire [2:0]  target_w   = meta_w[M_TARGET +: 3];
    wire [1:0]  way_w      = meta_w[M_WAY +: 2];
    wire [1:0]  head_way_w = meta_w[M_HEAD_WAY +: 2];
    wire [1:0]  line_at_w  = meta_w[M_LINE_AT +: 2];

    // victim tags from the tags read again for this stage
    wire [10:0] head_victim_w = head_tags_again[13*head_way_w +: 11];
    wire [12:0] victim_w      = line_tags_again[15*line_at_w +: 13];

    // the last stage's cases are decoded a stage early, cleared like the
    // valid bits and by a trigger that will come in the last stage
    reg        early_offer;
    reg        early_replay;
    reg        early_fill;
    reg        early_matched;
    reg        early_vain;
    reg        early_new;
    reg        early_head_only;
    reg        early_head_fill;
    reg        early_line_fill;
    reg        early_append;
    reg [15:0] entry_hot_w;

    wire [2:0] decision_13 = meta_13[M_DECISION +: 3];
    wire       live_13     = meta_13[M_VALID] && !reset && !trigger_stage && !trigger_ahead;
    wire       apply_13    = live_13 && decision_13 == DECIDE_APPLY;
    wire       matched_13  = apply_13 && (meta_13[M_TARGET +: 3] != TARGET_CANDIDATE || meta_13[M_SAME]);

    always @(posedge clock) begin
        early_offer     <= live_13 && meta_13[M_KIND +: 2] == KIND_OFFER;
        early_replay    <= live_13 && meta_13[M_KIND +: 2] == KIND_REPLAY;
        early_fill      <= live_13 && meta_13[M_KIND +: 2] == KIND_FILL;
        early_matched   <= matched_13;
        early_vain      <= apply_13 && !matched_13;
        early_new       <= live_13 && decision_13 == DECIDE_NEW;
        early_head_only <= live_13 && decision_13 == DECIDE_HEAD;
        early_head_fill <= live_13 && decision_13 == DECIDE_HEAD_FILL;
        early_line_fill <= live_13 && decision_13 == DECIDE_LINE_FILL;
        early_append    <= live_13 && decision_13 == DECIDE_APPEND;
        entry_hot_w     <= 16'd1 << meta_13[M_ENTRY +: 4];
    end

    wire offer_w     = early_offer;
    wire replay_w    = early_replay;
    wire fill_w      = early_fill;
    wire apply_w     = (early_matched || early_vain);
    wire matched_w   = early_matched;
    wire vain_w      = early_vain;
    wire new_w       = early_new;
    wire head_only_w = early_head_only;
    wire complete_w  = matched_w || new_w || head_only_w;
    wire head_fill_w = early_head_fill;
    wire line_fill_w = early_line_fill;
    wire append_w    = early_append;

`ifndef SYNTHESIS
    always @(posedge clock)
        if (reset === 1'b0 && ({offer_w, replay_w, fill_w, apply_w, matched_w, new_w, head_only_w, head_fill_w,
                                line_fill_w, append_w}
                               != {valid_w && kind_w == KIND_OFFER, valid_w && kind_w == KIND_REPLAY,
                                   valid_w && kind_w == KIND_FILL, valid_w && decision_w == DECIDE_APPLY,
                                   valid_w && decision_w == DECIDE_APPLY
                                       && (target_w != TARGET_CANDIDATE || meta_w[M_SAME]),
                                   valid_w && decision_w == DECIDE_NEW, valid_w && decision_w == DECIDE_HEAD,
                                   valid_w && decision_w == DECIDE_HEAD_FILL,
                                   valid_w && decision_w == DECIDE_LINE_FILL,
                                   valid_w && decision_w == DECIDE_APPEND}
                               || (valid_w && entry_hot_w != 16'd1 << entry_w)))
            $fatal(1, "cache_bank: last stage cases decoded early differ from the stage's own");
`endif
    wire waiting_w   = offer_w && (append_w || head_fill_w || line_fill_w || vain_w);
    wire accepted_w  = offer_w && (complete_w || waiting_w);
    wire answer_w    = complete_w && !visit_w;

    wire line_write_w = (matched_w && rule_changed) || new_w;
    wire head_write_w = new_w || (head_only_w && meta_w[M_CHANGE])
                     || (matched_w && rule_record[258:256] != meta_w[M_STORED +: 3]);
    // the entry as decided; a new datagram's fields come from the rules' record
    reg [HEAD-1:0] template_w;

    always @(*) begin
        template_w = with_states(head_again, template_states_w);
        if (meta_w[M_HEAD_HIT] && target_w == TARGET_NEW)
            case (way_w)
                2'd0: begin
                    template_w[104:3]   = rule_record[365:264];
                    template_w[136:105] = rule_record[397:366];
                end
                2'd1: begin
                    template_w[print_at(1) +: 15]      = meta_w[M_PRINT +: 15];
                    template_w[print_at(1) + 18 +: 19] = rule_record[384:366];
                end
                2'd2: begin
                    template_w[print_at(2) +: 15]      = meta_w[M_PRINT +: 15];
                    template_w[print_at(2) + 18 +: 19] = rule_record[384:366];
                end
                default: begin
                    template_w[print_at(3) +: 15]      = meta_w[M_PRINT +: 15];
                    template_w[print_at(3) + 18 +: 19] = rule_record[384:366];
                end
            endcase
    end

    wire [HEAD-1:0] head_written = (new_w || matched_w) ? with_state(template_w, way_w, rule_record[258:256])
                                                        : template_w;

    // a fill word waits while the last stage may write, judged a stage early
    reg may_write;

    always @(posedge clock)
        may_write <= meta_13[M_VALID] && !reset && !trigger_w
                  && (meta_13[M_DECISION +: 3] == DECIDE_APPLY || meta_13[M_DECISION +: 3] == DECIDE_NEW
                      || meta_13[M_DECISION +: 3] == DECIDE_HEAD);

    reg [3:0] head_reason;

    always @(*) begin
        if (target_w == TARGET_FULL)
            head_reason = TABLE_FULL;
        else if (meta_w[M_EFFECTIVE +: 3] == STATE_EXPIRED)
            head_reason = EXPIRED;
        else
            head_reason = DATAGRAM_DROPPED;
    end

    wire [3:0] reason_w = head_only_w ? head_reason : rule_reason;

    reg [2:0] waiters_w;
    reg [1:0] queue_head_w;
    reg [2:0] differ_w;

    // read a stage early for an append or a replay, whose entry only this
    // operation's own last stage changes
    always @(posedge clock) begin : last_stage_entry
        waiters_w    <= entry_count[3*meta_13[M_ENTRY +: 4] +: 3];
        queue_head_w <= entry_head[2*meta_13[M_ENTRY +: 4] +: 2];
        differ_w     <= entry_differ[3*meta_13[M_ENTRY +: 4] +: 3];
    end

`ifndef SYNTHESIS
    always @(posedge clock)
        if (reset === 1'b0 && (append_w || replay_w) && {waiters_w, queue_head_w, differ_w}
                                         != {entry_count[3*entry_w +: 3], entry_head[2*entry_w +: 2],
                                             entry_differ[3*entry_w +: 3]})
            $fatal(1, "cache_bank: entry read a stage early differs in the last stage");
`endif

    assign visit_accepted = accepted_w && source_w == SOURCE_SCANNER;

    // command queue, where a write waits until its data has been pushed
    reg  [23:0] queue_memory [0:QUEUE_DEPTH-1];
    reg  [1:0]  queue_head;
    reg  [1:0]  queue_tail;
    // every write of the queue can have its line pushed, so this counts to four
    reg  [2:0]  lines_pushed;
    reg  [3:0]  fill_order [0:15];
    reg  [3:0]  fill_order_head;
    reg  [3:0]  fill_order_tail;
    reg  [4:0]  fill_order_count;
    reg  [3:0]  fill_word;

    wire [23:0] queue_first = queue_memory[queue_head];
    wire        queue_issue = queue_count != 3'd0
                           && (queue_first[21:20] != OP_WRITE || lines_pushed != 3'd0);
    wire        zero_issue  = queue_count == 3'd0 && zero_valid;

    assign command_valid  = queue_up && (queue_issue || zero_issue);
    assign command_op     = queue_count != 3'd0 ? queue_first[21:20] : OP_ZERO;
    assign command_halves = queue_count != 3'd0 ? queue_first[23:22] : HALF_HEAD;
    assign command_slot   = queue_count != 3'd0 ? queue_first[19:0] : {zero_set, 2'b00};

    wire   command_taken = command_valid && command_ready;
    wire   queue_pop     = command_taken && queue_count != 3'd0;
    assign zero_accepted = command_taken && queue_count == 3'd0;

    assign write_data_valid = queue_up && buffer_state == BUFFER_PUSHING;
    reg [31:0] buffer_selected;

    always @(*) begin : buffer_output
        buffer_selected = buffer_data[32*buffer_word +: 32];
    end

    assign write_data = buffer_selected;
    wire   word_pushed = write_data_valid && write_data_ready;
    wire   push_done   = word_pushed && buffer_word == buffer_last;

    // fill returns are written into the line word by word, or gathered for
    // the head store. The target of the first fill in order is registered.
    // It is stale for a cycle after the last word, while the arrival holds
    // back the next fill's words, and an entry's fill is queued in its
    // write stage, long before the first word can return.
    reg  [3:0]  fill_entry;
    reg  [17:0] fill_set;
    reg  [1:0]  fill_head_way;
    reg  [1:0]  fill_line_way;
    reg         fill_head;

    assign read_data_ready = queue_up && fill_order_count != 5'd0
                          && (discarding || (!arrived_valid && !may_write));
    wire       word_taken  = read_data_valid && read_data_ready;
    wire       fill_done   = word_taken && read_data_last;

    wire [3:0]  fill_next   = fill_order[fill_order_head];

    always @(posedge clock) begin : fill_target
        fill_entry    <= fill_next;
        fill_set      <= entry_set[18*fill_next +: 18];
        fill_head_way <= entry_head_way[2*fill_next +: 2];
        fill_line_way <= entry_line_way[2*fill_next +: 2];
        fill_head     <= entry_state[3*fill_next +: 3] == ENTRY_HEAD_FILLING;
    end

    reg [223:0] fill_words;

    always @(posedge clock)
        if (word_taken && fill_head)
            fill_words <= {read_data, fill_words[223:32]};

    wire writeback_w = (head_fill_w && meta_w[M_HEAD_DIRTY])
                    || ((line_fill_w || (new_w && !meta_w[M_LINE_HIT])) && meta_w[M_VICTIM_DIRTY]);
    wire queue_fill_w = head_fill_w || line_fill_w;

    assign load_head_buffer = head_fill_w && meta_w[M_HEAD_DIRTY];
    wire [2:0] queue_added = {2'b00, writeback_w} + {2'b00, queue_fill_w};

    reg [23:0] writeback_command;
    reg [23:0] fill_command;

    always @(*) begin
        if (head_fill_w) begin
            writeback_command = {HALF_HEAD, OP_WRITE, head_victim_w, set_w[6:0], 2'b00};
            fill_command      = {HALF_HEAD, OP_READ, set_w, 2'b00};
        end else begin
            writeback_command = {halves_of(victim_w[1:0]), OP_WRITE, victim_w[12:2], set_w[6:0], victim_w[1:0]};
            fill_command      = {halves_of(way_w), OP_READ, set_w, way_w};
        end
    end

    always @(posedge clock) begin
        if (writeback_w) begin
            queue_memory[queue_tail] <= writeback_command;
            if (queue_fill_w)
                queue_memory[queue_tail + 2'd1] <= fill_command;
        end else if (queue_fill_w)
            queue_memory[queue_tail] <= fill_command;
        if (queue_fill_w)
            fill_order[fill_order_tail] <= entry_w;

        if (reset || !queue_up) begin
            queue_head       <= 2'd0;
            queue_tail       <= 2'd0;
            queue_count      <= 3'd0;
            lines_pushed     <= 3'd0;
            buffer_state     <= BUFFER_IDLE;
            buffer_word      <= 4'd0;
            fill_order_head  <= 4'd0;
            fill_order_tail  <= 4'd0;
            fill_order_count <= 5'd0;
            fill_word        <= 4'd0;
            discard_count    <= 5'd0;
            commands_claimed <= 3'd0;
        end else begin
            queue_tail  <= queue_tail + queue_added[1:0];
            queue_count <= queue_count + queue_added - {2'd0, queue_pop};
            if (queue_pop)
                queue_head <= queue_head + 2'd1;

            lines_pushed <= lines_pushed + {2'd0, push_done}
                          - {2'd0, queue_pop && queue_first[21:20] == OP_WRITE};

            // write buffer
            if (word_pushed)
                buffer_word <= buffer_word + 4'd1;
            if (trigger_queue) begin
                if (buffer_state != BUFFER_PUSHING)
                    buffer_state <= BUFFER_IDLE;
            end else if (claim_buffer && meta_9[M_HEAD_HIT]) begin
                buffer_state <= BUFFER_LOADED;
                buffer_word  <= 4'd0;
                buffer_last  <= (meta_9[M_VICTIM_RECORD +: 2] == 2'd0) ? 4'd7 : 4'd15;
            end else if (claim_buffer)
                buffer_state <= BUFFER_CLAIMED;
            else if (load_head_buffer) begin
                buffer_state <= BUFFER_PUSHING;
                buffer_word  <= 4'd8;
                buffer_last  <= 4'd15;
            end else if (writeback_w)
                buffer_state <= BUFFER_PUSHING;
            if (push_done)
                buffer_state <= BUFFER_IDLE;

            // command slots are claimed at the decision and released as they are queued
            if (trigger_queue)
                commands_claimed <= 3'd0;
            else
                commands_claimed <= commands_claimed + commands_claim - queue_added;

            // fill returns, in command order
            if (fill_done)
                fill_word <= 4'd0;
            else if (word_taken)
                fill_word <= fill_word + 4'd1;
            if (queue_fill_w)
                fill_order_tail <= fill_order_tail + 4'd1;
            if (fill_done)
                fill_order_head <= fill_order_head + 4'd1;
            case ({queue_fill_w, fill_done})
                2'b10:   fill_order_count <= fill_order_count + 5'd1;
                2'b01:   fill_order_count <= fill_order_count - 5'd1;
                default: fill_order_count <= fill_order_count;
            endcase
            if (trigger_queue)
                discard_count <= fill_order_count - {4'd0, fill_done};
            else if (fill_done && discarding)
                discard_count <= discard_count - 5'd1;
        end
    end

    // free entry and command room for the next decision
    reg        free_found_next;
    reg [3:0]  free_entry_next;
    reg [15:0] free_first_next;

    // The claim is written into the entry a cycle after the decision, so
    // the decision drives three registers rather than every entry. Meanwhile
    // the entry is kept out of the next free choice, and nothing else reads
    // it: the claiming operation holds its set, and a clear's flush finds it
    // busy from the next cycle.
    wire       claim = claim_entry && !trigger_queue;

    reg        claim_landing;
    reg [15:0] claim_hot;
    reg [17:0] claim_set;

    always @(posedge clock) begin
        claim_landing <= claim && !reset;
        claim_hot     <= free_first;
        claim_set     <= meta_9[M_SET +: 18];
    end

    wire [15:0] entries_taken = entry_busy | (claim_landing ? claim_hot : 16'd0);

    always @(*) begin : free_choice
        free_found_next = entries_taken != 16'hffff;
        free_first_next = ~entries_taken & (entries_taken + 16'd1);
        free_entry_next = first_index(~entries_taken);
    end

    // commands held or claimed next cycle, before this cycle's claim. A
    // trigger clears the claims and stops the write stage from queueing.
    wire [2:0] commands_held = trigger_queue ? queue_count : queue_count + commands_claimed;

    always @(posedge clock) begin
        free_found   <= free_found_next && !claim;
        free_entry   <= free_entry_next;
        free_first   <= free_first_next;
        room_for_one <= reset || !queue_up
                     || (queue_pop ? commands_held <= 3'd4 : commands_held <= 3'd3);
        room_for_two <= reset || !queue_up
                     || (queue_pop ? commands_held <= 3'd3 : commands_held <= 3'd2);
    end

    // pipeline advance
    always @(posedge clock) begin : advance
        integer k;

        meta[0 +: META] <= grant_meta;
        for (k = 1; k < STAGES; k = k + 1)
            meta[META*k +: META] <= meta[META*(k-1) +: META];
        meta[META*1 +: META] <= looked_meta;
        meta[META*2 +: META] <= compared_meta;
        meta[META*3 +: META] <= ticked_meta;
        meta[META*5 +: META] <= sampled_meta;
        meta[META*7 +: META] <= chosen_meta;
        meta[META*8 +: META] <= selected_meta;
        meta[META*9 +: META] <= decided_meta;
        meta[META*10 +: META] <= keyed_meta;
        meta[META*11 +: META] <= early_meta;
        if (reset || trigger_stage)
            for (k = 0; k < STAGES; k = k + 1)
                meta[META*k + M_VALID] <= 1'b0;

        if (reset)
            park_slot <= 4'd0;
        else if (grant_meta[M_VALID])
            park_slot <= park_slot + 4'd1;

        head_5   <= head_read_data;
        states_6 <= states_of(head_5);
        states_7 <= states_6;
        states_8 <= states_7;
        states_9 <= states_8;
        template_states[0 +: 12] <= template_9;
        for (k = 1; k < 6; k = k + 1)
            template_states[12*k +: 12] <= template_states[12*(k-1) +: 12];

        head_tags_2 <= head_tag_read;
        line_tags_2 <= line_tag_read;
        head_tags_3 <= head_tags_2;
        line_tags_3 <= line_tags_2;
    end

    // line writes are registered once, because the fill address comes
    // through the fill order and the entry table and fans out to sixteen
    // EBRs. The later write is safe: the next operation on the index reads
    // its line in stage 8, nine cycles after the write stage at the
    // earliest, and a filling line is pinned, so only operations that do
    // not use its data read it.
    reg          line_write;
    reg  [15:0]  line_word_write;
    reg  [8:0]   line_write_address;
    reg  [511:0] line_write_data;
    reg          line_write_late;
    reg  [15:0]  line_word_write_late;
    reg  [8:0]   line_write_address_late;
    reg  [511:0] line_write_data_late;

    always @(posedge clock) begin
        line_write_late         <= line_write;
        line_word_write_late    <= line_word_write;
        line_write_address_late <= line_write_address;
        line_write_data_late    <= line_write_data;
    end

    generate
        for (j = 0; j < 16; j = j + 1) begin : line
            bank_ram #(.WIDTH(32), .ADDRESS_BITS(9)) word (
                .clock         (clock),
                .write_enable  (line_write_late || line_word_write_late[j]),
                .write_address (line_write_address_late),
                .write_data    (line_write_data_late[32*j +: 32]),
                .read_address  ({selected_meta[M_LINE_AT +: 2], meta_8[M_SET +: 7]}),
                .read_data     (line_read_data[32*j +: 32])
            );
        end
    endgenerate

    always @(*) begin : memory_writes
        integer k;

        // every loop below is conditional, so the index is set first to keep
        // synthesis from holding it in a latch
        k = 0;

        line_write         = line_write_w;
        line_word_write    = 16'd0;
        line_write_address = {line_at_w, set_w[6:0]};
        line_write_data    = rule_record;
        if (!line_write_w) begin
            line_write_address = {fill_line_way, fill_set[6:0]};
            line_write_data    = {16{read_data}};
            for (k = 0; k < 16; k = k + 1)
                line_word_write[k] = word_taken && !discarding && !fill_head && fill_word == k[3:0];
        end

        head_write         = head_write_w || (fill_done && !discarding && fill_head);
        head_write_address = {head_way_w, set_w[6:0]};
        head_write_data    = head_written;
        if (!head_write_w) begin
            head_write_address = {fill_head_way, fill_set[6:0]};
            head_write_data    = head_entry({read_data, fill_words});
        end

        head_tag_write   = 1'b0;
        head_tag_address = set_w[6:0];
        head_tag_data    = head_tags_again;
        line_tag_write   = 1'b0;
        line_tag_address = set_w[6:0];
        line_tag_data    = line_tags_again;
        if (sweeping) begin
            head_tag_write   = 1'b1;
            head_tag_address = sweep_address;
            head_tag_data    = {HEAD_TAGS{1'b0}};
            line_tag_write   = 1'b1;
            line_tag_address = sweep_address;
            line_tag_data    = {LINE_TAGS{1'b0}};
        end else begin
            // the new tags go in here rather than after the compare, which
            // keeps the hit result off the wide tag words
            if (head_fill_w) begin
                head_tag_write = 1'b1;
                for (k = 0; k < 4; k = k + 1)
                    if (head_way_w == k[1:0])
                        head_tag_data[13*k +: 13] = {2'b10, set_w[17:7]};
                if (meta_w[M_HEAD_VALID])
                    head_tag_data[53:52] = head_way_w;
            end else if (head_write_w) begin
                head_tag_write = 1'b1;
                for (k = 0; k < 4; k = k + 1)
                    if (head_way_w == k[1:0])
                        head_tag_data[13*k + 11] = 1'b1;
            end
            if (line_fill_w || (new_w && !meta_w[M_LINE_HIT])) begin
                line_tag_write = 1'b1;
                for (k = 0; k < 4; k = k + 1)
                    if (line_at_w == k[1:0])
                        line_tag_data[15*k +: 15] = {1'b1, new_w, set_w[17:7], way_w};
                if (meta_w[M_VICTIM_VALID])
                    line_tag_data[61:60] = line_at_w;
            end else if (line_write_w) begin
                line_tag_write = 1'b1;
                for (k = 0; k < 4; k = k + 1)
                    if (line_at_w == k[1:0])
                        line_tag_data[15*k + 13] = 1'b1;
            end
        end
    end

    // bypass verdicts while not tracking
    reg  [1:0] bypass_turn;
    reg        flush_found;
    reg  [3:0] flush_next;
    reg  [3:0] flush_entry;
    reg  [2:0] flush_waiters;
    reg  [1:0] flush_head;
    reg  [2:0] flushed_waiters;
    reg  [1:0] flushed_head;
    reg        flushed_busy;
    reg  [6:0] flush_address;

    // the flush works on the busy entry picked in the previous cycle
    always @(*) begin : flush_choice
        flush_found   = entry_busy != 16'd0;
        flush_next    = first_index(entry_busy);
        flush_waiters = entry_count[3*flush_entry +: 3];
        flush_head    = entry_head[2*flush_entry +: 2];
    end

    // a replay reads row 1 of its waiter in the cycle after its grant
    always @(*) begin
        if (flushing)
            waiter_read_address = flush_address;
        else if (replay_1)
            waiter_read_address = replay_row_address;
        else
            waiter_read_address = {replay_candidate, replay_head, 1'b0};
    end

    // a waiter is addressed, read, registered and answered in four cycles
    reg  [1:0]  flush_phase;
    reg  [10:0] flush_row;
    wire        flush_frame = !flush_row[10];

    // the flushed entry is registered every cycle, since only a flush step changes it
    always @(posedge clock) begin
        flushed_waiters <= flush_waiters;
        flushed_head    <= flush_head;
        flushed_busy    <= |(entry_busy & (16'd1 << flush_entry));
        flush_address   <= {flush_entry, flush_head, 1'b1};
        flush_row       <= {waiter_read_data[71], waiter_read_data[70:63], waiter_read_data[1:0]};
    end

    wire flush_step  = flushing && flush_phase == 2'd3 && flushed_busy
                    && (flushed_waiters == 3'd0 || !flush_frame || verdict_space);

    wire [3:0] bypass_reason = bypass_drop ? BYPASS_DROP : BYPASS_PASS;

    reg        bypass_pop;
    reg  [1:0] bypass_port;

    always @(*) begin : bypass_choice
        integer k;

        bypass_port = 2'd0;
        for (k = 4; k >= 1; k = k - 1)
            if (head_valid[bypass_turn + k[1:0]])
                bypass_port = bypass_turn + k[1:0];
        bypass_pop = !tracking && !flushing && !reset && verdict_space && head_valid != 4'd0;
    end

    reg  [7:0] bypass_hold;
    reg  [1:0] bypass_key_port;

    always @(*)
        case (bypass_port)
            2'd0:    {bypass_hold, bypass_key_port} = head_fields[18 +: 10];
            2'd1:    {bypass_hold, bypass_key_port} = head_fields[61 +: 10];
            2'd2:    {bypass_hold, bypass_key_port} = head_fields[104 +: 10];
            default: {bypass_hold, bypass_key_port} = head_fields[147 +: 10];
        endcase

    assign head_pop = (accepted_w && source_w != SOURCE_SCANNER ? (4'b0001 << source_w[1:0]) : 4'b0000)
                    | (bypass_pop ? (4'b0001 << bypass_port) : 4'b0000);

    // the data is chosen without the queue space, which only gates the push
    wire flush_answer = flushing && flush_phase == 2'd3 && flushed_busy && flushed_waiters != 3'd0 && flush_frame;

    always @(*) begin
        verdict_push = answer_w || (flush_step && flushed_waiters != 3'd0 && flush_frame) || bypass_pop;
        if (answer_w)
            verdict_push_data = {reason_w, meta_w[M_HOLD +: 8], meta_w[M_PORT +: 2]};
        else if (flush_answer)
            verdict_push_data = {bypass_reason, flush_row[9:0]};
        else
            verdict_push_data = {bypass_reason, bypass_hold, bypass_key_port};
    end

    // state updates
    always @(posedge clock) begin : updates
        integer e;
        integer k;

        // trace and events
        commit_valid     <= answer_w;
        commit_port      <= meta_w[M_PORT +: 2];
        commit_hold_slot <= meta_w[M_HOLD +: 8];
        event_expired    <= complete_w ? meta_w[M_EXPIRIES +: 3] : 3'd0;
        event_evicted    <= new_w && meta_w[M_EVICTION];
        event_takeover   <= new_w && meta_w[M_TAKEOVER];

        // sources and entries in the pipeline
        for (k = 0; k < 5; k = k + 1) begin
            if (grant_meta[M_VALID] && grant_meta[M_KIND +: 2] == KIND_OFFER
                && grant_meta[M_SOURCE +: 3] == k[2:0])
                in_pipe[k] <= 1'b1;
            if (meta_w[M_VALID] && kind_w == KIND_OFFER && source_w == k[2:0])
                in_pipe[k] <= 1'b0;
        end
        if (offer_grant)
            round_robin <= {|grant_select[3:0], |grant_select[2:0], |grant_select[1:0], grant_select[0], 1'b0};
        if (replay_ready)
            replay_turn <= ~(16'hffff >> (5'd15 - {1'b0, replay_candidate}));

        for (e = 0; e < 16; e = e + 1) begin
            if (grant_meta[M_VALID] && grant_meta[M_KIND +: 2] != KIND_OFFER
                && grant_meta[M_ENTRY +: 4] == e[3:0])
                entry_in_pipe[e] <= 1'b1;
            if (meta_w[M_VALID] && kind_w != KIND_OFFER && entry_w == e[3:0])
                entry_in_pipe[e] <= 1'b0;
        end

        case ({!fill_ready && (replay_ready || offer_grant), meta_w[M_VALID] && kind_w != KIND_FILL})
            2'b10:   verdicts_in_flight <= verdicts_in_flight + 5'd1;
            2'b01:   verdicts_in_flight <= verdicts_in_flight - 5'd1;
            default: verdicts_in_flight <= verdicts_in_flight;
        endcase

        replay_pick_valid  <= pick_found;
        replay_pick        <= pick_next;
        replay_held_valid  <= replay_pick_valid;
        replay_held        <= replay_pick;
        replay_held_set    <= pick_set;
        replay_held_head   <= pick_head;
        replay_early_valid <= replay_held_valid;
        replay_early       <= replay_held;
        replay_early_set   <= replay_held_set;
        replay_early_head  <= replay_held_head;
        replay_candidate   <= replay_early;
        replay_set         <= replay_early_set;
        replay_head        <= replay_early_head;
        grant_select       <= select_next;
        granted_last       <= grant_meta[M_VALID];
        if (replay_ready)
            replay_row_address <= {replay_candidate, replay_head, 1'b1};

        // fill arrival
        if (fill_ready)
            arrived_valid <= 1'b0;
        if (fill_done && !discarding)
            arrived_valid <= 1'b1;

        // the arrival follows the head of the fill order until it is taken,
        // which keeps the returned word off the enable of these registers
        if (!arrived_valid) begin
            arrived_entry <= fill_entry;
            arrived_set   <= fill_set;
        end

        for (e = 0; e < 16; e = e + 1) begin
            // claim, a cycle after the decision
            if (claim_landing && claim_hot[e]) begin
                entry_state[3*e +: 3]  <= ENTRY_CLAIMED;
                entry_set[18*e +: 18]  <= claim_set;
                entry_head[2*e +: 2]   <= 2'd0;
                entry_count[3*e +: 3]  <= 3'd0;
            end

            // last stage
            if (entry_hot_w[e]) begin
                if (offer_w) begin
                    if (append_w)
                        entry_count[3*e +: 3] <= waiters_w + 3'd1;
                    if (head_fill_w || line_fill_w || vain_w) begin
                        entry_count[3*e +: 3]    <= 3'd1;
                        entry_head_way[2*e +: 2] <= head_way_w;
                        entry_head_mask[4*e +: 4] <= 4'b0001 << head_way_w;
                        entry_differ[3*e +: 3]   <= 3'd0;
                        entry_line_pinned[e]     <= 1'b0;
                    end
                    if (head_fill_w)
                        entry_state[3*e +: 3] <= ENTRY_HEAD_FILLING;
                    if (line_fill_w)
                        entry_state[3*e +: 3] <= ENTRY_LINE_FILLING;
                    if (vain_w) begin
                        entry_state[3*e +: 3]  <= ENTRY_REPLAYING;
                        entry_differ[3*e +: 3] <= 3'b001 << (way_w - 2'd1);
                    end
                    if (matched_w && target_w == TARGET_CANDIDATE)
                        entry_state[3*e +: 3] <= ENTRY_UNUSED;
                end
                if (replay_w) begin
                    if (complete_w) begin
                        entry_head[2*e +: 2]   <= queue_head_w + 2'd1;
                        entry_count[3*e +: 3]  <= waiters_w - 3'd1;
                        entry_differ[3*e +: 3] <= 3'd0;
                        entry_line_pinned[e]   <= 1'b0;
                        if (waiters_w == 3'd1)
                            entry_state[3*e +: 3] <= ENTRY_UNUSED;
                    end
                    if (line_fill_w)
                        entry_state[3*e +: 3] <= ENTRY_LINE_FILLING;
                    if (vain_w)
                        entry_differ[3*e +: 3] <= differ_w | (3'b001 << (way_w - 2'd1));
                end
                if (line_fill_w) begin
                    entry_line_pinned[e]     <= 1'b1;
                    entry_line_way[2*e +: 2] <= line_at_w;
                    entry_line_mask[4*e +: 4] <= 4'b0001 << line_at_w;
                end
                if (fill_w)
                    entry_state[3*e +: 3] <= ENTRY_REPLAYING;
            end

            // flush of one waiter
            if (flush_step && flush_entry == e[3:0]) begin
                if (flushed_waiters == 3'd0 || flushed_waiters == 3'd1)
                    entry_state[3*e +: 3] <= ENTRY_UNUSED;
                if (flushed_waiters != 3'd0) begin
                    entry_head[2*e +: 2]  <= flushed_head + 2'd1;
                    entry_count[3*e +: 3] <= flushed_waiters - 3'd1;
                end
            end
        end

        flush_phase <= flushing ? flush_phase + 2'd1 : 2'd0;
        if (flush_phase == 2'd3 || !flushing)
            flush_entry <= flush_next;
        if (flushing && !flush_found)
            flushing <= 1'b0;

        if (bypass_pop)
            bypass_turn <= bypass_port;

        // tag sweep
        if (sweeping) begin
            sweep_address <= sweep_address + 7'd1;
            if (sweep_address == 7'd127)
                sweeping <= 1'b0;
        end

        if (!flushing && !sweeping && zeroed && !discarding && !trigger)
            cleared <= 1'b1;

        // A trigger starts the flush, which ends once no entry is busy even
        // while the trigger lasts, so that the bypass pops the port heads
        // while the channel is down. No entry is claimed while the trigger
        // lasts; only a claim of the cycle before it lands in its first cycle.
        if (trigger && (flush_found || claim_landing))
            flushing <= 1'b1;

        if (trigger) begin
            cleared            <= 1'b0;
            sweeping           <= 1'b1;
            sweep_address      <= 7'd0;
            in_pipe            <= 5'd0;
            entry_in_pipe      <= 16'd0;
            verdicts_in_flight <= 5'd0;
            arrived_valid      <= 1'b0;
            replay_pick_valid  <= 1'b0;
            replay_held_valid  <= 1'b0;
            replay_early_valid <= 1'b0;
            grant_select       <= 7'd0;
        end

        if (reset) begin
            cleared            <= 1'b0;
            flushing           <= 1'b0;
            sweeping           <= 1'b1;
            sweep_address      <= 7'd0;
            in_pipe            <= 5'd0;
            entry_in_pipe      <= 16'd0;
            verdicts_in_flight <= 5'd0;
            arrived_valid      <= 1'b0;
            replay_pick_valid  <= 1'b0;
            replay_held_valid  <= 1'b0;
            replay_early_valid <= 1'b0;
            grant_select       <= 7'd0;
            granted_last       <= 1'b0;
            round_robin        <= 5'd0;
            replay_turn        <= 16'd0;
            bypass_turn        <= 2'd3;
            entry_state        <= 48'd0;
            commit_valid       <= 1'b0;
            event_expired      <= 3'd0;
            event_evicted      <= 1'b0;
            event_takeover     <= 1'b0;
        end
    end

endmodule

`default_nettype wire
