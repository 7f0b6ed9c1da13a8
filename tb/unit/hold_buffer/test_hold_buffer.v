`default_nettype none
`timescale 1ns / 1ps

module test_hold_buffer;

    localparam FRAMES     = 16384;
    localparam STORE      = 2048;
    localparam RING       = 256;
    localparam LIMIT      = 10;
    localparam GAP_SLACK  = 8;
    localparam ROOM_SLACK = 2;
    localparam GLITCH     = 3;

    // transmit fifo of the paired port, as the specification sizes it
    localparam TX_FIFO_WORDS  = 511;
    localparam LONGEST_WORDS  = 191;
    localparam TX_FREE_LAG    = 4;
    localparam WORD_CYCLES    = 8;
    // A passed head frame can have room for TX_FREE_LAG cycles before the
    // free count shows the drained words, and for three more while the check,
    // the read and the transmit queue pass its first word. The slack allows
    // one cycle beyond that.
    localparam COPY_SLACK     = TX_FREE_LAG + 4;
    // The short gap seen here was computed from a free count two cycles old
    // and a head age three cycles old, and the count moves by at most a word
    // a cycle. The required wait therefore takes the lowest count of the
    // last WAIT_WINDOW cycles and an age WAIT_WINDOW cycles short, and the
    // allowed wait the highest count.
    localparam WAIT_WINDOW    = 4;

    reg         clock = 1'b0;
    reg         reset = 1'b1;
    reg         reset_ending = 1'b0;
    reg  [31:0] cycle = 0;

    always #5 clock = !clock;

    always @(posedge clock)
        cycle <= cycle + 1;

    // device under test
    reg         hold_frame_valid;
    wire        hold_frame_ready;
    reg  [10:0] hold_frame_length;
    wire        hold_frame_accept;
    wire [7:0]  hold_frame_slot;
    reg         hold_write_valid;
    wire        hold_write_ready;
    reg  [63:0] hold_write_data;
    reg         hold_write_last;
    reg         hold_verdict_valid;
    wire        hold_verdict_ready;
    reg  [7:0]  hold_verdict_slot;
    reg  [3:0]  hold_verdict_reason;
    reg         verdict_valid;
    reg  [7:0]  verdict_slot;
    reg  [3:0]  verdict_reason;
    wire        tx_valid;
    reg         tx_ready;
    wire [63:0] tx_data;
    wire        tx_last;
    wire [2:0]  tx_bytes;
    reg  [9:0]  tx_fifo_free;
    wire        release_valid;
    wire [3:0]  release_reason;
    wire [10:0] release_length;
    wire [31:0] release_sequence;
    reg  [15:0] gap_bytes;
    reg  [15:0] gap_age;
    wire        short_gap;

    hold_buffer #(.PORT(1)) dut (
        .clock               (clock),
        .reset               (reset),
        .hold_frame_valid    (hold_frame_valid),
        .hold_frame_ready    (hold_frame_ready),
        .hold_frame_length   (hold_frame_length),
        .hold_frame_accept   (hold_frame_accept),
        .hold_frame_slot     (hold_frame_slot),
        .hold_write_valid    (hold_write_valid),
        .hold_write_ready    (hold_write_ready),
        .hold_write_data     (hold_write_data),
        .hold_write_last     (hold_write_last),
        .hold_verdict_valid  (hold_verdict_valid),
        .hold_verdict_ready  (hold_verdict_ready),
        .hold_verdict_slot   (hold_verdict_slot),
        .hold_verdict_reason (hold_verdict_reason),
        .verdict_valid       (verdict_valid),
        .verdict_slot        (verdict_slot),
        .verdict_reason      (verdict_reason),
        .tx_valid            (tx_valid),
        .tx_ready            (tx_ready),
        .tx_data             (tx_data),
        .tx_last             (tx_last),
        .tx_bytes            (tx_bytes),
        .tx_fifo_free        (tx_fifo_free),
        .release_valid       (release_valid),
        .release_reason      (release_reason),
        .release_length      (release_length),
        .release_sequence    (release_sequence),
        .gap_bytes           (gap_bytes),
        .gap_age             (gap_age),
        .short_gap           (short_gap)
    );

    // knobs, set by the phases below
    reg  [31:0] frames_wanted;
    reg  [10:0] fixed_length;
    reg  [6:0]  offer_stall;
    reg  [6:0]  write_stall;
    reg  [6:0]  bank_rate;
    reg  [6:0]  parser_rate;
    reg         verdicts_enabled;
    reg         pass_only;
    reg  [6:0]  drain_rate;
    reg  [6:0]  tx_stall;

    // frame records, by arrival number
    reg  [10:0] frame_length   [0:FRAMES-1];
    reg  [7:0]  frame_slot     [0:FRAMES-1];
    reg  [31:0] frame_sequence [0:FRAMES-1];
    reg  [31:0] frame_allocated [0:FRAMES-1];
    reg  [31:0] frame_completed [0:FRAMES-1];
    reg         frame_complete [0:FRAMES-1];
    reg         frame_decided  [0:FRAMES-1];
    reg         frame_delivered [0:FRAMES-1];
    reg  [3:0]  frame_reason   [0:FRAMES-1];

    function [63:0] frame_word(input [31:0] frame, input [31:0] index);
        frame_word = {frame * 32'h9e3779b1 ^ index * 32'h85ebca6b, index ^ (frame << 11) ^ 32'h5bd1e995};
    endfunction

    function [8:0] words_of(input [10:0] length);
        words_of = (length + 11'd7) >> 3;
    endfunction

    function passes(input [3:0] reason);
        passes = (reason == 4'd0) || (reason == 4'd1) || (reason == 4'd10);
    endfunction

    reg  [31:0] errors = 0;
    string      phase = "start";

    task report(input [8*48-1:0] what, input [63:0] expected, input [63:0] seen);
        begin
            if (errors < LIMIT)
                $display("FAIL hold_buffer.%0s at cycle %0d: %0s expected %0h seen %0h", phase, cycle, what, expected, seen);
            errors = errors + 1;
        end
    endtask

    // cycles from the end of a reset until the buffer first takes a frame
    reg  [31:0] since_reset;
    reg         ready_seen;
    reg  [31:0] longest_wait = 0;

    always @(posedge clock) begin
        if (reset) begin
            since_reset <= 0;
            ready_seen  <= 1'b0;
        end else if (!ready_seen) begin
            since_reset <= since_reset + 1;
            if (hold_frame_ready) begin
                ready_seen <= 1'b1;
                if (since_reset > longest_wait)
                    longest_wait <= since_reset;
            end
        end
    end

    // frame source, as the parser drives it
    localparam [1:0] WRITER_IDLE  = 2'd0;
    localparam [1:0] WRITER_OFFER = 2'd1;
    localparam [1:0] WRITER_WRITE = 2'd2;

    reg  [1:0]  writer_state;
    reg  [31:0] writer_frame;
    reg  [31:0] writer_word;
    reg  [31:0] next_frame;
    reg  [31:0] first_frame_of_phase;
    reg  [31:0] sequence_base;
    reg  [31:0] accepted_count;
    reg  [31:0] refused_count;
    reg  [10:0] length;
    reg  [31:0] first_cycle_frames;

    function [10:0] random_length(input integer draw);
        integer pick;
        begin
            pick = draw % 100;
            if (pick < 40)
                random_length = 60 + $urandom % 5;
            else if (pick < 60)
                random_length = 60 + $urandom % 141;
            else if (pick < 80)
                random_length = 200 + $urandom % 1323;
            else if (pick < 90)
                random_length = 1522;
            else
                random_length = 1514 + $urandom % 9;
        end
    endfunction

    task offer_frame;
        begin
            length = (fixed_length != 0) ? fixed_length : random_length($urandom);
            frame_length[next_frame]   <= length;
            frame_complete[next_frame] <= 1'b0;
            frame_decided[next_frame]  <= 1'b0;
            frame_delivered[next_frame] <= 1'b0;
            hold_frame_valid  <= 1'b1;
            hold_frame_length <= length;
            writer_frame      <= next_frame;
            next_frame        <= next_frame + 1;
            writer_state      <= WRITER_OFFER;
        end
    endtask

    task write_word(input [31:0] frame, input [31:0] index);
        begin
            if ($urandom % 100 < write_stall) begin
                hold_write_valid <= 1'b0;
            end else begin
                hold_write_valid <= 1'b1;
                hold_write_data  <= frame_word(frame, index);
                hold_write_last  <= index == words_of(frame_length[frame]) - 1;
            end
            writer_word <= index;
        end
    endtask

    always @(posedge clock) begin
        if (reset) begin
            hold_frame_valid <= 1'b0;
            hold_write_valid <= 1'b0;
            writer_state     <= WRITER_IDLE;
            sequence_base    <= next_frame;
            if (reset_ending && next_frame - first_frame_of_phase < frames_wanted) begin
                offer_frame;
                first_cycle_frames <= first_cycle_frames + 1;
            end
        end else begin
            case (writer_state)
                WRITER_IDLE: begin
                    if (next_frame - first_frame_of_phase < frames_wanted && $urandom % 100 >= offer_stall)
                        offer_frame;
                end

                WRITER_OFFER: begin
                    if (hold_frame_ready) begin
                        hold_frame_valid <= 1'b0;
                        frame_slot[writer_frame]      <= hold_frame_slot;
                        frame_sequence[writer_frame]  <= writer_frame - sequence_base;
                        frame_allocated[writer_frame] <= cycle;
                        if (hold_frame_accept) begin
                            accepted_count <= accepted_count + 1;
                            writer_state   <= WRITER_WRITE;
                            write_word(writer_frame, 0);
                        end else begin
                            refused_count <= refused_count + 1;
                            writer_state  <= WRITER_IDLE;
                        end
                    end
                end

                WRITER_WRITE: begin
                    if (!hold_write_valid) begin
                        write_word(writer_frame, writer_word);
                    end else if (hold_write_ready) begin
                        if (hold_write_last) begin
                            hold_write_valid <= 1'b0;
                            frame_complete[writer_frame]  <= 1'b1;
                            frame_completed[writer_frame] <= cycle;
                            writer_state <= WRITER_IDLE;
                        end else begin
                            write_word(writer_frame, writer_word + 1);
                        end
                    end
                end

                default: writer_state <= WRITER_IDLE;
            endcase
        end
    end

    // verdicts for written frames, in random order, from both ports
    reg  [31:0] pending [0:FRAMES-1];
    integer     pending_count;
    integer     pick;
    reg  [31:0] chosen;
    reg  [3:0]  reason;
    reg  [31:0] parser_sent;
    reg  [31:0] bank_sent;
    reg  [31:0] both_sent;
    reg  [31:0] parser_frame;

    function [3:0] random_reason(input integer draw);
        reg [3:0] drop;
        begin
            if (pass_only || draw % 2 == 0) begin
                case ($urandom % 3)
                    0: random_reason = 4'd0;
                    1: random_reason = 4'd1;
                    default: random_reason = 4'd10;
                endcase
            end else begin
                drop = $urandom % 13;
                random_reason = drop + ((drop >= 4'd8) ? 4'd3 : 4'd2);
            end
        end
    endfunction

    always @(posedge clock) begin
        if (reset) begin
            pending_count      = 0;
            verdict_valid      <= 1'b0;
            hold_verdict_valid <= 1'b0;
        end else begin
            if (hold_write_valid && hold_write_ready && hold_write_last) begin
                pending[pending_count] = writer_frame;
                pending_count = pending_count + 1;
            end

            if (verdict_valid && hold_verdict_valid && hold_verdict_ready)
                both_sent <= both_sent + 1;

            // the buffer has a verdict once its port takes it
            if (hold_verdict_valid && hold_verdict_ready)
                frame_delivered[parser_frame] <= 1'b1;

            verdict_valid <= 1'b0;
            if (verdicts_enabled && pending_count > 0 && $urandom % 100 < bank_rate) begin
                pick = $urandom % pending_count;
                chosen = pending[pick];
                pending[pick] = pending[pending_count - 1];
                pending_count = pending_count - 1;
                reason = random_reason($urandom);
                frame_reason[chosen]  <= reason;
                frame_decided[chosen] <= 1'b1;
                frame_delivered[chosen] <= 1'b1;
                verdict_valid  <= 1'b1;
                verdict_slot   <= frame_slot[chosen];
                verdict_reason <= reason;
                bank_sent <= bank_sent + 1;
            end

            if (!hold_verdict_valid || hold_verdict_ready) begin
                hold_verdict_valid <= 1'b0;
                if (verdicts_enabled && pending_count > 0 && $urandom % 100 < parser_rate) begin
                    pick = $urandom % pending_count;
                    chosen = pending[pick];
                    pending[pick] = pending[pending_count - 1];
                    pending_count = pending_count - 1;
                    reason = random_reason($urandom);
                    frame_reason[chosen]  <= reason;
                    frame_decided[chosen] <= 1'b1;
                    hold_verdict_valid  <= 1'b1;
                    hold_verdict_slot   <= frame_slot[chosen];
                    parser_frame        <= chosen;
                    hold_verdict_reason <= reason;
                    parser_sent <= parser_sent + 1;
                end
            end
        end
    end

    // transmit fifo of the paired port
    // A drained word reaches the free count TX_FREE_LAG cycles late, as the
    // read pointer does through its synchronizer, so the count can be below
    // the true free space but never above it. tx_ready follows the count for
    // the same reason.
    reg  [9:0]  tx_held;
    reg  [9:0]  tx_counted;
    reg  [9:0]  held_next;
    reg  [9:0]  counted_next;
    reg  [9:0]  tx_held_most;
    reg         drained_now;
    reg  [TX_FREE_LAG-1:0] drained_late;

    always @(posedge clock) begin
        held_next = tx_held + (tx_valid && tx_ready);
        drained_now = held_next != 0 && $urandom % 100 < drain_rate;
        held_next = held_next - drained_now;
        counted_next = tx_counted + (tx_valid && tx_ready) - drained_late[TX_FREE_LAG-1];
        tx_held      <= held_next;
        tx_counted   <= counted_next;
        drained_late <= {drained_late, drained_now};
        tx_fifo_free <= TX_FIFO_WORDS - counted_next;
        tx_ready     <= (counted_next < TX_FIFO_WORDS) && ($urandom % 100 >= tx_stall);
        if (held_next > tx_held_most)
            tx_held_most <= held_next;
    end

    // scoreboard of held frames in arrival order
    reg  [31:0] held [0:FRAMES-1];
    reg  [31:0] held_read;
    reg  [31:0] held_write;
    reg  [31:0] held_words;
    reg  [31:0] held_bytes;
    reg  [31:0] lag_words [0:ROOM_SLACK];
    reg  [31:0] lag_frames [0:ROOM_SLACK];
    reg  [31:0] tx_frame;
    reg  [31:0] tx_word;
    reg         tx_busy;
    reg         tx_offered;
    reg         copy_due;
    reg  [31:0] copy_wait;
    reg  [31:0] longest_copy_wait = 0;
    reg  [31:0] head;
    reg  [31:0] released_pass;
    reg  [31:0] released_drop;
    reg         gap_must;
    reg         gap_may;
    reg  [9:0]  fifo_words [0:WAIT_WINDOW-1];
    reg  [9:0]  words_low;
    reg  [9:0]  words_high;
    reg  [31:0] age_low;
    reg  [31:0] age_high;
    reg  [31:0] wait_low;
    reg  [31:0] wait_high;
    reg  [31:0] fifo_alone_cycles;
    reg  [31:0] wait_sum_cycles;
    reg  [31:0] must_since;
    reg  [31:0] may_clear_since;
    reg  [31:0] short_gap_cycles;
    integer     low_run = 0;
    integer     high_run = 0;
    integer     glitches_low = 0;
    integer     glitches_high = 0;
    integer     index;

    wire [31:0] held_frames = held_write - held_read;

    integer     past;

    always @(posedge clock) begin
        for (past = WAIT_WINDOW - 1; past > 0; past = past - 1)
            fifo_words[past] <= fifo_words[past - 1];
        fifo_words[0] <= TX_FIFO_WORDS - tx_fifo_free;
    end

    always @(posedge clock) begin
        if (reset) begin
            if (hold_frame_ready || hold_write_ready || hold_verdict_ready || tx_valid || release_valid)
                report("handshake signals low in reset", 0,
                       {hold_frame_ready, hold_write_ready, hold_verdict_ready, tx_valid, release_valid});
            held_read  = held_write;
            held_words = 0;
            held_bytes = 0;
            tx_busy    = 1'b0;
            tx_offered = 1'b0;
            copy_wait  = 0;
            for (index = 0; index <= ROOM_SLACK; index = index + 1) begin
                lag_words[index]  <= 0;
                lag_frames[index] <= 0;
            end
            must_since      <= cycle;
            may_clear_since <= cycle;
        end else begin
            head = held[held_read];

            // The first word is checked against the free count with no slack.
            // Only the buffer writes the fifo, so the count can only rise
            // between the buffer's own check and the first word.
            if (tx_valid && !tx_busy && !tx_offered && held_read != held_write
                    && tx_fifo_free < words_of(frame_length[head]))
                report("transmit fifo free words at the first offer", words_of(frame_length[head]),
                       tx_fifo_free);
            tx_offered = tx_valid && !tx_busy && !tx_ready;

            // copy to the transmit fifo
            if (tx_valid && tx_ready) begin
                if (!tx_busy) begin
                    if (held_read == held_write) begin
                        report("transmit word with no frame held", 0, tx_data);
                    end else begin
                        if (!frame_decided[head])
                            report("transmit before the verdict of the head frame", head, 0);
                        else if (!passes(frame_reason[head]))
                            report("transmit of a dropped frame, reason", frame_reason[head], 1);
                        if (tx_fifo_free < words_of(frame_length[head]))
                            report("transmit fifo free words at the first word", words_of(frame_length[head]),
                                   tx_fifo_free);
                    end
                    tx_frame = head;
                    tx_word  = 0;
                end
                if (tx_data !== frame_word(tx_frame, tx_word))
                    report("transmit data", frame_word(tx_frame, tx_word), tx_data);
                if (tx_last !== (tx_word == words_of(frame_length[tx_frame]) - 1))
                    report("transmit last", tx_word == words_of(frame_length[tx_frame]) - 1, tx_last);
                if (tx_last && tx_bytes !== frame_length[tx_frame][2:0])
                    report("transmit bytes in the last word", frame_length[tx_frame][2:0], tx_bytes);
                tx_word = tx_word + 1;
                tx_busy = !tx_last;
            end

            // release
            if (release_valid) begin
                if (held_read == held_write) begin
                    report("release with no frame held", 0, release_sequence);
                end else begin
                    if (!frame_decided[head])
                        report("release before the verdict", head, release_sequence);
                    if (release_reason != frame_reason[head])
                        report("release reason", frame_reason[head], release_reason);
                    if (release_length != frame_length[head])
                        report("release length", frame_length[head], release_length);
                    if (frame_length[head] >= 60 && release_sequence != frame_sequence[head])
                        report("release sequence", frame_sequence[head], release_sequence);
                    if (passes(frame_reason[head])) begin
                        released_pass <= released_pass + 1;
                        if (tx_busy || tx_frame != head || tx_word != words_of(frame_length[head]))
                            report("whole frame transmitted at its release, words", words_of(frame_length[head]),
                                   (tx_frame == head) ? tx_word : 0);
                    end else begin
                        released_drop <= released_drop + 1;
                    end
                    held_words = held_words - words_of(frame_length[head]);
                    held_bytes = held_bytes - frame_length[head];
                    held_read  = held_read + 1;
                end
            end

            // allocation against the room left
            if (hold_frame_valid && hold_frame_ready) begin
                if (hold_frame_accept && (held_frames >= RING
                        || held_words + words_of(hold_frame_length) > STORE))
                    report("accepted with no room, frames and words held", {held_frames, held_words}, 1);
                if (!hold_frame_accept && lag_frames[ROOM_SLACK] < RING
                        && lag_words[ROOM_SLACK] + words_of(hold_frame_length) <= STORE)
                    report("refused with room, frames and words held", {lag_frames[ROOM_SLACK],
                           lag_words[ROOM_SLACK]}, 0);
                if (hold_frame_accept) begin
                    held[held_write] = writer_frame;
                    held_write = held_write + 1;
                    held_words = held_words + words_of(hold_frame_length);
                    held_bytes = held_bytes + hold_frame_length;
                end
            end

            // the room check allows the freed room to show a few cycles late
            for (index = ROOM_SLACK; index > 0; index = index - 1) begin
                lag_words[index]  <= (lag_words[index - 1] > held_words) ? lag_words[index - 1] : held_words;
                lag_frames[index] <= (lag_frames[index - 1] > held_frames) ? lag_frames[index - 1] : held_frames;
            end
            lag_words[0]  <= held_words;
            lag_frames[0] <= held_frames;

            // fifo words by the free count, over the last cycles
            words_low  = TX_FIFO_WORDS - tx_fifo_free;
            words_high = words_low;
            for (index = 0; index < WAIT_WINDOW; index = index + 1) begin
                if (fifo_words[index] < words_low)
                    words_low = fifo_words[index];
                if (fifo_words[index] > words_high)
                    words_high = fifo_words[index];
            end

            // short gap, where the head's age counts from its allocation or from its last word
            head = held[held_read];
            age_low = 0;
            if (held_read != held_write && frame_complete[head] && cycle - frame_completed[head] > WAIT_WINDOW)
                age_low = cycle - frame_completed[head] - WAIT_WINDOW;
            age_high  = (held_read != held_write) ? cycle - frame_allocated[head] : 0;
            wait_low  = age_low + WORD_CYCLES * words_low;
            wait_high = age_high + WORD_CYCLES * words_high;
            gap_must  = held_bytes > gap_bytes || wait_low > gap_age;
            gap_may   = held_bytes > gap_bytes || wait_high > gap_age;

            // short gaps owed to the fifo's words alone, and to neither part alone
            if (short_gap && held_bytes <= gap_bytes && age_high <= gap_age) begin
                if (WORD_CYCLES * words_low > gap_age)
                    fifo_alone_cycles <= fifo_alone_cycles + 1;
                else if (WORD_CYCLES * words_high <= gap_age && wait_low > gap_age)
                    wait_sum_cycles <= wait_sum_cycles + 1;
            end
            if (!gap_must)
                must_since <= cycle + 1;
            if (gap_may)
                may_clear_since <= cycle + 1;
            // a one or two cycle glitch while a release and an allocation meet is tolerated
            if (!short_gap && gap_must && cycle - must_since >= GAP_SLACK)
                low_run = low_run + 1;
            else
                low_run = 0;
            if (short_gap && !gap_may && cycle - may_clear_since >= GAP_SLACK)
                high_run = high_run + 1;
            else
                high_run = 0;
            if (low_run > glitches_low)
                glitches_low = low_run;
            if (high_run > glitches_high)
                glitches_high = high_run;
            if (low_run == GLITCH)
                report("short gap for backlog bytes and expected wait", {held_bytes, wait_low}, 0);
            if (high_run == GLITCH)
                report("no short gap for backlog bytes and expected wait", {held_bytes, wait_high}, 1);
            if (short_gap)
                short_gap_cycles <= short_gap_cycles + 1;

            // a passed head frame must not wait long once the fifo has room for it
            copy_due = held_read != held_write && frame_complete[head] && frame_delivered[head]
                    && passes(frame_reason[head]) && tx_frame != head && !tx_valid
                    && tx_held + words_of(frame_length[head]) <= TX_FIFO_WORDS;
            copy_wait = copy_due ? copy_wait + 1 : 0;
            if (copy_wait > longest_copy_wait)
                longest_copy_wait = copy_wait;
            if (copy_wait == COPY_SLACK + 1)
                report("passed head frame cycles with room in the fifo", COPY_SLACK, copy_wait);
        end
    end

    // phase control
    integer failures = 0;
    integer seed;
    reg [31:0] errors_before;
    reg [31:0] phase_cycles;
    reg [31:0] phase_start;

    task pulse_reset(input integer length);
        begin
            reset <= 1'b1;
            repeat (length - 1) @(posedge clock);
            reset_ending <= 1'b1;
            @(posedge clock);
            reset        <= 1'b0;
            reset_ending <= 1'b0;
        end
    endtask

    task start_phase(input string name);
        begin
            phase = name;
            errors_before = errors;
            first_frame_of_phase = next_frame;
            accepted_count   = 0;
            refused_count    = 0;
            released_pass    = 0;
            released_drop    = 0;
            parser_sent      = 0;
            bank_sent        = 0;
            both_sent        = 0;
            short_gap_cycles = 0;
            fifo_alone_cycles = 0;
            wait_sum_cycles  = 0;
            phase_cycles     = 0;
            phase_start      = cycle;
            tx_held_most     = tx_held;
        end
    endtask

    // waits for the wanted frames to be offered and every held frame to leave
    task wait_drained(input integer timeout, output reg drained);
        begin
            phase_cycles = 0;
            drained = 1'b0;
            while (!drained && phase_cycles < timeout) begin
                @(posedge clock);
                phase_cycles = phase_cycles + 1;
                drained = (next_frame - first_frame_of_phase >= frames_wanted) && writer_state == WRITER_IDLE
                       && !reset && held_read == held_write && pending_count == 0 && !hold_verdict_valid;
            end
            repeat (32) @(posedge clock);
        end
    endtask

    task wait_offered(input integer timeout);
        begin
            phase_cycles = 0;
            while (!(next_frame - first_frame_of_phase >= frames_wanted && writer_state == WRITER_IDLE)
                   && phase_cycles < timeout) begin
                @(posedge clock);
                phase_cycles = phase_cycles + 1;
            end
            repeat (32) @(posedge clock);
        end
    endtask

    // waits for the transmit fifo and its free count to empty
    task wait_fifo_empty(input integer timeout, inout integer bad);
        integer waited;
        begin
            waited = 0;
            while ((tx_held != 0 || tx_fifo_free != TX_FIFO_WORDS) && waited < timeout) begin
                @(posedge clock);
                waited = waited + 1;
            end
            if (waited >= timeout) begin
                $display("FAIL hold_buffer.%0s: transmit fifo still holds %0d words", phase, tx_held);
                bad = bad + 1;
            end
        end
    endtask

    task finish_phase(input string name, input reg drained, input integer extra_failures);
        begin
            $display("info hold_buffer %0s: %0d accepted, %0d refused, %0d passed, %0d dropped, verdicts %0d parser %0d bank (%0d cycles with both), short gap %0d cycles, transmit fifo at most %0d words",
                     name, accepted_count, refused_count, released_pass, released_drop, parser_sent,
                     bank_sent, both_sent, short_gap_cycles, tx_held_most);
            $display("info hold_buffer %0s: short gap %0d cycles by the fifo's words alone, %0d cycles by their sum with the head age",
                     name, fifo_alone_cycles, wait_sum_cycles);
            if (!drained) begin
                $display("FAIL hold_buffer.%0s: traffic did not drain, %0d frames held, %0d without a verdict",
                         name, held_write - held_read, pending_count);
                failures = failures + 1;
                $display("result FAIL hold_buffer.%0s", name);
            end else if (errors != errors_before || extra_failures != 0) begin
                failures = failures + 1;
                $display("result FAIL hold_buffer.%0s: %0d errors", name, errors - errors_before + extra_failures);
            end else begin
                $display("result PASS hold_buffer.%0s: %0d cycles", name, phase_cycles);
            end
        end
    endtask

    task expect_count(input string what, input integer expected, input integer seen, inout integer bad);
        begin
            if (expected != seen) begin
                $display("FAIL hold_buffer.%0s: %0s expected %0d seen %0d", phase, what, expected, seen);
                bad = bad + 1;
            end
        end
    endtask

    reg     drained;
    integer bad;
    integer resets;
    integer round;
    reg [31:0] fifo_target;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            seed = $urandom(seed);
        hold_frame_valid   = 1'b0;
        hold_write_valid   = 1'b0;
        hold_verdict_valid = 1'b0;
        verdict_valid      = 1'b0;
        writer_state       = WRITER_IDLE;
        next_frame         = 0;
        first_frame_of_phase = 0;
        sequence_base      = 0;
        held_read          = 0;
        held_write         = 0;
        tx_held            = 0;
        tx_counted         = 0;
        drained_late       = 0;
        tx_held_most       = 0;
        tx_fifo_free       = 0;
        tx_frame           = 32'hffffffff;
        tx_ready           = 1'b0;
        tx_busy            = 1'b0;
        first_cycle_frames = 0;
        pending_count      = 0;
        frames_wanted      = 0;
        fixed_length       = 0;
        offer_stall        = 20;
        write_stall        = 20;
        bank_rate          = 10;
        parser_rate        = 10;
        verdicts_enabled   = 1'b1;
        pass_only          = 1'b0;
        drain_rate         = 90;
        tx_stall           = 10;
        gap_bytes          = 2048;
        gap_age            = 1406;

        repeat (3) @(posedge clock);
        pulse_reset(4);

        // release order against verdicts out of order from both ports
        start_phase("arrival_order");
        frames_wanted = 3000;
        fork
            begin
                wait_drained(3000000, drained);
                disable burst_pattern;
            end
            begin : burst_pattern
                forever begin
                    bank_rate   = 10;
                    parser_rate = 10;
                    repeat (500 + $urandom % 2000) @(posedge clock);
                    verdicts_enabled = 1'b0;
                    repeat (100 + $urandom % 1000) @(posedge clock);
                    verdicts_enabled = 1'b1;
                    bank_rate   = 90;
                    parser_rate = 90;
                    repeat (50 + $urandom % 200) @(posedge clock);
                end
            end
        join
        verdicts_enabled = 1'b1;
        bank_rate   = 10;
        parser_rate = 10;
        finish_phase("arrival_order", drained, both_sent == 0);

        // a transmit fifo that drains slowly and stops for long spells
        // With no backlog mark the short gap comes from the expected wait
        // alone, and the fifo must fill until a longest frame no longer fits.
        start_phase("transmit_room");
        frames_wanted = 600;
        offer_stall   = 95;
        gap_bytes     = 16'hffff;
        drain_rate    = 0;
        fork
            begin
                wait_drained(3000000, drained);
                disable drain_pattern;
            end
            begin : drain_pattern
                forever begin
                    drain_rate = 0;
                    repeat (200 + $urandom % 2000) @(posedge clock);
                    drain_rate = 5 + $urandom % 60;
                    repeat (100 + $urandom % 1000) @(posedge clock);
                end
            end
        join
        drain_rate = 90;
        finish_phase("transmit_room", drained,
                     (short_gap_cycles == 0) + (tx_held_most <= TX_FIFO_WORDS - LONGEST_WORDS));
        gap_bytes   = 2048;
        offer_stall = 20;

        // both limits at once with minimum frames
        start_phase("full_store_and_ring");
        bad = 0;
        verdicts_enabled = 1'b0;
        fixed_length  = 64;
        frames_wanted = 300;
        wait_offered(100000);
        expect_count("minimum frames accepted before the store and ring fill", 256, accepted_count, bad);
        verdicts_enabled = 1'b1;
        wait_drained(200000, drained);
        finish_phase("full_store_and_ring", drained, bad);

        // the descriptor ring alone, with frames shorter than any legal one
        start_phase("full_ring");
        bad = 0;
        verdicts_enabled = 1'b0;
        fixed_length  = 8;
        frames_wanted = 300;
        wait_offered(100000);
        expect_count("one-word frames accepted before the ring fills", 256, accepted_count, bad);
        verdicts_enabled = 1'b1;
        wait_drained(200000, drained);
        finish_phase("full_ring", drained, bad);

        // the store alone, filled to its last word
        start_phase("full_store");
        bad = 0;
        verdicts_enabled = 1'b0;
        fixed_length  = 1522;
        frames_wanted = 11;
        wait_offered(100000);
        expect_count("1522-byte frames accepted", 10, accepted_count, bad);
        fixed_length  = 1040;
        frames_wanted = 12;
        wait_offered(100000);
        fixed_length  = 64;
        frames_wanted = 13;
        wait_offered(100000);
        expect_count("frames accepted once 2048 words are held", 12, accepted_count, bad);
        fixed_length  = 1;
        frames_wanted = 14;
        wait_offered(100000);
        expect_count("frames accepted with the store full", 12, accepted_count, bad);
        verdicts_enabled = 1'b1;
        wait_drained(200000, drained);
        finish_phase("full_store", drained, bad);
        fixed_length = 0;

        // backlog and head age against low marks
        start_phase("short_gap");
        frames_wanted = 1500;
        gap_bytes     = 3000;
        gap_age       = 300;
        offer_stall   = 80;
        bank_rate     = 3;
        parser_rate   = 2;
        fork
            begin
                wait_drained(3000000, drained);
                disable gap_pattern;
            end
            begin : gap_pattern
                forever begin
                    verdicts_enabled = 1'b0;
                    repeat (100 + $urandom % 1500) @(posedge clock);
                    verdicts_enabled = 1'b1;
                    repeat (100 + $urandom % 1500) @(posedge clock);
                    gap_bytes = $urandom % 8192;
                    gap_age   = $urandom % 1500;
                end
            end
        join
        verdicts_enabled = 1'b1;
        finish_phase("short_gap", drained, short_gap_cycles == 0);
        gap_bytes   = 2048;
        gap_age     = 1406;
        offer_stall = 20;
        bank_rate   = 10;
        parser_rate = 10;

        // a full fifo draining slowly behind an empty or young hold buffer
        start_phase("fifo_wait");
        bad = 0;
        gap_bytes     = 16'hffff;
        offer_stall   = 0;
        bank_rate     = 90;
        parser_rate   = 90;
        pass_only     = 1'b1;
        frames_wanted = 0;
        for (round = 0; round < 6; round = round + 1) begin
            drain_rate = 90;
            wait_fifo_empty(20000, bad);
            drain_rate    = 0;
            gap_age       = 400 + $urandom % 1600;
            fixed_length  = 400 + $urandom % 1123;
            frames_wanted = frames_wanted + TX_FIFO_WORDS / words_of(fixed_length);
            wait_drained(100000, drained);
            bad = bad + !drained;
            drain_rate = 3 + $urandom % 10;

            verdicts_enabled = 1'b0;
            fixed_length  = 64;
            frames_wanted = frames_wanted + 1;
            repeat (gap_age / 2) @(posedge clock);
            verdicts_enabled = 1'b1;
            wait_fifo_empty(200000, bad);
        end
        phase_cycles = cycle - phase_start;
        finish_phase("fifo_wait", drained, bad + (fifo_alone_cycles < 1000));

        // a head frame held without a verdict, which reaches the mark only
        // with the words of one frame already in the fifo
        start_phase("fifo_and_age");
        bad = 0;
        frames_wanted = 0;
        for (round = 0; round < 8; round = round + 1) begin
            drain_rate = 90;
            wait_fifo_empty(20000, bad);
            drain_rate    = 0;
            gap_age       = 600 + $urandom % 1000;
            fifo_target   = gap_age / 32 + $urandom % (gap_age / 16);
            fixed_length  = 8 * fifo_target;
            frames_wanted = frames_wanted + 1;
            wait_drained(100000, drained);
            bad = bad + !drained;

            verdicts_enabled = 1'b0;
            fixed_length  = 64;
            frames_wanted = frames_wanted + 1;
            // the verdict comes when the age alone is still half the fifo's wait short of the mark
            repeat (gap_age - WORD_CYCLES * fifo_target / 2) @(posedge clock);
            verdicts_enabled = 1'b1;
            wait_drained(100000, drained);
            bad = bad + !drained;
        end
        drain_rate = 90;
        wait_fifo_empty(20000, bad);
        phase_cycles = cycle - phase_start;
        finish_phase("fifo_and_age", drained, bad + (wait_sum_cycles < 100));
        pass_only    = 1'b0;
        fixed_length = 0;
        gap_bytes    = 2048;
        gap_age      = 1406;
        offer_stall  = 20;
        bank_rate    = 10;
        parser_rate  = 10;

        // resets in mid-traffic, each followed by a frame offered in its first cycle
        start_phase("reset_in_traffic");
        frames_wanted = 2000;
        resets = 0;
        fork
            begin
                wait_drained(3000000, drained);
                disable reset_pattern;
            end
            begin : reset_pattern
                forever begin
                    repeat (300 + $urandom % 3000) @(posedge clock);
                    pulse_reset(1 + $urandom % 6);
                    resets = resets + 1;
                end
            end
        join
        $display("info hold_buffer: %0d resets, %0d frames offered in the first cycle after one, ready at most %0d cycles after a reset",
                 resets, first_cycle_frames, longest_wait);
        finish_phase("reset_in_traffic", drained, (resets < 10) || (first_cycle_frames < 10));

        $display("info hold_buffer: longest short gap mismatch after the slack, %0d cycles low and %0d cycles high",
                 glitches_low, glitches_high);
        $display("info hold_buffer: a passed head frame waited at most %0d cycles with room in the transmit fifo",
                 longest_copy_wait);
        if (failures == 0)
            $display("test passed");
        else
            $display("test failed: %0d", failures);
        $finish;
    end

endmodule
