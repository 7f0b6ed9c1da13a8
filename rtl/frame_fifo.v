`default_nettype none

module frame_fifo #(
    parameter DATA_WIDTH = 72,
    parameter ADDR_WIDTH = 9
) (
    input  wire                  write_clock,
    input  wire                  write_reset,
    input  wire                  write_enable,
    input  wire [DATA_WIDTH-1:0] write_data,
    input  wire                  write_commit,
    input  wire                  write_discard,
    output wire [ADDR_WIDTH:0]   write_free,
    output wire                  write_room,

    input  wire                  read_clock,
    input  wire                  read_reset,
    input  wire                  read_freeze,
    output wire                  read_valid,
    input  wire                  read_ready,
    output wire [DATA_WIDTH-1:0] read_data,
    output wire [ADDR_WIDTH:0]   read_level
);

    localparam DEPTH = 1 << ADDR_WIDTH;

    function [ADDR_WIDTH:0] to_gray;
        input [ADDR_WIDTH:0] value;
        begin
            to_gray = value ^ (value >> 1);
        end
    endfunction

    function [ADDR_WIDTH:0] from_gray;
        input [ADDR_WIDTH:0] value;
        integer              index;
        begin
            from_gray[ADDR_WIDTH] = value[ADDR_WIDTH];
            for (index = ADDR_WIDTH - 1; index >= 0; index = index - 1)
                from_gray[index] = from_gray[index + 1] ^ value[index];
        end
    endfunction

    reg [DATA_WIDTH-1:0] memory [0:DEPTH-1];

    // write side
    // write_free and write_room are registered from the previous cycle's
    // pointers less one for a write in that cycle, so they never exceed the
    // true free space
    reg  [ADDR_WIDTH:0] write_pointer;
    reg  [ADDR_WIDTH:0] write_pointer_plus;
    reg  [ADDR_WIDTH:0] commit_pointer;
    reg  [ADDR_WIDTH:0] commit_pointer_plus;
    reg  [ADDR_WIDTH:0] commit_held;
    reg                 commit_request;
    reg                 commit_waiting;
    wire                commit_acknowledge_synced;
    reg  [ADDR_WIDTH:0] fetch_seen;
    reg  [ADDR_WIDTH:0] free_words;
    reg                 room;
    wire [ADDR_WIDTH:0] fetch_gray_synced;

    // read side
    reg  [ADDR_WIDTH:0]   visible_pointer;
    reg  [ADDR_WIDTH:0]   counted_pointer;
    reg  [ADDR_WIDTH:0]   fetch_pointer;
    reg  [ADDR_WIDTH:0]   fetch_pointer_plus;
    reg  [ADDR_WIDTH:0]   fetch_gray;
    reg  [ADDR_WIDTH:0]   taken_pointer;
    reg                   memory_valid;
    reg                   stage_valid;
    reg  [DATA_WIDTH-1:0] memory_data;
    reg  [DATA_WIDTH-1:0] stage_data;
    reg  [DATA_WIDTH-1:0] slot_first;
    reg  [DATA_WIDTH-1:0] slot_second;
    reg  [DATA_WIDTH-1:0] slot_third;
    reg  [DATA_WIDTH-1:0] slot_fourth;
    reg  [2:0]            slot_count;
    reg                   commit_acknowledge;
    wire                  commit_request_synced;

    wire                write_accept = write_enable && room;
    wire [ADDR_WIDTH:0] write_pointer_plus_two = write_pointer_plus + 1'b1;
    wire [ADDR_WIDTH:0] write_pointer_after = write_accept ? write_pointer_plus : write_pointer;
    wire [ADDR_WIDTH:0] write_pointer_after_plus = write_accept ? write_pointer_plus_two : write_pointer_plus;
    wire [ADDR_WIDTH:0] used_words = write_pointer - fetch_seen;

    assign write_free = free_words;
    assign write_room = room;

    always @(posedge write_clock) begin
        if (write_accept)
            memory[write_pointer[ADDR_WIDTH-1:0]] <= write_data;
    end

    always @(posedge write_clock) begin
        if (write_reset) begin
            write_pointer       <= {(ADDR_WIDTH + 1){1'b0}};
            write_pointer_plus  <= {{ADDR_WIDTH{1'b0}}, 1'b1};
            commit_pointer      <= {(ADDR_WIDTH + 1){1'b0}};
            commit_pointer_plus <= {{ADDR_WIDTH{1'b0}}, 1'b1};
            fetch_seen          <= {(ADDR_WIDTH + 1){1'b0}};
            free_words          <= {(ADDR_WIDTH + 1){1'b0}};
            room                <= 1'b0;
        end else begin
            fetch_seen <= from_gray(fetch_gray_synced);
            free_words <= used_words[ADDR_WIDTH] ? {(ADDR_WIDTH + 1){1'b0}} : {1'b0, ~used_words[ADDR_WIDTH-1:0]};
            room       <= !used_words[ADDR_WIDTH] && (used_words[ADDR_WIDTH-1:0] != {ADDR_WIDTH{1'b1}});

            if (write_commit) begin
                write_pointer       <= write_pointer_after;
                write_pointer_plus  <= write_pointer_after_plus;
                commit_pointer      <= write_pointer_after;
                commit_pointer_plus <= write_pointer_after_plus;
            end else if (write_discard) begin
                write_pointer      <= commit_pointer;
                write_pointer_plus <= commit_pointer_plus;
            end else begin
                write_pointer      <= write_pointer_after;
                write_pointer_plus <= write_pointer_after_plus;
            end
        end
    end

    // committed pointer handshake
    // commit_held changes only while no transfer is in flight, so the reader
    // loads it without a synchronizer. a commit during a transfer waits for
    // the acknowledge and goes with the next one. the read side must already
    // be in reset when write_reset clears commit_held, or it may load the
    // cleared value
    wire commit_idle = commit_request == commit_acknowledge_synced;
    wire commit_send = commit_idle && (write_commit || commit_waiting);

    always @(posedge write_clock) begin
        if (write_reset) begin
            commit_held    <= {(ADDR_WIDTH + 1){1'b0}};
            commit_request <= 1'b0;
            commit_waiting <= 1'b0;
        end else begin
            if (commit_send) begin
                commit_held    <= write_commit ? write_pointer_after : commit_pointer;
                commit_request <= !commit_request;
            end
            commit_waiting <= !commit_idle && (write_commit || commit_waiting);
        end
    end

    synchronizer request_crossing (
        .clk      (read_clock),
        .data_in  (commit_request),
        .data_out (commit_request_synced)
    );

    synchronizer acknowledge_crossing (
        .clk      (write_clock),
        .data_in  (commit_acknowledge),
        .data_out (commit_acknowledge_synced)
    );

    wire commit_take = (commit_request_synced != commit_acknowledge) && !read_freeze;

    synchronizer #(.WIDTH(ADDR_WIDTH + 1)) fetch_crossing (
        .clk      (write_clock),
        .data_in  (fetch_gray),
        .data_out (fetch_gray_synced)
    );

    // the block ram output goes straight into a stage register because its
    // clock-to-output delay leaves no room for logic, and the fetch that
    // drives its clock enable leaves out the reader's pop, so four output
    // slots keep up one word per cycle
    wire       pop = read_ready && (slot_count != 3'd0);
    wire [2:0] occupancy = slot_count + {2'b0, memory_valid} + {2'b0, stage_valid};
    wire       fetch = (fetch_pointer != visible_pointer) && (occupancy <= 3'd3);

    // arrival slot for either outcome of pop, which then only selects
    wire [3:0] arrival_kept    = {4{stage_valid}} & {slot_count == 3'd3, slot_count == 3'd2,
                                                     slot_count == 3'd1, slot_count == 3'd0};
    wire [2:0] arrival_shifted = {3{stage_valid}} & {slot_count == 3'd3, slot_count == 3'd2, slot_count == 3'd1};

    assign read_valid = slot_count != 3'd0;
    assign read_data  = slot_first;
    // the level lags the visible pointer by one cycle, so every word it counts
    // has reached the output slots by the time a reader can ask for it
    assign read_level = counted_pointer - taken_pointer;

    always @(posedge read_clock) begin
        if (fetch)
            memory_data <= memory[fetch_pointer[ADDR_WIDTH-1:0]];
        stage_data <= memory_data;
    end

    always @(posedge read_clock) begin
        if (read_reset) begin
            visible_pointer    <= {(ADDR_WIDTH + 1){1'b0}};
            commit_acknowledge <= 1'b0;
            counted_pointer    <= {(ADDR_WIDTH + 1){1'b0}};
            fetch_pointer      <= {(ADDR_WIDTH + 1){1'b0}};
            fetch_pointer_plus <= {{ADDR_WIDTH{1'b0}}, 1'b1};
            fetch_gray         <= {(ADDR_WIDTH + 1){1'b0}};
            taken_pointer      <= {(ADDR_WIDTH + 1){1'b0}};
            memory_valid       <= 1'b0;
            stage_valid        <= 1'b0;
            slot_count         <= 3'd0;
            slot_first         <= {DATA_WIDTH{1'b0}};
        end else begin
            if (commit_take) begin
                visible_pointer    <= commit_held;
                commit_acknowledge <= !commit_acknowledge;
            end
            counted_pointer <= visible_pointer;

            memory_valid <= fetch;
            stage_valid  <= memory_valid;
            if (fetch) begin
                fetch_pointer      <= fetch_pointer_plus;
                fetch_pointer_plus <= fetch_pointer_plus + 1'b1;
                fetch_gray         <= to_gray(fetch_pointer_plus);
            end

            if (pop)
                taken_pointer <= taken_pointer + 1'b1;

            slot_count <= slot_count - {2'b0, pop} + {2'b0, stage_valid};

            // no word arrives while all four slots are full, so the last slot fills only without a pop
            if (pop) begin
                slot_first  <= arrival_shifted[0] ? stage_data : slot_second;
                slot_second <= arrival_shifted[1] ? stage_data : slot_third;
                slot_third  <= arrival_shifted[2] ? stage_data : slot_fourth;
            end else begin
                if (arrival_kept[0])
                    slot_first <= stage_data;
                if (arrival_kept[1])
                    slot_second <= stage_data;
                if (arrival_kept[2])
                    slot_third <= stage_data;
                if (arrival_kept[3])
                    slot_fourth <= stage_data;
            end
        end
    end

`ifndef SYNTHESIS
    always @(posedge read_clock)
        if (read_reset === 1'b0 && stage_valid && slot_count == 3'd4 && !pop)
            $fatal(1, "frame_fifo: a word arrived with every output slot full");

    // reader's view against the commit at each request
    // the bound is the committed pointer's next value, written out apart from
    // the path into commit_held, so a wrong load there is caught
    reg  [ADDR_WIDTH:0] commit_requested;
    wire [ADDR_WIDTH:0] view_step  = commit_held - visible_pointer;
    wire [ADDR_WIDTH:0] view_limit = commit_requested - visible_pointer;

    always @(posedge write_clock) begin
        if (write_reset)
            commit_requested <= {(ADDR_WIDTH + 1){1'b0}};
        else if (commit_send)
            commit_requested <= write_commit ? (write_accept ? write_pointer_plus : write_pointer) : commit_pointer;
    end

    always @(posedge read_clock) begin
        if (read_reset === 1'b0 && commit_take === 1'b1) begin
            if (view_step > DEPTH)
                $fatal(1, "frame_fifo: the reader's committed pointer moved backward");
            if (view_step > view_limit)
                $fatal(1, "frame_fifo: the reader's committed pointer moved past the commit of its request");
        end
    end
`endif

endmodule

`default_nettype wire
