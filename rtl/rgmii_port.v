`default_nettype none

module rgmii_port (
    input  wire        clock_core,
    /* verilator lint_off SYNCASYNCNET */
    input  wire        core_reset,
    /* verilator lint_on SYNCASYNCNET */
    input  wire        clock_tx,
    input  wire        clock_tx90,
    input  wire        tx_reset,
    input  wire        rx_reset_request,

    input  wire        rgmii_rx_clock,
    input  wire [3:0]  rgmii_rx_data,
    input  wire        rgmii_rx_control,
    output wire        rgmii_tx_clock,
    output wire [3:0]  rgmii_tx_data,
    output wire        rgmii_tx_control,

    output wire        rx_status_valid,
    input  wire        rx_status_ready,
    output wire [2:0]  rx_status_code,
    output wire [10:0] rx_status_length,
    output wire        rx_data_valid,
    input  wire        rx_data_ready,
    output wire [63:0] rx_data,
    output wire        rx_data_last,
    output wire        rx_clock_present,
    output wire        rx_clock_lost_event,

    input  wire        tx_valid,
    output wire        tx_ready,
    input  wire [63:0] tx_data,
    input  wire        tx_last,
    input  wire [2:0]  tx_bytes,
    input  wire        tx_short_gap,
    output wire [9:0]  tx_fifo_free,
    output wire        tx_frame_sent
);

    // receive domain resets
    // hold rises only after the core has drained its frozen view, so its
    // asynchronous assertion never moves a pointer under a running reader
    wire rx_hold;
    reg  [1:0] rx_base_reset_stages;
    reg  [1:0] rx_reset_stages;

    always @(posedge rgmii_rx_clock or posedge core_reset) begin
        if (core_reset)
            rx_base_reset_stages <= 2'b11;
        else
            rx_base_reset_stages <= {rx_base_reset_stages[0], 1'b0};
    end

    always @(posedge rgmii_rx_clock or posedge rx_hold) begin
        if (rx_hold)
            rx_reset_stages <= 2'b11;
        else
            rx_reset_stages <= {rx_reset_stages[0], 1'b0};
    end

    wire rx_base_reset = rx_base_reset_stages[1];
    wire rx_reset      = rx_reset_stages[1];

    // transmit pair resets
    // either reset clears both sides of the transmit fifo, and each side holds
    // its reset for ten of its own cycles after both requests end to cover the
    // other side's pointer reset and synchronizer delay
    wire      tx_pair_request = core_reset | tx_reset;
    reg [7:0] tx_side_stages;
    reg [7:0] tx_core_stages;
    reg [1:0] tx_toggle_reset_stages;
    wire      tx_side_reset;
    wire      tx_write_reset;

    always @(posedge clock_tx or posedge tx_pair_request) begin
        if (tx_pair_request)
            tx_side_stages <= 8'hff;
        else
            tx_side_stages <= {tx_side_stages[6:0], 1'b0};
    end

    always @(posedge clock_core or posedge tx_pair_request) begin
        if (tx_pair_request)
            tx_core_stages <= 8'hff;
        else
            tx_core_stages <= {tx_core_stages[6:0], 1'b0};
    end

    always @(posedge clock_tx or posedge core_reset) begin
        if (core_reset)
            tx_toggle_reset_stages <= 2'b11;
        else
            tx_toggle_reset_stages <= {tx_toggle_reset_stages[0], 1'b0};
    end

    synchronizer tx_side_reset_crossing (
        .clk      (clock_tx),
        .data_in  (tx_side_stages[7]),
        .data_out (tx_side_reset)
    );

    synchronizer tx_write_reset_crossing (
        .clk      (clock_core),
        .data_in  (tx_core_stages[7]),
        .data_out (tx_write_reset)
    );

    wire tx_toggle_reset = tx_toggle_reset_stages[1];

    // receive mac
    wire        rx_fifo_write;
    wire [64:0] rx_fifo_write_data;
    wire        rx_fifo_commit;
    wire        rx_fifo_discard;
    wire        rx_fifo_room;
    wire        rx_status_write;
    wire [13:0] rx_status_write_data;
    wire        rx_status_full;

    rgmii_rx receiver (
        .clk                 (rgmii_rx_clock),
        .reset               (rx_reset),
        .rgmii_data          (rgmii_rx_data),
        .rgmii_control       (rgmii_rx_control),
        .fifo_write_enable   (rx_fifo_write),
        .fifo_write_data     (rx_fifo_write_data),
        .fifo_commit         (rx_fifo_commit),
        .fifo_discard        (rx_fifo_discard),
        .fifo_room           (rx_fifo_room),
        .status_write_enable (rx_status_write),
        .status_write_data   (rx_status_write_data),
        .status_full         (rx_status_full)
    );

    // receive fifos
    wire        rx_freeze;
    wire        rx_read_reset = core_reset | rx_hold;
    wire        status_valid;
    wire        status_pop;
    wire [13:0] status_word;
    wire        status_empty;
    wire        data_valid;
    wire        data_pop;
    wire [64:0] data_word;
    wire [9:0]  data_level;

    status_fifo #(
        .WIDTH      (14),
        .ADDR_WIDTH (5)
    ) rx_status_fifo (
        .write_clock  (rgmii_rx_clock),
        .write_reset  (rx_reset),
        .write_enable (rx_status_write),
        .write_data   (rx_status_write_data),
        .write_full   (rx_status_full),
        .read_clock   (clock_core),
        .read_reset   (rx_read_reset),
        .read_freeze  (rx_freeze),
        .read_valid   (status_valid),
        .read_ready   (status_pop),
        .read_data    (status_word),
        .read_empty   (status_empty)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    frame_fifo #(
        .DATA_WIDTH (65),
        .ADDR_WIDTH (9)
    ) rx_frame_fifo (
        .write_clock   (rgmii_rx_clock),
        .write_reset   (rx_reset),
        .write_enable  (rx_fifo_write),
        .write_data    (rx_fifo_write_data),
        .write_commit  (rx_fifo_commit),
        .write_discard (rx_fifo_discard),
        .write_free    (),
        .write_room    (rx_fifo_room),
        .read_clock    (clock_core),
        .read_reset    (rx_read_reset),
        .read_freeze   (rx_freeze),
        .read_valid    (data_valid),
        .read_ready    (data_pop),
        .read_data     (data_word),
        .read_level    (data_level)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // core side of the receive path
    // a good status is shown only once all its words are readable, and words
    // are released only against accepted good statuses. a good status whose
    // words were not visible when the view froze (a slow clock rather than a
    // stopped one) is dropped unseen so that the drain can finish
    wire [2:0]  status_code   = status_word[13:11];
    wire [10:0] status_length = status_word[10:0];
    wire        status_good   = (status_code == 3'd0);
    wire [9:0]  length_words  = {2'd0, status_length[10:3]} + {9'd0, status_length[2:0] != 3'd0};
    wire [9:0]  status_words  = status_good ? length_words : 10'd0;
    reg  [9:0]  words_reserved;
    reg         words_owed;
    reg         status_shown;
    reg         status_blocked;
    wire [9:0]  words_spare   = data_level - words_reserved;
    wire        status_accept = rx_status_valid && rx_status_ready;

    assign rx_status_valid  = status_valid && status_shown;
    assign rx_status_code   = status_code;
    assign rx_status_length = status_length;
    assign status_pop       = status_accept || status_blocked;

    assign rx_data_valid = data_valid && words_owed;
    assign rx_data       = data_word[63:0];
    assign rx_data_last  = data_word[64];
    assign data_pop      = rx_data_valid && rx_data_ready;

    wire [9:0] words_reserved_next = words_reserved
                                   + (status_accept ? status_words : 10'd0)
                                   - {9'd0, data_pop};

    always @(posedge clock_core) begin
        if (rx_read_reset) begin
            words_reserved <= 10'd0;
            words_owed     <= 1'b0;
            status_shown   <= 1'b0;
            status_blocked <= 1'b0;
        end else begin
            words_reserved <= words_reserved_next;
            words_owed     <= words_reserved_next != 10'd0;
            status_shown   <= status_valid && !status_pop && (words_spare >= status_words);
            status_blocked <= status_valid && !status_pop && (words_spare < status_words) && rx_freeze;
        end
    end

    // clock loss
    wire rx_drained = status_empty && !words_owed;

    clock_monitor rx_clock_monitor (
        .clk             (clock_core),
        .reset           (core_reset),
        .monitored_clock (rgmii_rx_clock),
        .monitored_reset (rx_base_reset),
        .reset_request   (rx_reset_request),
        .drained         (rx_drained),
        .freeze          (rx_freeze),
        .hold            (rx_hold),
        .present         (rx_clock_present),
        .lost_event      (rx_clock_lost_event)
    );

    // core side of the transmit path
    reg  tx_in_frame;
    reg  tx_discarding;
    wire tx_accept = tx_valid && tx_ready;

    wire tx_fifo_room;

    // the asynchronously set stage drops ready in the cycle a reset starts, before the
    // synchronized copy follows, so no word is taken while the fifo is being reset
    assign tx_ready = !core_reset && !tx_core_stages[7] && !tx_write_reset && tx_fifo_room;

    always @(posedge clock_core) begin
        if (core_reset) begin
            tx_in_frame   <= 1'b0;
            tx_discarding <= 1'b0;
        end else begin
            // the tail of a frame cut by a transmit reset is taken and dropped
            if (tx_write_reset && tx_in_frame)
                tx_discarding <= 1'b1;
            if (tx_accept) begin
                tx_in_frame <= !tx_last;
                if (tx_last)
                    tx_discarding <= 1'b0;
            end
        end
    end

    wire        tx_fifo_write  = tx_accept && !tx_discarding;
    wire        tx_fifo_commit = tx_fifo_write && tx_last;
    wire        tx_fifo_valid;
    wire        tx_fifo_ready;
    wire [67:0] tx_fifo_word;

    /* verilator lint_off PINCONNECTEMPTY */
    frame_fifo #(
        .DATA_WIDTH (68),
        .ADDR_WIDTH (9)
    ) tx_frame_fifo (
        .write_clock   (clock_core),
        .write_reset   (tx_write_reset),
        .write_enable  (tx_fifo_write),
        .write_data    ({tx_bytes, tx_last, tx_data}),
        .write_commit  (tx_fifo_commit),
        .write_discard (1'b0),
        .write_free    (tx_fifo_free),
        .write_room    (tx_fifo_room),
        .read_clock    (clock_tx),
        .read_reset    (tx_side_reset),
        .read_freeze   (1'b0),
        .read_valid    (tx_fifo_valid),
        .read_ready    (tx_fifo_ready),
        .read_data     (tx_fifo_word),
        .read_level    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // transmit mac
    wire tx_short_gap_synced;
    wire tx_frame_done;

    synchronizer tx_gap_crossing (
        .clk      (clock_tx),
        .data_in  (tx_short_gap),
        .data_out (tx_short_gap_synced)
    );

    rgmii_tx transmitter (
        .clk           (clock_tx),
        .clk_shifted   (clock_tx90),
        .reset         (tx_side_reset),
        .short_gap     (tx_short_gap_synced),
        .fifo_valid    (tx_fifo_valid),
        .fifo_ready    (tx_fifo_ready),
        .fifo_data     (tx_fifo_word),
        .frame_done    (tx_frame_done),
        .rgmii_clock   (rgmii_tx_clock),
        .rgmii_data    (rgmii_tx_data),
        .rgmii_control (rgmii_tx_control)
    );

    // frame sent pulse
    // only a core reset clears the toggle, and the core side ignores it for
    // eight cycles after that reset while the clear crosses over
    reg       tx_sent_toggle;
    reg       tx_sent_previous;
    reg       tx_sent_pulse;
    reg [2:0] tx_sent_mask;
    wire      tx_sent_synced;

    always @(posedge clock_tx) begin
        if (tx_toggle_reset)
            tx_sent_toggle <= 1'b0;
        else if (tx_frame_done)
            tx_sent_toggle <= !tx_sent_toggle;
    end

    synchronizer tx_sent_crossing (
        .clk      (clock_core),
        .data_in  (tx_sent_toggle),
        .data_out (tx_sent_synced)
    );

    always @(posedge clock_core) begin
        tx_sent_previous <= tx_sent_synced;
        if (core_reset) begin
            tx_sent_mask  <= 3'd7;
            tx_sent_pulse <= 1'b0;
        end else begin
            if (tx_sent_mask != 3'd0)
                tx_sent_mask <= tx_sent_mask - 3'd1;
            tx_sent_pulse <= (tx_sent_mask == 3'd0) && (tx_sent_synced != tx_sent_previous);
        end
    end

    assign tx_frame_sent = tx_sent_pulse;

endmodule

`default_nettype wire
