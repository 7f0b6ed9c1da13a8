`default_nettype none

module mdio_master (
    input  wire        clock,
    input  wire        reset,
    input  wire        mdc_enable,
    input  wire        start,
    input  wire        read,
    input  wire [4:0]  phy_address,
    input  wire [4:0]  register_address,
    input  wire [15:0] write_data,
    output reg         busy,
    output reg  [15:0] read_data,
    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_output_enable,
    input  wire        mdio_in
);

    reg [1:0] mdio_sync;

    always @(posedge clock)
        mdio_sync <= {mdio_sync[0], mdio_in};

    // frame: preamble, start 01, opcode, phy, register, turnaround, data
    reg [63:0] frame;
    reg [6:0]  bit_count;
    reg        reading;
    reg        launched;
    reg [1:0]  sample_delay;
    reg [15:0] capture;

    wire [1:0]  opcode     = read ? 2'b10 : 2'b01;
    wire [1:0]  turnaround = read ? 2'b11 : 2'b10;
    wire [63:0] new_frame  = {32'hffffffff, 2'b01, opcode, phy_address,
                              register_address, turnaround, write_data};

    always @(posedge clock) begin
        if (reset) begin
            busy               <= 1'b0;
            read_data          <= 16'd0;
            mdc                <= 1'b0;
            mdio_out           <= 1'b1;
            mdio_output_enable <= 1'b0;
            frame              <= 64'd0;
            bit_count          <= 7'd0;
            reading            <= 1'b0;
            launched           <= 1'b0;
            sample_delay       <= 2'd0;
            capture            <= 16'd0;
        end else begin
            sample_delay <= {sample_delay[0], 1'b0};

            if (start && !busy) begin
                busy      <= 1'b1;
                reading   <= read;
                launched  <= 1'b0;
                frame     <= new_frame;
                bit_count <= 7'd0;
            end

            if (mdc_enable) begin
                mdc <= ~mdc;

                if (mdc) begin
                    // falling edge: present the next bit
                    if (busy && bit_count != 7'd64) begin
                        launched           <= 1'b1;
                        mdio_out           <= frame[63];
                        mdio_output_enable <= !(reading && bit_count >= 7'd46);
                        frame              <= {frame[62:0], 1'b0};
                        bit_count          <= bit_count + 7'd1;
                    end else begin
                        mdio_out           <= 1'b1;
                        mdio_output_enable <= 1'b0;
                        if (busy && bit_count == 7'd64) begin
                            busy <= 1'b0;
                            if (reading)
                                read_data <= capture;
                        end
                    end
                end else if (busy && launched) begin
                    sample_delay[0] <= 1'b1;
                end
            end

            // The synchronizer shows the pin as it was on the rising edge
            // two cycles later, which keeps the sample before the next
            // rising edge where the PHY may change the data.
            if (sample_delay[1])
                capture <= {capture[14:0], mdio_sync[1]};
        end
    end

endmodule

`default_nettype wire
