`default_nettype none

/* verilator lint_off UNUSEDPARAM */
module hold_buffer #(
    parameter PORT = 0,
    parameter TX_FIFO_WORDS = 511
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire        clock,
    input  wire        reset,

    input  wire        hold_frame_valid,
    output wire        hold_frame_ready,
    input  wire [10:0] hold_frame_length,
    output wire        hold_frame_accept,
    output wire [7:0]  hold_frame_slot,
    input  wire        hold_write_valid,
    output wire        hold_write_ready,
    input  wire [63:0] hold_write_data,
    input  wire        hold_write_last,
    input  wire        hold_verdict_valid,
    output wire        hold_verdict_ready,
    input  wire [7:0]  hold_verdict_slot,
    input  wire [3:0]  hold_verdict_reason,

    input  wire        verdict_valid,
    input  wire [7:0]  verdict_slot,
    input  wire [3:0]  verdict_reason,

    output wire        tx_valid,
    input  wire        tx_ready,
    output wire [63:0] tx_data,
    output wire        tx_last,
    output wire [2:0]  tx_bytes,
    input  wire [9:0]  tx_fifo_free,

    output wire        release_valid,
    output reg  [3:0]  release_reason,
    output reg  [10:0] release_length,
    output reg  [31:0] release_sequence,

    input  wire [15:0] gap_bytes,
    input  wire [15:0] gap_age,
    output reg         short_gap,
    output reg         holding
);

    localparam [2:0] STATE_SWEEP  = 3'd0;
    localparam [2:0] STATE_IDLE   = 3'd1;
    localparam [2:0] STATE_LOAD   = 3'd2;
    localparam [2:0] STATE_CHECK  = 3'd3;
    localparam [2:0] STATE_READ   = 3'd4;
    localparam [2:0] STATE_RETIRE = 3'd5;

    reg  [2:0]  state;
    reg  [7:0]  sweep_index;
    wire        open_for_input = !reset && (state != STATE_SWEEP);

    // ring pointers, one lap bit above the slot
    reg  [8:0]  head;
    reg  [8:0]  committed;
    reg  [8:0]  tail;
    reg  [10:0] data_head;
    reg  [10:0] data_tail;
    reg  [11:0] free_words;
    reg  [14:0] backlog_bytes;
    reg  [31:0] arrival_sequence;
    reg  [24:0] cycle_count;

    // frame allocation
    // A frame of n bytes needs ceil(n / 8) words, which fit exactly when n is
    // at most eight times the free words.
    wire [8:0]  request_words = {1'b0, hold_frame_length[10:3]} + {8'd0, hold_frame_length[2:0] != 3'd0};
    wire [8:0]  frames_held   = tail - head;
    wire        ring_full     = frames_held == 9'd256;
    wire        fits          = ({4'd0, hold_frame_length} <= {free_words, 3'b000}) && !ring_full;
    wire        allocate      = hold_frame_valid && hold_frame_ready && fits;

    // any frame held counts as pending work for the heartbeat
    always @(posedge clock)
        holding <= !reset && frames_held != 9'd0;

    assign hold_frame_ready  = open_for_input;
    assign hold_frame_accept = fits;
    assign hold_frame_slot   = tail[7:0];

    // descriptors
    // the head's descriptor passes one more register after the block ram, whose clock-to-output
    // delay leaves no time for the word count. The copy is current at a load, which comes at least
    // two cycles after the head moves and three after the frame's allocation, because no word is
    // written in an allocation cycle.
    reg  [35:0] descriptor_memory [0:255];
    reg  [35:0] descriptor_read;
    reg  [35:0] descriptor;

    always @(posedge clock) begin
        if (allocate)
            descriptor_memory[tail[7:0]] <= {cycle_count, hold_frame_length};
        descriptor_read <= descriptor_memory[head[7:0]];
        descriptor      <= descriptor_read;
    end

    // frame store
    // Bits 71:64 of the first four words of a frame carry its sequence number.
    reg  [71:0] frame_memory [0:2047];
    reg  [71:0] read_word;
    reg  [31:0] write_sequence;
    reg  [2:0]  write_offset;
    reg  [10:0] read_address;
    wire        read_enable;
    wire        write_accept  = hold_write_valid && hold_write_ready;
    wire [7:0]  sequence_byte = write_offset[2] ? 8'd0 : write_sequence[8*write_offset[1:0] +: 8];

    assign hold_write_ready = open_for_input;

`ifndef SYNTHESIS
    always @(posedge clock)
        if (reset === 1'b0 && allocate && write_accept)
            $fatal(1, "hold_buffer: a word was written in a frame allocation cycle");
`endif

    always @(posedge clock) begin
        if (write_accept)
            frame_memory[data_tail] <= {sequence_byte, hold_write_data};
        if (read_enable)
            read_word <= frame_memory[read_address];
    end

    // verdict store
    // An entry holds the lap of its slot's last verdict and the reason. The
    // verdict is valid while that lap matches the head's, so release never
    // has to clear an entry. The sweep after reset writes the lap that the
    // first pass of the head does not match.
    (* ram_style = "distributed" *)
    reg  [4:0]  verdict_memory [0:255];
    reg  [4:0]  head_entry;
    reg         bank_valid;
    reg  [7:0]  bank_slot;
    reg  [3:0]  bank_reason;
    reg         verdict_write;
    reg  [7:0]  verdict_write_slot;
    reg  [3:0]  verdict_write_reason;
    reg         verdict_write_lap;

    assign hold_verdict_ready = open_for_input && !bank_valid;

    always @(*) begin
        verdict_write        = 1'b0;
        verdict_write_slot   = hold_verdict_slot;
        verdict_write_reason = hold_verdict_reason;
        if (state == STATE_SWEEP) begin
            verdict_write        = !reset;
            verdict_write_slot   = sweep_index;
            verdict_write_reason = 4'd0;
        end else if (bank_valid) begin
            verdict_write        = 1'b1;
            verdict_write_slot   = bank_slot;
            verdict_write_reason = bank_reason;
        end else if (hold_verdict_valid && hold_verdict_ready) begin
            verdict_write        = 1'b1;
        end

        if (state == STATE_SWEEP)
            verdict_write_lap = 1'b1;
        else if (verdict_write_slot >= head[7:0])
            verdict_write_lap = head[8];
        else
            verdict_write_lap = !head[8];
    end

    always @(posedge clock) begin
        if (verdict_write)
            verdict_memory[verdict_write_slot] <= {verdict_write_lap, verdict_write_reason};
        head_entry <= verdict_memory[head[7:0]];
    end

    // head frame
    reg  [10:0] frame_length;
    reg  [8:0]  frame_words;
    reg  [24:0] frame_stamp;
    reg         frame_loaded;
    reg         head_current;
    wire        head_decided = head_entry[4] == head[8];
    wire [3:0]  head_reason  = head_entry[3:0];
    wire        head_passes  = (head_reason == 4'd0) || (head_reason == 4'd1) || (head_reason == 4'd10);

    // release reads
    reg         sending;
    reg  [8:0]  read_total;
    reg  [8:0]  issued;
    reg  [8:0]  returned;
    reg         read_pending;

    // transmit queue, four words deep
    reg  [67:0] queue [0:3];
    reg  [1:0]  queue_write;
    reg  [1:0]  queue_read;
    reg  [2:0]  queue_count;
    wire        queue_pop  = tx_valid && tx_ready;
    wire        queue_push = read_pending && sending;
    wire        last_out   = returned == read_total - 9'd1;

    assign read_enable = (state == STATE_READ) && (issued != read_total)
                      && (!sending || ({1'b0, queue_count} + {3'd0, read_pending} < 4'd4));

    assign tx_valid = (queue_count != 3'd0) && !reset;
    assign tx_data  = queue[queue_read][63:0];
    assign tx_last  = queue[queue_read][64];
    assign tx_bytes = queue[queue_read][67:65];

    always @(posedge clock) begin
        if (queue_push)
            queue[queue_write] <= {last_out ? frame_length[2:0] : 3'd0, last_out, read_word[63:0]};
    end

    // release state machine
    reg         release_pulse;
    reg         age_over;
    wire [24:0] head_age = cycle_count - frame_stamp;

    // The head frame also waits for the words already in the transmit FIFO,
    // counted at 8 core cycles a word, so a backlog held there ages too.
    localparam [9:0] FIFO_WORDS = TX_FIFO_WORDS;

    reg  [16:0] head_wait;
    wire [9:0]  tx_fifo_used  = FIFO_WORDS - tx_fifo_free;
    wire [17:0] expected_wait = {1'b0, head_wait} + {5'd0, tx_fifo_used, 3'b000};

    assign release_valid = release_pulse && !reset;

    always @(posedge clock) begin
        release_pulse <= 1'b0;

        if (reset) begin
            state            <= STATE_SWEEP;
            sweep_index      <= 8'd0;
            head             <= 9'd0;
            committed        <= 9'd0;
            tail             <= 9'd0;
            data_head        <= 11'd0;
            data_tail        <= 11'd0;
            free_words       <= 12'd2048;
            backlog_bytes    <= 15'd0;
            arrival_sequence <= 32'd0;
            cycle_count      <= 25'd0;
            write_offset     <= 3'd0;
            bank_valid       <= 1'b0;
            read_pending     <= 1'b0;
            queue_write      <= 2'd0;
            queue_read       <= 2'd0;
            queue_count      <= 3'd0;
            head_current     <= 1'b0;
            frame_loaded     <= 1'b0;
            age_over         <= 1'b0;
            head_wait        <= 17'd0;
            short_gap        <= 1'b0;
        end else begin
            cycle_count <= cycle_count + 25'd1;

            // bank verdicts take the store's write port ahead of the parser
            bank_valid  <= verdict_valid && (state != STATE_SWEEP);
            bank_slot   <= verdict_slot;
            bank_reason <= verdict_reason;

            // allocation and writes
            if (hold_frame_valid && hold_frame_ready) begin
                arrival_sequence <= arrival_sequence + 32'd1;
                if (fits) begin
                    tail           <= tail + 9'd1;
                    write_sequence <= arrival_sequence;
                    write_offset   <= 3'd0;
                end
            end

            if (write_accept) begin
                data_tail <= data_tail + 11'd1;
                if (!write_offset[2])
                    write_offset <= write_offset + 3'd1;
                if (hold_write_last)
                    committed <= committed + 9'd1;
            end

            free_words    <= free_words - (allocate ? {3'd0, request_words} : 12'd0)
                           + ((state == STATE_RETIRE) ? {3'd0, frame_words} : 12'd0);
            backlog_bytes <= backlog_bytes + (allocate ? {4'd0, hold_frame_length} : 15'd0)
                           - ((state == STATE_RETIRE) ? {4'd0, frame_length} : 15'd0);

            // read pipeline and transmit queue
            read_pending <= read_enable;
            if (read_enable) begin
                issued       <= issued + 9'd1;
                read_address <= read_address + 11'd1;
            end
            if (read_pending) begin
                returned <= returned + 9'd1;
                if (returned < 9'd4)
                    release_sequence[8*returned[1:0] +: 8] <= read_word[71:64];
            end
            if (queue_push)
                queue_write <= queue_write + 2'd1;
            if (queue_pop)
                queue_read <= queue_read + 2'd1;
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};

            case (state)
                STATE_SWEEP: begin
                    sweep_index <= sweep_index + 8'd1;
                    if (sweep_index == 8'd255)
                        state <= STATE_IDLE;
                end

                STATE_IDLE: begin
                    if (head != committed && head_current)
                        state <= STATE_LOAD;
                end

                STATE_LOAD: begin
                    frame_length <= descriptor[10:0];
                    frame_words  <= {1'b0, descriptor[10:3]} + {8'd0, descriptor[2:0] != 3'd0};
                    frame_stamp  <= descriptor[35:11];
                    frame_loaded <= 1'b1;
                    read_address <= data_head;
                    state        <= STATE_CHECK;
                end

                STATE_CHECK: begin
                    sending    <= head_passes;
                    read_total <= head_passes ? frame_words : 9'd4;
                    issued     <= 9'd0;
                    returned   <= 9'd0;
                    if (head_decided && (!head_passes || {1'b0, tx_fifo_free} >= {2'b0, frame_words}))
                        state <= STATE_READ;
                end

                STATE_READ: begin
                    if (sending ? (queue_pop && tx_last) : (returned == 9'd3 && read_pending))
                        state <= STATE_RETIRE;
                end

                STATE_RETIRE: begin
                    release_pulse  <= 1'b1;
                    release_reason <= head_reason;
                    release_length <= frame_length;
                    head           <= head + 9'd1;
                    data_head      <= data_head + {2'd0, frame_words};
                    frame_loaded   <= 1'b0;
                    state          <= STATE_IDLE;
                end

                default: state <= STATE_IDLE;
            endcase

            // gap control
            // A head frame still being written is taken as young.
            head_current <= (state != STATE_RETIRE);
            if (head == committed)
                head_wait <= 17'd0;
            else if (frame_loaded)
                head_wait <= (head_age[24:16] != 9'd0) ? 17'h1ffff : {1'b0, head_age[15:0]};
            age_over  <= expected_wait > {2'b00, gap_age};
            short_gap <= ({1'b0, backlog_bytes} > gap_bytes) || age_over;
        end
    end

endmodule
