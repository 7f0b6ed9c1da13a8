`timescale 1ns / 1ps
`default_nettype none

// one PHY's clause 22 management interface, seeing MDIO as resolved on the board
module mdio_phy_model #(
    parameter string NAME = "mdio_phy",
    parameter bit [4:0] ADDRESS = 5'd0,
    parameter real OUTPUT_DELAY_NS = 300.0,
    parameter real CLOCK_HIGH_NS = 200.0,
    parameter real CLOCK_LOW_NS = 200.0,
    parameter real SETUP_NS = 200.0,
    parameter real HOLD_NS = 200.0
) (
    input  wire reset_n,
    input  wire mdc,
    input  wire mdio,
    output reg  drive,
    output reg  data_out
);

    localparam real EPSILON = 0.001;

    localparam int IDLE       = 0;
    localparam int START      = 1;
    localparam int OPCODE     = 2;
    localparam int PHY        = 3;
    localparam int REGISTER   = 4;
    localparam int TURNAROUND = 5;
    localparam int DATA       = 6;

    // counters and contents read by the testbench
    int error_count = 0;
    int reads = 0;
    int writes = 0;
    bit [15:0] registers [32];

    int state = IDLE;
    int ones = 0;
    int count = 0;
    bit reading = 1'b0;
    bit [1:0] opcode = 2'b00;
    bit [4:0] phy = 5'd0;
    bit [4:0] register_number = 5'd0;
    bit [1:0] turnaround = 2'b00;
    bit [15:0] shift = 16'd0;
    bit answering = 1'b0;

    realtime rise_time = -1.0;
    realtime fall_time = -1.0;
    realtime change_time = -1.0e9;
    realtime own_change_time = -1.0;

    initial begin
        drive = 1'b0;
        data_out = 1'b1;
        reset_registers();
    end

    function automatic bit [15:0] reset_value(input int number);
        bit [4:0] register_bits = number[4:0];
        return {1'b1, ADDRESS, register_bits, 5'b01101};
    endfunction

    task automatic reset_registers();
        for (int r = 0; r < 32; r++)
            registers[r] = reset_value(r);
    endtask

    task automatic fail(input string message);
        error_count++;
        $error("%s: %s", NAME, message);
    endtask

    // the PHY's own output, OUTPUT_DELAY_NS after the rising edge that asked for it
    task automatic launch(input bit enable, input bit value);
        fork
            begin
                #(OUTPUT_DELAY_NS);
                if (reset_n && answering) begin
                    own_change_time = $realtime;
                    drive = enable;
                    data_out = value;
                end
            end
        join_none
    endtask

    task automatic release_bus();
        own_change_time = $realtime;
        drive = 1'b0;
        data_out = 1'b1;
    endtask

    always @(negedge reset_n) begin
        answering = 1'b0;
        release_bus();
        reset_registers();
        state = IDLE;
        ones = 0;
        rise_time = -1.0;
        fall_time = -1.0;
    end

    // changes of the line made by the station, checked against the edges of MDC
    always @(mdio) begin
        if ($realtime != own_change_time && reset_n) begin
            if (rise_time >= 0.0 && $realtime - rise_time < HOLD_NS - EPSILON)
                fail($sformatf("MDIO changed %0.1f ns after the rising edge of MDC, hold is %0.1f ns",
                               $realtime - rise_time, HOLD_NS));
            change_time = $realtime;
        end
        if (reset_n && $isunknown(mdio))
            fail("MDIO is unknown");
    end

    always @(negedge mdc) begin
        if (reset_n) begin
            if (rise_time >= 0.0 && ($realtime - rise_time < CLOCK_HIGH_NS - EPSILON ||
                                     $realtime - rise_time > CLOCK_HIGH_NS + EPSILON))
                fail($sformatf("MDC high for %0.1f ns, expected %0.1f ns", $realtime - rise_time, CLOCK_HIGH_NS));
            fall_time = $realtime;
        end
    end

    always @(posedge mdc) begin : receive
        bit value;
        bit from_station;
        if (reset_n) begin
            if (fall_time >= 0.0 && ($realtime - fall_time < CLOCK_LOW_NS - EPSILON ||
                                     $realtime - fall_time > CLOCK_LOW_NS + EPSILON))
                fail($sformatf("MDC low for %0.1f ns, expected %0.1f ns", $realtime - fall_time, CLOCK_LOW_NS));
            rise_time = $realtime;
            value = mdio;

            // Only the station's bits need their setup time. A PHY's read data
            // and its release, which the idle ones after a read may carry,
            // change 300 ns after the edge and are left out.
            from_station = (state == IDLE && !value) || state == START || state == OPCODE || state == PHY ||
                           state == REGISTER || (state == TURNAROUND && (!reading || count == 0)) ||
                           (state == DATA && !reading);
            if (from_station && $realtime - change_time < SETUP_NS - EPSILON)
                fail($sformatf("MDIO changed %0.1f ns before the rising edge of MDC, setup is %0.1f ns",
                               $realtime - change_time, SETUP_NS));

            case (state)
                IDLE: begin
                    if (value) begin
                        ones++;
                    end else begin
                        if (ones < 32)
                            fail($sformatf("start of frame after %0d preamble bits, 32 are needed", ones));
                        state = START;
                    end
                end
                START: begin
                    if (!value)
                        fail("start field 00, expected 01");
                    state = OPCODE;
                    count = 0;
                end
                OPCODE: begin
                    opcode[1 - count] = value;
                    count++;
                    if (count == 2) begin
                        if (opcode != 2'b10 && opcode != 2'b01)
                            fail($sformatf("opcode %b is neither read (10) nor write (01)", opcode));
                        reading = opcode == 2'b10;
                        state = PHY;
                        count = 0;
                    end
                end
                PHY: begin
                    phy[4 - count] = value;
                    count++;
                    if (count == 5) begin
                        state = REGISTER;
                        count = 0;
                    end
                end
                REGISTER: begin
                    register_number[4 - count] = value;
                    count++;
                    if (count == 5) begin
                        state = TURNAROUND;
                        count = 0;
                        // the first turnaround bit of a read is released by both ends
                        answering = reading && phy == ADDRESS;
                    end
                end
                TURNAROUND: begin
                    turnaround[1 - count] = value;
                    count++;
                    if (count == 1 && reading && !value)
                        fail("the station drives the first turnaround bit of a read");
                    if (count == 1 && answering)
                        launch(1'b1, 1'b0);
                    if (count == 2) begin
                        if (!reading && turnaround != 2'b10)
                            fail($sformatf("turnaround %b in a write, expected 10", turnaround));
                        if (answering)
                            launch(1'b1, registers[register_number][15]);
                        state = DATA;
                        count = 0;
                    end
                end
                DATA: begin
                    shift[15 - count] = value;
                    count++;
                    if (answering && count < 16)
                        launch(1'b1, registers[register_number][15 - count]);
                    if (count == 16) begin
                        if (answering) begin
                            launch(1'b0, 1'b1);
                            reads++;
                        end else if (!reading && phy == ADDRESS) begin
                            registers[register_number] = shift;
                            writes++;
                        end
                        state = IDLE;
                        ones = 0;
                    end
                end
                default: state = IDLE;
            endcase
        end
    end

    // the answer ends with the release after the last data bit
    always @(negedge drive)
        if (state == IDLE)
            answering = 1'b0;

endmodule

`default_nettype wire
