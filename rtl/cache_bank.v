`default_nettype none

module cache_bank (
    input  wire         clock,
    input  wire         reset,

    input  wire [3:0]   head_valid,
    input  wire [787:0] head_request,
    output wire [3:0]   head_pop,

    input  wire [15:0]  timeout,
    input  wire         policy_evict,
    input  wire         bypass_drop,
    input  wire [4:0]   table_bits,
    input  wire [15:0]  scan_interval,
    input  wire         clear_start,
    input  wire [31:0]  tick,

    output wire         verdict_valid,
    input  wire         verdict_ready,
    output wire [13:0]  verdict,
    output reg          event_expired,
    output reg          event_evicted,
    output reg          event_takeover,

    output reg          commit_valid,
    output reg  [1:0]   commit_port,
    output reg  [7:0]   commit_hold_slot,

    output wire         command_valid,
    input  wire         command_ready,
    output wire [1:0]   command_op,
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

    localparam [1:0] KIND_OFFER  = 2'd0;
    localparam [1:0] KIND_FILL   = 2'd1;
    localparam [1:0] KIND_REPLAY = 2'd2;

    localparam [1:0] DECIDE_HIT      = 2'd0;
    localparam [1:0] DECIDE_APPEND   = 2'd1;
    localparam [1:0] DECIDE_ALLOCATE = 2'd2;
    localparam [1:0] DECIDE_REFUSE   = 2'd3;

    localparam [1:0] ENTRY_UNUSED    = 2'd0;
    localparam [1:0] ENTRY_CLAIMED   = 2'd1;
    localparam [1:0] ENTRY_FILLING   = 2'd2;
    localparam [1:0] ENTRY_REPLAYING = 2'd3;

    localparam [1:0] BUFFER_IDLE    = 2'd0;
    localparam [1:0] BUFFER_CLAIMED = 2'd1;
    localparam [1:0] BUFFER_LOADED  = 2'd2;
    localparam [1:0] BUFFER_PUSHING = 2'd3;

    localparam [2:0] SOURCE_SCANNER = 3'd4;

    localparam [3:0] BYPASS_PASS = 4'd10;
    localparam [3:0] BYPASS_DROP = 4'd11;

    localparam QUEUE_DEPTH   = 4;
    localparam VERDICT_DEPTH = 16;

    // stages: 1 tag read, 2 compare, 3 decide, 4 line read, 5 into the
    // rules, 10 write back
    localparam STAGES = 10;

    // fields of an operation, carried through every stage
    localparam M_VALID    = 0;
    localparam M_KIND     = 1;
    localparam M_SOURCE   = 3;
    localparam M_VISIT    = 6;
    localparam M_SLOT     = 7;
    localparam M_ENTRY    = 27;
    localparam M_WAY      = 31;
    localparam M_DECISION = 33;
    localparam M_DIRTY    = 35;
    localparam M_VICTIM   = 36;
    localparam M_TAG      = 37;
    localparam M_HOLD     = 50;
    localparam M_PORT     = 58;
    localparam M_FOUND    = 60;
    localparam M_TAKEN    = 61;
    localparam M_FULL     = 62;
    localparam M_CHOSEN   = 63;
    localparam META       = 64;

    // a request without its slot, plus the visit flag, as held by a waiter
    localparam PAYLOAD = 178;

    // pointer, then valid, dirty and tag of each way
    localparam TAG_WORD = 62;

    // clear and tracking
    wire trigger = clear_start || !channel_ready;

    reg        cleared;
    reg        flushing;
    reg        sweeping;
    reg  [6:0] sweep_address;
    wire       zeroed;
    reg  [4:0] discard_count;
    wire       discarding = discard_count != 5'd0;

    assign tracking = cleared && channel_ready;
    assign clearing = !cleared;

    // miss status table
    reg  [31:0]  entry_state;
    reg  [111:0] entry_set;
    reg  [31:0]  entry_way;
    reg  [319:0] entry_slot;
    reg  [31:0]  entry_head;
    reg  [47:0]  entry_count;
    reg  [15:0]  entry_in_pipe;
    reg  [15:0]  entry_busy;
    reg  [15:0]  entry_replaying;

    always @(*) begin : entry_flags
        integer e;

        for (e = 0; e < 16; e = e + 1) begin
            entry_busy[e]      = entry_state[2*e +: 2] != ENTRY_UNUSED;
            entry_replaying[e] = entry_state[2*e +: 2] == ENTRY_REPLAYING;
        end
    end

    // waiter queues, four per entry
    // distributed RAM keeps the bank within its 18 block RAMs
    (* ram_style = "distributed" *)
    reg  [PAYLOAD-1:0] waiter_memory [0:63];
    reg  [5:0]         waiter_read_next;
    reg  [5:0]         waiter_read_address;
    wire [PAYLOAD-1:0] waiter_read_data = waiter_memory[waiter_read_address];
    reg  [PAYLOAD-1:0] waiter_head;
    reg                waiter_write;
    reg  [5:0]         waiter_write_address;
    reg  [PAYLOAD-1:0] waiter_write_data;

    // the head is read from a registered address a cycle before it is used
    always @(posedge clock) begin
        if (waiter_write)
            waiter_memory[waiter_write_address] <= waiter_write_data;
        waiter_read_address <= waiter_read_next;
        waiter_head         <= waiter_read_data;
    end

    // pipeline registers, stage k of a group at offset k - 1
    reg [META*STAGES-1:0]         meta;
    reg [PAYLOAD*4-1:0]           payload;
    reg [PAYLOAD-1:0]             replay_payload;
    reg [PAYLOAD-1:0]             chosen_payload;
    reg [TAG_WORD*(STAGES-1)-1:0] tag_words;
    reg [15:0]                    match_2;

    wire [6:0]          set_1      = meta[M_SLOT +: 7];
    wire [META-1:0]     meta_2     = meta[META*1 +: META];
    wire [META-1:0]     meta_3     = meta[META*2 +: META];
    wire [META-1:0]     meta_4     = meta[META*3 +: META];
    wire [META-1:0]     meta_5     = meta[META*4 +: META];
    wire [META-1:0]     meta_w     = meta[META*(STAGES-1) +: META];
    wire [1:0]          kind_1     = meta[M_KIND +: 2];
    wire [2:0]          source_1   = meta[M_SOURCE +: 3];
    wire [PAYLOAD-1:0]  payload_4  = payload[PAYLOAD*2 +: PAYLOAD];
    wire [PAYLOAD-1:0]  payload_5  = payload[PAYLOAD*3 +: PAYLOAD];
    wire [TAG_WORD-1:0] tag_word_2 = tag_words[0 +: TAG_WORD];
    wire [TAG_WORD-1:0] tag_word_w = tag_words[TAG_WORD*(STAGES-2) +: TAG_WORD];

    // set interlock, against stages 1 to 9
    function set_busy;
        input [6:0]             set;
        input [META*STAGES-1:0] stages;
        integer s;
        begin
            set_busy = 1'b0;
            for (s = 0; s < STAGES; s = s + 1)
                if (s < STAGES - 1 && stages[META*s + M_VALID] && stages[META*s + M_SLOT +: 7] == set)
                    set_busy = 1'b1;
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
    reg  verdict_room;
    wire verdict_space = verdicts_held < VERDICT_DEPTH;

    // pushes are registered once before they enter the queue
    always @(posedge clock) begin
        // judged a cycle early with room for the one grant made meanwhile
        verdict_room        <= verdicts_held + verdicts_in_flight + 5'd1 < VERDICT_DEPTH;
        verdict_stored      <= verdict_push && !reset;
        verdict_stored_data <= verdict_push_data;
        if (verdict_stored)
            verdict_memory[verdict_tail] <= verdict_stored_data;
        if (reset) begin
            verdict_room  <= 1'b0;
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
    wire [19:0] visit_slot;
    wire [31:0] visit_tick;
    wire        visit_accepted;
    wire        zero_valid;
    wire [19:0] zero_slot;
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
        .visit_slot     (visit_slot),
        .visit_tick     (visit_tick),
        .visit_accepted (visit_accepted),
        .zero_valid     (zero_valid),
        .zero_slot      (zero_slot),
        .zero_accepted  (zero_accepted),
        .zeroed         (zeroed)
    );

    // stage 0: arbiter
    reg  [4:0]  in_pipe;
    reg  [2:0]  round_robin;
    reg         arrived_valid;
    reg  [3:0]  arrived_entry;
    reg         replay_pick_valid;
    reg  [3:0]  replay_pick;
    reg         replay_early_valid;
    reg  [3:0]  replay_early;
    reg         replay_candidate_valid;
    reg  [3:0]  replay_candidate;
    reg  [6:0]  eligible;
    reg         granted_last;

    reg  [6:0]  arrived_set;
    reg  [1:0]  arrived_way;
    reg  [19:0] arrived_slot;
    reg  [1:0]  replay_way;
    reg  [19:0] replay_slot;
    reg  [6:0]  pick_set;
    reg  [1:0]  pick_head;

    always @(*) begin : candidate_entries
        integer e;

        pick_set     = 7'd0;
        pick_head    = 2'd0;
        arrived_set  = 7'd0;
        arrived_way  = 2'd0;
        arrived_slot = 20'd0;
        replay_way   = 2'd0;
        replay_slot  = 20'd0;
        for (e = 0; e < 16; e = e + 1) begin
            if (arrived_entry == e[3:0]) begin
                arrived_set  = entry_set[7*e +: 7];
                arrived_way  = entry_way[2*e +: 2];
                arrived_slot = entry_slot[20*e +: 20];
            end
            if (replay_pick == e[3:0])
                pick_head = entry_head[2*e +: 2];
            if (replay_early == e[3:0])
                pick_set = entry_set[7*e +: 7];
            if (replay_candidate == e[3:0]) begin
                replay_way  = entry_way[2*e +: 2];
                replay_slot = entry_slot[20*e +: 20];
            end
        end
    end

    // eligibility is judged a cycle ahead against stages 1 to 9, which are
    // stages 2 to 10 at the grant. A grant is allowed only after a cycle
    // without one, so stage 1 is empty whenever the judgement is used.
    reg [6:0] eligible_next;

    wire [4:0] leaving = (meta_w[M_VALID] && meta_w[M_KIND +: 2] == KIND_OFFER)
                       ? (5'b00001 << meta_w[M_SOURCE +: 3]) : 5'b00000;
    wire [4:0] held    = in_pipe & ~leaving;

    always @(*) begin : eligibility
        integer k;

        for (k = 0; k < 4; k = k + 1)
            eligible_next[k] = head_valid[k] && !head_pop[k] && !held[k]
                            && !set_busy(head_request[197*k +: 7], meta);
        eligible_next[4] = visit_valid && !visit_accepted && !held[4] && !set_busy(visit_slot[6:0], meta);
        eligible_next[5] = arrived_valid && !set_busy(arrived_set, meta);
        eligible_next[6] = replay_early_valid && !set_busy(pick_set, meta);
    end

    // the replay candidate is three cycles old and is checked again here
    wire replay_live  = replay_candidate_valid
                     && |(entry_replaying & ~entry_in_pipe & (16'd1 << replay_candidate));
    wire grant_enable = tracking && !trigger && !granted_last;
    wire fill_ready   = grant_enable && eligible[5] && arrived_valid;
    wire replay_ready = grant_enable && eligible[6] && replay_live && verdict_room;

    reg  [4:0]  offer_ready;

    always @(*) begin : offers
        integer k;

        for (k = 0; k < 4; k = k + 1)
            offer_ready[k] = grant_enable && eligible[k] && head_valid[k] && verdict_room;
        offer_ready[4] = grant_enable && eligible[4] && visit_valid;
    end

    reg         offer_grant;
    reg  [2:0]  offer_source;
    reg  [3:0]  candidate;

    always @(*) begin : round_robin_choice
        integer k;

        offer_grant  = 1'b0;
        offer_source = 3'd0;
        for (k = 5; k >= 1; k = k - 1) begin
            candidate = {1'b0, round_robin} + k[3:0];
            if (candidate > 4'd4)
                candidate = candidate - 4'd5;
            if (offer_ready[candidate[2:0]]) begin
                offer_grant  = 1'b1;
                offer_source = candidate[2:0];
            end
        end
    end

    reg  [29:0] offer_head;

    always @(*)
        case (offer_source[1:0])
            2'd0:    offer_head = {head_request[196:189], head_request[21:0]};
            2'd1:    offer_head = {head_request[393:386], head_request[218:197]};
            2'd2:    offer_head = {head_request[590:583], head_request[415:394]};
            default: offer_head = {head_request[787:780], head_request[612:591]};
        endcase

    reg  [META-1:0]    grant_meta;

    always @(*) begin
        grant_meta    = {META{1'b0}};
        if (fill_ready) begin
            grant_meta[M_VALID]      = 1'b1;
            grant_meta[M_KIND +: 2]  = KIND_FILL;
            grant_meta[M_SLOT +: 20] = arrived_slot;
            grant_meta[M_ENTRY +: 4] = arrived_entry;
            grant_meta[M_WAY +: 2]   = arrived_way;
        end else if (replay_ready) begin
            grant_meta[M_VALID]      = 1'b1;
            grant_meta[M_KIND +: 2]  = KIND_REPLAY;
            grant_meta[M_VISIT]      = waiter_head[PAYLOAD-1];
            grant_meta[M_SLOT +: 20] = replay_slot;
            grant_meta[M_ENTRY +: 4] = replay_candidate;
            grant_meta[M_WAY +: 2]   = replay_way;
            grant_meta[M_HOLD +: 8]  = waiter_head[176:169];
            grant_meta[M_PORT +: 2]  = waiter_head[1:0];
        end else if (offer_grant && offer_source == SOURCE_SCANNER) begin
            grant_meta[M_VALID]       = 1'b1;
            grant_meta[M_KIND +: 2]   = KIND_OFFER;
            grant_meta[M_SOURCE +: 3] = SOURCE_SCANNER;
            grant_meta[M_VISIT]       = 1'b1;
            grant_meta[M_SLOT +: 20]  = visit_slot;
        end else if (offer_grant) begin
            grant_meta[M_VALID]       = 1'b1;
            grant_meta[M_KIND +: 2]   = KIND_OFFER;
            grant_meta[M_SOURCE +: 3] = offer_source;
            grant_meta[M_SLOT +: 20]  = offer_head[19:0];
            grant_meta[M_HOLD +: 8]   = offer_head[29:22];
            grant_meta[M_PORT +: 2]   = offer_head[21:20];
        end
    end

    // heads, the pending visit and the captured waiter stay put until the
    // operation leaves the last stage, so the payload is chosen in stage 1
    always @(posedge clock)
        if (replay_ready)
            replay_payload <= waiter_head;

    always @(*) begin
        chosen_payload = {PAYLOAD{1'b0}};
        if (kind_1 == KIND_REPLAY)
            chosen_payload = replay_payload;
        else if (source_1 == SOURCE_SCANNER) begin
            chosen_payload[PAYLOAD-1] = 1'b1;
            chosen_payload[168:137]   = visit_tick;
        end else
            case (source_1[1:0])
                2'd0:    chosen_payload = {1'b0, head_request[196:20]};
                2'd1:    chosen_payload = {1'b0, head_request[393:217]};
                2'd2:    chosen_payload = {1'b0, head_request[590:414]};
                default: chosen_payload = {1'b0, head_request[787:611]};
            endcase
    end

    reg [3:0] pick_next;
    reg       pick_found;

    always @(*) begin : replay_choice
        integer e;

        pick_found = 1'b0;
        pick_next  = 4'd0;
        for (e = 15; e >= 0; e = e - 1)
            if (entry_replaying[e] && !entry_in_pipe[e]) begin
                pick_found = 1'b1;
                pick_next  = e[3:0];
            end
    end

    // tag RAM
    wire [TAG_WORD-1:0] tag_read_data;
    reg                 tag_write;
    reg  [6:0]          tag_write_address;
    reg  [TAG_WORD-1:0] tag_write_data;

    bank_ram #(.WIDTH(TAG_WORD), .ADDRESS_BITS(7)) tags (
        .clock         (clock),
        .write_enable  (tag_write),
        .write_address (tag_write_address),
        .write_data    (tag_write_data),
        .read_address  (grant_meta[M_SLOT +: 7]),
        .read_data     (tag_read_data)
    );

    // stage 1: entries of the set
    reg [15:0] set_entries;

    always @(*) begin : set_match
        integer e;

        for (e = 0; e < 16; e = e + 1)
            set_entries[e] = entry_busy[e] && entry_set[7*e +: 7] == set_1;
    end

    // stage 2: tag compare and victim choice, from this set's state only
    wire [12:0] tag_2 = meta_2[M_SLOT + 7 +: 13];

    reg  [3:0] way_hit;
    reg  [3:0] way_taken;
    reg  [15:0] way_entry;

    always @(*) begin : way_compare
        integer e;
        integer k;

        for (k = 0; k < 4; k = k + 1) begin
            way_hit[k]   = tag_word_2[15*k + 14] && tag_word_2[15*k +: 13] == tag_2;
            way_taken[k] = 1'b0;
            way_entry[4*k +: 4] = 4'd0;
            for (e = 0; e < 16; e = e + 1)
                if (match_2[e] && entry_way[2*e +: 2] == k[1:0]) begin
                    way_taken[k] = 1'b1;
                    way_entry[4*k +: 4] = e[3:0];
                end
        end
    end

    reg  [1:0] hit_way;
    reg  [1:0] victim_way;
    reg        victim_found;
    reg  [1:0] pointer_way;

    wire [1:0] pointer = tag_word_2[61:60];

    always @(*) begin : way_choice
        integer k;

        hit_way = 2'd0;
        for (k = 3; k >= 0; k = k - 1)
            if (way_hit[k])
                hit_way = k[1:0];

        // first invalid way, else the idle way after the pointer
        victim_found = 1'b0;
        victim_way   = 2'd0;
        for (k = 4; k >= 1; k = k - 1) begin
            pointer_way = pointer + k[1:0];
            if (!way_taken[pointer_way]) begin
                victim_found = 1'b1;
                victim_way   = pointer_way;
            end
        end
        for (k = 3; k >= 0; k = k - 1)
            if (!tag_word_2[15*k + 14]) begin
                victim_found = 1'b1;
                victim_way   = k[1:0];
            end
    end

    reg  [3:0]  hit_entry;

    always @(*)
        case (hit_way)
            2'd0:    hit_entry = way_entry[3:0];
            2'd1:    hit_entry = way_entry[7:4];
            2'd2:    hit_entry = way_entry[11:8];
            default: hit_entry = way_entry[15:12];
        endcase

    wire        found        = |way_hit;
    reg  [14:0] victim_entry;

    always @(*)
        case (victim_way)
            2'd0:    victim_entry = tag_word_2[14:0];
            2'd1:    victim_entry = tag_word_2[29:15];
            2'd2:    victim_entry = tag_word_2[44:30];
            default: victim_entry = tag_word_2[59:45];
        endcase

    wire        victim_valid = victim_entry[14];
    wire        victim_dirty = victim_valid && victim_entry[13];

    reg  [2:0]  hit_waiters;

    always @(*) begin : hit_count
        integer e;

        hit_waiters = 3'd0;
        for (e = 0; e < 16; e = e + 1)
            if (hit_entry == e[3:0])
                hit_waiters = entry_count[3*e +: 3];
    end

    wire offer_2 = meta_2[M_VALID] && meta_2[M_KIND +: 2] == KIND_OFFER;

    reg [META-1:0]     compared_meta;
    reg [TAG_WORD-1:0] compared_tag_word;

    always @(*) begin : compare_result
        integer k;

        k = 0;
        compared_meta     = meta_2;
        compared_tag_word = tag_word_2;
        if (offer_2) begin
            compared_meta[M_FOUND]     = found;
            compared_meta[M_TAKEN]     = way_taken[hit_way];
            compared_meta[M_FULL]      = hit_waiters == 3'd4;
            compared_meta[M_CHOSEN]    = victim_found;
            compared_meta[M_WAY +: 2]  = found ? hit_way : victim_way;
            compared_meta[M_ENTRY +: 4] = hit_entry;
            compared_meta[M_DIRTY]     = victim_dirty;
            compared_meta[M_VICTIM]    = victim_valid;
            compared_meta[M_TAG +: 13] = victim_entry[12:0];
            // the tag word an allocation will write
            if (!found)
                for (k = 0; k < 4; k = k + 1)
                    if (victim_way == k[1:0]) begin
                        compared_tag_word[15*k +: 15] = {2'b10, tag_2};
                        if (victim_valid)
                            compared_tag_word[61:60] = k[1:0];
                    end
        end
    end

    // stage 3: decide, claiming the shared tables in the same cycle
    reg [2:0] queue_count;
    reg [2:0] commands_claimed;
    reg [1:0] buffer_state;

    reg       free_found;
    reg [3:0] free_entry;

    always @(*) begin : free_choice
        integer e;

        free_found = 1'b0;
        free_entry = 4'd0;
        for (e = 15; e >= 0; e = e - 1)
            if (!entry_busy[e]) begin
                free_found = 1'b1;
                free_entry = e[3:0];
            end
    end

    wire       offer_3      = meta_3[M_VALID] && meta_3[M_KIND +: 2] == KIND_OFFER;
    wire       dirty_3      = meta_3[M_DIRTY];
    wire [2:0] needed       = dirty_3 ? 3'd2 : 3'd1;
    wire       command_room = queue_count + commands_claimed + needed <= QUEUE_DEPTH;
    wire       buffer_room  = !dirty_3 || buffer_state == BUFFER_IDLE;

    reg [1:0] decision;

    always @(*) begin
        if (meta_3[M_FOUND] && meta_3[M_TAKEN])
            decision = meta_3[M_FULL] ? DECIDE_REFUSE : DECIDE_APPEND;
        else if (meta_3[M_FOUND])
            decision = DECIDE_HIT;
        else if (meta_3[M_CHOSEN] && free_found && command_room && buffer_room)
            decision = DECIDE_ALLOCATE;
        else
            decision = DECIDE_REFUSE;
    end

    wire claim = offer_3 && decision == DECIDE_ALLOCATE && !trigger;

    reg [META-1:0] decided_meta;

    always @(*) begin
        decided_meta = meta_3;
        if (offer_3) begin
            decided_meta[M_DECISION +: 2] = decision;
            if (!meta_3[M_FOUND])
                decided_meta[M_ENTRY +: 4] = free_entry;
        end
    end

    // stage 4: line read and waiter write
    wire [575:0] line_read_data;
    reg          line_write;
    reg  [15:0]  line_word_write;
    reg  [8:0]   line_write_address;
    reg  [575:0] line_write_data;

    wire [8:0]   line_read_address = {meta_4[M_WAY +: 2], meta_4[M_SLOT +: 7]};

    generate
        for (j = 0; j < 16; j = j + 1) begin : line
            bank_ram #(.WIDTH(36), .ADDRESS_BITS(9)) word (
                .clock         (clock),
                .write_enable  (line_write || line_word_write[j]),
                .write_address (line_write_address),
                .write_data    (line_write_data[36*j +: 36]),
                .read_address  (line_read_address),
                .read_data     (line_read_data[36*j +: 36])
            );
        end
    endgenerate

    wire       offer_4 = meta_4[M_VALID] && meta_4[M_KIND +: 2] == KIND_OFFER;
    wire [3:0] entry_4 = meta_4[M_ENTRY +: 4];

    reg  [1:0] waiter_tail;

    always @(*) begin : waiter_position
        integer e;

        waiter_tail = 2'd0;
        for (e = 0; e < 16; e = e + 1)
            if (entry_4 == e[3:0])
                waiter_tail = entry_head[2*e +: 2] + entry_count[3*e +: 2];
        waiter_write         = offer_4 && !trigger
                            && (meta_4[M_DECISION +: 2] == DECIDE_APPEND
                                || meta_4[M_DECISION +: 2] == DECIDE_ALLOCATE);
        waiter_write_address = {entry_4, waiter_tail};
        waiter_write_data    = payload_4;
    end

    // stage 5: record into the rules, victim into the write buffer
    reg [399:0] record_read;

    always @(*) begin : record_words_read
        integer k;

        for (k = 0; k < 12; k = k + 1)
            record_read[32*k +: 32] = line_read_data[36*k +: 32];
        record_read[399:384] = line_read_data[36*12 +: 16];
    end

    wire [511:0] rule_record;
    wire [3:0]   rule_reason;
    wire         rule_changed;
    wire         rule_expired;
    wire         rule_evicted;
    wire         rule_takeover;

    context_update rules (
        .clock          (clock),
        .record         (record_read),
        .visit          (payload_5[PAYLOAD-1]),
        .key            (payload_5[101:0]),
        .start          (payload_5[114:102]),
        .end_bytes      (payload_5[131:115]),
        .ihl            (payload_5[135:132]),
        .last           (payload_5[136]),
        .tick           (payload_5[168:137]),
        .timeout        (timeout),
        .policy_evict   (policy_evict),
        .result         (rule_record),
        .reason         (rule_reason),
        .changed        (rule_changed),
        .expired_event  (rule_expired),
        .evicted_event  (rule_evicted),
        .takeover_event (rule_takeover)
    );

    reg [511:0] buffer_data;
    reg [3:0]   buffer_word;

    wire load_buffer = meta_5[M_VALID] && meta_5[M_KIND +: 2] == KIND_OFFER
                    && meta_5[M_DECISION +: 2] == DECIDE_ALLOCATE && meta_5[M_DIRTY] && !trigger;

    always @(posedge clock) begin : buffer_load
        integer k;

        if (load_buffer)
            for (k = 0; k < 16; k = k + 1)
                buffer_data[32*k +: 32] <= line_read_data[36*k +: 32];
    end

    // last stage: write back and answer
    wire        valid_w    = meta_w[M_VALID] && !trigger;
    wire [1:0]  kind_w     = meta_w[M_KIND +: 2];
    wire [2:0]  source_w   = meta_w[M_SOURCE +: 3];
    wire        visit_w    = meta_w[M_VISIT];
    wire [19:0] slot_w     = meta_w[M_SLOT +: 20];
    wire [3:0]  entry_w    = meta_w[M_ENTRY +: 4];
    wire [1:0]  way_w      = meta_w[M_WAY +: 2];
    wire [1:0]  decision_w = meta_w[M_DECISION +: 2];
    wire        dirty_w    = meta_w[M_DIRTY];

    wire offer_w    = valid_w && kind_w == KIND_OFFER;
    wire hit_w      = offer_w && decision_w == DECIDE_HIT;
    wire append_w   = offer_w && decision_w == DECIDE_APPEND;
    wire allocate_w = offer_w && decision_w == DECIDE_ALLOCATE;
    wire accepted_w = offer_w && decision_w != DECIDE_REFUSE;
    wire fill_w     = valid_w && kind_w == KIND_FILL;
    wire replay_w   = valid_w && kind_w == KIND_REPLAY;
    wire applied_w  = hit_w || replay_w;
    wire write_w    = applied_w && rule_changed;
    wire answer_w   = applied_w && !visit_w;

    reg [2:0] waiters_w;
    reg [1:0] head_w;

    always @(*) begin : last_stage_entry
        integer e;

        waiters_w = 3'd0;
        head_w    = 2'd0;
        for (e = 0; e < 16; e = e + 1)
            if (entry_w == e[3:0]) begin
                waiters_w = entry_count[3*e +: 3];
                head_w    = entry_head[2*e +: 2];
            end
    end

    assign visit_accepted = accepted_w && source_w == SOURCE_SCANNER;

    // even parity per byte
    function [35:0] with_parity;
        input [31:0] data;
        begin
            with_parity = {^data[31:24], ^data[23:16], ^data[15:8], ^data[7:0], data};
        end
    endfunction

    // command queue, where a write waits until its line has been pushed
    reg  [21:0] queue_memory [0:QUEUE_DEPTH-1];
    reg  [1:0]  queue_head;
    reg  [1:0]  queue_tail;
    reg  [1:0]  lines_pushed;
    reg  [3:0]  fill_order [0:15];
    reg  [3:0]  fill_order_head;
    reg  [3:0]  fill_order_tail;
    reg  [4:0]  fill_order_count;
    reg  [3:0]  fill_word;

    wire [21:0] queue_first = queue_memory[queue_head];
    wire        queue_issue = queue_count != 3'd0
                           && (queue_first[21:20] != OP_WRITE || lines_pushed != 2'd0);
    wire        zero_issue  = queue_count == 3'd0 && zero_valid;

    assign command_valid = channel_ready && (queue_issue || zero_issue);
    assign command_op    = queue_count != 3'd0 ? queue_first[21:20] : OP_ZERO;
    assign command_slot  = queue_count != 3'd0 ? queue_first[19:0] : zero_slot;

    wire   command_taken = command_valid && command_ready;
    wire   queue_pop     = command_taken && queue_count != 3'd0;
    assign zero_accepted = command_taken && queue_count == 3'd0;

    assign write_data_valid = channel_ready && buffer_state == BUFFER_PUSHING;
    reg [31:0] buffer_selected;

    always @(*) begin : buffer_output
        integer k;

        buffer_selected = 32'd0;
        for (k = 0; k < 16; k = k + 1)
            if (buffer_word == k[3:0])
                buffer_selected = buffer_data[32*k +: 32];
    end

    assign write_data = buffer_selected;
    wire   word_pushed      = write_data_valid && write_data_ready;

    // fill returns are written into the line word by word
    wire [3:0] fill_entry  = fill_order[fill_order_head];
    assign read_data_ready = channel_ready && fill_order_count != 5'd0
                          && (discarding || (!arrived_valid && !write_w));
    wire       word_taken  = read_data_valid && read_data_ready;
    wire       fill_done   = word_taken && read_data_last;

    wire [2:0] queue_added = allocate_w ? (dirty_w ? 3'd2 : 3'd1) : 3'd0;

    always @(posedge clock) begin
        if (allocate_w) begin
            if (dirty_w) begin
                queue_memory[queue_tail]        <= {OP_WRITE, meta_w[M_TAG +: 13], slot_w[6:0]};
                queue_memory[queue_tail + 2'd1] <= {OP_READ, slot_w};
            end else begin
                queue_memory[queue_tail] <= {OP_READ, slot_w};
            end
            fill_order[fill_order_tail] <= entry_w;
        end

        if (reset || !channel_ready) begin
            queue_head       <= 2'd0;
            queue_tail       <= 2'd0;
            queue_count      <= 3'd0;
            lines_pushed     <= 2'd0;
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

            lines_pushed <= lines_pushed + {1'b0, word_pushed && buffer_word == 4'd15}
                          - {1'b0, queue_pop && queue_first[21:20] == OP_WRITE};

            // write buffer
            if (word_pushed)
                buffer_word <= buffer_word + 4'd1;
            if (trigger) begin
                if (buffer_state != BUFFER_PUSHING)
                    buffer_state <= BUFFER_IDLE;
            end else if (claim && dirty_3)
                buffer_state <= BUFFER_CLAIMED;
            else if (load_buffer)
                buffer_state <= BUFFER_LOADED;
            else if (allocate_w && dirty_w)
                buffer_state <= BUFFER_PUSHING;
            if (word_pushed && buffer_word == 4'd15)
                buffer_state <= BUFFER_IDLE;

            // command slots are claimed at the decision and released at the push
            if (trigger)
                commands_claimed <= 3'd0;
            else
                commands_claimed <= commands_claimed + (claim ? needed : 3'd0) - queue_added;

            // fill returns, in command order
            if (fill_done)
                fill_word <= 4'd0;
            else if (word_taken)
                fill_word <= fill_word + 4'd1;
            if (allocate_w)
                fill_order_tail <= fill_order_tail + 4'd1;
            if (fill_done)
                fill_order_head <= fill_order_head + 4'd1;
            fill_order_count <= fill_order_count + {4'd0, allocate_w} - {4'd0, fill_done};
            if (trigger)
                discard_count <= fill_order_count - {4'd0, fill_done};
            else if (fill_done && discarding)
                discard_count <= discard_count - 5'd1;
        end
    end

    // pipeline advance
    always @(posedge clock) begin : advance
        integer k;

        meta[0 +: META] <= grant_meta;
        for (k = 1; k < STAGES; k = k + 1)
            meta[META*k +: META] <= meta[META*(k-1) +: META];
        meta[META*2 +: META] <= compared_meta;
        meta[META*3 +: META] <= decided_meta;
        if (reset || trigger)
            for (k = 0; k < STAGES; k = k + 1)
                meta[META*k + M_VALID] <= 1'b0;

        payload[0 +: PAYLOAD] <= chosen_payload;
        for (k = 1; k < 4; k = k + 1)
            payload[PAYLOAD*k +: PAYLOAD] <= payload[PAYLOAD*(k-1) +: PAYLOAD];

        tag_words[0 +: TAG_WORD]        <= tag_read_data;
        tag_words[TAG_WORD +: TAG_WORD] <= compared_tag_word;
        for (k = 2; k < STAGES - 1; k = k + 1)
            tag_words[TAG_WORD*k +: TAG_WORD] <= tag_words[TAG_WORD*(k-1) +: TAG_WORD];

        match_2 <= set_entries;
    end

    // line and tag writes
    reg [575:0] record_words;
    reg [35:0]  fill_word_data;
    reg [6:0]   fill_set;
    reg [1:0]   fill_way;

    always @(*) begin : line_words
        integer e;
        integer k;

        for (k = 0; k < 16; k = k + 1)
            record_words[36*k +: 36] = with_parity(rule_record[32*k +: 32]);
        fill_word_data = with_parity(read_data);
        fill_set = 7'd0;
        fill_way = 2'd0;
        for (e = 0; e < 16; e = e + 1)
            if (fill_entry == e[3:0]) begin
                fill_set = entry_set[7*e +: 7];
                fill_way = entry_way[2*e +: 2];
            end
    end

    always @(*) begin : memory_writes
        integer k;

        k = 0;
        line_write         = write_w;
        line_word_write    = 16'd0;
        line_write_address = {way_w, slot_w[6:0]};
        line_write_data    = record_words;
        if (!write_w) begin
            line_write_address = {fill_way, fill_set};
            line_write_data    = {16{fill_word_data}};
            for (k = 0; k < 16; k = k + 1)
                line_word_write[k] = word_taken && !discarding && fill_word == k[3:0];
        end

        tag_write         = 1'b0;
        tag_write_address = slot_w[6:0];
        tag_write_data    = tag_word_w;
        if (sweeping) begin
            tag_write         = 1'b1;
            tag_write_address = sweep_address;
            tag_write_data    = {TAG_WORD{1'b0}};
        end else if (allocate_w) begin
            tag_write = 1'b1;
        end else if (write_w) begin
            tag_write = 1'b1;
            for (k = 0; k < 4; k = k + 1)
                if (way_w == k[1:0])
                    tag_write_data[15*k + 13] = 1'b1;
        end
    end

    // bypass verdicts while not tracking
    reg  [1:0] bypass_turn;
    reg        flush_found;
    reg  [3:0] flush_next;
    reg  [3:0] flush_entry;
    reg  [2:0] flush_waiters;
    reg  [1:0] flush_head;

    // the flush works on the busy entry picked in the previous cycle
    always @(*) begin : flush_choice
        integer e;

        flush_found = 1'b0;
        flush_next  = 4'd0;
        for (e = 15; e >= 0; e = e - 1)
            if (entry_busy[e]) begin
                flush_found = 1'b1;
                flush_next  = e[3:0];
            end
        flush_waiters = 3'd0;
        flush_head    = 2'd0;
        for (e = 0; e < 16; e = e + 1)
            if (flush_entry == e[3:0]) begin
                flush_waiters = entry_count[3*e +: 3];
                flush_head    = entry_head[2*e +: 2];
            end
        waiter_read_next = flushing ? {flush_entry, flush_head} : {replay_pick, pick_head};
    end

    // a waiter is addressed, read and answered in three cycles
    reg  [1:0] flush_phase;
    wire flush_frame = !waiter_head[PAYLOAD-1];
    wire flush_step  = flushing && flush_phase == 2'd2 && entry_busy[flush_entry]
                    && (flush_waiters == 3'd0 || !flush_frame || verdict_space);

    wire [3:0] bypass_reason = bypass_drop ? BYPASS_DROP : BYPASS_PASS;

    reg        bypass_pop;
    reg  [1:0] bypass_port;

    always @(*) begin : bypass_choice
        integer k;

        k = 0;
        bypass_pop  = 1'b0;
        bypass_port = 2'd0;
        if (!tracking && !flushing && !reset && verdict_space)
            for (k = 4; k >= 1; k = k - 1)
                if (head_valid[bypass_turn + k[1:0]]) begin
                    bypass_pop  = 1'b1;
                    bypass_port = bypass_turn + k[1:0];
                end
    end

    reg  [7:0] bypass_hold;
    reg  [1:0] bypass_key_port;

    always @(*)
        case (bypass_port)
            2'd0:    {bypass_hold, bypass_key_port} = {head_request[196:189], head_request[21:20]};
            2'd1:    {bypass_hold, bypass_key_port} = {head_request[393:386], head_request[218:217]};
            2'd2:    {bypass_hold, bypass_key_port} = {head_request[590:583], head_request[415:414]};
            default: {bypass_hold, bypass_key_port} = {head_request[787:780], head_request[612:611]};
        endcase

    assign head_pop = (accepted_w && source_w != SOURCE_SCANNER ? (4'b0001 << source_w[1:0]) : 4'b0000)
                    | (bypass_pop ? (4'b0001 << bypass_port) : 4'b0000);

    always @(*) begin
        verdict_push      = 1'b0;
        verdict_push_data = {rule_reason, meta_w[M_HOLD +: 8], meta_w[M_PORT +: 2]};
        if (answer_w) begin
            verdict_push = 1'b1;
        end else if (flush_step && flush_waiters != 3'd0 && flush_frame) begin
            verdict_push      = 1'b1;
            verdict_push_data = {bypass_reason, waiter_head[176:169], waiter_head[1:0]};
        end else if (bypass_pop) begin
            verdict_push      = 1'b1;
            verdict_push_data = {bypass_reason, bypass_hold, bypass_key_port};
        end
    end

    // state updates
    always @(posedge clock) begin : updates
        integer e;
        integer k;

        // trace and events
        commit_valid     <= answer_w;
        commit_port      <= meta_w[M_PORT +: 2];
        commit_hold_slot <= meta_w[M_HOLD +: 8];
        event_expired    <= applied_w && rule_expired;
        event_evicted    <= applied_w && rule_evicted;
        event_takeover   <= applied_w && rule_takeover;

        // sources and entries in the pipeline
        for (k = 0; k < 5; k = k + 1) begin
            if (grant_meta[M_VALID] && grant_meta[M_KIND +: 2] == KIND_OFFER
                && grant_meta[M_SOURCE +: 3] == k[2:0])
                in_pipe[k] <= 1'b1;
            if (meta_w[M_VALID] && kind_w == KIND_OFFER && source_w == k[2:0])
                in_pipe[k] <= 1'b0;
        end
        if (offer_grant && !fill_ready && !replay_ready)
            round_robin <= offer_source;

        for (e = 0; e < 16; e = e + 1) begin
            if (grant_meta[M_VALID] && grant_meta[M_KIND +: 2] != KIND_OFFER
                && grant_meta[M_ENTRY +: 4] == e[3:0])
                entry_in_pipe[e] <= 1'b1;
            if (meta_w[M_VALID] && kind_w != KIND_OFFER && entry_w == e[3:0])
                entry_in_pipe[e] <= 1'b0;
        end

        verdicts_in_flight <= verdicts_in_flight
                            + {4'd0, grant_meta[M_VALID] && grant_meta[M_KIND +: 2] != KIND_FILL}
                            - {4'd0, meta_w[M_VALID] && kind_w != KIND_FILL};

        replay_pick_valid      <= pick_found;
        replay_pick            <= pick_next;
        replay_early_valid     <= replay_pick_valid;
        replay_early           <= replay_pick;
        replay_candidate_valid <= replay_early_valid;
        replay_candidate       <= replay_early;
        eligible               <= eligible_next;
        granted_last           <= grant_meta[M_VALID];

        // fill arrival
        if (fill_ready)
            arrived_valid <= 1'b0;
        if (fill_done && !discarding) begin
            arrived_valid <= 1'b1;
            arrived_entry <= fill_entry;
        end

        for (e = 0; e < 16; e = e + 1) begin
            // claim at the decision
            if (claim && free_entry == e[3:0]) begin
                entry_state[2*e +: 2]  <= ENTRY_CLAIMED;
                entry_set[7*e +: 7]    <= meta_3[M_SLOT +: 7];
                entry_way[2*e +: 2]    <= meta_3[M_WAY +: 2];
                entry_slot[20*e +: 20] <= meta_3[M_SLOT +: 20];
                entry_head[2*e +: 2]   <= 2'd0;
                entry_count[3*e +: 3]  <= 3'd0;
            end

            // last stage
            if (entry_w == e[3:0]) begin
                if (append_w)
                    entry_count[3*e +: 3] <= waiters_w + 3'd1;
                if (allocate_w) begin
                    entry_state[2*e +: 2] <= ENTRY_FILLING;
                    entry_count[3*e +: 3] <= 3'd1;
                end
                if (fill_w)
                    entry_state[2*e +: 2] <= ENTRY_REPLAYING;
                if (replay_w) begin
                    entry_head[2*e +: 2]  <= head_w + 2'd1;
                    entry_count[3*e +: 3] <= waiters_w - 3'd1;
                    if (waiters_w == 3'd1)
                        entry_state[2*e +: 2] <= ENTRY_UNUSED;
                end
            end

            // flush of one waiter
            if (flush_step && flush_entry == e[3:0]) begin
                if (flush_waiters == 3'd0 || flush_waiters == 3'd1)
                    entry_state[2*e +: 2] <= ENTRY_UNUSED;
                if (flush_waiters != 3'd0) begin
                    entry_head[2*e +: 2]  <= flush_head + 2'd1;
                    entry_count[3*e +: 3] <= flush_waiters - 3'd1;
                end
            end
        end

        flush_phase <= (!flushing || flush_phase == 2'd2) ? 2'd0 : flush_phase + 2'd1;
        if (flush_phase == 2'd2 || !flushing)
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

        if (trigger) begin
            cleared            <= 1'b0;
            flushing           <= 1'b1;
            sweeping           <= 1'b1;
            sweep_address      <= 7'd0;
            in_pipe            <= 5'd0;
            entry_in_pipe      <= 16'd0;
            verdicts_in_flight <= 5'd0;
            arrived_valid      <= 1'b0;
            replay_pick_valid  <= 1'b0;
            replay_early_valid <= 1'b0;
            eligible           <= 7'd0;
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
            replay_early_valid <= 1'b0;
            eligible           <= 7'd0;
            granted_last       <= 1'b0;
            round_robin        <= 3'd4;
            bypass_turn        <= 2'd3;
            entry_state        <= 32'd0;
            commit_valid       <= 1'b0;
            event_expired      <= 1'b0;
            event_evicted      <= 1'b0;
            event_takeover     <= 1'b0;
        end
    end

endmodule

`default_nettype wire
