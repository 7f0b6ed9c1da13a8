`default_nettype none

module dev_cache_bank;

    localparam [3:0] PASS_FRAGMENT = 4'd1;
    localparam [3:0] OVERLAP       = 4'd2;
    localparam [3:0] BYPASS_PASS   = 4'd10;
    localparam [3:0] BYPASS_DROP   = 4'd11;

    reg clock = 1'b0;
    always #5 clock = !clock;

    reg          reset = 1'b1;
    reg  [3:0]   head_valid = 4'd0;
    reg  [787:0] head_request = 788'd0;
    wire [119:0] head_fields;
    wire [3:0]   head_pop;
    wire [1:0]   payload_port;
    reg  [176:0] head_payload = 177'd0;
    reg  [15:0]  timeout = 16'd1000;
    reg          policy_evict = 1'b0;
    reg          bypass_drop = 1'b0;
    reg  [4:0]   table_bits = 5'd10;
    reg  [15:0]  scan_interval = 16'd60000;
    reg          clear_start = 1'b0;
    reg  [31:0]  tick = 32'd100;
    wire         verdict_valid;
    reg          verdict_ready = 1'b0;
    wire [13:0]  verdict;
    wire         event_expired;
    wire         event_evicted;
    wire         event_takeover;
    wire         commit_valid;
    wire [1:0]   commit_port;
    wire [7:0]   commit_hold_slot;
    wire         command_valid;
    reg          command_ready = 1'b0;
    wire [1:0]   command_op;
    wire [19:0]  command_slot;
    wire         write_data_valid;
    reg          write_data_ready = 1'b0;
    wire [31:0]  write_data;
    reg          read_data_valid = 1'b0;
    wire         read_data_ready;
    reg  [31:0]  read_data = 32'd0;
    reg          read_data_last = 1'b0;
    reg          channel_ready = 1'b0;
    wire         tracking;
    wire         clearing;

    cache_bank dut (
        .clock            (clock),
        .reset            (reset),
        .head_valid       (head_valid),
        .head_fields      (head_fields),
        .head_pop         (head_pop),
        .payload_port     (payload_port),
        .head_payload     (head_payload),
        .timeout          (timeout),
        .policy_evict     (policy_evict),
        .bypass_drop      (bypass_drop),
        .table_bits       (table_bits),
        .scan_interval    (scan_interval),
        .clear_start      (clear_start),
        .tick             (tick),
        .verdict_valid    (verdict_valid),
        .verdict_ready    (verdict_ready),
        .verdict          (verdict),
        .event_expired    (event_expired),
        .event_evicted    (event_evicted),
        .event_takeover   (event_takeover),
        .commit_valid     (commit_valid),
        .commit_port      (commit_port),
        .commit_hold_slot (commit_hold_slot),
        .command_valid    (command_valid),
        .command_ready    (command_ready),
        .command_op       (command_op),
        .command_slot     (command_slot),
        .write_data_valid (write_data_valid),
        .write_data_ready (write_data_ready),
        .write_data       (write_data),
        .read_data_valid  (read_data_valid),
        .read_data_ready  (read_data_ready),
        .read_data        (read_data),
        .read_data_last   (read_data_last),
        .channel_ready    (channel_ready),
        .tracking         (tracking),
        .clearing         (clearing)
    );

    integer errors = 0;
    int trace_slot = -1;
    initial void'($value$plusargs("trace_slot=%d", trace_slot));
    integer cycle = 0;

    task automatic error(input string message);
        errors++;
        if (errors <= 40)
            $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    // ------------------------------------------------------------------
    // frames

    typedef struct {
        logic [196:0] head;
        int           order;
        bit           pending;
        bit           committed;
        bit           answered;
        logic [3:0]   reason;
    } frame_t;

    frame_t frames [4][256];
    logic [196:0] port_queue [4][$];
    logic [196:0] port_backlog [4][$];
    int     next_hold [4];
    int     next_sequence [4];
    int     last_sequence [4][int];
    int     frames_sent = 0;
    int     frames_answered = 0;
    int     frames_committed = 0;
    int     bypass_verdicts = 0;

    function automatic logic [101:0] make_key(input int port, input int datagram);
        return {16'(datagram), 8'd17, 32'h0a000002, 32'h0a000001 + 32'(datagram >> 16), 12'd0, 2'(port)};
    endfunction

    task automatic send(input int port, input int slot, input int datagram, input int offset_units,
                        input int bytes, input bit last, input int stamp);
        logic [196:0] head;
        int hold;
        int end_bytes;
        hold = next_hold[port];
        while (frames[port][hold].pending)
            @(posedge clock);
        next_hold[port] = (hold + 1) % 256;
        end_bytes = 8 * offset_units + bytes;
        head = {8'(hold), 32'(stamp), last, 4'd5, 17'(end_bytes), 13'(offset_units),
                make_key(port, datagram), 20'(slot)};
        frames[port][hold].head      = head;
        frames[port][hold].order  = next_sequence[port]++;
        frames[port][hold].pending   = 1'b1;
        frames[port][hold].committed = 1'b0;
        frames[port][hold].answered  = 1'b0;
        port_backlog[port].push_back(head);
        frames_sent++;
    endtask

    // ------------------------------------------------------------------
    // crossbar queues, four requests a port

    always @(posedge clock) begin
        logic [3:0] valid_next;
        for (int p = 0; p < 4; p++) begin
            if (head_pop[p]) begin
                if (port_queue[p].size() == 0 || !head_valid[p])
                    error($sformatf("pop of port %0d without a head", p));
                else
                    void'(port_queue[p].pop_front());
            end
            if (port_queue[p].size() < 4 && port_backlog[p].size() != 0)
                port_queue[p].push_back(port_backlog[p].pop_front());
            valid_next[p] = port_queue[p].size() != 0;
            head_request[197*p +: 197] <= valid_next[p] ? port_queue[p][0] : 197'd0;
        end
        head_valid <= valid_next;
        // the crossbar's block RAM read of the named port's head
        head_payload <= head_request[197*payload_port + 20 +: 177];
    end

    // slot, key port and hold slot of each head
    for (genvar p = 0; p < 4; p++) begin : fields
        assign head_fields[30*p +: 30] = {head_request[197*p + 189 +: 8], head_request[197*p +: 22]};
    end

    // ------------------------------------------------------------------
    // behavioural controller

    bit          stall_commands = 1'b0;
    bit          stall_reads = 1'b0;
    int          command_capacity = 15;
    int          random_stalls = 0;
    logic [31:0] memory [int][16];
    logic [21:0] command_queue [$];
    logic [31:0] write_queue [$];
    logic [32:0] read_queue [$];
    int          read_slots [$];
    int          claimed_words = 0;
    int          execute_wait = 0;
    int          lines_read = 0;
    int          lines_written = 0;
    int          zero_lines = 0;
    bit          garbage = 1'b0;

    function automatic logic [31:0] stored_word(input int slot, input int word);
        if (memory.exists(slot))
            return memory[slot][word];
        // contents lost by a reset are not zero
        return garbage ? 32'hdead0000 ^ 32'(slot * 16 + word) : 32'd0;
    endfunction

    always @(posedge clock) begin
        if (!channel_ready) begin
            command_queue.delete();
            write_queue.delete();
            read_queue.delete();
            read_slots.delete();
            claimed_words = 0;
        end else begin
            if (command_valid && command_ready) begin
                if (command_op == 2'd1) begin
                    // the sixteen words must already be in the write queue
                    if (write_queue.size() < claimed_words + 16)
                        error($sformatf("write of slot %0d before its data", command_slot));
                    claimed_words += 16;
                end
                command_queue.push_back({command_op, command_slot});
            end
            if (write_data_valid && write_data_ready)
                write_queue.push_back(write_data);
            if (read_data_valid && read_data_ready)
                void'(read_queue.pop_front());

            // one line at a time, in order
            if (execute_wait > 0)
                execute_wait--;
            else if (command_queue.size() != 0 && !stall_commands) begin
                logic [21:0] command;
                int slot;
                command = command_queue[0];
                slot = int'(command[19:0]);
                if (command[21:20] == 2'd1 && write_queue.size() >= 16) begin
                    void'(command_queue.pop_front());
                    for (int w = 0; w < 16; w++)
                        memory[slot][w] = write_queue.pop_front();
                    claimed_words -= 16;
                    lines_written++;
                    if (slot == trace_slot)
                        $display("trace %0d: memory write slot %0d word4 %h word3 %h", cycle, slot, memory[slot][4], memory[slot][3]);
                    execute_wait = 8 + $urandom_range(0, random_stalls);
                end else if (command[21:20] == 2'd2) begin
                    void'(command_queue.pop_front());
                    for (int w = 0; w < 16; w++)
                        memory[slot][w] = 32'd0;
                    zero_lines++;
                    execute_wait = 2;
                end else if ((command[21:20] == 2'd0 || command[21:20] == 2'd3) && !stall_reads
                             && read_queue.size() < 64) begin
                    void'(command_queue.pop_front());
                    for (int w = 0; w < 16; w++)
                        read_queue.push_back({w == 15, stored_word(slot, w)});
                    read_slots.push_back(slot);
                    if (slot == trace_slot)
                        $display("trace %0d: memory read slot %0d word4 %h word3 %h", cycle, slot, stored_word(slot, 4), stored_word(slot, 3));
                    lines_read++;
                    execute_wait = 8 + $urandom_range(0, random_stalls);
                end
            end
        end
        command_ready    <= channel_ready && command_queue.size() < command_capacity
                            && (random_stalls == 0 || $urandom_range(0, 3) != 0);
        write_data_ready <= channel_ready && (random_stalls == 0 || $urandom_range(0, 3) != 0);
        read_data_valid  <= channel_ready && read_queue.size() != 0
                            && (random_stalls == 0 || $urandom_range(0, 3) != 0);
        read_data        <= read_queue.size() != 0 ? read_queue[0][31:0] : 32'd0;
        read_data_last   <= read_queue.size() != 0 ? read_queue[0][32] : 1'b0;
    end

    // merge backpressure
    bit verdict_stalls = 1'b0;

    always @(posedge clock)
        verdict_ready <= !verdict_stalls || $urandom_range(0, 4) != 0;

    // ------------------------------------------------------------------
    // golden table, replayed in commit order through a second context_update

    typedef struct {
        int           kind;
        int           slot;
        logic [177:0] payload;
        int           port;
        int           hold;
        logic [511:0] record;
        logic [15:0]  timeout;
        bit           evict;
        logic [3:0]   reason;
        bit           changed;
        bit           expired;
        bit           evicted;
        bit           takeover;
    } applied_t;

    localparam KIND_FRAME = 0;
    localparam KIND_VISIT = 1;
    localparam KIND_CLEAR = 2;

    applied_t    applied [$];
    logic [511:0] golden [int];
    logic [31:0] visit_ticks [int];

    logic [511:0] reference_record = 512'd0;
    logic [177:0] reference_payload = 178'd0;
    logic [15:0]  reference_timeout = 16'd1;
    logic         reference_evict = 1'b0;
    wire  [511:0] reference_result;
    wire  [3:0]   reference_reason;
    wire          reference_changed;
    wire          reference_expired;
    wire          reference_evicted;
    wire          reference_takeover;

    context_update reference (
        .clock          (clock),
        .record         (reference_record[399:0]),
        .visit          (reference_payload[177]),
        .key            (reference_payload[101:0]),
        .start          (reference_payload[114:102]),
        .end_bytes      (reference_payload[131:115]),
        .ihl            (reference_payload[135:132]),
        .last           (reference_payload[136]),
        .tick           (reference_payload[168:137]),
        .timeout        (reference_timeout),
        .policy_evict   (reference_evict),
        .result         (reference_result),
        .reason         (reference_reason),
        .changed        (reference_changed),
        .expired_event  (reference_expired),
        .evicted_event  (reference_evicted),
        .takeover_event (reference_takeover)
    );

    int       reference_wait = 0;
    applied_t reference_op;
    int       golden_expired = 0;
    int       golden_evicted = 0;
    int       golden_takeover = 0;
    int       golden_applied = 0;

    always @(posedge clock) begin
        if (reference_wait > 1) begin
            reference_wait--;
        end else if (reference_wait == 1) begin
            reference_wait = 0;
            golden_applied++;
            if (reference_changed !== reference_op.changed)
                error($sformatf("slot %0d changed flag %0b, golden %0b", reference_op.slot,
                                reference_op.changed, reference_changed));
            if (reference_changed && reference_result !== reference_op.record)
                error($sformatf("slot %0d record\n  golden %h\n  bank   %h", reference_op.slot,
                                reference_result, reference_op.record));
            if (reference_op.kind == KIND_FRAME && reference_reason !== reference_op.reason)
                error($sformatf("port %0d hold %0d reason %0d, golden %0d", reference_op.port,
                                reference_op.hold, reference_op.reason, reference_reason));
            if (reference_expired !== reference_op.expired || reference_evicted !== reference_op.evicted
                || reference_takeover !== reference_op.takeover)
                error($sformatf("slot %0d events differ", reference_op.slot));
            golden_expired += int'(reference_expired);
            golden_evicted += int'(reference_evicted);
            golden_takeover += int'(reference_takeover);
            if (reference_changed)
                golden[reference_op.slot] = reference_result;
            if (reference_op.slot == trace_slot)
                $display("trace %0d: golden kind %0d reason %0d changed %0b word3 before %h after %h tick %0d", cycle,
                         reference_op.kind, reference_reason, reference_changed, reference_record[127:96],
                         golden.exists(trace_slot) ? golden[trace_slot][127:96] : 32'd0, reference_payload[168:137]);
        end else if (applied.size() != 0) begin
            reference_op = applied.pop_front();
            if (reference_op.kind == KIND_CLEAR) begin
                golden.delete();
            end else begin
                reference_record  <= golden.exists(reference_op.slot) ? golden[reference_op.slot] : 512'd0;
                reference_payload <= reference_op.payload;
                reference_timeout <= reference_op.timeout;
                reference_evict   <= reference_op.evict;
                reference_wait = 7;
            end
        end
    end

    // ------------------------------------------------------------------
    // monitor of the last stage, the trace and the verdicts

    int dut_expired = 0;
    int dut_evicted = 0;
    int dut_takeover = 0;
    int refusals = 0;
    int allocations = 0;
    int appends = 0;
    int hits = 0;
    int replays = 0;
    int dirty_allocations = 0;
    int clears = 0;
    logic [10:0] commit_expected = 11'd0;

    // the rules sample the configuration five cycles before the last stage
    logic [15:0] timeout_history [0:7];
    bit          evict_history [0:7];

    always @(posedge clock) begin
        applied_t op;
        cycle++;
        for (int i = 7; i > 0; i--) begin
            timeout_history[i] = timeout_history[i-1];
            evict_history[i]   = evict_history[i-1];
        end
        timeout_history[0] = timeout;
        evict_history[0]   = policy_evict;

        if (commit_valid !== commit_expected[10])
            error("commit trace differs from the last stage");
        else if (commit_valid && {commit_port, commit_hold_slot} !== commit_expected[9:0])
            error("commit trace names another frame");
        commit_expected <= {dut.answer_w, dut.meta_w[58 +: 2], dut.meta_w[50 +: 8]};

        dut_expired  += int'(event_expired);
        dut_evicted  += int'(event_evicted);
        dut_takeover += int'(event_takeover);

        if (dut.offer_w && dut.decision_w == 2'd3)
            refusals++;
        if (dut.allocate_w)
            allocations++;
        if (dut.allocate_w && dut.dirty_w)
            dirty_allocations++;
        if (dut.append_w)
            appends++;
        if (dut.offer_w && dut.decision_w == 2'd0)
            hits++;
        if (dut.replay_w)
            replays++;

        if (dut.visit_accepted)
            visit_ticks[int'(dut.slot_w)] = dut.visit_tick;

        // every completed fill belongs to the line that asked for it
        if (dut.fill_done) begin
            if (read_slots.size() == 0)
                error("fill return without a read");
            else begin
                int slot;
                slot = read_slots.pop_front();
                if (!dut.discarding && slot != int'(dut.entry_slot[20*dut.fill_entry +: 20]))
                    error($sformatf("fill of slot %0d went to entry %0d of slot %0d", slot, dut.fill_entry,
                                    dut.entry_slot[20*dut.fill_entry +: 20]));
            end
        end

        if (trace_slot >= 0 && dut.valid_w && int'(dut.slot_w) % 128 == trace_slot % 128)
            $display("trace %0d: slot %0d kind %0d decision %0d visit %0b way %0d entry %0d changed %0b reason %0d state %0d tick %0d created %0d",
                     cycle, dut.slot_w, dut.kind_w, dut.decision_w, dut.visit_w, dut.way_w, dut.entry_w,
                     dut.rule_changed, dut.rule_reason, dut.rule_record[2:0], dut.rules.three_tick,
                     dut.rule_record[141:110]);
        if (trace_slot >= 0 && (dut.line_write || dut.line_word_write != 0) && dut.line_write_address[6:0] == 7'(trace_slot % 128))
            $display("trace %0d: ebr write address %h whole %0b words %b", cycle, dut.line_write_address, dut.line_write, dut.line_word_write);
        if (trace_slot >= 0 && dut.meta_4[0] && dut.line_read_address[6:0] == 7'(trace_slot % 128))
            $display("trace %0d: ebr read address %h kind %0d", cycle, dut.line_read_address, dut.meta_4[2:1]);
        if (trace_slot >= 0 && dut.write_w && int'(dut.slot_w) == trace_slot)
            $display("trace %0d: line write word4 %h word3 %h", cycle, dut.rule_record[159:128], dut.rule_record[127:96]);
        if (trace_slot >= 0 && dut.load_buffer && {dut.meta_5[37 +: 13], dut.meta_5[13:7]} == 20'(trace_slot))
            $display("trace %0d: buffer load word4 %h word3 %h", cycle, dut.line_read_data[36*4 +: 32], dut.line_read_data[36*3 +: 32]);
        if (trace_slot >= 0 && dut.allocate_w && int'(dut.slot_w) % 128 == trace_slot % 128)
            $display("trace %0d: victim valid %0b dirty %0b slot %0d", cycle, dut.meta_w[36], dut.meta_w[35],
                     {dut.meta_w[37 +: 13], dut.slot_w[6:0]});
        if (trace_slot >= 0 && command_valid && command_ready && command_slot == 20'(trace_slot))
            $display("trace %0d: command %0d slot %0d", cycle, command_op, command_slot);

        if (dut.applied_w) begin
            op.slot     = int'(dut.slot_w);
            op.record   = dut.rule_record;
            op.reason   = dut.rule_reason;
            op.changed  = dut.rule_changed;
            op.expired  = dut.rule_expired;
            op.evicted  = dut.rule_evicted;
            op.takeover = dut.rule_takeover;
            op.timeout  = timeout_history[5];
            op.evict    = evict_history[5];
            if (dut.visit_w) begin
                op.kind = KIND_VISIT;
                op.payload = 178'd0;
                op.payload[177] = 1'b1;
                if (dut.offer_w && dut.decision_w == 2'd0)
                    op.payload[168:137] = dut.visit_tick;
                else if (visit_ticks.exists(op.slot))
                    op.payload[168:137] = visit_ticks[op.slot];
                else
                    error($sformatf("replayed visit of slot %0d was never accepted", op.slot));
            end else begin
                int p;
                int h;
                p = int'(dut.meta_w[58 +: 2]);
                h = int'(dut.meta_w[50 +: 8]);
                op.kind = KIND_FRAME;
                op.port = p;
                op.hold = h;
                if (!frames[p][h].pending || frames[p][h].committed)
                    error($sformatf("port %0d hold %0d applied twice or never sent", p, h));
                if (frames[p][h].head[19:0] != dut.slot_w)
                    error($sformatf("port %0d hold %0d applied to slot %0d", p, h, dut.slot_w));
                frames[p][h].committed = 1'b1;
                frames[p][h].reason = dut.rule_reason;
                frames_committed++;
                op.payload = {1'b0, frames[p][h].head[196:20]};
                // commits of one port and one slot keep the port's order
                if (last_sequence[p].exists(op.slot) && last_sequence[p][op.slot] > frames[p][h].order)
                    error($sformatf("port %0d slot %0d applied out of order", p, op.slot));
                last_sequence[p][op.slot] = frames[p][h].order;
            end
            applied.push_back(op);
        end

        if (dut.trigger && dut.cleared) begin
            op.kind = KIND_CLEAR;
            applied.push_back(op);
            clears++;
        end

        if (verdict_valid && verdict_ready) begin
            int p;
            int h;
            p = int'(verdict[1:0]);
            h = int'(verdict[9:2]);
            if (!frames[p][h].pending || frames[p][h].answered)
                error($sformatf("verdict for port %0d hold %0d that is not waiting", p, h));
            else if (frames[p][h].committed) begin
                if (verdict[13:10] !== frames[p][h].reason)
                    error($sformatf("port %0d hold %0d verdict %0d, applied %0d", p, h, verdict[13:10],
                                    frames[p][h].reason));
            end else begin
                if (verdict[13:10] !== (bypass_drop ? BYPASS_DROP : BYPASS_PASS))
                    error($sformatf("port %0d hold %0d verdict %0d without a commit", p, h,
                                    verdict[13:10]));
                bypass_verdicts++;
            end
            frames[p][h].answered = 1'b1;
            frames[p][h].pending = 1'b0;
            frames_answered++;
        end
    end

    // ------------------------------------------------------------------
    // invariants of the bank's own tables

    always @(posedge clock) begin
        if (!reset) begin
            if (dut.queue_count > 3'd4)
                error("command queue overflow");
            if (int'(dut.commands_claimed) + int'(dut.queue_count) > 4)
                error("command claims exceed the queue");
            if (dut.fill_order_count > 5'd16)
                error("fill order overflow");
            for (int a = 0; a < 16; a++)
                for (int b = a + 1; b < 16; b++)
                    if (dut.entry_busy[a] && dut.entry_busy[b]
                        && dut.entry_set[7*a +: 7] == dut.entry_set[7*b +: 7]
                        && dut.entry_way[2*a +: 2] == dut.entry_way[2*b +: 2])
                        error($sformatf("entries %0d and %0d share a line", a, b));
            if (tracking && clearing)
                error("tracking while clearing");
        end
    end

    // ------------------------------------------------------------------
    // helpers

    task automatic run(input int count);
        repeat (count) @(posedge clock);
    endtask

    task automatic drain(input int limit);
        int waited;
        waited = 0;
        while ((frames_answered != frames_sent || applied.size() != 0 || reference_wait != 0
                || dut.entry_busy != 16'd0 || command_queue.size() != 0 || read_queue.size() != 0
                || dut.queue_count != 3'd0) && waited < limit) begin
            @(posedge clock);
            waited++;
        end
        if (waited >= limit)
            error($sformatf("not drained: %0d of %0d frames answered, entries %b", frames_answered,
                            frames_sent, dut.entry_busy));
    endtask

    task automatic wait_tracking(input int limit);
        int waited;
        waited = 0;
        while (!tracking && waited < limit) begin
            @(posedge clock);
            waited++;
        end
        if (!tracking)
            error("tracking did not rise");
    endtask

    // the cache and the memory together must hold the golden table
    task automatic check_table(input string name);
        int mismatches;
        mismatches = 0;
        for (int slot = 0; slot < (1 << table_bits); slot++) begin
            logic [511:0] want;
            logic [511:0] have;
            logic [61:0]  tag_word;
            bit           cached;
            want = golden.exists(slot) ? golden[slot] : 512'd0;
            tag_word = dut.tags.memory[slot % 128];
            cached = 1'b0;
            for (int w = 0; w < 4; w++)
                if (tag_word[15*w + 14] && tag_word[15*w +: 13] == 13'(slot / 128)) begin
                    cached = 1'b1;
                    for (int j = 0; j < 16; j++) begin
                        logic [35:0] word;
                        case (j)
                            0: word = dut.line[0].word.memory[w * 128 + slot % 128];
                            1: word = dut.line[1].word.memory[w * 128 + slot % 128];
                            2: word = dut.line[2].word.memory[w * 128 + slot % 128];
                            3: word = dut.line[3].word.memory[w * 128 + slot % 128];
                            4: word = dut.line[4].word.memory[w * 128 + slot % 128];
                            5: word = dut.line[5].word.memory[w * 128 + slot % 128];
                            6: word = dut.line[6].word.memory[w * 128 + slot % 128];
                            7: word = dut.line[7].word.memory[w * 128 + slot % 128];
                            8: word = dut.line[8].word.memory[w * 128 + slot % 128];
                            9: word = dut.line[9].word.memory[w * 128 + slot % 128];
                            10: word = dut.line[10].word.memory[w * 128 + slot % 128];
                            11: word = dut.line[11].word.memory[w * 128 + slot % 128];
                            12: word = dut.line[12].word.memory[w * 128 + slot % 128];
                            13: word = dut.line[13].word.memory[w * 128 + slot % 128];
                            14: word = dut.line[14].word.memory[w * 128 + slot % 128];
                            default: word = dut.line[15].word.memory[w * 128 + slot % 128];
                        endcase
                        have[32*j +: 32] = word[31:0];
                        if (word[35:32] !== {^word[31:24], ^word[23:16], ^word[15:8], ^word[7:0]})
                            mismatches++;
                    end
                end
            if (!cached)
                for (int j = 0; j < 16; j++)
                    have[32*j +: 32] = stored_word(slot, j);
            if (have !== want) begin
                mismatches++;
                if (mismatches <= 5)
                    $display("  slot %0d %s\n    want %h\n    have %h", slot, cached ? "cached" : "memory",
                             want, have);
            end
        end
        if (mismatches != 0)
            error($sformatf("%s: %0d slots or parity words differ from the golden table", name,
                            mismatches));
        else
            $display("%s: table matches", name);
    endtask

    task automatic report(input string name);
        $display("%s: sent %0d answered %0d committed %0d bypassed %0d | hits %0d appends %0d allocations %0d (dirty %0d) replays %0d refusals %0d | reads %0d writes %0d zero %0d",
                 name, frames_sent, frames_answered, frames_committed, bypass_verdicts, hits, appends,
                 allocations, dirty_allocations, replays, refusals, lines_read, lines_written, zero_lines);
    endtask

    // ------------------------------------------------------------------
    // scenarios

    int saved_refusals;
    int saved_allocations;
    int datagram_base = 1000;

    task automatic expect_reason(input int port, input int hold, input logic [3:0] want, input string name);
        if (!frames[port][hold].answered && !frames[port][hold].committed)
            error($sformatf("%s: port %0d hold %0d has no verdict", name, port, hold));
        else if (frames[port][hold].reason !== want)
            error($sformatf("%s: port %0d hold %0d reason %0d, expected %0d", name, port, hold,
                            frames[port][hold].reason, want));
    endtask

    initial begin
        int hold_first;

        repeat (5) @(posedge clock);
        reset <= 1'b0;
        repeat (5) @(posedge clock);
        channel_ready <= 1'b1;
        wait_tracking(20000);
        $display("first clear done at cycle %0d, %0d zero lines", cycle, zero_lines);

        // hits and misses on one slot, then its neighbours
        send(0, 5, 1, 0, 16, 0, 100);
        drain(2000);
        send(0, 5, 1, 2, 16, 0, 100);
        send(1, 133, 2, 0, 8, 1, 100);
        send(2, 5, 3, 0, 8, 0, 100);
        drain(2000);
        send(0, 5, 1, 4, 16, 1, 101);
        drain(2000);
        report("hits and misses");

        // replay order: three frames of one slot meet a fill, the last two overlap
        stall_reads = 1'b1;
        hold_first = next_hold[2];
        send(2, 77, 901, 0, 16, 0, 110);
        send(2, 77, 901, 2, 16, 0, 110);
        send(2, 77, 901, 3, 16, 0, 110);
        run(200);
        stall_reads = 1'b0;
        drain(2000);
        expect_reason(2, hold_first, PASS_FRAGMENT, "replay order");
        expect_reason(2, hold_first + 1, PASS_FRAGMENT, "replay order");
        expect_reason(2, hold_first + 2, OVERLAP, "replay order");
        report("replay order");

        // four slots of one set fill together and a fifth is refused
        stall_reads = 1'b1;
        saved_refusals = refusals;
        for (int i = 0; i < 4; i++)
            send(i, 9 + 128 * (i + 1), 2000 + i, 0, 8, 0, 120);
        run(100);
        send(0, 9 + 128 * 6, 2010, 0, 8, 0, 120);
        run(200);
        if (refusals == saved_refusals)
            error("fifth slot of a filling set was not refused");
        if (dut.entry_busy == 16'd0)
            error("no fills in flight");
        stall_reads = 1'b0;
        drain(3000);
        report("fifth slot");

        // dirty victims: rotate six slots of one set, each twice
        for (int round = 0; round < 3; round++)
            for (int i = 0; i < 6; i++) begin
                send(i % 4, 40 + 128 * i, 3000 + i, 2 * round, 16, round == 2, 130 + round);
                run(30);
            end
        drain(5000);
        if (dirty_allocations == 0)
            error("no dirty victim was written back");
        check_table("dirty victims");
        report("dirty victims");

        // shared tables: fifteen fills outstanding, then two misses of two
        // sets on two ports in consecutive cycles
        stall_reads = 1'b1;
        for (int i = 0; i < 15; i++)
            send(i % 4, 200 + 128 * (i / 4) + (i % 4), 4000 + i, 0, 8, 0, 140);
        run(300);
        saved_allocations = allocations;
        send(0, 300, 4100, 0, 8, 0, 140);
        send(1, 301, 4101, 0, 8, 0, 140);
        run(200);
        if (allocations - saved_allocations != 1)
            error($sformatf("%0d allocations with one free entry", allocations - saved_allocations));
        stall_reads = 1'b0;
        drain(5000);
        report("shared tables");

        // command queue full: the controller stops taking commands
        stall_commands = 1'b1;
        command_capacity = 2;
        saved_refusals = refusals;
        for (int i = 0; i < 10; i++)
            send(i % 4, 500 + i, 4200 + i, 0, 8, 0, 150);
        run(300);
        if (refusals == saved_refusals)
            error("no refusal with the command queue full");
        if (dut.queue_count != 3'd4)
            error($sformatf("command queue holds %0d with the controller stopped", dut.queue_count));
        stall_commands = 1'b0;
        command_capacity = 15;
        drain(5000);
        check_table("command queue");
        report("command queue");

        // channel reset with fills and waiters in flight
        stall_reads = 1'b1;
        for (int i = 0; i < 12; i++)
            send(i % 4, 600 + (i % 5) * 128 + i / 5, 5000 + i % 5, i / 5, 8, 0, 160);
        run(150);
        channel_ready <= 1'b0;
        garbage = 1'b1;
        memory.delete();
        run(50);
        stall_reads = 1'b0;
        channel_ready <= 1'b1;
        wait_tracking(40000);
        drain(5000);
        if (bypass_verdicts == 0)
            error("no bypass verdict after the channel reset");
        check_table("channel reset");
        report("channel reset");

        // clear by a new enable while traffic runs
        bypass_drop <= 1'b1;
        for (int i = 0; i < 8; i++)
            send(i % 4, 700 + i, 5100 + i, 0, 8, 0, 170);
        run(20);
        clear_start <= 1'b1;
        @(posedge clock);
        clear_start <= 1'b0;
        wait_tracking(40000);
        drain(5000);
        bypass_drop <= 1'b0;
        check_table("clear start");
        report("clear start");

        // random traffic with the scanner racing frames
        random_stalls = 6;
        verdict_stalls = 1;
        timeout <= 16'd3;
        scan_interval <= 16'd16;
        policy_evict <= 1'b1;
        for (int n = 0; n < 6000; n++) begin
            int port;
            int slot;
            int datagram;
            port = $urandom_range(0, 3);
            slot = ($urandom_range(0, 3) * 128 + $urandom_range(0, 2)) + 128 * 4 * $urandom_range(0, 1);
            datagram = 7000 + slot * 2 + $urandom_range(0, 1);
            send(port, slot, datagram, $urandom_range(0, 12), 8 * $urandom_range(1, 3),
                 $urandom_range(0, 5) == 0, int'(tick) - $urandom_range(0, 1));
            if ($urandom_range(0, 3) == 0)
                run($urandom_range(1, 20));
            if (n % 40 == 0)
                tick <= tick + 1;
            if (n == 3000) begin
                policy_evict <= 1'b0;
                timeout <= 16'd0;
            end
        end
        verdict_stalls = 0;
        scan_interval <= 16'd60000;
        drain(100000);
        check_table("random");
        report("random");

        // random traffic across channel resets and new enables
        scan_interval <= 16'd24;
        for (int n = 0; n < 4500; n++) begin
            int port;
            int slot;
            port = $urandom_range(0, 3);
            slot = $urandom_range(0, 7) * 128 + $urandom_range(0, 1);
            send(port, slot, 9000 + slot, $urandom_range(0, 12), 8, 1'b0, int'(tick));
            run($urandom_range(1, 12));
            if (n % 50 == 0)
                tick <= tick + 1;
            if (n % 1500 == 100) begin
                channel_ready <= 1'b0;
                memory.delete();
                run($urandom_range(1, 40));
                channel_ready <= 1'b1;
            end
            if (n % 1500 == 1000) begin
                clear_start <= 1'b1;
                @(posedge clock);
                clear_start <= 1'b0;
            end
        end
        scan_interval <= 16'd60000;
        wait_tracking(40000);
        drain(100000);
        check_table("resets");
        report("resets");

        if (dut_expired != golden_expired || dut_evicted != golden_evicted || dut_takeover != golden_takeover)
            error($sformatf("event counts %0d %0d %0d, golden %0d %0d %0d", dut_expired, dut_evicted,
                            dut_takeover, golden_expired, golden_evicted, golden_takeover));
        $display("events: expired %0d evicted %0d takeover %0d, golden operations %0d, clears %0d",
                 dut_expired, dut_evicted, dut_takeover, golden_applied, clears);
        $display("%0d cycles, %0d errors", cycle, errors);
        if (errors == 0)
            $display("test passed");
        else
            $display("test failed");
        $finish;
    end

    // a stall with frames waiting ends the run with the bank's state
    int idle_cycles = 0;

    always @(posedge clock) begin
        if (frames_answered == frames_sent || verdict_valid)
            idle_cycles = 0;
        else
            idle_cycles++;
        if (idle_cycles == 30000) begin
            error("no verdict for 30000 cycles");
            $display("tracking %b clearing %b entries %b states %h counts %h arrived %b pick %b/%0d",
                     tracking, clearing, dut.entry_busy, dut.entry_state, dut.entry_count,
                     dut.arrived_valid, dut.replay_pick_valid, dut.replay_pick);
            $display("queue %0d claimed %0d buffer %0d fills %0d discard %0d in_pipe %b heads %b in flight %0d verdicts %0d",
                     dut.queue_count, dut.commands_claimed, dut.buffer_state, dut.fill_order_count,
                     dut.discard_count, dut.in_pipe, head_valid, dut.verdicts_in_flight, dut.verdict_count);
            $display("test failed");
            $finish;
        end
    end

    initial begin
        #50000000;
        $display("timeout at cycle %0d", cycle);
        $display("test failed");
        $finish;
    end

endmodule

`default_nettype wire
