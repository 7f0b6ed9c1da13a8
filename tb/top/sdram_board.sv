`timescale 1ns / 1ps
`default_nettype none

// Board traces between one SDRAM channel of the FPGA and its memory. Every
// FPGA output reaches the memory OUTPUT_DELAY_NS late and read data comes
// back INPUT_DELAY_NS late. The data lines are split into the two directions
// from the drivers' own enables, because Verilator does not resolve a
// bidirectional net shared by the FPGA's I/O buffers and the memory model.
module sdram_board #(
    parameter real OUTPUT_DELAY_NS = 3.0,
    parameter real INPUT_DELAY_NS = 0.5
) (
    input  wire        fpga_clock,
    input  wire [12:0] fpga_address,
    input  wire [1:0]  fpga_bank,
    input  wire        fpga_ras_n,
    input  wire        fpga_cas_n,
    input  wire        fpga_we_n,
    input  wire        fpga_dqm,
    input  wire        fpga_drives,
    input  wire [31:0] fpga_data,
    inout  wire [31:0] fpga_dq,

    output reg         memory_clock,
    output reg  [12:0] memory_address,
    output reg  [1:0]  memory_bank,
    output reg         memory_ras_n,
    output reg         memory_cas_n,
    output reg         memory_we_n,
    output reg         memory_dqm,
    input  wire        memory_drives,
    input  wire [31:0] memory_data,
    inout  wire [31:0] memory_dq
);

    // the starting values are those of the output registers after configuration
    initial begin
        memory_clock   = 1'b0;
        memory_address = 13'd0;
        memory_bank    = 2'd0;
        memory_ras_n   = 1'b1;
        memory_cas_n   = 1'b1;
        memory_we_n    = 1'b1;
        memory_dqm     = 1'b1;
    end

    // The clock is delayed in two halves, because a delayed assignment keeps
    // only one event in flight.
    reg clock_half = 1'b0;

    always @(fpga_clock) clock_half <= #(OUTPUT_DELAY_NS / 2.0) fpga_clock;
    always @(clock_half) memory_clock <= #(OUTPUT_DELAY_NS / 2.0) clock_half;
    always @(fpga_address) memory_address <= #(OUTPUT_DELAY_NS) fpga_address;
    always @(fpga_bank) memory_bank <= #(OUTPUT_DELAY_NS) fpga_bank;
    always @(fpga_ras_n) memory_ras_n <= #(OUTPUT_DELAY_NS) fpga_ras_n;
    always @(fpga_cas_n) memory_cas_n <= #(OUTPUT_DELAY_NS) fpga_cas_n;
    always @(fpga_we_n) memory_we_n <= #(OUTPUT_DELAY_NS) fpga_we_n;
    always @(fpga_dqm) memory_dqm <= #(OUTPUT_DELAY_NS) fpga_dqm;

    // data in both directions
    reg        fpga_drives_at_memory = 1'b0;
    reg [31:0] fpga_data_at_memory = 32'd0;
    reg        memory_drives_at_fpga = 1'b0;
    reg [31:0] memory_data_at_fpga = 32'd0;

    always @(fpga_drives) fpga_drives_at_memory <= #(OUTPUT_DELAY_NS) fpga_drives;
    always @(fpga_data) fpga_data_at_memory <= #(OUTPUT_DELAY_NS) fpga_data;
    always @(memory_drives) memory_drives_at_fpga <= #(INPUT_DELAY_NS) memory_drives;
    always @(memory_data) memory_data_at_fpga <= #(INPUT_DELAY_NS) memory_data;

    assign memory_dq = fpga_drives_at_memory ? fpga_data_at_memory : 32'bz;
    assign fpga_dq = memory_drives_at_fpga ? memory_data_at_fpga : 32'bz;

    // both ends driving the data lines at the memory
    int contention_count = 0;

    always @(posedge fpga_drives_at_memory or posedge memory_drives)
        if (fpga_drives_at_memory && memory_drives)
            contention_count++;

    // data bus occupancy at the memory, one count per rising clock edge with a word on the lines
    longint read_cycles = 0;
    longint write_cycles = 0;

    always @(posedge memory_clock) begin
        if (memory_drives)
            read_cycles++;
        if (fpga_drives_at_memory)
            write_cycles++;
    end

endmodule

`default_nettype wire
