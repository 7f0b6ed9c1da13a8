`default_nettype none

module cache_bank (
    input  wire         clock,
    input  wire         reset,

    input  wire [3:0]   head_valid,
    input  wire [119:0] head_fields,
    output wire [3:0]   head_pop,
    output wire [1:0]   payload_port,
    input  wire [176:0] head_payload,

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
    // The channel's ready is registered once here, since it comes from the
    // SDRAM controller's crossing at the chip edge. The channel closes its
    // own handshakes in the cycle it drops ready, so the bank reacts a cycle
    // later without any transfer in between.
    reg  channel_up;

    always @(posedge clock)
        channel_up <= channel_ready && !reset;

    wire trigger = clear_start || !channel_up;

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

    always @(posedge clock)
        tracking_flag <= cleared_next && channel_ready && !reset;

`ifndef SYNTHESIS
    always @(posedge clock)
        if (reset === 1'b0 && tracking_flag != (cleared && channel_up))
            $fatal(1, "cache_bank: tracking flag differs from cleared and channel_up");
`endif

    assign tracking = tracking_flag;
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
            entry_set[7*e +: 7] = entry_slot[20*e +: 7];
            entry_busy[e]      = entry_state[2*e +: 2] != ENTRY_UNUSED;
            entry_replaying[e] = entry_state[2*e +: 2] == ENTRY_REPLAYING;
        end
    end

    // waiter queues, four per entry, in block RAM. A waiter is written
    // only into a queue position that no replay or flush reads within the
    // next three cycles: the set interlock keeps a replay of the entry out
    // of the pipeline until the writing operation has left it. So a read of
    // the position being written is never used, and such a read returns an
    // undefined word, inverted in simulation so that a use shows.
    (* ram_style = "block", no_rw_check *)
    reg  [PAYLOAD-1:0] waiter_memory [0:63];
    reg  [5:0]         waiter_read_next;
    reg  [PAYLOAD-1:0] waiter_read_data;
    reg  [PAYLOAD-1:0] waiter_head;
    reg                waiter_write;
    reg  [5:0]         waiter_write_address;
    wire [PAYLOAD-1:0] waiter_write_data;

    // the head is read a cycle before it is used
    always @(posedge clock) begin
        if (waiter_write)
            waiter_memory[waiter_write_address] <= waiter_write_data;
`ifdef SYNTHESIS
        waiter_read_data <= waiter_memory[waiter_read_next];
`else
        if (waiter_write && waiter_write_address == waiter_read_next)
            waiter_read_data <= ~waiter_memory[waiter_read_next];
        else
            waiter_read_data <= waiter_memory[waiter_read_next];
`endif
        waiter_head <= waiter_read_data;
    end

    // pipeline registers, stage k of a group at offset k - 1
    reg [META*STAGES-1:0]         meta;
    reg [PAYLOAD*3-1:0]           payload;
    reg [PAYLOAD-1:0]             replay_payload;
    reg [PAYLOAD-1:0]             chosen_payload;
    reg [TAG_WORD*(STAGES-1)-1:0] tag_words;
    reg [3:0]                     way_taken;
    reg [15:0]                    way_entry;
    reg [3:0]                     way_full;

    wire [6:0]          set_1      = meta[M_SLOT +: 7];
    wire [META-1:0]     meta_2     = meta[META*1 +: META];
    wire [META-1:0]     meta_3     = meta[META*2 +: META];
    wire [META-1:0]     meta_4     = meta[META*3 +: META];
    wire [META-1:0]     meta_5     = meta[META*4 +: META];
    wire [META-1:0]     meta_w     = meta[META*(STAGES-1) +: META];
    wire [1:0]          kind_2     = meta_2[M_KIND +: 2];
    wire [2:0]          source_2   = meta_2[M_SOURCE +: 3];
    wire [PAYLOAD-1:0]  payload_5  = payload[PAYLOAD*2 +: PAYLOAD];
    wire [TAG_WORD-1:0] tag_word_2 = tag_words[0 +: TAG_WORD];
    wire [TAG_WORD-1:0] tag_word_w = tag_words[TAG_WORD*(STAGES-2) +: TAG_WORD];

    // entries whose index has the given bit set
    function [15:0] bit_entries;
        input [1:0] b;
        integer e;
        begin
            for (e = 0; e < 16; e = e + 1)
                bit_entries[e] = (e >> b) % 2 == 1;
        end
    endfunction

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
    reg  [4:0]  round_robin;
    reg         arrived_valid;
    reg  [3:0]  arrived_entry;
    reg         replay_pick_valid;
    reg  [3:0]  replay_pick;
    reg         replay_early_valid;
    reg  [3:0]  replay_early;
    reg  [3:0]  replay_candidate;
    reg  [6:0]  eligible;
    reg         granted_last;

    reg  [1:0]  arrived_way;
    reg  [19:0] arrived_slot;
    wire [6:0]  arrived_set = arrived_slot[6:0];
    reg  [1:0]  replay_way;
    reg  [19:0] replay_slot;
    reg  [1:0]  replay_way_next;
    reg  [19:0] replay_slot_next;
    reg  [6:0]  pick_set;
    reg  [6:0]  pick_set_next;
    reg  [1:0]  pick_head;

    always @(*) begin : candidate_entries
        integer e;

        pick_set_next    = 7'd0;
        pick_head        = 2'd0;
        replay_way_next  = 2'd0;
        replay_slot_next = 20'd0;
        for (e = 0; e < 16; e = e + 1) begin
            if (replay_pick == e[3:0]) begin
                pick_head     = entry_head[2*e +: 2];
                pick_set_next = entry_set[7*e +: 7];
            end
            if (replay_early == e[3:0]) begin
                replay_way_next  = entry_way[2*e +: 2];
                replay_slot_next = entry_slot[20*e +: 20];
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
                            && !set_busy(head_fields[30*k +: 7], meta);
        eligible_next[4] = visit_valid && !visit_accepted && !held[4] && !set_busy(visit_slot[6:0], meta);
        eligible_next[5] = arrived_valid && !set_busy(arrived_set, meta);
        eligible_next[6] = replay_early_valid && !set_busy(pick_set, meta);
    end

    // the replay candidate is three cycles old and is checked again, a cycle
    // before its use. Only a grant can put its entry in the pipeline meanwhile,
    // and no grant follows a grant.
    reg  replay_live;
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

    // one-hot grant, so the tag address is a plain and-or of the sources.
    // The round robin keeps the sources after the last grant as a mask, and
    // the lowest ready source in the mask goes first.
    wire [4:0]  offer_later = offer_ready & round_robin;
    wire [4:0]  offer_pool  = (offer_later != 5'd0) ? offer_later : offer_ready;
    wire [4:0]  offer_choice = offer_pool & ~{offer_pool[3:0], 1'b0} & ~{offer_pool[2:0], 2'b0}
                             & ~{offer_pool[1:0], 3'b0} & ~{offer_pool[0], 4'b0};

    wire        offer_grant = |offer_choice;
    wire [6:0]  grant_select = fill_ready ? 7'b0100000
                             : replay_ready ? 7'b1000000
                             : {2'b00, offer_choice};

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
            source_meta[k][M_SLOT +: 20]  = head_fields[30*k +: 20];
            source_meta[k][M_HOLD +: 8]   = head_fields[30*k + 22 +: 8];
            source_meta[k][M_PORT +: 2]   = head_fields[30*k + 20 +: 2];
        end
        source_meta[4][M_VALID]       = 1'b1;
        source_meta[4][M_KIND +: 2]   = KIND_OFFER;
        source_meta[4][M_SOURCE +: 3] = SOURCE_SCANNER;
        source_meta[4][M_VISIT]       = 1'b1;
        source_meta[4][M_SLOT +: 20]  = visit_slot;
        source_meta[5][M_VALID]       = 1'b1;
        source_meta[5][M_KIND +: 2]   = KIND_FILL;
        source_meta[5][M_SLOT +: 20]  = arrived_slot;
        source_meta[5][M_ENTRY +: 4]  = arrived_entry;
        source_meta[5][M_WAY +: 2]    = arrived_way;
        source_meta[6][M_VALID]       = 1'b1;
        source_meta[6][M_KIND +: 2]   = KIND_REPLAY;
        source_meta[6][M_VISIT]       = waiter_head[PAYLOAD-1];
        source_meta[6][M_SLOT +: 20]  = replay_slot;
        source_meta[6][M_ENTRY +: 4]  = replay_candidate;
        source_meta[6][M_WAY +: 2]    = replay_way;
        source_meta[6][M_HOLD +: 8]   = waiter_head[176:169];
        source_meta[6][M_PORT +: 2]   = waiter_head[1:0];

        grant_meta = {META{1'b0}};
        for (k = 0; k < 7; k = k + 1)
            if (grant_select[k])
                grant_meta = grant_meta | source_meta[k];
    end

    // heads and the pending visit stay put until the operation leaves the
    // last stage. The crossbar reads the payload of the port named in stage
    // 1 from its block RAM, so the payload is chosen in stage 2. The
    // captured waiter is replaced two cycles after its grant at the
    // earliest, because no grant follows a grant, so it is still in place
    // in stage 2.
    assign payload_port = meta[M_SOURCE +: 2];

    always @(posedge clock)
        if (replay_ready)
            replay_payload <= waiter_head;

    always @(*) begin
        chosen_payload = {PAYLOAD{1'b0}};
        if (kind_2 == KIND_REPLAY)
            chosen_payload = replay_payload;
        else if (source_2 == SOURCE_SCANNER) begin
            chosen_payload[PAYLOAD-1] = 1'b1;
            chosen_payload[168:137]   = visit_tick;
        end else
            chosen_payload = {1'b0, head_payload};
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

    // stage 1: miss status entries of the set, per way
    // entries of a set change only in the write stage of an operation on
    // that set, which the interlock keeps out, so they can be read a stage
    // before the tag compare
    reg [15:0] set_hit;
    reg [63:0] line_hit;
    reg [15:0] entry_full;
    reg [3:0]  set_taken;
    reg [15:0] set_entry;
    reg [3:0]  set_full;

    always @(*) begin : set_match
        integer e;
        integer k;
        integer b;

        for (e = 0; e < 16; e = e + 1) begin
            set_hit[e]    = entry_busy[e] && entry_set[7*e +: 7] == set_1;
            entry_full[e] = entry_count[3*e +: 3] == 3'd4;
            for (k = 0; k < 4; k = k + 1)
                line_hit[16*k + e] = set_hit[e] && entry_way[2*e +: 2] == k[1:0];
        end
        for (k = 0; k < 4; k = k + 1) begin
            set_taken[k] = |line_hit[16*k +: 16];
            set_full[k]  = |(line_hit[16*k +: 16] & entry_full);
            for (b = 0; b < 4; b = b + 1)
                set_entry[4*k + b] = |(line_hit[16*k +: 16] & bit_entries(b[1:0]));
        end
    end

    // stage 2: tag compare and victim choice, from this set's state only
    wire [12:0] tag_2 = meta_2[M_SLOT + 7 +: 13];

    reg  [3:0] way_hit;
    reg  [3:0] first_hit;

    always @(*) begin : way_compare
        integer k;

        for (k = 0; k < 4; k = k + 1)
            way_hit[k] = tag_word_2[15*k + 14] && tag_word_2[15*k +: 13] == tag_2;
        first_hit = way_hit & ~{way_hit[2:0], 1'b0} & ~{way_hit[1:0], 2'b0} & ~{way_hit[0], 3'b0};
    end

    reg  [1:0] hit_way;
    reg  [3:0] valid_ways;
    reg  [3:0] dirty_ways;
    reg  [3:0] idle_choice;
    reg  [3:0] victim_choice;
    reg  [1:0] pointer_way;

    wire [1:0] pointer = tag_word_2[61:60];

    always @(*) begin : way_choice
        integer k;

        hit_way = 2'd0;
        for (k = 3; k >= 0; k = k - 1)
            if (way_hit[k])
                hit_way = k[1:0];

        for (k = 0; k < 4; k = k + 1) begin
            valid_ways[k] = tag_word_2[15*k + 14];
            dirty_ways[k] = tag_word_2[15*k + 13];
        end

        // first invalid way, else the idle way after the pointer
        idle_choice = 4'b0000;
        for (k = 4; k >= 1; k = k - 1) begin
            pointer_way = pointer + k[1:0];
            if (!way_taken[pointer_way])
                idle_choice = 4'b0001 << pointer_way;
        end
        if (!(&valid_ways))
            victim_choice = ~valid_ways & {valid_ways[2:0], 1'b1} & {valid_ways[1:0], 2'b11}
                          & {valid_ways[0], 3'b111};
        else if (idle_choice != 4'b0000)
            victim_choice = idle_choice;
        else
            victim_choice = 4'b0001;
    end

    wire [1:0] victim_way   = {victim_choice[3] | victim_choice[2], victim_choice[3] | victim_choice[1]};
    wire       victim_found = !(&valid_ways) || !(&way_taken);

    reg  [3:0]  hit_entry;
    reg         hit_taken;
    reg         hit_full;

    always @(*) begin : hit_select
        integer k;

        hit_entry = 4'd0;
        hit_taken = 1'b0;
        hit_full  = 1'b0;
        for (k = 0; k < 4; k = k + 1) begin
            hit_entry = hit_entry | (first_hit[k] ? way_entry[4*k +: 4] : 4'd0);
            hit_taken = hit_taken | (first_hit[k] && way_taken[k]);
            hit_full  = hit_full | (first_hit[k] && way_full[k]);
        end
    end

    wire        found        = |way_hit;
    reg  [12:0] victim_tag;

    always @(*) begin : victim_select
        integer k;

        victim_tag = 13'd0;
        for (k = 0; k < 4; k = k + 1)
            victim_tag = victim_tag | (victim_choice[k] ? tag_word_2[15*k +: 13] : 13'd0);
    end

    // every way is valid whenever the victim is
    wire        victim_valid = &valid_ways;
    wire        victim_dirty = victim_valid && |(victim_choice & dirty_ways);

    wire offer_2 = meta_2[M_VALID] && meta_2[M_KIND +: 2] == KIND_OFFER;

    reg [META-1:0] compared_meta;

    always @(*) begin
        compared_meta = meta_2;
        if (offer_2) begin
            compared_meta[M_FOUND]     = found;
            compared_meta[M_TAKEN]     = hit_taken;
            compared_meta[M_FULL]      = hit_full;
            compared_meta[M_CHOSEN]    = victim_found;
            compared_meta[M_WAY +: 2]  = found ? hit_way : victim_way;
            compared_meta[M_ENTRY +: 4] = hit_entry;
            compared_meta[M_DIRTY]     = victim_dirty;
            compared_meta[M_VICTIM]    = victim_valid;
            compared_meta[M_TAG +: 13] = victim_tag;
        end
    end

    // stage 3: decide, claiming the shared tables in the same cycle
    reg [2:0] queue_count;
    reg [2:0] commands_claimed;
    reg [1:0] buffer_state;

    // the free entry and the command room are registered a cycle ahead and
    // leave out that cycle's claim. This is safe because an offer never
    // reaches this stage in two cycles running, and a claim still blocks the
    // next allocation in case one does.
    reg        free_found;
    reg [3:0]  free_entry;
    reg [15:0] free_first;
    reg        room_for_one;
    reg        room_for_two;

    wire       offer_3      = meta_3[M_VALID] && meta_3[M_KIND +: 2] == KIND_OFFER;
    wire       dirty_3      = meta_3[M_DIRTY];
    wire [2:0] needed       = dirty_3 ? 3'd2 : 3'd1;
    wire       command_room = dirty_3 ? room_for_two : room_for_one;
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

    // line writes are registered once, because the fill address comes
    // through the fill order and the entry table and fans out to sixteen
    // EBRs. The later write is safe: the next operation on the set reaches
    // its line read three cycles after it at the earliest, and a fill line
    // is read only by its own fill operation, granted after the last word.
    reg          line_write_late;
    reg  [15:0]  line_word_write_late;
    reg  [8:0]   line_write_address_late;
    reg  [575:0] line_write_data_late;

    always @(posedge clock) begin
        line_write_late         <= line_write;
        line_word_write_late    <= line_word_write;
        line_write_address_late <= line_write_address;
        line_write_data_late    <= line_write_data;
    end

    wire [8:0]   line_read_address = {meta_4[M_WAY +: 2], meta_4[M_SLOT +: 7]};

    generate
        for (j = 0; j < 16; j = j + 1) begin : line
            bank_ram #(.WIDTH(36), .ADDRESS_BITS(9)) word (
                .clock         (clock),
                .write_enable  (line_write_late || line_word_write_late[j]),
                .write_address (line_write_address_late),
                .write_data    (line_write_data_late[36*j +: 36]),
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
    end

    // the waiter is placed in stage 4 and written in stage 5, because the
    // address fans out to every cell of the distributed RAM. A replay never
    // reads the tail of a queue, so the later write is not seen early.
    always @(posedge clock) begin
        waiter_write         <= offer_4 && !trigger && !reset
                             && (meta_4[M_DECISION +: 2] == DECIDE_APPEND
                                 || meta_4[M_DECISION +: 2] == DECIDE_ALLOCATE);
        waiter_write_address <= {entry_4, waiter_tail};
    end

    assign waiter_write_data = payload_5;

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
    wire append_w   = offer_w && decision_w == DECIDE_APPEND;
    wire allocate_w = offer_w && decision_w == DECIDE_ALLOCATE;
    wire accepted_w = offer_w && decision_w != DECIDE_REFUSE;
    wire fill_w     = valid_w && kind_w == KIND_FILL;
    wire replay_w   = valid_w && kind_w == KIND_REPLAY;
    // applied operations are recognised a stage early, since the write
    // decides whether a fill word can be taken in the same cycle
    wire [META-1:0] meta_9 = meta[META*(STAGES-2) +: META];
    reg             applied_last;

    always @(posedge clock)
        applied_last <= meta_9[M_VALID] && !reset && !trigger
                     && (meta_9[M_KIND +: 2] == KIND_REPLAY
                         || (meta_9[M_KIND +: 2] == KIND_OFFER && meta_9[M_DECISION +: 2] == DECIDE_HIT));

    wire applied_w  = applied_last && !trigger;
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

    assign command_valid = channel_up && (queue_issue || zero_issue);
    assign command_op    = queue_count != 3'd0 ? queue_first[21:20] : OP_ZERO;
    assign command_slot  = queue_count != 3'd0 ? queue_first[19:0] : zero_slot;

    wire   command_taken = command_valid && command_ready;
    wire   queue_pop     = command_taken && queue_count != 3'd0;
    assign zero_accepted = command_taken && queue_count == 3'd0;

    assign write_data_valid = channel_up && buffer_state == BUFFER_PUSHING;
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
    assign read_data_ready = channel_up && fill_order_count != 5'd0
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

        if (reset || !channel_up) begin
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
            case ({allocate_w, fill_done})
                2'b10:   fill_order_count <= fill_order_count + 5'd1;
                2'b01:   fill_order_count <= fill_order_count - 5'd1;
                default: fill_order_count <= fill_order_count;
            endcase
            if (trigger)
                discard_count <= fill_order_count - {4'd0, fill_done};
            else if (fill_done && discarding)
                discard_count <= discard_count - 5'd1;
        end
    end

    // free entry and command room for the next decision
    reg        free_found_next;
    reg [3:0]  free_entry_next;
    reg [15:0] free_first_next;
    reg [15:0] released;

    always @(*) begin : free_choice
        integer e;

        for (e = 0; e < 16; e = e + 1)
            released[e] = valid_w && kind_w == KIND_REPLAY && entry_w == e[3:0]
                       && entry_count[3*e +: 3] == 3'd1;
        free_found_next = 1'b0;
        free_entry_next = 4'd0;
        free_first_next = 16'd0;
        for (e = 15; e >= 0; e = e - 1)
            if (!entry_busy[e] || released[e]) begin
                free_found_next = 1'b1;
                free_entry_next = e[3:0];
                free_first_next = 16'd1 << e;
            end
    end

    // commands held or claimed next cycle, before this cycle's claim. A
    // trigger clears the claims and stops the write stage from queueing.
    wire [2:0] commands_held = trigger ? queue_count : queue_count + commands_claimed;

    always @(posedge clock) begin
        free_found   <= free_found_next && !claim;
        free_entry   <= free_entry_next;
        free_first   <= free_first_next;
        room_for_one <= reset || !channel_up
                     || (queue_pop ? commands_held <= 3'd4 : commands_held <= 3'd3);
        room_for_two <= reset || !channel_up
                     || (queue_pop ? commands_held <= 3'd3 : commands_held <= 3'd2);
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
        for (k = 1; k < 3; k = k + 1)
            payload[PAYLOAD*k +: PAYLOAD] <= payload[PAYLOAD*(k-1) +: PAYLOAD];

        tag_words[0 +: TAG_WORD] <= tag_read_data;
        for (k = 1; k < STAGES - 1; k = k + 1)
            tag_words[TAG_WORD*k +: TAG_WORD] <= tag_words[TAG_WORD*(k-1) +: TAG_WORD];

        way_taken <= set_taken;
        way_entry <= set_entry;
        way_full  <= set_full;
    end

    // line and tag writes
    reg [575:0] record_words;
    reg [35:0]  fill_word_data;
    reg [19:0]  fill_slot;
    wire [6:0]  fill_set = fill_slot[6:0];
    reg [1:0]   fill_way;

    always @(*) begin : line_words
        integer e;
        integer k;

        for (k = 0; k < 16; k = k + 1)
            record_words[36*k +: 36] = with_parity(rule_record[32*k +: 32]);
        fill_word_data = with_parity(read_data);
        fill_slot = 20'd0;
        fill_way  = 2'd0;
        for (e = 0; e < 16; e = e + 1)
            if (fill_entry == e[3:0]) begin
                fill_slot = entry_slot[20*e +: 20];
                fill_way  = entry_way[2*e +: 2];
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
            // the new tag goes in here rather than after the compare, which
            // keeps the hit result off the wide tag word
            tag_write = 1'b1;
            for (k = 0; k < 4; k = k + 1)
                if (way_w == k[1:0])
                    tag_write_data[15*k +: 15] = {2'b10, slot_w[19:7]};
            if (meta_w[M_VICTIM])
                tag_write_data[61:60] = way_w;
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
    reg  [2:0] flushed_waiters;
    reg  [1:0] flushed_head;
    reg        flushed_busy;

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
    // the flushed entry is read again in phase 1, since only a flush step changes it
    always @(posedge clock) begin
        flushed_waiters <= flush_waiters;
        flushed_head    <= flush_head;
        flushed_busy    <= |(entry_busy & (16'd1 << flush_entry));
    end

    wire flush_step  = flushing && flush_phase == 2'd2 && flushed_busy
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
            2'd0:    {bypass_hold, bypass_key_port} = head_fields[20 +: 10];
            2'd1:    {bypass_hold, bypass_key_port} = head_fields[50 +: 10];
            2'd2:    {bypass_hold, bypass_key_port} = head_fields[80 +: 10];
            default: {bypass_hold, bypass_key_port} = head_fields[110 +: 10];
        endcase

    assign head_pop = (accepted_w && source_w != SOURCE_SCANNER ? (4'b0001 << source_w[1:0]) : 4'b0000)
                    | (bypass_pop ? (4'b0001 << bypass_port) : 4'b0000);

    // the data is chosen without the queue space, which only gates the push
    wire flush_answer = flushing && flush_phase == 2'd2 && flushed_busy && flushed_waiters != 3'd0 && flush_frame;

    always @(*) begin
        verdict_push = answer_w || (flush_step && flushed_waiters != 3'd0 && flush_frame) || bypass_pop;
        if (answer_w)
            verdict_push_data = {rule_reason, meta_w[M_HOLD +: 8], meta_w[M_PORT +: 2]};
        else if (flush_answer)
            verdict_push_data = {bypass_reason, waiter_head[176:169], waiter_head[1:0]};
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
            round_robin <= {|offer_choice[3:0], |offer_choice[2:0], |offer_choice[1:0], offer_choice[0], 1'b0};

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

        replay_pick_valid      <= pick_found;
        replay_pick            <= pick_next;
        replay_early_valid     <= replay_pick_valid;
        replay_early           <= replay_pick;
        pick_set               <= pick_set_next;
        replay_candidate       <= replay_early;
        replay_way             <= replay_way_next;
        replay_slot            <= replay_slot_next;
        replay_live            <= replay_early_valid
                               && |(entry_replaying & ~entry_in_pipe & (16'd1 << replay_early));
        eligible               <= eligible_next;
        granted_last           <= grant_meta[M_VALID];

        // fill arrival
        if (fill_ready)
            arrived_valid <= 1'b0;
        if (fill_done && !discarding)
            arrived_valid <= 1'b1;

        // the arrival follows the head of the fill order until it is taken,
        // which keeps the returned word off the enable of these registers
        if (!arrived_valid) begin
            arrived_entry <= fill_entry;
            arrived_way   <= fill_way;
            arrived_slot  <= fill_slot;
        end

        for (e = 0; e < 16; e = e + 1) begin
            // claim at the decision
            if (claim && free_first[e]) begin
                entry_state[2*e +: 2]  <= ENTRY_CLAIMED;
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
                if (flushed_waiters == 3'd0 || flushed_waiters == 3'd1)
                    entry_state[2*e +: 2] <= ENTRY_UNUSED;
                if (flushed_waiters != 3'd0) begin
                    entry_head[2*e +: 2]  <= flushed_head + 2'd1;
                    entry_count[3*e +: 3] <= flushed_waiters - 3'd1;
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
            round_robin        <= 5'd0;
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
