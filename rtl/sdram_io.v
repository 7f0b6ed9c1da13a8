`default_nettype none

module sdram_io (
    input  wire        clock,
    input  wire        phase_clock,
    input  wire        reset,

    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire        dqm,
    input  wire [12:0] address,
    input  wire [1:0]  bank,
    input  wire [31:0] dq_out,
    input  wire        dq_tristate,
    output wire [31:0] dq_in,

    output wire        sdram_clock_pin,
    output wire [12:0] sdram_address,
    output wire [1:0]  sdram_bank,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire        sdram_dqm,
    inout  wire [31:0] sdram_dq
);

    // the pin clock rises on the phase clock, which lags the launch clock by the budgeted phase
    ODDRX1F clock_output (
        .SCLK(phase_clock),
        .RST(1'b0),
        .D0(1'b1),
        .D1(1'b0),
        .Q(sdram_clock_pin)
    );

    // the reset drives the registers' own set and clear, so the pins go idle with the reset even
    // without a clock; all registers of one I/O cell share that net, as the cell requires
    OFS1P3BX ras_register (.D(ras_n), .SP(1'b1), .SCLK(clock), .PD(reset), .Q(sdram_ras_n));
    OFS1P3BX cas_register (.D(cas_n), .SP(1'b1), .SCLK(clock), .PD(reset), .Q(sdram_cas_n));
    OFS1P3BX we_register  (.D(we_n),  .SP(1'b1), .SCLK(clock), .PD(reset), .Q(sdram_we_n));
    OFS1P3BX dqm_register (.D(dqm),   .SP(1'b1), .SCLK(clock), .PD(reset), .Q(sdram_dqm));

    genvar i;
    generate
        for (i = 0; i < 13; i = i + 1) begin : address_pin
            OFS1P3DX address_register (.D(address[i]), .SP(1'b1), .SCLK(clock), .CD(reset), .Q(sdram_address[i]));
        end

        for (i = 0; i < 2; i = i + 1) begin : bank_pin
            OFS1P3DX bank_register (.D(bank[i]), .SP(1'b1), .SCLK(clock), .CD(reset), .Q(sdram_bank[i]));
        end

        // one tristate register per pin, so each sits in its own I/O cell
        for (i = 0; i < 32; i = i + 1) begin : dq_pin
            wire data_out;
            wire tristate;
            wire data_in;

            OFS1P3DX data_register (.D(dq_out[i]), .SP(1'b1), .SCLK(clock), .CD(reset), .Q(data_out));
            OFS1P3BX tristate_register (.D(dq_tristate), .SP(1'b1), .SCLK(clock), .PD(reset), .Q(tristate));
            BB buffer (.I(data_out), .T(tristate), .O(data_in), .B(sdram_dq[i]));
            IFS1P3DX capture_register (.D(data_in), .SP(1'b1), .SCLK(clock), .CD(reset), .Q(dq_in[i]));
        end
    endgenerate

endmodule

`default_nettype wire
