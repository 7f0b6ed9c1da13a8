`default_nettype none

module sdram_controller #(
    parameter CLOCK_PERIOD_PS = 7500,
    parameter CAS_LATENCY = 3,
    parameter RCD_PS = 18000,
    parameter RP_PS = 18000,
    parameter RAS_PS = 42000,
    parameter RC_PS = 60000,
    parameter RRD_PS = 12000,
    parameter WR_PS = 15000,
    parameter RFC_PS = 66000,
    parameter MRD_CYCLES = 2,
    parameter REFRESH_PERIOD_PS = 7812500,
    parameter POWER_UP_PS = 200000000,
    parameter INIT_REFRESHES = 8,
    parameter CAPTURE_CYCLES = 4,
    parameter READ_FIFO_DEPTH = 512,
    parameter LEVEL_WIDTH = 10
) (
    input  wire                   clock,
    input  wire                   reset,
    output reg                    initialized,

    input  wire                   command_empty,
    output wire                   command_read,
    input  wire [23:0]            command_data,

    input  wire [LEVEL_WIDTH-1:0] write_level,
    output wire                   write_read,
    input  wire [31:0]            write_word,

    input  wire [LEVEL_WIDTH-1:0] read_level,
    output reg                    read_write,
    output reg  [32:0]            read_word,

    output wire                   io_ras_n,
    output wire                   io_cas_n,
    output wire                   io_we_n,
    output reg                    io_dqm,
    output reg  [12:0]            io_address,
    output reg  [1:0]             io_bank,
    output reg  [31:0]            io_dq_out,
    output reg                    io_dq_tristate,
    input  wire [31:0]            io_dq_in
);

    // timing in cycles
    localparam BURST = 8;
    localparam LINE = 2 * BURST;
    localparam RCD = (RCD_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
    localparam RP = (RP_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
    localparam RAS = (RAS_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
    localparam RC = (RC_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
    localparam RRD = (RRD_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
    localparam WR = (WR_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
    localparam RFC = (RFC_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
    localparam REFRESH_CYCLES = REFRESH_PERIOD_PS / CLOCK_PERIOD_PS;
    localparam POWER_UP_CYCLES = (POWER_UP_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;

    // cycles from the last column command until the bank takes an activate, for one half and for a line
    localparam RAS_REMAINDER = RAS - RCD;
    localparam RC_REMAINDER = RC - RCD;
    localparam READ_PRECHARGE = RAS_REMAINDER > BURST ? RAS_REMAINDER : BURST;
    localparam WRITE_PRECHARGE = RAS_REMAINDER > BURST - 1 + WR ? RAS_REMAINDER : BURST - 1 + WR;
    localparam READ_RECOVERY = READ_PRECHARGE + RP > RC_REMAINDER ? READ_PRECHARGE + RP : RC_REMAINDER;
    localparam WRITE_RECOVERY = WRITE_PRECHARGE + RP > RC_REMAINDER ? WRITE_PRECHARGE + RP : RC_REMAINDER;

    localparam LINE_RAS_REMAINDER = RAS - RCD - BURST;
    localparam LINE_RC_REMAINDER = RC - RCD - BURST;
    localparam LINE_READ_PRECHARGE = LINE_RAS_REMAINDER > BURST ? LINE_RAS_REMAINDER : BURST;
    localparam LINE_WRITE_PRECHARGE = LINE_RAS_REMAINDER > BURST - 1 + WR ? LINE_RAS_REMAINDER : BURST - 1 + WR;
    localparam LINE_READ_RECOVERY = LINE_READ_PRECHARGE + RP > LINE_RC_REMAINDER ? LINE_READ_PRECHARGE + RP
                                                                                 : LINE_RC_REMAINDER;
    localparam LINE_WRITE_RECOVERY = LINE_WRITE_PRECHARGE + RP > LINE_RC_REMAINDER ? LINE_WRITE_PRECHARGE + RP
                                                                                   : LINE_RC_REMAINDER;

    // a write waits until the last read word has left the bus, plus one cycle for the turnaround
    localparam READ_TO_WRITE = BURST + CAS_LATENCY + 1;

    localparam TIMER_WIDTH = 5;
    localparam INIT_WIDTH = $clog2(POWER_UP_CYCLES + 1);
    localparam REFRESH_WIDTH = $clog2(REFRESH_CYCLES + 1);
    localparam MARKER_LAST = 2 + CAPTURE_CYCLES;

    // a timer is loaded with one less than its wait, because its flag is registered
    function [31:0] load_value;
        input integer cycles;
        load_value = cycles - 1;
    endfunction

    localparam [31:0] RCD_VALUE = load_value(RCD);
    localparam [31:0] RRD_VALUE = load_value(RRD);
    localparam [31:0] RFC_VALUE = load_value(RFC);
    localparam [31:0] BURST_VALUE = load_value(BURST);
    localparam [31:0] READ_TO_WRITE_VALUE = load_value(READ_TO_WRITE);
    localparam [31:0] READ_RECOVERY_VALUE = load_value(READ_RECOVERY);
    localparam [31:0] WRITE_RECOVERY_VALUE = load_value(WRITE_RECOVERY);
    localparam [31:0] LINE_READ_RECOVERY_VALUE = load_value(LINE_READ_RECOVERY);
    localparam [31:0] LINE_WRITE_RECOVERY_VALUE = load_value(LINE_WRITE_RECOVERY);
    localparam [31:0] POWER_UP_VALUE = load_value(POWER_UP_CYCLES);
    localparam [31:0] RESTART_VALUE = load_value(WRITE_RECOVERY);
    localparam [31:0] RP_VALUE = load_value(RP);
    localparam [31:0] MRD_VALUE = load_value(MRD_CYCLES);
    localparam [31:0] REFRESH_VALUE = load_value(REFRESH_CYCLES);
    localparam [31:0] READ_LINE_ROOM_VALUE = READ_FIFO_DEPTH - LINE;
    localparam [31:0] READ_HALF_ROOM_VALUE = READ_FIFO_DEPTH - BURST;

    localparam [TIMER_WIDTH-1:0] RCD_LOAD = RCD_VALUE[TIMER_WIDTH-1:0];
    localparam [TIMER_WIDTH-1:0] RRD_LOAD = RRD_VALUE[TIMER_WIDTH-1:0];
    localparam [TIMER_WIDTH-1:0] RFC_LOAD = RFC_VALUE[TIMER_WIDTH-1:0];
    localparam [TIMER_WIDTH-1:0] BURST_LOAD = BURST_VALUE[TIMER_WIDTH-1:0];
    localparam [TIMER_WIDTH-1:0] READ_TO_WRITE_LOAD = READ_TO_WRITE_VALUE[TIMER_WIDTH-1:0];
    localparam [TIMER_WIDTH-1:0] READ_RECOVERY_LOAD = READ_RECOVERY_VALUE[TIMER_WIDTH-1:0];
    localparam [TIMER_WIDTH-1:0] WRITE_RECOVERY_LOAD = WRITE_RECOVERY_VALUE[TIMER_WIDTH-1:0];
    localparam [TIMER_WIDTH-1:0] LINE_READ_RECOVERY_LOAD = LINE_READ_RECOVERY_VALUE[TIMER_WIDTH-1:0];
    localparam [TIMER_WIDTH-1:0] LINE_WRITE_RECOVERY_LOAD = LINE_WRITE_RECOVERY_VALUE[TIMER_WIDTH-1:0];
    localparam [INIT_WIDTH-1:0] POWER_UP_LOAD = POWER_UP_VALUE[INIT_WIDTH-1:0];
    localparam [INIT_WIDTH-1:0] RESTART_LOAD = RESTART_VALUE[INIT_WIDTH-1:0];
    localparam [INIT_WIDTH-1:0] INIT_RP_LOAD = RP_VALUE[INIT_WIDTH-1:0];
    localparam [INIT_WIDTH-1:0] INIT_RFC_LOAD = RFC_VALUE[INIT_WIDTH-1:0];
    localparam [INIT_WIDTH-1:0] INIT_MRD_LOAD = MRD_VALUE[INIT_WIDTH-1:0];
    localparam [REFRESH_WIDTH-1:0] REFRESH_LOAD = REFRESH_VALUE[REFRESH_WIDTH-1:0];
    localparam [LEVEL_WIDTH:0] READ_LINE_ROOM_LIMIT = READ_LINE_ROOM_VALUE[LEVEL_WIDTH:0];
    localparam [LEVEL_WIDTH:0] READ_HALF_ROOM_LIMIT = READ_HALF_ROOM_VALUE[LEVEL_WIDTH:0];

    // burst length 8, sequential, programmed CAS latency, burst writes
    localparam [2:0] CAS_CODE = CAS_LATENCY;
    localparam [12:0] MODE_REGISTER = {6'b000000, CAS_CODE, 1'b0, 3'b011};

    // ras_n, cas_n, we_n
    localparam [2:0] COMMAND_NOP = 3'b111;
    localparam [2:0] COMMAND_ACTIVATE = 3'b011;
    localparam [2:0] COMMAND_READ = 3'b101;
    localparam [2:0] COMMAND_WRITE = 3'b100;
    localparam [2:0] COMMAND_PRECHARGE = 3'b010;
    localparam [2:0] COMMAND_REFRESH = 3'b001;
    localparam [2:0] COMMAND_MODE = 3'b000;

    localparam [1:0] OP_WRITE = 2'd1;
    localparam [1:0] OP_ZERO = 2'd2;

    localparam [1:0] INIT_POWER_UP = 2'd0;
    localparam [1:0] INIT_REFRESH = 2'd1;
    localparam [1:0] INIT_MODE = 2'd2;
    localparam [1:0] INIT_SETTLE = 2'd3;

    // initialization
    reg [1:0]            init_state;
    reg [INIT_WIDTH-1:0] init_timer;
    reg [3:0]            init_refresh_left;
    reg                  warm = 1'b0;

    wire init_step = ~initialized & (init_timer == {INIT_WIDTH{1'b0}});

    // only configuration (GSR) clears warm, so a later reset, which can leave a row open, closes
    // it after write recovery instead of after the power-up wait and stays within the tRAS limit.
    // The initial value must be written out, because a flop that is only ever set and has no
    // known start is folded to a constant 1 by synthesis.
    always @(posedge clock)
        if (initialized)
            warm <= 1'b1;

    always @(posedge clock) begin
        if (reset) begin
            initialized       <= 1'b0;
            init_state        <= INIT_POWER_UP;
            init_refresh_left <= 4'd0;
            if (warm)
                init_timer <= RESTART_LOAD;
            else
                init_timer <= POWER_UP_LOAD;
        end else if (init_step) begin
            case (init_state)
                INIT_POWER_UP: begin
                    init_timer        <= INIT_RP_LOAD;
                    init_refresh_left <= INIT_REFRESHES[3:0];
                    init_state        <= INIT_REFRESH;
                end
                INIT_REFRESH: begin
                    init_timer        <= INIT_RFC_LOAD;
                    init_refresh_left <= init_refresh_left - 4'd1;
                    if (init_refresh_left == 4'd1)
                        init_state <= INIT_MODE;
                end
                INIT_MODE: begin
                    init_timer <= INIT_MRD_LOAD;
                    init_state <= INIT_SETTLE;
                end
                default:
                    initialized <= 1'b1;
            endcase
        end else if (!initialized) begin
            init_timer <= init_timer - {{(INIT_WIDTH - 1){1'b0}}, 1'b1};
        end
    end

    // refresh debt, one unit per interval
    reg [REFRESH_WIDTH-1:0] refresh_timer;
    reg [3:0]               refresh_debt;
    reg                     refresh_pending;
    wire                    refresh_issue;

    wire       refresh_tick = refresh_timer == {REFRESH_WIDTH{1'b0}};
    wire [3:0] refresh_debt_next = refresh_debt + {3'd0, refresh_tick} - {3'd0, refresh_issue};

    always @(posedge clock) begin
        if (reset || !initialized) begin
            refresh_timer   <= REFRESH_LOAD;
            refresh_debt    <= 4'd0;
            refresh_pending <= 1'b0;
        end else begin
            refresh_timer   <= refresh_tick ? REFRESH_LOAD : refresh_timer - {{(REFRESH_WIDTH - 1){1'b0}}, 1'b1};
            refresh_debt    <= refresh_debt_next;
            refresh_pending <= refresh_debt_next != 4'd0;
        end
    end

    // queue head, held in the command fifo's output register
    reg head_valid;
    wire activate_issue;

    wire [1:0]  head_halves = command_data[23:22];
    wire [1:0]  head_op = command_data[21:20];
    wire [19:0] head_slot = command_data[19:0];
    // the channel puts the SDRAM bank in place of slot[3:2]
    wire [1:0]  head_bank = head_slot[3:2];

    // no half selected is taken as both
    wire head_line = head_halves[0] == head_halves[1];
    wire head_upper = head_halves == 2'b10;

    assign command_read = ~command_empty & (~head_valid | activate_issue);

    always @(posedge clock) begin
        if (reset)
            head_valid <= 1'b0;
        else
            head_valid <= command_read | (head_valid & ~activate_issue);
    end

    // activated access, waiting for its first column command
    reg       act_valid;
    reg [1:0] act_op;
    reg       act_line;
    reg       act_upper;
    reg [1:0] act_bank;
    reg [4:0] act_column;

    // line between its two column commands
    reg       column_active;
    reg [1:0] column_op;
    reg [1:0] column_bank;
    reg [4:0] column_column;

    // buffer room, reserved when an access is activated
    reg       write_line_available;
    reg       write_half_available;
    reg       read_line_room;
    reg       read_half_room;
    reg [5:0] write_reserved;
    reg [6:0] read_reserved;
    reg [4:0] stream_count;
    reg       stream_zero;

    // timers count down to zero, and each flag is set while its timer is zero
    reg [3:0]             bank_open;
    reg [3:0]             bank_ready;
    reg [TIMER_WIDTH-1:0] rrd_timer;
    reg                   rrd_done;
    reg [TIMER_WIDTH-1:0] rfc_timer;
    reg                   rfc_done;
    reg [TIMER_WIDTH-1:0] rcd_timer;
    reg [TIMER_WIDTH-1:0] column_timer;
    reg [TIMER_WIDTH-1:0] read_timer;
    reg [TIMER_WIDTH-1:0] write_timer;

    // column commands
    reg                   first_issue;
    reg                   second_issue;

    function [TIMER_WIDTH-1:0] count_down;
        input [TIMER_WIDTH-1:0] value;
        count_down = value == {TIMER_WIDTH{1'b0}} ? value : value - {{(TIMER_WIDTH - 1){1'b0}}, 1'b1};
    endfunction

    function expiring;
        input [TIMER_WIDTH-1:0] value;
        expiring = value <= {{(TIMER_WIDTH - 1){1'b0}}, 1'b1};
    endfunction

    // an activated access waits only for timers, so a stalled core never holds up refresh
    wire head_read = head_op != OP_WRITE && head_op != OP_ZERO;
    wire act_read = act_op != OP_WRITE && act_op != OP_ZERO;
    wire column_read = column_op != OP_WRITE && column_op != OP_ZERO;

    wire head_read_room = head_line ? read_line_room : read_half_room;
    wire head_write_available = head_line ? write_line_available : write_half_available;
    wire head_buffer_ready = head_read ? head_read_room : head_op == OP_ZERO || head_write_available;

    // the column commands are decoded a cycle ahead from the timers about to reach zero, so that
    // the bank state they close starts at a register. This needs tRCD of two cycles or more.
    wire first_ahead = initialized & act_valid & ~column_active & ~first_issue & expiring(rcd_timer)
                     & (act_read ? expiring(read_timer) : expiring(write_timer));
    wire second_ahead = column_active & ~second_issue & expiring(column_timer);

    // the command's last burst carries the auto-precharge and closes the bank
    wire half_issue = first_issue & ~act_line;
    wire last_issue = second_issue | half_issue;
    wire [1:0] last_bank = second_issue ? column_bank : act_bank;

    assign activate_issue = initialized & head_valid & ~act_valid & ~refresh_pending & ~second_issue
                          & rrd_done & rfc_done & bank_ready[head_bank] & head_buffer_ready;

    assign refresh_issue = initialized & refresh_pending & ~act_valid & ~column_active
                         & (&bank_ready) & rfc_done;

    wire column_read_issue = (first_issue & act_read) | (second_issue & column_read);
    wire column_write_issue = (first_issue & ~act_read) | (second_issue & ~column_read);

    // bank state
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank_state
            reg [TIMER_WIDTH-1:0] timer;

            wire opened = activate_issue && head_bank == b;
            wire closed = last_issue && last_bank == b;

            always @(posedge clock) begin
                if (reset) begin
                    timer <= {TIMER_WIDTH{1'b0}};
                    bank_open[b]  <= 1'b0;
                    bank_ready[b] <= 1'b1;
                end else begin
                    if (closed && second_issue)
                        timer <= column_read ? LINE_READ_RECOVERY_LOAD : LINE_WRITE_RECOVERY_LOAD;
                    else if (closed)
                        timer <= act_read ? READ_RECOVERY_LOAD : WRITE_RECOVERY_LOAD;
                    else
                        timer <= count_down(timer);
                    if (opened)
                        bank_open[b] <= 1'b1;
                    else if (closed)
                        bank_open[b] <= 1'b0;
                    bank_ready[b] <= ~opened & ~closed & ~bank_open[b] & expiring(timer);
                end
            end
        end
    endgenerate

    // bus timers and line progress
    always @(posedge clock) begin
        if (reset) begin
            rrd_timer     <= {TIMER_WIDTH{1'b0}};
            rrd_done      <= 1'b1;
            rfc_timer     <= {TIMER_WIDTH{1'b0}};
            rfc_done      <= 1'b1;
            rcd_timer     <= {TIMER_WIDTH{1'b0}};
            column_timer  <= {TIMER_WIDTH{1'b0}};
            read_timer    <= {TIMER_WIDTH{1'b0}};
            write_timer   <= {TIMER_WIDTH{1'b0}};
            act_valid     <= 1'b0;
            column_active <= 1'b0;
            first_issue   <= 1'b0;
            second_issue  <= 1'b0;
        end else begin
            first_issue  <= first_ahead;
            second_issue <= second_ahead;

            if (activate_issue) begin
                rrd_timer <= RRD_LOAD;
                rrd_done  <= RRD_LOAD == {TIMER_WIDTH{1'b0}};
                rcd_timer <= RCD_LOAD;
            end else begin
                rrd_timer <= count_down(rrd_timer);
                rrd_done  <= expiring(rrd_timer);
                rcd_timer <= count_down(rcd_timer);
            end

            if (refresh_issue) begin
                rfc_timer <= RFC_LOAD;
                rfc_done  <= 1'b0;
            end else begin
                rfc_timer <= count_down(rfc_timer);
                rfc_done  <= expiring(rfc_timer);
            end

            if (first_issue & act_line)
                column_timer <= BURST_LOAD;
            else
                column_timer <= count_down(column_timer);

            if (column_read_issue) begin
                read_timer  <= BURST_LOAD;
                write_timer <= READ_TO_WRITE_LOAD;
            end else if (column_write_issue) begin
                read_timer  <= BURST_LOAD;
                write_timer <= BURST_LOAD;
            end else begin
                read_timer  <= count_down(read_timer);
                write_timer <= count_down(write_timer);
            end

            if (activate_issue)
                act_valid <= 1'b1;
            else if (first_issue)
                act_valid <= 1'b0;

            if (first_issue & act_line)
                column_active <= 1'b1;
            else if (second_issue)
                column_active <= 1'b0;
        end
    end

`ifndef SYNTHESIS
    wire timers_first = rcd_timer == {TIMER_WIDTH{1'b0}}
                      && (act_read ? read_timer == {TIMER_WIDTH{1'b0}} : write_timer == {TIMER_WIDTH{1'b0}});

    always @(posedge clock)
        if (reset === 1'b0
            && (first_issue !== (initialized & act_valid & ~column_active & timers_first)
                || second_issue !== (column_active & column_timer == {TIMER_WIDTH{1'b0}})))
            $fatal(1, "sdram_controller: early column decode differs from the timers");
`endif

    always @(posedge clock) begin
        if (activate_issue) begin
            act_op     <= head_op;
            act_line   <= head_line;
            act_upper  <= head_upper;
            act_bank   <= head_bank;
            act_column <= {head_slot[6:4], head_slot[1:0]};
        end
        if (first_issue) begin
            column_op     <= act_op;
            column_bank   <= act_bank;
            column_column <= act_column;
        end
    end

    // command selection
    reg [2:0]  next_command;
    reg [12:0] next_address;
    reg [1:0]  next_bank;

    always @(*) begin
        next_command = COMMAND_NOP;
        next_address = 13'd0;
        next_bank    = 2'd0;
        if (!initialized) begin
            if (init_step) begin
                case (init_state)
                    INIT_POWER_UP: begin
                        next_command = COMMAND_PRECHARGE;
                        next_address = 13'h0400;
                    end
                    INIT_REFRESH:
                        next_command = COMMAND_REFRESH;
                    INIT_MODE: begin
                        next_command = COMMAND_MODE;
                        next_address = MODE_REGISTER;
                    end
                    default: ;
                endcase
            end
        end else if (second_issue) begin
            next_command = column_read ? COMMAND_READ : COMMAND_WRITE;
            next_address = {4'b0010, column_column, 4'b1000};
            next_bank    = column_bank;
        end else if (first_issue) begin
            next_command = act_read ? COMMAND_READ : COMMAND_WRITE;
            next_address = {2'b00, ~act_line, 1'b0, act_column, act_upper, 3'b000};
            next_bank    = act_bank;
        end else if (activate_issue) begin
            next_command = COMMAND_ACTIVATE;
            next_address = head_slot[19:7];
            next_bank    = head_bank;
        end else if (refresh_issue) begin
            next_command = COMMAND_REFRESH;
        end
    end

    // command pipeline, three stages so that write data from the fifo lines up with its command
    reg [2:0]  issue_command;
    reg [12:0] issue_address;
    reg [1:0]  issue_bank;
    reg        issue_dqm;
    reg [2:0]  delay_command;
    reg [12:0] delay_address;
    reg [1:0]  delay_bank;
    reg        delay_dqm;
    reg [2:0]  io_command;

    always @(posedge clock) begin
        if (reset) begin
            issue_command <= COMMAND_NOP;
            issue_dqm     <= 1'b1;
            delay_command <= COMMAND_NOP;
            delay_dqm     <= 1'b1;
            io_command    <= COMMAND_NOP;
            io_dqm        <= 1'b1;
        end else begin
            issue_command <= next_command;
            issue_dqm     <= ~initialized;
            delay_command <= issue_command;
            delay_dqm     <= issue_dqm;
            io_command    <= delay_command;
            io_dqm        <= delay_dqm;
        end
    end

    always @(posedge clock) begin
        issue_address <= next_address;
        issue_bank    <= next_bank;
        delay_address <= issue_address;
        delay_bank    <= issue_bank;
        io_address    <= delay_address;
        io_bank       <= delay_bank;
    end

    assign io_ras_n = io_command[2];
    assign io_cas_n = io_command[1];
    assign io_we_n  = io_command[0];

    // write data stream, eight pops a burst from the first column command and one register after the EBR
    reg        stream_valid;
    reg        stream_valid_zero;
    reg        stage_valid;
    reg [31:0] stage_word;

    wire stream_start = first_issue & ~act_read;

    assign write_read = (stream_start & act_op == OP_WRITE) | ((stream_count != 5'd0) & ~stream_zero);

    always @(posedge clock) begin
        if (reset) begin
            stream_count      <= 5'd0;
            stream_zero       <= 1'b0;
            stream_valid      <= 1'b0;
            stream_valid_zero <= 1'b0;
            stage_valid       <= 1'b0;
            io_dq_tristate    <= 1'b1;
        end else begin
            if (stream_start) begin
                stream_count <= (act_line ? LINE[4:0] : BURST[4:0]) - 5'd1;
                stream_zero  <= act_op == OP_ZERO;
            end else if (stream_count != 5'd0) begin
                stream_count <= stream_count - 5'd1;
            end
            stream_valid      <= stream_start | (stream_count != 5'd0);
            stream_valid_zero <= stream_start ? act_op == OP_ZERO : stream_zero;
            stage_valid       <= stream_valid;
            io_dq_tristate    <= ~stage_valid;
        end
    end

    always @(posedge clock) begin
        stage_word <= stream_valid_zero ? 32'd0 : write_word;
        io_dq_out  <= stage_word;
    end

    // read capture, a marker per read burst follows the command to the input registers
    reg [MARKER_LAST:0] read_marker;
    reg [MARKER_LAST:0] last_marker;
    reg [3:0]           capture_count;
    reg                 capture_last;

    always @(posedge clock) begin
        if (reset) begin
            read_marker   <= {(MARKER_LAST + 1){1'b0}};
            last_marker   <= {(MARKER_LAST + 1){1'b0}};
            capture_count <= 4'd0;
            capture_last  <= 1'b0;
            read_write    <= 1'b0;
        end else begin
            read_marker <= {read_marker[MARKER_LAST-1:0], column_read_issue};
            last_marker <= {last_marker[MARKER_LAST-1:0], last_issue};
            if (read_marker[MARKER_LAST]) begin
                capture_count <= BURST[3:0];
                capture_last  <= last_marker[MARKER_LAST];
            end else if (capture_count != 4'd0) begin
                capture_count <= capture_count - 4'd1;
            end
            read_write <= capture_count != 4'd0;
        end
    end

    always @(posedge clock)
        read_word <= {capture_last && capture_count == 4'd1, io_dq_in};

    // room is judged a cycle late, which is safe because activates are at least two cycles apart, and
    // for both sizes, because a new head's size is known only once it is in the fifo's output register
    wire [6:0] head_words = head_line ? LINE[6:0] : BURST[6:0];

    wire [LEVEL_WIDTH:0] read_committed = {1'b0, read_level} + {{(LEVEL_WIDTH - 6){1'b0}}, read_reserved};
    wire [LEVEL_WIDTH:0] write_unclaimed = {1'b0, write_level} - {{(LEVEL_WIDTH - 5){1'b0}}, write_reserved};

    always @(posedge clock) begin
        if (reset) begin
            read_reserved        <= 7'd0;
            write_reserved       <= 6'd0;
            read_line_room       <= 1'b0;
            read_half_room       <= 1'b0;
            write_line_available <= 1'b0;
            write_half_available <= 1'b0;
        end else begin
            read_reserved        <= read_reserved + (activate_issue && head_read ? head_words : 7'd0)
                                  - {6'd0, read_write};
            write_reserved       <= write_reserved + (activate_issue && head_op == OP_WRITE ? head_words[5:0] : 6'd0)
                                  - {5'd0, write_read};
            read_line_room       <= read_committed <= READ_LINE_ROOM_LIMIT;
            read_half_room       <= read_committed <= READ_HALF_ROOM_LIMIT;
            write_line_available <= write_unclaimed >= LINE[LEVEL_WIDTH:0] && !write_unclaimed[LEVEL_WIDTH];
            write_half_available <= write_unclaimed >= BURST[LEVEL_WIDTH:0] && !write_unclaimed[LEVEL_WIDTH];
        end
    end

endmodule

`default_nettype wire
