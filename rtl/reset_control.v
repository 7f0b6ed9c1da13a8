`default_nettype none

module reset_control (
    input  wire       clock_reference,
    input  wire       clock_core,
    input  wire       clock_tx,
    input  wire       clock_sdram,
    input  wire       board_reset_n,
    input  wire       pll_core_locked,
    input  wire       pll_sdram_locked,
    input  wire [9:0] reset_register,
    input  wire [3:0] phy_reset_register,
    input  wire       millisecond,
    output wire       reset_reference,
    output wire       reset_core,
    output wire       reset_tx,
    output wire [3:0] reset_sdram,
    output reg  [3:0] port_rx_reset_request,
    output reg  [3:0] phy_reset_n,
    output wire       core_locked,
    output wire       sdram_locked,
    output wire       core_reset_active
);

    // board reset into the reference domain
    reset_synchronizer reference_synchronizer (
        .clk       (clock_reference),
        .reset_in  (~board_reset_n),
        .reset_out (reset_reference)
    );

    // lock indicators
    reg [1:0] core_lock_sync;
    reg [1:0] sdram_lock_sync;

    always @(posedge clock_reference) begin
        core_lock_sync  <= {core_lock_sync[0], pll_core_locked};
        sdram_lock_sync <= {sdram_lock_sync[0], pll_sdram_locked};
    end

    assign core_locked  = core_lock_sync[1];
    assign sdram_locked = sdram_lock_sync[1];

    // A lock must hold for 256 reference cycles before its domains leave
    // reset, because the lock output can chatter while the loop settles.
    reg [8:0] core_lock_count;
    reg [8:0] sdram_lock_count;

    always @(posedge clock_reference) begin
        if (reset_reference || !core_locked)
            core_lock_count <= 9'd0;
        else if (!core_lock_count[8])
            core_lock_count <= core_lock_count + 9'd1;

        if (reset_reference || !sdram_locked)
            sdram_lock_count <= 9'd0;
        else if (!sdram_lock_count[8])
            sdram_lock_count <= sdram_lock_count + 9'd1;
    end

    wire core_lock_stable  = core_lock_count[8];
    wire sdram_lock_stable = sdram_lock_count[8];

    // requests in the reference domain
    reg       core_request;
    reg       tx_request;
    reg [3:0] sdram_request;

    always @(posedge clock_reference) begin
        if (reset_reference) begin
            core_request          <= 1'b1;
            tx_request            <= 1'b1;
            sdram_request         <= 4'hf;
            port_rx_reset_request <= 4'hf;
        end else begin
            core_request          <= reset_register[0] | ~core_lock_stable;
            tx_request            <= reset_register[9] | ~core_lock_stable;
            sdram_request         <= reset_register[4:1] | {4{~sdram_lock_stable}};
            port_rx_reset_request <= reset_register[8:5];
        end
    end

    assign core_reset_active = core_request;

    // Board reset and lock loss also reach the synchronizers directly, so
    // they assert without waiting for a reference clock edge.
    reset_synchronizer core_synchronizer (
        .clk       (clock_core),
        .reset_in  (core_request | ~board_reset_n | ~pll_core_locked),
        .reset_out (reset_core)
    );

    reset_synchronizer tx_synchronizer (
        .clk       (clock_tx),
        .reset_in  (tx_request | ~board_reset_n | ~pll_core_locked),
        .reset_out (reset_tx)
    );

    genvar channel;
    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : sdram_reset
            reset_synchronizer sdram_synchronizer (
                .clk       (clock_sdram),
                .reset_in  (sdram_request[channel] | ~board_reset_n | ~pll_sdram_locked),
                .reset_out (reset_sdram[channel])
            );
        end
    endgenerate

    // phy reset, 10 ms after board reset
    reg [3:0] phy_hold_count;

    always @(posedge clock_reference) begin
        if (reset_reference) begin
            phy_hold_count <= 4'd0;
            phy_reset_n    <= 4'h0;
        end else begin
            if (millisecond && phy_hold_count != 4'd10)
                phy_hold_count <= phy_hold_count + 4'd1;
            if (phy_hold_count == 4'd10)
                phy_reset_n <= ~phy_reset_register;
            else
                phy_reset_n <= 4'h0;
        end
    end

endmodule

`default_nettype wire
