`default_nettype none

// Behavioural model of the ECP5 block RAM for the netlist run, because the
// Yosys library declares DP16KD as a black box. It covers the modes that
// synth_ecp5 emits: widths 9, 18 and 36 with NOREG outputs, no initial
// contents and the chip selects unused. Any other setting stops the build's
// first run, so a new mode cannot pass unmodelled.
module DP16KD (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
    input  wire ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
    input  wire ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    /* verilator lint_off UNUSEDPARAM */
    parameter integer DATA_WIDTH_A = 18;
    parameter integer DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter GSR = "ENABLED";

`define DP16KD_INITVAL(index) parameter [319:0] INITVAL_``index = 320'h0;
    `DP16KD_INITVAL(00) `DP16KD_INITVAL(01) `DP16KD_INITVAL(02) `DP16KD_INITVAL(03)
    `DP16KD_INITVAL(04) `DP16KD_INITVAL(05) `DP16KD_INITVAL(06) `DP16KD_INITVAL(07)
    `DP16KD_INITVAL(08) `DP16KD_INITVAL(09) `DP16KD_INITVAL(0A) `DP16KD_INITVAL(0B)
    `DP16KD_INITVAL(0C) `DP16KD_INITVAL(0D) `DP16KD_INITVAL(0E) `DP16KD_INITVAL(0F)
    `DP16KD_INITVAL(10) `DP16KD_INITVAL(11) `DP16KD_INITVAL(12) `DP16KD_INITVAL(13)
    `DP16KD_INITVAL(14) `DP16KD_INITVAL(15) `DP16KD_INITVAL(16) `DP16KD_INITVAL(17)
    `DP16KD_INITVAL(18) `DP16KD_INITVAL(19) `DP16KD_INITVAL(1A) `DP16KD_INITVAL(1B)
    `DP16KD_INITVAL(1C) `DP16KD_INITVAL(1D) `DP16KD_INITVAL(1E) `DP16KD_INITVAL(1F)
    `DP16KD_INITVAL(20) `DP16KD_INITVAL(21) `DP16KD_INITVAL(22) `DP16KD_INITVAL(23)
    `DP16KD_INITVAL(24) `DP16KD_INITVAL(25) `DP16KD_INITVAL(26) `DP16KD_INITVAL(27)
    `DP16KD_INITVAL(28) `DP16KD_INITVAL(29) `DP16KD_INITVAL(2A) `DP16KD_INITVAL(2B)
    `DP16KD_INITVAL(2C) `DP16KD_INITVAL(2D) `DP16KD_INITVAL(2E) `DP16KD_INITVAL(2F)
    `DP16KD_INITVAL(30) `DP16KD_INITVAL(31) `DP16KD_INITVAL(32) `DP16KD_INITVAL(33)
    `DP16KD_INITVAL(34) `DP16KD_INITVAL(35) `DP16KD_INITVAL(36) `DP16KD_INITVAL(37)
    `DP16KD_INITVAL(38) `DP16KD_INITVAL(39) `DP16KD_INITVAL(3A) `DP16KD_INITVAL(3B)
    `DP16KD_INITVAL(3C) `DP16KD_INITVAL(3D) `DP16KD_INITVAL(3E) `DP16KD_INITVAL(3F)
`undef DP16KD_INITVAL
    /* verilator lint_on UNUSEDPARAM */

    localparam [20479:0] INITIAL_CONTENTS = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    // unsupported settings
    function automatic bit width_supported(input integer width);
        return width == 9 || width == 18 || width == 36;
    endfunction

    initial begin
        if (!width_supported(DATA_WIDTH_A) || !width_supported(DATA_WIDTH_B) || DATA_WIDTH_A != DATA_WIDTH_B)
            $fatal(1, "%m: DP16KD widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "%m: DP16KD output registers are not modelled");
        if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "%m: DP16KD chip select decoding is not modelled");
        if (INITIAL_CONTENTS != 20480'h0)
            $fatal(1, "%m: DP16KD initial contents are not modelled");
    end

    // port buses
    wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                             DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                             DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                             ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                             ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        selected_a = {CSA2, CSA1, CSA0} == 3'b000;
    wire        selected_b = {CSB2, CSB1, CSB0} == 3'b000;
    wire        clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
    wire        clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;

    // outputs of the narrow modes, and of port B in the 36-bit mode, in which
    // the low half leaves on the A pins and the high half on the B pins
    reg  [17:0] data_out_a = 18'h0;
    reg  [17:0] data_out_b = 18'h0;
    reg  [35:0] wide_out = 36'h0;
    wire        wide = DATA_WIDTH_A == 36;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = wide ? wide_out[17:0] : data_out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = wide ? wide_out[35:18] : data_out_b;

    // 18,432 bits as 2,048 lanes of nine
    reg [8:0] lane [0:2047];

    initial
        for (int i = 0; i < 2048; i++)
            lane[i] = 9'h0;

    function automatic [10:0] first_lane(input [13:0] address, input integer width);
        case (width)
            9:       return address[13:3];
            18:      return {address[13:4], 1'b0};
            default: return {address[13:5], 2'b00};
        endcase
    endfunction

    function automatic integer lane_count(input integer width);
        return width == 9 ? 1 : width == 18 ? 2 : 4;
    endfunction

    // a write covers every lane at width 9 and the lanes of the byte enables in the low address bits otherwise
    function automatic bit lane_written(input [13:0] address, input integer width, input integer k);
        return width == 9 || address[k];
    endfunction

    // Both ports read the array as it stood before the edge. Yosys declares
    // no result for a read of the address that the other port writes in the
    // same cycle and adds its own bypass where the design needs one. The
    // synchronous reset clears an output whatever the clock enable, as the
    // Yosys memory library describes it (ungated).
    wire [35:0] write_data = {data_in_b, data_in_a};
    wire        reset_a_async = RESETMODE == "ASYNC" && RSTA;
    wire        reset_b_async = RESETMODE == "ASYNC" && RSTB;
    reg  [35:0] read_word_a;
    reg  [35:0] read_word_b;
    reg  [10:0] base_a;
    reg  [10:0] base_b;

    always @(posedge clock_a or posedge reset_a_async) begin
        if (reset_a_async) begin
            data_out_a <= 18'h0;
        end else begin
            if (CEA && selected_a) begin
                base_a = first_lane(address_a, DATA_WIDTH_A);
                read_word_a = 36'h0;
                for (int k = 0; k < lane_count(DATA_WIDTH_A); k++)
                    read_word_a[9*k +: 9] = lane[base_a + 11'(k)];
                for (int k = 0; k < lane_count(DATA_WIDTH_A); k++)
                    if (WEA && lane_written(address_a, DATA_WIDTH_A, k))
                        lane[base_a + 11'(k)] <= wide ? write_data[9*k +: 9] : data_in_a[9*k +: 9];
            end
            if (!wide && RSTA)
                data_out_a <= 18'h0;
            else if (!wide && CEA && selected_a && (!WEA || WRITEMODE_A == "READBEFOREWRITE"))
                data_out_a <= read_word_a[17:0];
            else if (!wide && CEA && selected_a && WRITEMODE_A == "WRITETHROUGH")
                data_out_a <= data_in_a;
        end
    end

    always @(posedge clock_b or posedge reset_b_async) begin
        if (reset_b_async) begin
            data_out_b <= 18'h0;
            wide_out <= 36'h0;
        end else begin
            if (CEB && selected_b) begin
                base_b = first_lane(address_b, DATA_WIDTH_B);
                read_word_b = 36'h0;
                for (int k = 0; k < lane_count(DATA_WIDTH_B); k++)
                    read_word_b[9*k +: 9] = lane[base_b + 11'(k)];
                if (!wide)
                    for (int k = 0; k < lane_count(DATA_WIDTH_B); k++)
                        if (WEB && lane_written(address_b, DATA_WIDTH_B, k))
                            lane[base_b + 11'(k)] <= data_in_b[9*k +: 9];
            end
            if (RSTB) begin
                data_out_b <= 18'h0;
                wide_out <= 36'h0;
            end else if (CEB && selected_b && wide) begin
                wide_out <= read_word_b;
            end else if (CEB && selected_b && (!WEB || WRITEMODE_B == "READBEFOREWRITE")) begin
                data_out_b <= read_word_b[17:0];
            end else if (CEB && selected_b && WRITEMODE_B == "WRITETHROUGH") begin
                data_out_b <= data_in_b;
            end
        end
    end

endmodule

`default_nettype wire
