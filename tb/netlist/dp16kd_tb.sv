`timescale 1ns / 1ps
`default_nettype none

// Random writes and reads on one DP16KD model against a plain array, in the
// two modes that synth_ecp5 emits for this design: 36 bits wide with port A
// writing under byte enables and port B reading, and 9 bits wide with
// read-before-write on both ports.
module dp16kd_tb;

    parameter integer WIDTH = 36;
    parameter integer CYCLES = 4000;

    localparam integer LANES = WIDTH == 36 ? 4 : 1;
    localparam integer DEPTH = WIDTH == 36 ? 512 : 2048;

    reg         clock = 1'b0;
    reg         reset = 1'b0;
    reg         enable_a = 1'b0;
    reg         enable_b = 1'b0;
    reg         write_a = 1'b0;
    reg         write_b = 1'b0;
    reg  [13:0] address_a = 14'h0;
    reg  [13:0] address_b = 14'h0;
    reg  [17:0] data_a = 18'h0;
    reg  [17:0] data_b = 18'h0;
    wire [17:0] out_a;
    wire [17:0] out_b;

    always #5 clock = ~clock;

    DP16KD #(
        .DATA_WIDTH_A (WIDTH),
        .DATA_WIDTH_B (WIDTH),
        .RESETMODE    ("ASYNC"),
        .WRITEMODE_A  (WIDTH == 36 ? "NORMAL" : "READBEFOREWRITE"),
        .WRITEMODE_B  (WIDTH == 36 ? "NORMAL" : "READBEFOREWRITE")
    ) memory (
        data_a[17], data_a[16], data_a[15], data_a[14], data_a[13], data_a[12], data_a[11], data_a[10], data_a[9],
        data_a[8], data_a[7], data_a[6], data_a[5], data_a[4], data_a[3], data_a[2], data_a[1], data_a[0],
        address_a[13], address_a[12], address_a[11], address_a[10], address_a[9], address_a[8], address_a[7], address_a[6], address_a[5],
        address_a[4], address_a[3], address_a[2], address_a[1], address_a[0], enable_a, 1'b1, clock, write_a,
        reset, 1'b0, 1'b0, 1'b0, out_a[17], out_a[16], out_a[15], out_a[14], out_a[13],
        out_a[12], out_a[11], out_a[10], out_a[9], out_a[8], out_a[7], out_a[6], out_a[5], out_a[4],
        out_a[3], out_a[2], out_a[1], out_a[0], data_b[17], data_b[16], data_b[15], data_b[14], data_b[13],
        data_b[12], data_b[11], data_b[10], data_b[9], data_b[8], data_b[7], data_b[6], data_b[5], data_b[4],
        data_b[3], data_b[2], data_b[1], data_b[0], address_b[13], address_b[12], address_b[11], address_b[10], address_b[9],
        address_b[8], address_b[7], address_b[6], address_b[5], address_b[4], address_b[3], address_b[2], address_b[1], address_b[0],
        enable_b, 1'b1, clock, write_b, reset, 1'b0, 1'b0, 1'b0, out_b[17],
        out_b[16], out_b[15], out_b[14], out_b[13], out_b[12], out_b[11], out_b[10], out_b[9], out_b[8],
        out_b[7], out_b[6], out_b[5], out_b[4], out_b[3], out_b[2], out_b[1], out_b[0]
    );

    // expected contents and outputs
    reg [35:0] mirror [DEPTH];
    reg [35:0] expected_b = 36'h0;
    reg [8:0]  expected_a = 9'h0;
    wire [35:0] written = {data_b, data_a};
    int        checks_passed = 0;
    int        checks_failed = 0;

    function automatic int word_index(input [13:0] address);
        return WIDTH == 36 ? int'(address[13:5]) : int'(address[13:3]);
    endfunction

    task automatic check(input bit condition, input string message);
        if (condition) begin
            checks_passed++;
        end else begin
            checks_failed++;
            if (checks_failed <= 10)
                $display("FAIL %0.0f ns: %s", $realtime, message);
        end
    endtask

    initial begin
        foreach (mirror[i])
            mirror[i] = 36'h0;

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clock);

            // a few words only, so that reads often meet the word being written
            enable_a = $urandom_range(0, 3) != 0;
            enable_b = $urandom_range(0, 3) != 0;
            data_a = 18'($urandom);
            data_b = 18'($urandom);
            if (WIDTH == 36) begin
                write_a = 1'b1;
                address_a = {4'($urandom_range(0, 7)), 1'b0, 4'($urandom)};
                address_b = {4'($urandom_range(0, 7)), 5'b00000};
            end else begin
                write_a = $urandom_range(0, 1);
                address_a = {6'($urandom_range(0, 7)), 5'($urandom_range(0, 7)), 3'b000};
                address_b = {6'($urandom_range(0, 7)), 5'($urandom_range(0, 7)), 3'b000};
            end

            // both ports see the contents before the edge
            @(posedge clock);
            if (enable_b)
                expected_b = mirror[word_index(address_b)];
            if (WIDTH != 36 && enable_a)
                expected_a = mirror[word_index(address_a)][8:0];
            if (enable_a && write_a)
                for (int lane = 0; lane < LANES; lane++)
                    if (WIDTH != 36 || address_a[lane])
                        mirror[word_index(address_a)][9*lane +: 9] = written[9*lane +: 9];

            #1;
            if (WIDTH == 36) begin
                check({out_b, out_a} == expected_b,
                      $sformatf("36-bit read of word %0d gives 0x%09h, expected 0x%09h", word_index(address_b),
                                {out_b, out_a}, expected_b));
            end else begin
                check(out_b[8:0] == expected_b[8:0],
                      $sformatf("port B read of word %0d gives 0x%03h, expected 0x%03h", word_index(address_b),
                                out_b[8:0], expected_b[8:0]));
                check(out_a[8:0] == expected_a,
                      $sformatf("port A read of word %0d gives 0x%03h, expected 0x%03h", word_index(address_a),
                                out_a[8:0], expected_a));
            end
        end

        // the asynchronous reset clears the outputs
        @(negedge clock);
        reset = 1'b1;
        #1;
        check(out_a == 18'h0 && out_b == 18'h0, "the reset clears both outputs");
        $display("dp16kd_tb: %0d passed, %0d failed", checks_passed, checks_failed);
        $finish;
    end

endmodule

`default_nettype wire
